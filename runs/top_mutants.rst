Top mutants
===========

The mutant check of the signed-off top left five survivors, two in the draw over all modules and three in control
logic. We read each against the interface specification and the specification, and gave the bench a test where the
ports can show the change. One survivor is now caught. The other four change nothing that the specifications give
at the ports, so no test can catch them without checking behaviour they leave open.

Runs
----

The figures below come from two runs with --only design,bench,coverage,mutants at the working tree of b213a78,
each with ``-j 4``, the first before this change and the second with it. The second gave::

   PASS  bench        13 of 13 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 43 s
   PASS  mutants      2 of 2 items passed, 256 s
           note: survivor 2 (all): rtl/csi_argmax.sv:58: bit 0 of a constant inverted in 'valid_1 <= 1'b0;', in the logic of u_selector.u_argmax.valid_1
           note: survivor 20 (all): rtl/csi_selector.sv:1277: u_selector.macro_ren[3] stuck at 1
           note: survivor 97 (control): rtl/csi_mac_lane.sv:114: u_mac_array.u_lane[1].valid_s stuck at 1 as the condition of 'end else if (valid_s) begin', in the logic of u_mac_array.u_lane[1].acc_i
           note: survivor 105 (control): rtl/csi_selector.sv:1238: u_selector.u1_init stuck at 1

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - bar
   * - mutants, all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 85%
   * - mutants, control
     - 17 of 20 (85.0%)
     - 18 of 20 (90.0%)
     - 70%
   * - branch coverage
     - 566 of 570
     - 568 of 570
     - 90%
   * - ``test=reset`` run
     - 350 us simulated
     - 356 us simulated
     -

The nine runs took 7.6 s and 7.3 s of wall time in the two runs, on a machine shared with other jobs, so the
difference is noise. A run with ``--only gatesim -j 4`` at the same working tree passed 18 of 18 items: every run of
the new bench passes on the synthesized and the final netlist from three random starts and from all ones.

To see what each survivor changes, we built the mutated bench of b213a78 once more with a monitor that prints every
output of both clock domains at every edge, and compared its nine runs with each survivor on and off. The traces of
mutants 2, 97, 103 and 105 were identical in all nine runs. Mutant 20 differed only in ``res_data`` while
``res_valid`` was low. Neither this monitor nor the probe named below is part of the bench.

Caught: mutant 103
------------------

``block`` of the core's reset synchronizer is held high whenever ``test_mode`` is high, so in test mode
``srs_ready``, ``rd_req_ready`` and ``res_valid`` stay low even with ``core_rst_n`` high. The bench tied
``test_mode`` low, which also left the test-mode arms of ``csi_reset_sync`` uncovered.

The specification says that ``test_mode`` takes the reset pins straight to the logic. A core reset in test mode is
therefore still a core reset, with the sweep after it, and the ready outputs must rise when the sweep ends. The
reset case now ends with the section "reset core in test mode". Once the block is quiet, ``test_mode`` rises, the
core reset pin is held low for 8 cycles, and the bench waits 400 cycles. Its existing rule that both readies rise
within 64 cycles of the sweep's end judges them. The sweep starts at the release edge in test mode, 3 cycles sooner
than through the synchronizer, and the bench's windows still hold. No traffic is offered in test mode, since every
clock gate is held open there and functional use holds ``test_mode`` low. ``test_mode`` then falls, a functional
core reset follows, and a read, a selection and the status registers are checked. With the mutant on the run
fails::

   MISMATCH 350383.125 ns, core cycle 280306, reset core in test mode: port srs_ready, expected 1 within 64 cycles of the sweep's end, seen 0
   BENCH FAIL 1 mismatches

Survivors without a test
------------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the ports cannot show it
   * - 2 (all)
     - ``valid_1`` of the argmax resets to 1
     - The argmax gives one result in the first cycle after every core reset, with nothing found, because the floor
       and selected flags are reset too. The selector is idle then and uses the argmax result only while it
       searches.
   * - 20 (all)
     - read enable of factor macro 3 stuck at 1
     - The macro is read in every cycle. The selector and the result stream take the macro output only in the
       cycle after their own read, so only idle reads are added. The result register loads the macro output while
       the core is in reset, so ``res_data`` shows another word while ``res_valid`` is low after a reset. The
       interface specification gives ``res_data`` no value while ``res_valid`` is low, and the bench cannot see
       the macro's pins.
   * - 97 (control)
     - accumulate enable of ``acc_i`` in ``u_lane[1]`` stuck at 1
     - The accumulator adds its held product in cycles without one. The top starts every sum with a clear, feeds
       its products in consecutive cycles and reads it in the cycle after the last one. A build of the bench with a
       probe on the lanes' inputs counted over 560,000 products a lane in the nine runs and no sum that went on
       after an idle cycle. The lane's own bench catches the same change, mutant 99 of the lane's draw, in its
       workload run.
   * - 105 (control)
     - ``u1_init`` stuck at 1
     - Every downdate also rewrites the candidate's exponent, with the value read from that candidate three cycles
       before. The candidate read port serves the argmax or the downdate, and the argmax starts only once the step
       pipeline is empty, so the rewritten value is always the stored one.

Nothing here was proved: the reasons for mutants 2, 20, 97 and 105 rest on the RTL and on the nine runs' traces.
The check's own analysis, which would set aside unused reads such as mutant 20, did not finish on this design.
The lane's survivor, mutant 16 of its draw, is unchanged and stays without a test (see the record Lane mutants).
