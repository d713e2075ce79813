Bistort-TLSRX implementation plan
=================================

Bistort-TLSRX is the inline TLS 1.3 receive engine of a storage DPU. It takes the TCP payload of one
50GbE port, finds the TLS records in it by sequence number, decrypts AES-GCM records in place and
reports a tag verdict for each record. Segments may arrive out of order. The ports and registers
are specified in the interface note (doc/interface.rst). This plan gives the structure, the
internal interfaces, the floorplan, the clocking and the budgets.

The block is built on ASAP7. Setup is timed at SS (0.63 V, 100 C) and hold at FF.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - top
     - ``tlsrx``
     - one
   * - decrypt lane (hardened)
     - ``tlsrx_lane``
     - ``u_lane0`` to ``u_lane3``

Flow ``f`` belongs to lane ``f[1:0]`` and is entry ``f[7:2]`` there.

Conventions in the RTL
----------------------

- Every unit has ``clk`` and ``rst_n``. Functional flip-flops use a synchronous active-low reset,
  because ASAP7's scan flip-flops have no asynchronous reset, and only control state is reset.
- Only ``tlsrx_sync`` and ``tlsrx_reset_sync`` hold asynchronous-reset flip-flops. They stay off the
  scan chains. In test mode the synchronized reset follows the reset pin. ``tlsrx_sync_noreset`` is
  a two-flop synchronizer without a reset, for a signal that must be followed while its receiving
  domain is in reset; its flip-flops are scan flip-flops.
- SRAMs sit behind ``tlsrx_sram_<depth>x<width>``, clock gates behind ``tlsrx_clock_gate``.
- Pipelining rule at 943 ps: about 650 ps of logic after a flip-flop (about 20 LVT gates) and about
  500 ps after an SRAM read (the macros give data 218 ps after the clock).

Top units
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_core_reset``, ``u_fabric_reset``, ``u_ingress_reset``, ``u_egress_reset``,
       ``u_resync_reset``
     - ``tlsrx_reset_sync``
     - Reset synchronizers, one for each clock domain and one beside each group of core ports.
   * - ``u_tracker``
     - ``tlsrx_tracker``
     - Flow contexts (``u_ctx_ram``, ``u_recnum_ram``), the four lane walkers, the update queue,
       header parsing, resync search.
   * - ``u_dispatch``
     - ``tlsrx_dispatch``
     - Lane beats and descriptors, lane credits, ``in_lane_ready``.
   * - ``u_combine``
     - ``tlsrx_combine``
     - G * H^n xor G' for the lanes' joins, in arrival order.
   * - ``u_egress``
     - ``tlsrx_egress``
     - Round-robin merge of the four lane outputs.
   * - ``u_resync``
     - ``tlsrx_resync``
     - Queue of 8 resync requests.
   * - ``u_ahb``
     - ``tlsrx_ahb``
     - AHB-Lite slave and fabric-side register file.
   * - ``u_bridge``
     - ``tlsrx_bridge``
     - Request and acknowledge handshake between the clocks, with held data.
   * - ``u_config``
     - ``tlsrx_config``
     - Performs commands: lane key writes, context writes through the tracker, status registers.

Ingress to lane
~~~~~~~~~~~~~~~

The ingress registers every input. An ``in_sop`` beat's flow addresses the context SRAMs in the
next cycle. Both are ``fakeram_256x128``, one word a flow: ``u_ctx_ram`` holds the context word,
and ``u_recnum_ram`` the record number in its low half and, in its high half, the number of a
record whose abandon waits for the flow's next segment. An ``ARM`` inside a record in progress
replaces the record number while that record's code 3 is still to be sent, and the context word
has no room for the old number beside the expected sequence number, so the high half keeps it.
The lookup result is merged with the update queue (bypass) and the walker of that lane
takes the context. The walker splits the beat at the expected sequence number and at record
boundaries, parses record headers (also across beats and segments of the flow), and gives the
dispatch one lane beat with up to two descriptors. A ``in_sop`` beat reaches its lane 5 cycles after
acceptance, and every other beat takes the same path.

At a segment's end the walker writes the context back through the update queue. Lane notices and
host commands also enter the queue. Each writer owns its fields. An update for a flow whose segment
is in a walker is applied to the walker's copy as well. The queue holds 8 entries, and ``in_ready``
falls when 4 are in use, so that writes get port cycles. A queued write-back names only its flow:
the word is taken from the lane's walker copy when it is written, and that lane starts no segment
until then. A notice or a host command is a read and a write at the head of the queue, since the
SRAM has no write mask, and its lane starts no segment while it waits. So a lookup takes either
the lane's copy or the memory, and needs no bypass of the queue. The record's end is stored at
write-back, so the lookup stage holds only parallel compares.

Lane boundary
-------------

Every lane port is registered inside the lane and every lane input is driven by a top register, so
a boundary path runs from register to register through wire and buffers only.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``, ``rst_core_n``
     - in
     - Clock, and the synchronized core reset (synchronous at the lane).
   * - ``scan_en``, ``test_mode``, ``scan_in[M-1:0]``, ``scan_out[M-1:0]``
     - in, out
     - Scan.
   * - ``lin_valid``
     - in
     - A lane beat. The top sends one only while it holds a beat credit and, for each descriptor,
       a descriptor credit.
   * - ``lin_data[127:0]``, ``lin_entry[5:0]``
     - in
     - Ingress bytes of the beat, and the flow's entry.
   * - ``lin_sop``, ``lin_eop``, ``lin_bytes[3:0]``
     - in
     - Ingress framing, returned on the output beat.
   * - ``lin_seq[31:0]``
     - in
     - Sequence number of byte 0.
   * - ``lin_dup[15:0]``
     - in
     - Bytes behind the expected sequence number.
   * - ``lin_desc_count[1:0]``
     - in
     - Descriptors that start in this beat (0 to 2).
   * - ``lin_desc0_*``, ``lin_desc1_*``
     - in
     - The descriptors, in byte order (fields below).
   * - ``lin_beat_pop``, ``lin_desc_pop[1:0]``
     - out
     - Credits returned: a beat and 0 to 2 descriptors left the input FIFOs.
   * - ``lout_valid``, ``lout_ready``
     - out, in
     - Output beat to the egress merge.
   * - ``lout_data[127:0]``, ``lout_status``, ``lout_sop``, ``lout_eop``, ``lout_bytes[3:0]``,
       ``lout_entry[5:0]``, ``lout_seq[31:0]``, ``lout_plain[15:0]``, ``lout_dup[15:0]``
     - out
     - As the egress ports, with the entry in place of the flow.
   * - ``note_valid``, ``note_entry[5:0]``, ``note_record[1:0]``, ``note_end[14:0]``,
       ``note_open``, ``note_full``, ``note_done``
     - out
     - Notice to the tracker (below). One-cycle pulse, no backpressure.
   * - ``comb_req_*``, ``comb_rsp_*``
     - out, in
     - Join request and result: ``valid``, ``ready``, ``g[127:0]``, ``g2[127:0]``, ``h[127:0]``,
       ``n[10:0]``, ``id[7:0]``; result ``valid``, ``result[127:0]``, ``id[7:0]``.
   * - ``cfg_valid``, ``cfg_ready``, ``cfg_entry[5:0]``, ``cfg_key[255:0]``, ``cfg_hash[127:0]``,
       ``cfg_iv[95:0]``
     - in, out
     - Key, H and IV write for one entry (``SET_KEY``). Held until ``cfg_ready``.

A descriptor starts a run at byte ``start`` of its beat. Its fields (prefix ``lin_descK_``):

.. list-table::
   :header-rows: 1

   * - Field
     - Description
   * - ``start[3:0]``
     - First byte of the run in this beat.
   * - ``kind[1:0]``
     - 1 record run, 2 clear, 3 clear and abandon.
   * - ``position[14:0]``
     - Record position of byte ``start`` (at least 5 for a record run).
   * - ``length[14:0]``
     - The record header's length field L.
   * - ``record[63:0]``
     - Record number.
   * - ``header[39:0]``
     - The record header, the additional authenticated data.
   * - ``record_seq[31:0]``
     - Sequence number of the header's first byte (for the status beat).
   * - ``key256``
     - AES-256.
   * - ``notify``
     - Send a notice at the end of this run's segment.

A record run covers its beat's bytes from ``start`` to the record's end, the segment's end or the
next descriptor's start, whichever comes first, and goes on in the following beats of the segment
until a new descriptor or the segment's end. Bytes outside every run are passed unchanged (headers,
pass-through data) and bytes in ``lin_dup`` are passed and marked duplicate. A clear descriptor
frees the flow's fragments, except those of a record that has fully arrived. A clear and abandon
descriptor also gives status code 3 for the record in ``record``, ``record_seq`` and ``length``,
unless that record has fully arrived. A beat holds at most two descriptors, because a record is at
least 22 bytes long.

The notice reports the flow's contiguous end ``note_end`` (a record position in the record whose
two low number bits are ``note_record``), whether fragments remain beyond it (``note_open``), a
request for pass-through because a fifth fragment was needed (``note_full``), and whether it ends a
segment that had ``notify`` set (``note_done``).

Decrypt lane
------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_in_fifo``
     - ``tlsrx_in_fifo``
     - 16 beats of data and framing in flip-flops, with 8 descriptors beside them (two writes a
       cycle).
   * - ``u_seg``
     - ``tlsrx_seg``
     - Segment engine: key prefetch, counter blocks, byte rotation, fragments, joins, notices.
   * - ``u_aes``
     - ``tlsrx_aes``
     - Two-cycle AES round loop, two slots, on-the-fly key expansion.
   * - ``u_ghash``
     - ``tlsrx_ghash``
     - Digit-serial GF(2^128) multiplier, ``DIGIT`` bits a cycle.
   * - ``u_frag``
     - ``tlsrx_frag``
     - Fragment table: valid bits in flip-flops, offsets, partial hashes, head and tail bytes in
       SRAM.
   * - ``u_tag``
     - ``tlsrx_tag``
     - Length block, tag mask and compare.
   * - ``u_out_fifo``
     - ``tlsrx_out_fifo``
     - 8 output beats.

.. list-table:: Lane SRAMs
   :header-rows: 1

   * - Instance
     - Wrapper
     - Word
   * - ``u_key_ram``
     - ``tlsrx_sram_64x256``
     - AES key of each entry.
   * - ``u_hiv_ram``
     - ``tlsrx_sram_64x256``
     - H in [255:128], static IV in [127:32].
   * - ``u_hash_ram``
     - ``tlsrx_sram_256x128``
     - Partial hash of fragment {entry, slot}.
   * - ``u_head_ram``
     - ``tlsrx_sram_256x128``
     - Ragged head bytes (or tag bytes) of a fragment.
   * - ``u_tail_ram``
     - ``tlsrx_sram_256x128``
     - Ragged tail bytes with the unused keystream of that block (or tag bytes).
   * - ``u_offset_ram``
     - ``tlsrx_sram_256x32``
     - Start and end positions (15 bits each) and the two low bits of the record number.

The counter block of ciphertext offset ``o`` is (IV xor record number) followed by 2 + o / 16. J0
(counter 1) gives the tag mask once per record. The first fragment of a record starts from the
hashed header block; others start from zero. A join of F and G sends (F's hash, G's hash, n) where
n counts G's complete blocks, and when the boundary block is split between them it sends (F's hash
xor the completed boundary block, G's hash, n + 1).

Sizes
-----

The first synthesis (runs/first_synthesis.rst) gave 45,658 cells and 7,099 um2 for the lane and
37,414 cells and 5,150 um2 for the top's own logic, at ``DIGIT`` = 16. The plan's estimates were
25,000 and 16,000 cells. The difference is storage that the function needs: the lane's input FIFO
with its descriptors (4,493 flip-flops), the output FIFO (1,854), the segment engine's planned
runs and keystream, and at the top the four walkers' context copies. The planned size is therefore
corrected to about 46,000 cells for the lane and 37,000 for the top, and no logic was added or
removed to meet an estimate. Both stay under the specification's bounds for a synthesized netlist
(1.5 times 50,000 and 32,000 cells). ``DIGIT`` = 32 gave 48,860 and 41,048 cells, so 16 stays.

Floorplan
---------

Lane
~~~~

The lane is 2:1 in landscape, with its pins on the long south edge, which faces the horizontal arm
of the top. Its outline follows from 52% utilization, counted as standard cells, taps and macros
over the core area of the final layout. The six macros take 7,677 um2. The routed lane-4 run
(runs/runs.rst) holds 10,378 um2 of cells and taps, 1.46 times the synthesized area once scan
flip-flops, the tree, about 3,400 hold buffers and repair are in. So the core is
(10,378 + 7,677) / 0.52 = 34,721 um2, which at 2:1 is 264.60 by 131.22 um, and with one site row
around it the die is 266.76 by 133.38 um. The 84 um tall ``fakeram_256x128`` macros stand upright
and fit the 131 um height.

- ``u_key_ram`` and ``u_hiv_ram`` stand on the west edge, mirrored so that their pins face east,
  next to the round loop.
- ``u_hash_ram`` stands on the east edge, with its pins facing west. ``u_tail_ram``, ``u_head_ram``
  and ``u_offset_ram`` stand along the north edge, in pairs that face each other across two
  channels of 20 and 16 um. The channels lead down to GHASH and keep soft placement blockages, so
  that their mouths stay free for the pin wiring.
- The clock pin is at the middle of the south edge (x = 133.40 um), alone in 4 um of edge, where
  the top's H-tree reaches it.
- Every other pin stands in the window of its interface (below). The windows are packed westward
  from 12 um short of the east end, which faces the vertical arm in every lane of the top (Top,
  below). The last 12 um stay free because in the top they lie at the foot of the vertical arm,
  where the north edge's nets come down. With pins there (trial T1) the router overflowed 29 gcell
  edges.
- Data pins are on M5, two tracks apart (0.096 um, the pitch of release 1.2's lane), with 0.5 um
  spare in each window.
- Signals and power use M1 to M6.

.. list-table:: Pin windows on the lane's south edge, from the east end
   :header-rows: 1

   * - Window
     - Ports
     - Pins
     - x in the lane (um)
     - Repair buffers on top-10 (um2)
     - Far end in the top
   * - ``lout_``
     - ``lout_*``
     - 207
     - 234.39 to 254.76
     - 714
     - egress merge, centre of the arm
   * - ``comb_req``
     - ``comb_req_*``
     - 405
     - 195.01 to 234.39
     - 966
     - combine unit, centre of the arm
   * - ``comb_rsp``
     - ``comb_rsp_*``
     - 137
     - 181.36 to 195.01
     - 375
     - shared input strip, centre of the arm
   * - ``lin_``
     - ``lin_*``
     - 542
     - 124.82 to 181.36, without 131.38 to 135.38
     - 574
     - dispatch
   * - ``cfg_``
     - ``cfg_*``
     - 488
     - 77.48 to 124.82
     - 109
     - key staging registers beside the lane
   * - ``note_``
     - ``note_*``
     - 27
     - 74.38 to 77.48
     - 70
     - tracker, west end of the arm
   * - test
     - ``scan_*``, ``test_mode``, ``rst_*``
     - 35
     - 70.52 to 74.38
     - 205 (scan)
     - test ports on the north edge, core reset synchronizer

The order follows the top's buses. The buffer column counts the repair buffers of top-10 on the
paths between each interface's lane pins and their far ends (runs/floorplan_1_3.rst). The egress
merge, the combine unit and dispatch stand at the centre of the arm, so their windows come first
from the east end. ``lout_`` takes the innermost window, because with it there (trial T4) its
buffers fell from 617 to 369 um2. The far ends of ``cfg_`` are the key staging registers, which
stand 13 to 34 um from their pins wherever the window lies, and the notices go to the tracker at
the west end.

Inside the lane the pins pull the placement, and no constraint is added for it. In lane-9 the
centroid of GHASH stands at x = 200 um, by ``comb_``, the input FIFO at 113 um, just west of
``lin_``, and the output FIFO at 139 um, about 100 um west of ``lout_``, where it stood in
lane-8. The lane keeps 52.1% utilization, with 10,316.9 um2 of standard cells against release
1.2's 10,292.5 um2 (lane-8, both by the project's cell-mix check).

Top
~~~

The four lanes stand 2x2 around a central cross. Each is turned so that its pin edge faces the
horizontal arm and the east end of its master, where the pin windows are packed, faces the
vertical arm:

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
   * - ``u_lane0``
     - north-west
     - R0
   * - ``u_lane1``
     - north-east
     - MY
   * - ``u_lane2``
     - south-west
     - MX
   * - ``u_lane3``
     - south-east
     - R180

The die is 10.80 + 266.76 + 10.15 + 266.76 + 10.91 = 565.38 um wide. With the same height the
outline is square, and the horizontal arm between the lanes is 277 um tall. Every channel is under
12 um.

With both north lanes in R0, as in release 1.2, a window u um from the master's west end lies
271.9 - u um west of the die's centre line in the north-west lane and 5.0 + u um east of it in the
north-east lane. The two always sum to 276.9 um, the width of a lane and the vertical arm, so no
pin order could shorten the buses to the units at the centre (Design review, Release 1.3:
floorplan and clock trunk).

- The tracker and its two context SRAMs stand at the west of the arm, near the ingress pins on the
  west edge. Dispatch, the combine unit and the egress merge stand at the centre, and one merged
  bus runs from the egress merge to the egress pins on the east edge. In release 1.2 the egress
  merge stood at the east end, and the lanes' four output buses ran there.
- The dispatch's lane input registers and the AHB slave's key, H and IV staging registers have
  one copy for each lane. With one copy for all four lanes, every bit ran along both lane edges of
  the arm, and those nets broke the slew limit after routing (RTL freeze, below).
- The combine unit's ``power`` register has a copy, ``power_response``, which alone drives the
  lanes' ``comb_rsp_result``, so that ``power`` stays beside the multiplier (Verification of tlsrx,
  Changes since release 1.2).
- AHB-Lite, resync, clock, reset and test pins are on the north edge. Their nets reach the arm on
  M7 over the north lanes, whose obstructions stop at M6.
- Signals use M1 to M7. M8 and M9 carry only power.

The floorplan holds these groups of cells in boxes (inclusive regions). The counts and boxes are
those of top-13:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells on top-13
     - Box, x and y (um)
   * - Registers that drive the same input of all four lanes, ``power_response`` among them, each
       with a north and a south branch buffer
     - 143 registers
     - 277.6 to 287.6, 267.7 to 297.7
   * - Egress merge
     - 1,396
     - 262.7 to 302.7, 241.7 to 265.7
   * - Combine unit, but for the registers above
     - 6,914
     - 252.7 to 312.7, 299.7 to 339.7
   * - Dispatch's beat registers of one lane (``lin_data``, ``lin_seq``, ``lin_dup``,
       ``lin_entry``, ``lin_bytes``, ``lin_sop``, ``lin_eop``)
     - 188 a lane
     - 134.3 to 194.1 (west lanes) or 371.2 to 431.0 (east lanes), 411.2 to 417.2 (north lanes)
       or 148.1 to 154.1 (south lanes)
   * - Resync output registers
     - 43
     - 230.6 to 267.6, 397.2 to 419.2

- The shared registers stand in a strip at the centre of the arm, in columns 10 um wide, each
  register in the column of the mean of its four lane pins. Left to the placer they stayed by
  their fan-in at the west end, 400 um from the east lanes. Each drives one buffer for the two
  north lanes and one for the two south lanes, so that every lane is reached the shortest way.
- The egress merge stands under the strip, because the four ``lout_`` windows lie equally far
  either side of the vertical arm. The combine unit stands over the strip. Left free, its lane
  side drifted into the foot of the vertical arm, whose routing then fell 40 gcell edges short
  (trial T7).
- A box beside each lane's ``lin_`` window, 4 um off the pin edge, holds dispatch's beat registers
  that drive that lane alone, so that the long wires carry the shared beat once toward the four
  lanes. Dispatch's descriptor registers stay with dispatch, because beside the east lanes their
  paths from the tracker missed setup by 45 ps (trial T8).
- The key staging registers stand free beside their lanes, and the combine unit's lane registers
  stay in the combine unit's box. Boxes beside the lanes for either overflowed the foot of the
  vertical arm (trial T3).
- The resync output registers stand at the arm's north edge under the north-west lane's inner
  corner, so that only the lane's height lies between them and their ports. Beside the resync
  queue they missed the output budget in flat timing by 15 ps (top-7).

Clock tree
----------

``clk_core`` enters at the north edge over the vertical arm and runs down it to the centre of the
horizontal arm, then as an H-tree to the four lane clock pins and to three tap points for the top's
own registers. Trunk buffers are BUFx16f, at most 90 um apart. The runs to the lane clock pins keep
3 um beside the lanes' centre columns, where the M7 power straps that feed the lanes stand. The
tree builder makes the leaves below the taps, and delay buffers ahead of each tap bring the mean
arrival of its registers near the lanes' mean, as long as its latest register stays 35 ps inside
the insertion delay budget (25 ps until release 1.3).

Clock nets above the last buffer level, those that reach no register clock pin, are routed on M5
and M6 in the lane and on M6 and M7 at the top. Each gets that layer range before global routing,
nets into clock gates included, which the router would otherwise count as leaves. The only wire
allowed off those layers is the way into a cell or block pin: a piece at most 2 um long that
comes within 0.5 um of one of the net's own pins, as the clock check counts it.

The last link into each lane clock pin is kept on M7 by two rules:

- M5 is closed along the link from the edge of the link's buffer to 2.5 um before the pin.
  Release 1.2 began the closure 2 um past the buffer, and the router took ``clock_west_south_1``
  down those 2 um on M5 (1.34 um of wire).
- No cell stands under the link. A hard placement blockage covers it from the buffer to the
  lane's edge, 0.5 um wider than the M5 closure on each side. Tree buffers and gates placed there
  reached their pins round the closure on M4, off the trunk layers (trial T6, four nets, among
  them ``clknet_4_0__f_clock_registers_west`` with 2.29 um of M4).

At both feet of the vertical arm, global routing keeps half of M6 free over x = 272.6 to
292.7 um (the vertical arm and 5 um either side), from 15 um inside the horizontal arm to 10 um up
the vertical arm. The trunk nets come down the arm on M7 with the tree's double spacing, so the
router needs two free M6 tracks to move one of them to another M7 track. Where signals took 126 of
the 203 M6 tracks across the arm, it dropped to M5 for a short jog instead
(``clknet_2_1_0_clock_registers`` in release 1.2 and ``clknet_14_18__f_clk_fabric`` on trial T9,
0.13 um each).

Along each of the trunk's 16 runs, global routing keeps half of the crossing layer free within
2 um of the run: M7 along a run on M6 and M6 along a run on M7. A run on M6 changes track through
two free M7 tracks, and where vertical signals crowded M7 over the west run the router took
``clock_west_1`` down to M4 and M5 for 0.18 um (top-12).

With the two link rules and the free M6 and M7, the trunk stays on its layers on top-13, and the
rules without the last one held on trials T9b and T10b, which have different placements. They did
not reach the register trees' nets into clock gates among the registers: on trial T10c two such
nets hopped between neighbouring gates' pins on M4 and M5 (runs/floorplan_1_3.rst). Those nets
too need two free tracks of the other trunk layer to change track, and the registers' signals
crowd both layers over the gates. So global routing keeps half of both trunk layers free within
2 um of every clock gate's clock pin on a trunk net, in the lane (M5 and M6) and at the top (M6
and M7). The rule holds in both levels' flows (``flow/common/trunk_layers.tcl``), and every
routed candidate of release 1.4 is held to the clock check (runs/spares_1_4.rst).

The budget is 590 ps of insertion delay at SS with the aging derate, from ``clk_core`` to any
flip-flop or SRAM clock pin, lanes included. Skew is at most 100 ps over the block and 80 ps within
a lane, and every clock pin sees at most 50 ps of slew at every corner.

The top's share of the insertion delay is measured, not planned. ``make lane-clock-arrival``
reads the latest arrival of ``clk_core`` at the four lane clock pins at SS with the aging derate.
The lane's budget is 590 ps less that arrival and 7 ps of margin for its spread between layouts
(``CLOCK_LATENCY_MAX`` of the lane). In release 1.3 trial T9 read 299.9 ps, so 283 ps, and top-13
read 305.7 ps. With the spares, trial S9 read 305.8 ps on lane-10's abstract (304.8, 295.0, 305.8
and 294.9 ps at ``u_lane0`` to ``u_lane3``), so the lane's budget is 277 ps. The split is
therefore about 306 ps to the lane clock pin, 277 ps inside the lane and 7 ps of margin, in place
of the 250, 300 and 40 ps first planned. The arrival is measured on a trial top before the lane's
sign-off, and again on the final top (runs/spares_1_4.rst).

In the lane, the latest registers hang behind the input queue's clock gates, three tree levels
down. The lane's tree builds with BUFx16f among its cells and aims at 35 ps of slew at the
registers, and the RTL's clock gates take their LVT twin (ICGx1) before the tree is built. With the
spares' flip-flops among the sinks and the builder's own aim, these registers came at 275 to
289 ps (trials S2 to S5); with both, lane-10 reads 240.7 to 271.6 ps.

Each lane SRAM has a buffer chain of its own from an ungated tree net, chosen by its measured
arrival, because an SRAM clock pin loads 25 fF and stands up to 90 um from the logic. The tree
builder would otherwise clock the SRAMs 150 ps after the flip-flops.

Clock gates that the RTL places are ICG cells behind ``tlsrx_clock_gate``, with their test enable
on ``scan_en``. At the top, synthesis also turns every enable that 8 to 16 register bits share
into the kit's LVT gate (ICGx4), and the layout ties each of these gates' test enable to
``scan_en``. A gate drives its registers without a tree of its own: right after global placement
its registers are split into groups within 10 um of each other, each group of four or more gets a
copy of the gate beside it (smaller groups join the nearest group of their gate), and every copy
then joins the register tap of its own place like a register. The registers behind a gate so
come one gate's delay, about 20 ps, after the registers beside it on the same tap. A tree behind
each gate made its registers 40 to 90 ps late, or made the taps' trees wait for the deepest gate.
At a reach of 15 um the registers of one gate beside a lane's input window spread over 40 um, and
their clock slew reached 54.6 ps (trial T8). Top-11 has 337 gates and 262 copies.

Power
-----

The lane grid has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um at a 5.4 um
pitch, and power pins on M6. The SRAMs' M4 supply bars are reached from the M5 straps.

The top's grid is designed around the lanes' load, about 60 mW each at 1.7 W/mm2. The sign-off's
drop analysis feeds a lane's whole current into each of its M6 pins at the lane's centre column,
and on top-7 that current ran up to 4.7 um along the 0.288 um M6 pin (1.3 ohm/um) to the nearest
M7 strap, which alone took 15 mV of the worst 25 mV. So the grid stands on the lane columns:

- M7 (0.544 um, the layer's widest) has a VDD and a VSS strap side by side, 0.156 um apart, in
  pairs that repeat at 10.65 um, a 26th of the distance between the two lane columns, so that a pair
  stands on each column. Each lane column has a second pair 1.25 um out, which shares the current
  that runs along M7.
- M8 straps of 2 um, a VDD and a VSS strap every 10 um, cross M7 and carry each column's current to
  M9.
- The bumps are 16 um pads in columns 46.15 um apart (a sixth of the distance between the lane
  columns), one column over each lane's centre. In each column the rails alternate every 25 um, and
  neighbouring columns are offset by one bump, so each rail has a bump per 2,300 um2. Under each
  column run four M9 straps of 2 um, VDD and VSS interleaved, 1.2 um apart, so that both rails have
  metal within 2 um of the column's centre.

The sign-off takes six feed points a bump, three along each of the two straps of its rail under
the pad (``make power-sources``). The via arrays between M6 and M7 and between M8 and M9 use cut
pitches of 0.078 and 0.114 um, which keep them at the rule deck's spacing. With this grid the
worst drop at the top fell from 25.1 mV (3.58%) on top-7 to 7.4 mV (1.05%) on VDD, at the lanes'
centres (top-8's closure record).

The 3% static IR drop is shared as 0.75% in the lane and 2.25% at the top, because the drops add.
The lane's share is smaller because its grid reaches every cell within a few microns of an M6
strap, while the top's M9 straps carry the current of all four lanes to the bumps. Each
SRAM counts 4 mW (``fakeram_256x128`` and ``fakeram7_64x256``) or 2 mW (``fakeram7_256x32``).

Scan
----

Every functional flip-flop is scanned. The layout swaps DFFHQN flip-flops for SDFH after the
floorplan and stitches chains by location after global placement. A chain holds at most 800
flip-flops of one clock domain and ends on no synchronizer stage. Chains keep the flip-flops
behind one clock gate together, because shift links between gated and free branches need many
hold buffers. At the top the gates are named by their place before the chains are stitched, so
that each chain meets the gates of its stripe in order going upward. ASAP7's SDFH has only an inverted output, so chains invert. Each lane has 16 chains
brought to top ports, and the top has 16 chains of its own.

Spare cells
-----------

Both levels carry clusters of spare cells in their base layers, so that a logic fix after tape-out
can be made in metal and vias alone. A cluster holds 20 spares and the two ties that hold them:

.. list-table::
   :header-rows: 1

   * - Cells of one cluster
     - Count
     - Width, um
   * - NAND2x1, NAND2x2, NOR2x1, NOR2x2
     - 2 each
     - 0.324, 0.540, 0.324, 0.540
   * - INVx2
     - 2
     - 0.216
   * - AOI22x1, OAI22x1
     - 2 each
     - 0.540
   * - XOR2x2, XNOR2x2
     - 1 each
     - 0.594
   * - BUFx4
     - 2
     - 0.378
   * - SDFHx1, the chains' own flip-flop
     - 2
     - 1.350
   * - TIELOx1 and TIEHIx1, which hold the cluster and are no spares
     - 1 each
     - 0.162

The gates cover what a metal fix usually needs: a term in a decode or an enable, an inverted
sense, a parity or compare bit, and a sticky bit in a flip-flop. A used spare may drive 50 um of
wire, and at SS a NAND2x1 reaches the 80 ps data slew limit at about 6 fF, so each kind of gate
also comes at x2 and the cluster holds two BUFx4. All cells are LVT, the flavour of the logic, and
none is barred in the flow. The cells are 11.02 um wide in one row height (0.27 um), so a cluster
takes 2.974 um2: 2.887 um2 of spares and 0.087 um2 of ties. It stands in four rows of about
2.8 um.

Every spare gate input and the flip-flops' D, SI and SE go to the cluster's tie-low, and no spare
output is connected. The tie-high drives nothing until an ECO needs a constant 1. The spare
flip-flops stay off the scan chains, and their clock pins are on the ungated clock of the
registers around them before the clock tree is built, so that the tree builder balances them like
any sink: a metal fix cannot add or size a clock buffer. In the lane that is ``clk_core``. At the
top, clusters in the arm take the clock of the eight registers nearest to them, and clusters north
of the arm, along the north edge where the host bus's ports stand, take ``clk_fabric``, whose tree
starts at that edge.

Spares are placed after the placement's repair (the flow's resize step), so that the repair
buffers count among the cells that they serve, and before detailed placement. Every cell of the
logic (not taps, fill or spares) and every SRAM pin must have a cluster centre within the radius:
25 um in the lane and 35 um at the top, so that a fix wire stays under about 50 um. The centres
are found on a hexagonal lattice whose rows are 1.5 r apart and whose points are r * sqrt(3) apart
in a row, with r the radius less a margin (3 um in the lane and 2 um at the top) for the cells that
the clock tree and the later repairs add. Each lattice point nearest to some
logic cell is kept. A point is moved to the nearest free place if it falls in a keep-out, and a
cell that the moved points leave out of reach gets a cluster beside it. Points whose every cell
is within reach of another are then dropped. The keep-outs are the macros with their 2 um halo, a
5 um strip along the level's pin edges and the lanes' pin windows, and at the top the columns of
the H-tree's last links. In the lane's macro channels the only places in reach lie under the soft
blockages that keep the global placer out of the channels' mouths, and clusters may stand there.

One lattice point covers 2.598 r2, 1,257 um2 in the lane (r = 22 um) and 2,829 um2 at the top
(r = 33 um). The plan first counted about 28 clusters a lane and 50 at the top at the full radius.
The margin, the lane's macro channels and the top's edge channels add to that, and the four lanes
and the top carry 191 clusters in all:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Spare and tie area, um2
     - Share of the level's cell area
   * - Lane (lane-10)
     - 30
     - 600
     - 89.2
     - 0.85% of 10,456.7 um2
   * - Top (top-14)
     - 71
     - 1,420
     - 211.2
     - 1.70% of 12,412.9 um2

Each cluster's cells take the free span of their row nearest to the cluster's centre, clear of taps,
and are fixed there before detailed placement, which moves the logic off them. The spare gates and
ties and the tie-low nets carry dont_touch, so that no repair sizes, removes or buffers them. The
spare flip-flops do not, since the tree builder stops at a dont_touch sink. Every spare's instance
name begins with ``spare_cNNN_``, its cluster's name: ``spare_c007_nand2x2_1``, and the ties
``spare_c007_tielo`` and ``spare_c007_tiehi``.

Timing budgets
--------------

The constraints apply 5% early and late derates to cells and nets. At SS the late cell derate is
1.113 (5% OCV and 6% aging) on standard cells and macros, and the SRAMs, which have only a typical
view, get 10% more. FF is timed for hold without aging. Maximum transition is 80 ps on data and
50 ps on clock paths.

A stage launched by a scan flip-flop then has about 650 ps of logic after clock-to-output, setup,
skew and uncertainty, which is about 20 LVT gates. A stage launched by an SRAM has about 500 ps.
These are the RTL's pipelining rules.

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane port meets a top register across about 100 um of the arm, through buffers only, so the
lane's port delays are the top's share of that path. The figures are at SS with LVT cells and the
late derates, with the platform's signal wire of 32.3 ohm and 0.173 fF per um.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Input (ps)
     - Output (ps)
   * - Top scan flip-flop, clock to output (SDFHx2)
     - 63
     -
   * - Top buffer (BUFx4) into 100 um of wire, 17.3 fF
     - 61
     -
   * - Wire, half its RC
     - 29
     - 29
   * - Top buffer at the register (BUFx2)
     -
     - 33
   * - Top register setup
     -
     - 22
   * - Clock path that the levels do not share
     - 65
     - 65
   * - Total, and the budget in the lane's constraints
     - 218, budget 220
     - 149, budget 150

The lane's outputs see 18 fF (the wire and one buffer pin), and its inputs are driven by BUFx4. In
shift every port has 40% of the 10 ns period. The boundary path with 30 ps of uncertainty takes
about 303 ps of the cycle, which leaves the lane over 600 ps for its own pin buffers and wires.
Flat timing across the hierarchy (``scripts/flat_timing.tcl``) checks the whole path.

RTL freeze
----------

The RTL is frozen at commit a8e6748 ("Write the fragment flags with a per-entry enable"). Every
layout and sign-off run up to top-6 in runs/ is built from that RTL. A later RTL change needs a
reason from a report, a review or a failing test, and is recorded with it. The lane's RTL has not
changed since, so lane-6 and its sign-off stand. The top's RTL changed four times after the
freeze, each for a miss in a report:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``tlsrx_reset_sync`` builds its test-mode bypass from kit cells (an inverter and an AO22)
       that synthesis keeps.
     - Top-6 sign-off, crossings: written as a mux, the bypass was merged with the synchronous
       resets behind it and kept a consensus term, which gave ``rst_core_n`` a path past the first
       synchronizer stage to 1,768 flip-flops in func.
   * - ``tlsrx_ahb`` keeps one copy of the key, H and IV staging registers for each lane.
     - Top-6 layout: 258 of the 400 slew violations after routing were on the staging nets, which
       ran along both lane edges of the arm, and flat timing missed setup by 60.1 ps from them into
       the lanes' key and H/IV SRAM data.
   * - ``tlsrx_dispatch`` keeps one copy of the lane input registers for each lane, all loaded with
       every beat.
     - Top-7 trial with the first two changes: at least 101 of the 179 slew violations left were
       on the dispatch's shared lane input nets (26 more on the combine unit's).
   * - ``tlsrx`` has three port reset synchronizers, for the ingress, egress and resync ports, in
       place of one.
     - Top-7 trial ECO: ``rsync_valid`` missed setup by 1.4 ps from the single port synchronizer,
       whose gates stood at ports on three edges of the die.

With the copies the top synthesizes to 47,199 cells, under the specification's bound of 48,000
(1.5 times 32,000), and the corrected planned size of the top (Sizes, above) is about 47,000.

The final outlines follow from the routed layouts of that RTL. The lane is 266.76 by 133.38 um, at
51.8% utilization counted as cells, taps and macros over the core (Floorplan, above). The top is
565.38 um square: two lane widths, the 10.15 um vertical arm and the edge channels of 10.80 and
10.91 um across, and the same down, which leaves a horizontal arm of 277 um. These outlines
are goals of the specification from the freeze on: at most 35,600 um2 for the lane (35,580 um2
drawn) and 320,000 um2 for the top (319,655 um2 drawn).

Release 1.3 changes two top files, and both are proved equal to release 1.2 (Verification of
tlsrx, Changes since release 1.2). The combine unit keeps the copy ``power_response`` for the
lanes (Floorplan, above), because 3,353 of its repair buffers in release 1.1 served its ``power``
word, which fed both its multiplier and the four lanes (runs/top_recovery.rst). The tracker's
assertion on a lane's context copy is guarded on the copy's valid bit, which synthesis does not
see.
