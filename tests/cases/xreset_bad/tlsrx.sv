// Stand-in for the top whose in_ready register is never reset, so it stays unknown.
module tlsrx (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_bytes,
  input  logic [7:0]   in_flow,
  input  logic [31:0]  in_seq,
  input  logic [15:0]  in_len,
  output logic [3:0]   in_lane_ready,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_status,
  output logic         out_sop,
  output logic         out_eop,
  output logic [3:0]   out_bytes,
  output logic [7:0]   out_flow,
  output logic [31:0]  out_seq,
  output logic [15:0]  out_plain,
  output logic [15:0]  out_dup,
  output logic         rsync_valid,
  input  logic         rsync_ready,
  output logic [63:0]  rsync_data,
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata
);

  always_ff @(posedge clk_core) begin
    in_ready <= in_ready;
  end

  assign scan_out = '0;
  assign in_lane_ready = '0;
  assign out_valid = 1'b0;
  assign out_data = '0;
  assign out_status = 1'b0;
  assign out_sop = 1'b0;
  assign out_eop = 1'b0;
  assign out_bytes = '0;
  assign out_flow = '0;
  assign out_seq = '0;
  assign out_plain = '0;
  assign out_dup = '0;
  assign rsync_valid = 1'b0;
  assign rsync_data = '0;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign hrdata = '0;

endmodule
