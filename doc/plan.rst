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
  scan chains. In test mode the synchronized reset follows the reset pin.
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
   * - ``u_core_reset``, ``u_fabric_reset``
     - ``tlsrx_reset_sync``
     - Reset synchronizers.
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
next cycle. The lookup result is merged with the update queue (bypass) and the walker of that lane
takes the context. The walker splits the beat at the expected sequence number and at record
boundaries, parses record headers (also across beats and segments of the flow), and gives the
dispatch one lane beat with up to two descriptors. A ``in_sop`` beat reaches its lane 5 cycles after
acceptance, and every other beat takes the same path.

At a segment's end the walker writes the context back through the update queue. Lane notices and
host commands also enter the queue. Each writer owns its fields. An update for a flow whose segment
is in a walker is applied to the walker's copy as well. The queue holds 8 entries, its bypass covers
every entry, and ``in_ready`` falls when 4 are in use, so that writes get port cycles. The record's
end is stored at write-back, so the lookup stage holds only parallel compares after the bypass.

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
