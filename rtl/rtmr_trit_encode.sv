// Symbol to trit encoder

module rtmr_trit_encode
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic [11:0] symbol,
  output logic [13:0] trits
);

  // Value to pair, trits {t1, t0}
  function automatic logic [3:0] pair_encode(input logic [2:0] value);
    case (value)
      3'd0: pair_encode = 4'b1111;
      3'd1: pair_encode = 4'b0011;
      3'd2: pair_encode = 4'b0111;
      3'd3: pair_encode = 4'b1100;
      3'd4: pair_encode = 4'b0100;
      3'd5: pair_encode = 4'b1101;
      3'd6: pair_encode = 4'b0001;
      default: pair_encode = 4'b0101;
    endcase
  endfunction

  logic [3:0] low_pair;
  logic [3:0] mid_pair;
  logic [3:0] high_pair;
  logic [13:0] data_trits;
  logic [13:0] trits_next;

  assign low_pair = pair_encode(symbol[2:0]);
  assign mid_pair = pair_encode(symbol[5:3]);
  assign high_pair = pair_encode(symbol[8:6]);

  // Place the pairs, with the spare pair for e = 3
  always_comb begin
    case (symbol[10:9])
      2'd0: data_trits = {TRIT_ZERO, high_pair, mid_pair, low_pair};
      2'd1: data_trits = {TRIT_PLUS, high_pair, mid_pair, low_pair};
      2'd2: data_trits = {TRIT_MINUS, high_pair, mid_pair, low_pair};
      default: begin
        case (symbol[8:6])
          3'd0: data_trits = {TRIT_ZERO, mid_pair, low_pair, PAIR_SPARE};
          3'd1: data_trits = {TRIT_PLUS, mid_pair, low_pair, PAIR_SPARE};
          3'd2: data_trits = {TRIT_MINUS, mid_pair, low_pair, PAIR_SPARE};
          3'd3: data_trits = {TRIT_ZERO, mid_pair, PAIR_SPARE, low_pair};
          3'd4: data_trits = {TRIT_PLUS, mid_pair, PAIR_SPARE, low_pair};
          3'd5: data_trits = {TRIT_MINUS, mid_pair, PAIR_SPARE, low_pair};
          3'd6: data_trits = {TRIT_ZERO, PAIR_SPARE, mid_pair, low_pair};
          default: data_trits = {TRIT_PLUS, PAIR_SPARE, mid_pair, low_pair};
        endcase
      end
    endcase
  end

  // Send control codes as their patterns. Any other control value goes out
  // as all zero trits, which the far decoder reads as INVALID.
  always_comb begin
    if (!symbol[11]) begin
      trits_next = data_trits;
    end else if (symbol[10:0] == SYM_IDLE) begin
      trits_next = TRITS_IDLE;
    end else if (symbol[10:0] == SYM_START) begin
      trits_next = TRITS_START;
    end else if (symbol[10:0] == SYM_ALIGN) begin
      trits_next = TRITS_ALIGN;
    end else begin
      trits_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    trits <= trits_next;
  end

endmodule
