Release 1.2 ECO: selection number
=================================

Release 1.2 adds the selection number to bits ``[117:102]`` of every summary beat (interface specification, section
Result stream). The change is made as an ECO on release 1.1's final database (``build/flow/whistler_csi/6_final.odb``
as ``make final-top`` builds it from the clean build of 92fa8a0), by ``make eco-top-eco1`` and ``make final-top-eco1``
(``flow/eco1.mk``, ``flow/eco1_stage.py``, settings in ``flow/settings/whistler_csi_eco1.tcl``). Its layout is signed
off by its own configuration, ``whistler_csi-eco1``.

.. image:: whistler_csi_eco1.png

The picture (``make build/flow/whistler_csi_eco1/6_final.eco1.png``) draws the ECO's 177 new cells in black and the
882 nets it routed again in blue over the unit picture of its layout. The cells sit in the result stream's area
north-east of the Gram SRAMs. The blue lines that run south over the Gram SRAMs are 69 of their read-data nets,
whose loads stand beside new cells.

Change
------

The RTL change is ``eco/eco1/rtl.patch``: a unit ``csi_selection_number`` in ``csi_result_tx`` with a 16-bit counter
of the registered ``select_done`` and a field, the count plus ``select_done``, that is ORed into the summary beat's
value while the next beat loaded is a summary. That condition is decoded from the result stream's state registers
alone, so no new logic depends on ``res_ready``.

The netlist change is derived from the patched RTL in three steps:

#. The patched RTL is synthesized whole with the flow's synthesis script (``build/flow/whistler_csi_eco1/1_synth.v``,
   the netlist that sign-off's ``equiv`` compares the layout with), and the new unit alone with the same script
   (132 cells, 16 of them flops).
#. The stage reads the unit's netlist and creates its cells under ``u_result_tx.u_number``. Every flop takes the
   name that the whole synthesis gives it, and the stage stops if one is missing there. The unit's inputs are found
   by query: each of the 28 result stream register bits that the unit reads through an inverter already on its
   ``QN`` (15) or a new one (13),
   and the core reset as the buffered net whose cone is only the last synchronizer stage, ``test_mode`` and
   ``core_rst_n`` and whose value, evaluated from the kit's Liberty functions over all eight input combinations, is
   the reset (4 such nets, ``net9491`` nearest the result stream).
#. Each field bit joins the input cone of ``data_high[38+i]`` at the last gate ahead of the register, at a product
   term that ``res_ready`` does not reach (239 nets are reached from it). Eleven bits end in an ``OR3`` and get an
   ``OR2`` on an early input; five end in an ``AO221`` whose ``C`` input is late and get an ``AO21`` on the early
   ``A1*A2`` pair.

The new flops are ``SDFHx1`` scan flops, two on each of eight ungated ``core_clk`` leaves of the result stream's state
registers (``clknet_leaf_175`` to ``180``, ``190`` and ``213``, 12 sinks each before), and join chain 12 just ahead of
``u_result_tx.state[1]``, so that chain grows from 777 to 793 flops. Sixteen delay cells (8 ``HB1``, 7 ``HB2``, one
``HB3``) hold the new scan inputs above 15 ps of hold slack on estimated wires. No released cell is resized or moved.

Placement and routing
---------------------

New cells start at the mean of the cells they connect to and are legalized with every released cell locked. Fill
is lifted only around the new cells and put back wherever no new cell landed: of 28,367 fill cells lifted, 28,164
went back at their names and places, and 208 new ones fill the 121 gaps that the new cells left. The stage then takes
up the wires of every net whose pins changed (235) and of the small nets of the cells beside new cells (647), and
routes incrementally. Detailed routing converged to 0 violations with no DRT-1231 stop, in one run of the stage
(1,824 s in all on 8 threads, 26.5 GB at its peak).

Release 1.1's ECO stage removes and refills the fill of the whole die before its route, and in both of its clean
builds its first run stopped on DRT-1231 in the first pass of detailed routing, at a pin of a net that it had not
taken up (net2016, a scan enable). This stage replaces fill only under new cells and takes up the small nets beside
them, and it did not stop. A trial of the stage with the second measure switched off (``eco1_neighbour`` at -1, so
that only the 235 changed nets were routed again) ran its first pass through without DRT-1231, with 438 violations
after it against 1,530 with the neighbours taken up; the trial was stopped in its second pass to free the machine.
So the local fill replacement alone removed the stop, which points at the whole-die refill as its cause. A likely
mechanism, not traced in the router, is that a refill changes the fill beside cells whose nets keep their wires, and
with it the access of those pins. The neighbour rip-up is
kept, since it costs one pass, and the rerun on DRT-1231 stays in the stage as the fallback.

What failed on the way
----------------------

- First version of the counter: it counted the handshake itself, taken from the ``D`` net of ``select_done``. On
  estimated wires ``count[13]`` missed setup by 61 ps, since that net is late on the ``res_ready`` path and lies
  about 85 um from the result stream's registers. The counter now counts the registered ``select_done``, and the
  field adds it, which gives the same numbers.
- ``repair_timing`` with every released cell and net dont-touch stopped on ODB-0372 when it tried to move a new cell's
  pin off a released net. The stage repairs hold with delay cells on the new scan and data inputs instead.
- ``filler_placement`` after legalization filled the lifted area from the placer's picture of the rows taken before
  the lifted fill went back, and overlapped it. The stage fills the gaps itself, and checks that no two cells overlap
  and no site is left empty in the lifted rows.
- New cells named like their output nets (``join_N``) made the netlist unreadable for Yosys and left 27 nets without
  parasitics in sign-off. Nets now have names of their own.
- The first complete layout rerouted every small neighbour net, some of them on the ``res_ready`` paths, and the
  stage's own report read ``data_high[58]`` at -1.7 ps (16.0 in release 1.1). Nets that ``res_ready`` reaches or
  whose driver has under 100 ps of setup slack are now left as routed (93 of them).

Timing and clock
----------------

Flat timing (``make check-timing-eco1`` against ``make check-timing``, both levels, extracted wires):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, worst
     - +21.2 ps, ``res_ready`` to ``data_high[48]``
     - +15.2 ps, same path
   * - hold at FF, worst
     - +4.2 ps
     - +4.2 ps, same path
   * - hold at SS
     - +12.1 ps
     - +13.9 ps
   * - core insertion at SS (latest sink)
     - 348.07 ps, ``u_selector.m1_high_q[25]``
     - 348.12 ps, same sink
   * - core insertion at FF
     - 239.58 ps
     - 239.62 ps
   * - core skew at SS
     - 65.3 ps
     - 65.0 ps
   * - latest sink of the new flops' leaves at SS
     - 326.5 ps (``clknet_leaf_177``)
     - 331.0 ps (``clknet_leaf_178``, a new flop)

Each chosen leaf's latest sink came 1.8 to 6.1 ps later at SS with its two new sinks, and the block's latest sink,
which is on no leaf that the ECO touched, 0.05 ps later. The ``res_ready`` path to ``data_high[48]`` keeps every cell,
and its data arrival at SS went from 1,438.3 to 1,444.3 ps::

   cell            release 1.1 (delay, arrival ps)   release 1.2
   _100286_/Y      34.5  1148.1                      36.5  1151.7
   _100300_/Y      61.1  1210.0                      61.8  1214.6
   place8637/Y     63.5  1274.4                      63.6  1278.9
   _100992_/Y      93.2  1369.0                      94.5  1374.8
   _100993_/Y      58.4  1434.6                      58.5  1440.6
   data_high[48]/D       1438.3                            1444.3

None of its nets was routed again by the stage, but the detailed router moved wires around it while it cleared
the new nets' violations, and the wire loads of its gates rose (``_100286_`` from 3.7 to 4.2 fF). The 6 ps are a
loss to the ECO's routing, not to its logic.

Frozen check and goals
----------------------

``signoff run signoff/whistler_csi_eco1.toml`` compares the final layout with release 1.1's final database:
placement, pins, pin order, outline and clock tree are kept, with the 16 new sinks as the only allowed clock tree
changes. The goals were set from the ECO's estimate before its first run. Fill cells are not counted as cells,
and the command counts 741 nets rerouted, where the stage took up the wires of 647 neighbour nets and 235
changed nets, the new ones among them.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - cells added
     - at most 900
     - 177
   * - cells removed
     - at most 300
     - 0
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 1,500
     - 741

Not run
-------

- The trial with only the local fill replacement ran its first pass only (see above). The stage with only the
  neighbour rip-up and a whole-die refill was not run.
- A gate-level simulation of the release 1.2 bench outside sign-off's own ``gatesim``.
