// Core side of the register interface: commands, lane key writes and status registers.
module tlsrx_config (
  input  logic         clk,
  input  logic         rst_n,

  // BRIDGE
  input  logic         request_valid,
  output logic         request_done,
  input  logic         request_write,
  input  logic [2:0]   request_register,
  input  logic [31:0]  request_data,
  input  logic [31:0]  stage_seq,
  input  logic [63:0]  stage_record,
  output logic [31:0]  response_data,
  output logic [127:0] response_context,

  // LANE KEY PORT
  output logic [3:0]   cfg_valid,
  input  logic [3:0]   cfg_ready,
  output logic [5:0]   cfg_entry,

  // TRACKER COMMAND
  output logic         command_valid,
  output logic [2:0]   command_op,
  output logic [7:0]   command_flow,
  output logic         command_key256,
  output logic [31:0]  command_seq,
  output logic [63:0]  command_record,
  input  logic         command_done,
  input  logic [127:0] command_context,

  // STATUS EVENTS
  input  logic         resync_deferred,
  input  logic         confirm_ignored,

  // EGRESS PORT
  input  logic         egress_valid,
  input  logic         egress_ready,
  input  logic         egress_status,
  input  logic [7:0]   egress_code
);

  localparam logic [3:0] OP_SET_KEY = 4'd1;
  localparam logic [3:0] OP_READ = 4'd5;

  logic        busy;
  logic        finish;
  logic [2:0]  status;
  logic [15:0] deferred_count;
  logic        tag_failed;
  logic [15:0] tag_failures;
  logic [3:0]  operation;

  assign operation = request_data[11:8];

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finish <= 1'b0;
      cfg_valid <= 4'd0;
      command_valid <= 1'b0;
    end else begin
      finish <= 1'b0;
      if (!busy && !finish && request_valid) begin
        busy <= 1'b1;
        if (request_write && request_register == 3'd3) begin
          if (operation == OP_SET_KEY) begin
            cfg_valid[request_data[1:0]] <= 1'b1;
          end
          if (operation >= 4'd1 && operation <= 4'd5) begin
            command_valid <= 1'b1;
          end
        end
      end

      if (busy) begin
        cfg_valid <= cfg_valid & ~cfg_ready;
        if (command_done) begin
          command_valid <= 1'b0;
        end
        if ((cfg_valid & ~cfg_ready) == 4'd0 && (!command_valid || command_done)) begin
          busy <= 1'b0;
          finish <= 1'b1;
        end
      end
    end
  end

  assign request_done = finish;

  // OPERANDS
  always_ff @(posedge clk) begin
    if (!busy && !finish && request_valid) begin
      command_op <= operation[2:0];
      command_flow <= request_data[7:0];
      command_key256 <= request_data[16];
      command_seq <= stage_seq;
      command_record <= stage_record;
      cfg_entry <= request_data[7:2];
      case (request_register)
        3'd0: response_data <= {29'd0, status};
        3'd2: response_data <= {16'd0, deferred_count};
        3'd4: response_data <= {16'd0, tag_failures};
        default: response_data <= 32'd0;
      endcase
    end
    if (busy && command_done && command_op == OP_READ[2:0]) begin
      response_context <= command_context;
    end
  end

  // TAG FAILURES
  // A status beat with code 2 is taken from the port in the cycle after it leaves, so out_ready
  // reaches only this flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_failed <= 1'b0;
    end else begin
      tag_failed <= egress_valid && egress_ready && egress_status && egress_code == 8'd2;
    end
  end

  // STATUS REGISTERS
  // A tag failure in the cycle of a clear sets STATUS[2] again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 3'd0;
      deferred_count <= 16'd0;
      tag_failures <= 16'd0;
    end else begin
      if (!busy && !finish && request_valid && request_write && request_register == 3'd1) begin
        status <= status & ~request_data[2:0];
      end
      if (resync_deferred) begin
        status[0] <= 1'b1;
        if (deferred_count != 16'hFFFF) begin
          deferred_count <= deferred_count + 16'd1;
        end
      end
      if (confirm_ignored) begin
        status[1] <= 1'b1;
      end
      if (tag_failed) begin
        status[2] <= 1'b1;
        if (tag_failures != 16'hFFFF) begin
          tag_failures <= tag_failures + 16'd1;
        end
      end
    end
  end

endmodule
