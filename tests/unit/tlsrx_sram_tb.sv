module tlsrx_sram_tb;

  logic         clk = 1'b0;
  logic [2:0]   enable = '0;
  logic [2:0]   write = '0;
  logic [7:0]   address = '0;
  logic [255:0] write_data = '0;
  logic [2:0][255:0] read_data;

  always #5 clk = !clk;

  // WRAPPERS

  tlsrx_sram_64x256 u_sram_64x256 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write[0]),
    .address    (address[5:0]),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  tlsrx_sram_256x128 u_sram_256x128 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write[1]),
    .address    (address),
    .write_data (write_data[127:0]),
    .read_data  (read_data[1][127:0])
  );

  tlsrx_sram_256x32 u_sram_256x32 (
    .clk        (clk),
    .enable     (enable[2]),
    .write      (write[2]),
    .address    (address),
    .write_data (write_data[31:0]),
    .read_data  (read_data[2][31:0])
  );

  assign read_data[1][255:128] = '0;
  assign read_data[2][255:32] = '0;

  // MODEL AND MONITOR
  localparam int WIDTH [3] = '{256, 128, 32};
  localparam int DEPTH [3] = '{64, 256, 256};

  logic [255:0] model [3][256];
  logic [255:0] expected [3];
  logic [2:0]   expected_valid = '0;
  int           errors = 0;
  int           reads = 0;
  int           holds = 0;

  always @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (expected_valid[k]) begin
        if (read_data[k] !== expected[k]) begin
          errors++;
          $display("sram %0d: read %h, expected %h", k, read_data[k], expected[k]);
        end
        if (!(enable[k] && !write[k])) begin
          holds++;
        end
      end
      if (enable[k] && write[k]) begin
        model[k][int'(address) % DEPTH[k]] = write_data & ((256'b1 << WIDTH[k]) - 1);
      end
      if (enable[k] && !write[k]) begin
        expected[k] = model[k][int'(address) % DEPTH[k]];
        expected_valid[k] = 1'b1;
        reads++;
      end
    end
  end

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

  // Inputs change on the falling edge, and one address is shared so each SRAM sees its own mix of operations.
  initial begin
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      enable = 3'b111;
      write = 3'b111;
      address = 8'(a);
      write_data = {8{$urandom()}};
    end
    for (int i = 0; i < 4000; i++) begin
      @(negedge clk);
      enable = 3'($urandom());
      write = 3'($urandom());
      address = 8'($urandom());
      write_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end
    @(negedge clk);
    enable = '0;
    repeat (2) @(negedge clk);

    check("read data one cycle after each read", errors == 0 && reads > 1000);
    check("read data held through idle cycles and writes", holds > 1000);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
