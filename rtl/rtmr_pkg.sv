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

  // GF(2^8) arithmetic, x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  // The right operand selects shifted copies of the left one, so put the
  // late-arriving value on the right.
  function automatic logic [7:0] gf_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [63:0] term;
    logic [7:0]  column;
    logic [7:0]  product;
    term[7:0] = left;
    for (int k = 1; k < 8; k++) begin
      term[8*k +: 8] = times_alpha(term[8*k-8 +: 8]);
    end
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) begin
        column[k] = term[8*k + i];
      end
      product[i] = ^(column & right);
    end
    return product;
  endfunction

endpackage
