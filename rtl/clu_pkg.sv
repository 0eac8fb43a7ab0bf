// Enns-CLU shared parameters and word formats
package clu_pkg;

  // sizing parameter, accepted from 4 to 20
  localparam int SORT_WINDOW = 4;

  // link words
  localparam logic [4:0] HEADER_TYPE = 5'b10101;
  localparam int TIMEOUT_RESET = 64;
  localparam int TIMEOUT_MIN = 32;
  localparam int TIMEOUT_UNIT_CYCLES = 16;

  // events and buffers
  localparam int MAX_PENDING = 64;
  localparam int BUFFER_WORDS = 256;
  localparam int TRAILER_RESERVE = 64;
  localparam int LANE_CREDITS = 16;

  // counter kinds
  localparam int COUNT_PROTOCOL = 0;
  localparam int COUNT_SKIPPED = 1;
  localparam int COUNT_TIMEOUT = 2;
  localparam int COUNT_DROPPED = 3;

  // close flags, in trailer bits 7:4
  localparam int FLAG_MISSING = 0;
  localparam int FLAG_TIMEOUT = 1;
  localparam int FLAG_OVERFLOW = 2;
  localparam int FLAG_FRAMING = 3;

  // uplink slot types
  localparam logic [1:0] SLOT_EMPTY = 2'b00;
  localparam logic [1:0] SLOT_HEADER = 2'b01;
  localparam logic [1:0] SLOT_CLUSTER = 2'b10;
  localparam logic [1:0] SLOT_TRAILER = 2'b11;

  localparam logic [31:0] BLOCK_ID = 32'h434C5531;

  // item between link units: a cluster word, or a close word
  typedef struct packed {
    logic        close;
    logic [15:0] word;
  } item_t;

  // close word: bits 10:0 hold its flags and the number of events it closes, the rest are zero
  typedef struct packed {
    logic [3:0] flags;
    logic [6:0] count;
  } close_fields_t;

  function automatic logic [15:0] close_word(input logic [3:0] flags, input logic [6:0] count);
    return {5'd0, flags, count};
  endfunction

endpackage
