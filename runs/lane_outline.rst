Lane outline from the real netlists
===================================

The plan's first lane outline, 238.14 by 119.07 um, assumed about 4,200 um2 of cells. The first
real netlist had 10,154 um2, so that outline would have been 64% full before any repair, against
the 52% target. The outline was resized for each netlist, kept at 2:1, and judged by the
utilization of the routed layout (cells, taps and macros over the core).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells at synthesis (um2)
     - Die (um)
     - Placed
     - Routed
   * - lane-1
     - 10,154
     - 292.14 x 146.07
     - 51%
     - 52%
   * - lane-2
     - 9,510
     - 286.20 x 143.10
     - 50%
     - 52.3%
   * - lane-4
     - 7,104
     - 266.76 x 133.38
     - 51%
     - 52.0%

Placement, the tree, hold repair and the scan swap add about one point of utilization here.

Placed timing of lane-2 failed by 64 ps over 141 endpoints. The worst paths ran from the input
FIFO's read pointer through its 16-to-1 read multiplexer and the byte alignment into the head
SRAM's write data and the GHASH multiplier, and inside the segment planner from a fragment's
offsets to its open flags and the offset SRAM's write data::

    129  u_seg.u_plan -> u_seg.u_items
    104  u_in_fifo.stream_pointer -> u_frag.u_head_ram write data   (-43 ps)
     74  u_aes.state -> u_aes.substituted
     15  u_seg.u_plan.offset -> u_frag.u_offset_ram write data     (-64.0 ps)

The lane RTL was reworked between lane-2 and lane-4 (the tower-field S-box, and changes to the
input FIFO read and the planner), and none of these paths fails in lane-4. Lane-4 placed with +8.8 ps and routed with +24.8 ps setup and
+7.4 ps hold, with no router violations.

The SRAM clock pins first arrived 149 ps after the earliest flip-flops (238 ps against 88 to
168 ps), because each pin loads 25 fF and stands up to 90 um from the logic. Each SRAM now has its
own buffer chain from an ungated tree net, chosen by measured arrival, and lane-4's SRAMs arrive
at 270 to 278 ps against a register median of 274 ps. Hold buffers fell from 10,755 to 3,398
once the scan chains kept the flip-flops behind one clock gate together, because shift links
between gated and free branches needed most of them.

Not checked in these runs: the scan chain length limit (the lane still had 4 scan ports, so the
runs stitched chains of about 2,940 flip-flops), IR drop, DRC and LVS by the sign-off decks.
