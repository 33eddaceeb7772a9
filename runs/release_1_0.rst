Release 1.0
===========

Release 1.0 of Whistler-CSI is commit 9da9eea. Its release run was a clean clone of that commit into an empty
folder, with an empty ``build/`` and an empty HOME, on 2026-12-26. ``make signoff`` built both levels from RTL to
GDS with the ECO stage, ran both whole sign-off runs and then ``make checks``, and ``make handoff`` then wrote the
hand-off views. The release runs of both levels (``signoff run --release``, each with its own ``--out``) followed on
the same build.

The layout is that of the eleventh routing run and the fifth whole sign-off run (``top_routing.rst``,
``top_signoff.rst``), built again. The commits after df375f7 up to 9da9eea change no stage of the layout flow. They
add the lane's own bench, CI's step count, the hand-off target, self-tests and records, and remove the pending rows.

Closing lines
-------------

``make signoff`` (12:02 to 15:17 UTC) ended with exit status 0::

   SIGNOFF PASS csi_mac_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS whistler_csi: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat_timing: PASS, 0 failures, reports in build/checks/timing
   layout: csi_mac_lane: all passed, report in build/checks/layout_csi_mac_lane
   layout: whistler_csi: all passed, report in build/checks/layout_whistler_csi
   scan_shift: PASS 16 chains, 12036 flops, verilator and icarus
   xprop_sim: PASS no control output unknown after reset

The clone had no lock folder beside it, so the check ``lock`` had nothing to compare and was not applicable, which
is the one check fewer than in the fifth run. The release runs, made with the lock folder in place, passed it.

Release runs
------------

On the same build, with the lock folder beside the clone, ``signoff run signoff/csi_mac_lane.toml --release -j 2``
(15:05 to 15:13 UTC) and ``signoff run signoff/whistler_csi.toml --release -j 4`` (15:05 to 15:49 UTC, beside the
own checks and the hand-off target), each with its own ``--out``, ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 531 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS csi_mac_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2505 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_row_update_cycles=512 bench_read_latency_cycles=3 bench_select_cycles=2673 synth_cells=74793 die_area_um2=62409 core_area_um2=61313 cell_area_um2=12055 wire_length_um=9.4196e+05 power_mw=108.22 period_ns=1.25 setup_slack_ns=0.02599 hold_slack_ns=0.005871 timed_endpoints=51250 exceptions=16 excepted_endpoints=608 max_delays_ns=1.25
   SIGNOFF PASS whistler_csi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's mutants were 29 of 30 (20 of 20 in control logic) by its own bench, and the top's 28 of 30 (17 of 20).

Comparison with the fifth whole sign-off run
--------------------------------------------

Every stage's database of the top, from the floorplan to the final stage (``2_floorplan.odb`` to ``6_final.odb``),
and the final DEF and netlist of both levels equal those of the fifth run's clean build byte for byte. So do the
lane's LEF and its three Liberty views. The SPEF differs only in its date line. The GDS of both levels differ in
their cell timestamps only, and KLayout's layout comparison finds their geometry equal.

Of the 97 figures that the top's sign-off run reports, and the lane's 83, all are equal to the fifth run's but the
RTL simulation's wall time (9.2 s against 8.6 s on the top). The own checks' reports are equal apart from session
times and folder names, and the per-macro clock table is the same file. The README's table of targets therefore
holds for release 1.0 unchanged:

.. list-table::
   :header-rows: 1

   * - figure
     - README (fifth run)
     - release run
   * - setup at SS, top and lane
     - +26.0 ps, +181.6 ps
     - +26.0 ps, +181.6 ps
   * - hold at SS, FF and TT
     - +5.9, +7.7, +10.0 ps
     - +5.9, +7.7, +10.0 ps
   * - core clock insertion and skew at SS
     - 349.6 ps, 60.9 ps
     - 349.6 ps, 60.9 ps
   * - clock slew at TT
     - 28.3 ps
     - 28.3 ps
   * - IR drop
     - 2.11% (13.3 mV)
     - 2.11% (13.3 mV)
   * - power on the workload
     - 108.2 mW
     - 108.2 mW
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - placed cells, cell area
     - 88,729, 12,055 um2
     - 88,729, 12,055 um2
   * - die area
     - 62,409 um2
     - 62,409 um2
   * - hold-buffer area, SLVT share
     - 8.31%, 2.74%
     - 8.31%, 2.74%
   * - pin order, lane crossings
     - no pin changed, 0
     - no pin changed, 0
   * - scan shift
     - 16 chains, 12,036 flops
     - 16 chains, 12,036 flops
   * - mutants, top (all, control)
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Hand-off views
--------------

``make handoff`` (15:17 to 15:31 UTC, 4 threads) wrote ``build/handoff`` from the release build's final databases,
and each view's check passed::

   handoff lef check: 723 signal pins (34 north, 667 south, 22 west), 667 of them held to the pin-order record, size 305.748 by 204.12 um
   handoff lef check: PASS build/handoff/lef/whistler_csi.lef
   handoff gds check: csi_mac_lane placed 2 times, its cell holding 114918 placements
   handoff gds check: PASS build/handoff/gds/whistler_csi.gds
   handoff liberty check: SS view: 723 pins, 0.63 V, 100.0 C, core_clk insertion 343.2 ps, slowest clock-to-output 622.9 ps at srs_ready
   handoff liberty check: FF view: 723 pins, 0.77 V, 0.0 C, core_clk insertion 236.3 ps, slowest clock-to-output 385.8 ps at srs_ready
   handoff liberty check: PASS 3 views
   handoff manifest: 21 files listed, commit 9da9eea, work tree clean

The pin-order record regenerated from the final layout equals ``doc/pin_order.csv``, and the per-macro clock table
that the target writes again into ``runs/whistler_csi_macro_clock.rst`` left the clone's work tree clean, so the
committed table is that of release 1.0.

Stage times and peak memory
---------------------------

From ``build/flow/*/logs/times.txt`` of the release run, on 8 threads. Trials, bench runs and a CI run shared the
machine during most stages, so the times are longer than alone.

.. list-table::
   :header-rows: 1

   * - stage
     - lane (s, GB)
     - top (s, GB)
   * - synthesis
     - 12, 0.2
     - 71, 0.9
   * - floorplan (scan swap, core, macros, pins, grid)
     - 25, 0.7
     - 118, 2.0
   * - global placement and chain stitch
     - 35, 0.9
     - 652, 1.9
   * - repair and detailed placement
     - 17, 0.7
     - 75, 1.5
   * - clock tree (tree, then repair)
     - 24, 0.8
     - 211 and 384, 2.1
   * - global route and repair
     - within routing
     - 2,248, 3.1
   * - detailed routing
     - 250, 5.7
     - 3,119, 39.0
   * - ECO (extraction, then repair and routing)
     - none
     - 64 and 1,971, 41.2
   * - grid stage (M8 and M9)
     - none
     - 154, 3.2
   * - final stage and GDS (lane: and three Liberty views)
     - 41, 0.8
     - 154, 3.0

The layout took 2 h 40 min, and the two sign-off runs with the own checks about 34 minutes more. Global placement here
ran the flow of 9da9eea; the later change to that stage (``README.rst`` in this folder, section Global placement
without the supply pins) gives the same database in about half the time.
