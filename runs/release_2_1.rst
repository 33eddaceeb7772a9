Release 2.1: ring transfers
===========================

Release 2.1 repairs the two transfers between the ring and the core (specification, section Release 2.1). It is
made as an ECO on release 2.0's final database, by ``make eco-top-eco2`` and ``make final-top-eco2`` (``flow/eco2.mk``,
``flow/eco2_stage.py``, settings in ``flow/settings/whistler_csi_eco2.tcl``), and signed off by its own configuration,
``whistler_csi-eco2``: in a clean clone of 1a181c8 its whole sign-off run and its release run gave SIGNOFF PASS, its
own checks passed and ``make handoff-eco2`` wrote its views. ``make signoff`` and ``make handoff`` then moved to
release 2.1.

Faults
------

Three faults of releases 2.0 and earlier, each now with a run of release 2.1's bench that fails on release 1.2's RTL
(the sources without ``eco/eco2/rtl.patch``) and passes with the repair:

- A register written in one multi-byte frame could reach the core with only some of its bytes new. The node writes
  a frame's bytes one a ring cycle from the idle cycle that ends it, and a configuration transfer could start after
  the first. A select beat in the window then used the mixed value for its whole selection.
- A 16-bit counter read in one frame could mix two status transfers, since the ring could copy the status between
  the frame's data bytes.
- The held banks were loaded at every edge of their own side's reset, so a core reset that fell between the ring's
  sampling of a status request and its copy gave the ring the reset-time bank.

Bench
-----

Release 2.1's bench is the released one with ``eco/eco1/bench.patch`` and ``eco/eco2/bench.patch``. A plusarg names
the case folder, so release 1.2's ten runs keep reading ``tests/cases/eco1``, and two new runs read
``tests/cases/eco2``:

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
   * - ``test=configuration,cases=eco2``
     - 5 users in 4 subbands, ``layer_limit`` 1, ``sigma2`` 0. Three write frames, then a 4-byte frame that changes
       every byte it writes, then a select beat 0 to 87 core cycles after it for ``user_mask``, and at 22 offsets
       each for a frame across ``sinr_scale`` and ``sigma2`` and for ``sigma2`` alone
     - every selection uses the old or the new value whole, the same in every subband; the generator stops if no
       partial write would change the result
   * - ``test=status,cases=eco2``
     - a broken vector offered every cycle during 400 two-byte and 120 four-byte reads at 0x10; then 64 core resets
       of 240 cycles, started one core cycle apart, with ``broken_count`` nonzero and settled before each
     - each counter read lies between the count 1 us before the frame and the count at its last byte and never
       falls; the run fails if the high byte never changed. During each reset, reads of 0x10 to 0x14 show the
       status of the last transfer before it

On release 1.2's RTL (``signoff run --only design,bench``), both runs fail::

   fail run/test=configuration,cases=eco2: BENCH FAIL 20 mismatches, after: MISMATCH 45234.375 ns, core cycle 36187,
     user mask offset 33: port res_data, expected the new or the old configuration whole, beat 529
     0x407d4e35d24000000000000000000000 or 0x4001f0bc25c000000000000000000000
   fail run/test=status,cases=eco2: BENCH FAIL 20 mismatches, after: MISMATCH 3168.700 ns, core cycle 2535,
     status counter reads: port ring_out_data, expected broken_count 654 to 1058 in read 44, seen 1270 (0x04f6)

The status run's log also shows the reset check failing (``status held in reset 24: ... expected 0x05, seen 0x00``).
The bench stops at 20 mismatches, so its log shows only the first of them; a build with a higher error limit, not
part of the bench, failed at reset delays 24 to 40, 73 to 90 and 119 to 136, and in the configuration run at
``user_mask`` offsets 33 to 79, four offsets of the spanning frame and three of ``sigma2``. With the repair both runs
pass. On release 2.1's sources the new runs add 5.1 s of simulation, 17.3 s for all twelve runs.

``signoff run signoff/whistler_csi_eco2.toml --only design,bench,coverage,mutants``: coverage 99.7% of lines (1,400 of
1,404) and 99.7% of branches (577 of 579), mutants 28 of 30 over all modules and 18 of 20 in control logic. The
survivors 2, 21, 97 and 105 are release 1.2's, which no port shows (``top_mutants.rst``); none is in the transfer logic.

Not covered by a test: a carry of ``select_count`` (256 selections), a partial write of ``sinr_threshold``, which
changes only the layer count, and the configuration bank's load during a ring reset, which the ports do not show
since the core copies the bank within one ring cycle of the request. The lower bound of a counter read is the
specification's 1 us, which is loose; a mixed read shows against the upper bound and the check that reads never fall.

Review and a block-level sweep
------------------------------

The RTL patch, the gates and the stage were reviewed (design review, section Release 2.1 change). The review's
sweep ran the patched ``csi_ring_node`` and ``csi_regs`` with the reset synchronizers in Verilator, on two
asynchronous clocks and a synchronizer model that resolves at random near an edge, with random frames and resets of
8 to 20 cycles: 501 seeds of 100,000 ring cycles passed, and the same bench failed on the released RTL. A SAT proof
on both synthesized netlists found every D and enable pin of ``u_regs`` and ``u_ring_node`` in the released netlist
with the gates added equal to the patched RTL's, for every state. Neither is part of the project; the sign-off
equivalence check is.

ECO stage on release 2.0's final database
-----------------------------------------

The clean clone of release 2.0's clean ``make signoff`` (section of that name below; empty ``build/``, empty HOME, the lock beside it), fast-forwarded to
1a181c8 after release 2.0's sign-off run, ran ``make build/flow/whistler_csi_eco2/7_eco.odb`` on release 2.0's final
database (14:35 to 14:59 UTC) and then ``make final-top-eco2``. A first start at 10:22 UTC, beside release 2.0's sign-off run, was
killed for memory in its detailed route (the kernel's log names its openroad process at 25 GB); the second began
from the same inputs with nothing beside it. From the stage's log (8 threads)::

   eco2: release: 98294 cells besides fill
   eco2: unit: 41 cells, 29 port bits
   eco2: _132618_ (NAND2x1_ASAP7_75t_R) drove nothing and is removed
   eco2: _132683_ (AO32x1_ASAP7_75t_R) drove nothing and is removed
   eco2: u_regs.config_req$_SDFFE_PP0P_/D: setup 5226.2 ps, hold 46.1 ps on estimated wires
   eco2: u_regs.u_config_bank_gate.u_icg/ENA: setup 5122.3 ps, hold 101.7 ps on estimated wires
   eco2: u_regs.status_ack$_SDFF_PP0_/D: setup 5155.7 ps, hold 54.2 ps on estimated wires
   eco2: u_regs.u_status_copy_gate.u_icg/ENA: setup 5117.0 ps, hold 102.5 ps on estimated wires
   eco2: u_regs.u_status_bank_gate.u_icg/ENA: setup 390.8 ps, hold 150.0 ps on estimated wires
   eco2: 41 cells added, 2 removed; 110 fill cells lifted, 138 placed
   eco2: 70 changed nets, 0 named by DRT-1231 before, 0 wires taken up

The five pins moved onto the unit as in the trials, and no changed pin needed a delay cell. The two removed gates are
the trials' gates, here in their RVT flavour, since release 2.0's threshold-voltage recovery had swapped them. The
detailed route ended with 0 violations after two passes (31 after the first) in 18 min 24 s, with no DRT-1231 stop,
so the stage ran once. Times from ``times.txt``: ECO stage 1,431 s (peak 25.7 GB), final stage 164 s, GDS 14 s.

The flow's own final report: setup +16.9 ps at SS and hold +5.7 ps at FF (release 2.0: +16.9 and +5.5), 88,706
placed cells (88,667), 12,120.3 um2 of cells (12,117.3).

.. image:: whistler_csi_eco2.png

The picture (``make build/flow/whistler_csi_eco2/6_final.eco2.png``, drawn from the clean clone's database) shows
the 41 new cells in the ring registers' area on the west edge and the 70 changed nets.

Sign-off
--------

``signoff run signoff/whistler_csi_eco2.toml -j 6 --record`` in the clean clone (15:02 to 15:43 UTC):
``SIGNOFF PASS whistler_csi-eco2: 30 passed; not applicable: antenna, rebuilt, faults, record``. ``record`` had no
figures to compare in its first run, and wrote them to ``runs/signoff.csv``. From its report:

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 2.1
   * - setup at SS (func)
     - +16.9 ps
     - +16.9 ps
   * - hold at FF (func and shift)
     - +5.5 ps
     - +5.7 ps
   * - clock slew at TT
     - 30.2 ps
     - 30.2 ps
   * - core clock port skew at FF
     - 41.9 ps
     - 41.9 ps
   * - power on the workload at SS
     - 108.13 mW
     - 108.13 mW
   * - static IR drop, VDD
     - 2.06%
     - 2.06%
   * - wire length, vias
     - 1,199,284 um, 1,127,294
     - 1,199,792 um, 1,128,139
   * - routing, DRC
     - 0 violations
     - 0 violations (131,683 markers in the 15 stock rules, not judged)
   * - coverage, lines and branches
     - 99.71%, 99.65%
     - 99.72%, 99.65%
   * - mutants, all and control
     - 93.3%, 90%
     - 93.3% (28 of 30), 90% (18 of 20)

``frozen``: 6 of 6 items, ``placement: frozen.except allows 2 changes``, no change to pins, pin order, outline or
clock tree. ``goals``: cells added 41 (at most 60), removed 2 (at most 10), resized 0, moved 0, nets rerouted 96 (at
most 150). The sign-off command counts 96 rerouted nets against the 70 nets whose pins the stage changed; the
difference was not traced net by net. The mutants' survivors are 2, 21, 97 and 105, the
same as in the bench-only run above.

Own checks
----------

``make -k checks-eco2`` in the clean clone beside the sign-off run (15:02 to 15:21 UTC) passed every check:

.. list-table::
   :header-rows: 1

   * - check
     - release 2.0
     - release 2.1
   * - flat timing, setup at SS (func)
     - +16.9 ps
     - +16.9 ps
   * - flat timing, hold at FF (func)
     - +5.5 ps
     - +5.7 ps
   * - core clock insertion at SS, skew at SS and FF
     - 331.4 ps, 75.8 ps, 76.7 ps
     - 331.4 ps, 75.8 ps, 76.7 ps
   * - lane crossings, worst hold out of a lane at FF
     - 7.5 ps
     - 6.9 ps
   * - layout: hold-cell area, SLVT share of cells
     - 7.37%, 3.07%
     - 7.37%, 3.07%
   * - layout: pin faults, pin order changes, lane crossings
     - 0, 0, 0
     - 0, 0, 0
   * - scan shift
     - 16 chains, 12,058 flops
     - 16 chains, 12,058 flops
   * - four-state simulation
     - no control output unknown
     - no control output unknown

Release run
-----------

``signoff run signoff/whistler_csi_eco2.toml -j 6 --release --out build/signoff/whistler_csi-eco2-release`` in the
clean clone, beside the hand-off (15:43 to 16:32 UTC)::

   SIGNOFF PASS whistler_csi-eco2: 31 passed; not applicable: antenna, rebuilt, faults

Here ``record`` compared the figures that the first run had written, and passed.

Hand-off
--------

``make handoff-eco2`` in the clean clone (15:43 to 16:04 UTC, 21 min 6 s) wrote and checked release 2.1's views into
``build/handoff_eco2`` (21 files in its manifest). Its LEF and GDS checks passed, its endpoint check timed the
written constraints of both levels and modes as the project's did, the final pins equal ``doc/pin_order.csv``, its
Liberty check passed on 3 views (core clock insertion 324.3, 263.7 and 235.0 ps at SS, TT and FF), and its flat
timing on the delivered netlists read the run's own figures (insertion 331.4 ps, skew 75.8 ps at SS and 76.7 ps at
FF, hold +5.7 ps at FF). It wrote the per-macro clock table ``whistler_csi_eco2_macro_clock.rst`` (generated by
``scripts/flat_timing.py``), committed beside this record. Against release 2.0's table, every arrival and slack is within 0.1 ps but those of
the latest flop that captures ``u_mac_array.u_lane[0]``'s outputs: 0.63 ps later at SS and 0.51 ps at FF, so the
lane's output hold at FF reads 6.93 ps against 7.48. No clock net's wires differ between the two databases (compared
net by net with a scratch script, not part of the project); the cause of the 0.6 ps was not traced further.
The manifest names 1a181c8 with ``runs/signoff.csv`` and the clock table changed in the clone's tree, since both
were written there by this run and the sign-off run before it.

ECO stage trials
----------------

Release 2.0's final database was not yet built again on this machine (its clean build was still routing), so the
stage ran as a trial, without its detailed route, on two databases of the clean build of de2c79c with fill placed by
the placer's filler command: the placed database (``3_place.odb``) and the globally routed one (``5_grt.odb``). The
trials ran a copy of ``flow/eco2_stage.py`` with its route section cut out, kept outside the project. Both are
release 2.0's netlist with the same cell names as its final database. Each trial ran the stage's edit, placement in
fill, hold and setup reading and incremental global route, and wrote the changed database.

From the stage's log on the globally routed database (4 threads)::

   eco2: unit: 41 cells, 29 port bits
   eco2: u_regs.config_req$_SDFFE_PP0P_/D leaves _068457_ for u_regs.u_transfer_gates.config_req_next_held
   eco2: u_regs.u_config_bank_gate.u_icg/ENA leaves _068455_ for u_regs.u_transfer_gates.config_bank_enable
   eco2: u_regs.status_ack$_SDFF_PP0_/D leaves _013912_ for u_regs.u_transfer_gates.status_ack_next_held
   eco2: u_regs.u_status_copy_gate.u_icg/ENA leaves u_regs.u_status_copy_gate.enable for u_regs.u_transfer_gates.status_copy_enable_held
   eco2: u_regs.u_status_bank_gate.u_icg/ENA leaves u_regs.u_status_bank_gate.enable for u_regs.u_transfer_gates.status_bank_enable
   eco2: _132618_ (NAND2x1_ASAP7_75t_L) drove nothing and is removed
   eco2: _132683_ (AO32x1_ASAP7_75t_L) drove nothing and is removed
   eco2: u_regs.config_req$_SDFFE_PP0P_/D: setup 5226.2 ps, hold 46.1 ps on estimated wires
   eco2: u_regs.u_config_bank_gate.u_icg/ENA: setup 5122.3 ps, hold 102.0 ps on estimated wires
   eco2: u_regs.status_ack$_SDFF_PP0_/D: setup 5155.7 ps, hold 54.2 ps on estimated wires
   eco2: u_regs.u_status_copy_gate.u_icg/ENA: setup 5117.0 ps, hold 102.8 ps on estimated wires
   eco2: u_regs.u_status_bank_gate.u_icg/ENA: setup 432.9 ps, hold 150.0 ps on estimated wires
   eco2: 41 cells added, 2 removed; 110 fill cells lifted, 138 placed

Every new gate landed within 0.9 um of its target, in the ring registers' area in the north-west. On the propagated
clock tree no changed pin needed a delay cell. The two removed gates drove only the released enables of the two
held banks' gates; the configuration ``[frozen]`` table lists them.

On the placed database, before the clock tree, the same pins read hold slacks down to -800 ps with the clocks' nets
unbuffered, so that trial's timing says nothing; it showed that a first version of the stage, which searched every
fill cell again for each new gate, took about 1.5 minutes a gate, and the stage now keeps the runs of fill as it
changes them.

Sign-off on the trials' netlists, with ``-D layout=`` pointing at a folder that holds the changed database and the
patched RTL's synthesis:

.. list-table::
   :header-rows: 1

   * - database
     - checks
     - result
   * - placed, changed
     - ``equiv``
     - PASS, 6 of 6 items, 49 s
   * - placed, changed, compared with release 2.0's synthesis instead
     - ``equiv``
     - FAIL: 183 of 11,368 registers' next states differ (``u_regs.config_bank[0]`` and 182 more)
   * - placed, changed
     - ``structure``, ``crossings``
     - PASS, PASS
   * - placed, changed
     - ``gatesim``
     - PASS, 24 of 24 items (12 runs on the synthesis and on the changed netlist), 782 s
   * - globally routed, changed
     - ``equiv``, ``structure``, ``crossings``
     - PASS, PASS, PASS

The ``frozen`` check, run from a scratch copy of the configuration whose start is the globally routed database
with fill, passed (6 of 6 items, ``frozen.except allows 2 changes``) with 41 cells added, 2 removed, none resized or
moved, and no net rerouted, since the trial has no detailed route. A first try with the scratch copy outside
``signoff/`` stopped with an error of the run itself, which found no ``[[macro]]`` entry for the layout's macros.

CI
--

``.ci/run`` on a clean clone of dc33334 with an empty HOME passed 17 steps, 1,484 s of ``make ci`` wall time
(24 min 49 s with the installs), beside the clean ``make signoff`` on 8 threads, so it was not alone::

   ci: bench            passed  288
   ci: lane-flow        passed  509
   ci: eco-bench        passed  344
   ci: top-flow         passed  756
   ci: eco2-bench       passed  368
   ci: top-early        passed  130
   ci: 17 passed, 0 failed, 2484 s in steps, 1484 s wall

The flow steps took 509 s and 756 s against 339 s and 413 s in the run alone at d8d5e1b. The machine itself is also
slower than the recorded runs' (release 2.0's global route took 4,339 s here against 2,133 s).

``.ci/run`` alone on a clean clone of 593f553, the commit that moved ``make signoff`` to release 2.1, with an empty
HOME (16:37 to 16:56 UTC, with nothing else running): 17 passed, 1,114 s of ``make ci`` wall time, 1,118 s with the package installs::

   ci: bench            passed  298
   ci: lane-flow        passed  475
   ci: eco-bench        passed  299
   ci: eco2-bench       passed  296
   ci: top-flow         passed  499
   ci: top-early        passed  73
   ci: 17 passed, 0 failed, 2007 s in steps, 1114 s wall

Release 2.0's clean ``make signoff``
-------------------------------------

The clean clone of de2c79c (empty ``build/``, empty HOME, the lock beside it) ran ``make signoff``, which now runs
``make signoff-r2``, from 05:52 UTC: ``SIGNOFF PASS csi_mac_lane: 27 passed`` and ``SIGNOFF PASS whistler_csi-r2: 30
passed`` (report written at 10:47 UTC), with setup +16.9 ps, hold +5.5 ps and every figure of ``runs/signoff.csv`` as recorded. Every stage
time of this machine is above the recorded run's (global route 4,339 s, route 6,933 s, ECO 1,801 s). Its own checks
had passed the four-state simulation and the layout check when the session stopped the run at 5 h 10 min, in the
flat timing check. In the same clone at 1a181c8 (no input of release 2.0's stages changed), ``make -k checks-r2``
found no stage to redo and passed every own check in 19 min 24 s: flat timing (setup +16.9 ps at SS, hold +5.5 ps at
FF, insertion 331.4 ps, skew 75.8 and 76.7 ps), layout, scan shift (16 chains, 12,058 flops) and four-state
simulation.

``make signoff`` after the switch
--------------------------------

In the same clone, at 593f553 (``make signoff`` now runs ``make signoff-eco2``), with every stage up to date, ``make
signoff`` ran from 17:02 to 18:09 UTC and failed:

- ``SIGNOFF PASS csi_mac_lane: 27 passed`` and ``SIGNOFF PASS whistler_csi-r2: 30 passed``, with ``record`` compared.
- The sign-off run of ``whistler_csi-eco2``, which the rule ran beside release 2.0's, was killed for memory after
  about 25 minutes: the kernel's log names a Python process at 10.5 GB, and make reports the run killed. The
  machine has 47 GB.
- ``make checks-r2`` and ``make checks-eco2``, side by side, passed every own check.

Since c6f67f9, ``make signoff-eco2`` runs the lane's, release 2.0's and release 2.1's sign-off runs one at a time,
and with that rule the clean build in this clone would also have kept the ECO stage apart from release 2.0's run.
``make signoff-whistler_csi-eco2`` at c6f67f9, in the same clone, then ran the lane's run and release 2.1's::

   SIGNOFF PASS csi_mac_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS whistler_csi-eco2: 31 passed; not applicable: antenna, rebuilt, faults

(18:32 to 18:56 UTC, 23 min 39 s, peak 15.7 GB in one process). Here ``record`` compared release 2.1's recorded
figures and passed, with setup +16.9 ps and hold +5.7 ps as before.

At c6f67f9, in the same clone, ``make signoff`` then ran whole from 19:04 to 20:16 UTC (1 h 11 min, every stage up
to date) and passed: ``SIGNOFF PASS`` for ``csi_mac_lane`` (27 passed), ``whistler_csi-r2`` (30 passed) and
``whistler_csi-eco2`` (31 passed), one at a time, and ``make checks-r2`` and ``make checks-eco2`` passed every own
check; make's exit status was 0.

Not run
-------

- ``make signoff`` from an empty ``build/`` after the switch: the clone's stages were built from committed files
  before the switch, and the whole command at c6f67f9 found every stage up to date.
