module tlsrx_tb_ports (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  input  logic         in_valid,
  input  logic         in_ready,
  input  logic         in_eop,
  input  logic [7:0]   in_flow,
  input  logic [3:0]   in_lane_ready,
  input  logic         out_valid,
  input  logic         out_ready,
  input  logic [127:0] out_data,
  input  logic         out_status,
  input  logic         out_sop,
  input  logic         out_eop,
  input  logic [3:0]   out_bytes,
  input  logic [7:0]   out_flow,
  input  logic [31:0]  out_seq,
  input  logic [15:0]  out_plain,
  input  logic [15:0]  out_dup,
  input  logic         rsync_valid,
  input  logic         rsync_ready,
  input  logic [63:0]  rsync_data,
  input  logic         hreadyout,
  input  logic         hresp,
  output logic         failed
);

  // Edges are counted from the pins, so the checks hold whatever the synchronizers do inside.
  localparam int QUIET_CYCLES = 17;

  int  core_since_assert;
  int  core_since_release;
  bit  core_acted;
  int  fabric_since_assert;
  bit  fabric_acted;

  bit  out_held;
  bit  rsync_held;
  logic [206:0] out_last;
  logic [63:0]  rsync_last;
  bit  error_first;
  int  ended_lane;

  initial begin
    failed = 1'b0;
    core_since_assert = 0;
    core_since_release = 0;
    core_acted = 1'b0;
    fabric_since_assert = 0;
    fabric_acted = 1'b0;
    out_held = 1'b0;
    rsync_held = 1'b0;
    out_last = '0;
    rsync_last = '0;
    error_first = 1'b0;
    ended_lane = -1;
  end

  function automatic void report(string message);
    $display("BENCH FAIL %s at %0.3f ns", message, $realtime);
    failed = 1'b1;
    $error("%s", message);
  endfunction

  function automatic logic [206:0] out_word();
    return {out_data, out_status, out_sop, out_eop, out_bytes, out_flow, out_seq, out_plain, out_dup};
  endfunction

  // CORE SIDE
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      core_since_release = 0;
      if (core_since_assert < 1000) begin
        core_since_assert++;
      end
      if (core_since_assert >= 2) begin
        core_acted = 1'b1;
      end
    end else begin
      core_since_assert = 0;
      if (core_since_release < 1000) begin
        core_since_release++;
      end
    end

    // No transfer at any edge while the pin is low
    // The synchronized reset asserts asynchronously, so this holds from the first edge of a reset on.
    if (rst_core_n === 1'b0) begin
      if (in_ready !== 1'b0 || in_lane_ready !== 4'b0000 || out_valid !== 1'b0 || rsync_valid !== 1'b0) begin
        report($sformatf("port: in_ready %b in_lane_ready %b out_valid %b rsync_valid %b at edge %0d of a core reset",
                         in_ready, in_lane_ready, out_valid, rsync_valid, core_since_assert));
      end
    end

    // Low during reset and quiet window
    if (core_acted && (core_since_assert >= 2 || (core_since_release >= 1 && core_since_release <= QUIET_CYCLES))) begin
      if (in_ready !== 1'b0 || in_lane_ready !== 4'b0000 || out_valid !== 1'b0 || rsync_valid !== 1'b0) begin
        report($sformatf("port: in_ready %b in_lane_ready %b out_valid %b rsync_valid %b not low %0d cycles after core reset assertion, %0d after release",
                         in_ready, in_lane_ready, out_valid, rsync_valid, core_since_assert, core_since_release));
      end
    end

    // Known control outputs
    if (core_acted) begin
      if ($isunknown({in_ready, in_lane_ready, out_valid, rsync_valid})) begin
        report($sformatf("port: unknown control output in_ready %b in_lane_ready %b out_valid %b rsync_valid %b",
                         in_ready, in_lane_ready, out_valid, rsync_valid));
      end
      if (out_valid === 1'b1 && $isunknown({out_status, out_sop, out_eop, out_bytes, out_flow, out_seq, out_plain, out_dup})) begin
        report("port: unknown egress framing while out_valid");
      end
      if (rsync_valid === 1'b1 && $isunknown(rsync_data)) begin
        report("port: unknown rsync_data while rsync_valid");
      end
    end

    // Source side of the ingress rule
    if (core_acted && in_valid === 1'b1 && in_lane_ready[in_flow[1:0]] !== 1'b1) begin
      report($sformatf("port: bench presented flow %0d while in_lane_ready is %b", in_flow, in_lane_ready));
    end

    // A lane's ready falls in the cycle after it took a segment's last beat
    if (core_acted && core_since_assert == 0 && ended_lane >= 0 && in_lane_ready[ended_lane] !== 1'b0) begin
      report($sformatf("port: in_lane_ready[%0d] still high in the cycle after the lane took a segment's last beat",
                       ended_lane));
    end
    ended_lane = (core_since_assert == 0 && in_valid === 1'b1 && in_ready === 1'b1 && in_eop === 1'b1
                  && in_lane_ready[in_flow[1:0]] === 1'b1) ? int'(in_flow[1:0]) : -1;

    // Egress held while not taken
    if (core_acted && core_since_assert == 0 && out_held) begin
      if (out_valid !== 1'b1) begin
        report("port: out_valid fell before the beat was taken");
      end else if (out_word() !== out_last) begin
        report($sformatf("port: egress beat changed while out_ready was low (flow %0d seq %h)", out_flow, out_seq));
      end
    end
    if (core_acted && core_since_assert == 0 && rsync_held) begin
      if (rsync_valid !== 1'b1) begin
        report("port: rsync_valid fell before the request was taken");
      end else if (rsync_data !== rsync_last) begin
        report("port: rsync_data changed while rsync_ready was low");
      end
    end
    out_held = core_since_assert == 0 && out_valid === 1'b1 && out_ready !== 1'b1;
    out_last = out_word();
    rsync_held = core_since_assert == 0 && rsync_valid === 1'b1 && rsync_ready !== 1'b1;
    rsync_last = rsync_data;
  end

  // FABRIC SIDE
  always @(posedge clk_fabric) begin
    if (rst_fabric_n !== 1'b1) begin
      if (fabric_since_assert < 1000) begin
        fabric_since_assert++;
      end
      if (fabric_since_assert >= 2) begin
        fabric_acted = 1'b1;
      end
    end else begin
      fabric_since_assert = 0;
    end

    if (fabric_acted && fabric_since_assert >= 2) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        report($sformatf("port: hreadyout %b hresp %b during fabric reset", hreadyout, hresp));
      end
    end

    if (fabric_acted && fabric_since_assert == 0) begin
      if ($isunknown({hreadyout, hresp})) begin
        report($sformatf("port: unknown hreadyout %b hresp %b", hreadyout, hresp));
      end

      // Two-cycle error response
      if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1)) begin
        report($sformatf("port: error response second cycle has hresp %b hreadyout %b", hresp, hreadyout));
      end
      if (!error_first && hresp === 1'b1 && hreadyout === 1'b1) begin
        report("port: hresp high with hreadyout high without the first error cycle");
      end
    end
    error_first = fabric_acted && fabric_since_assert == 0 && hresp === 1'b1 && hreadyout === 1'b0;
  end

endmodule
