Release 2.1: ring transfers
===========================

Release 2.1 repairs the two transfers between the ring and the core (specification, section Release 2.1). It is
made as an ECO on release 2.0's final database, by ``make eco-top-eco2`` and ``make final-top-eco2`` (``flow/eco2.mk``,
``flow/eco2_stage.py``, settings in ``flow/settings/whistler_csi_eco2.tcl``), and signed off by its own configuration,
``whistler_csi-eco2``.

Faults
------

Three faults of releases 2.0 and earlier, each now with a run of release 2.1's bench that fails on release 1.2's RTL
(the sources without ``eco/eco2/rtl.patch``) and passes with the repair:

- A register written in one multi-byte frame could reach the core with only some of its bytes new. The node writes
  a frame's bytes one a ring cycle from the idle cycle that ends it, and a configuration transfer could start after
  the first. A select beat in the window then used the mixed value for its whole selection.
- A 16-bit counter read in one frame could mix two status transfers, since the ring could copy the status between
  the frame's data bytes.
- The held banks were loaded at every edge of their own side's reset, so a core reset that fell between the ring's
  sampling of a status request and its copy gave the ring the reset-time bank.

Bench
-----

Release 2.1's bench is the released one with ``eco/eco1/bench.patch`` and ``eco/eco2/bench.patch``. A plusarg names
the case folder, so release 1.2's ten runs keep reading ``tests/cases/eco1``, and two new runs read
``tests/cases/eco2``:

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
   * - ``test=configuration,cases=eco2``
     - 5 users in 4 subbands, ``layer_limit`` 1, ``sigma2`` 0. Three write frames, then a 4-byte frame that changes
       every byte it writes, then a select beat 0 to 87 core cycles after it for ``user_mask``, and at 22 offsets
       each for a frame across ``sinr_scale`` and ``sigma2`` and for ``sigma2`` alone
     - every selection uses the old or the new value whole, the same in every subband; the generator stops if no
       partial write would change the result
   * - ``test=status,cases=eco2``
     - a broken vector offered every cycle during 400 two-byte and 120 four-byte reads at 0x10; then 64 core resets
       of 240 cycles, started one core cycle apart, with ``broken_count`` nonzero and settled before each
     - each counter read lies between the count 1 us before the frame and the count at its last byte and never
       falls; the run fails if the high byte never changed. During each reset, reads of 0x10 to 0x14 show the
       status of the last transfer before it

On release 1.2's RTL (``signoff run --only design,bench``), both runs fail::

   fail run/test=configuration,cases=eco2: BENCH FAIL 20 mismatches, after: MISMATCH 45234.375 ns, core cycle 36187,
     user mask offset 33: port res_data, expected the new or the old configuration whole, beat 529
     0x407d4e35d24000000000000000000000 or 0x4001f0bc25c000000000000000000000
   fail run/test=status,cases=eco2: BENCH FAIL 20 mismatches, after: MISMATCH 3168.700 ns, core cycle 2535,
     status counter reads: port ring_out_data, expected broken_count 654 to 1058 in read 44, seen 1270 (0x04f6)

The status run's log also shows the reset check failing (``status held in reset 24: ... expected 0x05, seen 0x00``).
The bench stops at 20 mismatches, so its log shows only the first of them; a build with a higher error limit, not
part of the bench, failed at reset delays 24 to 40, 73 to 90 and 119 to 136, and in the configuration run at
``user_mask`` offsets 33 to 79, four offsets of the spanning frame and three of ``sigma2``. With the repair both runs
pass. On release 2.1's sources the new runs add 5.1 s of simulation, 17.3 s for all twelve runs.

``signoff run signoff/whistler_csi_eco2.toml --only design,bench,coverage,mutants``: coverage 99.7% of lines (1,400 of
1,404) and 99.7% of branches (577 of 579), mutants 28 of 30 over all modules and 18 of 20 in control logic. The
survivors 2, 21, 97 and 105 are release 1.2's, which no port shows (``top_mutants.rst``); none is in the transfer logic.

Not covered by a test: a carry of ``select_count`` (256 selections), a partial write of ``sinr_threshold``, which
changes only the layer count, and the configuration bank's load during a ring reset, which the ports do not show
since the core copies the bank within one ring cycle of the request. The lower bound of a counter read is the
specification's 1 us, which is loose; a mixed read shows against the upper bound and the check that reads never fall.

Review and a block-level sweep
------------------------------

The RTL patch, the gates and the stage were reviewed (design review, section Release 2.1 change). The review's
sweep ran the patched ``csi_ring_node`` and ``csi_regs`` with the reset synchronizers in Verilator, on two
asynchronous clocks and a synchronizer model that resolves at random near an edge, with random frames and resets of
8 to 20 cycles: 501 seeds of 100,000 ring cycles passed, and the same bench failed on the released RTL. A SAT proof
on both synthesized netlists found every D and enable pin of ``u_regs`` and ``u_ring_node`` in the released netlist
with the gates added equal to the patched RTL's, for every state. Neither is part of the project; the sign-off
equivalence check is.

ECO stage trials
----------------

Release 2.0's final database was not yet built again on this machine (its clean build was still routing), so the
stage ran as a trial, without its detailed route, on two databases of the clean build of de2c79c with fill placed by
the placer's filler command: the placed database (``3_place.odb``) and the globally routed one (``5_grt.odb``). The
trials ran a copy of ``flow/eco2_stage.py`` with its route section cut out, kept outside the project. Both are
release 2.0's netlist with the same cell names as its final database. Each trial ran the stage's edit, placement in
fill, hold and setup reading and incremental global route, and wrote the changed database.

From the stage's log on the globally routed database (4 threads)::

   eco2: unit: 41 cells, 29 port bits
   eco2: u_regs.config_req$_SDFFE_PP0P_/D leaves _068457_ for u_regs.u_transfer_gates.config_req_next_held
   eco2: u_regs.u_config_bank_gate.u_icg/ENA leaves _068455_ for u_regs.u_transfer_gates.config_bank_enable
   eco2: u_regs.status_ack$_SDFF_PP0_/D leaves _013912_ for u_regs.u_transfer_gates.status_ack_next_held
   eco2: u_regs.u_status_copy_gate.u_icg/ENA leaves u_regs.u_status_copy_gate.enable for u_regs.u_transfer_gates.status_copy_enable_held
   eco2: u_regs.u_status_bank_gate.u_icg/ENA leaves u_regs.u_status_bank_gate.enable for u_regs.u_transfer_gates.status_bank_enable
   eco2: _132618_ (NAND2x1_ASAP7_75t_L) drove nothing and is removed
   eco2: _132683_ (AO32x1_ASAP7_75t_L) drove nothing and is removed
   eco2: u_regs.config_req$_SDFFE_PP0P_/D: setup 5226.2 ps, hold 46.1 ps on estimated wires
   eco2: u_regs.u_config_bank_gate.u_icg/ENA: setup 5122.3 ps, hold 102.0 ps on estimated wires
   eco2: u_regs.status_ack$_SDFF_PP0_/D: setup 5155.7 ps, hold 54.2 ps on estimated wires
   eco2: u_regs.u_status_copy_gate.u_icg/ENA: setup 5117.0 ps, hold 102.8 ps on estimated wires
   eco2: u_regs.u_status_bank_gate.u_icg/ENA: setup 432.9 ps, hold 150.0 ps on estimated wires
   eco2: 41 cells added, 2 removed; 110 fill cells lifted, 138 placed

Every new gate landed within 0.9 um of its target, in the ring registers' area in the north-west. On the propagated
clock tree no changed pin needed a delay cell. The two removed gates drove only the released enables of the two
held banks' gates; the configuration ``[frozen]`` table lists them.

On the placed database, before the clock tree, the same pins read hold slacks down to -800 ps with the clocks' nets
unbuffered, so that trial's timing says nothing; it showed that a first version of the stage, which searched every
fill cell again for each new gate, took about 1.5 minutes a gate, and the stage now keeps the runs of fill as it
changes them.

Sign-off on the trials' netlists, with ``-D layout=`` pointing at a folder that holds the changed database and the
patched RTL's synthesis:

.. list-table::
   :header-rows: 1

   * - database
     - checks
     - result
   * - placed, changed
     - ``equiv``
     - PASS, 6 of 6 items, 49 s
   * - placed, changed, compared with release 2.0's synthesis instead
     - ``equiv``
     - FAIL: 183 of 11,368 registers' next states differ (``u_regs.config_bank[0]`` and 182 more)
   * - placed, changed
     - ``structure``, ``crossings``
     - PASS, PASS
   * - placed, changed
     - ``gatesim``
     - PASS, 24 of 24 items (12 runs on the synthesis and on the changed netlist), 782 s
   * - globally routed, changed
     - ``equiv``, ``structure``, ``crossings``
     - PASS, PASS, PASS

The ``frozen`` check, run from a scratch copy of the configuration whose start is the globally routed database
with fill, passed (6 of 6 items, ``frozen.except allows 2 changes``) with 41 cells added, 2 removed, none resized or
moved, and no net rerouted, since the trial has no detailed route. A first try with the scratch copy outside
``signoff/`` stopped with an error of the run itself, which found no ``[[macro]]`` entry for the layout's macros.

CI
--

``.ci/run`` on a clean clone of dc33334 with an empty HOME passed 17 steps, 1,484 s of ``make ci`` wall time
(24 min 49 s with the installs), beside the clean ``make signoff`` on 8 threads, so it was not alone::

   ci: bench            passed  288
   ci: lane-flow        passed  509
   ci: eco-bench        passed  344
   ci: top-flow         passed  756
   ci: eco2-bench       passed  368
   ci: top-early        passed  130
   ci: 17 passed, 0 failed, 2484 s in steps, 1484 s wall

The flow steps took 509 s and 756 s against 339 s and 413 s in the run alone at d8d5e1b. The machine itself is also
slower than the recorded runs' (release 2.0's global route took 4,339 s here against 2,133 s). CI alone was not
timed.

Not run
-------

- The ECO stage on release 2.0's final database, with its detailed route, and everything after it: the final views,
  the sign-off run of ``whistler_csi-eco2`` (with ``--record`` for its first run, since ``runs/signoff.csv`` has no
  row for it yet), its release run, the own checks (``make checks-eco2``) and the hand-off views.
- The ``frozen`` check against release 2.0's final database, and the ``goals`` check.
