Top, clock tree
===============

The clock tree of ``whistler_csi`` (two lanes, the placement of ``top_placement.rst``) was rebuilt after the stock
tree failed. The new stage passes its hold repair and meets hold at FF, but setup misses by 14 ps at SS, and the tree
is far from the skew and insertion that the specification asks for. Figures are at placement, with clock wires
estimated on M5 and the flow's 15 ps hold margin.

Cause
-----

The stock tree split the clock into a macro tree and a register tree::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 130 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2862 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.
   [INFO CTS-0098] Clock net "core_clk"
   [INFO CTS-0101]  Average sink wire length 343.52 um
   [INFO CTS-0102]  Path depth 4 - 4
   [INFO CTS-0098] Clock net "core_clk_regs"
   [INFO CTS-0102]  Path depth 6 - 7
   [INFO CTS-0036]  inserted 104 delay buffers

The 130 macro sinks were the 21 SRAM clock pins, the two lane clock pins and all 107 clock gates, because the tree
builder treats every sink that is not a flop as a macro. The gates were clustered four at a time over 168 um and
served four levels deep, while the free flops sat six to seven levels deep. The failed run wrote no clock report, but
the misses below point to gated and free flops clocked far apart. A clock-gate enable lost 207 ps of setup (``u_ingest.u_beat_gate.u_icg/ENA``), and scan shift
paths between gated and free flops missed hold by up to 220 ps, which no sane number of buffers can mend. The SRAMs
on the same shallow tree were also clocked well ahead of their flops.

Change
------

``flow/top_cts.tcl``, the top's own clock-tree stage (the lane keeps ``flow/cts.tcl``), does the following:

- The SRAM and lane clock pins are taken off the clock nets before the tree is built.
- The tree is built with ``-no_insertion_delay``, so the clock gates become sinks of the register tree
  (``Clock net "core_clk" has 2969 sinks``, depth 6 to 7).
- Every clock gate then gets a feed buffer of its own from the free tree net whose arrival moves its flops' mean onto
  the free flops' mean. Each SRAM clock pin gets one aimed 25 ps ahead of that mean at SS, and each lane clock pin one
  aimed 109.6 ps ahead, which is the lane's own insertion from its SS view. A feed is picked by the net's arrival plus
  an Elmore term for M5 wire, then measured and picked again for up to three rounds.
- Setup repair follows, then hold repair with a 15 ps margin, with the kit's HB delay cells freed for hold repair only.

The settings are in the CLOCK TREE section of the top's settings. The first run of the new script measured flops
through ``all_registers``, which returned only 107 pins here, so it was stopped after its tree and before repair.
The run below is the second.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - this tree
   * - setup WNS, TNS at SS, before repair
     - -207.1 ps, -28,443 ps
     - -143.6 ps, -4,842 ps
   * - setup WNS, TNS at SS, final
     - -38.0 ps (stopped)
     - -13.7 ps, -14.5 ps
   * - hold WNS, TNS at FF, before repair
     - -219.6 ps, -185,717 ps (9,140 endpoints)
     - -101.1 ps, -47,355 ps (8,422 endpoints)
   * - hold WNS at FF, final
     - -119.8 ps, stopped by RSZ-0060
     - +10.7 ps, TNS 0
   * - hold cells added
     - 17,396
     - 8,105 (HB4xp67, ``Inserted 2929 hold buffers``)
   * - core flops at SS, free only
     - not reported
     - 388 to 486 ps, mean 416 ps
   * - core flop skew in ``report_clock_skew`` (setup)
     - not reported
     - 284 ps
   * - cells, standard-cell area
     - not reported
     - 84,827, 11,634 um2 (10,281 at placement)
   * - stage time on 8 threads
     - 1,500 s, failed
     - 432 s

The only setup miss is the enable of ``u_ingest.u_beat_gate``, whose gate now takes its clock higher up the tree.

A separate session on the saved database (with the platform's clock wire, so about 50 ps later throughout) measured
the balance that the feeds reached. The spread is wide because the feed picking did not settle, as noted below.

.. list-table::
   :header-rows: 1

   * - sinks
     - SS
     - FF
   * - gated flops' mean minus free flops' mean, 109 gates
     - -74 to +102 ps, mean +28 ps
     - -55 to +65 ps, mean +10 ps
   * - SRAM clock lead on the free flops' mean, 21 pins (target 25 ps)
     - -44 to +67 ps
     - -55 to +46 ps
   * - lane flops against the free flops' mean, two lanes
     - +3 and +24 ps
     - +17 and +23 ps
   * - core flops, all
     - 389 to 635 ps
     - 214 to 372 ps

Open points
-----------

- The feed picking did not settle: its three rounds moved 81, 55 and 83 feeds. The arrivals of the tree nets are
  measured once, before 132 feeds load them. After the rounds, ``repair_clock_nets`` buffered one long wire, and
  the free flops' mean fell by about 89 ps. The rounds should measure the nets again each time, move only feeds that are far off, and follow
  ``repair_clock_nets``.
- Skew over the core flops (about 245 ps at SS) and insertion (up to 544 ps in the stage's own session) are far
  from the specification's 40 ps and 350 ps. The SRAM lead and the lanes are not within their targets either. The
  8,105 hold cells are nearly twice the budget of two on each of the 2,274 SRAM inputs, and they were not broken down
  by endpoint.
- The error column of ``4_cts.clock.rpt`` in this run used the free flops' mean from before ``repair_clock_nets``.
  The script now measures it again before writing. That fix has not been run.
- The stage was run by itself on ``3_place.odb``, outside make's stamps, because the RTL has changed since this
  placement and make would have rebuilt from synthesis. Nothing was routed, and sign-off was not run. Whether
  sign-off accepts the HB delay cells was not checked.
