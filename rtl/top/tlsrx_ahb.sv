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
  output logic         access_valid,
  output logic         access_write,
  output logic [1:0]   access_register,
  output logic [31:0]  access_data,
  input  logic         access_done,
  input  logic         access_error,
  input  logic [31:0]  access_read_data,
  input  logic [127:0] access_context,

  // STAGING
  output logic [255:0] stage_key,
  output logic [127:0] stage_hash,
  output logic [95:0]  stage_iv,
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
  logic [2:0][31:0] iv_words;
  logic [3:0][31:0] context_words;
  logic         command_is_read;

  // ADDRESS PHASE
  // The address phase is registered as it comes and decoded in the first data cycle, which is
  // always a wait state. So every AHB input reaches a register through at most one gate.
  logic         requested;
  logic [11:0]  address;
  logic         address_write;
  logic [2:0]   address_size;
  logic         start;

  assign start = hsel && htrans[1] && hready;

  always_ff @(posedge clk) begin
    requested <= start;
    address <= haddr[11:0];
    address_write <= hwrite;
    address_size <= hsize;
  end

  // DECODE
  logic         decode;
  logic         answered;
  logic         legal;
  logic         core_side;
  logic         fabric_side;
  logic [1:0]   core_register;
  logic [31:0]  read_value;
  logic         fabric_write;

  always_comb begin
    core_side = 1'b1;
    fabric_side = 1'b1;
    core_register = 2'd0;
    read_value = 32'd0;
    case (address)
      12'h004: core_register = 2'd0;
      12'h008: core_register = 2'd1;
      12'h00C: core_register = 2'd2;
      12'h070: core_register = 2'd3;
      default: core_side = 1'b0;
    endcase
    case (address)
      12'h000: read_value = IDENTITY;
      12'h010: read_value = {31'd0, core_in_reset};
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C: read_value = 32'd0;
      12'h040, 12'h044, 12'h048, 12'h04C: read_value = 32'd0;
      12'h050: read_value = iv_words[0];
      12'h054: read_value = iv_words[1];
      12'h058: read_value = iv_words[2];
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
  assign decode = phase == IDLE && requested && !answered;
  assign fabric_write = phase == IDLE && requested && address_write && legal && !core_side;

  // SLAVE STATE
  // While the synchronized reset is low, hreadyout is high at the port, so a transfer whose data
  // phase ends in reset, or that starts in the last reset cycle, completes with OKAY. A fabric-side
  // write among them is still taken; this covers a write that the master starts in the first
  // fabric cycle after the pin rises. Every other such transfer is ignored.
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
      default: ready_next = !decode || (legal && !core_side);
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

  // REGISTER FILE
  assign stage_iv = {iv_words[0], iv_words[1], iv_words[2]};
  assign command_is_read = access_write && access_register == 2'd3 && access_data[11:8] == 4'd5;

  always_ff @(posedge clk) begin
    if (fabric_write) begin
      for (int k = 0; k < 8; k++) begin
        if (address == 12'h020 + 12'(4 * k)) begin
          stage_key[255 - 32 * k -: 32] <= hwdata;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (address == 12'h040 + 12'(4 * k)) begin
          stage_hash[127 - 32 * k -: 32] <= hwdata;
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (address == 12'h050 + 12'(4 * k)) begin
          iv_words[k] <= hwdata;
        end
      end
      if (address == 12'h060) begin
        stage_seq <= hwdata;
      end
      if (address == 12'h064) begin
        stage_record[31:0] <= hwdata;
      end
      if (address == 12'h068) begin
        stage_record[63:32] <= hwdata;
      end
    end else if (!rst_n) begin
      stage_key <= '0;
      stage_hash <= '0;
      iv_words <= '0;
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
