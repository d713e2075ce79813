// Shared unit that returns G * H^n xor G2 for the lanes' fragment joins.
module tlsrx_combine #(
  parameter int DIGIT = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           req_valid,
  output logic [3:0]           req_ready,
  input  logic [3:0][127:0]    req_g,
  input  logic [3:0][127:0]    req_g2,
  input  logic [3:0][127:0]    req_h,
  input  logic [3:0][10:0]     req_n,
  input  logic [3:0][7:0]      req_id,
  output logic [3:0]           rsp_valid,
  output logic [3:0][127:0]    rsp_result,
  output logic [3:0][7:0]      rsp_id
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    WAIT
  } state_t;

  // HOLDING REGISTERS
  logic [3:0]           held;
  logic [3:0][127:0]    held_g;
  logic [3:0][127:0]    held_g2;
  logic [3:0][127:0]    held_h;
  logic [3:0][10:0]     held_n;
  logic [3:0][7:0]      held_id;
  logic [3:0]           accept;

  // ARRIVAL QUEUE
  logic [3:0][1:0]      queue;
  logic [2:0]           queue_count;
  logic [3:0][1:0]      queue_next;
  logic [2:0]           queue_count_next;
  logic                 pop;

  // ENGINE
  state_t               state;
  logic [1:0]           lane;
  logic [127:0]         power;
  logic [127:0]         base;
  logic [127:0]         base_squared;
  logic [10:0]          exponent;
  logic                 finish;
  logic                 multiply;
  logic                 multiply_ready;
  logic                 multiply_done;
  logic [127:0]         product;
  logic [127:0]         result;
  logic [7:0]           result_id;

  assign req_ready = ~held;
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (accept[i]) begin
        held_g[i] <= req_g[i];
        held_g2[i] <= req_g2[i];
        held_h[i] <= req_h[i];
        held_n[i] <= req_n[i];
        held_id[i] <= req_id[i];
      end
    end
  end

  // QUEUE UPDATE
  // Lanes accepted in one cycle are appended in lane order behind the pop.
  assign pop = state == IDLE && queue_count != 0;

  always_comb begin
    queue_next = queue;
    queue_count_next = queue_count;
    if (pop) begin
      queue_next[0] = queue[1];
      queue_next[1] = queue[2];
      queue_next[2] = queue[3];
      queue_count_next = queue_count - 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      if (accept[i]) begin
        queue_next[queue_count_next[1:0]] = 2'(i);
        queue_count_next = queue_count_next + 1'b1;
      end
    end
  end

  // SQUARE AND MULTIPLY
  // The exponent is scanned from its low bit while the base is squared, so
  // power = G * H^(bits already scanned) and no separate multiply by G is needed.
  assign finish = state == RUN && exponent == 0;
  assign multiply = state == RUN && exponent[0] && multiply_ready;

  tlsrx_gf128_square u_square (
    .value  (base),
    .square (base_squared)
  );

  tlsrx_gf128_mul #(
    .DIGIT (DIGIT)
  ) u_mul (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_valid (multiply),
    .start_ready (multiply_ready),
    .a           (power),
    .b           (base),
    .done_valid  (multiply_done),
    .product     (product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      queue_count <= '0;
      state <= IDLE;
      rsp_valid <= '0;
    end else begin
      queue_count <= queue_count_next;
      rsp_valid <= '0;
      for (int i = 0; i < 4; i++) begin
        if (accept[i]) begin
          held[i] <= 1'b1;
        end
      end
      case (state)
        IDLE: begin
          if (pop) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (finish) begin
            held[lane] <= 1'b0;
            rsp_valid[lane] <= 1'b1;
            state <= IDLE;
          end else if (multiply) begin
            state <= WAIT;
          end
        end
        default: begin
          if (multiply_done) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
    if (pop) begin
      lane <= queue[0];
      power <= held_g[queue[0]];
      base <= held_h[queue[0]];
      exponent <= held_n[queue[0]];
    end
    if (state == RUN && !finish && (multiply || !exponent[0])) begin
      base <= base_squared;
      exponent <= exponent >> 1;
    end
    if (state == WAIT && multiply_done) begin
      power <= product;
    end
    if (finish) begin
      result <= power ^ held_g2[lane];
      result_id <= held_id[lane];
    end
  end

  // RESPONSE
  // The lanes share one result register because only the pulsed lane samples it.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rsp_result[i] = result;
      rsp_id[i] = result_id;
    end
  end

endmodule
