Interface of tlsrx
==================

The engine takes TCP payload segments of one 50GbE port, finds the TLS 1.3 records in them, decrypts
AES-GCM records in place and reports a verdict for each record. This note gives what is seen at the
ports and registers of ``tlsrx``. It is the reference for the testbench and for integration.

Conventions
-----------

- Byte 0 of a 128-bit data word is ``[127:120]`` and comes first in sequence order. Bit ``i`` of a
  16-bit byte mask refers to byte ``i``, so mask bit 15 is byte 15 in ``[7:0]``.
- A transfer takes place in a cycle where valid and ready are both high. Valid never waits for
  ready, and a source holds its valid beat unchanged until it is taken.
- Sequence numbers are 32-bit TCP sequence numbers and wrap. Every comparison is modulo 2^32 within
  a window of 2^31.
- A record position is a byte's offset from the first byte of its TLS record header. Positions 0
  to 4 are the header, 5 to 5 + L - 17 the ciphertext and the last 16 the tag, where L is the
  header's length field.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.06 GHz (943 ps). Clocks everything but the AHB-Lite slave.
   * - ``clk_fabric``
     - in
     - Fabric clock, 400 MHz, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a synchronizer.
   * - ``rst_fabric_n``
     - in
     - Fabric reset, active low, asserted asynchronously, released through a synchronizer.
   * - ``scan_en``, ``test_mode``
     - in
     - Scan shift enable and test mode. Both are 0 in functional operation.
   * - ``scan_in[79:0]``, ``scan_out[79:0]``
     - in, out
     - Scan chains, each in one clock domain: ``[15:0]`` the top's own, ``[16i+31:16i+16]`` those
       of lane ``i``.

Ingress
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``in_valid``
     - in
     - A beat is presented.
   * - ``in_ready``
     - out
     - The engine accepts a beat in this cycle. Registered.
   * - ``in_data[127:0]``
     - in
     - Payload bytes.
   * - ``in_sop``, ``in_eop``
     - in
     - First and last beat of a segment. A one-beat segment has both.
   * - ``in_bytes[3:0]``
     - in
     - Valid bytes of the last beat, counted from byte 0; 0 means 16. Other beats are full.
   * - ``in_flow[7:0]``
     - in
     - Flow of the beat, on every beat.
   * - ``in_seq[31:0]``
     - in
     - Sequence number of the segment's first byte, with ``in_sop``.
   * - ``in_len[15:0]``
     - in
     - Payload length of the segment in bytes (1 to 65535), with ``in_sop``.
   * - ``in_lane_ready[3:0]``
     - out
     - Lane ``i`` can take a beat in this cycle. Registered.

Flow ``f`` belongs to lane ``f[1:0]``. The source presents a beat of flow ``f`` only in a cycle
where ``in_lane_ready[f[1:0]]`` is high. It may interleave beat by beat the segments of different
lanes, but has at most one open segment for each lane, so the beats of one lane arrive segment by
segment. ``in_len`` must equal the bytes of the segment's beats. The testbench treats any other use
as an error of the source.

``in_ready`` is low while the core reset is asserted, during the first 16 cycles after it is
released, and while the tracker's context update queue is nearly full. ``in_lane_ready[i]`` is low
while lane ``i`` lacks room for a beat, while a segment of a flow that has fragments waits for its
lane's notice (see Out-of-order segments), and while a command for a flow of lane ``i`` waits to be
performed (see Commands). While lane ``i`` has no open segment, or its open
segment can end with the next beat, ``in_lane_ready[i]`` is high in at most every other cycle.

Throughput
~~~~~~~~~~

A lane takes one 16-byte block per 11 cycles with AES-128 and per 15 cycles with AES-256. With 16 KB
records spread over flows of all four lanes, and the source keeping every lane supplied, the engine
delivers at least 46 bits per cycle with AES-128 and 34 with AES-256. A single flow, or flows that
all belong to one lane, run at one lane's rate: 11.6 bits per cycle with AES-128.

Egress
------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``out_valid``
     - out
     - A beat is presented. Registered.
   * - ``out_ready``
     - in
     - The receiver takes the beat.
   * - ``out_data[127:0]``
     - out
     - Data beat: the ingress bytes with plaintext in place of decrypted ciphertext. Status beat:
       the status word below.
   * - ``out_status``
     - out
     - 1 for a status beat, 0 for a data beat.
   * - ``out_sop``, ``out_eop``, ``out_bytes[3:0]``
     - out
     - Framing of the ingress segment, unchanged. 0 on status beats.
   * - ``out_flow[7:0]``
     - out
     - Flow of the beat.
   * - ``out_seq[31:0]``
     - out
     - Data beat: sequence number of its byte 0. Status beat: sequence number of the record's
       first header byte.
   * - ``out_plain[15:0]``
     - out
     - Byte ``i`` was ciphertext and is now plaintext. It is covered by the record's verdict. 0 on
       status beats.
   * - ``out_dup[15:0]``
     - out
     - Byte ``i`` repeats bytes already received and was not authenticated here. The receiver
       must discard it. It is passed unchanged. 0 on status beats.

Every ingress beat leaves as exactly one data beat with the same framing, flow and bytes, except
that decrypted bytes are replaced. Bytes that are neither plain nor duplicate (record headers, tags,
and all bytes of a flow that is not offloaded) are passed unchanged. Data beats of one flow leave in
the order in which they arrived. Beats of different flows may interleave in any order.

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[127:64]``
     - record
     - Record number (the 64-bit TLS sequence number of the record).
   * - ``[63:48]``
     - length
     - The record header's length field.
   * - ``[47:8]``
     - reserved
     - 0.
   * - ``[7:0]``
     - code
     - 1: decrypted, tag correct. 2: decrypted, tag wrong. 3: abandoned.

A flow that is offloaded gives one status beat for each record that it decrypts, after the data beat
that holds the record's last byte and the data beat that completed the record have left. A record
that was partly decrypted when the flow fell back to pass-through gives code 3 (its plaintext bytes
were not authenticated). Records of a flow that is not offloaded give no status. Status beats of one
flow may come in any order relative to each other and to the flow's later data beats.

Resync requests
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``rsync_valid``
     - out
     - A request is presented. Registered.
   * - ``rsync_ready``
     - in
     - The host side takes it.
   * - ``rsync_data[63:56]``
     - out
     - Flow.
   * - ``rsync_data[55:24]``
     - out
     - Candidate sequence number: the first byte of a plausible record header.
   * - ``rsync_data[23:16]``
     - out
     - Reason the flow left offload: 1 gap beyond a record boundary, 2 fragment table full,
       3 implausible record header. A request keeps the reason with which the flow left
       ``OFFLOAD``.
   * - ``rsync_data[15:0]``
     - out
     - 0.

Host interface
--------------

The AHB-Lite slave runs on ``clk_fabric``: ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``,
``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``, ``hreadyout``,
``hresp``, ``hrdata[31:0]``. Only 32-bit aligned accesses are allowed. ``haddr[11:0]`` selects a
register and the upper bits are ignored. Every access has at least one wait state. An access to an
unmapped address, of another size or unaligned, gets the two-cycle ERROR response after it. Bursts are taken as single accesses. ``hprot`` and
``hburst`` are ignored.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Side
     - Description
   * - 0x000
     - ``ID``
     - RO
     - fabric
     - 0x544C5331.
   * - 0x004
     - ``STATUS``
     - RO
     - core
     - [0] resync overflow (sticky), [1] a confirm answer was ignored (sticky), [2] a status beat
       with code 2 has left on the egress (sticky, release 1.1).
   * - 0x008
     - ``STATUS_CLEAR``
     - W1C
     - core
     - Writing 1 to a bit clears it in ``STATUS``.
   * - 0x00C
     - ``RESYNC_DEFERRED``
     - RO
     - core
     - Resync requests deferred because the queue was full (16 bits, saturating).
   * - 0x010
     - ``CORE_RESET``
     - RO
     - fabric
     - [0] the core side is in reset, as seen through the fabric's synchronizer.
   * - 0x014
     - ``TAG_FAILURES``
     - RO
     - core
     - Status beats with code 2 since the core reset (16 bits, saturating at 0xFFFF, release 1.1).
   * - 0x020 to 0x03C
     - ``KEY0`` to ``KEY7``
     - WO
     - fabric
     - AES key staging, key bytes 4k to 4k+3 in ``KEYk``, first byte in [31:24]. AES-128 uses
       ``KEY0`` to ``KEY3``. Reads return 0.
   * - 0x040 to 0x04C
     - ``HASH0`` to ``HASH3``
     - WO
     - fabric
     - GHASH key H = E(K, 0^128), staged like the key. Reads return 0.
   * - 0x050 to 0x058
     - ``IV0`` to ``IV2``
     - RW
     - fabric
     - Static IV (12 bytes), staged like the key.
   * - 0x060
     - ``ARG_SEQ``
     - RW
     - fabric
     - Sequence number argument of a command.
   * - 0x064, 0x068
     - ``ARG_RECORD_LO``, ``ARG_RECORD_HI``
     - RW
     - fabric
     - Record number argument of a command.
   * - 0x070
     - ``COMMAND``
     - WO
     - core
     - [7:0] flow, [11:8] operation, [16] AES-256. Performs the operation below.
   * - 0x080 to 0x08C
     - ``CTX0`` to ``CTX3``
     - RO
     - fabric
     - Context of the flow last named by a ``READ`` command.

Every access to a core-side register crosses to ``clk_core``. The slave inserts wait states until
the core side has performed it. While the core side is in reset, such an access gets the ERROR
response and nothing is performed. An access that is waiting when the core reset is asserted ends
with the ERROR response, unless the core side performed it before the reset and its answer arrives
first: it then ends with OKAY. Either way the reset clears its effect. Fabric-side registers answer
after one wait state whatever the state of the core side, except after a fabric reset (see Resets).

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - Effect
   * - 1
     - ``SET_KEY``
     - Writes the staged key, H and IV into the flow's lane, sets the key size, and makes the flow's
       context valid and not offloaded (state ``IDLE``).
   * - 2
     - ``ARM``
     - Record ``ARG_RECORD`` starts at ``ARG_SEQ``. The flow is offloaded from that byte on
       (state ``ARMED``, then ``OFFLOAD``). Ignored if the context is not valid.
   * - 3
     - ``PASS``
     - The flow stops offloading at its next segment (state ``IDLE``). A record in progress is
       abandoned.
   * - 4
     - ``CONFIRM``
     - Answer to a resync request: the candidate at ``ARG_SEQ`` is record ``ARG_RECORD``. Applied
       only if the flow is in state ``CANDIDATE`` with that candidate; otherwise ignored and
       ``STATUS[1]`` set.
   * - 5
     - ``READ``
     - Copies the flow's context into ``CTX0`` to ``CTX3``. A ``READ`` shows the context as the
       commands performed before it left it, also before they take effect at the flow's next
       segment.

``CTX0``: [2:0] state (0 ``IDLE``, 1 ``ARMED``, 2 ``OFFLOAD``, 3 ``SEARCH``, 4 ``CANDIDATE``,
5 ``CONFIRMED``), [3] AES-256, [4] received bytes lie beyond the expected sequence number,
[5] resync request pending, [31] context valid.
``CTX1``: expected sequence number. ``CTX2``: sequence number of the current record's header (or of
the candidate). ``CTX3``: low 32 bits of the current record number. For an invalid context only
the valid bit and the state are defined. A ``READ`` includes a lane's report of the flow's last
segment only once the report has entered the context update queue. Until then ``CTX1`` and
``CTX0[4]`` are the tracker's own values.

Writes to read-only registers get OKAY and are ignored. Reads of ``COMMAND`` and ``STATUS_CLEAR``
return 0. A core reset clears ``STATUS``, ``RESYNC_DEFERRED`` and ``TAG_FAILURES``, and a fabric reset
clears ``CTX0`` to ``CTX3``. In release 1.0, 0x014 is unmapped and gets the ERROR response.

Tag failures
~~~~~~~~~~~~

From release 1.1 the host can see tag failures without reading every status beat. A status beat
leaves in a core cycle in which ``out_valid``, ``out_ready`` and ``out_status`` are all 1, and it is a
tag failure if its code (``out_data[7:0]``) is 2. In the next core cycle the failure sets
``STATUS[2]`` and increments ``TAG_FAILURES``. At 0xFFFF the count stays, and ``STATUS[2]`` is still
set.

A core-side access is performed in one core cycle. Where a tag failure meets an access in that
cycle, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Access performed in core cycle C
     - Failing beat that left in cycle C-1 (counted in C)
     - Failing beat that left in cycle C-2 or earlier
   * - ``STATUS_CLEAR`` with bit 2 set
     - ``STATUS[2]`` stays set: the set wins.
     - ``STATUS[2]`` is cleared.
   * - Read of ``STATUS`` or ``TAG_FAILURES``
     - Not in the value read; the next read shows it.
     - In the value read.

So a failure that a read misses is never lost by a clear in the same cycle. A failing beat at the
saturated count changes nothing but ``STATUS[2]``.

A key change is made by ``PASS``, ``SET_KEY`` and ``ARM`` at a later record boundary. Records
between a TLS KeyUpdate and the new ``ARM`` fail their tag check and are left to the host.
The order of a command against traffic of the same flow is free: a command takes effect at the
flow's next segment start after the core side has performed it, and segments already accepted
finish under the old context. The core side performs a command only while its flow's lane has no
open segment, so the access waits for as long as a segment of that lane stays open. A ``SET_KEY``
then also waits until the lane has finished every segment accepted before it, with their tag checks
and the joins those wait for, so its access also waits while ``out_ready`` holds the lane's output
back.

Flow states and framing
-----------------------

Each flow has a context: state, expected sequence number, the current record's header position
and length, the record number and the key size. A core reset makes every context invalid, which
reads as ``IDLE``.

- ``IDLE``: every byte passes unchanged. The expected sequence number is the highest end of the
  flow's segments.
- ``ARMED``: as ``IDLE`` until the in-order data reaches the armed sequence number. The record
  there is the armed record, and the flow is ``OFFLOAD`` from its header on. If a segment starts
  beyond the armed sequence number, or the expected sequence number is already past it, the flow
  goes to ``SEARCH`` (reason 1). Before the flow's first segment after ``SET_KEY`` the expected
  sequence number is not compared. ``CTX2`` holds the armed sequence number.
- ``OFFLOAD``: the engine walks the in-order data from record header to record header. Each header
  must be plausible (type 20 to 23, version 0x0303, length 17 to 16640), or the flow goes to
  ``SEARCH`` at that header (reason 3), and the search starts with that header's bytes. The bytes
  of each record are handled as below.
- ``SEARCH``: pass-through. The engine looks in the in-order data for a header of type 23, version
  0x0303 and length 17 to 16640. The first one found becomes the candidate: the flow goes to
  ``CANDIDATE`` and a resync request is sent with the candidate's sequence number.
- ``CANDIDATE``: pass-through, following record lengths from the candidate. An implausible header at
  a walked boundary sends the flow back to ``SEARCH``, and the search starts with that header's
  bytes. A gap sends it back to ``SEARCH`` too. A ``CONFIRM`` that matches the candidate makes it
  ``CONFIRMED``, with the current record number set to the confirmed number plus the records walked
  since the candidate. A walked header is plausible by the ``OFFLOAD`` rule, and the walked count
  rises at each header's first byte.
- ``CONFIRMED``: pass-through, following record lengths, until the first record header whose first
  byte arrives after the ``CONFIRM``, where the flow returns to ``OFFLOAD``.

A gap in ``SEARCH``, ``CANDIDATE`` or ``CONFIRMED`` sends the flow to ``SEARCH``, which starts again
at that segment, and the expected sequence number moves to the end of that segment. Retransmitted
bytes are not searched.

Segments and the expected sequence number
-----------------------------------------

In ``OFFLOAD`` the expected sequence number is the end of the contiguous data received, including
fragments that the lane has joined. In the other states it is the highest end of the flow's
segments, so an older copy does not move it back, and after a gap a late copy of the missing data
lies behind it although the receiver never had it. That is why such bytes are not marked. A segment
is split at the expected sequence number. The part before it is a retransmission: it passes
unchanged, and in ``OFFLOAD`` it is marked in ``out_dup``. The part from it on is new. In other
states nothing is authenticated, so no byte is marked.

In ``OFFLOAD``, new data inside the current record is decrypted, also when it lies ahead of the
expected sequence number (out of order). New data that lies ahead of the expected sequence number
and reaches beyond the current record's end cannot be framed: the flow goes to ``SEARCH``
(reason 1) at that segment, and the current record is abandoned unless all of it has arrived. So
does new data ahead of the expected sequence number while the current header is incomplete.

A record is abandoned with status code 3 only if at least one of its ciphertext bytes was
decrypted. After ``PASS``, or after ``ARM`` or ``SET_KEY`` on a flow in ``OFFLOAD``, the record in
progress is abandoned at the flow's next segment, so a flow with no further traffic gives that
status beat only when its next segment arrives.

Out-of-order segments
---------------------

Ciphertext bytes are decrypted wherever they arrive, and the lane keeps up to four fragments for
each flow. A fragment is a contiguous range of one record's positions (ciphertext and tag) with
the GHASH of its complete 16-byte blocks, its ragged head and tail bytes and its tag bytes.

- A byte of a new range that lies inside an existing fragment of the same record is a duplicate:
  it is not decrypted and not hashed, passes unchanged and is marked in ``out_dup``. This also
  covers a forged copy of bytes already received.
- Other bytes are decrypted and hashed into the fragment that ends where they start and is still
  open, or else into a new fragment.
- A fragment is closed when its end reaches another fragment's start (the two are then linked),
  when the flow's next new range starts beyond its end, and when it reaches the record's end.
- Two linked fragments are joined once the second one is closed. The join goes to the shared
  combine unit, and when its result returns the two become one fragment.
- A flow that would need a fifth fragment goes to ``SEARCH`` (reason 2) at its next segment. The
  range that needed it, and the rest of that segment, pass unchanged with neither mask bit set. A
  fragment that holds only tag bytes takes a slot too. A join holds both its slots until its result
  returns, so whether a range needs a fifth fragment can depend on the combine unit's queue. A
  join's result returns at most 450 core cycles after its lane sends it.
- Linked fragments count as contiguous for the expected sequence number whether or not their join
  has returned.
- When one fragment covers the whole record and no join is outstanding, the lane hashes the length
  block, checks the tag and sends the status beat.
- After each segment of a flow that has fragments, the lane reports the flow's new contiguous end.
  The expected sequence number is the larger of the tracker's own value and that end, so a report
  never moves it back. A report that enters the context update queue after a command has taken the
  flow out of ``OFFLOAD`` is dropped, and the expected sequence number keeps the tracker's own value.
- ``in_lane_ready[i]`` falls in the cycle after the last beat of a segment of lane ``i`` is
  accepted. It stays low until that segment has been walked and, if its flow had fragments, until
  the lane's report has entered the context update queue. So a segment that starts at the new end
  is framed correctly, at a cost of a few cycles for each segment end on that lane.
- When a flow leaves ``OFFLOAD``, or is re-armed or confirmed, its fragments are cleared, except
  those of a record that has fully arrived and awaits its verdict. That record still gets its
  status beat.

Resync queue
------------

Requests wait in a queue of 8, the one presented on ``rsync_*`` among them, while ``rsync_ready`` is
low. A flow whose request finds the queue full keeps it pending in its context and sets
``STATUS[0]``, and ``RESYNC_DEFERRED`` counts it. The request is then sent at a later walked record
header, with that header as the new candidate, once there is room. The pending candidate moves along
with the walk, and ``RESYNC_DEFERRED`` counts each flow once when its request becomes pending. A
flow that goes back to ``SEARCH`` drops its pending request, and a new candidate that finds the
queue full is counted again. A ``CONFIRM`` that matches a pending candidate is applied.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n`` alone
     - 20 ns
     - Clears every core-side pipeline, FIFO, lane and queue. Every flow context becomes invalid
       (``IDLE``) and every fragment is freed. ``in_ready``, ``in_lane_ready``, ``out_valid`` and
       ``rsync_valid`` are low from the assertion until 16 core cycles after the release. The
       fabric side sees the reset within three fabric cycles. A core-side access then gets ERROR,
       and one waiting ends with ERROR unless its answer arrived first. Fabric-side registers keep
       their values.
   * - ``rst_fabric_n`` alone
     - 20 ns
     - Clears the AHB-Lite slave and the staging registers. ``hreadyout`` is high and ``hresp``
       OKAY during reset. A core-side operation already handed to the core side completes there
       with the staged operands, and the staging registers are cleared once it has; otherwise none
       is performed. The core side keeps all flow state, ``STATUS`` and
       ``TAG_FAILURES``, and traffic continues.
   * - both
     - 20 ns
     - Both of the above.

The slave leaves its reset on the second rising edge of ``clk_fabric`` after ``rst_fabric_n`` rises,
through its synchronizer. A transfer whose address phase is sampled on that second rising edge
completes at once with OKAY and no wait state: a write to a fabric-side register is performed,
nothing else is, and a read returns no defined data. A transfer sampled on an earlier edge has no
effect. From the next cycle on, transfers are served as usual, except that the transfer after a
write taken on that edge gets one more wait state. While an operation handed to the core side
before the reset still runs there, a write taken on that edge takes effect once the operation
has completed, and every later transfer waits until then. The fabric side's view of the core reset
is cleared by the fabric reset too, so after any fabric reset, alone or with the core reset,
``CORE_RESET`` reads 1 and core-side accesses get ERROR for two more fabric cycles. After a core
reset, core-side accesses get ERROR until the fabric side sees the core side out of reset. The first
core-side read that gets OKAY returns ``TAG_FAILURES`` as held after a fabric reset alone, and as 0
after a core reset.

20 ns is eight fabric cycles. It covers the synchronizers (three cycles of the destination clock)
and the bridge handshake (request and acknowledge each cross one synchronizer). SRAM contents
survive a reset and are never used after one without being written again. After a core reset the
host must send ``SET_KEY`` and ``ARM`` again for each flow.
