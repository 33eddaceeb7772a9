Lane mutants
============

The lane's own bench, ``csi_mac_lane_tb``, is now the design bench of the lane, so a release judges the lane's
mutants by it. The bench compares ``out_valid``, ``out_acc_i`` and ``out_acc_q`` with its reference in every
cycle, idle cycles included. The top's bench stays in the lane's configuration as an extra bench. It tests both
lanes where they stand in the array and counts for coverage and mutants outside a release.

Before this change the top's bench was the design bench, and by it alone the lane caught 25 of the 30 mutants drawn
over all modules, against 26 needed. A release run of the lane would have failed there.

Workload run
------------

The bench gained a run, ``+test=workload``, whose activity gives the lane's power. It drives the lane as lane 0 of
2, following the Gram tracker and selector sections of the specification:

* 48 row updates back to back, as with the SRS stream saturated. A row of user ``u`` is 32 sums of 16 products,
  ``conj(h_u) h_v`` over the lane's antennas (0 and 2 of each channel word), with the 8 words of ``h_v`` in a random
  order and ``in_clear`` on the first product of each sum.
* A selection of all 8 subbands, up to 16 steps each. Step ``k`` gives every group of two candidates ``k`` products
  ``conj(l_j,s_k) l_j,c``, and a group takes as many cycles as the larger of ``k`` and its eligible candidates.
  Steps are 16 idle cycles apart and subbands 64. Candidates leave at random, as when a residual falls below the
  floor.
* Channel values are Gaussian with an rms of 5,000 and users spread over 6 dB, as in the top's workload case.
  Factor entries are Gaussian with an rms of 3,000. Operands hold their values between products.

The run lasts 35,087 cycles, 32,396 of them with a valid sum at the output. It prints ``FIGURE row_update_cycles``,
the interval at the outputs between the last sums of two rows, which must be 512 for every row.

Run
---

``signoff run signoff/csi_mac_lane.toml --only lock,design,bench,coverage,mutants -j 3`` on commit ``8071f07``
with this change::

   PASS  bench        8 of 8 items passed, 17 s
   PASS  coverage     3 of 3 items passed, 47 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 132 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 16 (all): rtl/csi_mac_lane.sv:105: bit 25 of a constant inverted in 'if (rst) begin', in the logic of acc_q (Yosys's $mux, pin B, bit 25 of 40)
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   figures: bench_row_update_cycles=512
   SIGNOFF PARTIAL csi_mac_lane (not signed off): 5 passed; not run: gatesim, size, ...

The mutants file gives the workload run as the catching run for all 49 mutants that were caught. Fourteen more (7 in
each draw) were proved to change no output and were replaced. The release run on the lane's layout gave the same figures (see
the record Lane sign-off).

.. list-table::
   :header-rows: 1

   * - draw
     - by the top's bench (``325d15c``)
     - by the lane's own bench, now
     - bar
   * - all
     - 25 of 30 (83.3%)
     - 29 of 30 (96.7%)
     - 85%
   * - control
     - 14 of 20 (70.0%)
     - 20 of 20 (100%)
     - 70%

Survivor
--------

Mutant 16 inverts bit 25 of the reset value of ``acc_q``. The specification gives no value to the sums after a
reset, and the first sum after it starts with ``in_clear``, so the bench takes the first value seen after each reset
as it comes. No test drawn from the specification can catch this mutant. It would take a stated reset value for the
sums, which the RTL has (zero) but the plan does not.

A run with --only design,bench,coverage,mutants at the working tree of b213a78, after the top's bench gained its
test-mode reset (see the record Top mutants), gave the same figures: 29 of 30 in the draw over all modules and 20 of
20 in control logic, with mutant 16 the only survivor. The lane's own bench was not changed, and
``--only gatesim`` on it passed 10 of 10 items.

What the top's bench cannot show
--------------------------------

The top uses a lane in one way. Every sum starts with ``in_clear`` on its first product, the products of one sum
arrive in consecutive cycles, and a sum is read once, in the cycle after its last product reaches the accumulator.
``out_valid`` reaches only two assertions, in the tracker and the selector. The mutants below change the lane only
outside that use, so nothing at the top's ports can show them. The lane's own bench catches all of them but 16.

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - change
     - what it alters
   * - 1
     - all
     - ``acc_i[31]`` inverted on the hold path
     - the accumulator in cycles without a product
   * - 7, 31
     - all
     - ``valid_p`` or ``valid_r`` reset to 1
     - ``out_valid`` and one zero product after reset
   * - 16
     - all
     - bit 25 of the ``acc_q`` reset value inverted
     - the accumulator before the first sum
   * - 29, 94, 98
     - all, control
     - ``valid_p`` or ``valid_r`` stuck at 1
     - the accumulator in cycles without a product, ``out_valid``
   * - 99
     - control
     - accumulate enable of ``acc_i`` stuck at 1
     - the accumulator in cycles without a product
   * - 101, 107, 116
     - control
     - ``acc_valid`` next state or output stuck at 1, or reset to 1
     - ``out_valid``

Six random cases of 150 vectors each, with the SRS stream saturated or gapped and reads and result stalls between,
found no sum that resumed after an idle cycle at ``u_lane[0]``. That argument holds for ``LANES`` = 2 and rests on
those runs, not on a proof.
