Design review
=============

The plan was reviewed before design work, twice, by reviewers who were given only the
requirements and the plan. Each row below is a fault that they showed with a concrete case, the
fix that the plan now carries, and the bench run, layout check or model run that covers it. No
requirement was eased. The model runs and their counterexamples are described in the protocol
models note.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - One in-order ingress stream feeds 32-beat lane FIFOs. A full lane FIFO holds the ingress
       while the other lanes starve, so 1,448-byte segments give 16 to 18 bits per cycle (13 with
       AES-256) and 8,948-byte segments 12. Full rate holds only for segments of 256 bytes or
       less.
     - high
     - Ingress flow control per lane (``in_lane_ready[3:0]``). The parser, which has the packet
       buffer, interleaves segments of different lanes beat by beat. The rate of a single flow is
       stated as one lane's rate.
     - workload (both throughput figures), single_lane
   * - Segments s1 s2 s4 s3 s5. Only the lane knows that s3 closed the gap, so the expected
       sequence number stays at s4's start, later segments count as ahead, the four fragment
       slots fill and the flow drops to pass-through. A resend of s4 is hashed twice, and a
       resend that straddles the expected number leaves bytes undecrypted.
     - high
     - The lane reports the flow's new contiguous end after each extension or link, through the
       update queue. The tracker splits a segment at the expected number, and the lane hashes
       only bytes that no fragment covers.
     - reorder (adjacent swaps, go-back-N resend, straddling resend), message model
   * - The tracker writes the whole context word back at segment end, 91 to 650 cycles after
       reading it, and the SRAM has no write mask. A host re-arm or a lane notice in between is
       undone, and the flow's next segment holds the stale copy.
     - high
     - One ordered update queue for every context write. Each writer owns its fields, every
       update is applied to the copies held by the flow's segments in flight, and a re-arm is one
       staged commit at a segment boundary.
     - pipeline model, rearm
   * - The host can confirm a resync only at a record start it has already seen. At one lane's
       rate a 16 KB record lasts 10.7 us, so the answer comes after that point has passed and the
       flow never returns to offload.
     - high
     - In pass-through the tracker finds a plausible record header, follows record lengths from
       it and asks the host to confirm that candidate with its record number. It adds the records
       walked since and resumes offload at the next record boundary.
     - resync (loss, slow host answer), message model
   * - Fragment valid bits are cleared only by a join, a tag check or a core reset. The slots of
       an abandoned record leak, and a stale fragment of record N can be joined to record M.
     - medium
     - The tracker marks the first beat after pass-through begins, after a re-arm and after a
       record is abandoned, and the lane clears the flow's fragments there. The offset word holds
       the two low bits of the record number.
     - reorder (abandoned record), message model
   * - A host access during a core-only reset raises a request that no acknowledge answers, so
       the bus stalls and the write is performed after the reset. After a short fabric-only
       reset a stale acknowledge completes the first access at once.
     - high
     - The core reset is synchronized into the fabric domain, and a core-side access gets the
       ERROR response while it is asserted. A request that is up at a fabric reset stays up, with
       the access and staging words it reads, until its acknowledge, and answers no access. The
       transfers after the reset wait for it. A fabric reset that meets the core side in reset
       clears the request, since nothing runs there, and so clears the value it took at power-up.
       The core side acknowledges without performing a request that it finds up after its own
       reset.
     - reset_core, reset_fabric (writes through a reset, the ``ARM`` handover swept across a
       reset, the acknowledge of a command still running), reset_both (a request up at a both
       reset, released core first), ahb, the four-state reset check of the netlists
   * - A 16 KB record costs 1,026 AES blocks, which leaves 0.2% margin for AES-256, and one extra
       AES pass per segment misses both targets. Keeping leftover keystream for 64 flows would
       take about 7,900 flip-flops.
     - medium
     - A fragment's tail word holds its t ragged ciphertext bytes and the 16 - t unused keystream
       bytes of that block. The round loop never idles at a segment or record boundary.
     - workload, single_lane
   * - A filling segment reaches a fragment that is still growing. A join computed with the
       current n misses the blocks that arrive while the combine unit works, and the tag fails.
       Waiting for the result instead stalls the lane for 90 cycles or more.
     - medium
     - The join is sent only once the successor is closed (its own successor reached, a new range
       beyond its end, or the record end).
     - reorder (join while successor grows), message model
   * - At about 240 bits per FIFO beat, the 32-beat input FIFO alone is about 12,000 cells and
       3,400 um2, so the lane reaches about 33,000 cells and 214 by 107 um would be at 64%
       utilization, not 52%.
     - high
     - A 16-beat data FIFO with a few framing bits per beat, and a descriptor FIFO for record
       number and offset. The lane outline follows the unit-by-unit count of the first synthesis,
       and a count off the estimate corrects the plan. Logic is never added or cut to reach it.
     - utilization check
   * - About 416 um of clock trunk with buffers 50 um apart costs about 263 ps, and the 1.113
       late derate adds about 60 ps over the tree, so the 260, 300 and 30 ps split ends near
       625 ps against 590.
     - high
     - Strong trunk buffers about 100 um apart on M6 and M7 (slew near 35 ps at SS), the split
       written in derated figures (250, 300 and 40 ps), and a trial top-level tree on an early
       lane abstract.
     - insertion-delay and clock-slew scripts
   * - The stated 780 ps of logic per cycle ignores skew and a scan flip-flop's clock-to-output
       under derate. The real budget is about 650 ps, and 500 ps after an SRAM read, so the
       tracker's context stage, which cannot be split within 5 cycles, fails.
     - medium
     - The RTL is pipelined for 650 ps after a flip-flop and 500 ps after an SRAM. The record end
       is stored at write-back, so the lookup stage holds only parallel compares after the
       bypass.
     - placed timing at SS, workload (header-to-dispatch latency of every segment)
   * - A forged copy of bytes that arrived ahead of a gap is decrypted but not hashed, so it
       leaves as plaintext while the record's tag passes.
     - high
     - Every byte range that was not hashed is marked on ``out_dup``, exact to the byte, and the
       receiver discards it.
     - reorder (forged duplicate ahead of a gap), message model
   * - A resync answer arrives after its candidate was dropped and a newer candidate found. It is
       applied to the newer candidate, and the flow resumes offload under a wrong record number.
     - high
     - The answer carries the candidate's sequence number and is ignored unless it matches the
       current candidate.
     - resync (late answer for an old candidate), message model
   * - The lane's contiguous-end notice arrives after the next segment has been framed. A segment
       that starts at the next record header is taken for data beyond an unseen boundary, the flow
       leaves offload, and a record that had fully arrived can be abandoned with it.
     - high
     - While a flow has open fragments, its lane holds the next segment's first beat at the
       ingress (``in_lane_ready`` low) until the notice for the previous segment has been applied.
       The hold starts when the segment end is accepted, before its walk.
     - short_segments, reorder (adjacent swaps), message model, pipeline model
   * - Back-to-back short segments take the context SRAM port for a lookup every cycle. Write-backs
       and notices have no place to wait, so updates are lost or undone.
     - high
     - An ordered update queue of 8 entries, with ``in_ready`` falling when 4 are in use so that
       writes get port cycles. A queued write-back names its flow and takes the context from its
       lane's walker copy when it is written, and that lane starts no segment until then, so a
       lookup sees either that copy or the memory.
     - short_segments, pipeline model
   * - Entering pass-through clears every fragment of the flow, also those of a record that has
       fully arrived and still awaits its join result and verdict. That record never gets its
       verdict.
     - high
     - Fragments of a record that has fully arrived are not cleared. Their slots are freed only
       after the combine result has returned and the verdict has been sent.
     - resync (loss), reorder (abandoned record; pass-through and re-arm while the record's join is
       in the combine unit), message model
   * - A resync request that finds the resync queue full is dropped with only a sticky status
       bit, so its flow stays in pass-through.
     - medium
     - The request stays pending in the flow's context and is sent at a later walked record
       header, with that header's sequence number, once the queue has room.
     - resync (queue full), message model

Release 1.2: power and area recovery at the top
-----------------------------------------------

The plan of release 1.2 was reviewed once by a reviewer who had no part in it, and its fixes are
in the plan. The clock gates that synthesis now puts into the top, and the way the layout copies
and places them, changed the clock structure, so that change was reviewed as well, against the
requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Release 1.0 or 1.1, signed off again from its commit with the new locked limits beside it,
       fails the lock and the two new goals (14,652 and 14,723 um2; 277.95 and 278.0 mW), and the
       ECO patch no longer applies to the merged sources, so the ECO steps would fail
       ``make signoff`` and CI.
     - high
     - The checkout builds and signs off release 1.2 only, and the ECO steps left make and CI.
       Releases 1.0 and 1.1 are built from their own commits in a clean clone with no folder of
       locked files beside it.
     - release 1.1 rebuilt in one piece (``runs/release_1_1.rst``)
   * - The power goal as first planned (274.0 mW) needed 4.0 mW, 29% of the buffers' 13.8 mW,
       but a removed buffer leaves its output wire, and placement without timing had more wire
       and no repair yet.
     - high
     - The goal is 275.0 mW. Buffer power is split into internal, switching and leakage, and
       trials are taken through repair to global route before they are judged.
     - diagnosis and trials (``runs/top_recovery.rst``)
   * - The top reaches the lane clock pins at about 302 ps, so a lane laid out again at 294 to
       300 ps passes its own 300 ps check while the block passes 590 ps.
     - high
     - A lane laid out again gets at most about 283 ps, and the top's tree is tried on its
       abstract before its sign-off. Release 1.2 does not lay the lane out again.
     - the top's clock check on every trial (``runs/top_recovery.rst``)
   * - The lane's bench reads the four top and bench files that the merge changes, and make
       refuses a lane report whose inputs changed.
     - medium
     - The lane is signed off again with the release bars on the merged sources before the
       top's sign-off.
     - lane release run on the merged sources (``runs/top_recovery.rst``)
   * - Clock slew (47.3 against 50 ps), insertion delay (582.0 against 590 ps), flat setup and the
       SLVT share have the least room; with 37,000 fewer cells and the same SLVT cells the share
       passes 32%.
     - medium
     - Each is measured on every candidate, the SLVT share against the candidate's own count.
     - trial table and candidate checks (``runs/top_recovery.rst``)
   * - The chains are stitched after global placement, but the gates were copied later, at the
       tree step. The chains keep each gate's registers together and take the gates in name
       order, so their runs jump across the stripe, about 188 um each, at least 63 mm of scan
       wire in all.
     - medium
     - The gates are copied right after global placement, before the chains are stitched, and
       named by their place, so that each chain meets the gates of its stripe going upward.
     - scan check and hold cells of the candidate (``runs/top_recovery.rst``)
   * - The clock report counted the nets into clock gates as leaf nets, while the trunk-layer
       script routes them as trunk, so about 236 such nets were left out of the check that
       trunk wire lies on M6 and M7.
     - medium
     - The report counts a net into buffers, inverters or clock gates only as trunk, as the
       trunk-layer script does. Read again with that rule, the lane's report counts 22 um more of
       its trunk as pin access (59.2 um) and still passes.
     - clock check at both levels
   * - The lane clock pin reads 54.0 ps of slew at global route, over the 50 ps limit.
     - medium
     - Release 1.0's top reads the same 54.0 ps at that stage and 47.3 ps routed and extracted;
       the figure that counts is the routed one.
     - clock check on the routed candidate
   * - Copying splits a gate of 8 to 16 registers into groups as small as one, 737 gates for
       5,201 bits, and every copy's clock pin runs at full rate.
     - low
     - A group of fewer than four registers joins the nearest other group of its gate within
       30 um instead of getting its own copy.
     - gate count of the candidate and its power estimate

Release 1.3: floorplan and clock trunk
--------------------------------------

The plan of release 1.3 moves the lanes' pins and the top's units to shorten the buses across the
arm, and mends the clock trunk's layers at their cause. One reviewer read the requirements and
that plan, and the fixes below are in the plan.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - One lane master cannot serve both ends of the arm. With both north lanes in one
       orientation, a window u um from the master's west end lies 271.9 - u um from the die's
       centre line in the north-west lane and 5.0 + u um in the north-east lane. The two always
       sum to 276.9 um, so no pin order shortens the buses to dispatch and the combine unit. With
       the north-east lane mirrored, the ``lout_`` buses to an egress merge at the east end
       sum to about 544 um instead of 409.
     - high
     - The lanes stand R0, MY, MX and R180, so that every master's east end faces the vertical
       arm. The pin windows are packed toward that end and the egress merge stands at the centre
       of the arm. The window order follows the measured buses.
     - bus lengths and repair buffers by interface on top-10, trials T2 and T4, and top-13
       (``runs/floorplan_1_3.rst``)
   * - A trunk fix can break the insertion cap. Top-10 had 5.4 ps of insertion room, and the
       trunk costs about 0.54 ps per um, so a trunk path round the arm or across a north lane
       fails the cap once the lane's budget is fixed.
     - high
     - The trunk keeps its path. The lane's budget is set from the arrival at the lane clock pins
       measured on a trial top (T9, 299.9 ps) before the lane's sign-off.
     - ``make lane-clock-arrival`` on T9, top-11 and top-13, and the top's clock check (top-13:
       524.6 to 574.6 ps at SS)
   * - Candidates are judged at global route, but the M5 jogs are made by the detailed router,
       and 0.4 ps of slew room cannot be read at global route. Removing buffers raises the SLVT
       share.
     - high
     - Candidates are shortlisted at global route on area, power and overflow, and chosen after
       detailed routing and extraction, on the trunk-layer report, slew, insertion delay, skew,
       setup and hold in both modes, flat setup and the SLVT share.
     - the clock check on the routed trials T6, T8, T9, T10, T9b, T10b and T10c, and the
       project's checks on top-11, top-12 and top-13
   * - Equivalence cannot catch a change of function. CI proves the netlist equal to the RTL of
       the same checkout, so a copied register that lost its enable passes, and synthesis can
       merge the copies back into one.
     - high
     - The lock keeps every RTL file but the tracker's and the combine unit's. Each changed
       module is proved equal to its release 1.2 version, with a bad case that must fail. The
       copies are kept through synthesis and counted. Note that the combine unit's proof lets the
       checker pair the registers itself, with free registers, so the first clock edge after
       power-up goes unseen. Run register by register with the copy mapped to its original, the
       proof ends undecided, so that form of the proof stays a miss (Verification of tlsrx, Proof
       against release 1.2).
     - ``make eq-release`` in ``make signoff`` and CI, ``make check-register-copies`` on the
       synthesized and routed top
   * - Buffers can move into the lanes. Windows packed toward the lane's inner end lengthen wires
       inside the lane, so the top's area can fall while the lanes' rises.
     - medium
     - The lanes' cell area is reported beside the top's, and the sum must fall.
     - the cell-mix checks of lane-9 and lane-8, 10,316.9 against 10,292.5 um2 (+24.4 a lane,
       +97.6 for four), and of top-13 and top-10, 12,122.0 against 13,868.0 um2 (-1,746.0); the sum
       falls by 1,648.4 um2 (runs/floorplan_1_3.rst)

Release 1.4: spare cells
------------------------

Release 1.4 lays both levels out again with spare-cell clusters for a later fix in metal alone,
and closes two items left by release 1.3: the trunk-layer rule on nets into clock gates, and
proofs for the mutants said to change no output. One reviewer read the requirements, the plan and
the sign-off command's help, and the fixes below are in the plan.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Spare flip-flops cannot be clocked in metal. A flip-flop with its clock tied low must later
       be hung on a leaf net, adding 0.46 fF of pin and up to 50 um of wire to a leaf sized to the
       50 ps slew limit, or be driven through a spare BUFx4, about 45 ps at SS with aging, against
       574.6 ps of 590 ps of insertion.
     - high
     - Each spare flip-flop's clock is on the ungated clock of the registers around it before the
       tree is built, so the tree builder balances it. At the top, clusters north of the arm take
       ``clk_fabric``: on trial S5 one on the north edge took ``clk_core`` from registers across a
       lane, and the west register tap's tree, balanced to its detour, came 200 ps late.
     - the clock check on lane-10 and top-14 with the spare flip-flops among the sinks (11,899 and
       55,582 sinks; 240.7 to 271.6 and 501.3 to 575.5 ps at SS; skew 30.9 and 74.2 ps; slew 44.9 and
       46.6 ps), and the spare check's clock item (``runs/spares_1_4.rst``)
   * - Spare gates too weak for their reach. At SS a NAND2x1 reaches 76 ps of output slew at
       5.76 fF, and a used spare 35 um from its sink drives about 50 um of wire, 6 to 8 fF.
     - medium
     - The cluster holds x2 NAND, NOR, XOR and XNOR gates beside the x1 ones, and two BUFx4.
     - the cluster table (Bistort-TLSRX implementation plan, Spare cells) and the spare check's
       roster of each cluster's masters on lane-10 and top-14 (191 clusters)
   * - Mutant proofs undecidable by plain induction, and outside the team's equivalence checker.
       Two copies of the resync queue can differ in a count that backpressure hides for any number
       of cycles, and the same holds for the AES slot's result register.
     - medium
     - A sequential proof from reset with the equivalence checker first, and a prover that finds
       its own invariant (abc pdr) only where the checker was seen to fail.
     - ``make mutant-proofs`` and ``make mutant-proofs-bad`` (Verification of tlsrx): the walker and
       the resync queue proved by the checker; the AES slot proved as the lane reads it and unequal
       at its own ports; ``desc_room`` unequal from power-up, where the checker ended without an
       answer and sby found the trace; each bad case unequal
   * - Spares protected the wrong way. A fixed placement status does not stop repair from sizing or
       removing a cell, and a pending row leaves the release open.
     - medium
     - Spares are made after the placement's repair with their inputs tied. Gates, ties and the
       tie-low nets get dont_touch; the flip-flops stay free of it, since the tree builder stops at
       a dont_touch sink. The trial's logic and timing checks were run before the design was
       committed to, and none flagged a spare, so no listing was needed.
     - the sign-off's logic and timing checks on trials S1 (lane) and S9 (top), 10 of 10 each,
       and the spare check on lane-10 and top-14 (``runs/spares_1_4.rst``)
   * - Tie cells counted as spares. The tie-low that holds a cluster drives 46 pins, so a check that
       every spare output is unconnected fails on it, and no spare constant 0 is left.
     - low
     - The tie-low and tie-high hold the cluster and are no spares: 20 spares and two ties.
     - the spare check and its bad case (``make check-spares-bad``)
