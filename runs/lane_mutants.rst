Lane mutants by the top's bench
===============================

At a release the lane's mutants are judged by the top's bench alone, with each mutant placed in ``u_lane[0]`` of the
whole design. By it the lane catches 25 of the 30 mutants drawn over all modules, against 26 needed, and 14 of the 20
in control logic, which just meets the bar. We went through every mutant that only the lane's own bench catches, to
find stimulus or checks for the top's bench that would show it at the ports. None of them can be shown there, so the
bench and the cases are unchanged and the reasons are recorded here.

The run was ``signoff run signoff/csi_mac_lane.toml --only mutants`` on commit ``325d15c``::

   PASS  mutants      2 of 2 items passed, 139 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: survivor 16 (all): rtl/csi_mac_lane.sv:105: bit 25 of a constant inverted in 'if (rst) begin', in the logic of acc_q (Yosys's $mux, pin B, bit 25 of 40)
           note: control: 70.0% by the design's own bench alone, which is what binds at a release

How the top uses a lane
-----------------------

The tracker and the selector use a lane in the same way:

* Every sum starts with ``in_clear`` on its first product. The tracker sets it on the first pass of word 0 of each
  vector, and the selector on the first product of each group.
* The products of one sum arrive in consecutive cycles. The selector issues a group's ``k`` products one a cycle and
  has no stall. In the tracker, each word feeds the lanes for two cycles with 2 lanes, while the fetch can take two
  words a cycle, one from each half, ahead of use up to the queue's credit of 7 words. The read port blocks one pair
  of macros in a cycle, and the ingest blocks all eight only in single cycles, so the queue does not run dry inside a
  vector.
* A sum is read once, in the cycle after its last product reaches the accumulator (the tracker's ``capture`` and the
  selector's tag at ``LANE_LATENCY``). The sum of a lane with no eligible candidate in a group is captured but not
  used.
* ``out_valid`` reaches only two assertions, in the tracker and the selector, which require it on the lanes that are
  read. An extra valid cycle passes both, and nothing at the ports depends on it.

Survivors
---------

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
   * - 7
     - all
     - ``valid_p`` reset to 1
     - ``out_valid`` and one zero product after reset
   * - 16
     - all
     - bit 25 of the ``acc_q`` reset value inverted
     - the accumulator before the first sum
   * - 29
     - all
     - ``valid_p`` stuck at 1
     - the accumulator in cycles without a product, ``out_valid``
   * - 31
     - all
     - ``valid_r`` reset to 1
     - ``out_valid`` and one zero product after reset
   * - 94
     - control
     - ``valid_r`` next state stuck at 1
     - the accumulator in cycles without a product, ``out_valid``
   * - 98
     - control
     - ``valid_r`` stuck at 1 at the input of ``valid_p``
     - the accumulator in cycles without a product, ``out_valid``
   * - 99
     - control
     - accumulate enable of ``acc_i`` stuck at 1
     - the accumulator in cycles without a product
   * - 101
     - control
     - ``acc_valid`` next state stuck at 1
     - ``out_valid``
   * - 107
     - control
     - ``acc_valid`` stuck at 1
     - ``out_valid``
   * - 116
     - control
     - ``acc_valid`` reset to 1
     - ``out_valid``

The reasons follow from the use above:

* Mutants 101, 107 and 116 change only ``out_valid``, which no port depends on.
* Mutants 7 and 31 also give one accumulate after reset, but the operand and product registers are reset, so it
  adds zero.
* Mutants 1, 29, 94, 98 and 99 change the accumulator only in a cycle without a product. They add the held product
  or operands again, or toggle bit 31. Such a cycle falls between sums, never inside one, and the next sum starts
  with ``in_clear``. They would show only if a sum resumed after an idle cycle.
* Mutant 16 changes the accumulator's reset value, which the first sum overwrites through ``in_clear``. The lane's
  own bench misses it too.

Checks
------

We looked for an idle cycle inside a sum with six random cases of 150 vectors each, with the SRS stream saturated or
gapped by up to 60%, one to four reads a vector on subbands that were not being written, result stalls of up to 50%
and selections in between. A copy of the bench with a probe on ``u_lane[0]`` found no cycle in which a sum resumed
after an idle one, in those cases or in the nine committed ones. All eleven survivors passed the six cases on the
mutant build of the run above, while mutants 0, 4 and 12 failed them. Neither the cases nor the probe were
committed, since they catch nothing more and the bench may not reach inside the design.

The argument for the tracker holds for ``LANES`` = 2. With 4 lanes each word feeds the lanes for one cycle, and the
queue has less margin against the read port and the ingest. It rests on that reasoning and the runs above, not on a
proof.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - top's bench alone
     - with the lane's own bench
     - bar
   * - lane
     - all
     - 25 of 30 (83.3%)
     - 29 of 30 (96.7%)
     - 85%
   * - lane
     - control
     - 14 of 20 (70.0%)
     - 20 of 20 (100%)
     - 70%

A release run of the lane still fails on its mutants, since five of the 30 drawn change nothing that the top's ports
can show. Meeting the bar there needs more than a better bench.
