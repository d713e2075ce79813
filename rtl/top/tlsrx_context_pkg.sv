// Flow context and descriptor layouts shared by the tracker units.
package tlsrx_context_pkg;

  // FLOW STATES
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ARMED = 3'd1;
  localparam logic [2:0] OFFLOAD = 3'd2;
  localparam logic [2:0] SEARCH = 3'd3;
  localparam logic [2:0] CANDIDATE = 3'd4;
  localparam logic [2:0] CONFIRMED = 3'd5;

  // DESCRIPTOR KINDS
  localparam logic [1:0] KIND_RUN = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;
  localparam logic [1:0] KIND_ABANDON = 2'd3;

  // COMMANDS
  localparam logic [2:0] OP_SET_KEY = 3'd1;
  localparam logic [2:0] OP_ARM = 3'd2;
  localparam logic [2:0] OP_PASS = 3'd3;
  localparam logic [2:0] OP_CONFIRM = 3'd4;
  localparam logic [2:0] OP_READ = 3'd5;

  // Bits [127:0] are the context SRAM word and [191:128] the low half of the record number SRAM
  // word, whose high half holds the number of a record whose abandon is stashed. In the header
  // phase record_end holds the header bytes seen so far and record_length[2:0] their count. In
  // SEARCH the same fields hold the last four bytes and their count. In CANDIDATE the record number
  // holds the candidate in [63:32] and the records walked since in [31:0]. In ARMED record_end is
  // the armed sequence number. In a record body record_end is start + 5 + length, which a lane
  // walker's own copy does not keep. With stash set, a pending abandon reports the record number
  // of the stash word, since record holds the armed record's number. Ciphered tells that a
  // fragment of the current record holds ciphertext. Seen tells that a segment arrived since
  // SET_KEY, so expected holds its end.
  typedef struct packed {
    logic [63:0] record;
    logic        seen;
    logic        ciphered;
    logic [1:0]  record_type;
    logic        stash;
    logic        full;
    logic [1:0]  clear;
    logic        header;
    logic [14:0] record_length;
    logic [31:0] record_end;
    logic [31:0] record_start;
    logic [31:0] expected;
    logic [1:0]  reason;
    logic        pending;
    logic        fragments;
    logic        key256;
    logic [2:0]  state;
  } context_t;

  typedef struct packed {
    logic [3:0]  start;
    logic [1:0]  kind;
    logic [14:0] position;
    logic [14:0] length;
    logic [63:0] record;
    logic [1:0]  record_type;
    logic [31:0] record_start;
    logic        key256;
    logic        notify;
  } descriptor_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  record;
    logic [14:0] position;
    logic        open;
    logic        full;
  } notice_t;

  // a + b == c modulo 2^32 with no carry chain: bit i needs the carry a ^ b ^ c into it, and that
  // must be the carry out of bit i - 1 under the same rule.
  function automatic logic sum_equals(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] carry;
    logic [31:0] produced;
    carry = a ^ b ^ c;
    produced = (a & b) | (a & carry) | (b & carry);
    sum_equals = carry == {produced[30:0], 1'b0};
  endfunction

  // A record is abandoned with code 3 only if some of its ciphertext was decrypted: in order, or
  // in a fragment.
  function automatic logic decrypted(input context_t c);
    decrypted = !c.header && (c.ciphered || !sum_equals(c.record_start, 32'd5, c.expected));
  endfunction

endpackage
