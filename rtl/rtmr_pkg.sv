// RTMR shared constants

package rtmr_pkg;

  // Sizing
  localparam int SOLVERS_PER_LANE = 1;
  localparam int TX_PORT_DEPTH = 4;
  localparam int START_MARGIN = 8;

  // Control code values, with ctrl at 1
  localparam logic [10:0] SYM_IDLE = 11'd0;
  localparam logic [10:0] SYM_START = 11'd1;
  localparam logic [10:0] SYM_ALIGN = 11'd2;
  localparam logic [10:0] SYM_INVALID = 11'd3;

  // Decoded 12-bit symbols
  localparam logic [11:0] SYMBOL_IDLE = {1'b1, SYM_IDLE};
  localparam logic [11:0] SYMBOL_START = {1'b1, SYM_START};
  localparam logic [11:0] SYMBOL_ALIGN = {1'b1, SYM_ALIGN};
  localparam logic [11:0] SYMBOL_INVALID = {1'b1, SYM_INVALID};

  // Trit encodings on two bits
  localparam logic [1:0] TRIT_ZERO = 2'b00;
  localparam logic [1:0] TRIT_PLUS = 2'b01;
  localparam logic [1:0] TRIT_BAD = 2'b10;
  localparam logic [1:0] TRIT_MINUS = 2'b11;

  // Pair state S (0, 0) on four bits, t0 in the low bits
  localparam logic [3:0] PAIR_SPARE = 4'b0000;

  // Control code trit patterns, trit k on bits [2k+1:2k]
  localparam logic [13:0] TRITS_IDLE = {TRIT_ZERO, TRIT_ZERO, TRIT_ZERO, TRIT_MINUS, TRIT_PLUS, TRIT_ZERO, TRIT_ZERO};
  localparam logic [13:0] TRITS_START = {TRIT_PLUS, TRIT_ZERO, TRIT_ZERO, TRIT_ZERO, TRIT_ZERO, TRIT_PLUS, TRIT_PLUS};
  localparam logic [13:0] TRITS_ALIGN = {TRIT_MINUS, TRIT_MINUS, TRIT_MINUS, TRIT_ZERO, TRIT_ZERO, TRIT_ZERO, TRIT_ZERO};

endpackage
