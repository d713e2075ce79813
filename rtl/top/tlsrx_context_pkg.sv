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

  // Bits [127:0] are the context SRAM word and [191:128] the record number SRAM word.
  // In the header phase record_end holds the header bytes seen so far and record_length[2:0] their
  // count. In SEARCH the same fields hold the last four bytes and their count. In CANDIDATE the record
  // number holds the candidate in [63:32] and the records walked since in [31:0]. In ARMED record_end
  // is the armed sequence number. In a record body record_end is start + 5 + length, which a lane
  // walker's own copy does not keep. With stash set, expected holds the low half of the record
  // number that a pending abandon reports. The two spare bits fill the memory word.
  typedef struct packed {
    logic [63:0] record;
    logic [1:0]  spare;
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

endpackage
