Own checks, self-tests
======================

The project's own checks cover what the sign-off command does not measure. Each was run once on inputs broken on
purpose, with ``make selftest`` on commit 325d15c (lane final views, the top's clock-tree database and floorplan).
Every broken input failed for the reason it was built to show, and every good input passed.

.. list-table::
   :header-rows: 1

   * - check
     - good input
     - broken inputs, each refused
   * - ``scripts/flat_timing.py``, flat timing, insertion, skew, clock-path slew, macro clock table
     - lane alone, func and shift at SS and FF, with a scratch clock-path limit of 75 ps (41 s)
     - 300 ps clock (negative setup), one net left out of the SPEF, a 20 ps clock-path limit, one leaf net with 300
       times its capacitance (skew), a truncated SPEF, a missing netlist, ``--no-spef``, no ``sta`` on the path, and a
       freed port that the design lacks (added with ``--free``, below)
   * - ``scripts/check_layout.py``, hold-buffer area, SLVT share, utilization, pins, layers
     - lane final database
     - lane cells swapped to SLVT, hold buffers up to 12% of the area, a net rerouted on M6 and one on M1, the lane
       without routing, the top's clock-tree database (no routing), two top pins swapped, one pin moved 48 nm, a
       broken and a missing pin-order record
   * - ``scripts/scan_shift.py``, shift through every chain
     - lane final netlist (345 flops)
     - one flop bypassed (length 344), chain tied low, scan input left open (X at the output in Icarus), chain
       missing from the stitch record, netlist missing
   * - ``scripts/xprop_sim.py``, four-state simulation after reset
     - RTL of the design
     - ``rp_valid`` reset removed in a copy of the read port (5 unknown outputs), a missing RTL file, a run past its
       time-out

Excerpt of the run::

   flat_timing_test: late_leaf: expected FAIL on 'FAIL func SS core_clk skew', ok (13 s)
   layout test: top_swap: fail as expected
   scan_shift selftest: one flop bypassed: exit 1, ok
   xprop_sim selftest: reset removed: exit 1, ok

Not covered by the self-tests:

- The scan self-test runs on the lane's single chain. The top's 16 chains go through the same code, but a broken top
  chain was not tried, since a top simulation takes about 8 minutes.
- The flat timing self-test runs on the lane alone. The join of the top's and the lanes' parasitics at the lane pins
  was judged only by the count of partly annotated nets (none), not against a flat extraction.
- The four-state run applies both resets together and drives idle data inputs to 0, not X.

The checks' first run on the top's final layout (flow of commit 4221bbb) is in ``top_signoff.rst``.

Freed ports
-----------

OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift mode the flat timing
left every register behind a gate untimed, and found no timed path out of either lane. ``--free shift=test_mode``
(given by the Makefile) lifts the case analysis of that port in shift mode, and the gates pass the clock. The first
try of the option ignored a port that the design lacks, which the new self-test case caught: the flat timing
passed with ``--free shift=no_such_port`` on the lane. The session now stops on such a port, and the case fails
as it must. The flat timing self-test, run alone, then passed all 10 cases; the other self-tests were not run again.

Top wires inside a lane
-----------------------

``scripts/check_layout.py`` counts, on the top, every signal or clock wire and via on M1 to M6 inside a lane's
outline, leaving out a net's own wire onto a lane pin (``lane_crossings``, limit 0). On the final layout of commit
7e295ae it failed with 48, all in the 0.54 um strip at each lane's east edge that the lane's abstract left
unobstructed, among them the clock net that shorted a lane VSS strap::

   layout: lane_crossings                         48              0  FAIL
   top nets inside a lane's outline on M1 to M6: 48
     clknet_3_5_0_u_regs.config_copy_clk on routing layer 6 inside u_mac_array.u_lane\[0\] at (103.120, 162.448)

The layout self-test gained a case (commit 9f4fcac): one signal net of the top's clock-tree database wired on M4
across ``u_lane[0]``, which fails ``lane_crossings`` with 1, while the unchanged database passes it. All 12 cases of
``tests/checks/layout_test.sh`` behaved; the other self-tests were not run again for this change.

Floorplan of an ECO's layout
----------------------------

Release 1.2's layout has no floorplan database of its own, so ``scripts/check_layout.py`` takes the starting
utilization from a floorplan named as a third argument (``make check-layout-eco1`` names release 1.1's). With the
lane's floorplan given for the ECO'd top instead, the check failed as it must::

   layout: starting_utilization_pct             64.9      53 +- 1.5  FAIL
   layout: whistler_csi: 1 failed, report in /tmp/badfp

All 12 cases of ``tests/checks/layout_test.sh`` behaved after the change, which keeps the two-argument form.
