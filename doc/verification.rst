Verification of tlsrx
=====================

We verify ``tlsrx`` at its ports against the interface note (doc/interface.rst). A reference model in
Python describes what every flow does with its segments and the host's commands, and writes the
stimulus and the expected output of each testbench run into a case file. The top-level testbench in
``tb/`` drives those files into the RTL (and into the netlists at sign-off) and checks every egress
beat, status beat, resync request and register read against them. The model and the testbench are
written from the interface note, not from the RTL.

Reference model
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``model/aes.py``
     - AES-128 and AES-256 block encryption after FIPS 197, sections 5.1 and 5.2.
   * - ``model/gcm.py``
     - GF(2^128) multiplication, GHASH, GCTR and AES-GCM after NIST SP 800-38D, sections 6.3 to 7.2,
       and the fragment join G * H^n xor G'.
   * - ``model/tls.py``
     - TLS 1.3 record layer after RFC 8446, sections 5.2 and 5.3: record header, nonce (static IV xor
       the padded record number), the header as additional data.
   * - ``model/engine.py``
     - The engine at its ports: flow contexts and states, framing, the split at the expected sequence
       number, fragments, notices, status beats, resync, commands and registers.
   * - ``model/gen_cases.py``
     - Writes ``tests/cases/<run>.txt`` and checks each file before writing it.
   * - ``model/test_model.py``
     - pytest: known answers, join identity, TLS round trip, model behaviour, case files.

The engine model keeps one context for each flow and takes the segments of a lane one at a time in
file order. A host command takes effect between two segments of its flow. The model assumes that a
lane's notice reaches the flow's context before the next segment of that lane is framed, which the
hold rule of the interface note guarantees, so the expected sequence number that frames a segment
always includes the fragments linked by the segment before.

Two things depend on timing that the model does not see, and the generator keeps both out of the
cases:

- A join is outstanding until the combine unit answers, and its two fragments hold two slots until
  then. When a new fragment is needed and the count would reach five only if some join were still
  outstanding, the model refuses the case. The generator then separates the segments by ``B`` and a
  wait, after which every join has returned.
- Resync requests queue while ``rsync_ready`` is low. The model counts them from the point where a
  case sets ``P rsync_ready_pct 0``. A later ``P rsync_ready_pct 100`` is followed by a wait, after
  which the model takes the queue as empty. Requests of different lanes that could meet at a full
  queue are separated by ``F`` and a wait.

Neither case is tested by the bench. The interface note lets the first depend on the combine unit's
queue and the second on which request reaches the full queue first, so a case file could hold only
one of the outcomes that the note allows. The message model (Protocol models, Message model) holds a
join's slots until its result returns and lets another flow's request fill the resync queue, so its
states include both orders. We did not run it for this note.

Bytes that the model writes out as plaintext are ``ciphertext xor keystream`` of the record they belong
to, and each verdict is the GCM tag check over the record as first received. Duplicate bytes (also
forged ones) never enter a record.

Checks of the model
~~~~~~~~~~~~~~~~~~~

The generator replays every case it writes with the functions of ``aes.py``, ``gcm.py`` and ``tls.py``
alone, without the engine model's state, and refuses to write a file that fails:

- every byte that is not marked plain leaves unchanged, and framing and sequence numbers follow the
  segment;
- every plain byte is its ingress byte xor the keystream of its record, no position is decrypted twice,
  and every plain byte belongs to a record that has a status beat;
- a record with code 1 or 2 was wholly decrypted, and its code agrees with the tag over the record as
  first received;
- a record with code 3 has at least one plain byte;
- every resync candidate points at a header of type 23, version 0x0303 and a plausible length.

``python3 -m pytest -q model/`` runs the known answers, the join identity (whole blocks, a shared
boundary block folded in with n + 1, and a wrong n that must fail), a TLS round trip, behaviour checks
of the model (in-order records, retransmission and straddle, swaps, a forged duplicate, a fifth
fragment, a gap beyond the record end with resync and confirm, an ignored confirm, an implausible
header, ``ARMED`` with a segment beyond, ``PASS`` mid-record, the deferred request, register errors, a
core reset, a header split over three segments across the sequence wrap), 60 random arrival orders of
one flow replayed as above, the replay of every case file, and a check that every file matches what
the generator writes now. Three tests alter a case file (a plaintext byte, a code, a passed byte) and
expect the replay to fail.

Known-answer vectors
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Source
   * - ``tests/fixtures/fips197_aes.txt``
     - FIPS 197, Advanced Encryption Standard, Appendix C.1 (AES-128) and C.3 (AES-256).
   * - ``tests/fixtures/gcm_mcgrew_viega.txt``
     - The Galois/Counter Mode of Operation (GCM), McGrew and Viega, test cases 2, 3, 4, 14, 15 and 16
       (key, IV, additional data, plaintext, H, ciphertext, tag).

Rules the model applies where the interface note is open
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Topic
     - Rule in the model
   * - ``out_dup`` outside ``OFFLOAD``
     - Only a flow in ``OFFLOAD`` marks bytes behind the expected sequence number as duplicates. Every
       byte of a flow in any other state has ``out_dup`` and ``out_plain`` low.
   * - Gap in a pass-through state
     - In ``SEARCH``, ``CANDIDATE`` and ``CONFIRMED`` a segment that starts beyond the expected
       sequence number sends the flow to ``SEARCH``, and the search starts afresh with that segment.
       Bytes behind the expected sequence number are not searched.
   * - ``OFFLOAD`` with a header not yet parsed
     - A segment ahead of the expected sequence number while the current record's header is
       incomplete cannot be framed: ``SEARCH`` with reason 1.
   * - Walked boundaries
     - In ``CANDIDATE`` a walked header is plausible by the ``OFFLOAD`` rule (type 20 to 23). The
       record count of a ``CONFIRM`` rises at the first byte of each walked header. ``CONFIRMED``
       becomes ``OFFLOAD`` at the first byte of the next header that arrives after the command.
   * - Reason of a later request
     - A request keeps the reason with which the flow left ``OFFLOAD`` or ``ARMED``. Reason 4 is never
       sent, because ``PASS`` leads to ``IDLE``, which does not search.
   * - Code 3
     - A record gets code 3 when the flow leaves ``OFFLOAD`` (gap, full table, ``PASS``, ``ARM``,
       ``SET_KEY``) after at least one of its ciphertext bytes was decrypted and before all of it
       arrived. After a command, the status beat comes with the flow's next segment, before that
       segment's data beats. A record with no decrypted byte gets no status beat.
   * - Writes to read-only registers
     - OKAY, and ignored. Reads of ``COMMAND`` and ``STATUS_CLEAR`` return 0 with OKAY.
   * - Core reset
     - Clears ``STATUS`` and ``RESYNC_DEFERRED``. ``CTX0`` of an invalid context reads 0 in the valid
       bit and the state; its other fields are not checked.
   * - Fabric reset
     - Clears ``CTX0`` to ``CTX3`` with the staging registers.
   * - ``CTX`` fields
     - ``CTX2`` holds the armed sequence number in ``ARMED``. ``CTX1`` in ``IDLE`` and ``ARMED``
       before the flow's first segment after ``SET_KEY``, ``CTX2`` in ``SEARCH``, ``CONFIRMED`` and while a request is pending, and ``CTX3`` outside
       ``ARMED``, ``OFFLOAD`` and ``CONFIRMED`` are masked in the cases.

Case files
----------

A case file holds one item a line, tokens separated by single spaces. Numbers are hexadecimal without
``0x`` where the table says hex and decimal otherwise. Lines starting with ``#`` are comments, and the
first line says that the file is generated by ``model/gen_cases.py``. The testbench reads the file
with ``$fopen``, ``$fgets`` and ``$sscanf``.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``P name value``
     - Run parameter, applied when reached: ``out_ready_pct`` and ``rsync_ready_pct`` (chance in
       percent that the ready is high in a cycle, default 100), ``measure`` (1 when the run measures
       throughput), ``timeout`` (watchdog in core cycles), ``idle_fields`` (1 puts random values on
       the ingress fields while ``in_valid`` is low).
   * - ``W addr data``
     - AHB-Lite write (hex) that must get OKAY. The testbench waits until it completes.
   * - ``WE addr data [size]``
     - Write that must get ERROR. ``size`` is ``hsize`` in decimal, 2 (word) when absent.
   * - ``R addr data mask``
     - Read (hex) that must get OKAY with ``hrdata & mask`` equal to ``data``.
   * - ``RE addr [size]``
     - Read that must get ERROR.
   * - ``S flow seq len``
     - Segment of flow ``flow`` (decimal), first byte at ``seq`` (hex), ``len`` bytes (decimal),
       followed by one ``D`` line a beat.
   * - ``D data``
     - One beat, byte 0 first, 32 hex digits. Bytes past the segment's end are 00.
   * - ``F``
     - Fence: every segment before it has been accepted.
   * - ``B``
     - Barrier: as ``F``, and every data beat, status beat and request expected before it has been
       received.
   * - ``C n``
     - Wait ``n`` core cycles.
   * - ``K name [floor [ceiling]]``, ``M 1``, ``M 0``
     - Name of the next figure, its floor and its ceiling in bits per cycle (decimal, optional), start
       and stop of its window. At ``M 0`` the testbench prints ``FIGURE name value``, the payload bits
       of data beats leaving in the window over its core cycles, and fails the run if the value is
       below the floor or above the ceiling.
   * - ``X flow seq bytes sop eop plain dup data``
     - Expected data beat, in flow order: ``seq`` hex, ``bytes`` decimal as ``out_bytes``, ``sop`` and
       ``eop`` 0 or 1, ``plain`` and ``dup`` as 4 hex digits (bit i is byte i), ``data`` 32 hex digits.
       Only the valid bytes are compared.
   * - ``T flow record length code record_seq``
     - Expected status beat: ``record`` 16 hex digits, ``length`` and ``code`` decimal, ``record_seq``
       hex. It must arrive exactly once, after every ``X`` line of its flow that stands before it.
   * - ``Q flow seq reason``
     - Expected resync request, in order for each flow.
   * - ``Z kind``
     - Reset point (``core``, ``fabric`` or ``both``): the testbench waits as at ``B``, asserts the
       reset for 20 ns and releases it. Expectations after it cover only what follows.
   * - ``E``
     - End of the case.

Segments of one lane (``flow & 3``) are driven in file order, and the testbench interleaves the lanes
beat by beat at random among those whose ``in_lane_ready`` bit is high. ``W`` and ``R`` wait until
every segment before them has been accepted. ``W!`` and ``R!`` go out as soon as they are reached, and
appear only where no flow they affect has traffic in flight. A ``T`` line stands right after the
``X`` line of the beat that completes its record, or, for code 3, before the data beats of the segment
that carried the abandon. A ``Q`` line stands after the beat in which its candidate header completed.
Every ``READ`` command follows a ``B`` (or an ``F`` while requests are held) and a wait, so that the
last notice has reached the context. After a core reset the first accesses are to fabric-side
registers, and core-side accesses follow a wait, because the fabric sees the end of the reset only
through its synchronizer.

Runs
----

Every record of every run is checked byte for byte and by its status beat. The testbench adds the
mid-traffic resets and the accesses in the first cycle after each reset to the three reset runs
itself. The last column names the rows of the design review (doc/design_review.rst) that a run
covers.

A port monitor runs beside every run. It checks that ``in_ready``, ``in_lane_ready``, ``out_valid`` and
``rsync_valid`` are low at every ``clk_core`` edge while ``rst_core_n`` is low, from the first edge of
a reset on, and for 16 cycles after its release, so no beat is taken in the first cycles of a core
reset. It also checks that a beat or request held by a low ready stays unchanged, that control outputs
are never unknown, and the two-cycle ERROR response and ``hreadyout`` during a fabric reset. Last, it
checks that ``in_lane_ready[i]`` is low in the cycle after lane ``i`` took the last beat of a
segment, the one cycle of a lane's timing that the interface note fixes.

Every status beat with code 1 or 2 is also checked against the data beats that have left. The
testbench keeps the sequence numbers and byte counts of the last 4,096 data beats of each flow at the
egress, and a status beat fails the run unless those beats hold every byte of its record, header and
tag included. So the beat with the record's last byte and the beat that completed the record must
both have left. A byte marked in ``out_dup`` counts as well, because its first copy left before it.
The check covers every flow, also those that no case line describes.

The testbench also measures, for each lane, the longest run of cycles in which ``in_lane_ready`` stays
high while a segment of the lane is open with at least four beats still to send. A lane with room in
its queue takes such beats in consecutive cycles until its descriptor credits run short, which takes
three or four beats even when only that lane is fed. Without a fault the longest run is 4 to 52
cycles on the lanes that the check covers. A run fails when a lane that got a segment of 32 beats or
more never held its ready for three cycles in a row. A lane credit count that is off by 16 in every
other cycle only halves the lane's ready, which no data check sees.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks
     - Design review
   * - ``workload``
     - 16 AES-128 flows, then 16 AES-256 flows, four a lane, one 16 KB record a flow (length 16401) in
       1,448 and 8,948-byte segments. Two flows wrap their sequence numbers. 525 KB of payload.
     - Every record passes. ``FIGURE aes128_bits_per_cycle`` and ``FIGURE aes256_bits_per_cycle`` over
       the middle of each phase, at or above 46.0 and 34.0 and at most 46.8 and 34.3 (below). Activity
       for power.
     - R1, R7
   * - ``single_lane``
     - One AES-128 flow, three 16 KB records in order in 1,448-byte segments.
     - ``FIGURE single_lane_bits_per_cycle`` at or above 11.6, one lane's rate, and at most 11.7
       (below).
     - R1, R7
   * - ``tagfail``
     - Corrupted tags and ciphertext, in order on one flow and out of order on an AES-256 flow (an
       error inside a segment ahead of a gap, a tag error in a tag-region segment ahead).
       ``out_ready`` high 70% of cycles. Then one flow a lane with 300 records of 1 to 40 ciphertext
       bytes in segments of 1 to 100 bytes, most of them 8 bytes or less. Every fifth of these
       records is completed by an out-of-order piece: its end arrives ahead of a gap, and the piece
       that fills the gap comes last.
     - Code 2 for each corrupted record, code 1 for the others, plaintext of the corrupted ciphertext.
       Every status beat of the short records leaves after the data beats that hold its record's
       bytes (above).
     -
   * - ``ahb``
     - Every register, unmapped, unaligned, byte and halfword accesses, ``STATUS_CLEAR``, ``READ`` in
       ``IDLE``, ``ARMED`` and ``OFFLOAD`` with a fragment open and closed. ``PASS`` between records and
       on an ``IDLE`` flow, ``ARM`` on a flow without a valid context. The testbench then sends
       writes each followed at once by a read (below).
     - Read values, write-only registers reading 0, ERROR responses, ``CTX0`` to ``CTX3``, read data
       right behind a write.
     -
   * - ``reorder``
     - Eight flows on four lanes, ``out_ready`` high 50%: adjacent swaps, go-back-N after a loss,
       straddling resends, a forged copy of a range held ahead of a gap, joins whose successor keeps
       growing (in order and ahead), a fifth fragment, an abandoned record with an open fragment
       followed by the same positions out of order in a later record after ``CONFIRM``, a tag-region
       segment ahead inside its record and one reaching past the record's end. The eight scenarios
       run four times, one lane further each time, so every lane sees each of them. Then swapped
       pairs of pieces on every lane whose joins all fall on a block boundary. Then 16 flows in
       fragment table entries 44 to 47 of every lane hold two pieces ahead at once and take turns
       segment by segment, so each lane reloads their slot flags from the table. Then on every lane
       a record that completes on one flow, with a 12-byte piece of another flow right behind it
       that links two fragments while the record's tag is checked. Then records whose header comes
       alone, ahead of their pieces: on flows of entries 7 and 10 taking turns, with three pieces
       ahead so all four slots are in use, and on flows 48 to 51 with two, so the first bytes join
       slot 0 from slot 2. Then flows that leave offload or are re-armed while a join of their
       record is in the combine unit (below). Last, on every lane a segment that needs a fifth
       fragment and runs on into the second or third record after the refused one, on one lane after
       duplicate bytes and on one followed by ``PASS``.
     - Duplicates marked and unchanged, every tag passes where the record arrived whole, code 3 and
       requests with reasons 1 and 2, offload again after ``CONFIRM``, the record number of a status
       beat whose tag check overlaps a join, a verdict for every record of the two scenarios whose
       header comes alone. Code 1 for a record that fully arrived before its flow left offload, code 3 and a
       clean verdict for the next record where the flow was re-armed. Code 3 for the refused record
       and no status for the records run on into.
     - R2, R5, R8, R16
   * - ``resync``
     - ``rsync_ready`` held low while nine flows lose a record header, then released. A lost header with
       the host's answer two records late under traffic on three other flows. A planted false
       candidate whose walk fails, with the answer for it arriving after the new candidate. An
       implausible header in ``OFFLOAD``. A gap while a candidate is walked. Last, ten flows armed
       at the first record header of a stream in the upper half of the sequence space and sent from
       its second byte on, in segments of 1 to 400 bytes: eight new flows, and two keyed again
       behind their earlier stream's end.
     - Eight requests queued, the ninth deferred (``STATUS[0]``, ``RESYNC_DEFERRED``, ``CTX0[5]``) and
       sent at a later header, ignored answers setting ``STATUS[1]``, the record number after
       ``CONFIRM`` with walked records, offload again at the next boundary. ``SEARCH`` from the
       first segment after ``SET_KEY`` and a resync request at record 1's header for every flow
       that lost its first byte.
     - R4
   * - ``rearm``
     - A KeyUpdate on one flow (a record under the new key fails), ``PASS`` mid-record, ``SET_KEY`` and
       ``ARM`` at a later boundary. ``ARM`` without ``PASS`` at a boundary and mid-record on another
       flow. A flow programmed with ``W!`` while other flows' segments are in flight. ``PASS`` after a
       record's header and a fragment of its tag alone. Then 100 records of 40 bytes on flow 25 while
       flow 29 of the same lane takes ``SET_KEY`` 300 times with ``W!``. Then ``SET_KEY`` right
       behind the last beat of a segment of 40 short records, of a 1,516-byte record, with only H or
       only the IV changed, and behind a record that waits for its join. Last, ``ARM`` behind the
       expected sequence number on flows in ``IDLE``, ``OFFLOAD`` (stopped in a header, or 2 bytes
       into a record's ciphertext) and ``SEARCH``, with a copy that starts before and one that starts
       beyond the armed byte. Then ``ARM`` inside a record in progress, for a record whose number
       has another high word, alone, followed by ``PASS`` and ``ARM``, and followed by a second
       ``ARM``, with a ``READ`` after each command. An older copy of 30 bytes in ``IDLE`` and in
       ``ARMED`` at a record far ahead, a ``READ``, ``ARM`` at record 2 and a copy of records 1 to
       3. The ingress fields are random while ``in_valid``
       is low, and 64 flows that were never written take ``SET_KEY`` and ``ARM``.
     - Records between ``PASS`` and the armed record pass unchanged without status, code 3 for the
       records cut short, record numbers after the re-arm, no status for the record whose fragment
       held only tag bytes. Code 1 and the plaintext of every short record while key writes meet its
       tag check and keystream. Code 1 under the old key, H and IV for every record accepted before
       a ``SET_KEY``. ``SEARCH`` with reason 1 and nothing marked behind the expected sequence
       number, ``CTX1`` read back. The abandoned record's own number in its code 3, and ``CTX1``
       the expected sequence number after ``ARM``, ``PASS`` and a second ``ARM``. After an older
       copy, ``CTX1`` still the end of the newest bytes, and the later copy passed unchanged in
       ``SEARCH`` with reason 1.
     - R3
   * - ``short_segments``
     - Segments of 1 to 16 bytes rotating over 32 flows on four lanes, of one flow back to back, of
       three flows sharing a lane, and one-beat swaps, then a 1,500-byte record on each flow. Last,
       128 one-beat segments on one flow of every lane, each extending a piece held ahead of a gap.
     - Every record passes, so no context update was lost in the update queue.
       ``FIGURE notified_bits_per_cycle`` over the one-beat segments at or above 17.8 (below).
     - R2, R3
   * - ``reset_core``, ``reset_fabric``, ``reset_both``
     - Offload on four flows, a reset at a quiet point, traffic before and after re-programming two of
       the flows with ``SET_KEY`` and ``ARM``.
     - Which registers keep their values, contexts invalid after a core reset (traffic passes
       unchanged), offload kept after a fabric reset, offload again after re-programming. ``IV0`` to
       ``IV2`` read 0 after the swept reset, ``CTX2`` and ``CTX3`` equal the staged words wherever the
       ``ARM`` was performed, and the ``READ`` after the reset returns its flow's context. The
       testbench adds a reset sweep over one core-side access, and in ``reset_core`` a second one
       over a write with a read right behind it (below). ``reset_fabric`` ends with back-to-back
       ``IV`` writes through a fabric reset whose release is swept over eight phases, an ``ARM``
       whose handover a fabric reset meets at 40 points, and a ``READ`` that waits behind a long
       segment when a fabric reset comes, followed by a ``READ`` that must be performed.
       ``reset_both`` ends with three rounds of a ``READ`` held on the core side behind a long
       pass-through segment when both resets fall, the core reset released first and the fabric
       reset 3.8 ns later; the ``CORE_RESET`` read four fabric cycles after the release must get one
       wait state.
     - R6

The walker's assertions read the lanes' context copies, which no reset clears. In a four-state run
they start at X, which hides an assertion that fires on an invalid ingress beat. ``make
random-start`` therefore runs ``rearm`` from three random two-state starts of the engine as well, in
``make ci`` and ``make signoff``.

Rows R9 and R10 concern synthesis and the clock tree and have no run. The header-to-dispatch latency
(R11) is not visible at the ports, so the case files carry no expectation for it. It is checked in
every run by an assertion in the dispatch stage, which the simulator evaluates and which fails the
run. The AES block count per record (R7) is not visible either, but the floor of
``single_lane_bits_per_cycle`` sees it (below).

One lane takes one AES block every 11 cycles with AES-128 (15 with AES-256), and a 16 KB record costs
1,026 blocks (1,025 counter blocks and J0) for 16,406 bytes of payload. One lane's rate is therefore at
most 16,406 * 8 / (1,026 * 11) = 11.63 bits per cycle, a quarter of the 46.5 bits per cycle of four
busy lanes. The floor of ``single_lane_bits_per_cycle`` is the interface note's 11.6. One extra AES
pass for each 1,448-byte segment, the fault of R7, costs 12 blocks a record and gives 11.49, so the
floor sees the block count.

The same rate bounds the figures from above. A window can also count blocks that were computed
before it opened and waited in a lane's keystream and output queues, at most 16 a lane. Over the
present windows of 29,880, 32,546 and 44,374 cycles that adds 0.07, 0.25 and 0.18 bits per cycle, so
the ceilings are 11.7 for ``single_lane``, and 46.8 and 34.3 for the two phases of ``workload``. A
case with the single-lane ceiling lowered to 11.5 fails with ``FIGURE single_lane_bits_per_cycle
11.63 is above its ceiling 11.50``.

A segment end of a flow with fragments holds its lane until the lane's notice has been applied. The
one-beat segments of ``short_segments`` pay that cost at every segment end, and the four lanes
together reach 18.7 bits per cycle, about 27 cycles for each segment end on a lane. The floor of
17.8 allows about 1.5 cycles more for each segment end.

The port monitor's check of ``in_lane_ready`` fails when the dispatch stage keeps a lane's ready for
one more cycle after a segment end. ``tagfail`` and ``short_segments`` both stop with that finding.

Joins in flight
~~~~~~~~~~~~~~~

The scenario of ``reorder`` on joins in flight covers R16, in which a flow leaves offload while the
join that completes its record is still in the combine unit. The record's header comes alone, a piece ahead
reaches the record's end, and then the record's first two blocks fill the gap, so one join with
n = 1,023 goes out. Its ten multiplications keep the combine unit busy for about 100 cycles. After a
wait of 90 cycles the flow's next segment starts beyond the record's end on flows 56 to 59, one a
lane, whose four joins queue in the combine unit together. On flows 52 to 55 a ``PASS`` comes first,
one lane at a time. The record must get code 1 and no code 3. This is the bench's form of the
``CLEAR_COMPLETE`` trace of the message model.

On flows 60 to 63 a third piece leaves a hole of one block, so the record is incomplete when ``ARM``
at the next record abandons it, again with the join in the combine unit. The lane must drop the
join's result, because the armed record's first fragment takes the same slot. That record's first
block comes alone and the rest only once the result has returned, so a result written into the slot
would spoil the record's hash. The record gets code 3, and the next record code 1. No run reached
the lane's drop of a pending join before.

The join's timing is not visible at the ports. We checked it in a simulation outside sign-off on
26 December 2026 that printed the state of the lanes and the combine unit. On all eight flows of
entries 13 and 14 the lane took the clear of the next segment while the join was in the combine
unit, and on the four flows of entry 15 the join's result came back after the clear and was dropped.
In the same way we saw the scenario fail on two changed copies of the lane. With the clear abandoning
a record that already went to its tag check, flow 59 gets an unexpected code 3. Without the drop of
the pending join, flow 60 gets code 2 for its next record.

Back-to-back transfers
~~~~~~~~~~~~~~~~~~~~~~

The testbench ends the ``ahb`` run with writes each followed at once by a read, whose address phase
falls in the write's data phase. The slave registers every address phase and decodes it in the first
data cycle, so such a read differs from a later one only at the bridge. A core-side request may start
there while the acknowledge of the one before is still high, and the bridge then waits in its
``PENDING`` state until it falls. No run reached that state before. The read data is the interface
note's:

.. list-table::
   :header-rows: 1

   * - Write
     - Read right behind it
     - Read data
   * - ``ARG_SEQ``, ``IV0``
     - the same register
     - the value written
   * - ``KEY0``
     - ``KEY0``
     - 0
   * - ``ID``, ``CTX0``
     - the same register
     - unchanged
   * - ``STATUS_CLEAR`` (3)
     - ``STATUS_CLEAR``
     - 0
   * - ``COMMAND``, ``CONFIRM`` of a flow without a context
     - ``STATUS``
     - 2, the answer is ignored
   * - ``STATUS``
     - ``STATUS``
     - unchanged (2)
   * - ``STATUS_CLEAR`` (2)
     - ``STATUS``
     - 0
   * - ``RESYNC_DEFERRED``
     - ``RESYNC_DEFERRED``
     - unchanged
   * - ``COMMAND``, ``READ``
     - ``COMMAND``
     - 0, and ``CTX0`` of the named flow in a later read
   * - ``COMMAND``, ``READ``
     - ``CTX0``
     - the named flow's valid bit

The core-side pairs run eight times, so that they meet the acknowledge at different phases of the
two clocks. In ``reset_core`` the testbench also sweeps the core reset over a ``READ`` with a read of
``COMMAND`` right behind it, one core cycle further each time, as it does over a single access. A
``READ`` must get OKAY exactly when ``CTX0`` shows it performed, and a read that gets OKAY must return
0. One of the offsets meets the bridge in ``PENDING`` while the core side is in reset. With the bridge
changed so that it leaves ``PENDING`` without raising its request, the ``ahb`` run fails with a bus
hang on the first read of ``STATUS_CLEAR``. With the slave changed to answer OKAY to an access that
the core reset cut short, and the sweep over a single access left out because it fails first, the
new sweep fails at its first offset.

The top's coverage run of 26 December 2026 reaches ``PENDING`` and both of its exits. The bridge never
stays there for a second cycle at the bench's clock periods, because the acknowledge before has
always fallen by the next fabric cycle, so that branch stays uncovered.

Mutants
-------

Sign-off draws its mutants from the RTL as Yosys reads it and simulates that netlist with the same
testbench. An indexed part-select write (``valid[4*write_entry +: 4] <= ...``) comes out of Yosys with a
negative base, which Verilator reads as a write to entry 0 only, so ``tlsrx_frag`` writes the flags of
each entry under its own enable and carries mutants like every other module.

Two mutants of the top's draw needed the checks above. Slot 1's valid flag written inverted for one
entry of lane 1 (entry 47, flow 189) is caught by the ``reorder`` scenario in entries 44 to 47,
which gives that flow a record code 3 in place of 1. Bit 4 of lane 0's beat credit count inverted
is caught by the ready-run check in ``workload``, ``reorder``, ``resync`` and ``short_segments``,
where lane 0 never held its ready for more than one cycle.

Two mutants of the top's control draw needed a scenario of their own:

- The tag check of lane 3 loads the record number in every cycle of a check instead of when it is
  idle. The number then follows the read data of the fragment memory's head words, which only a
  join reads while a check runs. The ``reorder`` scenario on flows 40 to 47 puts such a join right
  behind a verdict on every lane, and the status beat of lane 3 then carries the joined fragment's
  head word as its record number.
- In lane 2 the walk that finds a flow's contiguous end for the notice loses its early stop. The
  mutant is named after the notice's open flag, but the netlist shares that condition with the
  walk's state and end, so every walk takes four steps. A step without a match leaves the end where
  it is, so the notice carries the same end and open flag, but up to three cycles later, and the
  lane's ingress stays held that much longer after each segment end of a flow with fragments. No
  data check sees the delay. With the one-beat segments of ``short_segments`` the figure falls to
  17.0 bits per cycle, below its floor of 17.8.

Sign-off applies a mutant of the lane's own draw to all four lanes, because they share one netlist.
Four of them needed a scenario of their own:

- Slot 3's valid flag of fragment table entry 7 stuck at 0. A ``reorder`` scenario on flows of
  entries 7 and 10 sends a record's header alone, then three pieces ahead from the back, so the
  record's first bytes land in slot 3, and fills each gap by extending the fragment before it. The
  two entries take turns on every lane, so the flags come back from the table before every piece.
  Without slot 3 the record of entry 7 never reaches its verdict and the run stalls.
- The write enable of fragment table entry 10 with its entry compare inverted, so that entry 10
  takes the flag writes of every other entry and loses its own. In the same scenario flow 40 sends
  an unexpected status beat with code 3 for its earlier record after it is armed again.
- The join search with the upper bit of the run's record tag stuck at 0, for the pair of slot 2
  followed by slot 0 only. A record's first fragment takes slot 0 unless pieces ahead came before
  it. The ``reorder`` scenario on flows 48 to 51 sends the header alone, two pieces ahead into slots
  0 and 1, then the first bytes into slot 2, which grow until they reach slot 0. The record numbers
  are 2 or 3 modulo 4. The join never happens, so the record gets no verdict.
- The keystream queue's bypass without its ``store_empty`` term drops a block pushed in a cycle
  when the head is taken and another block waits in the store. The ``rearm`` scenario that runs 100
  records of 40 bytes on flow 25 while flow 29 of the same lane takes ``SET_KEY`` 300 times brings
  the queue into that state, and a later beat of flow 25 is decrypted
  with the wrong keystream. No other run reaches it.

Survivors that change no output:

- The tag check's key size register inverted at its output, hold path included, so it toggles in
  every cycle of a check (``u_tag.key256`` in the lane's draw). Every wait of the check before the
  J0 request takes two cycles, so the AES request comes in a cycle where the toggled value is
  right, unless a read of the key memory waits one cycle. Only a configuration write makes the tag
  check's read wait, and a key write now waits until the tag check is idle, so no read waits. No
  proof of this mutant has been run.

- ``context_in.state == ARMED`` in the walker with state bit 2 stuck at 0 also matches ``CONFIRMED``,
  which already counts as walking, so ``walking`` is unchanged for all eight state codes.
- Bit 2 of the resync queue's ``count + push_valid`` inverted leaves ``room`` unchanged, because a
  4-bit value is below 8 exactly when its bit 3 is 0.
- An AES slot that is still running may take the other slot's last round output into its result
  register. Its own last round writes that register again in the cycle that marks it finished, and
  only a finished slot is read. The loop's own ports still show the difference, because
  ``done_block`` carries the head slot's result register while ``done_valid`` is low too. The lane
  takes ``done_block`` only with ``done_valid``: the tag check masks it with ``mask_valid``, and the
  keystream queue pushes it with ``keystream_valid``.
- ``desc_room`` of a lane's input queue stuck at 1. A descriptor row takes the port fields only while
  fewer than eight descriptors are held behind the stream's pointer, and the lane never holds more
  than six. The source presents a beat only while ``in_lane_ready`` is high, and the dispatch stage
  raises it only when its count for the lane is at most 4. That count reserves two descriptors for
  every beat accepted up to two cycles before and keeps each descriptor until the lane returns it,
  so beyond it are only the beats accepted in that cycle and the one before. A single such beat
  carries at most two descriptors. Two such beats both continue a segment with more than 16 bytes
  left, because ``in_lane_ready`` falls after a cycle in which the segment could end, and a beat
  other than a segment's first carries at most one: the opening clear comes only with a segment's
  first beat, and the run of the current record appears later only in the beat after its header,
  where no further header can end because a plausible record is at least 17 bytes long.

Each of these mutants is compared with the original module. The module's reset is asserted in the
first cycle and released after it, every other input is free, and every output is compared in every
cycle. The mutation is a one-line patch applied to a copy of the source at build time
(``tests/mutants``). The equivalence checker takes no RTL as its candidate, so synthesis builds each
module once from its original sources, and the checker proves the original and the mutated RTL each
equal to that netlist. Where it ends without an answer, sby takes the two copies side by side from
any power-up state that they share, with its pdr engine and a bounded search. A proof that ends
undecided or out of time fails the target. The runs of ``make mutant-proofs``, ``make
mutant-proofs-ports`` and ``make mutant-proofs-reset`` on 27 December 2026 (4 threads a job) gave:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Compared at
     - Result
     - Decided by
     - Wall time
   * - Walker, ``ARMED`` compare
     - the walker's ports (no registers)
     - proved
     - equivalence checker
     - 3 s
   * - Resync queue, ``room``
     - the queue's ports
     - proved
     - equivalence checker
     - 1 s
   * - AES slot, result write
     - the loop's ports
     - counterexample at ``done_block``
     - equivalence checker
     - 2 s
   * - AES slot, result write
     - the loop's ports, ``done_block`` only while ``done_valid`` is high
     - proved
     - equivalence checker
     - 93 s
   * - ``desc_room``
     - the queue's ports
     - counterexample at ``plan_desc``
     - equivalence checker
     - 13 s
   * - ``desc_room``
     - the queue behind its feed (below)
     - counterexample at ``stream_desc``, from power-up
     - sby (smtbmc), after the checker ended without an answer in 643 s
     - 26 s
   * - ``desc_room``
     - the queue behind its feed, from the reset state
     - undecided, out of time
     - sby (pdr)
     - 5,400 s
   * - ``desc_room``
     - the feed's descriptor count, at most seven
     - proved, and seven is reached
     - sby (pdr)
     - 462 s, and 4 s to reach seven

The times are those of the proof against the netlist. Each netlist was also proved equal to its
original RTL, in 5 s or less. At the ports of the AES loop and of the input queue, sby's bounded
search finds a trace as well (``make mutant-proofs-ports``). In the AES trace a slot that is running
at power-up takes a round output into its result register in the reset cycle. The queue's trace
starts with pointers that show eight or more descriptors held.

The feed models what surrounds lane 0's input queue, around the dispatch stage's own RTL:

- The source presents a beat of lane 0 only while ``in_lane_ready`` is high, and the beats of a
  segment follow the length given with its first beat (the interface note). The other lanes are
  idle, and the dispatch stage keeps their counts apart.
- The tracker's ingress, lookup, split and walk stages take one cycle each, since their valid
  registers load in every cycle.
- A beat carries at most two descriptors, because the walker's count is the sum of two flags. A beat
  of a segment that follows a beat with two carries at most one, because a beat with two clears
  ``run_pending`` and the opening clear comes only with a segment's first beat. This is weaker than
  the argument's rule for a beat other than a segment's first, which was not checked against the
  walker.
- The planner and the stream take only stored beats and descriptors, and the lane's input and
  credit registers are those of the RTL. ``enable``, the holds, the notices and all data are free.

Behind the feed the count stays at seven or below once the beat being committed is counted, from the
first clock edge after power-up on, so ``desc_room`` stays high. It reaches seven in a run where a
beat other than a segment's first carries two descriptors, which the feed allows. The counterexample
therefore comes from power-up alone. When the pointers at power-up show eight or more descriptors
held, the first clock edge, with the reset asserted, writes descriptor row 0 in the mutant only, and
``stream_desc`` shows that row in the first cycle after the reset, while the queue holds nothing.
Rows written in that edge stay until the queue's write pointer reaches them, however long the reset
lasts. From a power-up with the queue's pointers at 0 the mutant would therefore write exactly the
rows that the original writes. ``make mutant-proofs-reset`` compares the two queues behind the feed
from that state: the pointers and ``plan_valid`` power up at their reset values, and the rows, the
view registers and the gate latches power up free but alike. pdr ended without an answer after its
5,400 s, so ``desc_room`` is not proved equal from reset either. Its bad case, ``desc_room`` stuck
at 0, fails the same task in 546 s: the reset edge writes descriptor row 1 in the original only,
and ``plan_desc`` differs in the second cycle.

``make mutant-proofs-bad`` changes each module once more where the change must show: state bit 0
stuck at 0 in the same walker compare, bit 3 of the same resync sum inverted, the AES phase compare
inverted and ``desc_room`` stuck at 0. The checker finds each unequal under the claim that its
mutant was given (at ``context_out``, ``room``, ``done_block`` and ``stream_desc``), and sby finds
the last one unequal behind the feed too. ``make mutant-proofs`` fails on ``desc_room`` (wall time
782 s), and so does ``make mutant-proofs-reset`` (5,400 s, its bad case passing), while ``make
mutant-proofs-bad`` and ``make mutant-proofs-ports`` pass (72 s and 517 s).

The lane mutant that drops ``!key_capture`` from the planner's end-of-load condition (the netlist
shares it between ``state``, ``loaded`` and ``cache_valid``) is open. It ends a load one cycle early
when a reread of the key for a waiting counter block is captured in the last cycle of the load. The
interface note and the plan fix no cycle of a lane's timing but the fall of ``in_lane_ready`` after a
segment end, which the port monitor checks. The tightest bounds they give are rates: one block every
11 or 15 cycles, and 11.6 bits per cycle for one lane, which now bound ``single_lane`` from both
sides and ``workload`` from above. The mutant cannot break them, because it makes the lane faster,
never slower, and it never speeds up the round loop. The reread happens only while a counter block
waits for that loop, and whatever the lane decrypts next waits behind that block. Only a segment that
needs no counter block (duplicates or tag bytes) could send its notice, and so raise
``in_lane_ready``, one cycle earlier, which the interface note allows. In simulations of the present
bench outside sign-off on 26 December 2026, with and without the change, the mutant's condition arose
4 times in ``reorder`` and 3 times in ``short_segments``, and every egress beat and every change of
``in_lane_ready`` came in the same cycle in both. No bound of the specification can catch it, so it
stays open.

The mutants runs of 30 December 2026 on release 1.7's RTL and bench (the sign-off runs of ``make
signoff``) catch 27 of 30 and 20 of 20 at the top, and 29 of 30 and 18 of 20 at the lane. The
survivors are the five listed above (walker, resync queue and AES slot at the top, the tag check's
key size and ``desc_room`` at the lane) and the ``key_capture`` mutant. ``make mutant-proofs`` of 27
December 2026, on release 1.4's RTL, proves the walker and the resync queue equal to the original at
their own ports, and the AES slot as the lane reads it, all with the equivalence checker. On release
1.6's RTL (28 December 2026) the walker, resync queue and AES slot legs pass again, 7 of 8 legs; the
proof units read none of the files that release 1.7 changed, and the proofs were not run again on
it. For ``desc_room`` the equivalence checker ends undecided (769 s) and sby then finds a
counterexample from power-up (30 s), so that survivor is not proved and the target fails; ``make
mutant-proofs-bad`` fails each bad case's proof, 5 of 5 legs. The input queue's environment
(``tests/mutants/tlsrx_in_fifo_env.sv``) has the queue's ``empty`` output among its ports. No proof
covers the key size mutant. The joins in flight, the back-to-back transfers and the bounds on the
figures catch none of them. Each of those was seen to fail on a changed copy of the design or a
changed case instead (above).

Release 1.1: tag failures
-------------------------

Release 1.1 added these to the bench, the model and the cases, first as a patch that make applied to
a copy of release 1.0's checkout, and since release 1.2 in the sources themselves.
The model keeps ``STATUS[2]`` and ``TAG_FAILURES``, and the generator refuses a read of either while
a failure may still be in flight without a barrier. One run is added, ``tag_status``, and one run
stands outside the sign-off's twelve, ``tag_saturate``.

``tag_status`` checks:

- failing and passing records on all four lanes, in order and out of order, with AES-128 and
  AES-256, each counted in ``TAG_FAILURES`` against the code-2 status beats that the bench saw at
  the pins, and ``STATUS[2]`` set and cleared;
- a failing beat in the very cycle of a clear. A failing status beat is held at the head with
  ``out_ready`` low and let go in one chosen core cycle, swept over 24 cycles around a
  ``TAG_FAILURES`` read and around a ``STATUS_CLEAR`` write started at the same bus timing. Each
  outcome must change once over the sweep, and the first beat that the read misses must be the
  first that survives the clear (the Tag failures table of the interface note). Both boundaries fall
  at offset 8. With the clear made to win, the clear's boundary moves to 9, and with a read that
  includes the failure of its own cycle the read's moves to 9; both fail the run;
- a write to 0x014 ignored, also with a ``READ`` command pattern in its data, which must leave
  ``CTX0`` and the count alone;
- reads of ``TAG_FAILURES`` in the first fabric cycle after each reset ends, back to back with the
  next one. After a fabric reset, alone or with the core reset, the first completes at once with
  OKAY, the second gets ERROR, and the first read that gets OKAY then returns the held count (fabric
  reset alone) or 0 (both). After a core reset alone, reads get ERROR until the fabric side sees the
  core side out of reset, and the first OKAY read returns 0. The core reset clears ``STATUS[2]`` and
  the count, and the fabric reset leaves them. Each of these checks failed on a changed copy of the
  slave (without the forced ``hreadyout``) or of the bridge (its view of the core reset kept over a
  fabric reset).

``tag_saturate`` sends 65,530 failing records, 65,548 failing status beats at the pins in
525,377 core cycles of a run of 528,070 (21 s in the simulator, 21 s in Verilator). It checks that
the count reaches 0xFFFF and stays there, that ``STATUS[2]`` still clears and sets again at the
saturated count, and that a core reset then clears both. A count that wraps fails it. ``make
saturation`` runs it, as a step of ``make signoff``. The design's bench runs do not reach the saturated branch, so their
coverage misses it, as it misses the same branch of ``RESYNC_DEFERRED``.

On the patched RTL the sign-off's function checks (run of 26 December 2026, ``--only
design,bench,coverage,mutants``) gave coverage of 99.6% of lines and 98.5% of branches, and 27 of
30 and 20 of 20 mutants caught. The new control mutant that first survived, ``access_register ==
3'd3`` stuck at 1 in the slave, is caught by the ignored write to 0x014 with a ``READ`` pattern.
The three survivors are those of release 1.0 (walker, resync queue, AES slot above).

Four-state runs of the reset tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the simulator, which starts every register and memory unknown, ``reset_core``, ``reset_fabric``
and ``reset_both`` printed BENCH PASS but exited 1 in releases 1.0 to 1.2. The tracker's assertion
that a lane's copy of a context does not change between the ingress and lookup stages fired 8 times
a run. After a core reset the walker copies context entries of flows that have no valid context
into a lane. Those entries were never written, so the record start and length are unknown, and the
assertion compared an unknown value with itself. Sign-off's bench runs in Verilator without
assertions and did not see it.

The assertion now compares the record end only when the lane's copy is valid
(``lane_context_valid``, ``tlsrx_tracker.sv`` line 1047). Assertions are not synthesized, and the
top synthesized with the guard alone is byte-identical with release 1.2's netlist. We ran every
bench test in the simulator on 27 December 2026 (seed 1, clock period 0.943 ns), first with release
1.2's tracker and then with the present RTL, which also holds the combine unit's copy (below):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2's tracker
     - Present RTL
   * - ``reset_core``, ``reset_fabric``, ``reset_both``
     - BENCH PASS, exit 1, 8 assertion errors each
     - BENCH PASS, exit 0
   * - ``workload``
     - not run
     - exit 0, 46.54 and 34.13 bits per cycle
   * - ``single_lane``
     - not run
     - exit 0, 11.63 bits per cycle
   * - ``short_segments``
     - not run
     - exit 0, 18.74 bits per cycle
   * - ``ahb``, ``rearm``, ``reorder``, ``resync``, ``tag_status``, ``tagfail``, ``tag_saturate``
     - not run
     - exit 0, BENCH PASS

No assertion fires in any of these runs. The project's four-state reset runs pass on the present RTL
and on the top synthesized from it (2 of 2 each).

Changes since release 1.2
-------------------------

The combine unit returns each join's result in its 128-bit ``power`` register, which also feeds
the GF(2^128) multiplier and the unit's own next state. It now holds a copy, ``power_response``,
with the same next state and, like ``power``, no reset. The copy alone drives ``rsp_result`` to the
four lanes, so the layout can place it between the lanes and keep ``power`` beside the multiplier.
The tracker's guarded assertion (above) was the only other change up to release 1.4. The combine
unit is proved equal to release 1.2 (commit 5760eb6), and a project check counts the copies in the
netlists. Release 1.5 changes the tracker's function, so it is no longer compared.

Proof against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eq-release`` proves the combine unit equal to its release 1.2 version.
The golden is built from the release commit's sources alone and the candidate from the present
sources. The equivalence checker does not take RTL as its second design, so synthesis builds
each version of the module on its own, with the top's script and register policy, and the checker
compares the two netlists. It compares every output and every register's next state. A run that
ends undecided or out of time fails.

.. list-table::
   :header-rows: 1

   * - Module
     - Claim
     - Registers, release and present
     - Compared
     - Result
   * - ``tlsrx_combine``
     - registers free, from the first clock edge after power-up
     - 823 and 951
     - 552 outputs, next states of all registers
     - equivalent

In the combine unit ``power_response[i]`` maps to
``power[i]`` for every bit. The checker takes no register map for a free-register proof and finds
the correspondence itself. Run register by register on the same netlists, it ends undecided with
the 128 bits of the present ``power`` left without a partner, each reported as merged with
``power`` of the same bit. Neither word is reset, so the copy may differ from ``power`` until the
first clock edge, and the proof allows that one edge.

``make eq-release-bad`` takes the present combine file with the copy's next state left unmasked
during a start (``power_response <= selected_g | power_step``). ``rsp_result`` then carries the
previous result ORed into the new G for a cycle, and the checker must find the unit unequal. It
does. Both targets together took 19.3 s from an empty folder on 27 December 2026 (8 threads). They
run in CI and as a step of ``make signoff``.

Register copies
~~~~~~~~~~~~~~~

Synthesis keeps equal registers apart, but a later step could still merge the copy into ``power``.
``make check-register-copies`` counts the registers of ``u_combine.power`` and
``u_combine.power_response`` in the synthesized and in the routed top, by the names that synthesis
gives them. Each word must have exactly one register for each of its 128 bits, and a missing,
repeated or extra bit fails. Its bad case (``tests/cases/register_copies_bad``, in ``make
checks-bad``) lacks ``power_response[77]`` and must be reported with exactly that bit.

.. list-table::
   :header-rows: 1

   * - Synthesized top
     - Release 1.2
     - With the copy
   * - Registers
     - 10,002
     - 10,130
   * - ``power`` and ``power_response`` registers
     - 128 and 0
     - 128 and 128
   * - Cells
     - 41,696
     - 41,561
   * - Combine unit cells and area
     - 6,846, 965.1 um2
     - 7,030, 1,005.9 um2
   * - Slack estimated by synthesis
     - 15 ps
     - 8 ps

The first column is the top synthesized with the guard alone, byte-identical with release 1.2's
netlist. Both were synthesized on 27 December 2026 with 8 threads, and the check passes on the
second. The routed top of release 1.2 fails it, because it has no ``power_response`` register.
On top-13's synthesized and routed netlists both words have 128 of 128 registers (``make checks``,
runs/excerpts/own_checks_13.txt).

Regenerating the cases
----------------------

``python3 model/gen_cases.py`` writes every case, ``python3 model/gen_cases.py reorder resync`` only the
runs named. The generator is deterministic: every run draws from its own generator seeded with a fixed
number and the run's name, so one run can be regenerated without changing the others. The workload's
size follows ``--flows-per-lane`` (4) and ``--records-per-flow`` (1), and ``--out`` writes the files
elsewhere.
