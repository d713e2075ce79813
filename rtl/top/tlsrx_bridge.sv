// Request and acknowledge handshake that carries register accesses from the fabric clock to the core clock.
module tlsrx_bridge (
  // FABRIC SIDE
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         access_valid,
  output logic         access_done,
  output logic         access_error,
  output logic         core_in_reset,
  output logic         request_up,
  output logic         request_stale,

  // CORE SIDE
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         request_valid,
  input  logic         request_done
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    REQUESTING
  } state_t;

  state_t state;
  logic   request_fabric;
  logic   acknowledge_fabric;
  logic   core_running;
  logic   request_core;
  logic   acknowledge_core;
  logic   armed;
  logic   stale;
  logic [1:0] fabric_settle;
  logic [1:0] core_settle;

  // SYNCHRONIZERS
  tlsrx_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_state_sync (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (rst_core_n),
    .q     (core_running)
  );

  tlsrx_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (clk_fabric),
    .rst_n (rst_fabric_n),
    .d     (acknowledge_core),
    .q     (acknowledge_fabric)
  );

  tlsrx_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_fabric),
    .q     (request_core)
  );

  // The core reset as the fabric reset sees it: a synchronizer that no reset clears, so it follows
  // the synchronized core reset while the fabric side is in reset as well.
  logic core_up;

  tlsrx_sync_noreset u_core_up_sync (
    .clk (clk_fabric),
    .d   (rst_core_n),
    .q   (core_up)
  );

  assign core_in_reset = !core_running;

  // FABRIC HANDSHAKE
  // A new request waits for the acknowledge of the previous one to fall, also after a fabric reset.
  // A request that is up at a fabric reset stays up as a stale request until its acknowledge, since
  // the core side may be performing it. While the core side is in reset too, no operation runs
  // there, so the fabric reset clears the request: this also clears whatever value the request
  // flip-flop took at power-up. The synchronized core state is trusted two cycles after the release.
  assign access_error = access_valid && core_in_reset;
  assign access_done = state == REQUESTING && acknowledge_fabric && !core_in_reset;
  assign request_up = request_fabric;
  assign request_stale = stale;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      state <= IDLE;
      fabric_settle <= 2'd0;
      if (request_fabric && core_up) begin
        stale <= 1'b1;
      end else begin
        stale <= 1'b0;
        request_fabric <= 1'b0;
      end
    end else begin
      fabric_settle <= {fabric_settle[0], 1'b1};
      if (stale) begin
        if (!request_fabric) begin
          stale <= 1'b0;
        end else if (acknowledge_fabric || (fabric_settle[1] && core_in_reset)) begin
          request_fabric <= 1'b0;
        end
      end else begin
        case (state)
          IDLE: begin
            if (access_valid && !core_in_reset) begin
              if (acknowledge_fabric) begin
                state <= PENDING;
              end else begin
                state <= REQUESTING;
                request_fabric <= 1'b1;
              end
            end
          end
          PENDING: begin
            if (core_in_reset) begin
              state <= IDLE;
            end else if (!acknowledge_fabric) begin
              state <= REQUESTING;
              request_fabric <= 1'b1;
            end
          end
          default: begin
            if (core_in_reset || acknowledge_fabric) begin
              state <= IDLE;
              request_fabric <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // CORE HANDSHAKE
  // The core side takes a request only after it has seen the request low since its own reset, and the
  // synchronized request is trusted two cycles after that reset. A request that is up by then was raised
  // before the reset, so it is acknowledged without being taken.
  assign request_valid = armed && request_core && !acknowledge_core;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_settle <= 2'd0;
      armed <= 1'b0;
      acknowledge_core <= 1'b0;
    end else begin
      core_settle <= {core_settle[0], 1'b1};
      if (core_settle[1] && !request_core) begin
        armed <= 1'b1;
      end
      if (request_done || (core_settle[1] && !armed && request_core)) begin
        acknowledge_core <= 1'b1;
      end else if (!request_core) begin
        acknowledge_core <= 1'b0;
      end
    end
  end

endmodule
