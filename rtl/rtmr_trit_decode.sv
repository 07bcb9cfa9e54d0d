// Trit to symbol decoder

module rtmr_trit_decode
  import rtmr_pkg::*;
(
  input  logic        clk,
  input  logic [13:0] trits,
  output logic [11:0] symbol
);

  // Pair to {usable, spare, value}, trits {t1, t0}
  function automatic logic [4:0] pair_decode(input logic [3:0] pair);
    case (pair)
      4'b1111: pair_decode = 5'b10_000;
      4'b0011: pair_decode = 5'b10_001;
      4'b0111: pair_decode = 5'b10_010;
      4'b1100: pair_decode = 5'b10_011;
      4'b0100: pair_decode = 5'b10_100;
      4'b1101: pair_decode = 5'b10_101;
      4'b0001: pair_decode = 5'b10_110;
      4'b0101: pair_decode = 5'b10_111;
      4'b0000: pair_decode = 5'b11_000;
      default: pair_decode = 5'b00_000;
    endcase
  endfunction

  logic [4:0] pair0;
  logic [4:0] pair1;
  logic [4:0] pair2;
  logic [1:0] last_trit;
  logic       usable;
  logic [2:0] spares;
  logic [10:0] data;
  logic       data_ok;
  logic [11:0] symbol_next;

  assign pair0 = pair_decode(trits[3:0]);
  assign pair1 = pair_decode(trits[7:4]);
  assign pair2 = pair_decode(trits[11:8]);
  assign last_trit = trits[13:12];
  assign usable = pair0[4] & pair1[4] & pair2[4] & (last_trit != TRIT_BAD);
  assign spares = {pair2[3], pair1[3], pair0[3]};

  // Map pairs and the last trit to data bits
  always_comb begin
    data = '0;
    data_ok = 1'b1;
    case (spares)
      3'b000: begin
        data[8:0] = {pair2[2:0], pair1[2:0], pair0[2:0]};
        case (last_trit)
          TRIT_ZERO: data[10:9] = 2'd0;
          TRIT_PLUS: data[10:9] = 2'd1;
          default: data[10:9] = 2'd2;
        endcase
      end
      3'b001: begin
        data[10:9] = 2'd3;
        data[5:0] = {pair2[2:0], pair1[2:0]};
        case (last_trit)
          TRIT_ZERO: data[8:6] = 3'd0;
          TRIT_PLUS: data[8:6] = 3'd1;
          default: data[8:6] = 3'd2;
        endcase
      end
      3'b010: begin
        data[10:9] = 2'd3;
        data[5:0] = {pair2[2:0], pair0[2:0]};
        case (last_trit)
          TRIT_ZERO: data[8:6] = 3'd3;
          TRIT_PLUS: data[8:6] = 3'd4;
          default: data[8:6] = 3'd5;
        endcase
      end
      3'b100: begin
        data[10:9] = 2'd3;
        data[5:0] = {pair1[2:0], pair0[2:0]};
        case (last_trit)
          TRIT_ZERO: data[8:6] = 3'd6;
          TRIT_PLUS: data[8:6] = 3'd7;
          default: data_ok = 1'b0;
        endcase
      end
      default: data_ok = 1'b0;
    endcase
  end

  // Pick data, a control code or INVALID
  always_comb begin
    if (trits == TRITS_IDLE) begin
      symbol_next = SYMBOL_IDLE;
    end else if (trits == TRITS_START) begin
      symbol_next = SYMBOL_START;
    end else if (trits == TRITS_ALIGN) begin
      symbol_next = SYMBOL_ALIGN;
    end else if (usable && data_ok) begin
      symbol_next = {1'b0, data};
    end else begin
      symbol_next = SYMBOL_INVALID;
    end
  end

  always_ff @(posedge clk) begin
    symbol <= symbol_next;
  end

endmodule
