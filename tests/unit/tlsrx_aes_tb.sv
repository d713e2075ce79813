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

  // S-BOX ALONE
  logic [7:0] sbox_value;
  logic [7:0] sbox_substituted;

  tlsrx_aes_sbox u_sbox (
    .value       (sbox_value),
    .substituted (sbox_substituted)
  );

  // FIPS 197 FIGURE 7
  localparam logic [7:0] SBOX_TABLE [256] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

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

    // EVERY S-BOX INPUT
    mismatches = 0;
    for (int x = 0; x < 256; x++) begin
      sbox_value = 8'(x);
      #1;
      if (sbox_substituted !== SBOX_TABLE[x]) begin
        mismatches++;
        $display("S-box of %h: got %h, expected %h", x, sbox_substituted, SBOX_TABLE[x]);
      end
    end
    check("S-box equals the table for all 256 inputs", mismatches == 0);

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
