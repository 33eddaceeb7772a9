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

At that time the design bench was the top's bench, with the lane's own bench as an extra one. At a release only the
design's bench binds, and by it alone the lane caught 25 of 30 (83.3%), below the 85% bar, so a release run of the
lane would have failed there. Hold at FF is 7.8 ps, so the lane leaves little of the 4 to 6 ps margin that flat
timing at the top can take.

The top's ``levels`` check reads the lane's last run and fails when files of the design have changed since it. After
the RTL change of commit 0a37c4a (top units only), the lane's whole run was repeated on the same lane GDS, before the
top's third run: ``SIGNOFF PASS csi_mac_lane: 27 passed``, with the same figures.

Release run on the lane's own bench
-----------------------------------

The lane's own bench became its design bench, with a workload run that gives the lane's power, and the top's bench
became an extra bench (see the record Lane mutants). The layout, the RTL and the constraints are unchanged, so every
run below reads the lane GDS and netlists of the first pass. The runs were made on commit ``8071f07`` with that
change, in this order:

#. ``signoff run signoff/csi_mac_lane.toml -j 3`` failed on its record alone, since the power and the bench figures
   had moved::

      FAIL  record       13 of 15 items passed, 0 s
              fail measured: 2 recorded figures were not measured: bench_read_latency_cycles, bench_select_cycles
              fail power_mw: 3.2271, recorded as 2.5422 (within 0.0508)
      SIGNOFF FAIL csi_mac_lane (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

#. The same with ``--record`` wrote the lane's rows of ``runs/signoff.csv``: ``SIGNOFF PASS csi_mac_lane: 26
   passed``, with record not applicable. The two bench figures left the file, since they were the top's
   (``bench_row_update_cycles`` stays at 512, now measured at the lane's outputs).

#. A last edit of the bench changed only the random scan input of the workload run. On it we repeated the runs of
   bench, coverage and mutants, the whole run and ``signoff run signoff/csi_mac_lane.toml --release -j 3``. The
   whole run gave ``SIGNOFF PASS csi_mac_lane: 27 passed``, with the record compared, and the release run ended::

      PASS  gatesim      10 of 10 items passed, 278 s
      PASS  mutants      2 of 2 items passed, 359 s
              note: survivor 16 (all): rtl/csi_mac_lane.sv:105: bit 25 of a constant inverted in 'if (rst) begin', in the logic of acc_q (Yosys's $mux, pin B, bit 25 of 40)
      PASS  record       15 of 15 items passed, 0 s
      SIGNOFF PASS csi_mac_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

#. ``--only power,record --record`` then wrote ``power_mw`` from that bench, 3.22707 against 3.22708 before.

.. list-table::
   :header-rows: 1

   * - figure
     - top's bench as design bench
     - lane's own bench as design bench
   * - power at SS
     - 2.54 mW (top workload, lane 0, 187.8 us)
     - 3.23 mW (lane workload, 43.9 us)
   * - IR drop
     - 0.23%
     - 0.23%
   * - mutants by the design bench, all and control
     - 83.3% (25 of 30), 70.0%
     - 96.7% (29 of 30), 100%
   * - lines and branches by the design bench
     - 100%, 100%
     - 100%, 100%
   * - gate simulation
     - 9 runs on both netlists
     - 5 runs on both netlists
   * - release run
     - not run (fails on mutants)
     - SIGNOFF PASS

Setup, hold, clock and area figures are those of the first run, as the layout is the same. The power rises by 27%.
The top's workload fills the channel store as it runs, one user after another, so about half of its row products
take a vector that is still zero, while the lane's workload starts from a full store and keeps the lane busy in 92%
of its cycles. The IR drop stayed at 1.46 mV with the higher power, which we did not look into. The top counts each
lane copy at its own run's power, so the top's power should rise by about 1.4 mW (1.3% of 106.6 mW). The top was not
run on it.

These runs were written to a build folder of their own, not to ``build/signoff/csi_mac_lane``. The top's levels
check reads the lane's run there, so it needs the lane's whole run repeated into that folder on this change.


Runs on the top's signed-off layout
-----------------------------------

In the clean clone that built the top's layout of df375f7 (``top_signoff.rst``, fifth run), the lane was built again
from its RTL with 8 threads; its DEF and netlist equal the earlier build's byte for byte, and its GDS differs only in
the timestamps that the GDS writer puts in. ``make signoff`` there gave ``SIGNOFF PASS csi_mac_lane: 26 passed``
with ``--record`` and then ``27 passed`` with the record compared (commit 6a54d3a), and the release run on the same
commit gave ``SIGNOFF PASS csi_mac_lane: 27 passed``.
