Top, global routing
===================

The top's first global route ran on the clock-tree database of ``top_clock_tree.rst`` (commit 325d15c), with the
lane's routing stage: signals on M2 to M7, a 25% margin on every layer and no overflow allowed. A trial run of the
same global route, stopped after its first congestion passes with ``-allow_congestion``, gave::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1048410        321881           30.70%             6 /  2 / 2989
   M3             1383557        445620           32.21%             1 /  4 / 5931
   M4             1067535        235275           22.04%             5 /  1 / 9826
   M5             1189738        221299           18.60%             2 /  4 / 2219
   M6              950241        273542           28.79%             6 /  1 / 14927
   M7              960064         40309            4.20%             1 /  3 / 378
   Total          6599545       1537926           23.30%            21 / 15 / 36270

The stage itself was still in its congestion passes after 45 minutes and was stopped. A second trial with a 5%
margin still overflowed after 20 passes.

Cause
-----

Usage is low on average, so the overflow is local. Its sum over the congestion report, in bins of 30 by 25 um
(west to east, south row at the bottom), lies only over the channel macros and the logic just north of them::

       0     0   353  1363   500     9     0     0     0     0     0
       0     0  2009  3022  2305   256     0     0     0     0     0
       0    13  1591  1220  1102   319     0     0     0     0     0
       0    95  1017   691   686   372     0     0     0     0     0
       0   122   982   978   874   452     0     0     0     0     0
       0   165  1091   997   950   409     0     0     0     0     0

The placement picture shows the 8 um channels between the macros of each pair filled with the channel store's
merge and write logic. Each channel also takes the pins of two macros (about 270 each on M4), so the wires of the
pins and of the cells in the channel compete for the same tracks.

Change
------

- The channels are 14 um wide (``sram_channel``), which the core's width allows (12 macros of 16.72 um and six
  channels take 285 of 304 um).
- A soft placement blockage covers each channel from the core's south edge to the top of the row, so that global
  placement leaves it to wires, while repair and hold buffers may still stand there.
- ``flow/top_route.tcl`` is the top's own routing stage: a 15% margin on every layer, and edges still over capacity
  after 20 congestion passes go to the detailed router, whose violation count is the judge. The lane keeps its
  signed-off stage.

Second run
----------

The floorplan, placement and tree were built again on commit 05694d8. The channels are now empty but for repair
buffers (``runs/whistler_csi_place.png``).

.. list-table::
   :header-rows: 1

   * - figure
     - 8 um channels
     - 14 um channels
   * - setup at SS, placed
     - +31.6 ps
     - +16.3 ps
   * - setup, hold after the clock tree
     - +0.1 ps, +14.3 ps
     - +1.7 ps, +11.9 ps
   * - hold cells of the clock-tree stage
     - 1,152
     - 5,342
   * - free flops of ``core_clk`` at SS
     - 312 to 369 ps, mean 339
     - 319 to 390 ps, mean 350
   * - gates within 10 ps of their target
     - 78 of 110
     - 71 of 109
   * - SRAM clock pins more than 30 ps late
     - 8 of 21
     - 11 of 21
   * - cells after the clock tree
     - 85,019
     - 85,917

The hold cells grew fourfold, because the SRAM inputs now reach their pins across a wider channel from logic north
of the row, and the SRAM clock pins come later than their 25 ps lead.

Global routing with ``flow/top_route.tcl`` was still in its congestion passes after 33 passes and about 30 minutes,
and was stopped there, before detailed routing. A trial of the same global route with two congestion passes on
the same database gave::

   M2             1203927        325346           27.02%             6 /  1 / 2670
   M3             1508997        461658           30.59%             1 /  6 / 4199
   M4             1188805        278761           23.45%             8 /  1 / 7395
   M5             1344366        265961           19.78%             1 /  4 / 1287
   M6             1084442        405022           37.35%             5 /  1 / 8465
   M7             1096813         91293            8.32%             1 /  4 / 189
   Total          7427350       1828041           24.61%            22 / 17 / 24205

The overflow fell by a third and moved west, in the same bins as above::

       0     9   352   167   263    44     0     0     0     0     0
       0   105  1545   935   896    14     0     2    12     0     0
       2  1261  1718  1517   666   735     1     0     1     0     0
      26  1030  3091  2957  1225   229     0     0     0     3     0
     178   812  1976     8    77    19     0     0     0    30     0
     316   600  1365     2     7     0     0     0     0     9     0

It now lies over the ingest west of the row, over the first two channels and above the west channel macros, where the
ingest's 1,024 write-data bits and the channel store's read data meet the pins of the eight channel macros. The east
half of the die has almost none, and M7 carries 8% of its capacity. A third trial with a 5% margin on every layer,
also two passes, left 10,866 edges, so the margin, rather than the demand, decides much of the overflow there. Not
tried yet: routing the wide buses on M6 and M7 by layer assignment, a placement density below 0.60 over the ingest,
and moving the ingest north of the row's middle so that its write data fans out both ways.

Third run
---------

The cause lay in the floorplan. The lanes stood 6 um above the row, over the channels at x 75 and 122 um, and over
the south pins of the ingest and the read port. Those wires met the lanes' edge right above the row and had to turn
east or west in the 6 um gap, which the placer had also filled with the ingest. The 10 um strips at the row's two
ends held ingest cells as well, far from their loads. Global placement aimed at a density of 0.60, while the logic
band's own utilization is about 40%, so the cells were packed into part of the band.

Changes, in commit 3719e61:

- The lanes stand 36 um north of the row (``lane_row_gap``), still side by side above its middle.
- The strips at the row's ends are under soft blockages, like the channels.
- Global placement aims at a density of 0.45.

The floorplan, placement and tree were built again. Two-pass global-route trials with the 15% margin gave:

.. list-table::
   :header-rows: 1

   * - database
     - lanes 6 um up, density 0.60
     - lanes 28 um up, density 0.50
     - lanes 36 um up, density 0.45
   * - placed
     - not run
     - 4,197
     - 176
   * - after the clock tree
     - 24,205
     - not run
     - 549

The last column was taken. Its placement met setup at SS by +15.9 ps; after the tree, setup was -0.9 ps and hold
+12.6 ps, with 85,214 cells, 7,904 of them hold buffers from the tree stage.

Clock wires
-----------

In the route stage's global route, with the clock nets held to M5 to M7 and no overflow left after 14 passes, hold at
FF read -261 ps on 2,608 endpoints. The worst path was captured behind a gate whose early feed net, 352 um long, had
been routed 121 um on M2 and 46 um on M3: the gate's clock came 300 ps later than the tree had planned with M5 wires.
Trials on the tree's database, comparing each clock pin's early arrival at FF with its figure before global routing:

.. list-table::
   :header-rows: 1

   * - global route
     - median change
     - 99th percentile
     - largest
     - worst hold
   * - clock nets on M2 to M7, two passes
     - +52 ps
     - +102 ps
     - +104 ps
     - -63.4 ps
   * - clock nets on M5 to M7, two passes
     - +6 ps
     - +30 ps
     - +32 ps
     - -18.2 ps
   * - clock nets on M5 to M7, five passes
     - +5 ps
     - +57 ps
     - +59 ps
     - -43.9 ps
   * - clock nets on M5 to M7, 20 passes, resistance weighed
     - -10 ps
     - +1 ps
     - +3 ps
     - -11.0 ps

So the congestion passes move clock nets down to M2 to M4 even with a clock layer range, unless the router weighs
each layer's resistance (``-resistance_aware``). ``flow/top_route.tcl`` now holds clock nets to M5 to M7
(``clock_layers``) and routes with that weighting; the clock wires then lie mostly on M6 and M7.

Pin access
----------

The first detailed route on this floorplan stopped in pin access (DRT-0073, no access point) on ``in_a[0]`` of
both lanes. A lane's pins sit on its own tracks, which start at the same offsets as the top's, and the lanes' origins
(x 56.376 and 107.460 um) lay half an M5 pitch off the top's M5 tracks. ``flow/macros.py`` now puts each lane on a
common multiple of the site and of the M3 and M5 pitches (0.432 um: x 56.160 and 107.136 um), and a pin-access run
on the new placement found an access point for every macro pin. The route stage also saves its database after the
repair that follows global routing (``5_grt.odb``), so that detailed routing can be run again alone.

Fourth run
----------

The floorplan, placement and tree were built again on commit 33de324 (THREADS 8):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cells
   * - placed
     - +8.9 ps
     - -5.2 ps (ideal clocks)
     - 73,968
   * - after the clock tree (8,551 hold buffers)
     - -0.2 ps
     - +14.6 ps
     - 85,073
   * - globally routed and repaired (``5_grt``)
     - +0.4 ps
     - +2.9 ps
     - 85,406

Global routing ended without overflow (usage 30% on M2, 31% on M3, 24% on M4, 5% on M7). Its repair met setup
with 52 buffers and 31 cells resized, and hold with 283 more hold buffers.

Detailed routing, first attempt
-------------------------------

Detailed routing of that database stopped in its first pass (DRT-0255, no path found for ``net9641``) at the
``wd_in[9]`` pin of ``u_norm``, on that macro's west edge in the 6 um gap beside ``u_factor[3]``, and its memory had
grown to 36 GB at 20% of the pass. The SRAMs' M4 pins lie at two phases of the M4 pitch (0 and 36 nm past a track,
counted from the macro's origin); with the macro at y 91.26 um, that pin lay 12 nm off its track, and the gap also
held a pair of core straps with their via stacks. Changes:

- ``flow/macros.py`` puts every macro's origin on a multiple of 2.16 um, a common multiple of the M4 pitch and of
  a row pair, so that the pins of the first phase lie on tracks. The SRAM row moves from y 1.08 to 2.16 um.
- The factor and norm macros stand 10 um apart (``small_macro_gap``, from 6 um).

Fifth run
---------

Built again on commit 7877af4 (THREADS 8). The placement picture is ``runs/whistler_csi_place.png``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cells
   * - placed
     - +23.2 ps
     - -2.5 ps (ideal clocks)
     - 74,707
   * - after the clock tree (7,865 hold buffers)
     - +1.3 ps
     - +14.0 ps
     - 85,098
   * - globally routed and repaired (``5_grt``)
     - 0.0 ps
     - -0.9 ps
     - 85,381

Global routing ended without overflow after 15 congestion passes (usage 32% on M2, 33% on M3, 23% on M4, 6% on M7).
Its repair met setup with 93 buffers and 55 cells resized; hold repair with a 10 ps margin (192 hold buffers) left
-0.9 ps once the changed nets were routed again. Detailed routing on 8 threads held about 38 GB; its first pass ended
with 31,167 violations after 25 minutes and its second with 6,378.

Detailed routing of the fifth run went on::

   pass   violations
   0      31,167
   1       6,378
   2       4,966
   3         583
   4         235
   5         104
   6          54
   7          43
   8          41
   9          41

After pass 6 each pass ran on one thread for about six minutes. The last 41 lay on M2 to M4 (15 end-of-line
keep-outs, 7 shorts and 6 spacing or end-of-line misses on M2; 6 on M3; 6 on M4; one cut spacing on V3). The stage was
stopped in pass 10, about two hours after it began, as it no longer converged; it writes its database only at its
end, so there is no routed top database, no GDS and no sign-off run of the top yet.

Next: the route stage now starts from ``5_grt.odb`` (``flow/top_grt.tcl`` and ``flow/top_route.tcl``). Run on the
saved ``5_grt.odb`` for a check, the split detailed-route stage read its guides from the database (as many as the
single stage, over 800,000) and began its first pass; it was then stopped. Detailed routing should end after about 10 passes and write its database, the report of the
remaining violations should give their nets and places, and the ECO stage should mend them before the final stage.

Sixth run: detailed route from the saved global route, and the first GDS
------------------------------------------------------------------------

The detailed-route stage ran on the ``5_grt.odb`` of the fifth run (commit 7877af4's flow, with the route split of
2f2f5d8), on 12 threads, and ended after nine passes (``droute_end_iter`` 8, a new setting) in 1 h 37 min, at a peak
of 43.6 GB. The counts equalled those of the fifth run pass for pass (31,167 down to 41), so a run at 12 threads
repeats one at 8.

All 41 violations lie in one spot, x 134.4 to 137.1 um and y 89.5 to 94.1 um (``reports/5_route.drc.rpt``): just
above the north-west corner of SRAM ``u_chan[5]``, at the mouth of the channel between ``u_chan[4]`` and
``u_chan[5]``, whose pins face each other there. The nets are read data of ``u_chan[5]`` to ``u_chan[7]``, ingest
write data and buffers of them; within 12 x 11 um around the spot the placement holds 117 BUFx2, 65 scan flops, 51
hold delay cells and about 140 AO22, AO32 and AO221 cells, the read multiplexers. Global routing saw no overflow
there, and the detailed router cannot untangle it. The cells' area there is not high: 31% of a 12 x 12 um window
when placed and 35% after global routing, while the densest windows elsewhere reach 66% and route clean (a count of
cell area in 12 um windows over ``3_place.odb`` and ``5_grt.odb``). What binds is the number of nets that meet at
the corner of an SRAM whose pins face the channel. A remedy needs a run from placement (keeping cells off the
channel's mouth, or spreading the read multiplexers); none is tried yet.

The ECO stage (``flow/top_eco.tcl``) was tried on the routed database three ways:

- Timing repair with cells (114 hold buffers placed by the detailed placer, refill of the rows), then the
  violations' nets within 1 um taken up (347 wires): its detailed route counted 1,467,970 violations at 40% of its
  first pass, at 46 GB, and was stopped.
- Setup repair by footprint-keeping resizes: the tool changed a NAND2x1 to a NAND2x2 and a hold delay cell to a
  buffer of another flavour; the stage's own check of the swaps stopped it both times. With the delay cells held and
  the moves limited to flavour swaps, 31 cells changed flavour and setup met (+0.3 ps); the global router took up the
  wires of 75 nets, and with the violations' 347 nets taken up, the detailed route again counted 1,471,277
  violations at 30% of its first pass. It was stopped.
- The same incremental detailed route on the lane's routed database, with 20 nets taken up and the rows refilled
  or not, stayed at one violation, so the blow-up is the top's. On the top's routed database with nothing taken up,
  one pass of it counted 332 violations at 30%; with only the violations' 347 nets taken up (no timing repair, no
  global route), the ECO stage counted 1,473,829 at 30%.

Further trials found the cause. Taken up by a bare script (read the database, take up wires, route), 20 nets spread
over the die gave 367 violations at 30% of the first pass, and the 21 nets that the 41 violations name gave 516.
The ECO stage with those same 21 nets gave 1,505,787. The difference is that the stage had extracted the layout
first (``extract_parasitics``) for its report and its setup repair; extraction changes the database's wires in a
way that the incremental detailed route does not take. With extraction moved after routing (commit 47fa87c), the
stage's first pass counted 516 at 30%, as the bare script did, and then stopped at 50% with DRT-1231: the D pin of
``u_result_tx.g_record[11].record_q[2]``, on a net that was not taken up, had no access point. Next: take up that
pin's net too and route again, in a loop within the stage, until the router passes its first pass. Setup repair,
which needs the extraction first, is now off by a setting (``eco_setup_repair``).

The final stage therefore ran on ``5_route.odb`` with the 41 violations (``make final-top``; the ECO stage is run
by hand); the figures below and in ``top_signoff.rst`` are from that layout. Extraction at the final stage gave setup -31.2 ps at SS (8 endpoints, ingest write data) and hold -16.0 ps
at FF (33 endpoints), where the global route's estimate had given 0.0 and -0.9 ps. The GDS was written, and the
whole sign-off run of the top is in ``top_signoff.rst``. The picture of the routing layers M2 to M7 is
``runs/whistler_csi_route.png`` (``flow/gds_picture.py``).

Seventh run: the ECO stage with timing repair
---------------------------------------------

The ECO stage (flow of 6c4d96d) now reads the SPEF of the routed layout, extracted in a session of its own
(``flow/top_extract.tcl``), so that its own session never extracts before routing. On ``5_route.odb`` it repaired on
those wires, with the rows' fillers taken out and every unchanged cell locked during legalization:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - slew and load (``test_mode`` freed for this step)
     - 222 nets over the limit with 10% margin
     - 165 buffers in 222 nets, 48 cells resized; ``test_mode`` no longer a 114-pin net
   * - setup at SS (flavour swaps and upsizing)
     - -31.2 ps, 12 endpoints
     - +10.2 ps (7 swaps, 1 upsize)
   * - hold at FF (delay cells, 8 ps margin)
     - -16.0 ps, 132 endpoints within the margin
     - +8.0 ps (170 delay cells)

These are the stage's own figures, on the extracted wires of the nets it did not change. The 714 cells within 128 to
146 um by 86 to 98 um, the spot of the 41 violations with a margin, got two sites of padding on each side and were
placed again with the new cells (total displacement 673 um, largest 21 um). The global router then took up the wires
of 1,188 nets.

The detailed route that followed did not end:

- Its first run stopped at half of its first pass with DRT-1231 on the D pin of
  ``u_result_tx.g_record[11].record_q[2]``, as before. A second route in the same session, after taking up that
  net, counted 1,035 violations at 30% of its first pass where the first had counted 516, so the stage now lists
  such nets in ``5_1_eco.access_nets`` and stops, and make runs it again with them taken up from the start.
- The run with that net listed counted 15,815 violations after its first pass (18 minutes on 12 threads) and 3,580
  after the second (16 minutes). It stopped 20% into the third pass with DRT-1231 on the scan input of
  ``u_selector.sel_lane_a[48]``, again on a net it had not taken up, at a peak of 46.8 GB on this 47 GB machine.
- Without the spreading (one run of the same stage, stopped by hand in its second pass), the first pass had
  counted 8,705.

Each pass of the incremental route takes about as long as one of the full route's first passes, and the route
can stop on DRT-1231 in any pass, so an ECO round on the top costs two to three hours and may still fail. We did
not run the stage again. The grid stage (``top_power_grid.rst``) and the final stage read ``5_route.odb`` with its
41 violations, and the timing repair above is not in the final layout.

Next: the repair that the ECO made (slew of the placement's buffers on long nets, ``test_mode``, the setup and hold
margins that the global route's estimate misses) belongs in the flow before detailed routing, which needs a run
from placement. The hot spot's padding should go into placement too.

Eighth run: new synthesis, repair with margins at global routing
-----------------------------------------------------------------

The RTL of commit 0a37c4a holds each value once where the sign-off comparison of registers had failed (see the
specification, section RTL freeze), so the top was built again from synthesis (74,793 cells) with the flow of
commit aee98ad, on 12 threads. The global-route stage now repairs with the margins that extraction took on the
last run, repairs slew and load with ``test_mode`` freed, and pads the cells at the last run's routing spot.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - cells
   * - placed (ideal clocks)
     - +25.8
     - -5.1
     - 75,242
   * - after the clock tree
     - +0.2
     - +14.0
     - 85,925
   * - globally routed and repaired (estimate)
     - +24.8
     - +10.4
     - 89,477
   * - final, extracted
     - +9.3
     - +9.3
     - 89,477

- The first global route left one root net of a gated subtree (9 pins, with the tree's double-spacing rule) at a
  usage of 200 on an edge of capacity 20, and the repair then stopped with GRT-0183 (heap underflow in the maze
  route). With the rule taken off the tree's 224 root nets, global routing ended without overflow.
- Repair on the global route: slew and load with 10% margins found 8 nets (32 buffers, ``test_mode`` among
  them); setup with a 25 ps margin repaired 104 endpoints (79 buffers, 95 cells resized, +25.0 ps); hold with a
  22 ps margin found 3,375 endpoints within it and inserted 73 delay cells before RSZ-0064 (some endpoints left
  inside the margin). The hold repair, with the router updating each changed net, took about 25 of the stage's
  33 minutes.
- The 781 cells within 128 to 146 um by 86 to 98 um (the last run's spot) got two sites of padding on each side.
- A trial of the same repair on placement parasitics, followed by a fresh global route, inserted 3,690 delay cells
  and ended at setup -11.4 ps and hold -7.1 ps in the global route's estimate; it was not kept.

Detailed routing (``droute_end_iter`` 8) took 41 minutes, at a peak of 42.2 GB, against 1 h 37 min for the last
run::

   pass   violations
   0      29,496
   1       7,064
   2       5,628
   3         825
   4         335
   5         236
   6         160
   7         144
   8         102

The 102 violations moved out of the padded window: 86 lie at x 120 to 126 um and y 89 to 94 um, by the north-east
corner of SRAM ``u_chan[4]`` across the same channel, and 16 at x 77 to 89 um and y 91 to 100 um, by the north-west
corner of ``u_chan[3]``. Each channel between two channel SRAMs has both SRAMs' pins on its sides, and the read
multiplexers, the write-data buffers and the hold cells of those pins meet at its north mouth. The grid and final
stages ran on this routed database, and sign-off read it (``top_signoff.rst``, third run): setup and hold pass.
The picture ``runs/whistler_csi_route.png`` is of this layout.

Ninth run (trial): every cell on the channel SRAMs' nets padded
---------------------------------------------------------------

In place of the window, the 3,359 cells on the signal nets of the eight channel SRAMs got two sites of padding on
each side, on the same clock-tree database. Global routing and repair ended at setup +1.8 ps and hold +11.1 ps in
the estimate (+24.8 and +10.4 ps with the window), detailed routing ended after nine passes with 45 violations (14
shorts; 29 at the mouth between ``u_chan[2]`` and ``u_chan[3]``, 16 in the one between ``u_chan[4]`` and
``u_chan[5]``), and the extracted final stage read setup -11.0 ps. Spreading every cell at the pins halves the
violations but moves the read paths apart, which costs setup. That flow change was not kept; the layout of the
eighth run, which meets timing, stands.

Next: the channel mouths need room for the wires rather than for the cells, for example a placement blockage of
partial density over each mouth, and the setup lost to spreading needs the margin back; the ECO stage can then
mend what is left on the routed database.

Tenth run: the frozen outline, the mended tree and every channel mouth spread
----------------------------------------------------------------------------

Flow of commit 7e295ae, from the floorplan on (the synthesis of 0a37c4a's RTL is unchanged), on 12 threads:

- The floorplan takes the frozen core, 303.588 x 201.960 um (die 305.748 x 204.120 um), from the settings;
  starting utilization 53.0%.
- The clock tree mends the builder's poor leaves and places feed taps by distance, with relays
  (``top_clock_tree.rst``, second change).
- The global-route stage pads every cell at the north mouth of each of the four channels between channel SRAMs:
  from 3 um inside each SRAM's edge and from the SRAMs' top to 13 um above it, found from the SRAMs' places
  (3,621 cells, two sites on each side), and repairs slew and load with a 20% margin (10% before, which left 6
  data pins up to 353 ps at SS after extraction).

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - cells
   * - placement
     - +14.6
     - -4.8
     - 75,148
   * - clock tree, after repair
     - +1.9
     - +14.7
     - 85,366
   * - global route, after repair and spread (estimate)
     - +8.2
     - +11.5
     - 88,986
   * - final, extracted
     - +22.7
     - +3.2
     - 88,986

The final stage's hold figure is its own, on the FF extraction; sign-off's slack check read +8.9 ps at FF
(``top_signoff.rst``, fourth run). The global route's repair reached +25.1 ps; after the spread and the incremental route the estimate's worst path
was the input path from ``srs_valid`` to the scheduler's pending gate (+8.2 ps), two of whose gates stand in the
east window. Extraction read that layout 14.5 ps better than the estimate on setup, where the last run had read it
15.5 ps worse. Detailed routing (``droute_end_iter`` 8; the route stage took 2,914 s) peaked at 41.8 GB::

   pass   violations
   0      29,638
   1       7,411
   2       6,235
   3         892
   4         435
   5         155
   6          89
   7          47
   8          25

Of the 25, 22 lie at three channel mouths (x 88.0, 124.0 and 134.6 to 136.8 um, y 89.6 to 95.0 um): end-of-line,
spacing and cut-spacing misses and two shorts on M2 to M4 between the SRAMs' read-data nets and their neighbours.
The other three are one short on M6 and V6 at (153.67, 156.56) um, where a mended clock leaf net of the
scheduler's ``active_clk`` crosses lane ``u_lane[1]`` and meets the lane's VSS strap. The count was still falling
by about half a pass when the stage ended.

A trial of the same stage that left cells on paths with less than 60 ps of setup slack unpadded (95 of 3,621) and
repaired setup once more after the spread ended the global route at +25.5 and +10.8 ps; it was not routed, since
the run above met timing after extraction, and the change was not kept.

ECO stage on the tenth run's routed database
--------------------------------------------

``make eco-top`` (flow of 7e295ae, 12 threads) ran on the tenth run's ``5_route.odb`` after sign-off had read that
layout, and for the first time on the top it ended its route: one run, 2,047 s, no DRT-1231. Its ECO settings are
still those of the first spot (cells within x 128 to 146 um and y 86 to 98 um padded: 737 cells). Repair on the
extracted wires added 10 cells; the global router took up the wires of 260 nets and the router's 25 violations
named 14 nets (13 wires taken up). Its incremental detailed route::

   pass   violations
   0       3,941
   1         867
   2         628
   3         262
   4         135
   5          77
   6          13
   7          10
   8           6

Left: three shorts on M2 at the mouth between ``u_chan[4]`` and ``u_chan[5]`` (x 123.6 and 136.8 um, y 92.8 to
95.7 um), one M3 spacing miss to VSS at (136.37, 96.68) um, and the short on M6 at (153.65, 156.48) um where the
clock leaf net ``clkbuf_mend_79897_1_net`` crosses lane ``u_lane[1]`` and meets its VSS strap (two violations),
which neither route mended. The stage's own figures after it: setup +23.3 ps, hold +8.4 ps. The grid and final
stages still read ``5_route.odb``, so this database is not in the GDS that sign-off read; making the ECO's output the
grid stage's input is a flow change not yet made.

Eleventh run: the lanes raised, a density ceiling over each channel mouth, the lane's margin closed
------------------------------------------------------------------------------------------------

Cause. The global route of the tenth run (``scripts/mouth_congestion.py`` and a profile of the database's gcell
usage) showed that the two mouths with violations do not stand alone: M4 and M6 were 90 to 99% full over the whole
band between the SRAM row's top and the lanes (x 50 to 160 um, y 86 to 122 um), where the ingest's write data and
the channel SRAMs' read data cross to the tracker and the lanes, against 55 to 78% over the other mouths. Above the
lanes the same layers were only 22 to 66% full. The two mouths under the band also held the most pins (12 to 13 a
square micron against 9 to 10 at the clean mouths), although their cells filled only 47% of the area. The short
over ``u_lane[1]`` had a cause of its own: the lane's abstract obstructed M1 to M6 only up to the core's east edge
(x 46.548 of 47.088 um), so top nets were routed in the 0.54 um margin, 48 of them (the layout check's new
``lane_crossings`` figure on the tenth run's layout), and one via there met the end of a lane VSS strap.

Changes (commits db5cbf4 to df375f7):

- ``lane_row_gap`` 36 to 50 um, so the band under the lanes is 14 um taller.
- A soft blockage with a 50% density ceiling over each channel mouth, from 6 um beyond both channel edges up to 13
  um above the row, set at the floorplan; the global-route stage no longer pads cells. A hard partial blockage was
  tried first: the legalizer took it as closed and stopped with 282 tap and end cells outside the rows (DPL-0033).
- The lane's abstract obstructs its whole outline on every layer (``flow/views.tcl``).
- The clock tree change of ``top_clock_tree.rst`` (third change).
- Detailed routing runs until no violation is left, bounded at 30 passes, and each stage's thread count is set in
  the settings (8 for every stage).

Mouths at global route (``scripts/mouth_congestion.py``; use is the share of the gcells' capacity taken, full the
gcells at or over capacity, in the window from 6 um beyond both channel edges to 14 um above the row):

.. list-table::
   :header-rows: 1

   * - channel (x, um)
     - run
     - cell area
     - pins/um2
     - M4 use, full
     - M6 use, full
   * - 74.72 to 88.72
     - tenth
     - 48.7%
     - 12.81
     - 95.9%, 780
     - 98.9%, 1,061
   * - 74.72 to 88.72
     - eleventh
     - 25.7%
     - 7.11
     - 82.4%, 162
     - 88.4%, 480
   * - 122.18 to 136.19
     - tenth
     - 49.5%
     - 12.25
     - 96.2%, 799
     - 98.3%, 1,020
   * - 122.18 to 136.19
     - eleventh
     - 30.2%
     - 7.71
     - 84.8%, 235
     - 89.1%, 428
   * - 27.25 to 41.26 (clean before)
     - tenth
     - 40.3%
     - 10.44
     - 59.7%, 59
     - 78.2%, 388
   * - 27.25 to 41.26
     - eleventh
     - 20.2%
     - 4.95
     - 50.0%, 6
     - 51.9%, 61

Over the band under the lanes (x 68 to 142 um), M4 fell from 85-99% to 74-87% and M6 from 88-99% to 69-95%. M6 is
still fullest over the channel between ``u_chan[4]`` and ``u_chan[5]`` (88 to 95% from y 90 to 110 um). The global
route had no overflow.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - cells
   * - placement
     - +24.2
     - -4.7
     - 75,082
   * - clock tree, after repair
     - +2.7
     - +12.9
     - 85,118
   * - global route, after repair (estimate)
     - +22.5
     - +9.8
     - 88,686
   * - extracted route, before the ECO's repair (stage's own report)
     - +27.5
     - -0.6
     - 88,686
   * - after the ECO stage
     - +27.7
     - +8.3
     - 88,729
   * - final, extracted
     - +20.6
     - +7.7
     - 88,729

Detailed routing (8 threads, 3,014 s, peak 39.1 GB) ended by itself after seven passes with no violation::

   pass   violations   (tenth run)
   0      27,408       29,638
   1       5,104        7,411
   2       3,627        6,235
   3         257          892
   4          32          435
   5           1          155
   6           0           89

The ECO stage (``make eco-top``, now part of ``make signoff``; 8 threads, 1,877 s, peak 41.0 GB) repaired the
extracted layout with 40 hold buffers (39 endpoints under 8 ps at FF) and 3 slew buffers, took up the wires of those
43 nets and routed them again: 215, 12, 11, 6 and 0 violations in five passes. The grid and final stages now read
its database, so the GDS that sign-off reads holds every repair. The layout check's ``lane_crossings`` figure is
in ``top_signoff.rst`` with the own checks of this layout. The whole build, from a clean checkout with
``make views-lane final-top``, is in the run table's stage-time table.

Twelfth run: detailed routing on wider gcells
---------------------------------------------

Detailed routing peaked at 39.1 GB and the ECO stage's route at 41.0 GB of this machine's 47 GB, on 4, 8 or 12
threads alike. The detailed router keeps every worker of a checkerboard colour until the colour is written back,
and on the global route's gcells of 0.57 um a colour holds about a thousand workers (``runs/README.rst``, memory of
detailed routing). Both stages now run ``detailed_route`` on gcells twice as wide and tall
(``droute_gcell_factor`` 2 in the settings, ``flow/route_grid.tcl``). The global route keeps its own grid and
guides, and the grid is set back before each database is written.

The route stage ran on the release 1.0 build's ``5_grt.odb``, whose stages up to the global route were unchanged
(their stamps did not move), on 8 threads, and the ECO, grid and final stages followed (``make final-top``)::

   pass   violations   (eleventh run)
   0      32,241       27,408
   1       5,942        5,104
   2       5,105        3,627
   3         230          257
   4          10           32
   5           0            1
   6                        0

The first pass is slower on the wider gcells (21 against 16 minutes), since each worker routes four times the area.
The first three passes leave more violations than on the old grid, the fourth about as many, and the route ends one
pass sooner.

Clock insertion on this route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own flat-timing check on the first build of this route (flow of 0cf3eed) failed core clock insertion: 352.3 ps
at SS against 350, 2.7 ps later than on the eleventh run at the same selector registers (``m1_high_q``,
``root_y``), with every other figure passing and both sign-off runs at SIGNOFF PASS. The clock path to the latest
flop at SS (late)::

    33.5  clkbuf_port_core_clk/Y   BUFx16f
    82.4  wire12767/Y              BUFx12f, 22 loads (the root and 21 feed taps), 46 fF
    99.5  clkbuf_0_core_clk/A      69.9 ps of slew after 85 um of trunk
   141.0  clkbuf_0_core_clk/Y      BUFx12, the register tree's root
   377.0  clkbuf_leaf_31_core_clk/Y, after five BUFx12 levels and the leaf

A what-if on the final netlist and parasitics gave 1.3 ps for a BUFx16f in place of the trunk's repair buffer and
8.8 ps for one at the root. The ECO stage therefore gives the root that master (``eco_clock_resize``) before its
repair. In the first trial the root's input and output nets were routed again on lower layers, and the gain was
lost:

.. list-table::
   :header-rows: 1

   * - net, wire by layer (um)
     - route stage
     - ECO, root resized
     - ECO, root resized, resistance weighed
   * - trunk (``wire12767`` to the root and taps)
     - M4 2.7, M5 0.1, M6 71.5, M7 9.0
     - M4 9.3, M5 21.6, M6 65.6
     - M4 2.4, M5 4.2, M6 72.1, M7 9.9
   * - root net (``clknet_0_core_clk``)
     - M4 0.3, M5 1.1, M6 68.6
     - M4 7.5, M5 10.2, M6 61.2
     - M4 6.6, M5 1.9, M6 62.7, M7 2.6

The global route stage routes with ``-resistance_aware`` for this reason (section Clock wires above), and the ECO
stage's incremental global route now does too. Flat timing on each layout:

.. list-table::
   :header-rows: 1

   * - figure
     - eleventh run
     - twelfth run, flow of 0cf3eed
     - root resized
     - root resized, resistance weighed (84ac0fe)
   * - core insertion at SS
     - 349.6 ps
     - 352.3 ps (FAIL)
     - 353.5 ps (FAIL)
     - 348.1 ps
   * - core skew at SS
     - 60.9 ps
     - 63.5 ps
     - 66.3 ps
     - 65.3 ps
   * - hold at FF, func
     - +4.1 ps
     - +5.4 ps
     - -1.3 ps (FAIL)
     - +4.2 ps
   * - setup at SS, func
     - +25.9 ps
     - +24.9 ps
     - +23.1 ps
     - +21.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - eleventh run (release 1.0 build)
     - twelfth run (84ac0fe)
   * - detailed route, time and peak
     - 3,119 s, 39.0 GB
     - 3,599 s, 22.8 GB
   * - wire length, vias
     - 941,905 um, 984,507
     - 941,527 um, 974,082
   * - extracted route before the ECO's repair, setup and hold (stage's own report)
     - +27.5 ps, -0.6 ps
     - +27.1 ps, +1.7 ps
   * - ECO repair
     - 40 hold and 3 slew buffers
     - the root resized, 5 hold buffers and 1 slew buffer
   * - ECO route, passes to no violation
     - five (215, 12, 11, 6, 0)
     - two (20, 0)
   * - ECO stage, time and peak
     - 1,971 s, 41.2 GB
     - 1,075 s, 23.7 GB, after a first run of about seven minutes that stopped on DRT-1231
   * - final stage, extracted setup and hold
     - +20.6 ps, +7.7 ps
     - +14.6 ps, +4.2 ps
   * - cells
     - 88,729
     - 88,692

The picture ``runs/whistler_csi_route.png`` (``make build/flow/whistler_csi/6_final.route.png``) is of this layout.
