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
