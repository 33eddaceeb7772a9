Cell counts at synthesis
========================

We count the cells of each level from the statistics of ``make synth-lane`` and ``make synth-top``
(``build/flow/LEVEL/reports/synth_stat.txt``). Standard cells only are counted: the top's SRAMs and lane instances
are left out of its count, and the lane is counted once. The total adds ``LANES`` copies of the lane to the top.
Areas are Liberty cell areas at SS, before scan insertion, which adds 0.073 um2 a flop.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - lane cells (flops)
     - top cells without lanes (flops)
     - ``LANES``
     - total cells
     - lane area (um2)
     - top area without lanes and SRAMs (um2)
   * - trial synthesis
     - working tree before commit ``f1eafec``, all units
     - 10,193 (345)
     - 80,628 (12,899)
     - 4
     - 121,400
     - 1,168.5
     - 10,328.1
   * - synthesis placed at the top
     - commit ``fbdd904``
     - 10,193 (345)
     - 74,439 (11,356)
     - 2
     - 94,825
     - 1,168.5
     - 9,445.6

Both levels are well above the first estimates, the lane by 1.7 times (10,193 against 6,000 cells) and the top by
3 times (74,439 against 24,500). The top holds 11,356 flops against about 8,000 estimated for the whole design, most
of them in the selector (about 5,800 at the trial synthesis) and the tracker (about 2,900). Even with two lanes the
total is nearly twice the 49,000 of the requirements.

The top keeps 109 of the kit's clock gates from the RTL. Flop names survive synthesis, so the scan and floorplan
scripts find registers by unit name.
