// Catboat-RTMR line and FEC model

package rtmr_tb_model;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [1023:0] block_t;

  localparam logic [11:0] SYMBOL_IDLE    = 12'h800;
  localparam logic [11:0] SYMBOL_START   = 12'h801;
  localparam logic [11:0] SYMBOL_ALIGN   = 12'h802;
  localparam logic [11:0] SYMBOL_INVALID = 12'h803;

  // Trit patterns, trit 0 in bits 1:0
  localparam logic [13:0] TRITS_IDLE  = 14'h00d0;
  localparam logic [13:0] TRITS_START = 14'h1005;
  localparam logic [13:0] TRITS_ALIGN = 14'h3f00;

  // Static methods, because Verilator keeps class methods out of line. Plain functions are copied
  // into every caller with their loops unrolled, and the bench then takes minutes to compile.
  class line_model;

    static logic [7:0]  gf_exp [0:511];
    static logic [7:0]  gf_log [0:255];
    static logic [7:0]  rs_generator [0:4];
    static logic [31:0] crc_table [0:255];
    static logic [13:0] symbol_trits [0:2047];
    static logic [11:0] trits_symbol [0:16383];

    // Galois field GF(2^8), x^8 + x^4 + x^3 + x^2 + 1

    static function logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
      if (a == 0 || b == 0)
        return 8'h00;
      return gf_exp[int'(gf_log[a]) + int'(gf_log[b])];
    endfunction

    static function logic [7:0] gf_inv(logic [7:0] a);
      return gf_exp[(255 - int'(gf_log[a])) % 255];
    endfunction

    static function logic [7:0] gf_pow_alpha(int exponent);
      int e;
      e = exponent % 255;
      if (e < 0)
        e += 255;
      return gf_exp[e];
    endfunction

    // Trit as its two-bit code
    static function logic [1:0] trit_code(int value);
      case (value)
        1:       return 2'b01;
        -1:      return 2'b11;
        default: return 2'b00;
      endcase
    endfunction

    // Pair of trits for a 3-bit value, skipping the spare (0, 0)
    static function logic [3:0] pair_code(logic [2:0] value);
      int index;
      index = int'(value) < 4 ? int'(value) : int'(value) + 1;
      return {trit_code(index % 3 - 1), trit_code(index / 3 - 1)};
    endfunction

    static function logic [13:0] encode_symbol(logic [10:0] d);
      logic [3:0] pairs [3];
      logic [1:0] t6;
      int spare;
      bit lower;
      if (d[10:9] != 2'd3) begin
        pairs[0] = pair_code(d[2:0]);
        pairs[1] = pair_code(d[5:3]);
        pairs[2] = pair_code(d[8:6]);
        t6 = trit_code(d[10:9] == 2'd0 ? 0 : d[10:9] == 2'd1 ? 1 : -1);
      end else begin
        spare = int'(d[8:6]) / 3;
        case (int'(d[8:6]) % 3)
          0:       t6 = trit_code(0);
          1:       t6 = trit_code(1);
          default: t6 = trit_code(-1);
        endcase
        lower = 1;
        for (int p = 0; p < 3; p++) begin
          if (p == spare) begin
            pairs[p] = 4'b0000;
          end else if (lower) begin
            pairs[p] = pair_code(d[2:0]);
            lower = 0;
          end else begin
            pairs[p] = pair_code(d[5:3]);
          end
        end
      end
      return {t6, pairs[2], pairs[1], pairs[0]};
    endfunction

    static function logic [13:0] symbol_to_trits(logic [11:0] symbol);
      if (!symbol[11])
        return symbol_trits[symbol[10:0]];
      case (symbol[1:0])
        2'd0:    return TRITS_IDLE;
        2'd1:    return TRITS_START;
        default: return TRITS_ALIGN;
      endcase
    endfunction

    // Build the tables
    static function void init();
      logic [8:0] x;
      logic [31:0] crc;
      logic [7:0] term;
      x = 9'h001;
      for (int i = 0; i < 255; i++) begin
        gf_exp[i] = x[7:0];
        gf_exp[i + 255] = x[7:0];
        gf_log[x[7:0]] = 8'(i);
        x = x << 1;
        if (x[8])
          x = x ^ 9'h11d;
      end
      gf_exp[510] = gf_exp[0];
      gf_exp[511] = gf_exp[1];
      gf_log[0] = 8'h00;

      // Generator (x - 1)(x - a)(x - a^2)(x - a^3), highest term first
      rs_generator[0] = 8'h01;
      for (int i = 1; i <= 4; i++)
        rs_generator[i] = 8'h00;
      for (int i = 0; i < 4; i++) begin
        term = gf_exp[i];
        for (int k = i + 1; k >= 1; k--)
          rs_generator[k] = rs_generator[k] ^ gf_mul(rs_generator[k - 1], term);
      end

      for (int i = 0; i < 256; i++) begin
        crc = 32'(i);
        for (int b = 0; b < 8; b++)
          crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
        crc_table[i] = crc;
      end

      for (int i = 0; i < 16384; i++)
        trits_symbol[i] = SYMBOL_INVALID;
      for (int v = 0; v < 2048; v++) begin
        symbol_trits[v] = encode_symbol(11'(v));
        trits_symbol[symbol_trits[v]] = {1'b0, 11'(v)};
      end
      trits_symbol[TRITS_IDLE] = SYMBOL_IDLE;
      trits_symbol[TRITS_START] = SYMBOL_START;
      trits_symbol[TRITS_ALIGN] = SYMBOL_ALIGN;
    endfunction

    // CRC-32 of bytes 0 to 107
    static function logic [31:0] block_crc(block_t block);
      logic [31:0] crc;
      crc = 32'hffffffff;
      for (int k = 0; k < 108; k++)
        crc = (crc >> 8) ^ crc_table[crc[7:0] ^ block[8 * k +: 8]];
      return ~crc;
    endfunction

    static function block_t set_crc(block_t block);
      block_t result;
      result = block;
      result[8 * 108 +: 32] = block_crc(block);
      return result;
    endfunction

    // Check symbols of bytes 0 to 111, into bytes 112 to 127
    static function block_t set_check(block_t block, bit invert);
      block_t result;
      logic [7:0] remainder [4];
      logic [7:0] feedback;
      result = block;
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 4; k++)
          remainder[k] = 8'h00;
        for (int m = 0; m < 28; m++) begin
          feedback = block[8 * (4 * m + j) +: 8] ^ remainder[0];
          for (int k = 0; k < 3; k++)
            remainder[k] = remainder[k + 1] ^ gf_mul(feedback, rs_generator[k + 1]);
          remainder[3] = gf_mul(feedback, rs_generator[4]);
        end
        for (int k = 0; k < 4; k++)
          result[8 * (112 + 4 * k + j) +: 8] = invert ? ~remainder[k] : remainder[k];
      end
      return result;
    endfunction

    // Decode as the specification states, one interleave at a time
    static function void fec_decode(input block_t received, output block_t corrected_block,
                                    output bit uncorrectable, output int corrected);
      logic [7:0] syndrome [4];
      logic [7:0] lambda [5];
      logic [7:0] previous [5];
      logic [7:0] saved [5];
      logic [7:0] omega [4];
      logic [7:0] discrepancy;
      logic [7:0] last_discrepancy;
      logic [7:0] scale;
      logic [7:0] x_inverse;
      logic [7:0] value;
      logic [7:0] numerator;
      logic [7:0] power;
      int length;
      int shift;
      int degree;
      int roots;
      int root_row [2];
      bit nonzero;
      block_t fixed;
      fixed = received;
      uncorrectable = 0;
      corrected = 0;
      for (int j = 0; j < 4; j++) begin
        nonzero = 0;
        for (int i = 0; i < 4; i++) begin
          syndrome[i] = 8'h00;
          for (int m = 0; m < 32; m++)
            syndrome[i] = gf_mul(syndrome[i], gf_exp[i]) ^ received[8 * (4 * m + j) +: 8];
          if (syndrome[i] != 0)
            nonzero = 1;
        end
        if (!nonzero)
          continue;

        // Berlekamp-Massey
        for (int k = 0; k < 5; k++) begin
          lambda[k] = k == 0 ? 8'h01 : 8'h00;
          previous[k] = lambda[k];
        end
        length = 0;
        shift = 1;
        last_discrepancy = 8'h01;
        for (int r = 0; r < 4; r++) begin
          discrepancy = syndrome[r];
          for (int i = 1; i <= length; i++)
            discrepancy = discrepancy ^ gf_mul(lambda[i], syndrome[r - i]);
          if (discrepancy == 0) begin
            shift++;
          end else begin
            scale = gf_mul(discrepancy, gf_inv(last_discrepancy));
            saved = lambda;
            for (int k = 0; k < 5; k++)
              if (k >= shift)
                lambda[k] = lambda[k] ^ gf_mul(scale, previous[k - shift]);
            if (2 * length <= r) begin
              length = r + 1 - length;
              previous = saved;
              last_discrepancy = discrepancy;
              shift = 1;
            end else begin
              shift++;
            end
          end
        end
        degree = 0;
        for (int k = 0; k < 5; k++)
          if (lambda[k] != 0)
            degree = k;
        if (length > 2 || degree != length) begin
          uncorrectable = 1;
          continue;
        end

        // Roots at a^-(31-m)
        roots = 0;
        for (int m = 0; m < 32; m++) begin
          x_inverse = gf_pow_alpha(-(31 - m));
          value = lambda[0] ^ gf_mul(lambda[1], x_inverse) ^ gf_mul(lambda[2], gf_mul(x_inverse, x_inverse));
          if (value == 0) begin
            if (roots < 2)
              root_row[roots] = m;
            roots++;
          end
        end
        if (roots != length) begin
          uncorrectable = 1;
          continue;
        end

        // Forney, with Lambda' equal to lambda1
        for (int k = 0; k < 4; k++) begin
          omega[k] = 8'h00;
          for (int i = 0; i <= k; i++)
            omega[k] = omega[k] ^ gf_mul(syndrome[k - i], lambda[i]);
        end
        for (int n = 0; n < roots; n++) begin
          x_inverse = gf_pow_alpha(-(31 - root_row[n]));
          numerator = 8'h00;
          power = 8'h01;
          for (int k = 0; k < 4; k++) begin
            numerator = numerator ^ gf_mul(omega[k], power);
            power = gf_mul(power, x_inverse);
          end
          value = gf_mul(gf_pow_alpha(31 - root_row[n]), gf_mul(numerator, gf_inv(lambda[1])));
          fixed[8 * (4 * root_row[n] + j) +: 8] = fixed[8 * (4 * root_row[n] + j) +: 8] ^ value;
        end
        corrected += length;
      end
      corrected_block = uncorrectable ? received : fixed;
      if (uncorrectable)
        corrected = 0;
    endfunction

    // Block as the retimer must send it, with its status
    static function void expected_output(input block_t received, output block_t sent,
                                         output bit uncorrectable, output bit crc_error,
                                         output int corrected);
      block_t fixed;
      fec_decode(received, fixed, uncorrectable, corrected);
      crc_error = !uncorrectable && block_crc(fixed) != fixed[8 * 108 +: 32];
      sent = set_check(fixed, uncorrectable);
    endfunction

    // Data symbol s (1 to 94) of a block
    static function logic [10:0] block_symbol(block_t block, int s);
      logic [10:0] d;
      for (int i = 0; i < 11; i++)
        d[i] = 11 * (s - 1) + i < 1024 ? block[11 * (s - 1) + i] : 1'b0;
      return d;
    endfunction

    // Block bits as a receiver reads them from 96 symbols
    static function block_t symbols_to_block(logic [11:0] symbols [96]);
      block_t block;
      for (int s = 1; s <= 94; s++)
        for (int i = 0; i < 11; i++)
          if (11 * (s - 1) + i < 1024)
            block[11 * (s - 1) + i] = symbols[s][11] ? 1'b0 : symbols[s][i];
      return block;
    endfunction

    // Repeatable random streams
    static function longint unsigned mix64(longint unsigned x);
      longint unsigned z;
      z = x + 64'h9e3779b97f4a7c15;
      z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
      z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
      return z ^ (z >> 31);
    endfunction

    static function longint unsigned next_random(inout longint unsigned state);
      state = state + 64'h9e3779b97f4a7c15;
      return mix64(state);
    endfunction

    static function int random_below(inout longint unsigned state, input int limit);
      return int'(next_random(state) % longint'(limit));
    endfunction

  endclass

endpackage
