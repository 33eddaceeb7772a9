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

These changes need a new floorplan and placement, from which the tree and routing are built again. The results of
that run are not in this record yet.
