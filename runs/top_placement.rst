Top, floorplan and placement
============================

``whistler_csi`` with two lanes (commit ``fbdd904``) was floorplanned, globally placed, stitched and placed with
``make place-top``, on the lane views of ``lane_first_pass.rst``. Setup is timed at SS and hold at FF, with scan
flops, the RTL's 109 clock gates, 5% OCV, 38 ps of setup uncertainty and the 10% derate on the SRAMs' typical
views. Clocks are ideal at this stage, so hold is only indicative.

.. image:: whistler_csi_place.png

SRAMs are dark grey, lanes gold. Flops take the colour of their unit: selector red, tracker green, ingest violet,
result stream orange, channel store cyan, registers pink. Other cells are dark blue.

Floorplan
---------

The synthesized top cells, the SRAMs and the two lane footprints come to 32,467 um2, so the 53% target gives a
303.2 x 202.5 um core (52.9% starting utilization). The twelve 256 x 128 macros stand in one row on the south edge,
``u_chan[0..7]`` then ``u_gram[0..3]``, in mirrored pairs with 8 um channels, centred on the core. The lanes stand
side by side 6 um above the row, centred where channel macros 3 and 4 meet. The factor and norm macros stand in one
row above the Gram end, flush with the east edge of the core, so that no rows too short for a tap are left
beside them. The 723 pins are placed in bit order: the three wide interfaces on the south edge on M5 and M7, clocks,
resets and the ring on the west edge, test pins on the north edge with ``scan_in[k]`` beside ``scan_out[k]``.

Scan has 16 chains: chain 0 holds the 330 ring-domain flops, and chains 1 to 15 hold 742 to 785 core flops each,
each lane counting as a segment of 345. Chains are cut into stripes west to east after global placement, and each
runs south and back north inside its stripe.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS (SS)
     - +29.0 ps, 0
   * - hold WNS, TNS (FF, ideal clock)
     - -13.5 ps, -2,674 ps
   * - cells, SLVT share
     - 73,659, 0%
   * - standard-cell area, utilization
     - 10,281 um2, 53%
   * - global placement overflow at its end
     - 0.099

The worst paths all run from a candidate's metric register into the argmax tree::

   Startpoint: u_selector.g_candidate[26].metric_q[21]$_DFF_P_
   Endpoint: u_selector.u_argmax.quarter_key[3][16]$_DFF_P_
     10   10.8  134.8   66.4 1045.0 ^ _097202_/Y (OAI21x1_ASAP7_75t_L)
     14   16.6   73.9   65.8 1111.3 ^ place7570/Y (BUFx3_ASAP7_75t_L)
                            1150.7   data arrival time
                            1179.7   data required time
                              29.0   slack (MET)

The path crosses about 30 cells in one cycle (a compare of 22-bit keys and the select that follows) and has
29 ps to spare before the clock tree. Paths through the macros have more room: from the factor macros into the
result stream +604 ps, and into the lanes +301 ps. The worst hold figures are the SRAMs' write-data inputs
(-13.5 ps at ``u_chan[3]``), whose 50 ps hold requirement the hold repair after the clock tree must meet.

The early sign-off runs (``--early``) pass on the placed lane and the globally placed top, and so does the
floorplan check of ``check_floorplan.rst`` on both.

Both levels meet the goal of no worse than -62 ps at placement, so no path needed a change. The RTL would need
one only if the tree costs the argmax more than 29 ps: a third argmax stage, or a narrower key in its first stage.

Open points
-----------

- The placer packs the logic at 60% density into the north-east and the middle, and leaves the north-west empty.
  The ring node and registers sit beside the selector rather than in the north-west by their pins, which their
  4.5 ns budget allows.
- A first try of the stock clock tree on this placement split the SRAMs from the registers and did not balance the
  gated branches: setup fell to -207 ps on a clock-gate enable and 9,140 endpoints missed hold by up to 220 ps,
  most of them scan inputs. Hold repair stopped after 17,396 buffers (``RSZ-0060 Max buffer count reached``). The
  tree of the specification's Clocks, resets and test section (SRAM clock pins hung on the register tree, gated
  branches balanced) is not built yet.
- ``scan_en`` is left free in the flow so that shift paths get hold repair, which leaves the scan-enable pins
  unconstrained in the flow's own reports (11,358 of them in ``check_setup``).
