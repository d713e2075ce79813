module tlsrx_aes_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start_valid;
  logic         start_ready;
  logic [255:0] start_key;
  logic         start_key256;
  logic [127:0] start_block;
  logic [7:0]   start_tag;
  logic         done_valid;
  logic         done_ready = 1'b1;
  logic [127:0] done_block;
  logic [7:0]   done_tag;

  tlsrx_aes u_aes (.*);

  always #5 clk = !clk;

  // STIMULUS TABLE
  localparam int SIZE = 256;

  logic [255:0] vector_key [SIZE];
  logic         vector_wide [SIZE];
  logic [127:0] vector_block [SIZE];
  logic [127:0] vector_expected [SIZE];

  int     passed = 0;
  int     failed = 0;
  int     cycle = 0;
  int     batch_size = 0;
  int     sent = 0;
  int     received = 0;
  int     stall_percent = 0;
  int     gap_percent = 0;
  logic   gap = 1'b0;
  int     first_start_cycle;
  int     first_done_cycle;
  int     last_done_cycle;
  int     mismatches;
  logic [127:0] captured [SIZE];
  logic [7:0]   captured_tag [SIZE];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign start_valid = rst_n && sent < batch_size && !gap;
  assign start_key = vector_key[sent % SIZE];
  assign start_key256 = vector_wide[sent % SIZE];
  assign start_block = vector_block[sent % SIZE];
  assign start_tag = 8'(sent);

  // DRIVER AND MONITOR
  always @(posedge clk) begin
    gap <= $urandom_range(99) < gap_percent;
    done_ready <= $urandom_range(99) >= stall_percent;
    if (start_valid && start_ready) begin
      if (sent == 0) begin
        first_start_cycle = cycle;
      end
      sent <= sent + 1;
    end
    if (done_valid && done_ready) begin
      if (received == 0) begin
        first_done_cycle = cycle;
      end
      last_done_cycle = cycle;
      captured[received] = done_block;
      captured_tag[received] = done_tag;
      received <= received + 1;
    end
  end

  task automatic run_batch(input int size, input int stall, input int gaps, input int limit, input bit compare = 1'b1);
    @(posedge clk);
    stall_percent = stall;
    gap_percent = gaps;
    mismatches = 0;
    sent = 0;
    received = 0;
    batch_size = size;
    while (received < size && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    batch_size = 0;
    if (received < size) begin
      mismatches++;
      $display("batch stopped after %0d of %0d results", received, size);
    end
    for (int i = 0; i < received && compare; i++) begin
      if (captured[i] !== vector_expected[i] || captured_tag[i] !== 8'(i)) begin
        mismatches++;
        $display("block %0d: got %h tag %0d, expected %h", i, captured[i], captured_tag[i], vector_expected[i]);
      end
    end
    stall_percent = 0;
    gap_percent = 0;
    repeat (4) @(posedge clk);
  endtask

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // FIXTURES
  logic [255:0] fixture [64];
  logic [255:0] library_key [32];
  logic         library_wide [32];
  logic [127:0] library_block [32];
  logic [127:0] library_expected [32];
  int           library_count = 0;
  string        fixture_dir = "tests/fixtures";

  task automatic load_fixture(input string name);
    int count;
    fixture = '{default: '0};
    $readmemh({fixture_dir, "/", name}, fixture);
    count = int'(fixture[0]);
    check({name, " has vectors"}, count > 0);
    for (int i = 0; i < count; i++) begin
      library_wide[library_count] = fixture[1 + 5 * i][0];
      library_key[library_count] = fixture[2 + 5 * i];
      library_block[library_count] = fixture[3 + 5 * i][127:0];
      library_expected[library_count] = fixture[5 + 5 * i][127:0] ^ fixture[4 + 5 * i][127:0];
      library_count++;
    end
  endtask

  initial begin
    int span;
    logic [127:0] alone [64];

    void'($value$plusargs("fixtures=%s", fixture_dir));
    load_fixture("aes_fips197.memh");
    load_fixture("gcm_aes.memh");

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // KNOWN ANSWERS ONE AT A TIME
    for (int i = 0; i < library_count; i++) begin
      vector_key[0] = library_key[i];
      vector_wide[0] = library_wide[i];
      vector_block[0] = library_block[i];
      vector_expected[0] = library_expected[i];
      run_batch(1, 0, 0, 100);
      check($sformatf("known answer %0d", i), mismatches == 0);
    end

    // KNOWN ANSWERS BACK TO BACK WITH STALLS
    for (int round_trip = 0; round_trip < 8; round_trip++) begin
      for (int i = 0; i < 64; i++) begin
        int pick;
        pick = $urandom_range(library_count - 1);
        vector_key[i] = library_key[pick];
        vector_wide[i] = library_wide[pick];
        vector_block[i] = library_block[pick];
        vector_expected[i] = library_expected[pick];
      end
      run_batch(64, 40 * (round_trip % 2), 30 * (round_trip / 4), 20000);
      check($sformatf("mixed known answers, pass %0d", round_trip), mismatches == 0);
    end

    // RATE FOR 64 BACK-TO-BACK BLOCKS
    for (int wide_key = 0; wide_key < 2; wide_key++) begin
      int rounds;
      logic [255:0] random_key [64];
      logic [127:0] random_block [64];
      rounds = wide_key != 0 ? 14 : 10;
      for (int i = 0; i < 64; i++) begin
        random_key[i] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        random_block[i] = {$urandom(), $urandom(), $urandom(), $urandom()};
      end

      // Reference outputs come from the unit with one block in flight, which the known answers cover.
      for (int i = 0; i < 64; i++) begin
        vector_key[0] = random_key[i];
        vector_wide[0] = wide_key[0];
        vector_block[0] = random_block[i];
        run_batch(1, 0, 0, 100, 1'b0);
        alone[i] = captured[0];
      end
      for (int i = 0; i < 64; i++) begin
        vector_key[i] = random_key[i];
        vector_wide[i] = wide_key[0];
        vector_block[i] = random_block[i];
        vector_expected[i] = alone[i];
      end
      run_batch(64, 0, 0, 5000);
      span = last_done_cycle - first_start_cycle + 1;
      $display("aes%0d: 64 blocks in %0d cycles from first start to last result, %0d cycles between first and last result", wide_key != 0 ? 256 : 128, span, last_done_cycle - first_done_cycle);
      check($sformatf("back-to-back results, AES-%0d", wide_key != 0 ? 256 : 128), mismatches == 0);
      check($sformatf("rate of one block per %0d cycles, AES-%0d", rounds + 1, wide_key != 0 ? 256 : 128), last_done_cycle - first_done_cycle <= 63 * (rounds + 1));
      check($sformatf("64 blocks within %0d cycles, AES-%0d", 66 * (rounds + 1), wide_key != 0 ? 256 : 128), span <= 66 * (rounds + 1));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
