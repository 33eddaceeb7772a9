Whistler-CSI integration notes
==============================

Whistler-CSI is handed to chip integration as one hard block, ``whistler_csi``, in ASAP7: a die of 305.748 x
204.120 um with its two MAC lanes (``csi_mac_lane``) and 17 SRAMs inside. The L1 accelerator places four copies, one
per carrier. Every copy is the same layout, and the copies share nothing but what the SoC wires between them. These
notes give what the SoC must provide around a copy and what the hand-off views contain. Port behaviour is given in
the interface specification, and the design itself in the specification.

Figures below come from the layout of the twelfth routing run of the top (flow of commit 84ac0fe, recorded in
``runs/top_routing.rst``), read from the seventh whole sign-off run of the top (``make signoff`` from a clean
checkout of commit 92fa8a0) and from ``make handoff`` on that layout, unless another run is named. Both levels' whole
sign-off runs end SIGNOFF PASS on it, and the project's own checks (``make checks``) pass. Detailed routing ends with
no violation with the lanes 50 um above the SRAM row, a placement density ceiling of 50% over each channel mouth and
the lane's abstract obstructing its whole outline; the top's detailed router works on gcells twice as wide as the
global route's, and the ECO stage gives the core clock's root a BUFx16f.

The views are delivered as release 1.1, commit db1c6a7, whose release run (``runs/release_1_1.rst``) is that build:
``make signoff`` and the release runs of both levels gave SIGNOFF PASS at that commit, and ``make handoff`` on that
build wrote the views (at 92fa8a0; at db1c6a7 it found them up to date). Release 1.0 (commit 9da9eea,
``runs/release_1_0.rst``) delivered the eleventh routing run's layout, with core insertion 349.6 ps at SS against
348.1 ps here, and is superseded; its views and figures differ from those below.

Release 2.1
-----------

Release 2.1 is the release delivered now. It repairs the two transfers between the ring and the core (specification,
section Release 2.1) as an ECO on release 2.0's final database: 41 gates added and 2 removed, no released cell moved
or resized (``runs/release_2_1.rst``). For integration it keeps release 2.0's ports, pins, pin order, outline,
constraints, clock tree and scan chain order. The logic ahead of two flops and three clock gates of the transfers
changes, so scan test patterns must be generated again. A ring controller may rely on two more rules (interface
specification, section Register ring): a write frame reaches the core whole, and every byte of one read frame comes
from the same status transfer. Its figures, from the sign-off run of ``whistler_csi-eco2`` and ``make checks-eco2``
in a clean clone of 1a181c8:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup at SS, sign-off
     - +16.9 ps
     - +16.9 ps
   * - hold at FF, sign-off
     - +5.5 ps
     - +5.7 ps
   * - core insertion and skew at SS, flat
     - 331.4 ps, 75.8 ps
     - 331.4 ps, 75.8 ps
   * - core skew at FF, flat
     - 76.7 ps
     - 76.7 ps
   * - worst hold out of a lane at FF, flat
     - 7.5 ps
     - 6.9 ps
   * - power on the workload
     - 108.13 mW
     - 108.13 mW
   * - static IR drop of the top
     - 2.06%
     - 2.06%

Its views are in ``build/handoff_eco2``, written by ``make handoff`` (which runs ``make handoff-eco2``) as described
under Delivered views, and its per-macro clock table is ``runs/whistler_csi_eco2_macro_clock.rst``. Release 2.0's
views stay as ``make handoff-r2``.

Release 2.0
-----------

Release 2.0 was the release before release 2.1. It is a new layout of release 1.2's RTL: ports, pins, pin order, outline,
macro row, the lanes' placement and abstract, the grid and the layers are those of release 1.2, and the core clock
tree, the scan order and the placement of the standard cells are new (specification, sections Clock tree and
Release 2.0; ``runs/release_2_0.rst``). For integration it differs from release 1.2 in these figures, from the second
whole run of ``make signoff-r2`` (sign-off run of ``whistler_csi-r2`` and ``make checks-r2``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - setup at SS, sign-off
     - +15.0 ps
     - +16.9 ps
   * - hold at FF, sign-off
     - +4.2 ps
     - +5.5 ps
   * - core insertion and skew at SS, flat
     - 348.1 ps, 65.0 ps
     - 331.4 ps, 75.8 ps
   * - core skew at FF, flat
     - 51.4 ps
     - 76.7 ps
   * - scan chains
     - 16 chains, 12,052 flops, in stitch order
     - 16 chains, 12,058 flops, ordered by clock arrival, lengths 330 to 795
   * - power on the workload
     - 108.24 mW
     - 108.13 mW
   * - static IR drop of the top
     - 2.06%
     - 2.06%

Its views are in ``build/handoff_r2``, written by ``make handoff-r2`` as described
under Delivered views, and its per-macro clock table is ``runs/whistler_csi_r2_macro_clock.rst``. Scan test
patterns must be generated again for release 2.0, since the order of the flops in each chain changed. The rest of
these notes holds for every release, with release 1.1's figures.

Release 1.2
-----------

Release 1.2 is release 1.1's layout with one functional change, made as an ECO: every summary beat carries the
selection number in bits ``[117:102]`` (interface specification, section Result stream). Ports, pins, pin order,
outline, the lanes and the SRAMs are those of release 1.1, and no released cell moved or changed size. For
integration, it differs from release 1.1 in these figures (``runs/eco1.rst``, sign-off run of ``whistler_csi-eco1``
and ``make checks-eco1``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, sign-off
     - +21.7 ps
     - +15.0 ps
   * - hold at FF, sign-off
     - +4.2 ps
     - +4.2 ps
   * - core insertion and skew at SS, flat
     - 348.1 ps, 65.3 ps
     - 348.1 ps, 65.0 ps
   * - scan chain 12
     - 777 flops
     - 793 flops, output still inverted
   * - power on the workload
     - 108.23 mW
     - 108.24 mW

Its views are in ``build/handoff_eco1``, written as described under Delivered views. The rest of these notes holds for
both releases, with release 1.1's figures.

Instantiation
-------------

The block is instantiated as the module ``whistler_csi`` with no parameter. ``LANES`` is 2 in the layout and cannot
be changed at integration. The netlist holds the two lanes as instances of ``csi_mac_lane``, whose netlist is
delivered beside it, and the SRAMs as instances of the kit's ``fakeram_256x128``, ``fakeram7_256x32`` and
``fakeregfile_128x64``.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - edge
   * - SRS ingest
     - ``srs_*``
     - ``core_clk``
     - south, west third
   * - channel read port
     - ``rd_*``
     - ``core_clk``
     - south, middle third
   * - result stream
     - ``res_*``
     - ``core_clk``
     - south, east third
   * - clocks and resets
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     -
     - west
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - west
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     -
     - north

The register ring passes every frame on with its hop byte changed, so the four copies can share one ring: the ring
controller drives the first copy's ``ring_in_*``, each copy's ``ring_out_*`` drives the next one's ``ring_in_*``, and
a frame reaches the copy given by its hop count. Each copy then adds one ring cycle to the loop.

The pin order below holds for the block placed unrotated (R0). A copy mirrored about its vertical axis would reverse
the bit order along the south edge, which must stay LSB westmost for the baseband fabric.

Clocks
------

``core_clk`` runs at 800 MHz (1.25 ns) and ``ring_clk`` at 100 MHz (10 ns). They are asynchronous, and the block
needs no phase relation between them or between the copies. In scan shift both run at 10 ns.

Each clock enters on the west edge and is balanced inside the block over every flop, SRAM clock pin and lane clock
pin. The first two rows below come from the project's flat timing on the recorded layout, against the
specification's 350 ps of insertion and 80 ps of skew, and the others from the Liberty views that ``make handoff``
wrote from it.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``core_clk``, latest flop or SRAM clock pin from the port
     - 348.1 ps
     - 277.0 ps
     - 239.6 ps
   * - ``core_clk``, skew over the flops and SRAM clock pins
     - 65.3 ps
     - 55.6 ps
     - 51.4 ps
   * - ``core_clk``, clock-tree path in the Liberty view, early and late
     - 265.1, 341.8 ps
     - 209.5, 273.2 ps
     - 179.0, 237.2 ps
   * - ``ring_clk``, clock-tree path in the Liberty view, early and late
     - 75.3, 142.1 ps
     - 59.1, 110.8 ps
     - 50.4, 93.8 ps

The port budgets below are measured from the clock edge as it reaches the register nearest the mean clock arrival of
the block's registers. The SoC's flops on the other side of an interface must therefore be clocked as late as the
block's own, so the SoC tree has to balance ``core_clk`` at the block's port against its own sinks by the block's
insertion. The Liberty views carry that insertion as clock-tree-path arcs on ``core_clk`` and ``ring_clk``, and
every port arc in them includes it. Those views were written without a driving cell on the clock ports, so the SoC's
timing adds its own clock driver once.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each may change at any time, because the block takes both of its
edges through a synchronizer in its own domain, and the constraints only bound the path from the pin to that
synchronizer (1.25 ns). The clock of a domain must run while its reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - a reset of this domain alone
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - clears all core state and any transfer in flight, then the initialization sweep clears the channel, Gram and
       norm SRAMs for 256 cycles, with ``srs_ready`` and ``rd_req_ready`` low. The ring's registers are kept, and the
       core receives them again from the ring after its first status transfer.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - returns the ring node and the registers to their reset values, which the core receives in the ring's transfer
       after the reset. All core state is kept, and the core works with its previous configuration until then.
   * - both
     - 8 cycles of each clock
     - clears everything

Counting the first edge that sees a reset pin low as edge 1, a port can still take a transfer at edges 1 to 3 and
takes none from edge 4 until the reset and the sweep have ended. A read response or result frame cut by a core reset
ends without its last beat, and the consumer must discard it. The interface specification, section Resets, gives the
rest. With ``test_mode`` high, both reset pins go straight to the logic, so the tester controls them directly.

Port budgets
------------

Every port is budgeted with a ``BUFx2_ASAP7_75t_R`` driving it and 8 fF on it. A figure is the time that the
outside takes, counted from the clock edge at the block's mean register arrival, after launching an input or before
capturing an output. The minimum delay is 0 ps on every port, so the block's hold figures assume an input that may
change at the clock edge itself and an outside flop that needs no hold time.

.. list-table:: Functional mode (``scan_en`` and ``test_mode`` low)
   :header-rows: 1

   * - interface
     - clock
     - inputs
     - input delay
     - outputs
     - output delay
   * - SRS ingest
     - ``core_clk``
     - ``srs_valid``, ``srs_data``, ``srs_user``, ``srs_subband``, ``srs_last``, ``srs_select``
     - 560 ps
     - ``srs_ready``
     - 560 ps
   * - channel read port
     - ``core_clk``
     - ``rd_req_valid``, ``rd_req_addr``
     - 500 ps
     - ``rd_req_ready``, ``rd_rsp_valid``, ``rd_rsp_last``, ``rd_rsp_data``
     - 625 ps
   * - result stream
     - ``core_clk``
     - ``res_ready``
     - 500 ps
     - ``res_valid``, ``res_data``, ``res_last``
     - 500 ps
   * - register ring
     - ``ring_clk``
     - ``ring_in_valid``, ``ring_in_data``
     - 4.5 ns
     - ``ring_out_valid``, ``ring_out_data``
     - 4.5 ns
   * - scan chains 1 to 15
     - ``core_clk``
     - ``scan_in[15:1]``
     - 625 ps
     - ``scan_out[15:1]``
     - 625 ps
   * - scan chain 0
     - ``ring_clk``
     - ``scan_in[0]``
     - 5 ns
     - ``scan_out[0]``
     - 5 ns

.. list-table:: Scan shift (``scan_en`` and ``test_mode`` high, both resets held high, both clocks at 10 ns)
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - every functional port of the core and the scan ports of chains 1 to 15
     - ``core_clk``
     - 5 ns
     - 5 ns
   * - the ring ports and the scan ports of chain 0
     - ``ring_clk``
     - 5 ns
     - 5 ns

The reset pins carry no port budget. In the Liberty views they have a setup arc to their clock and no hold arc.

Pins
----

Every signal pin is one rectangle on the die's edge, on M4 to M7. The three south interfaces lie in their bit order,
lane-major with bit 0 westmost, on M5 and M7 in turn:

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - x from west edge
     - order, west to east
   * - SRS ingest
     - 268
     - 3.228 to 100.688 um
     - ``srs_valid``, ``srs_ready``, ``srs_select``, ``srs_last``, ``srs_user``, ``srs_subband``, ``srs_data``
   * - channel read port
     - 268
     - 104.124 to 201.616 um
     - ``rd_req_valid``, ``rd_req_ready``, ``rd_req_addr``, ``rd_rsp_valid``, ``rd_rsp_last``, ``rd_rsp_data``
   * - result stream
     - 131
     - 205.212 to 302.316 um
     - ``res_valid``, ``res_ready``, ``res_last``, ``res_data``

The place and layer of each of these 667 pins are in the pin-order record, ``doc/pin_order.csv``, which was fixed at
RTL freeze. ``make handoff`` writes the record again from the final layout and fails on any difference.

On the west edge, on M4 and M6, ``core_rst_n`` and ``core_clk`` sit at y = 117.4 and 127.6 um, at the height of the
logic band, and the ring's 20 pins run from ``ring_rst_n`` at y = 164.2 um to ``ring_out_data[7]`` at 199.1 um. On the
north edge, on M5 and M7, ``test_mode`` and ``scan_en`` sit at x = 10.4 and 19.1 um, followed by ``scan_in`` and
``scan_out`` in pairs, chain 0 first, up to x = 295.3 um.

Power
-----

``VDD`` and ``VSS`` are the only supplies. The block's own grid ends in an M8 and M9 mesh of 2.0 um straps with
1.0 um to the other net's, horizontal on M8 and vertical on M9, and every strap of both layers is a pin of its net in
the abstract: 33 VDD and 34 VSS straps on M8, and 50 of each on M9. M1 to M7 are obstructed over the whole block.

The static drop was judged with the supply fed at bumps on a 50 um grid, VDD and VSS alternating, each bump given as
points 4 um apart along the M9 straps under its 16 um pad (128 points of each net,
``signoff/whistler_csi.power.toml``, written by ``make power-sources`` from the grid stage's straps). The bump
centres below are the centres of those points. The SoC's bumps, or its own grid above M9, must feed the block at
these places for the figure to hold.

.. list-table::
   :header-rows: 1

   * - row, y
     - VDD bumps, x
     - VSS bumps, x
   * - 27.06 um
     - 28.08, 127.08, 226.08 um
     - 79.08, 178.08, 277.08 um
   * - 77.06 um
     - 76.08, 178.08, 277.08 um
     - 28.08, 127.08, 229.08 um
   * - 127.06 um
     - 28.08, 127.08, 226.08 um
     - 79.08, 178.08, 277.08 um
   * - 177.06 um
     - 76.08, 178.08, 277.08 um
     - 28.08, 127.08, 229.08 um

The specification allows 3% of static drop on each rail and shares it out as 2.5% for the top and 0.5% inside each
lane, since the two drops add. Sign-off measured 2.06% (13.0 mV at 0.63 V, on VDD; 2.02% on VSS) at the top and 0.23%
in the lane (``runs/lane_signoff.rst``). The top's figure takes the bump points as ideal sources, so the drop in the
bumps, the package and the SoC's own distribution is not in it and needs a budget of its own.

The power figures that sign-off used are:

.. list-table::
   :header-rows: 1

   * - part
     - figure
     - source
   * - each 256 x 128 SRAM (12)
     - 3.0 mW
     - the specification's figure, not a model
   * - each smaller SRAM, 256 x 32 and 128 x 64 (5)
     - 1.5 mW
     - the specification's figure, not a model
   * - each lane
     - 3.23 mW
     - the lane's own sign-off run, on the workload of the lane's own testbench
   * - whole block
     - 108.2 mW
     - sign-off's power check on the bench's workload at SS

Four copies at that figure draw about 433 mW.

Scan
----

The block has 16 scan chains of 12,036 flops in all, stitched by placement. No chain mixes clock domains. Chain 0
holds the ring domain and chains 1 to 15 the core domain, and two of the core chains each pass through one lane's
345 flops. The lengths below are those of the recorded layout (stitch log of its placement stage), and the project's
scan shift simulation of the final netlist shifted through every chain at these lengths.

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - flops
     - output inverted
   * - 0
     - ``ring_clk``
     - 330
     - no
   * - 1, 2
     - ``core_clk``
     - 780 each
     - no
   * - 3, 6
     - ``core_clk``, with one lane each
     - 830 and 776
     - no
   * - 4, 5, 7, 9, 11, 13, 15
     - ``core_clk``
     - 776 each
     - no
   * - 8, 10, 12, 14
     - ``core_clk``
     - 777 each
     - yes

The scan flops (``SDFHx*``) have an inverted output only, so a chain inverts once for every flop, and a chain of odd
length delivers its input inverted. ``scan_in[n]`` feeds chain ``n`` and ``scan_out[n]`` ends it.

To shift, hold ``scan_en`` and ``test_mode`` high and both resets high, and run both clocks at 10 ns. ``test_mode``
takes the reset pins past their synchronizers and forces the test enable of every clock gate, so every flop shifts.
In functional use both test pins are held low.

Delivered views
---------------

``make handoff`` writes the views into ``build/handoff`` from the final databases of both levels, as they stand, and
checks each as it is written. It never runs the flow. On the recorded layout it took 15 minutes on 4 threads beside a
sign-off run, 9 of them in the sessions that write and read back the constraints. ``build/handoff/manifest.txt``
lists every file with its size and SHA-256, the final databases it was written from, and the commit, marked when the
work tree had changes.

.. list-table::
   :header-rows: 1

   * - file
     - how it is made
     - what it is checked for
   * - ``gds/whistler_csi.gds``
     - the final stage's GDS, into which the lanes' GDS and the kit's cells were merged
     - The only top cell has the abstract's size. ``csi_mac_lane`` holds its own layout and is placed as often as
       the netlist instantiates it. No cell is empty but the three SRAM masters, placed 17 times as in the netlist.
   * - ``lef/whistler_csi.lef``
     - OpenROAD's abstract of the final database, with the M8 straps added to the supply pins and the obstructions
       made to cover the whole outline on M1 to M7 and nothing on M8 and M9
     - The size is the die's. Every port of the netlist has one pin with its direction, on M1 to M7 and on the edge
       that the pin plan gives, and each south pin lies at the place and on the layer of the pin-order record.
       ``VDD`` and ``VSS`` are power and ground pins with shapes on M8 and M9 alone. M1 to M7 are obstructed over
       the whole outline, and M8 and M9 are not obstructed.
   * - ``lib/whistler_csi_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model`` on the final database and parasitics, one session for each corner with that corner's
       cell and lane views alone, from the functional constraints with the clock ports' driving cell left out
     - Every port has one pin with its direction. Both clocks have clock-tree paths. Every timed input has a setup
       arc to its clock, and a hold arc unless it is a reset, and every output a clock-to-output arc. ``scan_en`` and
       ``test_mode`` have none. Each clock-to-output arc and each insertion is faster at each faster corner.
   * - ``verilog/whistler_csi.v``, ``verilog/csi_mac_lane.v``
     - the final databases' netlists, scan-stitched as laid out, without taps, fillers and decaps
     - The flat timing below links them with the kit's views, finds a view for every instance and annotates every
       net from the parasitics.
   * - ``verilog/whistler_csi.pg.v``, ``verilog/csi_mac_lane.pg.v``
     - the same with supply pins and every physical cell, for LVS
     - They are not empty.
   * - ``spef/<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the final stage's extraction of each level. The kit's extraction rules hold one corner, so the three files of
       a level are the same
     - Each names its level as the design.
   * - ``sdc/<level>.func.sdc``, ``sdc/<level>.shift.sdc``
     - the project's constraints of each mode, read on the final layout with its parasitics at SS, TT and FF together
       and written out whole, with the reference register of the port budgets named
     - Read back in a session of their own, they give every endpoint the same worst slack as the project's
       constraints.
   * - ``doc/pin_order.csv``
     - the pin-order record written again from the final layout
     - It equals the committed record.
   * - ``doc/whistler_csi_macro_clock.rst``
     - the project's flat timing of the delivered netlists with both levels' parasitics, in functional mode at SS
       and FF. ``make handoff`` also writes it to ``runs/whistler_csi_macro_clock.rst``, which holds the table of
       the latest layout so handed off (the twelfth routing run's).
     - Every net is annotated, setup and hold are met, also across the lanes' boundaries, and the core clock's
       insertion and skew are within 350 and 80 ps.

The constraints are in ps and fF, the units of the kit's views, and name the port budgets' reference registers
(``u_result_tx.g_record[10].record_q[10]`` for ``core_clk`` and ``u_ring_node.buffer[20]`` for ``ring_clk`` on
the recorded layout). They were written with the three corners loaded together, so their reference registers can
differ from those that sign-off's own sessions choose, and port slacks by a few ps. On the recorded layout they give
+22.6 ps of setup and +4.2 ps of hold in functional mode in ``make handoff``'s endpoint report, where sign-off gives
+21.7 and +4.2 ps. In OpenSTA the shift constraints leave every register behind a clock gate untimed, because a gate
whose test enable is held at 1 passes no clock edge there. The project's flat timing frees ``test_mode`` in shift
mode for that reason, and sign-off times those registers.

The SRAMs' LEF and Liberty views are the kit's, and they are not copied into the hand-off. The lane's own abstract and
Liberty views stay in the flow's folder, since the block's views already contain the lanes.

Release 1.2 adds the selection number to the result stream's summary beats as an ECO on this layout. Its top is still
the module ``whistler_csi``, with the same ports, pins, pin order and outline, and the lane is unchanged. After release
1.1's views, ``make handoff`` runs ``make handoff-eco1``, which writes the ECO'd top's views into ``build/handoff_eco1``
from the ECO stage's final database (``build/flow/whistler_csi_eco1``) and the lane's final stage. That folder holds
the files of the table above under the same names, each made and checked by the same rule, and its manifest names the
ECO stage's databases as its inputs. Its macro clock table is also written to
``runs/whistler_csi_eco1_macro_clock.rst``, while ``runs/whistler_csi_macro_clock.rst`` keeps release 1.1's. The
figures in these notes are those of release 1.1.

Estimates
---------

The kit's SRAM views are abstracts with a typical corner only, and both the flow and sign-off read that view at every
corner, with twice the cells' derate (10% against 5%). These therefore rest on them and are estimates:

* Every timing path into or out of an SRAM at SS and FF, so the slacks of sign-off and of the flat timing, and the
  setup and hold columns of the macro clock table.
* The arrival at each SRAM clock pin, which depends on the pin's capacitance in that view, and so the clock
  insertion and skew.
* The static drop and the block's power, since each SRAM is counted at the specification's stated figure.

The GDS holds the three SRAM masters as empty cells, because the kit ships no layout for them. DRC and LVS have
therefore not seen the memories, and the real macros must be merged before the layout can be checked whole.

Open items
----------

* Margins: setup +21.7 ps at SS and hold +4.2 ps at FF (+12.5 ps at SS) in sign-off, hold +4.2 ps at FF in the flat
  timing on a scan-input path inside the selector (``u_selector.root_y[10]`` to ``u_selector.m1_low_q[13]``), and
  the core clock's latest sink 1.9 ps inside the 350 ps limit.
* Capture: only functional use and scan shift are constrained. Capture with ``test_mode`` high and ``scan_en`` low is
  neither constrained nor timed, so the clock rate at which it works is not known.
* Clock slew: the constraints set no transition limit on clock paths, so the flow does not repair clock slew.
  Sign-off's clock slew check passes (28.8 ps against 60 ps at TT).
* The views come from the recorded layout. A new layout needs ``make views-lane final-top`` and then
  ``make handoff``, and the figures in these notes must be read again from its runs.
