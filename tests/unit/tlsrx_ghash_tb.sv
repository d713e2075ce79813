module tlsrx_ghash_tb #(
  parameter int DIGIT = 16
);

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start_valid = 1'b0;
  logic         start_ready;
  logic [127:0] start_y;
  logic [127:0] start_x;
  logic [127:0] start_h;
  logic         done_valid;
  logic [127:0] done_y;

  tlsrx_ghash #(
    .DIGIT (DIGIT)
  ) u_ghash (.*);

  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int pulse_errors = 0;
  int accepted = 0;
  int finished = 0;
  int accept_cycle = 0;
  int latency = 0;
  logic done_seen = 1'b0;
  logic [127:0] result;
  logic [127:0] results [64];
  int           accept_cycles [64];

  // MONITOR
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (done_valid && done_seen) begin
      pulse_errors++;
    end
    done_seen <= done_valid;
    if (start_valid && start_ready) begin
      accept_cycles[accepted % 64] = cycle;
      accepted++;
      accept_cycle = cycle;
    end
    if (done_valid) begin
      results[finished % 64] = done_y;
      finished++;
      result = done_y;
      latency = cycle - accept_cycle;
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle == 100000) begin
      failed++;
      $display("FAIL stopped at cycle %0d", cycle);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  end

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // REFERENCE
  // Algorithm 1 of NIST SP 800-38D, section 6.3, one bit at a time.
  function automatic logic [127:0] reference_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z;
    logic [127:0] v;
    z = '0;
    v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) begin
        z = z ^ v;
      end
      v = v[0] ? (v >> 1) ^ {8'he1, 120'b0} : v >> 1;
    end
    return z;
  endfunction

  // Inputs change on the falling edge, away from the rising edge that samples them.
  task automatic update(input logic [127:0] y, input logic [127:0] x, input logic [127:0] h);
    int target;
    int limit;
    target = finished + 1;
    limit = 200;
    @(negedge clk);
    start_y = y;
    start_x = x;
    start_h = h;
    start_valid = 1'b1;
    do begin
      @(negedge clk);
    end while (accepted < target);
    start_valid = 1'b0;
    start_y = 'x;
    start_x = 'x;
    start_h = 'x;
    while (finished < target && limit > 0) begin
      @(negedge clk);
      limit--;
    end
  endtask

  logic [127:0] fixture [64];
  string        fixture_dir = "tests/fixtures";

  initial begin
    int tests;
    int position;
    int worst;
    int best;
    logic [127:0] y;

    worst = 0;
    best = 1000;
    void'($value$plusargs("fixtures=%s", fixture_dir));
    $readmemh({fixture_dir, "/gcm_ghash.memh"}, fixture);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // GCM KNOWN ANSWERS
    tests = int'(fixture[0]);
    check("gcm_ghash.memh has tests", tests > 0);
    position = 1;
    for (int t = 0; t < tests; t++) begin
      logic [127:0] h;
      int blocks;
      h = fixture[position];
      blocks = int'(fixture[position + 1]);
      y = '0;
      for (int i = 0; i < blocks; i++) begin
        update(y, fixture[position + 2 + i], h);
        check($sformatf("GCM test %0d, X%0d", t, i + 1), result === fixture[position + 2 + blocks + i]);
        y = result;
      end
      position += 2 + 2 * blocks;
    end

    // RANDOM OPERANDS
    for (int i = 0; i < 300; i++) begin
      logic [127:0] a;
      logic [127:0] b;
      logic [127:0] h;
      a = {$urandom(), $urandom(), $urandom(), $urandom()};
      b = {$urandom(), $urandom(), $urandom(), $urandom()};
      h = {$urandom(), $urandom(), $urandom(), $urandom()};
      if (i < 8) begin
        h = 128'b1 << (127 - i);
      end
      update(a, b, h);
      check($sformatf("random update %0d", i), result === reference_multiply(a ^ b, h));
      worst = latency > worst ? latency : worst;
      best = latency < best ? latency : best;
    end

    // BACK-TO-BACK UPDATES
    begin
      logic [127:0] stream_a [32];
      logic [127:0] stream_h [32];
      int first_accepted;
      int first_finished;
      int gaps;
      int wrong;
      for (int i = 0; i < 32; i++) begin
        stream_a[i] = {$urandom(), $urandom(), $urandom(), $urandom()};
        stream_h[i] = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      @(negedge clk);
      first_accepted = accepted;
      first_finished = finished;
      for (int i = 0; i < 32; i++) begin
        start_y = stream_a[i];
        start_x = '0;
        start_h = stream_h[i];
        start_valid = 1'b1;
        do begin
          @(negedge clk);
        end while (accepted < first_accepted + i + 1);
      end
      start_valid = 1'b0;
      repeat (40) @(negedge clk);
      gaps = 0;
      wrong = 0;
      for (int i = 1; i < 32; i++) begin
        if (accept_cycles[(first_accepted + i) % 64] - accept_cycles[(first_accepted + i - 1) % 64] != 128 / DIGIT + 1) begin
          gaps++;
        end
      end
      for (int i = 0; i < 32; i++) begin
        if (results[(first_finished + i) % 64] !== reference_multiply(stream_a[i], stream_h[i])) begin
          wrong++;
        end
      end
      check("back-to-back results", finished == first_finished + 32 && wrong == 0);
      check("back-to-back starts every 128/DIGIT + 1 cycles", gaps == 0);
    end

    $display("digit %0d: done_valid %0d to %0d cycles after the start handshake", DIGIT, best, worst);
    check("latency of 128/DIGIT + 1 cycles", best == 128 / DIGIT + 1 && worst == 128 / DIGIT + 1);
    check("done_valid is a one-cycle pulse", pulse_errors == 0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
