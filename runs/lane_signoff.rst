Lane sign-off
=============

``signoff run signoff/csi_mac_lane.toml`` was run whole on the lane of ``lane_first_pass.rst`` (the lane's RTL is
unchanged since the first commit), on the configuration of commit ``fad9a4a`` with the lane's ``record`` row taken
off the pending list. A first run with ``--record`` wrote ``runs/signoff.csv`` (the command's own format) and failed
only on that stale pending row. The second run gave::

   PASS  mutants      2 of 2 items passed, 635 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS csi_mac_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +181.6 / +284.0 / +334.4 ps
   * - hold slack, func, SS / TT / FF
     - +32.0 / +15.3 / +7.8 ps
   * - clock latency, skew
     - 128.5 ps, 9.5 ps
   * - power (top workload, lane 0)
     - 2.54 mW
   * - IR drop
     - 0.23% against 0.5%
   * - utilization
     - 66.5%
   * - mutants, all and control
     - 96.7% (29 of 30), 100%, with the lane's own bench

The lane's mutants count its own bench as an extra bench. At a release only the design's bench binds, and by it
alone the lane catches 25 of 30 (83.3%), below the 85% bar, so a release run of the lane would fail there. Hold at FF
is 7.8 ps, so the lane leaves little of the 4 to 6 ps margin that flat timing at the top can take.

The top's ``levels`` check reads the lane's last run and fails when files of the design have changed since it. After
the RTL change of commit 0a37c4a (top units only), the lane's whole run was repeated on the same lane GDS, before the
top's third run: ``SIGNOFF PASS csi_mac_lane: 27 passed``, with the same figures.
