Release 1.1
===========

Release 1.1 of Whistler-CSI is commit db1c6a7. Its layout is that of the twelfth routing run of the top (flow of
commit 84ac0fe, ``top_routing.rst``), which replaces release 1.0's eleventh-run layout: the top's detailed routing
runs on gcells twice as wide, which halves the routing stages' memory, and the ECO stage gives the core clock's root
a BUFx16f, which takes core insertion at SS from 349.6 to 348.1 ps.

Release run
-----------

The build is that of the seventh whole sign-off run (``top_signoff.rst``): a clean clone of commit 92fa8a0 into an
empty folder, with an empty ``build/`` and an empty HOME and the lock folder beside it, on which ``make signoff``
built both levels from RTL to GDS with the ECO stage (2026-12-26 21:48 to 2026-12-27 00:54 UTC). The commit after
it, db1c6a7, changes only ``README.md``, ``doc/integration.rst``, ``runs/README.rst`` and ``runs/top_signoff.rst``,
none of which a stage, a check or a view reads. The clone was then fast-forwarded to db1c6a7. In ``make signoff``
there, each stage's content stamp was unchanged, so no stage of either level ran again, and the sign-off runs, the
own checks, ``make handoff`` and the release runs ran on that build at db1c6a7.

Closing lines
-------------

``make signoff`` at db1c6a7 (01:39 to 02:23 UTC on 2026-12-27) ended with exit status 0::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS csi_mac_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS whistler_csi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing: PASS, 0 failures, reports in build/checks/timing
   layout: csi_mac_lane: all passed, report in build/checks/layout_csi_mac_lane
   layout: whistler_csi: all passed, report in build/checks/layout_whistler_csi
   scan_shift: PASS 16 chains, 12036 flops, verilator and icarus
   xprop_sim: PASS no control output unknown after reset

Every figure in both levels' sign-off reports equals the sixth and seventh runs' but the RTL simulation's wall time
(9.8 s on the top, 0.22 s on the lane).

``make handoff`` at db1c6a7 found every view up to date, since none of its inputs had changed, wrote no view again
and wrote the manifest, which names commit db1c6a7 with a clean work tree. The views, and the checks that passed on
them, are therefore those of ``make handoff`` at 92fa8a0 on the same build (00:54 to 01:10 UTC): every view equals the
sixth run's but the SPEF files, whose date line differs, and the per-macro clock table equals the committed
``whistler_csi_macro_clock.rst``. Its checks at 92fa8a0 ended::

   handoff lef check: 723 signal pins (34 north, 667 south, 22 west), 667 of them held to the pin-order record, size 305.748 by 204.12 um
   handoff lef check: PASS build/handoff/lef/whistler_csi.lef
   handoff gds check: csi_mac_lane placed 2 times, its cell holding 114918 placements
   handoff gds check: PASS build/handoff/gds/whistler_csi.gds
   handoff liberty check: SS view: 723 pins, 0.63 V, 100.0 C, core_clk insertion 341.8 ps, slowest clock-to-output 614.8 ps at srs_ready
   handoff liberty check: FF view: 723 pins, 0.77 V, 0.0 C, core_clk insertion 237.2 ps, slowest clock-to-output 381.1 ps at srs_ready
   handoff liberty check: PASS 3 views

Release runs
------------

On the same build at db1c6a7, with the lock folder beside the clone, ``signoff run signoff/csi_mac_lane.toml
--release -j 2`` (01:40 to 01:55 UTC, beside ``make signoff``) and ``signoff run signoff/whistler_csi.toml --release
-j 4`` (01:55 to 02:51 UTC), each with its own ``--out``, ended, the lane's::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 867 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS csi_mac_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

and the top's::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 3252 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS whistler_csi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's mutants were 29 of 30 (20 of 20 in control logic) by its own bench, and the top's 28 of 30 (18 of 20),
with the same survivors as before (lane 16; top 2, 20, 97 and 105).

The same release runs at 92fa8a0 on this build had passed as well (``top_signoff.rst``, seventh run).

Figures
-------

The README's table of targets holds for release 1.1. Its main figures against release 1.0's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (9da9eea)
     - release 1.1 (db1c6a7)
   * - setup at SS, top and lane
     - +26.0 ps, +181.6 ps
     - +21.7 ps, +181.6 ps
   * - hold, worst corner
     - +5.9 ps (SS; +7.7 at FF)
     - +4.2 ps (FF; +12.5 at SS)
   * - core clock insertion and skew at SS
     - 349.6 ps, 60.9 ps
     - 348.1 ps, 65.3 ps
   * - clock slew at TT
     - 28.3 ps
     - 28.8 ps
   * - IR drop
     - 2.11%
     - 2.06%
   * - power on the workload
     - 108.2 mW
     - 108.2 mW
   * - hold-buffer area, SLVT share
     - 8.31%, 2.74%
     - 8.29%, 2.74%
   * - peak memory, detailed route and ECO
     - 39.0 GB, 41.2 GB
     - 22.5 GB, 23.6 GB
   * - mutants, top and lane
     - 28 of 30 (17 of 20), 29 of 30 (20 of 20)
     - 28 of 30 (18 of 20), 29 of 30 (20 of 20)

The weaknesses that the README lists under Open stand for this release: 1.9 ps of insertion margin, +4.2 ps of
hold at FF, the ECO stage's first run stopping on DRT-1231, no clock-path transition limit in the constraints,
unbalanced scan chains, the mutant survivors without a test and the SRAMs' typical-only views.
