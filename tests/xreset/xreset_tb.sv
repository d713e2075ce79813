`timescale 1ns / 1ps

module xreset_tb;

  localparam real CORE_HALF_NS   = 0.4715;
  localparam real FABRIC_HALF_NS = 1.25;
  localparam real RESET_NS       = 20.0;  // the specification's minimum for both resets
  localparam int  WATCH_CYCLES   = 200;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n;
  logic rst_fabric_n;

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(FABRIC_HALF_NS) clk_fabric = ~clk_fabric;

  // IDLE INPUTS
  // Every input holds a known idle value, so an unknown output can only come from the design's
  // own state.
  wire [23:0]  scan_out;
  wire         in_ready;
  wire [3:0]   in_lane_ready;
  wire         out_valid;
  wire [127:0] out_data;
  wire         out_status;
  wire         out_sop;
  wire         out_eop;
  wire [3:0]   out_bytes;
  wire [7:0]   out_flow;
  wire [31:0]  out_seq;
  wire [15:0]  out_plain;
  wire [15:0]  out_dup;
  wire         rsync_valid;
  wire [63:0]  rsync_data;
  wire         hreadyout;
  wire         hresp;
  wire [31:0]  hrdata;

  tlsrx dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (24'h0),
    .scan_out      (scan_out),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (128'h0),
    .in_sop        (1'b0),
    .in_eop        (1'b0),
    .in_bytes      (4'h0),
    .in_flow       (8'h0),
    .in_seq        (32'h0),
    .in_len        (16'h0),
    .in_lane_ready (in_lane_ready),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_data      (out_data),
    .out_status    (out_status),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_bytes     (out_bytes),
    .out_flow      (out_flow),
    .out_seq       (out_seq),
    .out_plain     (out_plain),
    .out_dup       (out_dup),
    .rsync_valid   (rsync_valid),
    .rsync_ready   (1'b1),
    .rsync_data    (rsync_data),
    .hsel          (1'b0),
    .haddr         (32'h0),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hburst        (3'b000),
    .hprot         (4'h3),
    .hwdata        (32'h0),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata)
  );

  // CHECKS
  // From the release of both resets on, each control output must be 0 or 1 at every edge of its
  // clock.
  int unknown_core;
  int unknown_fabric;
  bit watching = 1'b0;

  always @(posedge clk_core) begin
    if (watching && $isunknown({in_ready, in_lane_ready, out_valid, rsync_valid})) begin
      unknown_core++;
      if (unknown_core <= 5) begin
        $error("%0t: in_ready %b in_lane_ready %b out_valid %b rsync_valid %b", $time, in_ready,
               in_lane_ready, out_valid, rsync_valid);
      end
    end
  end

  always @(posedge clk_fabric) begin
    if (watching && $isunknown({hreadyout, hresp})) begin
      unknown_fabric++;
      if (unknown_fabric <= 5) begin
        $error("%0t: hreadyout %b hresp %b", $time, hreadyout, hresp);
      end
    end
  end

  // RESET
  // The reset pins start unknown and fall shortly after time 0, so the synchronizers see an edge.
  initial begin
    unknown_core = 0;
    unknown_fabric = 0;
    #0.05;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk_core);
    $display("core outputs unknown at %0d edges, fabric outputs at %0d edges", unknown_core, unknown_fabric);
    $display("at the end: in_ready %b in_lane_ready %b out_valid %b rsync_valid %b hreadyout %b hresp %b",
             in_ready, in_lane_ready, out_valid, rsync_valid, hreadyout, hresp);
    $display("%0d passed, %0d failed", int'(unknown_core == 0) + int'(unknown_fabric == 0),
             int'(unknown_core != 0) + int'(unknown_fabric != 0));
    $finish;
  end

endmodule
