Synthesis mapping of the lane
=============================

The lane decides how the whole design is mapped, because its four 16 x 16 products are the deepest logic that must
fit in one 1.25 ns cycle at SS. We mapped ``csi_mac_lane`` with Yosys and ABC's delay script (``strash``, ``dch``,
``map -B 0.9``, then sizing), with no adder map file, and varied only the libraries handed to ABC and its delay
target. Every figure is ABC's own estimate at SS without wires, then the cell count and area of the netlist.

.. list-table::
   :header-rows: 1

   * - libraries given to ABC
     - target (ps)
     - ABC delay (ps)
     - cells
     - area (um2)
   * - LVT, RVT and SLVT
     - 900
     - 1,205
     - 15,079
     - 1,620.6
   * - LVT, RVT and SLVT
     - 1,300
     - 1,211
     - 10,319
     - 1,180
   * - LVT
     - 1,100
     - 1,119
     - 15,101
     - 1,623.1
   * - LVT
     - 1,200
     - 1,121
     - 12,029
     - 1,340
   * - LVT
     - 1,250
     - 1,114
     - 10,193
     - 1,168.5
   * - LVT
     - 1,300
     - 1,091
     - 9,113
     - 1,080

Given all three flavours, ABC picked mostly RVT cells (2,837 of the AOI21 cells alone) and came out 90 ps slower
than with LVT alone, since its mapper merges cells of equal function and area and keeps an arbitrary flavour. With
LVT alone the delay stays near 1.1 ns whatever the target, and the target only decides how much area ABC recovers:
below about 1,150 ps it recovers none and the netlist grows by half. A Booth multiplier (``synth -booth``) saved
a fifth of the cells but came out at 1,843 ps, because its final adder is slow.

We therefore map into LVT alone with the clock period as ABC's target, and leave RVT and SLVT to the resizer, which
swaps flavours by slack. The placed lane then met timing in LVT with 0.1% SLVT cells, as recorded in
``lane_first_pass.rst``, so the 32% SLVT limit is far away.

What was not tried: a 3-multiplier complex product, which would take a quarter of the multiplier cells out of the
lane but changes the RTL, and ABC's area script with LVT alone.
