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
