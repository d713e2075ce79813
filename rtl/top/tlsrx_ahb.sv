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

  typedef enum logic [2:0] {
    IDLE,
    FABRIC_WRITE,
    ERROR_FIRST,
    ERROR_SECOND,
    CORE_DATA,
    CORE_WAIT
  } phase_t;

  phase_t       phase;
  logic [11:0]  address;
  logic         address_write;
  logic [2:0][31:0] iv_words;
  logic [3:0][31:0] context_words;
  logic         command_is_read;

  // ADDRESS PHASE DECODE
  logic         start;
  logic         legal;
  logic         core_side;
  logic         fabric_side;
  logic [1:0]   core_register;
  logic [31:0]  read_value;
  logic         write_forward;

  assign start = hsel && htrans[1] && hready;

  always_comb begin
    logic [11:0] a;
    a = haddr[11:0];
    core_side = 1'b1;
    fabric_side = 1'b1;
    core_register = 2'd0;
    read_value = 32'd0;
    case (a)
      12'h004: core_register = 2'd0;
      12'h008: core_register = 2'd1;
      12'h00C: core_register = 2'd2;
      12'h070: core_register = 2'd3;
      default: core_side = 1'b0;
    endcase
    case (a)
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
    legal = hsize == 3'd2 && haddr[1:0] == 2'd0 && (core_side || fabric_side);
  end

  // A read right behind a write to the same register takes the data being written.
  assign write_forward = phase == FABRIC_WRITE && address == haddr[11:0];

  // SLAVE STATE
  // The master may start a write in the first fabric cycle after the pin rises, while the
  // synchronized reset is still low. Such a fabric-side write is taken, and its data phase lands
  // after the release. Any other transfer in reset gets the OKAY of the reset state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= (start && legal && !core_side && hwrite) ? FABRIC_WRITE : IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      case (phase)
        ERROR_FIRST: begin
          phase <= ERROR_SECOND;
          hreadyout <= 1'b1;
          hresp <= 1'b1;
        end
        CORE_DATA: begin
          if (core_in_reset) begin
            phase <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else begin
            phase <= CORE_WAIT;
            access_valid <= 1'b1;
          end
        end
        CORE_WAIT: begin
          if (access_error) begin
            phase <= ERROR_FIRST;
            access_valid <= 1'b0;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (access_done) begin
            phase <= IDLE;
            access_valid <= 1'b0;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (start) begin
            if (!legal || (core_side && core_in_reset)) begin
              phase <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (core_side) begin
              phase <= CORE_DATA;
              hreadyout <= 1'b0;
            end else if (hwrite) begin
              phase <= FABRIC_WRITE;
            end
          end
        end
      endcase
    end
  end

  // ADDRESS AND READ DATA
  always_ff @(posedge clk) begin
    if (start) begin
      address <= haddr[11:0];
      address_write <= hwrite;
      access_register <= core_register;
    end
    if (start && !hwrite) begin
      hrdata <= write_forward ? hwdata : read_value;
    end else if (phase == CORE_WAIT && access_done) begin
      hrdata <= access_read_data;
    end
    if (phase == CORE_DATA) begin
      access_write <= address_write;
      access_data <= hwdata;
    end
  end

  // REGISTER FILE
  assign stage_iv = {iv_words[0], iv_words[1], iv_words[2]};
  assign command_is_read = access_write && access_register == 2'd3 && access_data[11:8] == 4'd5;

  // A write taken in the last reset cycle lands even if the synchronized reset is still low.
  always_ff @(posedge clk) begin
    if (!rst_n && phase != FABRIC_WRITE) begin
      stage_key <= '0;
      stage_hash <= '0;
      iv_words <= '0;
      stage_seq <= '0;
      stage_record <= '0;
    end else if (phase == FABRIC_WRITE) begin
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
