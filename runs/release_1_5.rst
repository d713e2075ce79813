Faults at the ports (release 1.5)
=================================

Release 1.5 mends faults that simulation of ``tlsrx`` at its ports showed against the interface
note (Interface of tlsrx) and the requirements, and lays both levels out again. Each fault got a
test in the project's testbench, run first on release 1.4's RTL, where it fails, and then on the
mended RTL, where it passes. The lane is lane-11 and the top is top-20. The sign-off of the release
is at the end.

Faults and tests
----------------

The runs below used the simulator with seed 1 at 943 ps. The sign-off's design check allows at
most 12 bench runs, so every test is a scenario added to an existing run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Fault
     - Mend
     - Test
     - Release 1.4's RTL, then release 1.5's
   * - 1
     - The lane writes a flow's key and H/IV rows only once its input queue, input register and tag
       check are idle; dispatch starts no segment on that lane meanwhile
     - ``rearm``: ``SET_KEY`` behind 40 short records, a 1,516-byte record, only H, only the IV,
       and a record waiting for a join
     - code 2 for flow 4 (each scenario alone: code 2); pass
   * - 2, 3
     - A request that is up at a fabric reset stays up until its acknowledge (a stale request)
       and answers no access; the staging words hold still and are cleared after it
     - ``reset_fabric``: ``ARM`` handover swept over a reset at 40 points; ``READ`` behind a long
       segment across a reset, then a ``READ`` that must be performed
     - ``CTX2`` reads 0 at point 30, ``CTX0`` reads 0; pass (16 of 40 points performed)
   * - 4
     - No transfer sampled before the second edge after the pin rises writes a register
     - ``reset_fabric``: back-to-back ``IV`` writes through a reset, release swept over 8 phases
     - ``IV0`` reads 00020006; pass
   * - 4
     - The write sampled on that edge while a stale request is up completes at once and takes
       effect after the clear
     - ``reset_fabric``: writes through a reset behind a stale ``READ``
     - pass on release 1.4's RTL; fails on a slave that gives that transfer wait states
   * - 5
     - A status beat waits for the data beat that completed its record
     - a check on every status beat of every run; ``tagfail``: 300 short records a lane
     - flow 20, 47 of 49 bytes out; pass
   * - 6
     - The lane keeps the refused record and sends its code 3 after the refusing segment; the
       refusal holds to the segment's end
     - ``reorder``: the issue's input on one flow of each lane
     - code 3 for R+2; pass
   * - 7
     - not mended (below)
     - none
     - -
   * - 8
     - In ``ARMED`` an expected sequence number past the armed byte sends the flow to ``SEARCH``,
       and the part behind it passes as a retransmission
     - ``rearm``: ``ARM`` behind the expected sequence number from ``IDLE``, ``OFFLOAD`` and
       ``SEARCH``
     - data beat 40 of flow 64 differs; pass
   * - 9
     - The walker's assertion reads the walk stage's beat valid
     - ``make random-start``: ``rearm`` from three random two-state starts, with random ingress
       fields while ``in_valid`` is low
     - with the walker's old qualification: start 1 fails, 30 assertion errors; pass

What stays open:

- Fault 7 is not mended. An ``ARM`` in the middle of a record must keep, until the flow's next
  segment, the abandoned record's 64-bit number, header position and length, the armed sequence
  and record numbers and the expected sequence number. That is about 230 bits, and a flow's
  context holds 192 (a 128-bit and a 64-bit SRAM word), every wide field in use. The context keeps
  the abandoned record's low 32 bits in the expected field, so ``CTX1`` reads them until the next
  segment and the code-3 beat takes the armed record's high word. A wider record number memory
  or a code-3 beat sent when the core side performs the ``ARM`` would mend it; the first changes a
  macro and the floorplan, the second the interface note.
- For the same reason fault 8's comparison is not made where ``ARM`` met a record in progress. The
  issue's own input (7 bytes of record 5 in ``OFFLOAD``) is therefore still wrong; the test uses 5
  bytes, so that no record is in progress.
- Fault 9's test fails on the old RTL only from random two-state starts. The sign-off's bench runs
  four-state and in Verilator without assertions, where the old RTL passes.
- Fault 5: on the old RTL every early status beat in these runs belonged to an in-order record.
  None of the records completed by a piece ahead came early, so that case was seen passing only.
- Fault 6: the bench stops at its first failure, so on the old RTL only the lane-0 variant was
  seen failing. Whether the variant with ``PASS`` reaches the lane before its notice depends on
  timing.

Layout
------

The lane's RTL changes, so both levels were laid out again from synthesis with the flow of
release 1.4, then with the changes below. Cell area is the top's own standard cells
(``cell_mix``); insertion and slew are the project's clock check at SS.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Change
     - Result
   * - lane-11
     - release 1.5's lane
     - setup +33.2 ps, hold +7.8 ps (sign-off slack), 10,456.4 um2, 60.10 mW, clock and spare
       checks pass
   * - top-15
     - release 1.5's first top on lane-11's views
     - 13,748.2 um2; clock slew 69.7 ps on ``clknet_leaf_8_clock_registers``, whose driver the
       tree builder left beside its parent, 41 um from its eleven loads
   * - top-16
     - clock buffers of four or more loads moved to their loads' centre when more than 25 um away
       (``flow/top/post_cts.tcl``)
     - clock check passes; 14,027.5 um2
   * - top-17
     - staging writes from a write register
     - 12,805.4 um2
   * - top-18
     - the staging clear from a flip-flop; synthesis gates the staging registers
     - 12,333.3 um2; ``clk_fabric`` 569.3 to 601.9 ps, over the 590 ps limit
   * - U1
     - top-18 with the staging registers kept off the clock gates
     - 13,593.3 um2, ``clk_fabric`` 510.8 to 543.7 ps
   * - U2
     - top-18 with the write register kept off the clock gates
     - the same netlist figures and layout as top-18
   * - top-19
     - the first four levels of ``clk_fabric`` as BUFx16f
     - 12,256.0 um2, ``clk_fabric`` 533.3 to 565.9 ps, but 50.8 ps of slew into a fourth-level
       buffer
   * - top-20
     - the first three levels only
     - 12,216.0 um2, ``clk_fabric`` 531.0 to 563.0 ps, clock slew 49.1 ps; the trunk-layer rule fails on
       0.13 um of ``clock_registers_west`` and the spare check on four repair cells 35.1 to 41.9 um
       from a cluster

The release 1.4 sources laid out on the same machine gave 12,412.9 um2 again, so the growth of
top-15 and top-16 came from the RTL. A count of the repair buffers by the cell that drives their
chain put 6,777 more of them behind the slave's logic in top-16: synthesis had shared the staging
registers' data and enable terms between the four lanes' copies, so hundreds of nets crossed the
die. With the write register and a registered clear, synthesis gates each copy's clock instead
and the terms stay local (U1 shows the shared terms again without the gates). The gates added a
level to ``clk_fabric``, whose tree builder pads every branch to the deepest, and the first levels
ran on BUFx4; upsizing the first three levels took the tree back under the limit.

Sign-off
--------

``make signoff`` ran on 28 December 2026 in a clean clone of commit 42f571e with an empty build
folder; ``runs/signoff.csv`` of commit 49a9cf3, from record runs of the size and slack checks on
lane-11 and top-20, was pulled in before the verdict steps, so the clone ended at 49a9cf3. It took
7,796 s: lane SIGNOFF PASS (29 checks), top SIGNOFF PASS (30 checks, the record bars among them,
272.68 mW, 12,216.0 um2, setup +42.0 ps, hold +6.9 ps, IR drop 1.06%), saturation and random-start
pass. The project checks step fails on the trunk-layer rule and the spare check above, so the
release is not fully signed off (``runs/excerpts/release_1_5.txt``). ``.ci/run`` of 49a9cf3 in a
clean clone with an empty HOME passed 12 of 12 steps in 965 s.
