// AHB-Lite slave with the fabric-side register file.
module tlsrx_ahb (
  input  logic         clk,
  input  logic         rst_n,

  // AHB-LITE
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // CORE ACCESS THROUGH THE BRIDGE
  input  logic         core_in_reset,
  input  logic         request_up,
  input  logic         request_stale,
  output logic         access_valid,
  output logic         access_write,
  output logic [2:0]   access_register,
  output logic [31:0]  access_data,
  input  logic         access_done,
  input  logic         access_error,
  input  logic [31:0]  access_read_data,
  input  logic [127:0] access_context,

  // STAGING
  // One copy of the key, H and IV words for each lane, so that each copy can stand beside its lane.
  output logic [3:0][255:0] stage_key,
  output logic [3:0][127:0] stage_hash,
  output logic [3:0][95:0]  stage_iv,
  output logic [31:0]  stage_seq,
  output logic [63:0]  stage_record
);

  localparam logic [31:0] IDENTITY = 32'h544C_5331;

  typedef enum logic [1:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    CORE_WAIT
  } phase_t;

  phase_t       phase;
  logic [3:0][2:0][31:0] iv_words;
  logic [3:0][31:0] context_words;
  logic         command_is_read;

  // ADDRESS PHASE
  // The address phase is registered as it comes and decoded in the first data cycle, which is
  // always a wait state. So every AHB input reaches a register through at most one gate. While a
  // stale request is up, the staging registers are being cleared, or a write held behind them is
  // not yet performed, a transfer waits here undecoded.
  logic         requested;
  logic         waiting;
  logic         pending;
  logic         holding;
  logic         stage_held;
  logic         write_valid;
  logic         clear;
  logic [11:0]  address;
  logic         address_write;
  logic [2:0]   address_size;
  logic         start;

  assign start = hsel && htrans[1] && hready;
  assign stage_held = request_stale || write_valid || clear;
  assign holding = pending && stage_held;

  always_ff @(posedge clk) begin
    requested <= start;
    waiting <= holding;
    if (!holding) begin
      address <= haddr[11:0];
      address_write <= hwrite;
      address_size <= hsize;
    end
  end

  // DECODE
  logic         decode;
  logic         answered;
  logic         legal;
  logic         core_side;
  logic         fabric_side;
  logic [2:0]   core_register;
  logic [31:0]  read_value;
  logic         fabric_write;

  always_comb begin
    core_side = 1'b1;
    fabric_side = 1'b1;
    core_register = 3'd0;
    read_value = 32'd0;
    case (address)
      12'h004: core_register = 3'd0;
      12'h008: core_register = 3'd1;
      12'h00C: core_register = 3'd2;
      12'h014: core_register = 3'd4;
      12'h070: core_register = 3'd3;
      default: core_side = 1'b0;
    endcase
    case (address)
      12'h000: read_value = IDENTITY;
      12'h010: read_value = {31'd0, core_in_reset};
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C: read_value = 32'd0;
      12'h040, 12'h044, 12'h048, 12'h04C: read_value = 32'd0;
      12'h050: read_value = iv_words[0][0];
      12'h054: read_value = iv_words[0][1];
      12'h058: read_value = iv_words[0][2];
      12'h060: read_value = stage_seq;
      12'h064: read_value = stage_record[31:0];
      12'h068: read_value = stage_record[63:32];
      12'h080: read_value = context_words[0];
      12'h084: read_value = context_words[1];
      12'h088: read_value = context_words[2];
      12'h08C: read_value = context_words[3];
      default: fabric_side = 1'b0;
    endcase
    legal = address_size == 3'd2 && address[1:0] == 2'd0 && (core_side || fabric_side);
  end

  // A transfer started in the last reset cycle had no wait state: its data phase has ended.
  assign answered = hreadyout || !rst_n;
  assign pending = phase == IDLE && (requested || waiting) && !answered;
  assign decode = pending && !stage_held;
  assign fabric_write = phase == IDLE && (requested || waiting) && !holding && rst_n && address_write &&
                        legal && !core_side;

  // SLAVE STATE
  // While the synchronized reset is low, hreadyout is high at the port, so a transfer whose data
  // phase ends in reset, or that starts in the last reset cycle, completes with OKAY. Of these only
  // a fabric-side write that starts in the last reset cycle is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      hresp <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      case (phase)
        ERROR_FIRST: begin
          phase <= ERROR_SECOND;
          hresp <= 1'b1;
        end
        CORE_WAIT: begin
          if (access_error) begin
            phase <= ERROR_FIRST;
            access_valid <= 1'b0;
            hresp <= 1'b1;
          end else if (access_done) begin
            phase <= IDLE;
            access_valid <= 1'b0;
            hresp <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
          hresp <= 1'b0;
          if (decode) begin
            if (!legal || (core_side && core_in_reset)) begin
              phase <= ERROR_FIRST;
              hresp <= 1'b1;
            end else if (core_side) begin
              phase <= CORE_WAIT;
              access_valid <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // HREADYOUT
  // Ready unless the state holds the bus, and out of reset a transfer started now gets a wait state.
  logic ready_next;

  always_comb begin
    case (phase)
      ERROR_FIRST: ready_next = 1'b1;
      CORE_WAIT: ready_next = access_done && !access_error;
      default: ready_next = !pending || (!stage_held && legal && !core_side);
    endcase
  end

  always_ff @(posedge clk) begin
    hreadyout <= !rst_n || (ready_next && !start);
  end

  // ACCESS FIELDS AND READ DATA
  always_ff @(posedge clk) begin
    if (decode && core_side) begin
      access_write <= address_write;
      access_register <= core_register;
      access_data <= hwdata;
    end
    if (decode && !address_write) begin
      hrdata <= read_value;
    end else if (phase == CORE_WAIT && access_done) begin
      hrdata <= access_read_data;
    end
  end

  // STAGING WRITE
  // A fabric-side write reaches the registers in the cycle after its data phase. The write taken in
  // the last reset cycle can meet a stale request, since every later transfer waits for it, and
  // then stays here until the request has fallen and the staging registers are cleared. The clear
  // is registered, so that it reaches the registers as an enable from a flip-flop, as the reset did.
  logic         stage_write;
  logic [11:0]  stage_address;
  logic [31:0]  stage_data;

  assign stage_write = write_valid && !request_stale && !clear;

  always_ff @(posedge clk) begin
    clear <= (!rst_n || request_stale) && !request_up;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (fabric_write) begin
      write_valid <= 1'b1;
    end else if (stage_write) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fabric_write) begin
      stage_address <= address;
      stage_data <= hwdata;
    end
  end

  // REGISTER FILE
  assign command_is_read = access_write && access_register == 3'd3 && access_data[11:8] == 4'd5;

  for (genvar lane = 0; lane < 4; lane++) begin : g_stage_iv
    assign stage_iv[lane] = {iv_words[lane][0], iv_words[lane][1], iv_words[lane][2]};
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (stage_write) begin
        for (int k = 0; k < 8; k++) begin
          if (stage_address == 12'h020 + 12'(4 * k)) begin
            stage_key[lane][255 - 32 * k -: 32] <= stage_data;
          end
        end
        for (int k = 0; k < 4; k++) begin
          if (stage_address == 12'h040 + 12'(4 * k)) begin
            stage_hash[lane][127 - 32 * k -: 32] <= stage_data;
          end
        end
        for (int k = 0; k < 3; k++) begin
          if (stage_address == 12'h050 + 12'(4 * k)) begin
            iv_words[lane][k] <= stage_data;
          end
        end
      end else if (clear) begin
        stage_key[lane] <= '0;
        stage_hash[lane] <= '0;
        iv_words[lane] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      if (stage_address == 12'h060) begin
        stage_seq <= stage_data;
      end
      if (stage_address == 12'h064) begin
        stage_record[31:0] <= stage_data;
      end
      if (stage_address == 12'h068) begin
        stage_record[63:32] <= stage_data;
      end
    end else if (clear) begin
      stage_seq <= '0;
      stage_record <= '0;
    end
  end

  // CONTEXT WORDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_words <= '0;
    end else if (phase == CORE_WAIT && access_done && command_is_read) begin
      context_words <= {access_context[31:0], access_context[63:32], access_context[95:64], access_context[127:96]};
    end
  end

endmodule
