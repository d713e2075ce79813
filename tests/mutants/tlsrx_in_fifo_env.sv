// Lane 0's input queue behind its feed, with the queue's outputs as the ports.
module tlsrx_in_fifo_env
  import tlsrx_context_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         test_enable,
  input  logic         offer,
  input  logic [15:0]  offer_len,
  output logic         lane_ready,
  input  logic [1:0]   count_wanted,
  input  logic [5:0]   beat_entry,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_bytes,
  input  logic [31:0]  beat_seq,
  input  logic [15:0]  beat_dup,
  input  descriptor_t  beat_descriptor0,
  input  descriptor_t  beat_descriptor1,
  input  logic         beat_notified,
  input  logic [3:0]   notice_release,
  input  logic [3:0]   start_hold,
  input  logic [3:0]   command_hold,
  input  logic         plan_pop_wanted,
  input  logic         stream_pop_wanted,
  input  logic         desc_pop_wanted,
  input  logic         plan_desc_index,
  output logic         plan_valid,
  output logic [5:0]   plan_entry,
  output logic         plan_sop,
  output logic         plan_eop,
  output logic [3:0]   plan_bytes,
  output logic [1:0]   plan_desc_count,
  output logic [5:0]   plan_desc0_head,
  output logic [5:0]   plan_desc1_head,
  output logic [173:0] plan_desc,
  output logic [127:0] stream_data,
  output logic [5:0]   stream_entry,
  output logic         stream_sop,
  output logic         stream_eop,
  output logic [3:0]   stream_bytes,
  output logic [31:0]  stream_seq,
  output logic [15:0]  stream_dup,
  output logic [173:0] stream_desc,
  output logic         empty
);

  logic         write_valid;
  logic [1:0]   write_count;
  logic [127:0] write_data;
  logic [5:0]   write_entry;
  logic         write_sop;
  logic         write_eop;
  logic [3:0]   write_bytes;
  logic [31:0]  write_seq;
  logic [15:0]  write_dup;
  logic [1:0]   write_desc_count;
  logic [173:0] write_desc0;
  logic [173:0] write_desc1;
  logic         plan_pop;
  logic         stream_pop;
  logic         stream_desc_pop;

  tlsrx_in_fifo_feed u_feed (.*);

  tlsrx_in_fifo u_in_fifo (.*);

endmodule
