module tlsrx_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic d = 1'b0;
  logic q;
  logic rst_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_out_n;
  logic free_q;

  tlsrx_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  tlsrx_sync_noreset u_sync_noreset (
    .clk (clk),
    .d   (d),
    .q   (free_q)
  );

  tlsrx_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    logic [7:0] history;
    int errors;

    // DATA SYNCHRONIZER
    repeat (2) @(negedge clk);
    check("sync output low in reset", q === 1'b0);
    rst_n = 1'b1;
    history = '0;
    errors = 0;
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      if (q !== history[0] || free_q !== history[0]) begin
        errors++;
      end
      history = {history[6:0], d};
      d = 1'($urandom());
    end
    check("sync output follows input after two clock edges", errors == 0);
    d = 1'b1;
    repeat (3) @(negedge clk);
    #2 rst_n = 1'b0;
    #1 check("sync reset clears the output without a clock edge", q === 1'b0);

    // SYNCHRONIZER WITHOUT RESET
    // It goes on following its input while the other synchronizer is held in reset.
    d = 1'b0;
    repeat (2) @(negedge clk);
    check("free sync follows a low input during the other's reset", free_q === 1'b0 && q === 1'b0);
    d = 1'b1;
    @(negedge clk);
    check("free sync holds the old value one edge after a change", free_q === 1'b0);
    @(negedge clk);
    check("free sync follows a high input two edges after a change", free_q === 1'b1 && q === 1'b0);

    // RESET SYNCHRONIZER
    rst_in_n = 1'b0;
    #1 check("reset asserted without a clock edge", rst_out_n === 1'b0);
    @(negedge clk);
    rst_in_n = 1'b1;
    @(negedge clk);
    check("reset still asserted one edge after release", rst_out_n === 1'b0);
    @(negedge clk);
    check("reset released two edges after release", rst_out_n === 1'b1);
    #2 rst_in_n = 1'b0;
    #1 check("reset asserted again at once", rst_out_n === 1'b0);
    test_mode = 1'b1;
    #1 rst_in_n = 1'b1;
    #1 check("test mode passes the reset pin through", rst_out_n === 1'b1);
    #1 rst_in_n = 1'b0;
    #1 check("test mode passes the reset assertion through", rst_out_n === 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
