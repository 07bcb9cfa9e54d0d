// Deskew group control

module rtmr_deskew_ctrl
  import rtmr_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [1:0]       lane_map,
  input  logic             lane_map_write,

  input  logic [3:0]       locked,
  input  logic [3:0]       flush,
  input  logic [3:0]       head_valid,
  input  logic [3:0]       head_align,
  input  logic [3:0]       buffer_full,
  input  logic [3:0]       deskew_overflow,
  output logic [3:0]       head_drop,
  output logic [3:0]       head_release,
  output logic [3:0][15:0] start_word,
  input  logic [3:0][15:0] tx_count,
  output logic [3:0]       count_hold,
  input  logic [3:0]       tx_idle,
  input  logic [3:0]       word_accepted,

  output logic [1:0]       group_aligned
);

  // Counts are sampled two cycles before the release pulse and advance at
  // most one word a cycle. The floor therefore adds two words to START_MARGIN.
  localparam logic [15:0] FLOOR_OFFSET = 16'(START_MARGIN + 2);

  logic [3:0]            in_group1;
  logic [1:0][3:0]       member;

  logic [1:0]            aligned;
  logic [1:0]            hold;
  logic [1:0]            armed;
  logic [1:0]            force_release;
  logic [1:0][5:0]       quiet_wait;
  logic [3:0]            seen;
  logic [1:0][3:0]       run;
  logic [1:0][15:0]      word;
  logic [1:0][15:0]      candidate;
  logic [1:0][15:0]      floor;

  logic [3:0][15:0]      count_plus;
  logic [2:0][3:0]       count_ge;
  logic [1:0]            restart;
  logic [1:0]            release_group;
  logic [1:0][15:0]      release_word;
  logic [1:0]            release_gap;
  logic [3:0]            drop;
  logic [3:0]            busy;

  // Decode group membership
  always_ff @(posedge clk) begin
    case (lane_map)
      2'd1:    in_group1 <= 4'b1000;
      2'd2:    in_group1 <= 4'b1110;
      default: in_group1 <= 4'b1100;
    endcase
  end

  assign member[0] = ~in_group1;
  assign member[1] = in_group1;

  // Compare counts pairwise, ties going to the lower lane
  // Counts of one group start together and stay close, and a signed
  // difference orders them across the 16-bit wrap.
  for (genvar i = 0; i < 3; i++) begin : gen_compare_row
    for (genvar j = 0; j < 4; j++) begin : gen_compare
      if (j > i) begin : gen_pair
        logic [15:0] difference;

        assign difference     = tx_count[i] - tx_count[j];
        assign count_ge[i][j] = (difference <= 16'h7FFF);
      end else begin : gen_unused
        assign count_ge[i][j] = 1'b0;
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_count_plus
    assign count_plus[lane] = tx_count[lane] + FLOOR_OFFSET;
  end

  // Register each group's floor, the largest count plus the offset
  for (genvar group = 0; group < 2; group++) begin : gen_floor
    logic [3:0]       is_max;
    logic [3:0][15:0] candidate_floor;

    for (genvar i = 0; i < 4; i++) begin : gen_lane_max
      logic [3:0] beaten;

      for (genvar j = 0; j < 4; j++) begin : gen_against
        if (j < i) begin : gen_lower
          assign beaten[j] = member[group][j] && count_ge[j][i];
        end else if (j > i) begin : gen_upper
          assign beaten[j] = member[group][j] && !count_ge[i][j];
        end else begin : gen_self
          assign beaten[j] = 1'b0;
        end
      end

      assign is_max[i]          = member[group][i] && beaten == 4'd0;
      assign candidate_floor[i] = is_max[i] ? count_plus[i] : 16'd0;
    end

    always_ff @(posedge clk) begin
      floor[group] <= candidate_floor[0] | candidate_floor[1] | candidate_floor[2] | candidate_floor[3];
    end
  end

  // Decide each group
  for (genvar group = 0; group < 2; group++) begin : gen_group
    logic        heads_ready;
    logic        all_align;
    logic        no_align;
    logic        lock_lost;
    logic        all_seen;
    logic        quiet;
    logic [15:0] difference;
    logic        take_floor;

    assign heads_ready = ((head_valid | ~member[group]) == 4'hF) && ((busy & member[group]) == 4'h0);
    assign all_align   = ((head_align | ~member[group]) == 4'hF);
    assign no_align    = ((head_align & member[group]) == 4'h0);
    assign lock_lost   = ((~locked) & member[group]) != 4'h0;

    assign restart[group] = lane_map_write
                         || (((flush | deskew_overflow) & member[group]) != 4'h0)
                         || (aligned[group] && lock_lost)
                         || (aligned[group] && heads_ready && !all_align && !no_align);

    assign release_group[group] = !restart[group] && heads_ready
                               && (aligned[group] || (!hold[group] && all_align));

    // Take the later of the next slot and the floor
    assign difference = floor[group] - candidate[group];
    assign take_floor = !aligned[group] || (!difference[15] && difference != 16'd0);

    assign release_word[group] = take_floor ? floor[group] : candidate[group];
    assign release_gap[group]  = take_floor || run[group] == 4'd13;

    always_ff @(posedge clk) begin
      if (rst || restart[group]) begin
        aligned[group] <= 1'b0;
      end else if (release_group[group]) begin
        aligned[group] <= 1'b1;
      end
    end

    // Release the counts at the same PHY word on every lane
    // A lane counts as seen only once its gearbox has sent every block
    // released before the hunt, so that idle words separate the old blocks
    // from the new ones. Once every lane has been seen, wait for a cycle in
    // which no lane takes a word, then release each lane at its own next
    // accepted word. Lanes whose tx_ready lags by a cycle then count from the same PHY
    // word. With tx_ready held high there is no such cycle, and after 63
    // cycles all lanes are released at once. That is early enough to keep an
    // ALIGN block that arrived with the hunt at full rate.
    assign hold[group]          = (count_hold & member[group]) != 4'h0;
    assign all_seen             = ((seen | ~member[group]) == 4'hF);
    assign quiet                = ((word_accepted & member[group]) == 4'h0);
    assign force_release[group] = !armed[group] && quiet_wait[group] == 6'd63;

    always_ff @(posedge clk) begin
      if (rst || restart[group]) begin
        armed[group] <= 1'b0;
      end else if ((all_seen && quiet) || force_release[group]) begin
        armed[group] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || restart[group]) begin
        quiet_wait[group] <= 6'd0;
      end else if (all_seen && !armed[group]) begin
        quiet_wait[group] <= quiet_wait[group] + 6'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (release_group[group]) begin
        word[group] <= release_word[group];
        run[group]  <= release_gap[group] ? 4'd1 : run[group] + 4'd1;
      end
    end

    // Prepare the next slot, one idle word after 13 blocks in a row
    always_ff @(posedge clk) begin
      candidate[group] <= word[group] + ((run[group] == 4'd13) ? 16'd13 : 16'd12);
    end
  end

  // Skip a lane in the cycle of its own pulse, because the deskew head
  // moves only at the end of that cycle.
  assign busy = head_drop | head_release;

  // Drop heads while hunting
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic lane_group;

    assign lane_group = in_group1[lane];

    assign drop[lane] = !aligned[lane_group] && !restart[lane_group] && !release_group[lane_group]
                     && !busy[lane] && head_valid[lane]
                     && (!head_align[lane] || buffer_full[lane]);

    always_ff @(posedge clk) begin
      if (rst) begin
        head_drop[lane]    <= 1'b0;
        head_release[lane] <= 1'b0;
        seen[lane]         <= 1'b0;
        count_hold[lane]   <= 1'b1;
      end else begin
        head_drop[lane]    <= drop[lane];
        head_release[lane] <= release_group[lane_group];
        if (restart[lane_group]) begin
          seen[lane]       <= 1'b0;
          count_hold[lane] <= 1'b1;
        end else begin
          seen[lane] <= seen[lane] || (word_accepted[lane] && tx_idle[lane]);
          if ((armed[lane_group] && word_accepted[lane]) || force_release[lane_group]) begin
            count_hold[lane] <= 1'b0;
          end
        end
      end
    end

    assign start_word[lane] = lane_group ? word[1] : word[0];
  end

  assign group_aligned = aligned;

endmodule
