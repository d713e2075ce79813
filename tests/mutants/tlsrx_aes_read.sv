// AES loop as the lane reads it: done_block only while done_valid is high.
module tlsrx_aes_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [255:0] start_key,
  input  logic         start_key256,
  input  logic [127:0] start_block,
  input  logic [7:0]   start_tag,
  output logic         done_valid,
  input  logic         done_ready,
  output logic [127:0] done_block,
  output logic [7:0]   done_tag
);

  logic [127:0] block;

  tlsrx_aes u_aes (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_valid  (start_valid),
    .start_ready  (start_ready),
    .start_key    (start_key),
    .start_key256 (start_key256),
    .start_block  (start_block),
    .start_tag    (start_tag),
    .done_valid   (done_valid),
    .done_ready   (done_ready),
    .done_block   (block),
    .done_tag     (done_tag)
  );

  assign done_block = done_valid ? block : 128'd0;

endmodule
