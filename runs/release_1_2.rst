Release 1.2
===========

Release 1.2 of Whistler-CSI is commit 7202834: release 1.1's layout with the selection number in the summary beat,
added by the ECO of ``eco1.rst`` on release 1.1's final database. Release 1.1 (commit db1c6a7, ``release_1_1.rst``)
stays buildable and signed off as the base.

Sign-off run
------------

The build is the clone of the seventh whole sign-off run (``top_signoff.rst``): a clean clone of commit 92fa8a0 on
which ``make signoff`` built both levels from an empty ``build/``, fast-forwarded to db1c6a7 for release 1.1 and now
to 7202834, with an empty HOME and the lock folder beside it. The commits between change no input of a release 1.1
stage, so every content stamp of release 1.1's stages was unchanged and none of them ran again. ``make signoff``
(2026-12-27 10:07 to 11:46 UTC) then built the ECO (``make final-top-eco1``: both syntheses, the ECO stage in one
run with no DRT-1231 stop, 2,613 s at 23.1 GB, and the final stage) and ran the three sign-off runs and the own checks
of both top layouts. Every file that it built for the ECO (``1_synth.v``, the unit's netlist, ``7_eco.odb``,
``6_final.odb``, ``.v``, ``.def``, ``.gds``, the chain and change lists) equals the development tree's byte for byte,
so the figures of ``eco1.rst`` and the hand-off views written there hold for this build.

Closing lines::

   SIGNOFF PASS csi_mac_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS whistler_csi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       6 of 6 items passed, 358 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS whistler_csi-eco1: 31 passed; not applicable: antenna, rebuilt, faults
   xprop_sim: PASS no control output unknown after reset, report in build/checks/xprop/report.txt
   xprop_sim: PASS no control output unknown after reset, report in build/checks/eco1/xprop/report.txt
   layout: csi_mac_lane: all passed, report in build/checks/layout_csi_mac_lane
   layout: whistler_csi: all passed, report in build/checks/layout_whistler_csi
   flat_timing: PASS, 0 failures, reports in build/checks/timing
   scan_shift: PASS 16 chains, 12036 flops, verilator and icarus
   layout: whistler_csi: all passed, report in build/checks/eco1/layout_whistler_csi
   flat_timing: PASS, 0 failures, reports in build/checks/eco1/timing
   scan_shift: PASS 16 chains, 12052 flops, verilator and icarus
   flat_timing: func SS setup WNS: 15.2 ps, TNS 0.0 ps (res_ready -> u_result_tx.data_high[48]$_DFF_P_/D), limit 0 ps, PASS
   flat_timing: func SS core_clk insertion: 348.1 ps, limit 350 ps, PASS
   flat_timing: func SS core_clk skew: 65.0 ps, limit 80 ps, PASS
   flat_timing: func FF hold WNS: 4.2 ps, TNS 0.0 ps (u_selector.root_y[10]$_DFFE_PP_/QN -> u_selector.m1_low_q[13]$_DFF_P_/SI), limit 0 ps, PASS

``make signoff`` ended with exit status 0. The lane's and the release's top's record checks pass against release
1.1's recorded figures.

Release run
-----------

On the same build, ``signoff run signoff/whistler_csi_eco1.toml --release -j 4`` with its own ``--out`` (11:19 to
12:24 UTC, beside the own checks of ``make signoff``) ended::

   PASS  bench        14 of 14 items passed, 439 s
   PASS  coverage     3 of 3 items passed, 466 s
   PASS  mutants      2 of 2 items passed, 3648 s
   PASS  drc          3 of 3 items passed, 3890 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS whistler_csi-eco1: 31 passed; not applicable: antenna, rebuilt, faults

with exit status 0. Its mutants, by the release 1.2 bench alone, were caught 28 of 30 and 18 of 20 in control
logic. The four survivors are release 1.1's (``top_mutants.rst``: the argmax's ``valid_1`` reset, ``macro_ren[3]``,
lane 1's ``valid_s`` and ``u1_init`` stuck at 1), numbered 2, 21, 97 and 105 in this draw, and none is in the ECO's
unit.

CI
--

``.ci/run`` on a clean clone of 591a294 (the ECO stage's flow and ``make signoff``'s current form) with an empty HOME
passed: ``ci: 14 passed, 0 failed, 2241 s in steps, 1457 s wall``, beside the first sign-off run of the ECO's layout
and a route stage. The ECO's bench with coverage and mutants took 383 s after the release's bench (401 s), beside the
flow's 1,308 s, so it does not lengthen the run. The commits after 591a294 change records and notes only.

Not run
-------

- ``make handoff`` on this build. The hand-off views of both releases were written and checked in the development
  tree on the same, byte-equal ECO databases (``make handoff``, with ``make handoff-eco1``), and
  ``whistler_csi_eco1_macro_clock.rst`` is the ECO'd top's table from that run.
- A rebuild of release 1.1's stages from an empty ``build/`` in this session: it was started and stopped in its
  detailed route to free the machine for this run.
