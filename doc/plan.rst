Whistler-CSI specification
==========================

Whistler-CSI keeps the uplink channel estimates of 32 users on 8 subbands, tracks the Gram matrix of each subband as the
estimates change, and once a slot picks up to 16 layers per subband by greedy zero-forcing selection. It runs on one
800 MHz core clock (``core_clk``) with a 100 MHz register ring (``ring_clk``) for control. The block is built in ASAP7 as
one top level, ``whistler_csi``, with a hardened complex multiply-accumulate lane, ``csi_mac_lane``, placed ``LANES``
times. ``LANES`` is 2, set at trial synthesis (see Sizing), and 4 is the only other supported value.

What is seen at the ports and registers is given in the interface specification. This document fixes the arithmetic,
the data flow, the memories, the clocks and resets, the floorplan and the budgets. The Python model in ``model/``
follows it bit for bit.

Data flow
---------

We receive channel vectors on the SRS stream, average each into the channel store, and queue a row update of the
Gram matrix for its user and subband. Row updates run one at a time on the MAC lanes. A select beat on the SRS stream
queues a selection of all 8 subbands, which runs on the same lanes once every row update queued before it has written
back. Each subband's result is sent on the result stream while the next subband is selected. The precoder reads channel
vectors at any time through the channel read port.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - work
   * - SRS ingest
     - ``csi_srs_ingest``
     - beat checks, read of the old vector at beat 0, averaging beat by beat, one commit of all 8
       channel macros
   * - channel store
     - ``csi_chan_store``
     - 8 channel macros, per-macro grant (initialization, read port, ingest, tracker), operand merges
   * - read port
     - ``csi_read_port``
     - 4 beats of 2 macros each, first beat 3 cycles after the request
   * - Gram tracker
     - ``csi_gram_tracker``
     - row-update sequencing, operand register, lane sums, mantissa scaling, Gram and norm write-back; holds the Gram
       and norm macros and gives the selector a read port on them
   * - MAC array
     - ``csi_mac_array``, ``csi_mac_lane``
     - ``LANES`` lanes of conj(a) b into 40-bit I and Q sums, operands from the tracker or the selector
   * - greedy selector
     - ``csi_selector``, ``csi_argmax``, ``csi_rsqrt``
     - residual start, factor-column extension on the lanes, downdate, SINR, argmax, stop rule; holds the factor
       macros
   * - result stream
     - ``csi_result_tx``
     - layer headers, factor rows and subband summaries from the finished factor bank
   * - control
     - ``csi_scheduler``
     - work queue, initialization sweep, lane owner, select barrier
   * - register ring
     - ``csi_ring_node``, ``csi_regs``
     - ring frames, registers, configuration and status transfers to and from the core

Number formats
--------------

All values are two's complement unless called unsigned. A complex value is stored with I in the low half and Q in the
high half of its word. "Round" means add half of the last kept bit and shift right arithmetically (round half up).
Widths below are exact and the model uses the same ones.

Channel vector
~~~~~~~~~~~~~~

A vector holds 32 antennas of 16-bit I and 16-bit Q. Antenna ``a`` of a vector sits in bits ``[32a+31:32a]`` of the
1,024-bit vector. SRS beat ``b`` carries antennas ``8b`` to ``8b+7``, and channel macro ``m`` holds antennas ``4m`` to
``4m+3`` in bits ``[32j+31:32j]`` for antenna ``4m+j``. Every channel macro is addressed by ``{subband, user}``.

Averaging
~~~~~~~~~

With the forgetting shift ``k`` (0 to 7) and the stored value ``h``, each I and each Q of an accepted vector ``x`` is
averaged as

* ``d = x - h`` in 17 bits,
* ``h' = x`` for ``k = 0``, else ``h' = h + ((d + 2^(k-1)) >>> k)``.

The result lies between ``h`` and ``x``, so it never overflows. The store is cleared after a core reset, so with
``k > 0`` the first vectors of a user ramp up from zero.

Norm and exponent
~~~~~~~~~~~~~~~~~

The raw norm ``N = sum over antennas (I^2 + Q^2)`` needs 37 bits. The norm macro keeps ``n = min(N >> 4, 2^32 - 1)``,
unsigned. The user's exponent is ``e = 0`` for ``n = 0``, else ``e = (p + 2) >> 1`` where ``p`` is the position of the
leading one of ``n``. Then ``1 <= e <= 16`` and ``2^(2e-2) <= n < 2^(2e)``. The exponent is never stored. Each unit
that needs it computes it from ``n``.

Gram entries
~~~~~~~~~~~~

The raw entry ``G[u][v] = sum over antennas conj(h_u) h_v`` is exact in 38-bit I and Q. It is stored as a mantissa of
16-bit I and Q scaled by ``2^(11 - e_u - e_v)`` (so ``G / 16`` in norm units, divided by ``2^(e_u + e_v)``, with 15
fraction bits). With ``s = 11 - e_u - e_v``, each of I and Q is

* shifted left by ``s`` when ``s >= 0``,
* rounded by ``-s`` bits when ``s < 0``,

and then saturated to -32767 to +32767. The range is symmetric, so negating Q to form the conjugate never overflows.
``G[v][u]`` is stored as the conjugate of the raw ``G[u][v]`` before rounding, so the stored entry is the same
whichever of the two users' row updates writes it.

Selection values
~~~~~~~~~~~~~~~~

The selector works on one subband in a domain where each user's channel is divided by ``2^e``. The values are:

.. list-table::
   :header-rows: 1

   * - value
     - format
     - definition
   * - diagonal ``D_c``
     - unsigned, 30 fraction bits
     - ``n_c << (30 - 2e_c)``, or ``n_c >> 2`` for ``e_c = 16``; below 1.0
   * - noise ``S_c``
     - unsigned, 30 fraction bits
     - ``min(sigma2 << (30 - 2e_c), 2^30)``, or ``min(sigma2 >> 2, 2^30)`` for ``e_c = 16``; ``2^30`` for ``e_c = 0``
   * - residual ``r_c``
     - unsigned 31 bits, 30 fraction bits
     - starts at ``D_c + S_c``, which cannot overflow
   * - off-diagonal ``g``
     - 16-bit I and Q, 15 fraction bits
     - the stored mantissa, conjugated when the stored orientation is the other one
   * - factor entry ``l``
     - 16-bit I and Q, 14 fraction bits
     - saturated to -32767 to +32767
   * - rsqrt ``(Y, t)``
     - ``Y`` unsigned 17 bits, 16 fraction bits; ``t`` 0 to 15
     - ``1 / sqrt(r) ~ Y 2^(t-16)``
   * - metric ``(E, M)``
     - 6-bit exponent, 16-bit mantissa
     - ``r_c 2^(2e_c)`` as a floating value
   * - SINR ``(SE, SM)``
     - 7-bit exponent, 16-bit mantissa
     - metric times the scale register

``sigma2`` is the noise power in norm units (the unit of ``n``), a 32-bit unsigned register.

A candidate is eligible while its bit in the user mask is set, its norm is nonzero, it is not selected, and
``r_c > 2 S_c``. The floor of twice the noise keeps a user whose residual is mostly regularization from being picked,
and since ``r_c <= D_c + S_c`` a user with ``S_c = 2^30`` (noise at or above its own norm) is never eligible. Residuals
only fall, so a candidate that is not eligible stays so for the rest of the subband.

The floor must lie above the rounding left in the residual of a user that is a copy of one already selected. That
rounding is up to about 2^-12 of ``D``, so ``sigma2`` must be at least 2^-12 of the strongest user's norm for the floor
to reject such a copy. With a smaller ``sigma2`` the threshold register has to stop the layer instead.

The metric of candidate ``c`` is ``E = 2e_c + p`` and ``M = bits [p-1:p-16]`` of ``r_c``, zero-filled below bit 0, where
``p`` is the position of the leading one of ``r_c``. The value is ``(1 + M/2^16) 2^(E - 30)`` in norm units. Argmax
takes the largest ``{E, M}`` among eligible candidates, and the lowest index among equal ones.

The SINR of the best candidate uses the 16-bit scale register ``scale`` (8 fraction bits). With
``Q = (2^16 + M) scale``, 33 bits, and ``q`` the position of its leading one, ``SE = E + q - 16`` and
``SM = bits [q-1:q-16]`` of ``Q``. The value is ``(1 + SM/2^16) 2^(SE - 38)``. For ``scale = 0`` the SINR is
``{SE, SM} = 0``.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

For ``r > 0`` (31 bits, 30 fraction bits), let ``p`` be the position of its leading one and ``w = p - (p mod 2)``.
Normalize to ``R' = r << (28 - w)`` for ``w <= 28``, or ``r >> 2`` for ``w = 30``, so ``2^28 <= R' < 2^30``, and set
``t = (30 - w) / 2``. Then ``r = (R' / 2^28) 2^(-2t)`` and ``1/sqrt(r) = 2^t / sqrt(R' / 2^28)``.

* The seed comes from a 192-entry table indexed by ``i = R'[29:22]`` (64 to 255):
  ``Y0 = floor(2^16 / sqrt((i + 0.5) / 64))``.
* One Newton step: ``A = (Y0 * Y0) >> 16`` (18 bits), ``B = (A * (R' >> 12)) >> 16`` (an 18-bit value near
  ``2^16``), ``C = 3 * 2^16 - B``, ``Y = (Y0 * C) >> 17``, then ``Y = min(Y, 2^16)``.

The result ``(Y, t)`` gives ``1/sqrt(r) ~ Y 2^(t - 16)``. The model's tests measure its error over every seed
interval.

Selection
~~~~~~~~~

For each subband ``s`` from 0 to 7, the selector reads the 32 norms, forms ``e_c``, ``D_c``, ``S_c`` and ``r_c``, and
clears the selected flags. Step ``k`` then runs while ``k < min(layer_limit, 16)``:

#. Find the eligible candidate with the best metric. If none is eligible, the subband ends with ``k`` layers.
#. Form the SINR. If ``{SE, SM}`` is below the threshold register, the subband ends with ``k`` layers.
#. Mark ``s_k`` selected and record layer ``k``: user ``s_k``, its exponent, ``SE`` and ``SM``.
#. ``(Y, t) = rsqrt(r_{s_k})``. The diagonal entry is ``L = (r_{s_k} Y) >> (32 - t)``, stored as ``l_{k,s_k}`` with
   I = ``min(L, 32767)`` and Q = 0.
#. For each candidate ``c`` that was eligible in this step and is not ``s_k``:

   * ``acc = sum over j < k of conj(l_{j,s_k}) l_{j,c}``, exact, with 28 fraction bits (the lanes' sum).
   * ``num = (g << 13) - acc`` for each of I and Q, where ``g`` is the off-diagonal entry for ``(s_k, c)``.
   * ``l_{k,c}``: each of I and Q is ``(num * Y + 2^(29 - t)) >>> (30 - t)``, saturated to -32767 to +32767.
   * ``r_c = max(r_c - ((I^2 + Q^2) << 2), 0)``.

Candidates that were not eligible get no factor entry in the step. The result of subband ``s`` is sent once its last
step ends.

Sizes that follow from the formats: ``acc`` is at most 16 products of 2 x 2, so 7 integer bits and 28 fraction bits fit
the lanes' 40 bits. The largest mantissa shift is 21 bits right (``e_u = e_v = 16``) and 11 bits left
(``e_u = e_v = 0``, a vector with ``N < 16``).

Accuracy
~~~~~~~~

The model's accuracy run (``make accuracy``) draws 200 random drops of 32 users with powers spread uniformly over
40 dB, runs the selection in the formats above and in double precision with the same noise and stop rule, and compares
the selected sets and the SINR of each layer. The figures are in the model's record in ``runs/``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - words x bits
     - contents
   * - ``u_chan[0..7]``
     - ``fakeram_256x128``
     - 256 x 128
     - address ``{subband, user}``; macro ``m`` holds antennas ``4m`` to ``4m+3``
   * - ``u_gram[0..3]``
     - ``fakeram_256x128``
     - 256 x 128
     - off-diagonal Gram mantissas, 4 entries a word
   * - ``u_norm``
     - ``fakeram7_256x32``
     - 256 x 32
     - address ``{subband, user}``, norm ``n``
   * - ``u_factor[0..3]``
     - ``fakeregfile_128x64``
     - 128 x 64
     - factor entries of candidate ``c`` in macro ``c mod 4``, 2 entries a word

Gram layout
~~~~~~~~~~~

The 496 off-diagonal pairs of a subband are stored once each, by the distance ``d = (v - u) mod 32``. A pair
``{u, v}`` is kept as ``G[a][a + d]`` with ``a = u`` for ``d`` from 1 to 15, ``a = v`` (and ``d`` taken from ``v`` to
``u``) for a distance of 17 to 31, and ``a = min(u, v)`` for ``d = 16``. The entry lies in bank ``(u + v) mod 4``, at
address ``{subband, a}``, in slot ``(d - 1) >> 2`` (bits ``[32q+31:32q]`` for slot ``q``). Every word of a bank holds
the 4 distances of one ``a`` that fall in that bank, and the slot for ``d = 16`` of a word with ``a >= 16`` is never
written.

The row of any user ``c`` is read in 5 cycles: one cycle reads the word ``{s, c}`` of all four banks (15 or 16
entries), and four more cycles read the other entries, one word of each bank per cycle. A tracker write of one entry
is a read, a merge of its slot, and a write of the word.

Factor layout
~~~~~~~~~~~~~

Entry ``l_{j,c}`` lies in macro ``c mod 4`` at address ``{bank, c >> 2, j >> 1}``, in bits ``[31:0]`` for even ``j``
and ``[63:32]`` for odd ``j``, written by mask. The bank is the subband's parity. Subband ``s + 2`` reuses the bank of
subband ``s`` only after the result of ``s`` has left, so a stalled ``res_ready`` stalls the selection and never loses a
result.

Initialization
~~~~~~~~~~~~~~

After a core reset the scheduler writes zero to every address of the channel, Gram and norm macros, one address a
cycle on all 13 macros, for 256 cycles. ``srs_ready`` and ``rd_req_ready`` stay low until the sweep ends, so no output
depends on power-up contents. The factor store is written before it is read in every selection and is not cleared.

Units in detail
---------------

SRS ingest
~~~~~~~~~~

Beats are accepted through a registered ``srs_ready``. At beat 0 the ingest takes all 8 channel macros for one cycle
to read the old vector at ``{subband, user}`` into a 1,024-bit held register, and copies the forgetting shift. Each
accepted beat is then averaged into its quarter of the held register, 16 values a beat, so the register holds the new
vector once beat 3 has arrived. On beat 3 with ``srs_last`` and the same user and subband as beat 0 the ingest takes all
8 macros again for the commit, which also queues a row update. A broken vector is simply never committed. Only the
ingest writes the channel macros, and it reads the next vector's old value after the previous commit, so a vector for
the same user and subband as the one before reads the committed value. ``srs_ready`` drops for about 3 cycles after
each beat 0 while the old vector is read. The rules for broken vectors and the select beat are in the interface
specification.

Channel store and read port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel macro is granted per cycle in this order: initialization sweep, read port, ingest, tracker. The ingest
needs all 8 macros in one cycle, so it is granted only in a cycle with no read-port access, and while it waits the
read port accepts no new request. Its commit is also held off while the tracker is part-way through reading the same
vector.

A read takes macros ``2b`` and ``2b+1`` in the ``b``-th cycle after the request register is loaded. The read-port
merge register takes the two macro outputs directly, and drives ``rd_rsp_data``. The first beat is therefore
presented in the third cycle after the request handshake, and the 4 beats follow without a gap.

The tracker reads at most one word from the west macros (0 to 3) and one from the east macros (4 to 7) in a cycle.
Each half's outputs are merged by a registered AND-OR tree beside the macros, so 256 bits reach the MAC array.

Gram tracker
~~~~~~~~~~~~

A row update of user ``u`` in subband ``s`` visits ``v = u, u+1, ... u+31`` (mod 32). For each ``v`` it reads the 8
words of ``h_v`` in any order, as macros come free, at most one word from each half a cycle, into a queue of 7 words.
A read reaches the queue two cycles after its grant, and a word keeps its place until it leaves, so 7 words are
needed to keep one word a cycle flowing while the read port and the ingest take macros (4 words gave rows of about
300 cycles).
The queue feeds one word a cycle to the lanes: lane ``l`` gets antenna ``l`` of the word as ``b`` and the same antenna
of ``h_u`` as ``a``. During ``v = u`` each word is also copied into the 1,024-bit operand register, which supplies
``a`` for the rest of the row. With 2 lanes, each word takes two cycles (antennas 0 and 1, then 2 and 3).

After the 8 words of ``v`` the lane sums are added into ``G[u][v]``. For ``v = u`` this gives ``N`` and the norm ``n_u``,
which is written to the norm macro and sets ``e_u``. For each other ``v`` the tracker reads ``n_v`` from the norm
macro, scales ``G[u][v]`` to its mantissa and writes it by read, merge and write. Writes are done one at a time in
order, so two writes of one word never overlap. A row takes 256 cycles with 4 lanes, and rows follow each other with
no gap while the queue holds work.

Selector
~~~~~~~~

The factor-column extension runs on the lanes in groups of ``LANES`` candidates: lane ``l`` handles candidate
``4g + l`` of group ``g`` (with 2 lanes, groups of 2) and reads its factor macro. At the start of step ``k`` the
selector reads the factor column of ``s_k`` (``k`` entries, 2 a word) into an operand register while the reciprocal
square root runs beside it, then issues ``k`` products per group, skipping groups with no eligible candidate. The Gram
entries of a group are read from the four banks two cycles before its lane sums arrive, and the lanes of one group
always fall in distinct banks. The numerator datapath serves one candidate a cycle, so a group takes as many cycles as
the larger of ``k`` and its eligible lanes. Step 0 has no products. The step's critical loop is held by an assertion:
from the last residual update of a step to the first factor-store read of the next takes at most 14 cycles. It takes 4
(2 for argmax, 1 to choose and 1 to issue the read).

Result stream
~~~~~~~~~~~~~

``csi_result_tx`` sends the layers of a finished subband in order, each as a header beat and its factor row read from
the factor bank, then a summary beat. The factor store gives the selector priority over ``csi_result_tx``.

Sizing
------

The plan sets ``LANES`` after the first synthesis, to the even value that brings the whole design nearest 49,000
cells. The first synthesis of each level, at ``LANES`` = 4, gave the counts below (the flow's synthesis, ASAP7 at SS,
buffers and ties left out).

.. list-table::
   :header-rows: 1

   * - level
     - cells
   * - ``csi_mac_lane``
     - 10,193
   * - ``whistler_csi`` without its lanes
     - 75,209
   * - top with 4 lanes
     - 115,981
   * - top with 2 lanes
     - about 95,000

Both counts are far above the plan's estimates (6,000 a lane and 24,500 for the top), and 2 lanes come nearest
49,000, so ``LANES`` is 2. The selector is most of the difference: its candidate state, factor and Gram operand
registers and the shared numerator datapath come to about 37,000 cells against 9,000 planned. Throughput scales with
the lane count, so the row update takes 512 cycles and a subband's selection about 2,700, against goals of 256 and
2,000 that assume 4 lanes. The goals are therefore scaled by 4/``LANES``: at most 512 cycles for a row update and
4,000 for a subband's selection, with the read latency unchanged at 4 cycles. The per-unit counts and the runs that
gave them are in the sizing record in ``runs/``.

The planned size is corrected to these counts: about 75,000 cells for the top without its lanes, and two lanes of
about 10,200 cells each. The cell ceilings of sign-off's size check follow from the trial synthesis with room for the
flow's buffers: 150,000 cells for the top and 20,000 for the lane. The outline is frozen with the pin-order record, a
die of 305.748 x 204.120 um (62,409 um2), and sign-off holds the die area between 62,400 and 62,410 um2.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 1.25 ns
     - everything but the ring node and registers
   * - ``ring_clk``
     - 10 ns
     - ring node, registers, their half of each transfer

The clocks are asynchronous. The only crossings are the configuration transfer (ring to core), the status transfer
(core to ring) and the resets. Each transfer is a four-phase handshake: the sender loads a held bank, raises its
request, and keeps the bank until it sees the receiver's synchronized acknowledge. The receiver copies the whole bank
in one cycle when its synchronized request is high and its acknowledge is low, and then raises the acknowledge. A
sender starts a transfer only once the acknowledge of the last one is low. The held banks have no reset and are
loaded only when their transfer starts, so a reset of the sending side never changes a bank that the receiver may be
copying. A start is held low during its side's reset.

Each side forces a transfer when it leaves reset. The ring sends its configuration, and the core sends status with
its first-after-reset flag set, which the ring answers with its configuration. The ring also sends the configuration
after every write frame, once the frame's last byte is written, and it starts no transfer while a frame's bytes are
being written. The core sends status again whenever the last status transfer has ended. The ring copies the status,
and raises its acknowledge, only between read frames' data bytes, so all the bytes of one read frame come from one
copy.

Both resets are synchronized on both edges by ``csi_reset_sync``. Counting the first clock edge that sees the pin low
as edge 1, the handshake flops (``srs_ready``, ``rd_req_ready`` and ``res_valid``) are cleared at edge 3, so the last
transfer a port can take is at edge 3, and every flop of the domain is reset at edge 4. The clock must run during reset. The minimum reset length is
8 cycles of the domain's own clock: 4 to apply the reset, and the rest as margin for the other side's handshake flops
to settle. ``test_mode`` takes the reset pins straight to the logic and forces the test enable of every clock gate.

All flops but those of the reset synchronizers and the held banks have a synchronous reset. The reset is ORed into
every clock-gate enable but those of the held banks, so gated registers see it. Releases 2.0 and earlier differ from
these rules in the three ways that section Release 2.1 gives.

Full scan uses 16 chains, with no chain mixing clock domains, the ring domain on its own chain, each lane one segment
through its own scan ports, and no chain ending on a synchronizer's first stage. Shift runs both clocks at 100 MHz.

Clock tree
----------

The tree of each clock is built in two parts. The register tree from the port reaches the free flops, and every
clock gate gets a subtree of its own. A gate's flops then come one gate and one subtree later than the free flops,
and the SRAMs and lanes need their clock ahead of the flops, so these early pins are not left on the tree builder's
leaves. Release 2.0 builds the tree as follows:

* A BUFx16f stands beside each clock pin. It drives the trunk to the register tree's root and one more BUFx16f beside
  it, which heads the feed-tap branch, and nothing else. The trunk carries no tap, and the root is a BUFx16f.
* The tree builder places the upper levels on an H-tree over the sinks' box, and legalization would put a buffer that
  lands on a lane into the 3.9 um gap between the lanes. A buffer of the root's first three levels that stands on
  the lanes or in the gap is moved north or south of the lanes, to the side of most of the flops below it.
* Every clock gate, SRAM clock pin and lane clock pin is fed from the tap branch or from a register tree net below the
  root, whichever comes, with the wire to the pin, just before the pin's target. The net is tapped by a buffer of
  its own, so the tree sees one extra load, and the feed buffer and any delay cells stand beside the pin. One tap
  drives at most six feeds, all within 60 um of each other, and relay buffers stand at most 120 um apart on the way
  from a tap to distant feeds. The branch's targets count the head's delay.
* A gate's target puts the mean of its flops on the mean of the free flops. An SRAM clock pin aims 25 ps ahead of
  that mean, and a lane clock pin ahead of it by the lane's own insertion (its SS view).
* Leaf buffers whose flops come more than 20 ps after the mean, at the die's edges, are fed in the same way.
* A leaf buffer of the tree builder that stands more than 25 um from the centre of its flops, or whose flops span
  more than 50 um (half perimeter), is replaced by buffers of its size on the same parent net, each at the centre of
  a part of those flops. Levels stay as they were.
* The feeds are measured and corrected over eight rounds, with estimated M5 wires, before timing repair.
* Once the arrivals stand, each scan chain is sorted by clock arrival, latest first, in windows of 24 consecutive
  elements, so that most hops run from a later to an earlier clock and need no hold cell. A chain keeps its members,
  its ends and its path over the die window by window.

Releases 1.0 to 1.2 had the taps on the trunk (five on the port buffer's net and 21 on a repair buffer's net), a
BUFx12 root that their ECO stage made a BUFx16f, three levels of one branch in the gap between the lanes, and chains
in the order of their stitching.

The tree uses SLVT buffers, and the gates are sized to ``ICGx4`` (the RTL instantiates ``ICGx1``). Insertion at
most 350 ps and skew at most 80 ps over every flop and SRAM clock pin of the core domain, lanes included, are the
targets. The project's flat timing check measures both on the final layout.

Partition
---------

``csi_mac_lane`` is hardened once and placed ``LANES`` times. Its ports are registered on both sides. Its budgets give
each side half a period. Signals stay on M2 to M5 inside the lane, with supply straps on M6 as block pins. Its Liberty
views are written one corner per session, from an SDC without a driving cell on the clock. The IR-drop limit is shared
out as 2.5% at the top and 0.5% inside the lane.

Floorplan
---------

* The outline was computed at RTL freeze from the frozen synthesis: the top's cells, the SRAMs and the two lanes'
  footprints take 32,446 um2, which at 53% starting utilization and with a margin of 1.08 um for the pins gives a
  3:2 die of 305.748 x 204.120 um (62,409 um2) around a core of 303.588 x 201.960 um, on whole row pairs and sites.
  The starting utilization on that core is 52.9%. The floorplan takes this core as a fixed size; it no longer
  computes one from each synthesis.
* The twelve 256 x 128 macros sit in one row along the south edge, west to east ``u_chan[0..7]`` and then
  ``u_gram[0..3]``. They are paired, one of each pair mirrored, so that the pins of a pair face a shared channel of
  14 um, which a soft blockage keeps free of logic for the pins' wires and hold buffers. With 8 um channels filled
  by the placer, global routing overflowed there. The strips between the row's ends and the core's edges are kept
  the same way. Macros block M1 to M4 only, so south-edge pins cross them on M5 and M7.
* North of the row, the ingest datapath sits above the west channel macros, the lanes side by side above the middle
  of the row where the two operand halves meet, and the tracker and selector east of them, with ``u_factor[0..3]``
  and ``u_norm`` above the Gram macros. The ring node sits in the north-west near its pins.
* The lanes stand 36 um north of the row. Where they stood 6 um above it, the wires of the two channels under them
  and of the south pins had to turn east or west in that gap, and global routing overflowed there; in the band
  below them those wires now spread among the ingest's and channel store's cells. Global placement aims at a density
  of 0.45, near the logic band's own utilization, so that cells are not packed into part of the band.
* Power uses M1 and M2 rails, M5 and M6 straps, M7 straps, and an M8 and M9 mesh. Supply points on M9 follow a bump
  grid of about 50 um, each bump given as points along the M9 straps under a pad of about 16 um.
* The M8 and M9 mesh carries most of the static drop, because it spreads each bump's current sideways. It uses
  2.0 um straps with 1.0 um to the other net on both layers (the kit's largest width and its spacing for wide metal),
  so each net has a third of each layer, and each pad covers two or three straps of its net. The floorplan still draws
  the first mesh (1.6 um straps every 10 um, 3.96% of drop on VDD); the grid stage draws the new one on the routed
  database until the floorplan takes it over.

RTL freeze
----------

The RTL is frozen as of commit a87c596, which made the selector's and the result stream's state updates plain
if/else for Icarus. The top's layout is built from that RTL. The pin order of the three south interfaces is
recorded in ``doc/pin_order.csv``, which ``scripts/pin_order.py`` writes from the floorplan database and the layout
check compares with the final layout. After freeze, an RTL change needs a reason from a report, a review or a
failing test, given in its commit.

Changed after freeze:

* Commit 0a37c4a, from the sign-off comparison of registers on the top's layout of ac4f022 (1,465 registers and 39
  macro inputs not proved): registers that the RTL held twice are held once (the subband of the gram and norm
  addresses, the lanes' valid bit and column word, the noise register, the rounding sums' low bits, the last-pair
  select of the read merge), two-entry arrays are packed so that no memory is inferred, and the result stream's
  state registers keep their written encoding. Ports and pin order are unchanged; the bench, coverage and mutant
  runs give the same results as before.

Release 1.2
-----------

Release 1.2 puts a 16-bit selection number in bits ``[117:102]`` of every summary beat. It counts the selections
whose subband 7 summary has been taken since the last core reset, and the interface specification (section Result
stream) gives its exact rule. Release 1.1 (commit db1c6a7) does not carry the field. It is the only functional change
in release 1.2, and it is made as an ECO on release 1.1's routed database.

Change as an ECO
~~~~~~~~~~~~~~~~

Release 1.1 is signed off and handed over, so its sources and its database must stay reproducible. We make the change
as follows:

* The released RTL, which is locked, the bench, the committed cases in ``tests/cases`` and the flow scripts are left
  as released, and ``make signoff-1.2`` still rebuilds release 1.1 from them.
* The RTL change is the patch ``eco/eco1/rtl.patch`` and the bench change is ``eco/eco1/bench.patch``.
  ``make eco-sources`` applies both to copies under ``build/eco1``.
* The model gives both behaviours, chosen by release. Release 1.2's cases are written by the same generator into
  ``tests/cases/eco1``, and the stale-case check compares both folders with the model.
* The ECO stage (``make eco-top-eco1``) starts from release 1.1's final database. It inserts the new cells, places
  them in free sites near their loads without moving a released cell, routes incrementally, and extracts and repairs
  only what it touched.
* Release 1.2 has its own sign-off configuration, ``whistler_csi-eco1``. It takes the locked limits of the top, and
  adds a ``[frozen]`` table and its own goals for the cells added, removed, resized and moved and for the nets
  rerouted.

The ECO's figures are in its record in ``runs/``.

Selection number
~~~~~~~~~~~~~~~~

A new unit in ``csi_result_tx``, ``csi_selection_number``, holds a 16-bit counter and decodes the field. The counter
advances on the registered ``select_done`` flag, one edge after the handshake of subband 7's summary, as the core's
``select_count`` does. In the cycle between that handshake and the counter's edge, ``select_done`` is high, and the
field adds it to the count. The next selection's first summary, which can be loaded in exactly that cycle, therefore
carries the new number. Both terms come from flops, so the field needs nothing from ``res_ready``.

The field is the count (with ``select_done`` added) while the next beat loaded is a summary, and zero otherwise. It is decoded from the result
stream's state registers alone (``state``, ``kind``, the pending layer count of the send bank, ``beat``, ``layer`` and
``layers``), without ``res_ready``. The release's worst setup path runs from ``res_ready`` to
``u_result_tx.data_high[48]``, with +21.2 ps at SS in release 1.1's flat timing, and that bit lies inside the field.
``res_ready`` chooses between holding and advancing the beat, so the field is ORed into the beat's value instead of
passing through that choice. In the netlist each bit's term joins an input of the last gate ahead of the data register
that ``res_ready`` does not reach, so the path is not lengthened.

The decode can also be set in cycles in which no summary is loaded, for example in ``IDLE`` with nothing pending,
or on the last factor beat of the last layer while ``res_ready`` is low. The data registers' clock gates are closed in
those cycles, so the registers hold the same values as if the field were added only when a summary is loaded.

New flops
~~~~~~~~~

The counter adds 16 scan flops. The data registers, which sit nearest the field, are clocked through gates that are
closed in the cycle of the handshake, so a counter on their leaf would never count. The new flops are therefore
spread over the ungated ``core_clk`` leaves of the result stream's state registers, two to a leaf, and join the scan
chain of the core domain that runs through ``u_result_tx.state[1]``, just ahead of that register.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.2's RTL (the released RTL with ``eco/eco1/rtl.patch``), at the same
outline, pins, pin order, macro row, lane placement, lane abstract, grid and layers. Only the core clock tree, the
scan order (section Clock tree), the ECO stage's fill, clock resizes and mends, and a threshold-voltage recovery
after the ECO stage change. The RTL, the bench and the cases stay as released,
so both releases are measured on the same workload.

Release 2.0 is built beside the released flow, which keeps building releases 1.1 and 1.2:

* Its settings (``flow/settings/whistler_csi_r2.tcl``) read the released ones first and set only what changes. Its
  tree stage runs ``flow/top_tree_r2.tcl``, and its ECO stage runs the released one with fill kept wherever no cell
  changed (``flow/top_eco_r2.tcl``).
* The ECO stage resizes eight clock cells that set the core skew (``eco_clock_resize``): three drivers of the latest
  sinks' branches become BUFx16f, and the feeds of ``u_chan[0]`` and ``u_chan[1]``, the earliest sinks at FF, take a
  heavier threshold-voltage flavour in their last cells. After its repair and before its legalization it makes
  three mends on the routed layout's extraction: a buffer beside the driver of a net over 300 ps of slew at SS,
  which its repair times without wires; a buffer for the register clock pins of a net over 50 ps of clock slew at
  SS; and the clock cells of the first row under and over each lane placed again outside that row, whose VSS rail
  the M5 straps do not reach.
* A stage of its own after the ECO stage (``flow/top_power_r2.tcl``) gives LVT logic cells whose outputs keep more
  than 150 ps of setup slack at SS their RVT twins, which have the same footprint and pins. A swapped cell goes back
  when its output falls under 100 ps of slack or its output slew over 288 ps. The stage reads the ECO stage's own
  extraction and must leave every routed wire as it was.
* It builds into ``build/flow/whistler_csi_r2`` through the targets ``synth-top-r2`` to ``final-top-r2``, and
  ``make signoff-r2`` judges the lane and release 2.0 with the sign-off configuration ``whistler_csi-r2`` and runs
  the own checks on its layout (``make checks-r2``). ``make handoff-r2`` writes its views. Release 2.0 is the
  release: ``make signoff`` and ``make handoff`` run those two, and ``make signoff-1.2`` and ``make handoff-1.2``
  rebuild and write release 1.2.

Beside every locked limit, release 2.0 must be at least as good as release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - core insertion at SS, flops and SRAM clock pins, lanes included
     - 348.1 ps
     - at most 340 ps
   * - core skew at SS and FF
     - 65.0 ps, 51.4 ps
     - at most 80 ps
   * - worst setup at SS, every mode
     - +15.0 ps
     - at least +15.0 ps
   * - worst hold at FF, every mode
     - +4.2 ps
     - at least +4.2 ps
   * - hold-cell area
     - 8.28%
     - at most 8.28%
   * - block power on the workload
     - 108.24 mW
     - at most 108.24 mW

Release 2.1
-----------

Release 2.1 repairs the two transfers between the ring and the core (section Clocks, resets and test). Releases 2.0
and earlier differ from it in three ways. A configuration transfer could start after the first byte of a write frame
had been written, so the core could use a register with only some of its bytes new until the next transfer. The
ring could copy the status between the data bytes of a read frame, so a 16-bit counter could be read as the low byte
of one transfer and the high byte of the next. The held banks were loaded at every edge of their own side's reset.

The repair is in ``csi_ring_node`` and ``csi_regs``:

* The ring node marks the data bytes of a read frame that it executes (``reg_re``).
* A configuration transfer does not start while ``reg_we`` is high or the ring is in reset, so the bank is loaded
  after the last byte of a frame.
* While ``reg_re`` is high the ring neither copies the status nor changes its acknowledge. The acknowledge still rises
  in the cycle of the copy, so the ring's answer to a first-after-reset status follows as before.
* The clock gate of each held bank is enabled by its transfer's start alone, and the status transfer does not start
  while the core is in reset.

Release 2.0 is signed off and released, so the repair is made as an ECO on its final database, in the way of release
1.2:

* The RTL and bench changes are ``eco/eco2/rtl.patch`` and ``eco/eco2/bench.patch``. ``make eco2-sources`` applies
  release 1.2's patches and then these to copies under ``build/eco2``. Release 2.1's cases are written by the same
  generator into ``tests/cases/eco2``, and its bench reads the other cases from ``tests/cases/eco1``.
* The netlist change is a unit of gates, ``eco/eco2/ring_transfer_gates.sv``, whose inputs are released nets (flop
  outputs, the D nets of four flops, the released enable of the status copy's gate and the buffered
  ``ring_in_valid``) and whose five outputs take the place of the released nets on the D pins of ``config_req`` and
  ``status_ack`` and on the enables of the three clock gates. It is synthesized alone. The D nets of ``config_req``,
  ``status_ack_d`` and ``status_req`` already carry the reset, so the unit needs no reset net of its own.
* The ECO stage (``make eco-top-eco2``, ``flow/eco2_stage.py``) adds the unit's gates to release 2.0's final
  database, removes the released gates that no longer drive anything, and places each new gate in a run of fill of
  its own threshold voltage near its loads, so that no released cell moves and no implant edge is added. A changed
  pin under 15 ps of hold slack gets delay cells. Only the changed nets are routed again.
* Release 2.1 has its own sign-off configuration, ``whistler_csi-eco2``, with the locked limits of the top, a
  ``[frozen]`` table against release 2.0's final database and its own goals. ``make signoff-eco2`` judges the lane,
  release 2.0 and release 2.1 and runs the own checks on both tops, and ``make handoff-eco2`` writes release 2.1's
  views. Release 2.1 is the release, so ``make signoff`` and ``make handoff`` run these two.

The ECO adds no flop and moves no clock cell, so the scan chains and the clock tree are release 2.0's.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - how it is met
   * - core clock
     - 1.25 ns at SS, 38 ps setup uncertainty, 5% OCV, 10% on the SRAM views
     - multiplier in two stages, argmax in two, rsqrt in five, macro inputs from flops through at most the grant
       logic, macro outputs captured at once
   * - ``rd_req_ready``
     - 500 ps in plus 625 ps out leave 87 ps
     - driven from a flop
   * - read latency
     - first beat within 4 cycles
     - 3 cycles
   * - selector step
     - 14 cycles
     - 4 cycles, rsqrt beside the factor-column read, assertion in the RTL
   * - row update
     - 256 cycles with SRS saturated, for 4 lanes
     - one word a cycle from a queue fed by two halves; 512 cycles with 2 lanes
   * - selection
     - 2,000 cycles a subband, for 4 lanes
     - 1,649 cycles measured with 4 lanes, 2,673 with 2
   * - hold buffers
     - under 10% of standard-cell area
     - SRAM clock pins about 25 ps ahead of the flops
