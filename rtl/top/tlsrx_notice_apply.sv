// Applies a lane notice to a flow context.
module tlsrx_notice_apply
  import tlsrx_context_pkg::*;
(
  input  context_t context_in,
  input  notice_t  notice,
  output context_t context_out
);

  logic [31:0] notice_seq;

  assign notice_seq = context_in.record_start + 32'(notice.position);

  // The contiguous end only moves forward, so applying a notice twice changes nothing.
  always_comb begin
    context_out = context_in;
    if (notice.valid) begin
      if (context_in.state == OFFLOAD) begin
        if (notice.record == context_in.record[1:0] && !context_in.header
            && $signed(notice_seq - context_in.expected) > 0) begin
          context_out.expected = notice_seq;
        end
        if (notice.full) begin
          context_out.full = 1'b1;
        end
      end
      if (!notice.open) begin
        context_out.fragments = 1'b0;
        context_out.ciphered = 1'b0;
      end
    end
  end

endmodule
