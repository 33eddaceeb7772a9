Top, clock tree
===============

The top's clock tree was rebuilt on the frozen placement (commit a87c596's RTL, 3:2 die) by two stages,
``flow/top_tree.tcl`` and ``flow/top_cts.tcl``. Figures are from the stages' own sessions on commit 325d15c, at SS
with clock wires estimated on M5 and before routing.

Cause
-----

The first tree of the top (previous record, stock tree builder with hand-placed feeds) had core flops from 389 to
635 ps at SS. A path to the latest flop showed where the time went::

   177.3  177.3 ^ core_clk (in)                      302.9 ps slew, 37.9 fF on the port
    75.5  252.7 ^ clkbuf_0_core_clk/Y
   116.7  561.6 ^ clkbuf_leaf_369_core_clk/A          351.6 ps slew, a leaf wire across the die's edge
    73.7  635.3 ^ clkbuf_leaf_369_core_clk/Y

The port's own driver saw both roots and their wires, and leaf buffers at the south edge sat at the end of long
wires. The feeds for the clock gates, SRAMs and lanes had all been hung on the register tree, which moved every flop
as feeds were added, so the feed picking never settled.

Change
------

- A BUFx16f stands beside each clock pin and drives the roots.
- Clock gates, SRAM and lane clock pins come off the port nets before the tree is built. The register trees and
  every gated subtree are built in one call, with SLVT buffers and clusters of 12 sinks within 30 um, and the gates
  are sized to ICGx4.
- The tree builder cloned one gate (the ingest's beat gate) while it built, and left the clone's 256 flops on one
  net with 430 ps of slew in the first run. Such a clone net now gets a two-level tree of its own.
- Each early pin, and each of 22 leaf buffers whose flops came more than 20 ps after the mean, is fed from the
  register tree net whose arrival, with the wire, comes just before its target. The net is tapped by a buffer of its
  own (six feeds at most), so the tree sees one extra load. The feed buffer and delay cells stand beside the pin.
  Targets and delays are measured and corrected over eight rounds.
- Timing repair follows with the constraints read again, then hold repair with the kit's HB cells freed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - this tree
   * - free flops of ``core_clk`` at SS
     - 388 to 487 ps, mean 416
     - 312 to 369 ps, mean 339
   * - free flops of ``ring_clk`` at SS
     - 244 to 272 ps
     - 166 to 196 ps
   * - all flops at SS
     - 244 to 545 ps
     - 166 to 399 ps
   * - gates within 10 ps of their target
     - not measured (spread -74 to +102 ps)
     - 78 of 110 (20 at +10 to +30, 10 above +30, 2 below -10)
   * - SRAM clock pins, error on the 25 ps lead
     - -44 to +67 ps
     - 1 below -10, 12 at +10 to +30, 8 above +30 (worst +53 ps, ``u_factor[1]``)
   * - lane clock pins, error on the lane's insertion
     - +3 and +24 ps
     - within +-10 and +10 to +30
   * - hold cells added
     - 8,105
     - 1,152
   * - setup, hold after repair
     - -13.7 ps, +10.7 ps
     - +0.1 ps, +14.3 ps
   * - cells, standard-cell area, SLVT share
     - 84,827, 11,634 um2, 0.6%
     - 85,019, 11,784 um2, 2.6%
   * - stage time on 8 threads
     - 432 s
     - 216 s and 377 s

Open points
-----------

- The flop arrivals at SS span 312 to 399 ps in the core domain, so insertion is over the specification's 350 ps
  and the spread is over its 80 ps of skew before routing. The flat timing check measures both on the final layout.
- Ten gates and eight SRAM clock pins stay more than 30 ps late, because no tree net near them comes early enough
  once the tap and feed buffers are counted, and a pin is moved to an earlier source at most three times. The two
  ring-domain gates of the register transfers are late by 54 and 65 ps.
- About 1,700 flop clock pins in the gated subtrees see more than 60 ps of slew at SS with the M5 estimate, where
  the tree builder's upper levels drive spread-out flops directly. The final layout's clock slew is judged by the
  sign-off's clock check.
- The feeds change 20 pins in each of the last rounds without settling further, since a delay chain moves in steps
  of one cell.

Second change: far feeds and poor leaves
----------------------------------------

The third whole sign-off run (layout of aee98ad) found 129.3 ps of clock slew at TT on 151 flop clock pins against
60 ps, and 377 ps of slew at the inputs of two feed buffers against 320 ps. Both came from the tree script:

- The 151 pins sat on 12 leaf nets of the scheduler's gated subtrees (``pending_clk``, ``active_clk``). The tree
  builder's H-tree had put their leaf buffers near the subtree's root, up to 100 um from their flops, and some leaves
  spread 11 to 16 flops over up to 60 x 57 um.
- The feed taps were shared by fanout alone, so the tap beside the port buffer (x 1.8 um) drove seven feeds from
  x 140 to 240 um.

Change (flow of this record's commit):

- A leaf buffer of the builder more than 25 um from the centre of its flops, or whose flops span more than 50 um
  (half perimeter), is replaced by buffers of its size on the same parent net, one at the centre of each part of its
  flops (parts of at most 12 flops within 50 um); the builder's dummy loads on it go. Levels stay as they were, so
  the gates' leads still come from the measured subtrees. 41 leaves were replaced by 88.
- A tap takes a feed only if the feed's pin lies within 60 um of every feed that it drives already; a new tap still
  stands beside its source, and relay buffers stand at most 80 um apart on the way to a distant first feed.

Figures at TT from the tree stage's database with clock wires estimated on M5 (a probe session, before timing
repair), the previous tree against this one:

.. list-table::
   :header-rows: 1

   * - figure
     - tree of aee98ad
     - this tree
   * - flop clock pins over 60 ps
     - 166 of 11,346, worst 168.2 ps
     - 0, worst 37.9 ps
   * - SRAM and lane clock pins over 60 ps
     - 20, worst 78.8 ps
     - 12, worst 78.8 ps
   * - worst slew at another clock input (tap, relay, feed)
     - 371.8 ps at ``clkfeed_early_30/A``
     - 175.8 ps at ``clkfeed_early_134/A``

The SRAM clock pins keep a slew near 79 ps in this estimate where a delay chain ends in its weak buffer
(``BUFx2``) at the pin; the routed layout's figure is the sign-off's. The free flops of ``core_clk`` at SS after
timing repair span 333.2 to 361.0 ps (325.9 to 352.4 before), and all flops reach up to 382.8 ps, so insertion at
SS stays over 350 ps before routing.

Third change: the core clock's latest sinks
-------------------------------------------

On the layout of 7e295ae the own flat-timing check read core clock insertion at SS as 347.6 ps against 350 and skew
as 68.6 ps. OpenSTA on that layout (final netlist and SPEF at SS, the lane's Liberty) gives the same figure for
``u_selector.g_candidate[25].metric_q[11]/CLK`` (early 323.0 ps, late 372.3 ps). Of the 260 sinks over 340 ps, 257
hang under clock gates (59 under ``g_candidate[25]``, 59 under ``g_candidate[24]``, 53 under the ingest's beat gate,
32 under ``g_candidate[22]``), and the free flops span 304 to 339 ps. The path to the latest flop has 11 cells:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - arrival at its end (ps, SS, late)
     - wire
   * - port to root
     - port buffer BUFx16f, repair buffer BUFx12f
     - 90.6
     - 94 and 90 um
   * - root
     - BUFx12, 16 loads
     - 134.7
     - 75 um
   * - tap and two relays
     - three BUFx12, 26 to 31 ps each
     - 238.0
     - 54, 54 and 64 um
   * - feed and gate
     - BUFx8 feed, ICGx4
     - 283.6
     - 1 um
   * - gated subtree
     - three BUFx12 levels
     - 372.3
     - 50, 22 and 63 um

About 100 ps go on the tap and its relays to the far north-east gates. The tree stage estimated a distant feed as one
unbuffered wire, so it misjudged every feed behind relays and left those gates on late sources, and relays every 80 um
cost more per micron than fewer, longer spans. The SRAM clock pins behind a delay chain were driven by the chain's
last ``BUFx2``, which takes about 85 ps at SS at an SRAM clock pin against the 18 ps in the delay table, so the
correction loop swung those pins between too early and 40 ps late; this is why the SRAMs arrived 12 to 17 ps after
their launching flops.

Change (``flow/clock_procs.tcl``, settings of commit df375f7):

- The delay cells stand ahead of the feed buffer, which now drives the pin itself, so every early pin sees a BUFx8.
- A far feed is estimated as spans of at most ``clock_tap_relay`` um with a relay of ``clock_relay_delay`` (30 ps)
  between them, and a tap takes a feed only if the pin lies within ``clock_tap_relay`` um of the tap or its last
  relay.
- ``clock_tap_relay`` 80 to 120 um.

Tree and clock-tree stages run again from the placement of 7e295ae with 4 threads (figures of the clock-tree stage,
wires estimated on M5; insertion and skew over flops, SRAM pins and the lanes, at the midpoint of early and late as
the flat check takes them):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - insertion at SS (late)
     - 357.2 ps (382.8)
     - 341.3 ps (366.7)
   * - skew at SS
     - 70.7 ps
     - 53.1 ps
   * - insertion and skew at FF
     - 244.0 and 51.5 ps
     - 234.3 and 41.9 ps
   * - SRAM lead on their flops' mean at SS
     - -19 to +33 ps
     - +14 to +31 ps
   * - core-domain pins more than 30 ps late
     - 17
     - 0
   * - hold and setup at the stage
     - +14.7 and +1.9 ps
     - +14.1 and +1.4 ps
   * - hold buffers
     - 7,643, 6.60% of the cell area
     - 7,660, 6.61%
   * - SLVT share of cells
     - 2.76%
     - 2.75%
   * - worst SRAM or lane clock-pin slew at TT
     - 78.8 ps, 12 pins over 60
     - 23.8 ps, none over 60
   * - worst other clock-input slew at TT
     - 175.8 ps (a feed input)
     - 126.0 ps (a builder buffer)

The two gates of the ring domain stay 48 and 58 ps late, as before. The routed figures of this tree are those of the
eleventh routing run (``top_routing.rst``) and its sign-off.

Trial: the gap between the lanes closed to the tree
---------------------------------------------------

On the signed-off layout the latest core sink's clock passes three tree levels placed in the 3.9 um gap between the
two lanes (x 103.2 to 107.1 um, y 138.2 to 179.3 um). The tree builder keeps its buffers off the lanes, which are
obstructions to it, and legalization then puts the branch points that fall on a lane into the gap. As a trial, the
tree stage was run again from the signed-off placement (its ``3_place.odb``, byte for byte) with a hard placement
blockage over the gap while the trees are built and the feeds placed, removed before the database is written. The
latest core clock latency at SS, read by ``report_clock_latency`` on each tree-stage database with placement
parasitics and clock wires on M5:

.. list-table::
   :header-rows: 1

   * - stage
     - flow of df375f7 (signed-off layout)
     - gap blocked (trial)
   * - tree: latest core sink, latency
     - ``u_chan_store.rp_data[17]``, 373.9 ps
     - ``u_result_tx.g_record[10].record_q[13]``, 368.9 ps
   * - clock-tree stage (repair and legalization): latest core sink, latency
     - ``u_chan_store.rp_data[17]``, 373.9 ps
     - ``u_scheduler.sel_sigma2[3]``, 372.4 ps
   * - clock-tree stage: hold buffers inserted
     - 7,458
     - 7,715
   * - clock-tree stage: setup, hold
     - +2.7 ps, +12.9 ps
     - -0.1 ps, +13.7 ps

Of the 5 ps gained at the tree stage, 1.5 ps were left once the clock-tree stage had repaired and legalized, for
257 more hold buffers and a setup miss of 0.1 ps at that stage, so the change was not taken further. It is not in
the flow, and routing and flat timing were not run on it. With the gap closed the latest sink moved to registers of
other units, so the gap's detour sets only part of the late end of the tree.

Fourth change: a stronger root on the routed layout
---------------------------------------------------

Routed on wider gcells (``top_routing.rst``, twelfth run), the same selector registers came 2.7 ps later, and core
insertion at SS read 352.3 ps against 350. On that route about 100 ps of every register's clock go on the trunk
from the port to the root: the port buffer, a repair buffer whose net also feeds the 21 feed taps, 85 um of wire to
the root (69.9 ps of slew at its input), and the root itself, a BUFx12 with 8 loads (41.4 ps at SS). A what-if on
the final netlist and parasitics took 8.8 ps off the latest flop with a BUFx16f at the root and 1.3 ps with one in
place of the repair buffer, so the ECO stage now gives the root a BUFx16f before its repair (``eco_clock_resize``).
Its incremental global route weighs layer resistance, so that the trunk and root nets stay on M6 and M7 when they
are routed again. Flat timing on the final layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (eleventh run)
     - twelfth run, root unchanged
     - twelfth run, BUFx16f root (84ac0fe)
   * - core insertion at SS, TT, FF
     - 349.6, 277.3, 238.8 ps
     - 352.3, 278.6, 239.4 ps
     - 348.1, 277.0, 239.6 ps
   * - core skew at SS
     - 60.9 ps
     - 63.5 ps
     - 65.3 ps
   * - hold at FF
     - +4.1 ps
     - +5.4 ps
     - +4.2 ps
   * - hold buffers, share of the cell area
     - 8.31%
     - 8.28%
     - 8.29%
   * - SLVT share of the cells
     - 2.74%
     - 2.74%
     - 2.74%

Only the sinks below the root moved earlier; the SRAMs, gates and leaves fed from the taps did not, which is why
skew rose by 1.8 ps while the latest sink came 4.2 ps sooner. The 1.9 ps left below the limit are still little, and
the trunk's 85 um from the port to the root remain its largest part.
