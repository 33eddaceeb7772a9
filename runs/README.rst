Runs
====

Each row is one run of the flow, with the record that explains it. Setup is at SS and hold at FF; before the clock
tree, hold is with ideal clocks. Overflow is global placement's at its end for a placed run and global routing's
for a routed one. Area is the core area, with the standard-cell area in parentheses. Timing rests on the SRAMs'
typical-only views, so top-level figures are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - lane, first pass
     - ``lane_first_pass.rst``
     - views
     - +169.8
     - 0
     - +8.7
     - 0
     - 0
     - 1,861 (1,205)
   * - lane, dead scan-out driver removed
     - ``lane_first_pass.rst``
     - views
     - +181.6
     - 0
     - +10.1
     - 0
     - 0
     - 1,839 (1,212)
   * - top, four lanes, trial RTL
     - ``sizing.rst``
     - placement
     - +35.0
     - 0
     - -13.0
     - under 0.1
     - not routed
     - 70,650 (11,550)
   * - top, two lanes, ``fbdd904``
     - ``top_placement.rst``
     - placement
     - +29.0
     - 0
     - -13.5
     - 0.099
     - not routed
     - 61,389 (10,281)
   * - top, two lanes, stock clock tree
     - ``top_placement.rst``
     - clock tree, failed (RSZ-0060)
     - -207
     - -28,443
     - -219.6
     -
     - not routed
     - 61,389
   * - top, two lanes, gates and SRAMs fed from the tree
     - ``top_clock_tree.rst``
     - clock tree
     - -13.7
     - -14.5
     - +10.7
     -
     - not routed
     - 61,389 (11,634)
   * - top, frozen RTL, 3:2 die, own tree stages, ``325d15c``
     - ``top_clock_tree.rst``
     - clock tree; global route trial
     - +0.1
     - 0
     - +14.3
     - 36,270 edges
     - not routed
     - 61,313 (11,784)
   * - top, 14 um channels under soft blockages, ``05694d8``
     - ``top_routing.rst``
     - clock tree; global route stopped
     - +1.7
     - 0
     - +11.9
     - 24,205 edges (trial)
     - not routed
     - 61,313 (11,786)
   * - top, lanes 36 um up, clocks on M5 to M7, macros on M4 tracks, ``7877af4``
     - ``top_routing.rst``
     - global route and repair; detailed route stopped at 41 violations
     - 0.0
     - 0
     - -0.9
     - 0
     - 41 (pass 9, not written)
     - 61,313 (11,808)
   * - top, detailed route of that global route ended after nine passes, flow of ``4221bbb``
     - ``top_routing.rst``, ``top_signoff.rst``
     - GDS; whole sign-off run: SIGNOFF OPEN
     - -31.2
     - -102.5
     - -16.0
     - 0
     - 41 (written)
     - 61,313 (11,808)
   * - top, ECO stage on that route: repair on extracted wires, cells at the spot spread, flow of ``6c4d96d``
     - ``top_routing.rst``
     - repair +10.2 (stage's own); detailed route stopped on DRT-1231 in pass 3
     - +10.2
     - 0
     - +8.0
     -
     - 3,580 (pass 2, not written)
     - 61,313
   * - top, M8 and M9 drawn again on the routed database, flow of ``ac4f022``
     - ``top_power_grid.rst``, ``top_signoff.rst``
     - GDS; whole sign-off run: SIGNOFF OPEN, IR drop passes
     - -30.6
     - -97.1
     - -15.3
     - 0
     - 41 (written)
     - 61,313 (11,808)
   * - top, RTL of ``0a37c4a`` synthesized again, repair with margins at global routing, flow of ``aee98ad``
     - ``top_routing.rst`` (eighth run), ``top_signoff.rst`` (third run)
     - GDS; whole sign-off run: setup, hold and the RTL comparison pass
     - +9.3
     - 0
     - +9.3
     - 0
     - 102 (written)
     - 61,356 (12,114)
   * - top, every cell on the channel SRAMs' nets padded (trial, not kept)
     - ``top_routing.rst`` (ninth run)
     - final stage
     - -11.0
     - -11.0
     - +7.2
     - 0
     - 45 (written)
     - 61,356 (12,114)
   * - top, frozen outline, leaf buffers mended, feed taps by distance, every channel mouth spread, flow of
       ``7e295ae``
     - ``top_routing.rst`` (tenth run), ``top_clock_tree.rst``, ``top_signoff.rst`` (fourth run)
     - GDS; whole sign-off run: SIGNOFF OPEN on routing, LVS and the goals
     - +22.7
     - 0
     - +8.9
     - 0
     - 25 (written)
     - 61,313 (12,085)
   * - top, ECO stage on that route (the grid and final stages do not read it)
     - ``top_routing.rst``
     - ECO database; stage's own figures
     - +23.3
     - 0
     - +8.4
     -
     - 6 (not written to the GDS)
     - 61,313 (12,086)
   * - top, lanes 14 um higher, density ceiling over the channel mouths, lane abstract closed, tree relays
       costed, ECO stage feeding the GDS, flow of ``df375f7``
     - ``top_routing.rst`` (eleventh run), ``top_clock_tree.rst`` (third change), ``top_signoff.rst`` (fifth run)
     - GDS; whole sign-off run: SIGNOFF PASS
     - +26.0
     - 0
     - +7.7
     - 0
     - 0
     - 61,313 (12,055)
   * - top, release 1.0: clean checkout of ``9da9eea``, ``make signoff`` and ``make handoff``
     - ``release_1_0.rst``
     - GDS and hand-off views; whole sign-off and release runs: SIGNOFF PASS
     - +26.0
     - 0
     - +7.7
     - 0
     - 0
     - 61,313 (12,055)
   * - top, detailed routing on gcells twice as wide, BUFx16f clock root in the ECO stage, flow of ``84ac0fe``
       (twelfth routing run)
     - ``top_routing.rst`` (twelfth run), ``top_clock_tree.rst`` (fourth change), ``top_signoff.rst`` (sixth run)
     - GDS; whole sign-off run: SIGNOFF PASS
     - +21.7
     - 0
     - +4.2
     - 0
     - 0
     - 61,313 (12,053)
   * - top, clean checkout of ``92fa8a0``: ``make signoff`` from an empty ``build/`` (the twelfth routing run's
       layout built again)
     - ``top_signoff.rst`` (seventh run), stage times below
     - GDS; whole sign-off runs and own checks: SIGNOFF PASS, all passed
     - +21.7
     - 0
     - +4.2
     - 0
     - 0
     - 61,313 (12,053)
   * - top, release 1.1: that build at ``db1c6a7``, ``make signoff``, ``make handoff`` and release runs
     - ``release_1_1.rst``
     - GDS and hand-off views; whole sign-off and release runs: SIGNOFF PASS
     - +21.7
     - 0
     - +4.2
     - 0
     - 0
     - 61,313 (12,053)
   * - top, release 1.2 ECO, first complete layout (every small neighbour net routed again)
     - ``eco1.rst``
     - GDS; stage report only
     - -1.7 (stage report)
     - -1.7
     - +4.2
     - 0
     - 0
     - 61,313 (12,072)
   * - top, release 1.2 ECO on release 1.1's final database, neighbour nets of paths under 100 ps kept, flow of
       ``591a294``
     - ``eco1.rst``
     - GDS, hand-off views; sign-off run: all checks but ``record`` passed (no recorded row yet), own checks passed
     - +15.0
     - 0
     - +4.2
     - 0
     - 0
     - 61,313 (12,072)
   * - top, release 2.0 tree trials on release 2.0's placement (tap head, upper levels, gated trees, band)
     - ``release_2_0.rst``
     - clock-tree stage; tree stage for A, B and F
     - -0.4 (E, G)
     - -0.9 (G)
     - +14.0 (G)
     - 0
     -
     - 61,313 (11,903)
   * - top, release 2.0 with the chains ordered by clock arrival, tree and clock-tree stages
     - ``release_2_0.rst``
     - clock-tree stage
     - -2.6
     - -2.6
     - +14.2
     - 0
     -
     - 61,313 (11,674)
   * - top, release 2.0 placement trial with the placer's repairs not kept
     - ``release_2_0.rst``
     - global route: stopped on ``GRT-0183`` in the design repair
     - -0.0 (clock-tree stage)
     - -0.0
     - +13.6
     -
     -
     - 61,313 (11,928)
   * - top, release 2.0, first whole run: ``make signoff-r2`` in a clean clone of 325394c, fast-forwarded to
       a230077 before the ECO stage
     - ``release_2_0.rst``
     - GDS; sign-off run SIGNOFF FAIL (routing, ir, drc, lvs, clocks, electrical, record); own checks: flat timing
       failed on skew, layout, scan shift and four-state simulation passed
     - +8.9
     - 0
     - +7.8
     - 0
     - 44,819 (sign-off routing check)
     - 61,313 (12,117)
   * - top, release 2.0, second trial: the ECO stage with clock resizes and mends, power, grid and final stages on
       the first whole run's routed database (working tree of 89dd7ae)
     - ``release_2_0.rst``
     - GDS; sign-off run: every failure a pending row with nothing under it; own flat timing and layout checks
       passed (skew 75.8 ps at SS, 76.7 ps at FF)
     - +16.9
     - 0
     - +5.5
     - 0
     - 0
     - 61,313 (12,117)
   * - top, release 2.0, second whole run: ``make signoff-r2`` in a clean clone of 86c0953, fast-forwarded to
       89dd7ae during the route stage
     - ``release_2_0.rst``
     - GDS; sign-off runs SIGNOFF PASS (lane 27 passed, top 30 passed); own checks passed; release runs of both
       levels SIGNOFF PASS and ``make handoff`` after the switch, at d8d5e1b
     - +16.9
     - 0
     - +5.5
     - 0
     - 0
     - 61,313 (12,117)
   * - top, release 2.1 ECO stage trial on release 2.0's globally routed database (clean build of de2c79c, fill
       placed), without the stage's detailed route
     - ``release_2_1.rst``
     - ECO edit, placement in fill and incremental global route; sign-off's equivalence, structure and crossing
       checks passed on its netlist, and ``frozen`` against the globally routed database
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
   * - top, release 2.1: ECO stage and final stage on release 2.0's final database in the clean clone of that
       ``make signoff``, fast-forwarded to 1a181c8
     - ``release_2_1.rst``
     - GDS; sign-off run SIGNOFF PASS (30 passed) and release run SIGNOFF PASS (31 passed); own checks passed;
       ``make handoff-eco2``
     - +16.9
     - 0
     - +5.7
     - 0
     - 0
     - 61,313 (12,120)

The lane's final hold is the flow's figure after extraction. The sign-off command's slack check read +7.8 ps on the
second lane run.

``runs/signoff.csv`` holds the figures that ``signoff run --record`` wrote, which the check ``record`` compares
against. Its first whole run on the lane is ``lane_signoff.rst``. The lane's mutants by the top's bench alone are in
``lane_mutants.rst``, the top's surviving mutants and the test that catches one of them in ``top_mutants.rst``, and
the self-tests of the project's own checks in ``own_checks.rst``.

Run times
---------

Times are wall-clock seconds on 8 threads, from ``build/flow/LEVEL/logs/times.txt``. Those marked (make) were taken
from the wall time of a make run that held the stage, before the flow kept per-stage times.

.. list-table::
   :header-rows: 1

   * - stage
     - lane
     - top, two lanes
   * - synthesis
     - 15 (make)
     - 110 (make)
   * - floorplan (scan swap, core, macros, pins, grid)
     - 30 (make)
     - 150 (make)
   * - global placement and chain stitch
     - 35
     - 900 (make)
   * - repair and detailed placement
     - 18
     - 73
   * - clock tree
     - 30
     - 1,500, failed (stock), 432
   * - routing (global, repair, fill, detailed)
     - 261
     - about 900 to global route and repair; route stage 6,010 on 12 threads (nine passes of detailed routing);
       on the run of ``aee98ad``, global route and repair 1,995 and route stage 2,616, on 12 threads; on the run
       of ``7e295ae``, 1,898 and 2,914 (eight passes)
   * - ECO (extraction 73; repair about 480; incremental detailed route about 1,000 a pass, on 12 threads)
     - not run
     - stopped in pass 3 after about 3,500
   * - grid stage (M8 and M9)
     - not run
     - 118 on 8 threads
   * - extraction, netlist, GDS and three Liberty views
     - 54
     - 171 on 12 threads (extraction, netlist and GDS)

Stage times and peak memory of the eleventh routing run
-------------------------------------------------------

The build of the eleventh routing run, from a clean clone with ``make views-lane final-top`` (flow of commits
db5cbf4 to df375f7, each stage on the thread count of its settings, 8 throughout), from ``logs/times.txt``: wall
seconds and the peak resident memory of the stage's tool. The floorplan and global placement were run twice and the
tree twice, after a stop in legalization and the tree change; the figures are those of the last run.

.. list-table::
   :header-rows: 1

   * - stage
     - lane (s, GB)
     - top (s, GB)
   * - synthesis
     - 11, 0.2
     - 60, 0.9
   * - floorplan (scan swap, core, macros, pins, grid)
     - 24, 0.7
     - 103, 2.0
   * - global placement and chain stitch
     - 50, 0.9
     - 511, 1.9
   * - repair and detailed placement
     - 17, 0.7
     - 64, 1.5
   * - clock tree (tree, then repair)
     - 24, 0.8
     - 190 and 372, 2.2
   * - global route and repair
     - within routing
     - 2,071, 3.1
   * - detailed routing
     - 234, 5.5
     - 3,014, 39.1
   * - ECO (extraction, then repair and routing)
     - none
     - 71 and 1,877, 41.0
   * - grid stage (M8 and M9)
     - none
     - 144, 3.2
   * - final stage and GDS (lane: and three Liberty views)
     - 37, 0.8
     - 152, 3.0

Detailed routing on 8 threads peaked at 39.1 GB, against 41.8 GB on 12 threads on the tenth run, and the ECO's
incremental route at 41.0 GB, against 46.8 GB on 12 threads. Most of that memory is taken in the first pass
(about 36 GB within its first 15 minutes at either thread count), so the thread count is not its main cause; the
cause is not traced, and both stages stay close to this machine's 47 GB. A sign-off or CI run beside them swapped
on the tenth run; here a CI run beside detailed routing did not.

Stage times and peak memory of the clean build of 92fa8a0
---------------------------------------------------------

The seventh whole sign-off run's build, from a clean clone of commit 92fa8a0 with ``make signoff`` (each stage on the
thread count of its settings, 8 throughout), from ``logs/times.txt``: wall seconds and the peak resident memory of
the stage's tool. Each stage ran once, but the ECO stage, whose first run stopped on DRT-1231 (net2016, at the scan
enable of ``u_tracker.g_queue[1].word[76]``) after about 8.5 minutes and was run again with that net's wire taken
up; its row gives the second run. Every database equals the sixth run's build byte for byte.

.. list-table::
   :header-rows: 1

   * - stage
     - lane (s, GB)
     - top (s, GB)
   * - synthesis
     - 10, 0.2
     - 66, 0.9
   * - floorplan (scan swap, core, macros, pins, grid)
     - 24, 0.7
     - 99, 2.0
   * - global placement and chain stitch
     - 25, 0.9
     - 188, 2.0
   * - repair and detailed placement
     - 15, 0.7
     - 61, 1.5
   * - clock tree (lane: tree and repair; top: tree, then repair)
     - 22, 0.8
     - 169 and 348, 2.2
   * - global route and repair
     - within routing
     - 1,825, 3.1
   * - detailed routing
     - 195, 5.6
     - 3,717, 22.5 (six passes)
   * - ECO (extraction, then repair and routing)
     - none
     - 77 and 1,284, 23.6 (first run about 510 s)
   * - grid stage (M8 and M9)
     - none
     - 168, 3.2
   * - final stage and GDS (lane: and three Liberty views)
     - 39, 0.8
     - 155, 3.0

The top's stages took 8,157 s in all (2 h 16 min) and the ECO's first run about 510 s more; with the lane's
stages, the sign-off runs and the own checks, ``make signoff`` took 3 h 06 min. The two routing stages peaked at
22.5 and 23.6 GB, about half of the machine's 47 GB; every other stage stayed under 3.2 GB.

Global placement without the supply pins
----------------------------------------

Two thirds of the top's global placement went on re-timing: after each net that the timing-driven passes rebuffer,
the resizer re-timed every pin on VDD and VSS (79,017 each). ``flow/gpl.tcl`` now disconnects every instance pin of
both nets before ``global_placement`` and joins them again after it, in the reverse of their order, since a join puts
the pin at the head of the net's list. Run on the floorplan of the eleventh routing run's clean build, on 8 threads
beside other runs:

.. list-table::
   :header-rows: 1

   * - stage
     - before (s)
     - after (s)
     - database
   * - top, global placement
     - 509
     - 224
     - ``3_1_gpl.odb`` and ``3_gpl.odb`` byte for byte the same
   * - lane, global placement
     - 49
     - 39
     - ``3_1_gpl.odb`` and ``3_place.odb`` byte for byte the same

A first trial, which joined the pins in their first order and left the SRAMs' pins connected, placed every cell in
the same place but changed the order of the supply nets' pin lists, and so the database's bytes.

Memory of detailed routing
--------------------------

The peak is not set by the thread count (39.1 GB on 8 threads, 41.8 GB on 12) nor by the allocator. The top's route
stage, run again from the eleventh run's global route on 4 threads and stopped in its first pass, held the same
memory as on 8 at each step of that pass:

.. list-table::
   :header-rows: 1

   * - first pass
     - 8 threads (eleventh run)
     - 4 threads
   * - 10%
     - 13.4 GB
     - 12.6 GB
   * - 20%
     - 24.5 GB
     - 23.8 GB
   * - 30%
     - 29.2 GB
     - 28.6 GB
   * - 40%
     - 29.4 GB
     - 28.7 GB

On the lane's route stage, ``LD_PRELOAD`` of jemalloc gave the same database byte for byte with a peak of 5.3 GB
against 5.6 GB. On the top, ``MALLOC_ARENA_MAX=2`` slowed the router's pin access more than fivefold (101 CPU minutes
against 24, still unfinished), so that run was stopped, and ``MALLOC_MMAP_THRESHOLD_`` and ``MALLOC_TRIM_THRESHOLD_``
at 128 kB left the first 10% of the first pass at 13.6 GB against 13.4 GB. So the memory is held, not lost to
fragmentation.

What holds it is the router's batching. Reading OpenROAD's detailed router (``FlexDR``), each pass cuts the die
into workers of a few gcells a side and runs them in four checkerboard colours. Every worker of a colour keeps its
data after it has routed, until the whole colour is done and written back. On the global route's gcells of
0.57 um the top has about 1,000 workers in a colour, so the memory follows the share of the colour routed and not
the thread count, and on the lane, with a few dozen workers a colour, it rises and falls within a pass as seen.
The batch size has no command option in this release.

The route and ECO stages therefore run the detailed router on gcells twice as wide and tall
(``droute_gcell_factor`` 2, ``flow/route_grid.tcl``). The grid is widened just for ``detailed_route`` and set back
before the database is written, so the global route, its guides and the ECO stage's incremental global route keep
their grid. A colour then holds about 250 workers of four times the area. The route stage of the signed-off
layout's global route, stopped in its first pass, gave:

.. list-table::
   :header-rows: 1

   * - first pass
     - gcells of 0.57 um (eleventh run)
     - gcells of 1.14 um
   * - 10%
     - 13.4 GB
     - 9.6 GB
   * - 20%
     - 24.5 GB
     - 14.6 GB
   * - 30%
     - 29.2 GB, 7,271 violations
     - 16.7 GB, 5,064 violations
   * - 40%
     - 29.4 GB
     - 16.7 GB

The whole stages, run from the same ``5_grt.odb`` on 8 threads (twelfth routing run, flow of 84ac0fe,
``top_routing.rst``):

.. list-table::
   :header-rows: 1

   * - stage
     - eleventh run, release 1.0 build
     - twelfth run
   * - detailed route
     - 3,119 s, 39.0 GB, seven passes
     - 3,599 s, 22.8 GB, six passes
   * - ECO (repair and incremental route)
     - 1,971 s, 41.2 GB
     - 1,075 s, 23.7 GB, after a first run of about seven minutes that stopped on DRT-1231

Both routing stages now stay under half of this machine's 47 GB, so a sign-off or CI run can share the machine
with them.
