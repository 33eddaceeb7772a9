Whistler-CSI interface
======================

Whistler-CSI takes channel vectors and select beats on the SRS stream, answers channel reads from the precoder, sends
the selected layers of each subband on the result stream, and is configured over the register ring. Every port is
sampled and driven on the rising edge of its clock. Formats of the values are given in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``srs_valid``
     - in
     - 1
     - core
     - beat offered
   * - ``srs_ready``
     - out
     - 1
     - core
     - beat accepted when both are high
   * - ``srs_data``
     - in
     - 256
     - core
     - 8 antennas of 16-bit I (low) and Q (high), antenna ``8b + i`` of beat ``b`` in bits ``[32i+31:32i]``
   * - ``srs_user``
     - in
     - 5
     - core
     - user of the vector
   * - ``srs_subband``
     - in
     - 3
     - core
     - subband of the vector
   * - ``srs_last``
     - in
     - 1
     - core
     - marks beat 3 of a vector
   * - ``srs_select``
     - in
     - 1
     - core
     - select beat: no channel data, starts a selection
   * - ``rd_req_valid``
     - in
     - 1
     - core
     - read request offered
   * - ``rd_req_ready``
     - out
     - 1
     - core
     - request accepted when both are high
   * - ``rd_req_addr``
     - in
     - 8
     - core
     - ``{subband, user}``
   * - ``rd_rsp_valid``
     - out
     - 1
     - core
     - response beat, no back-pressure
   * - ``rd_rsp_last``
     - out
     - 1
     - core
     - marks beat 3
   * - ``rd_rsp_data``
     - out
     - 256
     - core
     - beat ``b`` of the vector, in the SRS beat format
   * - ``res_valid``
     - out
     - 1
     - core
     - result beat offered
   * - ``res_ready``
     - in
     - 1
     - core
     - beat taken when both are high
   * - ``res_data``
     - out
     - 128
     - core
     - result beat
   * - ``res_last``
     - out
     - 1
     - core
     - marks the summary beat, the last of a subband
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - ring byte offered, no back-pressure
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - ring byte sent
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - ring byte
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: reset bypass, clock-gate test enable
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

In functional use ``scan_en`` and ``test_mode`` are held low. Outputs are driven from flops, and no ready output
depends on an input in the same cycle. An offer on ``srs_valid`` or ``rd_req_valid`` is held, with its data, until it
is taken.

SRS stream
----------

A vector is 4 beats with the same ``srs_user`` and ``srs_subband``, beat ``b`` carrying antennas ``8b`` to ``8b + 7``, and
``srs_last`` set on beat 3 alone. The ingest counts the beats itself. A vector is committed whole, in one cycle, and
only after its beat 3 has been accepted, so a reader never sees part of a vector.

A select beat has ``srs_select`` set. Its data, user, subband and ``srs_last`` are ignored. It copies the selection
registers (``sigma2``, ``sinr_scale``, ``sinr_threshold``, ``layer_limit``, ``user_mask``) and queues a selection of all 8
subbands behind every vector accepted before it. It is a barrier: no vector accepted after it is committed until every
row update queued before it has written back. A selection sees exactly the vectors accepted before its select beat.

A vector breaks, and is dropped and counted in ``broken_count``, in these cases:

.. list-table::
   :header-rows: 1

   * - case
     - beats dropped
     - the breaking beat
   * - ``srs_user`` or ``srs_subband`` changes at beat 1, 2 or 3
     - the beats before it
     - is beat 0 of the next vector
   * - a select beat at beat 1, 2 or 3
     - the beats before it
     - starts its selection
   * - ``srs_last`` set at beat 0, 1 or 2
     - the beats up to and with it
     - is dropped with the vector
   * - ``srs_last`` clear at beat 3
     - all four
     - is dropped with the vector

A beat that changes user or subband is judged as beat 0 of the next vector, so with ``srs_last`` set it breaks that
vector as well.

``srs_ready`` is low during reset and the initialization sweep (256 cycles after reset), while the ingest waits for the
channel macros, while the work queue is full, and while a queued select beat holds later vectors.

Channel read port
-----------------

A request ``rd_req_addr = {subband, user}`` is answered by 4 beats on consecutive cycles, beat ``b`` holding antennas
``8b`` to ``8b + 7`` in the SRS beat format and ``rd_rsp_last`` on beat 3. The first beat is presented 3 cycles after the
request handshake. ``rd_rsp_valid`` has no back-pressure. A new request can be accepted every 4 cycles.

``rd_req_ready`` is low during reset and the initialization sweep, and it also drops after the current read while the
ingest is waiting for the channel macros. The ingest waits for one read at most, and a request waits at most 2 cycles
for the ingest, so neither side can be held off without limit.

Result stream
-------------

Every subband of a selection sends its layers in order and then one summary beat, which carries ``res_last``. A subband
with no layer sends the summary beat alone, so the consumer always sees 8 summaries per select beat, in subband order.

Layer ``k`` is a header beat followed by ``ceil((k + 1) / 4)`` factor beats. The factor beats carry the row
``l_{0,s_k}`` to ``l_{k,s_k}`` (the last being the real diagonal), 4 entries a beat, entry ``j`` of the beat in bits
``[32j+31:32j]``, I low and Q high. Entries past ``l_{k,s_k}`` in the last beat are zero.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - ``[127:126]``
     - ``2'b01``
   * - ``[125:123]``
     - subband
   * - ``[122:119]``
     - layer ``k``
   * - ``[118:114]``
     - user ``s_k``
   * - ``[113:109]``
     - exponent ``e`` of the user
   * - ``[108:102]``
     - SINR exponent ``SE``
   * - ``[101:86]``
     - SINR mantissa ``SM``
   * - ``[85:0]``
     - zero

.. list-table:: Summary beat
   :header-rows: 1

   * - bits
     - field
   * - ``[127:126]``
     - ``2'b11``
   * - ``[125:123]``
     - subband
   * - ``[122:118]``
     - layer count, 0 to 16
   * - ``[117:102]``
     - selection number
   * - ``[101:0]``
     - zero

The selection number is the count of selections whose subband 7 summary beat has been taken since the last core
reset, as it stands in the cycle in which the beat is offered, and it wraps at 65,536. Selections are therefore
numbered 0, 1, 2 and on in the order of their select beats, and all 8 summaries of a selection carry the same number,
also when the next selection's first summary is offered in the cycle right after the handshake of the last one. A
core reset restarts the numbering at 0, and a ring reset alone leaves it as it is. ``select_count`` counts the same
handshakes, but the ring's copy lags by up to a status transfer, so the two agree only while the block is quiet.
Release 1.2 carries the field, and release 1.1 sends zero in these bits.

``res_valid`` is low during reset. While ``res_ready`` is low the beat is held unchanged, and the selection stalls
once both factor banks hold unsent results.

Register ring
-------------

A ring frame is a run of bytes with ``ring_in_valid`` high, framed by at least one cycle with it low. The node passes
every byte on to ``ring_out`` one ring cycle later, changing only the hop byte and, for a read addressed to it, the
data bytes.

.. list-table:: Frame
   :header-rows: 1

   * - byte
     - content
   * - 0
     - hop count ``H``
   * - 1
     - bit 7: 1 for a write, 0 for a read; bits 6 to 3: ignored; bits 2 to 0: data length ``L``, 1 to 4
   * - 2
     - register byte address
   * - 3 to ``2 + L``
     - data, lowest address first

A node with ``H = 1`` executes the frame and passes it on with ``H = 0``. A node with ``H > 1`` passes it on with
``H - 1``, and a node with ``H = 0`` passes it on unchanged. A read replaces the data bytes with the register bytes as
they pass. A write takes effect only when the frame has exactly ``3 + L`` bytes and ``L`` is 1 to 4, and any other
frame is not executed. A write frame reaches the core whole, in one configuration transfer. A read with ``L`` of 0 or 5 to 7 is not executed. A cut read frame therefore arrives with some
bytes replaced, and the ring controller discards it by its length. The byte address wraps from 0xFF to 0x00 within a
frame. After a ring reset the node passes nothing and parses nothing until it has seen ``ring_in_valid`` low, and,
counting the first ``ring_clk`` edge that sees ``ring_rst_n`` high as edge 1, a frame whose first byte comes before
edge 4 is dropped whole.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``forget_shift``
     - rw, bits 2:0
     - 0
     - forgetting shift ``k``, copied at beat 0 of each vector
   * - 0x01
     - ``layer_limit``
     - rw, bits 4:0
     - 16
     - most layers per subband; values above 16 act as 16
   * - 0x02
     - ``sinr_scale``
     - rw, 16 bits
     - 0x0100
     - SINR scale, 8 fraction bits
   * - 0x04
     - ``sigma2``
     - rw, 32 bits
     - 0x00000100
     - noise power in norm units
   * - 0x08
     - ``sinr_threshold``
     - rw, bits 22:0
     - 0
     - a subband stops when ``{SE, SM}`` of the best candidate is below this
   * - 0x0C
     - ``user_mask``
     - rw, 32 bits
     - 0xFFFFFFFF
     - candidates that may be selected
   * - 0x10
     - ``broken_count``
     - ro, 16 bits
     - 0
     - dropped vectors, saturating
   * - 0x12
     - ``select_count``
     - ro, 16 bits
     - 0
     - finished selections (all 8 subbands sent), wrapping
   * - 0x14
     - ``status``
     - ro, bits 1:0
     - 0
     - bit 0: core ready (sweep done); bit 1: a selection is running, from its start until its subband 7 has been
       selected

Registers wider than a byte are little-endian. Writes to read-only and unmapped bytes are ignored, and reads of
unmapped bytes return 0. The read-only registers show the core's status as of the last status transfer, which is at
most about 1 us old. Every byte of one read frame comes from the same status transfer. A write reaches the core
through a configuration transfer, and a read-back through the ring shows the ring's copy at once. A write is in effect
at the core at most 16 ``ring_clk`` cycles after the cycle that ends its frame, and after a ring reset the reset
values are in effect at most 16 ``ring_clk`` cycles after ``ring_rst_n`` rises. Release 2.1 holds to the rules above
that a write frame reaches the core whole and that a read frame's bytes come from one status transfer, and releases
2.0 and earlier do not (specification, section Release 2.1).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles, with the clock running
     - every core flop: queued work, a running selection, a read response or result frame part-way, the held
       beats, ``broken_count`` and ``select_count``; then the sweep clears the channel, Gram and norm macros
     - the ring's registers, which the core receives again in the ring's answer to its first status transfer, before
       the sweep ends
   * - ``ring_rst_n`` alone
     - 8 ``ring_clk`` cycles, with the clock running
     - the ring node and the registers, to their reset values; the core then receives those values in the ring's
       post-reset transfer
     - all core state; until the post-reset transfer arrives the core keeps its previous configuration
   * - both
     - 8 cycles of each clock
     - everything
     -

Counting the first clock edge that sees a reset pin low as edge 1, a port can still take a transfer at edges 1 to 3,
and from edge 4 on it takes none until the reset and the sweep have ended. The logic behind the ports is reset at
edge 4, so no port accepts a transfer while that logic is in reset. A beat or request accepted in the cycles before that is lost with
the reset. A read response cut by a core reset stops without ``rd_rsp_last``, and a result frame cut by it stops without
its summary beat. The consumer must discard the cut frame.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a read and an ingest commit of the same vector
     - the macro grant decides: a read whose beat 0 macros were read before the commit returns the old vector whole,
       and one that starts after it returns the new vector whole
   * - a tracker read and an ingest commit of the same vector
     - the commit waits until the tracker has read all 8 words of the vector
   * - the select beat and queued row updates
     - the selection starts only after every row update queued before it has written back, and vectors accepted after
       it are committed only then
   * - two vectors in a row for one user and subband
     - the second reads the committed first as its old value
   * - back-to-back reads and a waiting commit
     - ``rd_req_ready`` drops after the current read until the ingest has finished with the macros
   * - a ring write during a selection or inside a vector
     - the selection keeps the registers copied at its select beat, and a vector keeps the forgetting shift copied at
       its beat 0
   * - a second select beat while a selection runs
     - it is queued, and runs after the first with the registers copied at its own beat
   * - factor-bank reuse under a stalled ``res_ready``
     - subband ``s + 2`` waits until the result of subband ``s`` has left
   * - the selector and the result stream on one factor macro
     - the selector reads first, and the result stream waits
