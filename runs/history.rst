Releases 1.0 to 1.2
===================

These are the figures and the status of releases 1.0 to 1.2 as the README gave them when release 1.2 was signed
off (commit 7202834 and the records after it). Each release's own record gives its runs (``release_1_0.rst``,
``release_1_1.rst``, ``release_1_2.rst``).

Targets and results
-------------------

Release 1.2, the ECO'd top
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of the ECO'd top comes from ``make signoff`` at commit 7202834 (``runs/release_1_2.rst``), whose ECO
databases equal those of the development tree's run byte for byte, and the release 1.1 figures in parentheses from
release 1.1's clean build (``runs/eco1.rst`` gives both).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured (release 1.1)
     - run
   * - whole sign-off run
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 passed with the record compared; release run SIGNOFF PASS, 31 passed
     - ``make signoff`` at 7202834; ``signoff run --release``
   * - frozen layout
     - placement, pins, pin order, outline, clock tree but the 16 new sinks
     - pass
     - ``signoff``, check ``frozen``
   * - cells added, removed, resized, moved
     - goals 900, 300, 0, 0
     - 177, 0, 0, 0
     - ``signoff``, check ``goals``
   * - nets rerouted
     - goal 1,500
     - 741
     - ``signoff``, check ``goals``
   * - equivalence with the patched RTL
     - every register and output
     - pass
     - ``signoff``, check ``equiv``
   * - core clock, setup at SS
     - 1.25 ns
     - +15.0 ps (+21.7 ps), ``res_ready`` to ``data_high[48]`` on the same cells
     - ``signoff``; flat +15.2 (+21.2) ps, ``make checks-eco1``
   * - hold, every corner
     - 0
     - +4.2 ps at FF (+4.2)
     - ``signoff``, ``make checks-eco1``
   * - clock insertion, core domain
     - 350 ps
     - 348.1 ps at SS (348.1), same latest sink
     - ``make checks-eco1``
   * - clock skew, core domain
     - 80 ps
     - 65.0 ps at SS (65.3)
     - ``make checks-eco1``
   * - hold-buffer area, SLVT share
     - 10%, 32%
     - 8.28%, 2.73% (8.29%, 2.74%)
     - ``make checks-eco1``
   * - scan shift
     - every chain
     - 16 chains, 12,052 flops, chain 12 of 793 (777)
     - ``make checks-eco1``
   * - four-state simulation
     - no control output unknown
     - none
     - ``make checks-eco1``; CI
   * - IR drop of the top
     - 2.5%
     - 2.06% (2.06%)
     - ``signoff``
   * - power
     - none
     - 108.24 mW (108.23)
     - ``signoff``
   * - mutants
     - 85% all, 70% control
     - 93.3% (28 of 30), 90% (18 of 20)
     - ``signoff``; CI
   * - coverage
     - 90% lines and branches
     - 99.71%, 99.65%
     - ``signoff``; CI
   * - selection number's wrap at 65,536
     - proved
     - PASS
     - ``make eco-proof`` (SBY, abc pdr); CI
   * - CI time
     - 20 minutes
     - 24 minutes (1,457 s wall, 14 steps) beside sign-off runs
     - ``.ci/run`` on 591a294


Release 1.1
~~~~~~~~~~~

Figures come from the runs named in the last column. The top's figures are from its seventh whole sign-off run:
``make signoff`` from a clean checkout of commit 92fa8a0 with an empty ``build/``, which built the layout of the
twelfth routing run (flow of 84ac0fe, 8 threads) again byte for byte and gave the sixth run's figures again, with the
own checks (``runs/top_signoff.rst``, seventh run; ``runs/top_routing.rst``, twelfth run), from the RTL of 0a37c4a.
Release 1.0's own figures, on the layout of the eleventh run, are in ``runs/release_1_0.rst`` and in the fifth run's
record.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - top, whole sign-off run
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed with the record compared
     - ``make signoff`` from a clean checkout of 92fa8a0 (``runs/top_signoff.rst``, seventh run); release 1.0: ``make signoff`` and ``signoff run --release`` at 9da9eea (``runs/release_1_0.rst``)
   * - lane, whole sign-off run
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 passed with the record compared; release run SIGNOFF PASS, 27 passed
     - ``make signoff`` from a clean checkout of 92fa8a0 (``runs/top_signoff.rst``, seventh run; ``runs/lane_signoff.rst``); release 1.0 at 9da9eea (``runs/release_1_0.rst``)
   * - core clock, setup at SS
     - 1.25 ns
     - top +21.7 ps; lane +181.6 ps
     - ``signoff``, clean build of 92fa8a0
   * - hold, every corner
     - 0
     - top +4.2 ps (FF), +12.5 ps (SS), +12.8 ps (TT)
     - ``signoff``, clean build of 92fa8a0
   * - clock insertion, core domain
     - 350 ps
     - 348.1 ps at SS, 277.0 ps at TT, 239.6 ps at FF, over 11,706 flops and 21 SRAM clock pins, lanes included
     - ``make checks``, clean build of 92fa8a0
   * - clock skew, core domain
     - 80 ps
     - 65.3 ps at SS, 55.6 ps at TT, 51.4 ps at FF
     - ``make checks``, clean build of 92fa8a0
   * - clock slew
     - 60 ps at TT
     - 28.8 ps
     - ``signoff``, clean build of 92fa8a0
   * - slew
     - 320 ps
     - pass at every corner
     - ``signoff``, clean build of 92fa8a0
   * - IR drop of the top
     - 2.5%
     - 2.06% (13.0 mV)
     - ``signoff``, clean build of 92fa8a0
   * - detailed route
     - no violation
     - 0 after six passes; 0 after the ECO stage's route
     - clean build of 92fa8a0 (``runs/README.rst``; ``runs/top_routing.rst``, twelfth run)
   * - DRC, LVS
     - no class beyond a stock block's; no short
     - pass; pass
     - ``signoff``, clean build of 92fa8a0
   * - top wires inside a lane
     - none on M1 to M6
     - 0 (48 on the layout of 7e295ae)
     - ``make checks``, clean build of 92fa8a0
   * - row update, SRS saturated
     - 512 cycles (2 lanes)
     - 512 cycles
     - ``signoff`` bench, clean build of 92fa8a0
   * - selection, worst subband
     - 4,000 cycles (2 lanes)
     - 2,673 cycles
     - ``signoff`` bench, clean build of 92fa8a0
   * - read latency
     - 4 cycles
     - 3 cycles
     - ``signoff`` bench, clean build of 92fa8a0
   * - selector step loop
     - 14 cycles
     - 4 cycles (assertion in the RTL)
     - bench
   * - cells
     - 150,000 top, 20,000 lane
     - 74,793 top without lanes and 10,193 a lane at synthesis; 88,692 top cells in the final layout
     - ``signoff`` size, clean build of 92fa8a0
   * - die area
     - 62,400 to 62,410 um2
     - 62,409 um2 (305.748 x 204.120 um), core 303.588 x 201.960 um
     - ``signoff`` goals, clean build of 92fa8a0
   * - starting utilization
     - 53%
     - 53.0% of a 61,313 um2 core
     - ``make checks``, clean build of 92fa8a0
   * - pin order
     - the pin-order record
     - no pin changed
     - ``make checks``, clean build of 92fa8a0
   * - hold-buffer area, SLVT share
     - 10%, 32%
     - 8.29%, 2.74% of cells
     - ``make checks``, clean build of 92fa8a0
   * - power
     - none
     - 108.2 mW on the workload (each lane with its own bench's 3.23 mW)
     - ``signoff``, clean build of 92fa8a0
   * - scan shift
     - every chain
     - 16 chains, 12,036 flops, pass
     - ``make checks``, clean build of 92fa8a0
   * - mutants, top
     - 85% all, 70% control
     - 93.3% (28 of 30), 90% (18 of 20)
     - ``signoff``, clean build of 92fa8a0 (``runs/top_mutants.rst``)
   * - mutants, lane
     - 85% all, 70% control
     - 96.7% (29 of 30), 100% (20 of 20) by its own bench, now its design bench
     - ``signoff --release``, configuration of 048073d (``runs/lane_mutants.rst``)
   * - coverage
     - 90% lines and branches
     - 99.71% lines, 99.65% branches
     - ``signoff``, clean build of 92fa8a0
   * - four-state simulation
     - no control output unknown after reset
     - none unknown over 4,000 core cycles
     - ``make checks``, clean build of 92fa8a0; CI
   * - CI time
     - 20 minutes
     - 17 minutes (1,013 s wall, 10 steps) alone on 4c0e736; 14 minutes (827 s) alone on d6090fb; 26 minutes (1,533 s) on db1c6a7 beside the release 1.1 sign-off runs
     - ``.ci/run``


The throughput goals are those of the specification scaled by 4/``LANES`` to two lanes (section Sizing).

Status
------

Done, release 1.2:

- The selection number as an ECO (``eco/eco1/``): the RTL patch adds ``csi_selection_number`` to the result stream, and
  the bench patch checks every summary's number, the back-to-back case, a core reset in a result frame and a ring
  reset alone, with an assertion that the number agrees with ``select_count`` while the block is quiet. The model gives
  both releases, release 1.2's cases are in ``tests/cases/eco1``, and the stale-case check covers both folders. The
  wrap at 65,536 is proved on the unit (``make eco-proof``).
- The ECO stage (``make eco-top-eco1``, ``flow/eco1_stage.py``) on release 1.1's final database: the patched RTL is
  synthesized whole and its new unit alone, whose cells are inserted by query, the field joined at inputs that
  ``res_ready`` does not reach, the new flops on ungated leaves and chain 12. Fill is replaced only under new cells,
  and the route converged with no DRT-1231 stop in one run (``runs/eco1.rst``).
- Its own sign-off configuration, ``whistler_csi-eco1``, with the locked top limits, a ``[frozen]`` table and goals;
  the own checks on its layout (``make checks-eco1``); its hand-off views (``make handoff-eco1``, run by ``make handoff``);
  the ECO's bench with coverage and mutants, its proof and its four-state simulation in CI.

Done:

- Specification, interface specification, design review and integration notes in ``doc/``, with the clock tree, the
  floorplan, sizing and RTL freeze (one change after freeze, in commit 0a37c4a, with its reason) in the
  specification.
- Python reference model (``model/``), bit-exact with the specification, with its tests and an accuracy run against
  double precision (``runs/model_accuracy.txt``).
- Full RTL of every unit (``rtl/``), the self-checking top-level testbench (``tb/``) with nine runs from generated
  cases (``tests/``), and the lane's own bench, which is the lane's design bench and gives its power from a workload
  run; coverage and mutants in CI.
- Constraints by mode for both levels (``constraints/``) and the sign-off configurations (``signoff/``), with the
  limits of the latest lock; nothing is pending.
- The flow (``Makefile``, ``flow/``): both levels from RTL to GDS, each stage on the thread count of its settings. The
  floorplan takes the frozen outline, raises the lanes 14 um above the SRAM row and caps the cell density over each
  channel mouth. The top has its own clock tree, a global-route stage with repair, a detailed route that runs until
  no violation is left, a scripted ECO stage on the extracted route whose database the grid and final stages read,
  and the final stage with GDS. The lane's abstract obstructs its whole outline. The top's detailed router works on
  gcells twice as wide as the global route's, which keeps both routing stages under 24 GB, and the ECO stage gives
  the core clock's root a BUFx16f.
- Hand-off views (``make handoff``, ``flow/handoff.mk``): merged GDS, netlists, the top's LEF abstract and Liberty
  views (one corner a session, no driving cell on the clocks), SPEF, SDC by mode, the pin-order record compared
  with ``doc/pin_order.csv``, the per-macro clock table and a manifest, each view checked by a script that has
  refused broken copies.
- Whole sign-off runs of both levels at SIGNOFF PASS on the layout of 84ac0fe within one ``make signoff`` from a
  clean checkout of 92fa8a0 (2026-12-26 21:48 to 2026-12-27 00:54 UTC), with every own check passing and every
  database equal to the sixth run's byte for byte (``runs/top_signoff.rst``, seventh run; stage times and peak memory
  in ``runs/README.rst``). ``signoff run --release`` of both levels passed on that build (SIGNOFF PASS, 27 passed at the
  lane and 30 at the top; mutants 29 of 30 and 20 of 20 at the lane, 28 of 30 and 18 of 20 at the top). Before that, SIGNOFF PASS on the layout of df375f7 with release runs
  of both levels (fifth run; ``runs/lane_signoff.rst``).
- Release 1.1 (commit db1c6a7, 2026-12-27): the clean build of 92fa8a0 fast-forwarded to db1c6a7, which changes
  only records and notes; ``make signoff`` there gave SIGNOFF PASS at both levels with every own check passing,
  ``make handoff`` found every view up to date and wrote its manifest, and both release runs gave SIGNOFF PASS
  (``runs/release_1_1.rst``).
- Release 1.0 (commit 9da9eea, 2026-12-26): from a clean checkout, ``make signoff`` gave SIGNOFF PASS at both levels
  with every own check passing, ``make handoff`` wrote and checked every view, and both release runs gave SIGNOFF
  PASS. Every database from the floorplan to the final stage equals the fifth run's byte for byte, and every figure
  of that run was given again (``runs/release_1_0.rst``).
- The project's own checks, which ``make signoff`` runs after the sign-off command and each of which has refused
  broken inputs (``make selftest``, ``runs/own_checks.rst``): flat timing across both levels with insertion, skew and
  the per-macro clock table (``scripts/flat_timing.py``), hold-buffer area, SLVT share, utilization, pin order,
  layers and top wires inside a lane (``scripts/check_layout.py``), scan shift through every chain
  (``scripts/scan_shift.py``) and the four-state simulation (``scripts/xprop_sim.py``, also in CI).
- CI (``.ci/run``, which runs ``make ci``) counts the steps that it ran and passed and gives the wall time; the bench
  runs beside the flow. It passed on a clean clone with an empty HOME on commit cc9a2fb (``ci: 10 passed, 0 failed,
  1095 s in steps, 825 s wall``, with nothing else running), on 84b9e8c (1,126 s wall, beside the release's sign-off
  runs), on 13951b8 (904 s wall, beside the release's detailed route), on 84ac0fe (``ci: 10 passed, 0 failed,
  1541 s in steps, 1192 s wall``, beside the sixth sign-off run), on d6090fb (``ci: 10 passed, 0 failed, 1094 s in
  steps, 827 s wall``, alone) on db1c6a7 (``ci: 10 passed, 0 failed, 1974 s in steps, 1533 s wall``, beside the
  release 1.1 sign-off and release runs) and on 4c0e736 (``ci: 10 passed, 0 failed, 1282 s in steps, 1013 s wall``,
  alone). With release 1.2's steps (its patched sources, four-state simulation, proof, and its bench with coverage
  and mutants after the release's bench) it passed on 591a294 (``ci: 14 passed, 0 failed, 2241 s in steps, 1457 s
  wall``, beside the ECO's first sign-off run and a detailed route). The ECO's bench took 383 s after the release's
  401 s, beside the flow's 1,308 s, so it adds no wall time.
- Global placement frees the supply pins while the placer runs, which took the top's stage from 509 to 224 s with
  the same database, and the GDS is written without timestamps, so that the same layout gives the same file
  (``runs/README.rst``).
- Routing memory: the detailed router keeps every worker of a checkerboard colour until the colour is done, about a
  thousand workers on the global route's 0.57 um gcells. On gcells twice as wide the route stage peaked at 22.8 GB
  (39.0 before) and the ECO stage at 23.7 GB (41.2), of this machine's 47 GB, with the route clean after six passes
  (``runs/README.rst``, ``runs/top_routing.rst``).

Open:

- Release 1.2: the path from ``res_ready`` to ``data_high[48]`` keeps every cell, but lost 6 ps of slack at SS to the
  ECO's routing around it (+21.7 to +15.0 ps in sign-off), since the detailed router moved wires beside it while it
  cleared the new nets.
- Release 1.2: the DRT-1231 stop is gone. A trial with only the local fill replacement (no neighbour nets taken
  up) ran its first pass, where release 1.1's stops came, through without it, so the whole-die refill is the likely
  cause; the trial was stopped in its second pass and the access itself was not traced in the router.
- Release 1.2: the new scan inputs got 16 delay cells on estimated wires; sign-off's and the own checks' hold on the
  routed layout pass, but the margin was not sized again after routing.
- Clock insertion: 348.1 ps at SS against 350 ps, with 1.9 ps to spare, after the ECO stage's stronger root took
  4.2 ps off. About 100 ps of it go on the trunk from the west-edge port to the root, and the latest sinks are
  selector registers whose clock passes three tree levels in the 3.9 um gap between the raised lanes. A trial that
  closed the gap to the tree builder kept 1.5 ps of its 5 ps through the clock-tree stage, for 257 more hold
  buffers, so the tree is not yet built around the lanes (``runs/top_clock_tree.rst``).
- Hold at FF is +4.2 ps, from a leaf that a feed tap on the trunk clocks early to a scan input below the root.
- The ECO stage's first run stops on DRT-1231 (a scan-enable pin without access point, net2016) after about
  8.5 minutes, and the stage runs again with that net's wire taken up; the cause of the missing access point is not
  traced.
- CI took 1,457 s wall on 591a294 and 1,533 s on db1c6a7, each beside sign-off runs, over the 20-minute aim;
  alone it took 1,013 s on 4c0e736 and 827 s on d6090fb. Release 1.2's steps were not timed alone.
- The SDC sets no clock-path transition limit, so the flow does not repair clock slew; sign-off's clock check
  passes (28.8 ps).
- Scan: 16 chains stitched by place, 15 in the core domain of 776 to 830 flops and the ring domain's of 330 flops;
  they are not balanced further.
- Mutants: the top's survivors 2, 20, 97 and 105 (2, 21, 97 and 105 in release 1.2's draw, the same mutants) and the
  lane's survivor 16 have no test. By the RTL and the output
  traces of every run, none of them changes anything that the specifications define at the ports; this is not
  proved (``runs/top_mutants.rst``, ``runs/lane_mutants.rst``).
