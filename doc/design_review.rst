Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each looking for
one kind of fault: ordinary operation, limits and mode changes, and budgets. A second reading of the plan against the
requirements added six cases (S1 to S6). Each row gives the failing case, its severity, the fix now in the
specification, and the bench run or flow run that covers it. Bench runs are named by their ``+test=`` argument.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - With ingest at one beat a cycle and priority over the tracker, a one-cycle load of ``h_u`` from all 8 macros is
       never granted, and a fixed read order gives 384 to 640 cycles a row.
     - serious
     - A row starts with ``v = u`` and copies each word into the operand register as it passes. The tracker reads any
       unread word whose macro is free, one per half a cycle, into a 7-word queue.
     - ``workload`` (``FIGURE row_update_cycles``)
   * - O2
     - Vector C of user 1 after the select beat is committed while row B still runs, so row B reads the new
       ``h_1`` against the old norm, and a residual goes negative.
     - serious
     - The select beat is a barrier. No vector accepted after it is committed until every row update queued before
       it has written back. Tracker reads are interlocked with commits of the same vector.
     - ``barrier``
   * - O3
     - The kit's single-port models OR a write into the old word, so the sweep leaves power-up values in place. The
       256 x 128 macro has no write mask.
     - serious
     - Our own overwrite models of all three macros. Gram writes are read, merge and write, one at a time.
     - every run, on RTL and netlists
   * - O4
     - 16-bit Gram entries at a fixed scale cannot cover 32-bit norms. Two users 40 dB down lose their correlation.
     - serious
     - Block floating point with a per-user exponent from the norm, and selection in the scaled domain.
     - ``spread``, and the model's accuracy run
   * - minor
     - The read port meets 3 cycles only if the request register drives the macro address through the grant logic.
     - minor
     - The specification says so, and the merge register takes the macro outputs directly.
     - ``workload`` (``FIGURE read_latency_cycles``)
   * - minor
     - The throughput goals assume 4 lanes.
     - minor
     - ``LANES`` is 4. The goals would scale by 4/``LANES`` for 2 lanes.
     - sizing record
   * - minor
     - A result row for an even layer carries the unwritten half of its last factor word.
     - minor
     - Entries past the diagonal are sent as zero.
     - ``workload``
   * - minor
     - The read-port and ingest wait rules could deadlock when both start on one vector in one cycle.
     - minor
     - The macro grant decides, with the read port first.
     - ``readmeet``
   * - minor
     - The result stream and the selector share the factor-store read ports.
     - minor
     - The selector has priority, so the step bound holds.
     - ``backpressure``, step assertion

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - After one domain's reset the core's configuration depends on how many writes came before it, because a toggle
       detector restarts at 0.
     - serious
     - Four-phase transfers of the whole bank. Each side forces a transfer when it leaves reset, and the ring answers
       the core's first status with its configuration.
     - ``reset``
   * - L2
     - Ingest written beat by beat leaves a half-written vector when a vector breaks.
     - serious
     - The vector is built in a held register, and all 8 macros are written in one cycle after a good beat 3. Broken vectors are
       dropped and counted.
     - ``broken``
   * - L3
     - A select beat first after reset picks user 0 with a residual of 0 and takes rsqrt(0).
     - serious
     - An eligible flag per candidate (mask, nonzero norm, not selected, residual above twice the noise). Argmax
       returns none when nothing is eligible, and the downdate saturates at zero.
     - ``select``
   * - L4
     - With synchronous resets the ready outputs still read 1 on the first edge after the reset pin falls.
     - serious
     - Both edges of each reset are synchronized. The handshake flops are cleared one cycle before the domain's
       synchronous reset (see S3).
     - ``reset``
   * - L5
     - The ring node cannot find a frame boundary after its reset.
     - serious
     - Frames are runs of valid bytes with their length in the header. After reset the node parses nothing until
       ``ring_in_valid`` has been low, and it drops a frame of the wrong length.
     - ``ring``, ``reset``
   * - minor
     - A flop behind a clock gate with a low enable never sees its synchronous reset.
     - minor
     - The reset is ORed into every gate enable.
     - gate-level simulation
   * - minor
     - A ring write during a selection or inside a vector would act part-way.
     - minor
     - Selection registers are copied at the select beat and the forgetting shift at beat 0.
     - ``ring``
   * - minor
     - The regularized diagonal can overflow 32 bits.
     - minor
     - In the scaled domain ``D + S`` stays below 2^31 and cannot overflow.
     - model tests
   * - minor
     - A core reset cuts a read response or a result frame.
     - minor
     - The interface specification says what the consumer sees.
     - ``reset``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The tracker cannot feed its operands within 256 cycles (O1 from the budget side).
     - serious
     - As O1.
     - ``workload``
   * - B2
     - Choosing ``LANES`` nearest 49,000 cells picks 2 lanes when a lane exceeds about 8,500 cells, and 2 lanes miss the
       locked throughput goals.
     - serious
     - The goals scale by 4/``LANES``, and the cell figures in the limits are ceilings.
     - sizing record
   * - B3
     - The top's 2.5% IR share fails with one feed point per bump.
     - serious
     - Each bump is given as points along the M9 straps under its pad.
     - ``signoff`` ir at both levels
   * - B4
     - A 40 ps SRAM lead on top of 84 ps of flop skew exceeds the 80 ps window, and hold at FF still needs buffers on
       most SRAM inputs.
     - serious
     - An SRAM lead of about 25 ps, flop skew within 40 ps, gated branches balanced, two hold buffers budgeted on each
       SRAM input, lead and skew checked at SS and FF.
     - skew, insertion and hold-buffer scripts on the routed design
   * - minor
     - signoff counts each lane's whole footprint in utilization.
     - minor
     - Starting utilization counts lane footprints, which moves the core to about 270 x 180 um.
     - floorplan check
   * - minor
     - ``rd_req_ready`` has 87 ps left between its input and output budgets.
     - minor
     - It is driven from a flop.
     - ``signoff`` timing
   * - minor
     - About 8,000 flops make 16 chains of about 500.
     - minor
     - The chain length follows the count at synthesis.
     - scan shift simulation

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A read every 4 cycles takes macro pairs in turn, so no cycle has all 8 macros free and the ingest commit
       waits forever.
     - serious
     - While the ingest waits for the macros, ``rd_req_ready`` drops after the current read. The ingest waits for at
       most one read, and a request at most 2 cycles.
     - ``readmeet``
   * - S2
     - A subband with zero layers sends nothing, so the consumer cannot tell an empty result from a late one or keep
       count of subbands.
     - serious
     - Every subband ends with a summary beat carrying its number, its layer count and ``res_last``.
     - ``select``
   * - S3
     - A reset asserted asynchronously reaches the ready outputs inside the consumer's setup window.
     - serious
     - The reset assertion is synchronized too. The ready and valid flops are cleared one cycle before the internal
       reset, and the minimum reset length allows for it.
     - ``reset``
   * - S4
     - A ring reset alone can load default or mixed configuration into the running core, depending on history.
     - serious
     - The held banks have no reset and a transfer starts only once the last acknowledge is low, so a ring reset
       never changes a bank that the core may copy. The core keeps its configuration until the ring's post-reset
       transfer.
     - ``reset``
   * - S5
     - With six lanes the operand structure can feed only four.
     - serious
     - ``LANES`` is limited to 2 or 4, both accepted values. The specification gives no six-lane mapping.
     - sizing record
   * - S6
     - A select beat inside an unfinished vector may or may not start a selection.
     - serious
     - The breaking beat is not part of the dropped vector. A select beat starts its selection, and a beat with a new
       user or subband is beat 0 of the next vector.
     - ``broken``

Release 1.2 change
------------------

The selection number of release 1.2 changes the released RTL, bench and layout, so it was reviewed in the same way.
The change was read against the released RTL, the floorplan and the sign-off rules, and cases were worked through it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``select_count`` moves two edges after the handshake of the last summary, because it counts the registered
       ``select_done``. If the first selection's subband 7 summary is taken at edge t while the next selection's
       subband 0, with no layers, is already pending, that summary is offered in cycle t+1. A field wired from
       ``select_count`` would read 0, 1, 1, 1, 1, 1, 1, 1 over the second selection's summaries.
     - serious
     - The number is the count of selections whose subband 7 summary has been taken, as it stands in the cycle in
       which the beat is offered. A counter of its own in the result stream advances on ``select_done``, and the
       field adds ``select_done`` to it, so a summary offered in cycle t+1 already counts the selection just ended.
       ``select_count`` is not used.
     - the back-to-back case in release 1.2's ``select`` run (cases in ``tests/cases/eco1``), and the bench's
       assertion that the number equals ``select_count`` while the block is quiet
   * - E2
     - Writing the committed cases again from a model with the field breaks release 1.1's bench (the second select
       beat of ``select`` would expect 1 where the released RTL sends 0), and leaving them as they are fails the
       stale-case check.
     - serious
     - The model gives both behaviours by release. Release 1.1's cases stay byte for byte in ``tests/cases``, and
       release 1.2's are written by the same generator into ``tests/cases/eco1``.
     - ``python3 tests/gen_cases.py --check`` in CI, over both folders
   * - E3
     - Every DRT-1231 stop recorded for release 1.1's ECO stage fell on a net that the stage had not taken up, so
       taking up the nets of the new cells alone does not make the release 1.2 ECO stage route in one run.
     - serious
     - The release 1.2 stage refills only the rows that it touches, in place of removing and refilling fillers over
       the whole die, which is one candidate cause. It takes up the wires of the cells beside each new or resized
       cell before its first route, and keeps the rerun with the named nets taken up as the fallback.
     - the release 1.2 ECO stage's log and its run record, with a trial of the local fill replacement alone whose
       first pass ran through without the stop
   * - E4
     - The result stream's data registers, the flops nearest the field, are clocked through gates that are closed in
       the cycle of the handshake, so a counter on their leaf never counts.
     - serious
     - The 16 new flops go on ungated ``core_clk`` leaves of the result stream's state registers, a few to a leaf.
     - release 1.2's bench, gate-level simulation and the equivalence check's clock items in the
       ``whistler_csi-eco1`` sign-off run

Release 2.0 change
------------------

Release 2.0 is a new layout of release 1.2's RTL with the core clock tree designed again, so its plan was read against
the released records, the flow settings and the kit's tables in the same way, and cases were worked through it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A clean ``make signoff`` of release 1.2 takes about 4 h 45 min (3 h 06 min for release 1.1's part, 1 h 39 min
       for the ECO) and release 2.0's about 3 h, so the two in series do not fit a working session, and two detailed
       routes side by side need 45.6 to 49 GB of the machine's 47 GB.
     - serious
     - Release 2.0 has its own target, ``make signoff-r2``, run in a clean clone of its own. Once that gives SIGNOFF
       PASS with every own check passing, ``make signoff`` builds the lane and release 2.0 only, and one clean run of
       it signs release 2.0 off. No two detailed routes run at once.
     - the stage times and peak memory in release 2.0's run record: its second whole run, ``make signoff-r2`` in a
       clean clone, took 2 h 52 min with a peak of 26.7 GB, and no other detailed route ran beside its own
   * - R2
     - About 7,660 hold cells are HB4 (the kit's best delay per area at FF), and the SRAM lead can grow by only about
       10 ps at FF before the skew window closes, since the earliest sink is already an SRAM clock pin. Removing one
       HB4 from each of the 2,274 SRAM inputs would still leave 6.4%, so nothing in the plan reaches 5%.
     - serious
     - The target is at most release 1.2's 8.28%. The hold cells are broken down by endpoint kind first, which put
       88% of them on scan inputs, so each chain is ordered by clock arrival at the tree stage. HB4 stays the
       preferred hold cell.
     - ``runs/release_1_2_breakdown.rst``, the layout check's hold-cell area on release 2.0's final layout (7.37%
       in the second whole run), and release 2.0's breakdown in its run record
   * - R3
     - A power target of 104 mW is out of reach of a layout change. Of 108.24 mW, 43.5 mW are the SRAMs' stated figures,
       47.5 mW the SRAM views' own power and 6.46 mW the unchanged lanes', and the top's standard cells draw 10.78 mW,
       half of it in the clock tree.
     - serious
     - Release 2.0 is held to no more than release 1.2's power, and sign-off's power groups are recorded for both.
       A threshold-voltage recovery on cells with ample setup slack follows the ECO stage, without moving a cell.
     - sign-off's power figures (108.13 mW in release 2.0's second whole run), and the breakdown tables of both
       releases
   * - R4
     - A tap branch that the port buffer does not drive hangs on the port net, which sign-off drives with a BUFx2 at
       about 3.7 ps per fF at SS. A second strong buffer there adds about 8.6 ps to every sink.
     - serious
     - The port buffer drives the trunk and one BUFx16f that heads the tap branch, and nothing else. The feeds hang
       on that branch or below the root, never on the trunk, and their targets count the head's delay.
     - the flat timing check's insertion on release 2.0's final layout (331.4 ps at SS in the second whole run),
       and the trunk's path in its run record
   * - R5
     - A third top flow in CI adds about 353 s to its longest branch, about 23 minutes against the 20-minute aim.
     - minor
     - CI takes release 2.0's top through global placement in place of release 1.1's, whose flow is frozen.
     - CI's own timing, run alone on a clean clone: 856 s of ``make ci`` on d8d5e1b (release 2.0's run record)

Release 2.1 change
------------------

Release 2.1 repairs the two transfers between the ring and the core as an ECO on release 2.0's final database. The
RTL patch, the gates that the ECO adds and the stage that adds them were read against the released RTL, the
specification and both synthesized netlists, and cases were worked through them.

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The new gates read ``ring_in_valid`` on the net between the pin and its port buffer, so after the ECO that net
       drives two more gate inputs and their wire, and the port no longer has a buffer of its own.
     - minor
     - The stage reads an input port after its port buffer, and stops if the port has none.
     - the ECO stage's log, and sign-off's electrical and structure checks on release 2.1's layout

Noted, not faults. A clock gate of the three that the ECO rewires could have a clone from the tree stage, whose
enable would keep the released net (release 2.0's tree stage made none), so the stage stops if one exists. The status
bank's gate is in the core domain and its enable now comes through one more gate, so the stage stops if that pin's
setup slack is under 25 ps on estimated wires. The repair spends about 60 ns of the time in which the core receives
the ring's registers again after a core reset alone, which leaves about 29 ns before the sweep ends. A write is in
effect at the core about 11.5 ring cycles after its frame at worst, within the specification's 16.
