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

  // ARRIVAL QUEUE
  // A lane is recorded when its request first shows and stays marked until its response, which keeps one
  // request per lane in the unit. The lane holds the request in its own registers until it is started.
  logic [3:0]           waiting;
  logic [3:0]           arrive;
  logic [3:0][1:0]      queue;
  logic [2:0]           queue_count;
  logic [3:0][1:0]      queue_next;
  logic [2:0]           queue_count_next;
  logic                 pop;

  // ENGINE
  state_t               state;
  state_t               state_next;
  logic [3:0]           starting;
  logic [3:0]           starting_next;
  logic [3:0]           ready;
  logic [1:0]           lane;
  logic [127:0]         power;
  logic [127:0]         power_response;   // copy of power for the lanes
  logic [127:0]         power_step;
  logic [127:0]         base;
  logic [127:0]         base_step;
  logic [127:0]         base_squared;
  logic [10:0]          exponent;
  logic [10:0]          exponent_step;
  logic [127:0]         addend;
  logic [7:0]           id;
  logic                 finish;
  logic                 multiply;
  logic                 multiply_ready;
  logic                 multiply_done;
  logic [127:0]         product;

  // OPERAND SELECT
  logic [127:0]         selected_g;
  logic [127:0]         selected_g2;
  logic [127:0]         selected_h;
  logic [10:0]          selected_n;
  logic [7:0]           selected_id;

  assign arrive = req_valid & ~waiting;

  // QUEUE UPDATE
  // Lanes arriving in one cycle are appended in lane order behind the pop.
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
      if (arrive[i]) begin
        queue_next[queue_count_next[1:0]] = 2'(i);
        queue_count_next = queue_count_next + 1'b1;
      end
    end
  end

  // START
  // The lane to start is decided a cycle ahead, so req_ready and the operand selects come straight from
  // flip-flops and the request registers of the lanes reach the engine through one AND-OR level. The
  // ready flip-flops copy the selects to keep the selects' fanout off the lanes' input budget.
  logic       queued;
  logic [1:0] queue_head;
  logic [1:0] first_arrival;

  assign pop = |starting;
  assign req_ready = ready;

  // This is queue_next[0], taken without the chain of appends that follows the lane valids.
  assign queued = pop ? queue_count > 3'd1 : queue_count != 3'd0;
  assign queue_head = pop ? queue[1] : queue[0];
  assign first_arrival = arrive[0] ? 2'd0 : arrive[1] ? 2'd1 : arrive[2] ? 2'd2 : 2'd3;

  always_comb begin
    starting_next = '0;
    if (state_next == IDLE && (queued || arrive != '0)) begin
      starting_next[queued ? queue_head : first_arrival] = 1'b1;
    end
  end

  always_comb begin
    selected_g = '0;
    selected_g2 = '0;
    selected_h = '0;
    selected_n = '0;
    selected_id = '0;
    for (int i = 0; i < 4; i++) begin
      selected_g = selected_g | (req_g[i] & {128{starting[i]}});
      selected_g2 = selected_g2 | (req_g2[i] & {128{starting[i]}});
      selected_h = selected_h | (req_h[i] & {128{starting[i]}});
      selected_n = selected_n | (req_n[i] & {11{starting[i]}});
      selected_id = selected_id | (req_id[i] & {8{starting[i]}});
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

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (pop) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (finish) begin
          state_next = IDLE;
        end else if (multiply) begin
          state_next = WAIT;
        end
      end
      default: begin
        if (multiply_done) begin
          state_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      queue_count <= '0;
      state <= IDLE;
      starting <= '0;
      ready <= '0;
      rsp_valid <= '0;
    end else begin
      queue_count <= queue_count_next;
      state <= state_next;
      starting <= starting_next;
      ready <= starting_next;
      waiting <= waiting | arrive;
      rsp_valid <= '0;
      if (finish) begin
        waiting[lane] <= 1'b0;
        rsp_valid[lane] <= 1'b1;
      end
    end
  end

  // OPERANDS
  // A finished request leaves G * H^n xor G2 in the power register, which is the response.
  always_comb begin
    power_step = power;
    base_step = base;
    exponent_step = exponent;
    if (state == RUN && !finish && (multiply || !exponent[0])) begin
      base_step = base_squared;
      exponent_step = exponent >> 1;
    end
    if (state == WAIT && multiply_done) begin
      power_step = product;
    end
    if (finish) begin
      power_step = power ^ addend;
    end
  end

  // The steps are masked rather than muxed during a start, because the selected operands are zero at
  // every other time.
  always_ff @(posedge clk) begin
    queue <= queue_next;
    power <= selected_g | (power_step & {128{!pop}});
    power_response <= selected_g | (power_step & {128{!pop}});
    base <= selected_h | (base_step & {128{!pop}});
    exponent <= selected_n | (exponent_step & {11{!pop}});
    if (pop) begin
      lane <= queue[0];
      addend <= selected_g2;
      id <= selected_id;
    end
  end

  // RESPONSE
  // The lanes read power_response, a copy of power with the same next state. The copy is placed
  // between the four lanes and carries their load, and power stays beside the multiplier. The lanes
  // share the copy because only the pulsed lane samples it, in the cycle before the next start can
  // overwrite it.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rsp_result[i] = power_response;
      rsp_id[i] = id;
    end
  end

endmodule
