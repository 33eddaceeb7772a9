Floorplan check
===============

``scripts/check_floorplan.py`` holds a placed database and the flow's settings of its level to the floorplan and scan
targets of the specification. CI runs it under ``openroad -python`` on the placed lane
(``build/flow/csi_mac_lane/3_place.odb``) and on the globally placed top (``build/flow/whistler_csi/3_gpl.odb``). It
reads the level's ``2_floorplan.odb`` beside the given database for the starting utilization, and
``flow/settings/LEVEL.tcl`` through ``tclsh``. A missing database, setting or layer name stops it with a failure.

.. list-table:: What is checked
   :header-rows: 1

   * - item
     - top
     - lane
   * - starting utilization (cells, SRAMs and lane footprints over the core)
     - 53% within 1.5 points, 3:2 die
     - 65% within 1.5 points
   * - keep-outs
     - macros fixed, inside the core, apart; SRAMs block M1 to M4 only, lanes up to M6; no legal cell in a macro,
       halo or blockage
     - the same, with no macro
   * - pin sides
     - SRS, read port and result stream on the south edge, each in its third; ring, clocks and resets west; test
       pins north; every bus in bit order, LSB westmost; pins on M7 or below
     - every bus in bit order; pins on M5 or below
   * - macro orientation
     - twelve 256x128 macros in one south row, ``u_chan[0..7]`` then ``u_gram[0..3]``; pairs mirrored with pins
       facing a channel of 4 to 12 um; factor and norm macros north of the Gram end; lanes side by side above the row
     -
   * - chains
     - 16 chains from ``scan_in[k]`` to ``scan_out[k]``, chain 0 on ``ring_clk`` and the others on ``core_clk``, every
       scan flop and lane on one chain, none ending on a synchronizer's first stage, no flop without a scan twin
     - one segment from ``scan_in`` to ``scan_out`` through every flop
   * - routing layers
     - signals no higher than M7, grid on M8 and M9
     - signals no higher than M5, grid up to M6

A chain is traced from each scan input through SI pins, lane scan pins and the buffers that repair adds, to its
scan output. Cells that overlap a macro after global placement are only counted, because legalization moves them. They are judged
on a legal placement, which the check recognizes by every cell standing on a row site.

Runs
----

We ran the check on the first placed lane and the first globally placed top.

.. list-table::
   :header-rows: 1

   * - database
     - result
   * - lane ``3_place.odb``
     - pass: starting utilization 64.1%, 152 pins, one chain of 345 flops
   * - top ``3_gpl.odb``
     - pass with 4 lanes: starting utilization 53.0% of 70,650 um2, 723 pins, 16 chains (330 flops on chain 0, 548
       to 930 on the others), 442 cells over macros before legalization
   * - top ``3_gpl.odb``, 2 lanes
     - pass: starting utilization 52.9% of 61,422 um2, 723 pins, 16 chains (330 flops on chain 0, 437 to 782 on the
       others), 667 cells over macros before legalization
   * - top ``3_gpl.odb`` (4 lanes) with ``rd_rsp_data[7]`` moved 3 um east
     - fail, exit 1
   * - lane ``3_place.odb`` with ``in_a[3]`` moved 5 um east
     - fail, exit 1
   * - top ``2_floorplan.odb``, before the chains are stitched
     - fail, exit 1: 16 chains that do not reach their scan outputs
   * - a database that does not exist
     - fail, exit 1

The moved pin was reported as::

   floorplan: FAIL the bus rd_rsp_data is not in bit order, LSB westmost or southmost
   floorplan: whistler_csi: 1 failed

The core chains are not balanced yet (437 to 782 flops with 2 lanes). The flop count at synthesis sets their length,
and the check only reports it. The keep-outs of a legal top placement have not been checked,
because CI stops at global placement.
