Lane, first pass to hand-off views
==================================

``csi_mac_lane`` was taken from synthesis through routing to its hand-off views (LEF, Liberty at SS, FF and TT, GDS)
with ``make views-lane``. The lane maps to 10,193 cells (345 flops), against an estimate of 6,000, so its
footprint is 46.0 x 40.0 um of core at 65% rather than the planned 1,100 um2. The multipliers make up most of it
(see ``synthesis_mapping.rst``).

.. image:: csi_mac_lane_place.png

Flops (light) gather along the north edge, where the sums leave, and the south edge, where the operands enter.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps, SS)
     - hold WNS (ps, FF)
     - cells
     - SLVT
   * - placement
     - +196.7
     - +1.6 (ideal clock)
     - 10,087
     - 0%
   * - clock tree
     - +183.4
     - +10.1
     - 10,256
     - 0.1%
   * - global route
     - +147.8
     - +10.2
     - 10,257
     - 0.1%
   * - final, extracted
     - +181.6
     - +10.1
     - 10,257
     - 0.1%

TNS was zero at every stage. Global routing used 46% of M2 and 37% of M3 with no overflow, and the detailed router
ended with no violation. The tree has 114 to 141 ps of insertion, and hold repair after it added 70 buffers for 65
endpoints. The sign-off command's slack check agrees: +181.6 ps setup and +7.8 ps hold over both modes and corners.

Fault found and fixed
---------------------

The first pass failed sign-off's ``equiv``, ``rtl``, ``structure`` and ``gatesim`` checks: 32 of 345 next states
differed from the synthesized netlist, from ``acc_q[10]`` upwards, and ``scan_out`` had two drivers. Synthesis
drives the tied-off ``scan_out`` through a buffer from a tie cell, on a net named ``scan_out``. The chain stitch
moved the port to the last flop's output but left that buffer and its net, so the written netlist joined the tie's
constant loads, inside the accumulator adder, to the chain's last flop. The stitch now removes a dead driver chain
(buffers and ties with no load left) from every net it cuts, and ``buffer_ports`` gives ``scan_out`` a port buffer.
After the fix ``equiv``, ``rtl``, ``structure``, ``electrical``, ``routing``, ``placement``, ``grid``, ``slack`` and
``clocks`` pass on the rebuilt lane.

The same run showed 52 scan-enable pins over the slew limit (404 ps at SS), because the lane's constraints give
``scan_en`` no driver and the flow's repair saw an ideal port. ``buffer_ports`` now buffers every switching port
before repair, and the enable gets a tree.

Not checked
-----------

``gatesim``, ``drc``, ``lvs``, ``antenna``, ``power`` and ``ir`` were not run on this pass, and neither was a scan
shift simulation of the stitched segment. ``equiv`` and ``rtl`` compare with ``scan_en`` low only. Timing at the
top rests on these views, so flat timing across both levels has not been measured.
