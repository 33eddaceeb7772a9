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
