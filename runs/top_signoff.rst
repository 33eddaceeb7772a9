Top sign-off, first whole run
=============================

``signoff run signoff/whistler_csi.toml`` was run whole, in both modes (func and shift) at every corner, on the
top's first GDS: the sixth run of ``top_routing.rst`` (floorplan and placement of commit 7877af4, detailed route
of 5_grt.odb ended after nine passes with 41 violations, final stage on ``5_route.odb``, flow of commit 4221bbb).
The lane's whole run on the same lane GDS gave SIGNOFF PASS just before (27 passed), so the top's ``levels`` check
had a run to read.

The first run, with only the two goal rows pending, ended ``SIGNOFF FAIL`` after about 17 minutes on 14 cores: 20
checks passed; gatesim, equiv, rtl, routing, ir, lvs, slack and electrical failed; goals stood open. Each miss went
into ``signoff/pending`` with its figure, and the run was repeated. Both runs had ``--record``, so the figures are
in ``runs/signoff.csv``. The repeated run took 22 minutes on 12 cores beside a CI run and gave (excerpt, items left
out)::

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        29 of 36 items passed
   OPEN  equiv        5 of 6 items passed
   OPEN  lvs          6 of 7 items passed
   OPEN  rtl          4 of 6 items passed
   OPEN  gatesim      9 of 18 items passed
   OPEN  ir           0 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  routing      3 of 15 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        1 of 3 items passed
   SIGNOFF OPEN whistler_csi (not signed off): 20 passed; open: gatesim, equiv, rtl, routing, ir, lvs, slack,
   electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure and place
   * - slack
     - open
     - setup -31.2 ps at SS (8 of 25,233 endpoints, ingest write-data registers); hold -16.0 ps at FF (33
       endpoints, SRAM write data and input ports), -11.4 ps at SS, -6.1 ps at TT
   * - electrical
     - open
     - slew over 320 ps on 559 pins at SS, worst 4.45 ns at the test enables of the result stream's clock gates:
       ``test_mode`` drives 109 clock-gate test enables with no buffer
   * - routing
     - open
     - the detailed router's 41 violations (8 shorts, end-of-line and spacing on M2 to M4, one V3 cut spacing), all
       within x 134.4 to 137.1 um and y 89.5 to 94.1 um
   * - lvs
     - open
     - 5 shorts, the same spot; metal and vias traced to the cells' pins (the kit has no LVS deck)
   * - ir
     - open
     - VDD 3.96% (25 mV) at the norm SRAM, VSS 2.57% (16.2 mV) near a clock buffer below the lanes, against 2.5%
   * - equiv
     - open
     - the lanes' scan inputs, tied low in the RTL and joined to their chains by the flow
   * - rtl
     - open
     - 1,465 of 11,328 registers not proved equal to the RTL (1,348 differ, most loaded from SRAM read data; 117
       without a partner) and 41 of 2,439 macro inputs; the cause is not traced yet
   * - gatesim
     - open
     - the synthesized netlist from the third random start gives a result beat at core cycle 1 of power-up, in all
       nine tests; the final netlist passes from every start
   * - goals
     - open
     - row update 512 and selection 2,673 cycles against goals set for 4 lanes (see the README)
   * - drc
     - pass
     - the deck ran on 131 of the die's 651 windows; 87,461 markers in 15 rules that stock blocks break too are not
       judged
   * - every other check
     - pass
     - lock, size, placement, bench, grid, design, structure, crossings, coverage, parasitics, corners, power
       (106.5 mW), exceptions, clocks, constrained, sdc, macros, mutants, levels

Causes, as far as they are known:

- Routing and LVS: nets of the read multiplexers of the channel SRAMs meet at the north-west corner of
  ``u_chan[5]``, at the mouth of the channel between ``u_chan[4]`` and ``u_chan[5]`` (``top_routing.rst``, sixth
  run). The ECO stage could not route that spot again (its incremental detailed route counted over a million
  violations on the top).
- Slack: the global route's estimate was 31 ps optimistic for setup and 15 ps for hold. The ECO's flavour swaps met
  setup (+0.3 ps) on their own, but could not be routed for the reason above.
- Electrical: the flow's timing holds ``test_mode`` constant, so its repair never buffers that net.
- IR drop: not studied yet; both worst points lie between the bump rows, one at the norm SRAM on the east edge.
- gatesim: the bench treats the core as blocked only from the third cycle of a reset, so at power-up it reads the
  netlist's random state of the first cycles as a result beat. Whether the bench or the reset path is at fault is not
  settled; the test stays in and fails as it is.
- equiv and rtl: the lanes' scan inputs are a known difference. The other registers and macro inputs are not traced.

Own checks on the final layout
------------------------------

``make -k checks`` on the same layout (the lane's and the top's final netlists and parasitics):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func, SS / TT / FF
     - setup -31.1 ps / +218.1 ps / +288.4 ps; hold -10.2 / -6.1 / -16.0 ps (fail)
   * - flat timing, shift, SS / TT / FF
     - setup over +1,100 ps; hold +32.2 / +17.3 / -4.2 ps (fail at FF, gram SRAM address bit 7)
   * - lane crossings, func
     - every path into and out of both lanes met, worst hold 22.7 ps (lane 1 out, FF)
   * - lane crossings, shift
     - fail: the check found no timed path out of either lane in shift mode; not traced yet
   * - core clock insertion, SS / TT / FF
     - 342.6 / 276.1 / 240.3 ps over 11,716 flops and 21 SRAM clock pins, limit 350 ps (pass)
   * - core clock skew, SS / TT / FF
     - 89.6 ps (fail) / 74.4 / 66.9 ps, limit 80 ps
   * - clock-path slew
     - not judged, since the SDC sets no clock-path transition limit; worst 301.9 ps at SS on 17,703 tree pins
   * - per-macro clock table
     - 46 rows, ``runs/whistler_csi_macro_clock.rst``
   * - hold-buffer area, SLVT share
     - 6.91% (limit 10%), 2.72% of cells (limit 32%), pass
   * - starting utilization, pins, layers
     - 52.9% (53 +- 1.5), no pin fault or change of order, signals on M2 to M7, supplies on M8 and M9, pass
   * - scan shift
     - 16 chains, 12,046 flops, Verilator and Icarus, pass (core chains of 683 to 790 flops, the ring's of 330)
   * - four-state simulation
     - no control output unknown after reset, pass

``make -k checks`` therefore fails, on flat timing (18 failures: the slack, skew and shift-mode lane items above).

Second whole run
----------------

The second whole run (both modes, every corner, ``--record``) read the GDS of the flow of commit ac4f022: the same
detailed route (``5_route.odb``, 41 violations), with the M8 and M9 meshes drawn again by the grid stage
(``top_power_grid.rst``) and the bump points written again from the new straps. Three other changes came with it:

- The bench judged a result beat at core cycle 1 of power-up, which the synthesized netlist showed from the third
  random start. The interface specification (section Resets) resets the logic behind the ports at the fourth edge of
  a reset, and sign-off's gate-level runs start from a random state, so before that edge the outputs show the start
  state. The bench now judges the result stream from that edge on. All nine runs of that netlist from that start
  then passed, and the bench, coverage and mutant checks gave the same figures and the same five survivors as before.
- The configuration holds the two lanes' scan inputs at 0 in the comparison (``[[inserted]]``, which takes an
  instance's pin), since the RTL ties them low and the flow joins them to their chains.
- The causes of the RTL comparison's misses were traced through the netlist's cones (below).

A first run with the old pending rows ended SIGNOFF FAIL only because nothing failed any longer under the rows of
IR drop and the gate-level simulation. With those rows removed the run gave (excerpt, items left out)::

   PASS  equiv        6 of 6 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        29 of 36 items passed
   OPEN  lvs          6 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   OPEN  rtl          4 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  routing      3 of 15 items passed
   SIGNOFF OPEN whistler_csi (not signed off): 23 passed; open: rtl, routing, lvs, slack, electrical, goals; not
   applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
   * - ir
     - VDD 3.96%, VSS 2.57% (open)
     - VDD 2.05%, VSS 2.37% (pass)
   * - gatesim
     - a result beat at power-up from one random start (open)
     - pass
   * - equiv
     - the lanes' scan inputs (open)
     - pass
   * - slack
     - setup -31.2 ps, hold -16.0 ps at FF
     - setup -30.6 ps, hold -15.3 ps at FF (open)
   * - electrical
     - 559 pins over 320 ps at SS
     - 560 pins (open)
   * - rtl
     - 1,465 registers and 41 macro inputs
     - 1,465 registers and 39 macro inputs (open)
   * - routing, lvs
     - 41 violations, 5 shorts
     - the same (open)
   * - drc
     - pass on 131 of 651 windows
     - pass on 131 of 651 windows

The timing moved slightly. The denser M8 mesh, the only change to the layout, adds capacitance to the M7 wires below it.

RTL comparison
--------------

Tracing the cones of ``final.v`` against the RTL found no logic that differs. Every point comes from a register that
synthesis merged, folded or recoded, so the check has no partner to pair it with:

.. list-table::
   :header-rows: 1

   * - points
     - cause
   * - ``u_chan_store.rp_data`` (256)
     - ``pair_hit_d[3]`` and the read port's ``access_last`` are the same flop, and synthesis kept one
   * - ``u_tracker.g_operand`` (1,024), ``trk_lane_a`` (64), ``west_flight_macro``, ``east_flight_macro``
     - the two-entry flight-macro arrays were inferred as memories and folded into one 4-bit word; these registers
       read it through the queue entries' macro field
   * - 39 macro inputs
     - the gram and norm SRAMs' subband address bits are held twice in the RTL (``wb_gram_addr`` and
       ``wb_norm_addr``), and the lanes share one ``sel_lane_a`` word and one ``trk_lane_valid`` bit
   * - 117 registers without a partner
     - merged twins of the noise and rounding registers (73), and the result stream's ``kind`` register recoded
       one-hot by Yosys (44)

The fix is RTL that holds each value once and infers no memory there, and synthesis without FSM recoding (``-nofsm``
or an encoding attribute). Both need a new synthesis and a run from it, so they wait for the next run from
placement. The links from the folded flight-macro word to ``g_operand`` and ``trk_lane_a``, and from the merged
``access_last`` to ``rp_data``, rest on our reading of the cones, since the check's counterexamples carry no names.

Own checks on the second run's layout
-------------------------------------

``make -k checks`` ran on the same layout. In shift mode the earlier flat timing had found no timed path out of
either lane. The path from a lane's last scan flop to the top flop that takes its scan output exists, but that flop
(``u_tracker.g_queue[0].word[94]``) sits behind a clock gate, and OpenSTA passes no clock edge through a gate whose
test enable is held at 1, so every register behind a gate was untimed in shift mode. The flat timing now lifts the
case analysis of ``test_mode`` in shift mode (``--free shift=test_mode`` in the Makefile), and the gates pass the
clock. Its shift-mode hold figures then equal sign-off's.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func, SS / TT / FF
     - setup -30.6 ps / +216.5 ps / +287.5 ps; hold -7.2 / -6.2 / -15.3 ps (fail)
   * - flat timing, shift, SS / TT / FF
     - setup over +1,000 ps; hold -7.7 / -6.2 / -15.3 ps (fail; sign-off: -7.7 / -6.1 / -15.3 ps)
   * - lane crossings, func and shift
     - every path into and out of both lanes met, worst hold 22.4 ps (lane 1 out, FF)
   * - core clock insertion, SS / TT / FF
     - 344.3 / 277.5 / 241.4 ps, limit 350 ps (pass)
   * - core clock skew, SS / TT / FF
     - 91.4 ps (fail) / 76.0 / 68.2 ps, limit 80 ps
   * - clock-path slew
     - not judged, since the SDC sets no clock-path transition limit; worst 306.1 ps at SS on 17,703 tree pins
   * - per-macro clock table
     - ``runs/whistler_csi_macro_clock.rst``, written again
   * - hold-buffer area, SLVT share, utilization, pins, layers
     - 6.91%, 2.72%, 52.9%, no pin fault or change of order, signals on M2 to M7, supplies on M8 and M9 (pass)
   * - scan shift
     - 16 chains, 12,046 flops, Verilator and Icarus (pass)
   * - four-state simulation
     - no control output unknown after reset (pass)

``make -k checks`` fails on flat timing, with 8 failures: the slack and the skew above. A new self-test case (a
freed port that the design lacks) makes the flat timing fail, as it must.

Third whole run: the layout built from the RTL of 0a37c4a
---------------------------------------------------------

The RTL change of commit 0a37c4a (registers held once, two-entry arrays packed, state encodings kept) needed a new
synthesis, and the top was built again with the flow of commit aee98ad (``top_routing.rst``, eighth run): global
routing repairs slew, setup and hold with margins, detailed routing ended after nine passes with 102 violations, and
the grid and final stages ran on that database. Since the RTL had changed, the top's ``levels`` check failed against
the lane's last run, so the lane's whole run was repeated first on its unchanged GDS (SIGNOFF PASS, 27 passed).

The first run on this layout ended ``SIGNOFF FAIL``: the four pending rows of slack and the RTL comparison had
nothing left under them, and ``levels`` failed as above. The rows were removed, the new misses went into
``signoff/pending`` with their figures, and the run was repeated with ``--record`` (24 minutes on 10 jobs, beside the
own checks). It gave (excerpt, notes left out)::

   PASS  equiv        6 of 6 items passed, 100 s
   OPEN  electrical   7 of 13 items passed, 291 s
   PASS  slack        36 of 36 items passed, 293 s
   OPEN  lvs          6 of 7 items passed, 396 s
   PASS  rtl          6 of 6 items passed, 537 s
   OPEN  clocks       14 of 16 items passed, 703 s
   PASS  gatesim      18 of 18 items passed, 774 s
   OPEN  ir           1 of 2 items passed, 832 s
   PASS  mutants      2 of 2 items passed, 1161 s
   OPEN  routing      3 of 20 items passed, 1361 s
   OPEN  drc          3 of 4 items passed, 1416 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 3 items passed, 0 s
   SIGNOFF OPEN whistler_csi (not signed off): 22 passed; open: routing, ir, drc, lvs, clocks, electrical, goals;
   not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure and place
   * - slack
     - pass
     - setup +9.3 ps at SS, hold +9.3 ps (worst corner FF), in both modes; the previous layout missed by 30.6 and
       15.3 ps
   * - rtl
     - pass
     - every register and macro input paired and proved (1,465 and 39 open before the RTL change)
   * - electrical
     - open
     - slew over 320 ps on 11 pins at SS (5 at TT and FF): the inputs of 5 clock feed buffers, worst 377 ps at
       ``clkfeed_early_30`` and ``clkfeed_early_31`` on a tap net that reaches from x 1.8 to 239.6 um, and 6 data
       pins up to 353 ps, most at the channel store's read registers; ``test_mode`` no longer appears (560 pins
       before, worst 4.46 ns)
   * - clocks
     - open
     - clock slew 129.3 ps at TT against 60 ps on 151 of 11,346 clock pins, the worst on leaf nets of the
       scheduler's gated subtrees (``pending_clk``, ``active_clk``) that span up to 60 x 50 um for 10 to 13 sinks
   * - routing
     - open
     - 97 violations (25 shorts): 81 by the north-east corner of ``u_chan[4]``, 16 by the north-west corner of
       ``u_chan[3]``
   * - lvs
     - open
     - 12 shorts, at the same spots
   * - drc
     - open
     - 2 markers of M4.AUX.3 ('M4 may not bend') at (87.73, 91.80) um, among the routing violations; the deck ran
       on 131 of 651 windows
   * - ir
     - open
     - VSS 2.535% (16 mV) at ``u_chan_store.rp_data[74]`` (134.9, 122.0 um) against 2.5%; VDD passes
   * - goals
     - open
     - unchanged: 512 and 2,673 cycles against goals set for 4 lanes

Own checks on the same layout (``make -k checks``):

- Flat timing passes setup (+7.9 ps at SS), hold (+9.3 ps at FF) and every lane crossing in both modes, and fails
  the core clock's insertion (363.3 ps at SS against 350) and skew (90.4 ps at SS against 80; 57.1 at TT, 50.6 at
  FF). The clock slew is reported but not judged, since the SDC sets no clock-path transition limit (worst 377.0 ps
  at ``clkfeed_early_30/A``). The per-macro clock table is ``whistler_csi_macro_clock.rst``.
- The layout check passes hold-buffer area (8.95%), SLVT share (2.57%), starting utilization (52.9%) and layers,
  and fails the pin positions: 571 south pins lie 48 to 256 nm off the pin-order record, on their recorded layers
  and sides. The floorplan computes the die from the synthesized area, and the new synthesis made it 305.964 um
  wide against the frozen 305.748 um.
- Scan shift passes through all 16 chains (12,036 flops; 330 in the ring domain's chain, 622 to 794 in the
  others), and the four-state simulation passes.

Fourth whole run: the layout of 7e295ae
---------------------------------------

The top was built again from the floorplan with the flow of commit 7e295ae (``top_routing.rst``, tenth run): the
frozen outline as a fixed core, the clock tree's poor leaves mended and its feed taps grouped by distance with
relays (``top_clock_tree.rst``), every channel mouth spread at global routing, and detailed routing ended after eight
passes with 25 violations. The RTL and the lane's GDS are those of the third run, so the lane's last whole run
(SIGNOFF PASS) still stands for the ``levels`` check.

The first run on this layout (19 minutes on the default jobs, beside the own checks and a CI run) ended
``SIGNOFF FAIL`` with 23 checks passed: the pending rows of slew, clock slew, VSS drop and M4.AUX.3 had nothing left
under them. Those four rows were removed, the routing and LVS rows were given the new figures, and the run was
repeated with ``--record`` (42 minutes on 6 jobs, beside a routing run that swapped; the record check is not
applicable in a recording run). It gave (excerpt, notes left out)::

   PASS  rtl          6 of 6 items passed, 402 s
   PASS  electrical   13 of 13 items passed, 470 s
   PASS  slack        36 of 36 items passed, 472 s
   OPEN  lvs          6 of 7 items passed, 588 s
   PASS  clocks       16 of 16 items passed, 1188 s
   PASS  ir           2 of 2 items passed, 1336 s
   PASS  gatesim      18 of 18 items passed, 1473 s
   OPEN  routing      3 of 14 items passed, 2095 s
   PASS  mutants      2 of 2 items passed, 2481 s
   PASS  drc          3 of 3 items passed, 2484 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 3 items passed, 0 s
   SIGNOFF OPEN whistler_csi (not signed off): 26 passed; open: routing, lvs, goals; not applicable: frozen,
   antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure and place
   * - slack
     - pass
     - setup +22.7 ps at SS, hold +8.9 ps at FF, in both modes (+9.3 and +9.3 ps on the third run's layout)
   * - electrical
     - pass
     - no pin over 320 ps at any corner (11 at SS on the third run's layout)
   * - clocks
     - pass
     - clock slew 32.5 ps against 60 ps at TT (129.3 ps on 151 pins before), skew 57.5 ps
   * - ir
     - pass
     - 2.21% (13.9 mV) against 2.5% (VSS 2.535% before)
   * - drc
     - pass
     - the two M4.AUX.3 markers are gone with the routing spot
   * - routing
     - open
     - 25 violations: 23 end-of-line, spacing, cut-spacing and short misses on M2 to M4 and V3 at the north mouths
       of the channels between ``u_chan[2]`` and ``u_chan[3]`` (x 88.0 um) and between ``u_chan[4]`` and
       ``u_chan[5]`` (x 124.0 to 136.8 um), y 89.6 to 95.0 um; 2 at one short on M6 at (153.67, 156.56) um, where a
       mended clock leaf net of the scheduler's ``active_clk`` crosses lane ``u_lane[1]`` and meets its VSS strap
   * - lvs
     - open
     - 3 shorts, those of the routing violations (12 before)
   * - goals
     - open
     - unchanged: 512 and 2,673 cycles against goals set for 4 lanes
   * - power
     - pass
     - 106.6 mW on the workload

Own checks on the same layout (``make -k checks``, all passed):

- Flat timing passes setup (+22.7 ps at SS), hold (+8.2 ps at FF in func, +6.4 ps in shift) and every lane
  crossing in both modes, and the core clock's insertion (347.6 ps at SS, 273.9 at TT, 234.0 at FF, against 350)
  and skew (68.6, 52.7 and 45.8 ps against 80). The clock slew is reported but not judged, since the SDC sets no
  clock-path transition limit (worst 160.3 ps at SS, at the output of ``clkpad_early_31_0``, a delay chain's last
  buffer at an SRAM clock pin). The per-macro clock table is ``whistler_csi_macro_clock.rst``.
- The layout check passes hold-buffer area (8.51%), SLVT share (2.74%), starting utilization (53.0% of a
  61,313 um2 core), pin faults, the pin order (no pin changed against the record) and layers.
- Scan shift passes through all 16 chains (12,036 flops; 330 in the ring domain's chain, 610 to 795 in the
  others), and the four-state simulation passes.

Fifth whole run: SIGNOFF PASS
-----------------------------

The layout of the eleventh routing run (``top_routing.rst``; flow of commits db5cbf4 to df375f7) was built from a
clean clone with an empty ``build/`` by ``make views-lane final-top``, and ``make signoff SIGNOFF_ARGS=--record``
then ran on it (commit 8a185bb; no stage was built again). The lane's whole run gave ``SIGNOFF PASS csi_mac_lane:
26 passed`` on the same lane GDS as before (its DEF and netlist equal the earlier build's byte for byte). The top's
run passed every check but two, which failed only because their pending rows now had nothing under them::

   FAIL  lvs          7 of 8 items passed, 430 s
           fail pending/shorts: nothing fails under the pending row whistler_csi:lvs:shorts: remove the row
   FAIL  routing      5 of 6 items passed, 842 s
           fail pending/*: nothing fails under the pending row whistler_csi:routing:*: remove the row
   SIGNOFF FAIL whistler_csi (not signed off): 27 passed; failed: routing, lvs; not applicable: frozen, antenna,
   rebuilt, faults, record

The run wrote its figures to ``runs/signoff.csv``. Both rows were removed (commit 6a54d3a), and the top's run,
repeated on the same layout without ``--record`` (about 17 minutes beside the own checks and the hand-off target),
ended (excerpt)::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          8 of 8 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS whistler_csi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - fourth run (layout of 7e295ae)
     - fifth run (layout of df375f7)
   * - setup at SS
     - +22.7 ps
     - +26.0 ps
   * - hold, worst corner
     - +8.9 ps (FF)
     - +5.9 ps (SS; +7.7 at FF, +10.0 at TT)
   * - router violations, LVS shorts
     - 25, 3
     - 0, 0
   * - clock slew at TT
     - 32.5 ps
     - 28.3 ps
   * - clock skew (sign-off's, own registers)
     - 57.5 ps
     - 62.2 ps
   * - IR drop
     - 2.21%
     - 2.11% (13.3 mV)
   * - power on the workload
     - 106.6 mW
     - 108.2 mW (each lane 3.23 mW from its own bench)
   * - placed cells, cell area
     - 88,986, 12,085 um2
     - 88,729, 12,055 um2
   * - wire length
     - 924,617 um
     - 941,956 um
   * - verdict
     - SIGNOFF OPEN (routing, LVS, goals pending)
     - SIGNOFF PASS

Own checks on the same layout (``make -k checks`` within ``make signoff``, all passed):

- Flat timing passes setup (+25.9 ps at SS), hold (+4.1 ps at FF and +5.6 ps at SS in func, +4.1 ps in shift) and
  every lane crossing in both modes. Core clock insertion is 349.6 ps at SS (277.3 at TT, 238.8 at FF) against 350,
  with 0.4 ps to spare, at ``u_selector.m1_high_q[25]``; skew is 60.9 ps at SS (52.2 at TT, 52.8 at FF) against 80.
  Of the 166 sinks over 340 ps at SS, most are registers of the selector (``g_sum``, ``m1_high_q``, ``root_y``,
  ``n1_num_q``) and the read port's data (``u_chan_store.rp_data``); the tree change's estimate of about 332 ps did
  not hold on this floorplan. The latest sink is a free flop at (48, 190) um. Its clock runs from the port buffer on
  the west edge through a repair buffer to the root at (154, 105) um, then through five BUFx12 levels, three of them
  in the 4 um gap between the two lanes (x 104.4 um, y 140 to 175 um, up, down and up again), to a leaf at (53, 186)
  um. The raised lanes now cover the place of the tree's branch points, which is the likeliest cause; it was read
  from the database's clock nets, not timed stage by stage.
- The layout check passes hold-buffer area (8.31%), SLVT share (2.74%), starting utilization (53.0%), pin faults,
  the pin order (no pin changed), layers, and ``lane_crossings`` (0).
- Scan shift passes through all 16 chains (12,036 flops), and the four-state simulation passes.

Because the first top run failed on the stale rows, ``make signoff`` itself ended with an error. It was run once
more in the same clone at commit 6a54d3a, with nothing pending and nothing to build again (every stage's inputs
were unchanged, so make rebuilt no stage), beside a release run of the top and a CI run (load about 22 on 15
cores). It ended with exit status 0::

   SIGNOFF PASS csi_mac_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS whistler_csi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing: PASS, 0 failures, reports in build/checks/timing
   layout: csi_mac_lane: all passed, report in build/checks/layout_csi_mac_lane
   layout: whistler_csi: all passed, report in build/checks/layout_whistler_csi
   scan_shift: PASS 16 chains, 12036 flops, verilator and icarus
   xprop_sim: PASS no control output unknown after reset

The lane's run now compared its record (27 passed, against 26 with ``--record``). The own checks' figures equal
those above.

Release runs
------------

``signoff run signoff/whistler_csi.toml --release`` (own ``--out``, 6 jobs), on the same layout and commit, beside
the ``make signoff`` above, ended::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS whistler_csi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's release run on the same commit (own ``--out``, 8 jobs) ended ``SIGNOFF PASS csi_mac_lane: 27 passed``
(setup +181.6 ps, hold +7.8 ps, power 3.23 mW). Not run yet: ``make signoff`` and ``make handoff`` from
a clean checkout of the commit that names release 1.0, and the comparison of their figures with the README's table.

Sixth whole run: the twelfth routing run's layout
-------------------------------------------------

The top's detailed routing now runs on gcells twice as wide, and the ECO stage gives the core clock's root a
BUFx16f (``top_routing.rst``, twelfth run). ``make signoff SIGNOFF_ARGS=--record`` at 84ac0fe ran on a copy of
the release 1.0 build: the stamps of every stage up to the global route were unchanged, so those stages were not
run again. The lane's placement and the top's global placement ran, since the commits after 1.0 changed their
scripts, and gave the same databases (the stamps of the stages after them, which hash their content, did not move);
the lane's final stage wrote its GDS again without timestamps; and the top's route, ECO, grid and final stages were
built. Both whole runs passed::

   SIGNOFF PASS csi_mac_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS whistler_csi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote its figures to ``runs/signoff.csv``. The top's run, repeated on the same layout without ``--record``
beside ``make handoff``, compared them and passed::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS whistler_csi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - fifth run (layout of df375f7)
     - sixth run (layout of 84ac0fe)
   * - setup at SS
     - +26.0 ps
     - +21.7 ps
   * - hold, worst corner
     - +5.9 ps (SS; +7.7 at FF, +10.0 at TT)
     - +4.2 ps (FF; +12.5 at SS, +12.8 at TT)
   * - router violations, LVS shorts
     - 0, 0
     - 0, 0
   * - clock slew at TT
     - 28.3 ps
     - 28.8 ps
   * - clock skew (sign-off's, own registers)
     - 62.2 ps
     - 61.8 ps
   * - IR drop
     - 2.11% (13.3 mV)
     - 2.06% (13.0 mV)
   * - power on the workload
     - 108.2 mW
     - 108.2 mW
   * - placed cells, cell area
     - 88,729, 12,055 um2
     - 88,692, 12,053 um2
   * - wire length
     - 941,956 um
     - 941,553 um
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

Own checks on the same layout (``make -k checks`` within ``make signoff``, all passed):

- Flat timing passes setup (+21.2 ps at SS), hold (+4.2 ps at FF in both modes, +12.1 ps at SS) and every lane
  crossing in both modes. Core clock insertion is 348.1 ps at SS (277.0 at TT, 239.6 at FF) against 350, and skew
  65.3 ps at SS (55.6 at TT, 51.4 at FF) against 80. The worst hold path runs from ``u_selector.root_y[10]``, whose
  leaf is fed early from a feed tap on the trunk, to the scan input of ``u_selector.m1_low_q[13]`` below the root.
- Layout: hold buffers 8.29% of the cell area, SLVT 2.74% of the cells, no pin moved, no top wire inside a lane on
  M1 to M6.
- Scan shift passes on 16 chains and 12,036 flops; the four-state simulation passes.

``make handoff`` then wrote every view of this layout, passed its checks of the LEF, the GDS and the three Liberty
views, found the pin order equal to the record, passed the flat timing of the delivered netlists, and wrote the
per-macro clock table ``whistler_csi_macro_clock.rst`` again. CI passed on 84ac0fe beside these runs
(``ci: 10 passed, 0 failed, 1541 s in steps, 1192 s wall``).

Seventh whole run: clean checkout of 92fa8a0
--------------------------------------------

The sixth run's layout was built again from a clean clone of commit 92fa8a0 into an empty folder, with an empty
``build/`` and an empty HOME, beside the lock folder. ``make signoff`` (2026-12-26 21:48 to 2026-12-27 00:54 UTC,
3 h 06 min) built both levels from RTL to GDS on the thread counts of their settings, with the ECO stage, ran both
whole sign-off runs and then ``make checks``, and ended with exit status 0::

   SIGNOFF PASS csi_mac_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_row_update_cycles=512 bench_read_latency_cycles=3 bench_select_cycles=2673 synth_cells=74793 die_area_um2=62409 core_area_um2=61313 cell_area_um2=12053 wire_length_um=9.4155e+05 power_mw=108.23 period_ns=1.25 setup_slack_ns=0.021744 hold_slack_ns=0.004196 timed_endpoints=51250 exceptions=16 excepted_endpoints=608 max_delays_ns=1.25
   SIGNOFF PASS whistler_csi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing: PASS, 0 failures, reports in build/checks/timing
   layout: csi_mac_lane: all passed, report in build/checks/layout_csi_mac_lane
   layout: whistler_csi: all passed, report in build/checks/layout_whistler_csi
   scan_shift: PASS 16 chains, 12036 flops, verilator and icarus
   xprop_sim: PASS no control output unknown after reset

With the lock folder in place, the check ``lock`` ran at both levels and passed, and both runs compared their
figures with ``runs/signoff.csv`` (``record``: 15 of 15 on the lane, 18 of 18 on the top).

Every database of the top from the floorplan to the final stage (``2_floorplan.odb`` to ``6_final.odb``, the
ECO's ``5_1_eco.odb`` included), its synthesis netlist, final netlist, DEF and GDS, and the lane's final database,
GDS, LEF and Liberty views equal those of the sixth run's build byte for byte. Of the figures in both levels'
sign-off reports, all are equal to the sixth run's but the RTL simulation's wall time (12.1 s against 8.8 s on the
top, 0.22 s against 0.16 s on the lane). The own checks' reports are equal apart from folder names. The figures of
the sixth run, and of the README's table, therefore stand for this run:

- Setup +21.7 ps at SS, hold +4.2 ps at FF (+12.5 ps at SS, +12.8 ps at TT), clock slew 28.8 ps at TT, IR drop
  2.06%, power 108.2 mW on the workload, 12,053 um2 of cells, 941,553 um of wire; the lane +181.6 ps of setup.
- Flat timing: core clock insertion 348.1 ps at SS (277.0 at TT, 239.6 at FF), skew 65.3 ps at SS (55.6, 51.4);
  the worst hold path is still ``u_selector.root_y[10]`` to the scan input of ``u_selector.m1_low_q[13]``, +4.2 ps
  at FF in both modes.
- Layout: hold buffers 8.29% of the cell area, SLVT 2.74% of the cells, starting utilization 53.0%, no pin moved,
  no top wire inside a lane.
- Mutants 28 of 30 and 18 of 20 at the top, 29 of 30 and 20 of 20 at the lane; coverage 99.71% of lines and
  99.65% of branches.

On the same build, with the lock folder beside the clone, ``signoff run signoff/csi_mac_lane.toml --release -j 2``
(00:44 to 00:52 UTC) and ``signoff run signoff/whistler_csi.toml --release -j 4`` (00:44 to 01:38 UTC, beside the
own checks and ``make handoff``), each with its own ``--out``, ended::

   PASS  mutants      2 of 2 items passed, 630 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS csi_mac_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

   PASS  mutants      2 of 2 items passed, 3106 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS whistler_csi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's mutants were 29 of 30 (20 of 20 in control logic) by its own bench, and the top's 28 of 30 (18 of 20),
with the same survivors as before (lane 16; top 2, 20, 97 and 105).

``make handoff`` (00:54 to 01:10 UTC) then wrote every view and passed its checks. Every view equals the sixth run's
but the SPEF files, whose date line differs, and the manifest, which names the commit. The per-macro clock table
equals the committed ``whistler_csi_macro_clock.rst``.

Stage times and peak memory of this build are in the run table's record (``README.rst``).
