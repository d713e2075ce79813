// Fragment table: slot flags in flip-flops, offsets, partial hashes and ragged bytes in SRAM.
module tlsrx_frag (
  input  logic         clk,
  input  logic         rst_n,

  // FLAGS
  input  logic [5:0]   read_entry,
  output logic [10:0]  read_flags,
  input  logic         write,
  input  logic [5:0]   write_entry,
  input  logic [10:0]  write_flags,

  // OFFSET RAM
  input  logic         offset_enable,
  input  logic         offset_write,
  input  logic [7:0]   offset_address,
  input  logic [31:0]  offset_write_data,
  output logic [31:0]  offset_read_data,

  // HASH RAM
  input  logic         hash_enable,
  input  logic         hash_write,
  input  logic [7:0]   hash_address,
  input  logic [127:0] hash_write_data,
  output logic [127:0] hash_read_data,

  // HEAD RAM
  input  logic         head_enable,
  input  logic         head_write,
  input  logic [7:0]   head_address,
  input  logic [127:0] head_write_data,
  output logic [127:0] head_read_data,

  // TAIL RAM
  input  logic         tail_enable,
  input  logic         tail_write,
  input  logic [7:0]   tail_address,
  input  logic [127:0] tail_write_data,
  output logic [127:0] tail_read_data
);

  // SLOT FLAGS
  // Besides its slots, each flow remembers whether a record has been sent to the tag check, and which one.
  logic [255:0] valid;
  logic [255:0] open;
  logic [63:0]  checked;
  logic [127:0] checked_record;

  assign read_flags = {valid[4*read_entry +: 4], open[4*read_entry +: 4], checked[read_entry],
                       checked_record[2*read_entry +: 2]};

  // Each entry has its own write enable. An indexed part-select write here came out of Yosys with a
  // negative base, which Verilator then reads as a write to entry 0 only.
  for (genvar entry = 0; entry < 64; entry++) begin : g_flags
    logic write_here;

    assign write_here = write && write_entry == 6'(entry);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[4*entry +: 4] <= '0;
        checked[entry] <= 1'b0;
      end else if (write_here) begin
        valid[4*entry +: 4] <= write_flags[10:7];
        checked[entry] <= write_flags[2];
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        open[4*entry +: 4] <= write_flags[6:3];
        checked_record[2*entry +: 2] <= write_flags[1:0];
      end
    end
  end

  // MEMORIES
  tlsrx_sram_256x32 u_offset_ram (
    .clk        (clk),
    .enable     (offset_enable),
    .write      (offset_write),
    .address    (offset_address),
    .write_data (offset_write_data),
    .read_data  (offset_read_data)
  );

  tlsrx_sram_256x128 u_hash_ram (
    .clk        (clk),
    .enable     (hash_enable),
    .write      (hash_write),
    .address    (hash_address),
    .write_data (hash_write_data),
    .read_data  (hash_read_data)
  );

  tlsrx_sram_256x128 u_head_ram (
    .clk        (clk),
    .enable     (head_enable),
    .write      (head_write),
    .address    (head_address),
    .write_data (head_write_data),
    .read_data  (head_read_data)
  );

  tlsrx_sram_256x128 u_tail_ram (
    .clk        (clk),
    .enable     (tail_enable),
    .write      (tail_write),
    .address    (tail_address),
    .write_data (tail_write_data),
    .read_data  (tail_read_data)
  );

endmodule
