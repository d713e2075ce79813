Protocol models
===============

The tracker, the lanes' fragment tables, the combine unit and the host keep one flow's state
between them, and they talk through queues. We checked that exchange with two Murphi models
before the tracker RTL was written. The message model follows one flow's segments through the
whole exchange, and the pipeline model follows the tracker's context lookup and update queue
cycle by cycle. Both are in ``model/murphi`` and are checked with Rumur.

``make -C model/murphi all`` generates each verifier, compiles it with ``-O2 -mcx16 -pthread``,
runs it with 4 threads and fails when a model reports an error or runs past 300 seconds. The
generated C, the binaries and the logs are placed in ``build/murphi``. ``make -C model/murphi
wrong`` runs every wrong variant and fails unless each one reports an error. The models are not
run in CI.

Message model
-------------

The model (``segments.m``) holds the tracker's context of one flow, the flow's four fragment slots
in its lane, the combine unit, the resync queue and the host. Every step of a unit is atomic. The
network may deliver any segment of the stream at any time, so reordering, retransmission,
straddling resends and loss are all covered, and the stream may simply stop. The host takes
resync requests from the queue, confirms them in any order and makes one key change (``PASS``,
then ``ARM`` at any record boundary). A request of another flow may fill the resync queue once.
Two start states are explored: offloaded at the first record header, and searching from the
first byte.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - Stream
     - three records of four 16-byte blocks, with the header in the first block
   * - Segments
     - one or two blocks, at any position
   * - Fragment slots
     - 4, as a scalarset
   * - Tracker to lane queue
     - one segment's messages (the tracker waits until the lane has taken them)
   * - Notices, joins
     - 2 each
   * - Resync queue
     - 1 entry, with one request of another flow
   * - Host
     - 2 requests in hand, 2 commands on their way, one key change

The checks:

- Ownership. A slot is never both valid and draining, fragments of one record never overlap, and
  a join result always finds both of its slots still owned by the pair that was sent.
- Data. No block is hashed twice, a block is hashed only under its own record number, a verdict
  covers exactly the record's blocks, and a successor never grows while its join is out. A byte
  that is not hashed never leaves as plaintext without the duplicate mark.
- Order. A join always pairs a fragment with the one that starts at its end, and the expected
  sequence number never passes a block that is neither hashed, decided nor on its way to the lane.
  The record numbers that the tracker hands out, and the ones it takes from ``ARM`` or ``CONFIRM``,
  always equal the record's position in the stream.
- Outcomes. A record gets at most one outcome, and a record whose blocks have all been hashed is
  never abandoned. The tracker leaves offload on a gap only when a byte before the segment is
  really missing. A candidate whose header is real always has its request in the queue, at the
  host, confirmed on its way back, or deferred.
- Deadlock. From every reachable state, a state can be reached in which every record has its
  verdict or a pass-through decision and every queue is empty (a Rumur liveness property).

Pipeline model
--------------

The model (``context_pipe.m``) is the tracker's context SRAM, update queue and bypass, the two
stages from a beat's acceptance to its walk, the walkers' copies, ``in_ready`` and
``in_lane_ready``. One rule is one clock cycle, and its parameters are the inputs of that cycle:
a beat from either lane, a new segment's length, whether the segment ending in the walker leaves
data ahead, which lanes deliver their notice and whether fragments remain, and a host command.

A beat is accepted in cycle t. If it starts a segment, its flow reads the SRAM in t + 1, and in
t + 2 the read data is merged with the queue (bypass) and the beat is walked. The last beat's walk
writes the segment's context back. A lane's notice arrives two or more cycles after the walk of
the segment it answers. Lookups take the port first. A write-back entry carries the whole word and
needs one port cycle. A notice or host entry needs a read cycle and then a write cycle at the head
of the queue, because the SRAM has no write mask. Each field has a version number, and a ghost copy
holds the latest version that each writer has produced.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Size
   * - Lanes
     - 2, with one flow each
   * - Update queue
     - 8 entries, ``in_ready`` falls when 4 are in use
   * - Segments
     - 5 per run, one or two beats each
   * - Host commands
     - 1

The checks:

- No update is lost or undone. In every state, the SRAM word with every queued entry applied in
  order equals the latest version of each field. The queue never overflows.
- A lookup sees the latest value. At a segment's first walk, the merged copy equals the latest
  committed and queued value of every field, and at every later beat the expected sequence number
  and contiguous end in the copy are still the latest.
- The hold rule. A segment is never walked while the notice for the previous segment of its lane
  is owed and could move the contiguous end (that is, the flow had fragments open when the
  previous segment was walked).
- Deadlock. From every reachable state the queue can drain and every owed notice can arrive.

Results
-------

We ran both models with Rumur v2025.02.02 on 4 threads. The time includes the liveness pass.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message model
     - 1,462,686
     - 12,963,494
     - 133 s
     - no error
   * - Pipeline model
     - 551,606
     - 9,685,176
     - 110 s
     - no error

With an extra invariant on the queue depth, the pipeline model reached 6 entries in use and
never 7. The variant in which ``in_ready`` falls only when the queue is full (``LATE_STALL``) also
found no error (635,973 states, 145 s). The model is therefore too small to show why the queue
stalls at 4, and the short-segment bench run must show it with four lanes.

Counterexamples
---------------

Each wrong variant is the model with one switch of its ``WRONG VARIANTS`` section set to true.
Each one failed as follows. The last column names the bench test that should replay the trace
(block numbers count from the record's header).

.. list-table::
   :header-rows: 1

   * - Switch
     - Error found
     - States
     - Bench test and scenario
   * - ``EARLY_JOIN``
     - successor grew while its join was out
     - 50,973
     - ``reorder_growing_successor``: blocks 0 and 2 arrive, then 1 links the head to 2, then a
       segment extends 2 to the record end before the join result returns.
   * - ``CLEAR_COMPLETE``
     - a record that fully arrived was abandoned
     - 88,557
     - ``reorder_complete_then_gap``: blocks 0, then 2 and 3, then 0 and 1 complete the record,
       and the next segment starts past the lost next header while the join is out.
   * - ``NO_HOLD``
     - a record that fully arrived was abandoned
     - 64,421
     - ``short_segments_late_notice``: after a re-arm at the record, blocks 2 and 3 arrive
       ahead, 0 and 1 fill the gap, and a segment of block 3 and the next header arrives before
       the notice is applied. The record must get its verdict and the flow stay offloaded.
   * - ``NO_DUP``
     - unauthenticated plaintext leaves without the duplicate mark
     - 15,737
     - ``reorder_forged_duplicate``: blocks 0 and 2 arrive, then a segment of 1 and a changed
       copy of 2. The copy must be marked in ``out_dup`` and the tag must pass.
   * - ``UNMATCHED_CONFIRM``
     - offload resumed with a wrong record number
     - 55,754
     - ``resync_late_answer``: a candidate at record 0, a gap, a second candidate at record 1,
       then the host's answer for record 0. The answer must be ignored, and no later record may
       be decrypted under a wrong number.
   * - ``DROP_DEFERRED``
     - a real candidate has no request on the way
     - 87
     - ``resync_queue_full``: the resync queue is full when the candidate is found. The request
       must go out at a later header, and the flow must return to offload.
   * - ``SHORT_BYPASS``
     - lookup misses a committed or queued update
     - 56
     - ``short_segments_command``: a host command for flow B enters the queue while lane A's
       two-beat segment is looked up, and B's one-beat segment follows at once, so its lookup
       finds the command still the youngest entry.
   * - ``HOLD_AFTER_WALK``
     - segment walked before the lane's notice for the previous segment
     - 2,033
     - ``short_segments_unwalked``: on one lane, a two-beat segment that leaves data ahead, then
       two one-beat segments back to back, each accepted before the previous one is walked.

The ``make wrong`` run took 49 s for all eight.

Decisions
---------

The models had to fix the following points, which the specification must state.

- The expected sequence number is the larger of the tracker's own value, written at segment end,
  and the contiguous end, written by lane notices. A notice never moves it back.
- A fragment is closed when its end reaches another fragment of the record, when it reaches the
  record end, or when the flow's next new range starts beyond its end. A closed fragment never
  grows, so a byte at its end opens a new fragment.
- A fragment takes part in at most one join at a time. Both slots stay owned until the result
  returns, and then the successor's slot is freed.
- A slot that is cleared while its join is out drains. It is not reused until the result has
  returned, and the result is then dropped.
- A record has fully arrived when the chain of linked fragments from its header reaches its end.
  A clear keeps every fragment of such a record, joins in flight included, and the record still
  gets its status beat.
- Once a flow needs a fifth fragment, its lane hashes nothing more of that flow until the clear.
  The range that needed it and the rest of that segment pass unchanged with neither mask bit set.
- Outside offload no byte is marked duplicate. There the expected sequence number follows the
  newest data, so a late copy of a gap lies behind it although the receiver never had it.
- A gap in ``CONFIRMED`` sends the flow to ``SEARCH``, as in ``CANDIDATE``.
- In ``ARMED``, a segment that starts beyond the armed sequence number, or an expected sequence
  number that is already past it, sends the flow to ``SEARCH``.
- ``in_lane_ready`` of a lane falls in the cycle after the lane's segment end is accepted. It
  stays low until that segment has been walked and, if its flow had fragments open, until its
  notice has entered the update queue. The flow's fragment bit alone is too late, because a
  segment's walk comes two cycles after its acceptance (``HOLD_AFTER_WALK``).
- The copy formed in the bypass cycle counts as in flight, so an entry that enters the queue in
  that cycle is applied to it.
- Entries that enter the queue in one cycle are ordered write-back, then notices, then the host
  command. The write-back carries the walker's whole word, so a notice queued ahead of it in the
  same cycle would be undone.
- The walker takes the host fields at a segment's first beat and keeps them for the segment, but
  its write-back carries the latest host fields.
- A host command enters the queue only while fewer than 4 entries are in use. The bridge waits
  otherwise.

What the models leave out
-------------------------

- Bytes are modelled as blocks. Ragged heads and tails, the split boundary block, tag bytes, a
  header that straddles two beats or segments and header plausibility in offload are not modelled.
- The message model has one flow, three records of the same length, and a tracker that hands the
  lane one segment at a time. The lane never lags more than one segment behind the tracker.
- False headers in ``SEARCH`` are left out of the timed run (``FAKE_HEADERS`` is 0). With one
  false header allowed, the run did not finish within 300 s. The path that drops a false
  candidate at an implausible walked header is therefore unchecked.
- The host answers only real candidates and makes one key change. Keys, ``SET_KEY`` and tag
  values are not modelled, so a tag failure never occurs.
- The pipeline model has two lanes with one flow each, five segments, one host command, no
  dispatch delay and no lane FIFO. A notice may arrive any time from two cycles after the walk.
- Resets are in neither model.
- The liveness properties say that a good state can always be reached, not that it will be under
  fair scheduling.
