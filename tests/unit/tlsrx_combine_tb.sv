module tlsrx_combine_tb #(
  parameter int DIGIT = 16
);

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [3:0]           req_valid = '0;
  logic [3:0]           req_ready;
  logic [3:0][127:0]    req_g;
  logic [3:0][127:0]    req_g2;
  logic [3:0][127:0]    req_h;
  logic [3:0][10:0]     req_n;
  logic [3:0][7:0]      req_id;
  logic [3:0]           rsp_valid;
  logic [3:0][127:0]    rsp_result;
  logic [3:0][7:0]      rsp_id;

  tlsrx_combine #(
    .DIGIT (DIGIT)
  ) u_combine (.*);

  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int errors = 0;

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

  // G * H^n xor G2 by n plain multiplications, independent of square-and-multiply.
  function automatic logic [127:0] reference_combine(input logic [127:0] g, input logic [127:0] g2, input logic [127:0] h, input int n);
    logic [127:0] power;
    power = g;
    for (int i = 0; i < n; i++) begin
      power = reference_multiply(power, h);
    end
    return power ^ g2;
  endfunction

  // MONITOR
  // The order and the expected results are taken when a request first shows, and the start is the cycle
  // with req_valid and req_ready, after which the lane drops its request.
  int           order [$];
  logic [127:0] expected [4];
  logic [7:0]   expected_id [4];
  int           arrival_cycle [4];
  int           response_latency [4];
  int           responses [4] = '{default: 0};
  logic [3:0]   arrived = '0;
  logic [3:0]   outstanding = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i < 4; i++) begin
      if (req_valid[i] && !arrived[i]) begin
        order.push_back(i);
        expected[i] = reference_combine(req_g[i], req_g2[i], req_h[i], int'(req_n[i]));
        expected_id[i] = req_id[i];
        arrival_cycle[i] = cycle;
        arrived[i] = 1'b1;
      end
      if (req_ready[i] && (!req_valid[i] || outstanding[i])) begin
        errors++;
        $display("cycle %0d: ready to lane %0d without a waiting request", cycle, i);
      end
      if (req_valid[i] && req_ready[i]) begin
        outstanding[i] = 1'b1;
      end
    end
    if ($countones(rsp_valid) > 1) begin
      errors++;
      $display("cycle %0d: responses to several lanes at once (%b)", cycle, rsp_valid);
    end
    for (int i = 0; i < 4; i++) begin
      if (rsp_valid[i]) begin
        if (!arrived[i] || order.size() == 0 || order[0] != i) begin
          errors++;
          $display("cycle %0d: response to lane %0d out of order", cycle, i);
        end else begin
          void'(order.pop_front());
        end
        if (rsp_result[i] !== expected[i] || rsp_id[i] !== expected_id[i]) begin
          errors++;
          $display("cycle %0d: lane %0d got %h id %0d, expected %h id %0d", cycle, i, rsp_result[i], rsp_id[i], expected[i], expected_id[i]);
        end
        if (!outstanding[i]) begin
          errors++;
          $display("cycle %0d: response to lane %0d before its start", cycle, i);
        end
        arrived[i] = 1'b0;
        outstanding[i] = 1'b0;
        response_latency[i] = cycle - arrival_cycle[i];
        responses[i]++;
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle == 200000) begin
      failed++;
      $display("FAIL stopped at cycle %0d with requests unanswered", cycle);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  end

  // LANE DRIVER
  // Inputs change on the falling edge, away from the rising edge that samples them. A lane holds its
  // request until ready and then turns the operands to X, so a late read of them shows in the results.
  task automatic request(input int lane, input int n);
    int target;
    target = responses[lane] + 1;
    @(negedge clk);
    req_g[lane] = {$urandom(), $urandom(), $urandom(), $urandom()};
    req_g2[lane] = {$urandom(), $urandom(), $urandom(), $urandom()};
    req_h[lane] = {$urandom(), $urandom(), $urandom(), $urandom()};
    req_n[lane] = 11'(n);
    req_id[lane] = 8'($urandom());
    req_valid[lane] = 1'b1;
    do begin
      @(negedge clk);
    end while (!outstanding[lane]);
    req_valid[lane] = 1'b0;
    req_g[lane] = 'x;
    req_g2[lane] = 'x;
    req_h[lane] = 'x;
    req_n[lane] = 'x;
    req_id[lane] = 'x;
    while (responses[lane] < target) begin
      @(negedge clk);
    end
  endtask

  task automatic lane_traffic(input int lane, input int count);
    for (int k = 0; k < count; k++) begin
      int n;
      case ($urandom_range(5))
        0: n = 0;
        1: n = 2047;
        2: n = $urandom_range(3);
        3: n = $urandom_range(64);
        default: n = $urandom_range(2047);
      endcase
      repeat ($urandom_range(6)) @(negedge clk);
      request(lane, n);
    end
  endtask

  initial begin
    int values [4];
    int worst;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // LATENCY ON AN IDLE UNIT
    values = '{0, 1, 600, 2047};
    foreach (values[k]) begin
      request(0, values[k]);
      $display("digit %0d: n = %0d answered %0d cycles after the request", DIGIT, values[k], response_latency[0]);
    end

    // FOUR REQUESTS OF n = 2047 IN ONE CYCLE
    fork
      request(0, 2047);
      request(1, 2047);
      request(2, 2047);
      request(3, 2047);
    join
    worst = 0;
    for (int i = 0; i < 4; i++) begin
      worst = response_latency[i] > worst ? response_latency[i] : worst;
    end
    $display("digit %0d: four requests of n = 2047 made together, last answered after %0d cycles", DIGIT, worst);
    check("first lane answered first", response_latency[0] < response_latency[1] && response_latency[1] < response_latency[2] && response_latency[2] < response_latency[3]);

    // RANDOM TRAFFIC ON FOUR LANES
    fork
      lane_traffic(0, 40);
      lane_traffic(1, 40);
      lane_traffic(2, 40);
      lane_traffic(3, 40);
    join
    repeat (10) @(negedge clk);

    check("responses in order with correct results", errors == 0);
    check("every request answered", order.size() == 0 && responses[0] == 45 && responses[1] == 41 && responses[2] == 41 && responses[3] == 41);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
