Release 2.0
===========

Release 2.0 is a new layout of release 1.2's RTL, built beside the released flow, with the core clock tree, the scan
order and the ECO stage's fill designed again. Outline, pins, pin order, macro row, lane placement, lane abstract,
grid and layers are release 1.1's. Release 1.2's breakdown (``release_1_2_breakdown.rst``) set the direction: about
100 ps of every core sink's insertion went between the port and the root, on a repair buffer whose net also carried
21 feed taps, and 88% of the hold cells sat on scan inputs.

Tree
----

We judged each change at the tree stage on release 2.0's own placement (the patched RTL, 77,488 placed cells),
reading the latest sinks' clock paths, and took the better ones through the clock-tree stage's repair. Figures are
from the stage's own report (placement parasitics, clock wires estimated on M5, SS, late arrivals):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - free core flops (ps)
     - latest flop (ps)
     - verdict
   * - C
     - released tree script, BUFx16f root
     - 302.1 to 340.6, mean 320.1
     - 384.6
     - reference
   * - B
     - tap head halfway along the trunk
     - 305.3 to 339.2, mean 321.6
     - 379.5
     - head too late
   * - A
     - B, and the upper three levels at the centre of their loads
     - 335.1 to 359.2, mean 344.2
     - 396.5
     - rejected
   * - F
     - B, and every gated net on small trees of its own
     - 303.5 to 341.6, mean 321.4
     - 548.1
     - rejected
   * - E
     - tap head beside the port buffer
     - 299.1 to 332.2, mean 315.1
     - 366.9
     -
   * - G
     - E, and upper-level buffers moved out of the lanes' band
     - 298.3 to 328.8, mean 312.9
     - 361.3
     - taken

Release 1.1's own tree stage, on its placement, read 323.0 to 373.9 ps for the free flops and 373.9 ps for the
latest flop.

- In C the latest flops were a selector candidate's registers (``g_candidate[29]``), fed from a tap on the root's net
  through a relay (tap 160.5 ps, feed buffer 269.3 ps) and a gated subtree of 95 ps. In B the result stream's
  ``data_high`` registers were latest, behind a gate fed over 96 um of unbuffered wire from a tap on the root's net
  (tap 160.8 ps, feed buffer 247.5 ps) and a gated subtree of 110 ps.
- In B the tap head halfway along the trunk came at 99.2 to 104.8 ps, behind the repair buffer that the clock-net
  repair put on the port buffer's net, so every early pin lost the port buffer's own 33 ps source. Beside the port
  buffer (E, G) the head comes at 58.3 ps and the port buffer drives only the head and the repair buffer of the
  trunk.
- A moved 15 buffers of the core tree to the centres of their loads, which broke the H-tree's balance and made every
  free flop 24 ps later.
- F built each gated net as leaf groups driven by the gate itself. Gates stand where placement left them, up to
  150 um from their flops (``u_scheduler.u_pending_gate`` at x 150 um with flops at x 5 to 16 um), and the ingest's
  held gate reached its flops at 548 ps.
- In G two core buffers of levels 2 and 3 that legalization had put in the gap between the lanes stand north and
  south of the lanes.

Scan order
----------

Release 1.2's chains keep the order of their stitching after global placement, by place alone, and their hops took
9,482 of the 10,732 hold cells. Release 2.0's tree stage sorts each chain by clock arrival, latest first, in windows
of consecutive elements, once the feeds stand. On G's tree:

.. list-table::
   :header-rows: 1

   * - window
     - scan inputs under the 15 ps hold margin
     - of them under 0 ps
     - hop wire (mm)
   * - none (stitch order)
     - 7,181
     - 3,351
     - 44.5
   * - 8
     - 5,959
     -
     - 49.6
   * - 24
     - 4,627
     - 1,577
     - 58.3
   * - 48
     - 3,984
     - 1,186
     - 71.2

We took 24, which adds 13.8 mm of hop wire, about 1.5% of the top's routed wire length. Before the order, hops whose
capture flop came 5 ps or more after the launching flop (at SS) made 2,584 of the 7,165 hops under the margin, and
hops within 5 ps of zero skew another 3,121.

Clock-tree stage, with repair and hold repair:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - E
     - G
     - G with the scan order (release 2.0)
   * - hold cells inserted
     - 7,458
     - 7,573
     - 7,663
     - 5,425
   * - setup, hold (ps)
     - +2.7, +12.9
     - -0.4, +13.9
     - -0.4, +14.0
     - -2.6, +14.2
   * - standard-cell area (um2)
     - 11,798.4
     - 11,895.7
     - 11,903.1
     - 11,674.3
   * - SLVT share
     - 2.7%
     - 3.1%
     - 3.1%
     - 3.1%

ECO stage fill
--------------

The released ECO stage removes every fill cell and fills the whole die again, the likely cause of its DRT-1231 stops.
Release 2.0's stage runs the released script with its two fill commands replaced. Each fill cell goes back to its
place unless a new or changed cell covers it, and only the freed sites take new fill. The placer's own filler
command could not serve, because it fills from its own picture of the rows: in a trial on release 1.1's routed
database with three resized buffers it placed 156,146 fillers over the kept ones (``DPL-0033``, overlap check
failed). With fill placed by the stage itself, the same trial kept 156,139 of 156,142 fill cells, placed 9 and passed
``check_placement``.

Placement
---------

Release 2.0's global placement runs the released script on the patched netlist (35 more synthesized cells than
release 1.1's). Its nets came out 24% longer than release 1.1's: legalized HPWL 1,002 mm against 811 mm at the
placement stage, and 1,355 mm against 1,088 mm of global-route wire. The placer's log shows where. Its last
timing-driven pass, at an overflow of 0.19, removed 6,207 buffers and inserted 4,337, and the 63 iterations after it
took the placer's HPWL from 755 to 944 mm while they spread the new buffers. Release 1.1's run took the same path,
detected divergence 30 iterations later and reverted to its snapshot (``GPL-0999 Revert to iter: 752``), which release
2.0's run did not. The result holds buffers such as ``wire1116``, which drives ``srs_user[0]`` from the south-west
pin, at x 233 um, y 160 um. Timing was repaired at the placement stage (setup +0.6 ps from -113 ps before repair).

A trial kept the placer's repairs only below an overflow of 0 (``-keep_resize_below_overflow 0``), so that its
timing-driven passes weight nets without buffering them. The placer then reverted on divergence at iteration 682
(HPWL 813 mm), and the placement stage gave 874 mm of legalized HPWL, with setup at -14.1 ps after its repair
against +0.6 ps. The tree and clock-tree stages took it to 5,277 hold cells with the latest flop at 361.5 ps, and the
global-route stage's design repair then stopped on ``GRT-0183`` (heap underflow during 3D maze routing, net
``_000494_``). The trial is not in the flow, and the first placement is release 2.0's.

First whole run
---------------

``make signoff-r2`` ran in a clean clone of commit 325394c with an empty ``build/``, an empty HOME and the lock
folder beside it (2026-12-27 14:20 to 17:41 UTC, 3 h 20 min wall). The clone was fast-forwarded to a230077 before its
ECO stage began, so that stage ran with the threshold-voltage recovery. No input of an earlier stage differs between
the two commits, and every earlier database equals the development tree's byte for byte up to the tree stage (the
later stages were not built there). The lane gave ``SIGNOFF PASS csi_mac_lane: 27 passed``. The top's run ended::

   SIGNOFF FAIL whistler_csi-r2 (not signed off): 23 passed; failed: routing, ir, drc, lvs, clocks, electrical, record
   fail rules/Corner_Spacing/M3: 7198 in build/signoff/whistler_csi-r2/routing/violations.txt
   fail drop/VSS: 2.5937 % (at most 2.5), 16.3 mV at wire14309 (83.052, 137.16)
   fail rule/V1.M2.EN.2: 31787 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS
   fail slew/func/TT: 73.063 ps (at most 60), u_ingest.ing_wdata[44]$_DFF_P_/CLK; 2 of 11368 pins over
   fail slew/func/SS: 93 pins over; worst _131285_/Y 0.4141 ns (at most 0.32)

``make signoff-r2`` then started the ECO stage again for its own checks, because the fast-forward had changed the
stage's list of scripts, and it was stopped before that stage wrote anything. The own checks ran on the judged final
layout instead (``make -o final-top-r2 checks-r2``)::

   flat_timing: func SS core_clk insertion: 337.4 ps, limit 350 ps, PASS
   flat_timing: FAIL func SS core_clk skew: 80.8 ps, limit 80 ps
   flat_timing: FAIL func FF core_clk skew: 88.2 ps, limit 80 ps
   layout: hold_buffer_area_pct                 7.37           < 10  PASS
   scan_shift: PASS 16 chains, 12058 flops, verilator and icarus
   xprop_sim: PASS no control output unknown after reset

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0, first whole run
     - target
   * - core insertion at SS
     - 348.1 ps
     - 337.4 ps (``u_result_tx.data_high[19]``)
     - at most 340 ps, met
   * - core skew at SS, FF
     - 65.0 ps, 51.4 ps
     - 80.8 ps, 88.2 ps (earliest an SRAM clock pin, 256.6 ps at SS)
     - at most 80 ps, missed
   * - worst setup at SS
     - +15.0 ps
     - +8.9 ps (``u_selector.sh_l_q[3]`` to ``sq_q[29]``)
     - at least +15.0 ps, missed
   * - worst hold at FF
     - +4.2 ps
     - +7.8 ps
     - at least +4.2 ps, met
   * - hold-cell area
     - 8.28% (10,732 cells)
     - 7.37% (10,068 cells at global route)
     - at most 8.28%, met
   * - block power on the workload
     - 108.24 mW
     - 108.13 mW (clock 5.56, sequential 3.21, combinational 1.88, macro 97.48)
     - at most 108.24 mW, met
   * - routed wire length, wire capacitance at SS
     - 943.6 mm, 168.2 pF
     - 1,199.2 mm, 218.4 pF
     -
   * - static IR drop of the top
     - 2.06%
     - 2.59% (VSS, at the trunk's repair buffer)
     - at most 2.5%, missed
   * - clock slew at TT
     - 28.8 ps
     - 73.1 ps at two flops of ``u_ingest.ing_wdata``
     - at most 60 ps, missed
   * - make signoff
     - about 4 h 45 min
     - 3 h 20 min to the end of the top's sign-off run
     - about 3 h

Causes, as far as they were traced:

- Routing, DRC and LVS. The ECO stage wrote its database a second time after the recovery, and by then its own
  extraction had run in the same session. The released stage writes the database before extracting, because
  extraction changes the session's wires (its own comment). The routing check found 44,819 violations on M2 to M5
  and the DRC 31,787 V1 enclosure markers spread over all 131 windows it drew, at the pins of swapped and unswapped
  cells alike. A session that extracts and writes again changes the wires of every routed net (below), which
  confirms the second write as their cause. Overlaps were ruled out (no two cells of a row overlap in
  the final database). Eleven ``GATE.S.1`` markers lie where a BUFx16f of a gated root abuts an HB4 hold cell, and
  were not traced.
- Pin slew at SS. The recovery judged slack only, and an RVT cell drives its load more slowly; the worst pin,
  ``_131285_/Y``, is the output of a swapped cell.
- Setup. The longer nets of release 2.0's placement left +10.9 ps after the ECO stage's repair (its margin is 5 ps).
  A trial with a 22 ps margin on the same routed database changed 10 cells and reached +12.0 ps in the stage's own
  report and +15.4 ps in sign-off (below).
- Skew and clock slew. The latest sinks are the result stream's ``data_high`` registers, whose gate is fed over about
  96 um of unbuffered wire from a tap on the root's net, and the earliest are SRAM clock pins. The two slow clock pins
  were not traced.
- IR drop. The trunk's repair buffer (``wire14309``, a BUFx12f) stands near x 83 um, y 137 um, at the west end of
  the lanes' band, and the drop peaks there.

- The gap between the lanes. No buffer of the upper levels stands in the lanes' band, but the routed level-2 net from
  ``clkbuf_1_0_0_core_clk`` (x 119.6 um, y 136.5 um, south of the lanes) to the north-west group's buffer (x 103.7 um,
  y 181.3 um) takes 41.8 um of wire through the gap, and the tap branch 17.8 um (``flow/tree_picture.py`` on the final
  database). The tree stage moves buffers only. The picture below is drawn from the second whole run's final
  database, where the same net takes 41.0 um of the gap; release 1.2's tree had 39.0 um of level-2, 42.2 um of
  level-3 and 47.8 um of tap-branch wire and two buffers in the gap.

.. image:: whistler_csi_r2_tree.png
   :alt: Release 2.0's core tree, port to level 3 and the tap branch, over the units of the second run's final layout

Fix since the run:

- The recovery now runs in a stage of its own between the ECO and grid stages (``make power-top-r2``), on the ECO
  stage's database and its extraction, and puts back every swapped cell whose output slew is over 288 ps (10% under
  the kit's 320 ps) as well as those under the slack floor.

We checked the cause and the fix on the trial ECO database of the 22 ps margin (the same routed database), with a
script that compares every routed net's wire, point by point, between two databases. A session that extracts the
database and writes it again changed the wires of all 90,447 routed nets. The power stage, run on the ECO stage's
database and extraction, swapped 39,320 of 45,527 candidate cells in three rounds (6,207 put back, 73 more than
without the slew test), and its database keeps every net's wire (0 of 90,447 differ). The fix has not been run
through ``make``'s grid, final and sign-off stages in a clean run.

The trial database then went through the grid and final stages and the GDS writer by hand (``make stage-top`` with
the released scripts), and ``signoff run signoff/whistler_csi_r2.toml -D layout=...`` judged the checks that had
failed, with ``--only routing,drc,lvs,electrical,clocks,ir,slack``:

.. list-table::
   :header-rows: 1

   * - check
     - first whole run
     - trial, recovery in its own stage, ECO margin 22 ps
   * - routing
     - 44,819 violations on M2 to M5
     - none (only the pending row left to remove)
   * - lvs
     - 8 database wires missing from the GDS
     - pass (only the pending row left to remove)
   * - electrical, pin slew at SS
     - 93 pins over 320 ps, worst 414 ps
     - 1 pin, 332.6 ps at ``_131285_/Y``, an LVT ``OAI21x1`` that no swap touched, driving a pin of ``u_lane[1]``
   * - clocks, slew at TT
     - 73.1 ps at two flops of ``u_ingest.ing_wdata``
     - the same
   * - slack
     - pass, setup +8.9 ps, hold +7.8 ps
     - pass, setup +15.4 ps, hold +7.8 ps
   * - drc
     - 31,787 V1.M2.EN.2 markers and five more rules beyond a stock block's
     - pass (only the pending row left to remove)
   * - ir
     - VSS 2.59% at ``wire14309``
     - VSS 2.52% at ``wire14309``

The 22 ps margin is release 2.0's setting from here on (``eco_setup_margin``). The own checks, skew among them, were
not run on the trial.

Second trial: clock resizes and mends in the ECO stage
------------------------------------------------------

The first trial left the pin slew, the clock slew at TT and the IR drop, and the own check's skew stood at 80.8 ps
at SS and 88.2 ps at FF. We traced each on the first run's routed database and its sign-off reports:

- Pin slew. ``_131285_`` (OAI21x1, the largest of its kind) drives ``in_clear`` of both lanes over about 150 um of
  wire (26.0 fF). The ECO stage's own extraction gave 333.6 ps at its output and 352.4 ps at the lane pin, so it was
  not an extraction difference. The stage's design repair times the nets that it might change without wires
  (``EST-0027``, wire load models), saw no miss there and left it.
- Clock slew. The tree builder hung ``u_ingest.ing_wdata[44]`` and ``ing_wdata[9]`` straight on the level-3 net
  ``clknet_3_2_0_u_ingest.held_clk`` (147 um of wire, five leaf buffers besides), and sign-off read 73.1 and 69.7 ps
  at TT (79.2 and 76.0 ps at SS). Every other register clock pin was under 30 ps at TT.
- IR drop. The drop was local. In the 10 um square around ``wire14309`` release 1.2's worst was 3.75 mV and release
  2.0's 15.9 mV. That cell and ``clkrelay_early_77950_6_1`` (13 uW each) stand in the first row under
  ``u_lane[0]``, whose VSS rail at y 137.16 um the M5 straps do not reach (they stop at 136.74 um under the lanes),
  so that rail is fed along its length from beyond the lane. Release 1.2's worst point was a relay in the same row.
  Sign-off's IR check on a copy of the final database with the five cells of that row above 1 uW moved eight rows
  lower, and no other change, read 2.06%, with the worst point at an SRAM.
- Skew. At SS the latest sinks were the ``data_high`` registers and ``u_scheduler.pending_sinr_scale[8]``, behind a
  tap on the root's net (``clktap_early_79398_1``), a 43 fF level-2 net of the ``data_high`` gate and a 96 fF level-1
  net of the pending gate, each driven by a BUFx12. At FF the earliest sinks were the clock pins of ``u_chan[0]`` and
  ``u_chan[1]`` (151.4 and 157.4 ps, against 169.9 ps for the next SRAM), behind feeds padded with HB cells that
  speed up more at FF than the buffers of the tree.

We judged skew changes with the flat timing check itself, on netlists of the trial's final database with cells
resized and the same SPEF, since a resize keeps every net. SS and FF, func mode:

.. list-table::
   :header-rows: 1

   * - change
     - skew SS, FF (ps)
     - earliest at FF
     - SRAM hold at FF
   * - none (trial's final database)
     - 80.8, 88.2
     - 151.4 ps, ``u_chan[0]``
     - 32.2, 26.5 ps (``u_chan[0]``, ``u_chan[1]``)
   * - the three drivers become BUFx16f
     - 75.8, 81.8
     - 151.4 ps
     -
   * - and the two feeds' last pad an RVT BUFx2
     - 75.8, 79.2
     - 154.0 ps
     -
   * - and their feed buffers LVT
     - 75.8, 77.2
     - 156.1 ps
     -
   * - and ``u_chan[0]``'s HB3 RVT (taken)
     - 75.8, 71.5
     - 161.7 ps
     - 21.2, 21.7 ps
   * - every pad of both feeds RVT
     - 75.8, not run
     -
     - SS hold 6.0 ps at ``u_chan[1]``, rejected

The worst setup and hold of the flat check stayed at +14.9 and +7.5 ps for each of them, bar the last.

Fixes, all in the ECO stage, so that every earlier stage and database stays as it was:

- ``eco_clock_resize`` lists the eight cells of the taken row. The released stage resizes them ahead of its repair.
- After the repair and before the legalization, ``flow/top_eco_r2.tcl`` mends, on the extraction that the stage read
  at its start: every net with a driver or load over 300 ps at SS gets a BUFx6f beside its driver; the register clock
  pins over 50 ps at SS get a BUFx4f for each net at their centre; and the cells that drive clock nets in the first
  row under and over each lane are placed again with the new cells, while those rows are blocked for the
  legalization.

The ECO stage then ran on the first run's routed database with the working tree's scripts and settings (``make
stage-top``, 8 threads), followed by the power, grid and final stages, the GDS writer, the own timing and layout
checks and a whole sign-off run with ``-D layout=``:

- The stage resized the eight cells, buffered two nets (``_131285_``'s, 355.4 ps at the lane pin, and one load at
  305.4 ps) and the two ``ing_wdata`` clock pins, and moved 14 clock cells out of the rows by the lanes, 13 under
  them and one over. Its repair added 46 cells and changed 19. It kept 167,931 of 168,037 fill cells, the global
  router took up the wires of 119 nets, and one detailed route left no violation. Its own report read setup
  +16.0 ps and hold +5.4 ps.
- The power stage swapped 39,303 cells, and every routed net kept its wire.
- The whole sign-off run ended ``SIGNOFF FAIL``, 23 passed, where each failure was only a pending row with nothing
  under it (routing, ir, drc, lvs, clocks, electrical, record): setup +16.9 ps, hold +5.5 ps, power 108.13 mW, IR
  drop 2.06%, clock slew 30.2 ps at TT, no pin over the slew limit. Its ``--record`` wrote release 2.0's figures to
  ``runs/signoff.csv``.
- The flat timing check: insertion 331.4 ps at SS, skew 75.8 ps at SS, 76.7 ps at FF and 66.8 ps at TT, hold
  +5.5 ps at FF (``ing_wdata[24]`` to a scan input, on the branch whose net lost the two clock pins after the hold
  repair). The layout check: hold cells 7.37%, SLVT 3.07% of cells.

The rows of those sign-off checks and the setup and skew rows were taken out of ``signoff/pending``.

Second whole run
----------------

``make signoff-r2`` ran in a clean clone of commit 86c0953 with an empty ``build/``, an empty HOME and the lock
folder beside it (2026-12-27 19:06:17 to 21:58:42 UTC, 2 h 52 min wall, ``/usr/bin/time``: peak resident memory
26.7 GB). The clone was fast-forwarded to 89dd7ae at 20:25, while its route stage ran and before its ECO stage
began, so that the ECO stage and both sign-off runs ran with the second trial's scripts, settings, pending list and
recorded figures. No input of an earlier stage differs between the two commits. Every database up to the routed one
(``3_place``, ``4_1_tree``, ``4_cts``, ``5_grt``, ``5_route``) equals the first whole run's byte for byte, and after
the run ``make final-top-r2 views-lane`` at 89dd7ae in the clone changed no stamp and redid no stage. The ECO stage
took the same steps as the second trial, with the same counts (eight resizes, two slew and one clock-slew buffers,
14 clock cells moved, 167,931 fill cells kept, 119 nets rerouted, no violation left). The runs ended::

   SIGNOFF PASS csi_mac_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS whistler_csi-r2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing: func SS core_clk insertion: 331.4 ps, limit 350 ps, PASS
   flat_timing: func SS core_clk skew: 75.8 ps, limit 80 ps, PASS
   flat_timing: func FF core_clk skew: 76.7 ps, limit 80 ps, PASS
   layout: whistler_csi: all passed, report in build/checks/r2/layout_whistler_csi
   scan_shift: PASS 16 chains, 12058 flops, verilator and icarus
   xprop_sim: PASS no control output unknown after reset
   make signoff-r2 rc=0

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0, first whole run
     - release 2.0, second whole run
     - target
   * - core insertion at SS
     - 348.1 ps
     - 337.4 ps
     - 331.4 ps (``u_selector.g_candidate[9].residual_q[10]``)
     - at most 340 ps, met
   * - core skew at SS, FF
     - 65.0 ps, 51.4 ps
     - 80.8 ps, 88.2 ps
     - 75.8 ps, 76.7 ps (66.8 ps at TT)
     - at most 80 ps, met
   * - worst setup at SS
     - +15.0 ps
     - +8.9 ps
     - +16.9 ps (``u_selector.sh_l_q[3]`` to ``sq_q[29]``)
     - at least +15.0 ps, met
   * - worst hold at FF
     - +4.2 ps
     - +7.8 ps
     - +5.5 ps (``u_ingest.ing_wdata[24]`` to a scan input)
     - at least +4.2 ps, met
   * - hold-cell area
     - 8.28% (10,732 cells)
     - 7.37%
     - 7.37% (10,076 cells)
     - at most 8.28%, met
   * - block power on the workload
     - 108.24 mW
     - 108.13 mW
     - 108.13 mW
     - at most 108.24 mW, met
   * - static IR drop of the top
     - 2.06%
     - 2.59%
     - 2.06% (12.95 mV)
     - at most 2.5%
   * - clock slew at TT
     - 28.8 ps
     - 73.1 ps
     - 30.2 ps
     - at most 60 ps
   * - routed wire length, wire capacitance at SS
     - 943.6 mm, 168.2 pF
     - 1,199.2 mm, 218.4 pF
     - 1,199.3 mm, 218.4 pF
     -
   * - clean run
     - about 4 h 45 min (``make signoff``)
     - 3 h 20 min
     - 2 h 52 min (``make signoff-r2``)
     - about 3 h

Stage times of the top (s, from ``logs/times.txt``; the lane's stages took 314 s in all): synthesis 71, floorplan
101, global placement 237, placement 63, tree 178, clock tree 194, global route 2,133, detailed route 3,836
(24.2 GB), extraction 66, ECO 1,116 (25.4 GB), recovery 347 and its wire comparison 22, grid 131, final 139. The two
sign-off runs and the own checks took the rest.

With this run ``make signoff`` and ``make handoff`` moved to release 2.0 (commits 5da9739 and 728b99a). Release 1.2's
rules stay as ``make signoff-1.2`` and ``make handoff-1.2``. ``make -n -B`` of each prints the same commands as the
old ``make signoff`` and ``make handoff`` at 89dd7ae, and ``make -n -B signoff`` prints those of ``make signoff-r2``
bar make's own directory lines.

Breakdown of release 2.0
------------------------

``scripts/layout_breakdown.py`` ran on the second whole run's build, as it did on release 1.2's
(``release_1_2_breakdown.rst``)::

   python3 scripts/layout_breakdown.py --build /var/cache/whistler-csi/clean20/main/build --layout whistler_csi_r2 \
     --signoff-run whistler_csi-r2 --out /var/cache/whistler-csi/breakdown/release_2_0
   layout_breakdown: PASS, tables in /var/cache/whistler-csi/breakdown/release_2_0

Sign-off's power groups on the workload at SS, func mode (mW):

================  ===========  ===========
group             release 1.2  release 2.0
================  ===========  ===========
clock             5.568        5.555
sequential        3.171        3.210
combinational     2.041        1.886
macro             97.463       97.477
leakage           3.966        3.934
switching         2.878        3.038
internal          51.444       51.201
total             108.243      108.128
================  ===========  ===========

The macro group holds the SRAMs' Liberty power (47.509 and 47.522 mW), their stated figures (43.5 mW) and the lanes'
own runs (2 x 3.227 mW) in both. The top's standard cells by class (cells, mW):

===============  ===================  ===================
class            release 1.2          release 2.0
===============  ===================  ===================
clock tree       2,836, 5.568         2,784, 5.555
sequential       11,362, 3.171        11,368, 3.210
combinational    63,939, 1.972        64,439, 1.802
hold cell        10,732, 0.069        10,076, 0.084
===============  ===================  ===================

Release 2.0's combinational cells draw 0.17 mW less, after the recovery's 39,303 swaps to RVT, and its switching
power is 0.16 mW higher, with 27% more routed wire.

Hold cells by the kind of their chain's endpoint (cells, share of the standard-cell area):

=============  ===============  ===============
endpoint kind  release 1.2      release 2.0
=============  ===============  ===============
SRAM input     565, 0.46%       541, 0.45%
scan input     9,482, 7.35%     8,658, 6.31%
lane pin       0                0
other          685, 0.48%       877, 0.61%
all            10,732, 8.28%    10,076, 7.37%
=============  ===============  ===============

By the same estimate as release 1.2's, 7,915 of release 2.0's hold cells (673.7 um2) are needed in no scene, and
4,515 would leave some scene under 10 ps without them.

Clock insertion, the latest pin of each kind (mean of early and late arrival, func mode, ps):

==============================  =================  =================
pin                             release 1.2 SS, FF  release 2.0 SS, FF
==============================  =================  =================
free flop                       348.1, 239.6       310.9, 214.3
gated flop                      344.5, 229.6       331.4, 227.9
SRAM clock pin                  309.3, 202.2       288.0, 160.9
lane, first cell inside         219.7, 136.4       190.0, 119.6
flop inside a lane              328.1, 202.9       298.4, 186.2
==============================  =================  =================

Release 2.0's latest free flop is ``u_regs.select_count[15]``. Its root's input is reached at 80.2 ps (release 1.2:
94.8 ps), behind the port buffer (21.6 ps, 91.6 um of net) and the trunk's repair buffer (22.8 ps, 84.5 um, one
load, where release 1.2's carried 21 taps), and the root's output at 111.7 ps; below it six buffers down to the
leaf take 199.2 ps. The latest gated flop, ``u_selector.g_candidate[9].residual_q[10]``, takes level 1 of the root,
whose output comes at 146.7 ps, a tap, 85.8 um of wire to its feed buffer (18.4 ps of wire delay), the gate at
222.5 ps, and 90.9 ps from the gate's output to the flop.

CI
--

``.ci/run`` on a clean clone of a13075d with an empty HOME, which takes release 2.0's top through global placement
in place of release 1.1's, passed in 787 s of ``make ci`` wall time beside the first trial's partial sign-off run
(4 threads), so that run was not alone.

``.ci/run`` on a clean clone of d8d5e1b with an empty HOME, with nothing else running on the machine, passed
(2026-12-27 22:02:14 to 22:16:34 UTC, 14 min 20 s with the package installs)::

   ci: bench            passed  252
   ci: lane-flow        passed  339
   ci: eco-bench        passed  227
   ci: top-flow         passed  413
   ci: top-early        passed  63
   ci: 14 passed, 0 failed, 1335 s in steps, 856 s wall

That is under the 20-minute aim by about 5 minutes and 40 seconds.

Release
-------

After the switch, in the second whole run's clone fast-forwarded to d8d5e1b (no stage input changed), with an empty
HOME:

- ``signoff run signoff/csi_mac_lane.toml --release --out build/signoff/csi_mac_lane-release`` (22:18 to 22:24 UTC):
  ``SIGNOFF PASS csi_mac_lane: 27 passed``.
- ``signoff run signoff/whistler_csi_r2.toml --release --out build/signoff/whistler_csi-r2-release`` (22:23 to
  23:06 UTC; its DRC ran on 131 of the die's 651 windows, as in the whole run)::

     SIGNOFF PASS whistler_csi-r2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- ``make handoff``, which runs ``make handoff-r2``, wrote and checked release 2.0's views into ``build/handoff_r2`` in
  13 min 29 s (21 files in its manifest, from commit d8d5e1b). Its endpoint check timed the written constraints as
  sign-off's did, its Liberty check passed on 3 views, and its flat timing on the views read the same figures as the
  run's own check (insertion 331.4 ps, skew 75.8 ps at SS and 76.7 ps at FF). It wrote the per-macro clock table
  ``whistler_csi_r2_macro_clock.rst`` (generated by ``scripts/flat_timing.py``), committed beside this record.

Not run
-------

- One clean ``make signoff`` after the switch. ``make signoff`` now runs ``make signoff-r2``, and ``make -n -B``
  prints the same commands for both, but the run recorded here was started as ``make signoff-r2`` before the switch,
  and a second run of about 3 h did not fit the session after it.
- Routing the level-2 net around the lanes' gap: the tree stage moves buffers only (``r2_gap`` in
  ``signoff/pending``).
- The 11 ``GATE.S.1`` markers of the first run were not traced. The second run's DRC check passed.
