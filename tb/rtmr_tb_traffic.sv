// Catboat-RTMR bench traffic and scoreboard

package rtmr_tb_traffic;

  timeunit 1ns;
  timeprecision 1ps;

  import rtmr_tb_model::*;

  localparam int CASE_COUNT = 256;

  typedef enum int {
    PLAN_CLEAN,
    PLAN_CORRECTABLE,
    PLAN_LATE,
    PLAN_UNCORRECTABLE,
    PLAN_CRC,
    PLAN_CASE,
    PLAN_TRITS,
    PLAN_FILLER,
    PLAN_ONE_ERROR,
    PLAN_TWO_ERRORS,
    PLAN_START_TRIT,
    PLAN_BAD_CRC,
    PLAN_COUNT
  } plan_t;

  typedef struct {
    int unsigned epoch;
    int unsigned g;
    bit          align;
    plan_t       plan;
    block_t      expected;
    bit          uncorrectable;
    bit          crc_error;
    int          corrected;
    real         first_time;
    real         last_time;
    bit          lost;
    bit          delivered;
  } sent_t;

  class traffic;

    // Run settings
    string           test_name;
    bit              failed = 0;
    longint unsigned seed;
    real             core_period;
    real             watchdog_ns = 20000.0;
    real             rx_base_period [4];
    real             rx_ppm [4];
    real             rx_spread_ppm [4];
    real             rx_spread_period [4];
    real             rx_phase [4];
    real             rx_slip [4];
    int              burst_edges [4];
    real             burst_period [4];
    real             lane_skew [4];
    int              source_run_max = 13;
    int              source_idle_words = 2;
    int              source_short_runs = 0;
    int              idle_error_percent = 0;
    int              plan_weight [PLAN_COUNT];
    int              damage_scale [4];
    bit              damage_enable = 1;
    int              tx_group [4];
    real             tx_word_period [2];
    real             tx_ppm [2];
    real             tx_spread_ppm [2];
    real             tx_spread_period [2];
    real             tx_spread_start [2];
    int              tx_jitter_percent = 15;
    int              tx_delay [4];
    longint          phy_start_slot [4];
    longint          stall_from [4];
    longint          stall_to [4];
    logic [63:0]     case_words [0:CASE_COUNT * 33 - 1];

    // Sources
    bit              source_running [4];
    int unsigned     source_epoch [4];
    int unsigned     source_g [4];
    int unsigned     source_limit [4];
    int              source_word_index [4];
    int              source_idle_due [4];
    int              source_idle_next [4];
    int              source_run [4];
    logic [111:0]    source_words [4][12];
    bit              source_switch [4];
    int unsigned     source_switch_epoch [4];
    real             source_hold_until [4];
    plan_t           forced_plan [4][$];
    int              start_errors [4];
    real             mismatch_time [4];
    longint unsigned idle_random [4];
    int unsigned     next_epoch = 1;
    bit [3:0]        epoch_lanes [int unsigned];

    // Scoreboard
    sent_t           sent [4][$];
    int              next_seq [4];
    bit              resync [4];
    bit              resync_flushed [4];
    bit              resync_inflight [4];
    real             resync_time [4];
    longint          counter_min [4][4];
    longint          counter_max [4][4];
    int              log_next [4];
    int              segment_start [4][$];
    int              segment_offset [4][$];
    bit              log_stray [4];
    int              stray_entries [4][$];
    int              entries_popped = 0;
    int              idle_drawn [longint];
    longint          slot_of_key [4][longint];
    longint          key_of_slot [4][longint];
    longint          block_cycles [4][$];
    int              delivered_blocks [4];
    int              most_in_flight [4];
    real             excess_words [2];
    int              lane_map = 0;
    bit              realign_event [2];
    bit              realign_pending [2];
    bit              realign_unsure [2];
    real             realign_since [2];

    // Transmit side
    longint          cycle = 0;
    bit              monitor_on = 0;
    real             ready_credit [2];
    longint          base_slot [2];
    bit              ready_history [2][4];
    longint          slot_history [2][4];
    longint          ready_random = 0;
    bit              ready_next [4];
    longint          ready_slot [4];
    int              monitor_word [4];
    logic [11:0]     monitor_symbols [4][96];
    bit              monitor_align [4];
    longint          monitor_slot [4];
    longint          monitor_cycle [4];
    int              monitor_run [4];
    bit              underrun_armed [4];
    bit              hold_pending [4];
    logic [111:0]    hold_data [4];
    bit              output_ignore [4];

    // Every member is set here, because gate-level runs fill the bench's uninitialised variables
    function new(string name, longint unsigned run_seed, real period);
      longint unsigned state;
      test_name = name;
      seed = run_seed;
      core_period = period;
      state = seed ^ 64'h5eed;
      for (int l = 0; l < 4; l++) begin
        rx_base_period[l] = 2.1875;
        rx_ppm[l] = 0.0;
        rx_spread_ppm[l] = 0.0;
        rx_spread_period[l] = 0.0;
        rx_phase[l] = 2.0 + 0.001 * real'(line_model::random_below(state, 2000));
        rx_slip[l] = 0.0;
        burst_edges[l] = 0;
        burst_period[l] = 0.0;
        lane_skew[l] = 0.0;
        tx_group[l] = 0;
        tx_delay[l] = 0;
        phy_start_slot[l] = 0;
        stall_from[l] = 0;
        stall_to[l] = 0;
        damage_scale[l] = 100;

        // Sources
        source_running[l] = 0;
        source_epoch[l] = 0;
        source_g[l] = 0;
        source_limit[l] = '1;
        source_word_index[l] = 12;
        source_idle_due[l] = 0;
        source_idle_next[l] = 0;
        source_run[l] = 0;
        for (int w = 0; w < 12; w++)
          source_words[l][w] = '0;
        source_switch[l] = 0;
        source_switch_epoch[l] = 0;
        source_hold_until[l] = 0.0;
        start_errors[l] = 0;
        mismatch_time[l] = 0.0;
        idle_random[l] = seed ^ (64'h1d1e << l);

        // Scoreboard
        next_seq[l] = 0;
        resync[l] = 0;
        resync_flushed[l] = 0;
        resync_inflight[l] = 0;
        resync_time[l] = 0.0;
        forget_counters(l);
        log_next[l] = 0;
        new_segment(l, -1);
        log_stray[l] = 0;
        delivered_blocks[l] = 0;
        most_in_flight[l] = 0;

        // Transmit side
        ready_next[l] = 0;
        ready_slot[l] = 0;
        monitor_word[l] = -1;
        for (int s = 0; s < 96; s++)
          monitor_symbols[l][s] = '0;
        monitor_align[l] = 0;
        monitor_slot[l] = 0;
        monitor_cycle[l] = 0;
        monitor_run[l] = 0;
        underrun_armed[l] = 0;
        hold_pending[l] = 0;
        hold_data[l] = '0;
        output_ignore[l] = 0;
      end

      // Lanes of a group share the far end's clock within a few tens of ppm, and start apart
      rx_ppm[1] = 20.0;
      rx_ppm[2] = -15.0;
      rx_ppm[3] = 35.0;
      lane_skew[1] = 15.0;
      lane_skew[2] = 5.0;
      lane_skew[3] = 30.0;
      for (int b = 0; b < 2; b++) begin
        tx_word_period[b] = 2.1875;
        tx_ppm[b] = 0.0;
        tx_spread_ppm[b] = 0.0;
        tx_spread_period[b] = 0.0;
        tx_spread_start[b] = 0.0;
        excess_words[b] = 0.0;
        realign_event[b] = 0;
        realign_pending[b] = 1;
        realign_unsure[b] = 0;
        realign_since[b] = 0.0;
        ready_credit[b] = 0.0;
        base_slot[b] = 0;
        for (int k = 0; k < 4; k++) begin
          ready_history[b][k] = 0;
          slot_history[b][k] = 0;
        end
      end
      ready_random = seed ^ 64'h7eadf;
      for (int p = 0; p < PLAN_COUNT; p++)
        plan_weight[p] = 0;
    endfunction

    // Reporting

    // Report the first failure only. Verilator ends the run after the current time step, and the
    // caller carries on until then.
    function void fail(string message);
      if (!failed) begin
        $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
        $display("BENCH FAIL: %s", message);
      end
      failed = 1;
      $finish;
    endfunction

    function void note(string message);
      $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
    endfunction

    // Clock profiles

    static function real spread_offset(real depth_ppm, real period_ns, real start, real time_ns);
      real phase;
      if (depth_ppm == 0.0 || period_ns == 0.0)
        return 0.0;
      phase = time_ns / period_ns + start;
      phase = phase - $floor(phase);
      return -depth_ppm * (phase < 0.5 ? 2.0 * phase : 2.0 - 2.0 * phase);
    endfunction

    function real rx_ppm_at(int lane, real time_ns);
      return rx_ppm[lane] + spread_offset(rx_spread_ppm[lane], rx_spread_period[lane], 0.0, time_ns);
    endfunction

    // Period up to the next rising edge, with burst edges first
    function real rx_period(int lane, real time_ns);
      if (burst_edges[lane] > 0) begin
        burst_edges[lane]--;
        return burst_period[lane];
      end
      return rx_base_period[lane] / (1.0 + rx_ppm_at(lane, time_ns) * 1.0e-6);
    endfunction

    function real tx_ppm_at(int group, real time_ns);
      return tx_ppm[group]
             + spread_offset(tx_spread_ppm[group], tx_spread_period[group], tx_spread_start[group], time_ns);
    endfunction

    // Line source

    function logic [111:0] idle_line_word(int lane);
      logic [111:0] word;
      int count;
      int symbol;
      int trit;
      word = {8{TRITS_IDLE}};
      if (idle_error_percent > 0 && line_model::random_below(idle_random[lane], 100) < idle_error_percent) begin
        count = 1 + line_model::random_below(idle_random[lane], 3);
        for (int n = 0; n < count; n++) begin
          symbol = line_model::random_below(idle_random[lane], 8);
          trit = line_model::random_below(idle_random[lane], 7);
          word[14 * symbol + 2 * trit +: 2] = word[14 * symbol + 2 * trit +: 2] == 2'b00 ? 2'b01 : 2'b00;
        end
      end
      return word;
    endfunction

    // Lanes get the damage mix at their own scale, so that their counters end far apart. Runs also
    // keep uncorrectable blocks well ahead of CRC errors, for the same reason within a lane.
    function plan_t choose_plan(inout longint unsigned state, input bit align, input int lane);
      int pick;
      int weight;
      pick = line_model::random_below(state, 10000);
      for (int p = 1; p < PLAN_COUNT; p++) begin
        weight = plan_weight[p] * damage_scale[lane];
        if (pick < weight)
          return align && plan_t'(p) == PLAN_CASE ? PLAN_CORRECTABLE : plan_t'(p);
        pick -= weight;
      end
      return PLAN_CLEAN;
    endfunction

    // Errors in one interleave, at distinct rows from first_row to 31
    static function block_t add_errors(input block_t block, inout longint unsigned state,
                                       input int interleave, input int count, input int first_row);
      block_t result;
      int rows [8];
      int row;
      bit taken;
      logic [7:0] value;
      result = block;
      for (int n = 0; n < count; n++) begin
        do begin
          row = first_row + line_model::random_below(state, 32 - first_row);
          taken = 0;
          for (int k = 0; k < n; k++)
            if (rows[k] == row)
              taken = 1;
        end while (taken);
        rows[n] = row;
        value = 8'(1 + line_model::random_below(state, 255));
        result[8 * (4 * row + interleave) +: 8] = result[8 * (4 * row + interleave) +: 8] ^ value;
      end
      return result;
    endfunction

    // Errors in some interleaves, at least one
    static function block_t spread_errors(input block_t block, inout longint unsigned state, input int first_row);
      block_t result;
      bit any;
      result = block;
      any = 0;
      for (int j = 0; j < 4; j++) begin
        if (line_model::random_below(state, 2) == 1 || (j == 3 && !any)) begin
          result = add_errors(result, state, j, 1 + line_model::random_below(state, 2), first_row);
          any = 1;
        end
      end
      return result;
    endfunction

    // Clean block tagged with its lane, stream and group block number
    static function block_t clean_block(input int lane, input int unsigned epoch, input int unsigned g,
                                        inout longint unsigned state);
      block_t block;
      for (int w = 1; w < 14; w++)
        block[64 * w +: 64] = line_model::next_random(state);
      block[63:0] = {g, epoch[15:0], 8'(lane), 8'ha5};
      return line_model::set_check(line_model::set_crc(block), 1'b0);
    endfunction

    function void build_block(int lane);
      sent_t record;
      block_t line_block;
      logic [11:0] symbols [96];
      logic [11:0] decoded [96];
      logic [13:0] trits [96];
      longint unsigned state;
      longint key;
      plan_t plan;
      int record_index;
      int interleave;
      int symbol;
      int count;
      int trit;
      logic [1:0] code;

      record.epoch = source_epoch[lane];
      record.g = source_g[lane];
      record.align = source_g[lane] % 64 == 0;
      state = line_model::mix64(seed ^ (longint'(lane) << 60) ^ (longint'(source_epoch[lane]) << 36)
                                ^ longint'(source_g[lane]));
      line_block = clean_block(lane, record.epoch, record.g, state);
      if (forced_plan[lane].size() > 0)
        plan = forced_plan[lane].pop_front();
      else if (damage_enable)
        plan = choose_plan(state, record.align, lane);
      else
        plan = PLAN_CLEAN;
      if (start_errors[lane] > 0) begin
        plan = PLAN_START_TRIT;
        start_errors[lane]--;
      end
      record.plan = plan;
      record_index = -1;

      // Byte errors
      case (plan)
        PLAN_CORRECTABLE:
          line_block = spread_errors(line_block, state, 0);
        PLAN_LATE:
          line_block = spread_errors(line_block, state, 26);
        PLAN_UNCORRECTABLE: begin
          interleave = line_model::random_below(state, 4);
          line_block = add_errors(line_block, state, interleave, 3 + line_model::random_below(state, 3), 0);
          if (line_model::random_below(state, 2) == 1)
            line_block = add_errors(line_block, state, (interleave + 1) % 4, 1 + line_model::random_below(state, 2), 0);
        end
        PLAN_CRC, PLAN_BAD_CRC: begin
          line_block[8 * line_model::random_below(state, 108) + line_model::random_below(state, 8)] ^= 1'b1;
          line_block = line_model::set_check(line_block, 1'b0);
          if (plan == PLAN_CRC && line_model::random_below(state, 2) == 1)
            line_block = add_errors(line_block, state, line_model::random_below(state, 4),
                                    1 + line_model::random_below(state, 2), 0);
        end
        PLAN_CASE: begin
          record_index = line_model::random_below(state, CASE_COUNT);
          for (int w = 0; w < 16; w++)
            line_block[64 * w +: 64] = case_words[33 * record_index + w];
        end
        PLAN_ONE_ERROR:
          line_block = add_errors(line_block, state, line_model::random_below(state, 4), 1, 0);
        PLAN_TWO_ERRORS:
          line_block = add_errors(line_block, state, line_model::random_below(state, 4), 2, 0);
        default: begin
        end
      endcase

      // Line symbols
      symbols[0] = record.align ? SYMBOL_ALIGN : SYMBOL_START;
      for (int s = 1; s <= 94; s++)
        symbols[s] = {1'b0, line_model::block_symbol(line_block, s)};
      symbols[95] = SYMBOL_IDLE;
      for (int s = 0; s < 96; s++)
        trits[s] = line_model::symbol_to_trits(symbols[s]);

      // Trit errors
      case (plan)
        PLAN_TRITS: begin
          count = 1 + line_model::random_below(state, 3);
          for (int n = 0; n < count; n++) begin
            symbol = 1 + line_model::random_below(state, 94);
            trit = line_model::random_below(state, 7);
            do
              code = 2'(line_model::random_below(state, 4));
            while (code == trits[symbol][2 * trit +: 2]);
            trits[symbol][2 * trit +: 2] = code;
          end
        end
        PLAN_FILLER: begin
          trits[94] = line_model::symbol_to_trits({1'b0, 10'(line_model::next_random(state)) | 10'h001,
                                                   line_block[1023]});
          trits[95] = 14'(line_model::next_random(state));
        end
        PLAN_START_TRIT: begin
          trit = line_model::random_below(state, 7);
          do
            code = 2'(line_model::random_below(state, 4));
          while (code == trits[0][2 * trit +: 2]);
          trits[0][2 * trit +: 2] = code;
        end
        default: begin
        end
      endcase

      // Expected result, from what the receiver decodes
      for (int s = 0; s < 96; s++)
        decoded[s] = line_model::trits_symbol[trits[s]];
      line_block = line_model::symbols_to_block(decoded);
      if (record_index >= 0) begin
        for (int w = 0; w < 16; w++)
          record.expected[64 * w +: 64] = case_words[33 * record_index + 16 + w];
        record.uncorrectable = case_words[33 * record_index + 32][8];
        record.crc_error = case_words[33 * record_index + 32][9];
        record.corrected = int'(case_words[33 * record_index + 32][3:0]);
      end else begin
        line_model::expected_output(line_block, record.expected, record.uncorrectable, record.crc_error,
                                    record.corrected);
      end

      for (int w = 0; w < 12; w++)
        for (int k = 0; k < 8; k++)
          source_words[lane][w][14 * k +: 14] = trits[8 * w + k];
      record.first_time = $realtime;
      record.last_time = 0.0;
      record.lost = 0;
      record.delivered = 0;
      sent[lane].push_back(record);
      if (plan == PLAN_START_TRIT)
        mismatch_time[lane] = $realtime;

      // Idle words after this block, drawn without the lane so that every lane of the group agrees
      state = line_model::mix64(seed ^ (longint'(source_epoch[lane]) << 36) ^ longint'(record.g) ^ 64'h1d1e);
      source_run[lane]++;
      if (source_run[lane] >= source_run_max || line_model::random_below(state, 100) < source_short_runs) begin
        source_idle_next[lane] = source_idle_words;
        source_run[lane] = 0;
      end else begin
        source_idle_next[lane] = 0;
      end

      // Check that the group's other lanes drew the same idle words after this block
      key = (longint'(source_epoch[lane]) << 32) | longint'(record.g);
      if (!idle_drawn.exists(key))
        idle_drawn[key] = source_idle_next[lane];
      else if (idle_drawn[key] != source_idle_next[lane])
        fail($sformatf("lane %0d drew %0d idle words after block g %0d of stream %0d, another lane of its group %0d",
                       lane, source_idle_next[lane], record.g, source_epoch[lane], idle_drawn[key]));
      source_g[lane]++;
    endfunction

    function logic [111:0] source_word(int lane);
      logic [111:0] word;
      int in_flight;
      if (source_word_index[lane] < 12) begin
        word = source_words[lane][source_word_index[lane]];
        source_word_index[lane]++;
        if (source_word_index[lane] == 12) begin
          sent[lane][sent[lane].size() - 1].last_time = $realtime;
          source_idle_due[lane] = source_idle_next[lane];
          in_flight = sent[lane].size() - next_seq[lane];
          if (in_flight > most_in_flight[lane] && !resync[lane])
            most_in_flight[lane] = in_flight;
        end
        return word;
      end
      if (source_idle_due[lane] > 0) begin
        source_idle_due[lane]--;
        return idle_line_word(lane);
      end

      // A new stream starts after the idle words that close the old one
      if (source_switch[lane]) begin
        source_switch[lane] = 0;
        source_epoch[lane] = source_switch_epoch[lane];
        source_g[lane] = 0;
        source_run[lane] = 0;
        source_limit[lane] = '1;
        source_running[lane] = 1;
        source_idle_due[lane] = source_idle_words - 1;
        return idle_line_word(lane);
      end
      if (!source_running[lane] || $realtime < source_hold_until[lane] || source_g[lane] >= source_limit[lane])
        return idle_line_word(lane);
      build_block(lane);
      source_word_index[lane] = 1;
      return source_words[lane][0];
    endfunction

    // Start every group of a lane map as a new stream at the next block boundary
    function void regroup_sources(int map, real start_time);
      int unsigned epoch;
      bit [3:0] masks [2];
      lane_map = map;
      case (map)
        1:       begin masks[0] = 4'b0111; masks[1] = 4'b1000; end
        2:       begin masks[0] = 4'b0001; masks[1] = 4'b1110; end
        default: begin masks[0] = 4'b0011; masks[1] = 4'b1100; end
      endcase
      for (int group = 0; group < 2; group++) begin
        epoch = next_epoch++;
        epoch_lanes[epoch] = masks[group];
        for (int l = 0; l < 4; l++) begin
          if (masks[group][l]) begin
            source_switch[l] = 1;
            source_switch_epoch[l] = epoch;
            source_hold_until[l] = start_time + lane_skew[l];
          end
        end
      end
    endfunction

    // End each group's stream after a common block
    function void stop_sources();
      int unsigned last;
      foreach (epoch_lanes[epoch]) begin
        last = 0;
        for (int l = 0; l < 4; l++)
          if (epoch_lanes[epoch][l] && source_epoch[l] == epoch && source_g[l] > last)
            last = source_g[l];
        for (int l = 0; l < 4; l++)
          if (epoch_lanes[epoch][l] && source_epoch[l] == epoch)
            source_limit[l] = last + 2;
      end
    endfunction

    // Transmit side

    function string block_name(int lane, int seq);
      return $sformatf("lane %0d block %0d (stream %0d, g %0d, %s)", lane, seq, sent[lane][seq].epoch,
                       sent[lane][seq].g, sent[lane][seq].plan.name());
    endfunction

    function void add_counts(int lane, int seq, bit delivered);
      longint effect [4];
      effect[0] = sent[lane][seq].uncorrectable ? 0 : sent[lane][seq].corrected;
      effect[1] = !sent[lane][seq].uncorrectable && sent[lane][seq].corrected > 0 ? 1 : 0;
      effect[2] = sent[lane][seq].uncorrectable ? 1 : 0;
      effect[3] = sent[lane][seq].crc_error ? 1 : 0;
      for (int k = 0; k < 4; k++) begin
        if (delivered)
          counter_min[lane][k] += effect[k];
        counter_max[lane][k] += effect[k];
      end
    endfunction

    // Block g of a stream must start at the same transmit word on every lane of the group
    function void check_pairing(int lane, int seq, longint slot);
      longint key;
      int unsigned epoch;
      epoch = sent[lane][seq].epoch;
      key = (longint'(epoch) << 32) | longint'(sent[lane][seq].g);
      slot_of_key[lane][key] = slot;
      key_of_slot[lane][slot] = key;
      for (int other = 0; other < 4; other++) begin
        if (other == lane || !epoch_lanes[epoch][other])
          continue;
        if (slot_of_key[other].exists(key) && slot_of_key[other][key] != slot)
          fail($sformatf("group skew: g %0d of stream %0d starts at transmit word %0d on lane %0d and %0d on lane %0d",
                         sent[lane][seq].g, epoch, slot, lane, slot_of_key[other][key], other));
        if (key_of_slot[other].exists(slot) && key_of_slot[other][slot] != key
            && (key_of_slot[other][slot] >> 32) == longint'(epoch))
          fail($sformatf("mispaired group: transmit word %0d starts g %0d on lane %0d and g %0d on lane %0d",
                         slot, sent[lane][seq].g, lane, key_of_slot[other][slot] & 64'hffffffff, other));
      end
    endfunction

    function void describe_mismatch(int lane, block_t bits);
      int seq;
      seq = next_seq[lane];
      for (int s = 0; s < sent[lane].size(); s++)
        if (sent[lane][s].expected == bits)
          fail($sformatf("lane %0d sent %s out of order, %s was due", lane, block_name(lane, s),
                         seq < sent[lane].size() ? block_name(lane, seq) : "no block"));
      if (seq >= sent[lane].size())
        fail($sformatf("lane %0d sent a block that was never received (tag %h)", lane, bits[63:0]));
      for (int w = 0; w < 16; w++)
        if (bits[64 * w +: 64] != sent[lane][seq].expected[64 * w +: 64])
          fail($sformatf("%s: word %0d is %h, expected %h%s", block_name(lane, seq), w, bits[64 * w +: 64],
                         sent[lane][seq].expected[64 * w +: 64],
                         resync[lane] ? string'(" (realigning)") : string'("")));
    endfunction

    function void check_block(int lane, block_t bits, bit align, longint slot, longint start_cycle);
      int seq;
      real gap;
      real period;
      seq = -1;
      if (next_seq[lane] < sent[lane].size() && sent[lane][next_seq[lane]].expected == bits)
        seq = next_seq[lane];
      else if (resync[lane])
        for (int s = next_seq[lane] + 1; s < sent[lane].size() && seq < 0; s++)
          if (sent[lane][s].align && sent[lane][s].expected == bits)
            seq = s;
      if (seq < 0) begin
        describe_mismatch(lane, bits);
        return;
      end
      if (sent[lane][seq].align != align)
        fail($sformatf("%s sent as %s", block_name(lane, seq), align ? string'("ALIGN") : string'("START")));

      // After a flush or a group hunt. A block whose first word went out more than 12 words and
      // 25 core cycles before the event can already have been in the gearbox. One more than 12 words
      // and 6 cycles old had reached block align, so a lane that flushed must have dropped it.
      if (resync[lane]) begin
        period = rx_base_period[lane];
        gap = resync_time[lane] - sent[lane][seq].first_time;
        if (resync_inflight[lane] && seq == next_seq[lane] && gap > 12.0 * period + 25.0 * core_period) begin
          if (align && !resync_flushed[lane])
            resync[lane] = 0;
        end else begin
          if (!align)
            fail($sformatf("%s released before its group realigned on ALIGN", block_name(lane, seq)));
          if (resync_flushed[lane] && gap > 12.0 * period + 6.0 * core_period)
            fail($sformatf("%s started %0.1f ns before the flush and should have been discarded",
                           block_name(lane, seq), gap));
          resync[lane] = 0;
          note($sformatf("lane %0d realigned on g %0d of stream %0d, %0d blocks skipped", lane,
                         sent[lane][seq].g, sent[lane][seq].epoch, seq - next_seq[lane]));
        end
      end

      for (int s = next_seq[lane]; s < seq; s++) begin
        sent[lane][s].lost = 1;
        add_counts(lane, s, 0);
      end
      sent[lane][seq].delivered = 1;
      take_realign(lane, seq);
      add_counts(lane, seq, 1);
      next_seq[lane] = seq + 1;
      delivered_blocks[lane]++;
      block_cycles[lane].push_back(start_cycle);
      check_pairing(lane, seq, slot);
    endfunction

    function void take_word(int lane, logic [111:0] data, longint slot);
      logic [11:0] symbols [8];
      bit idle;
      idle = 1;
      for (int k = 0; k < 8; k++) begin
        symbols[k] = line_model::trits_symbol[data[14 * k +: 14]];
        if (symbols[k] != SYMBOL_IDLE)
          idle = 0;
        for (int t = 0; t < 7; t++)
          if (data[14 * k + 2 * t +: 2] == 2'b10)
            fail($sformatf("lane %0d sent an invalid trit in symbol %0d", lane, k));
      end
      if (monitor_word[lane] < 0) begin
        if (idle) begin
          monitor_run[lane] = 0;
          return;
        end
        if (symbols[0] != SYMBOL_START && symbols[0] != SYMBOL_ALIGN)
          fail($sformatf("lane %0d sent a word that is neither idle nor a block start: %h", lane, data));
        monitor_run[lane]++;
        if (monitor_run[lane] > 13)
          fail($sformatf("lane %0d sent %0d blocks without an idle word", lane, monitor_run[lane]));
        monitor_word[lane] = 0;
        monitor_align[lane] = symbols[0] == SYMBOL_ALIGN;
        monitor_slot[lane] = slot;
        monitor_cycle[lane] = cycle;
      end
      for (int k = 0; k < 8; k++)
        monitor_symbols[lane][8 * monitor_word[lane] + k] = symbols[k];
      monitor_word[lane]++;
      if (monitor_word[lane] < 12)
        return;

      monitor_word[lane] = -1;
      for (int s = 1; s <= 94; s++)
        if (monitor_symbols[lane][s][11])
          fail($sformatf("lane %0d sent control code %0d in symbol %0d of a block", lane,
                         monitor_symbols[lane][s][1:0], s));
      if (monitor_symbols[lane][95] != SYMBOL_IDLE)
        fail($sformatf("lane %0d ended a block with symbol %h instead of IDLE", lane, monitor_symbols[lane][95]));
      if (monitor_symbols[lane][94][10:1] != 10'h000)
        fail($sformatf("lane %0d sent padding bits %h", lane, monitor_symbols[lane][94][10:1]));
      check_block(lane, line_model::symbols_to_block(monitor_symbols[lane]), monitor_align[lane],
                  monitor_slot[lane], monitor_cycle[lane]);
    endfunction

    // Ready pattern of each PHY group for the next cycle, and the transmit word slot it opens
    function void next_ready();
      bit pulse;
      int group;
      real period;
      for (int b = 0; b < 2; b++) begin
        if (tx_word_period[b] == 0.0) begin
          pulse = 1;
        end else begin
          period = tx_word_period[b] / (1.0 + tx_ppm_at(b, $realtime) * 1.0e-6);
          ready_credit[b] += core_period / period;
          pulse = ready_credit[b] >= 1.0;
          if (pulse && tx_jitter_percent > 0 && line_model::random_below(ready_random, 100) < tx_jitter_percent)
            pulse = 0;
          if (pulse)
            ready_credit[b] -= 1.0;
        end
        for (int k = 3; k > 0; k--) begin
          ready_history[b][k] = ready_history[b][k - 1];
          slot_history[b][k] = slot_history[b][k - 1];
        end
        ready_history[b][0] = pulse;
        slot_history[b][0] = base_slot[b];
        if (pulse)
          base_slot[b]++;
      end
      for (int l = 0; l < 4; l++) begin
        group = tx_group[l];
        ready_slot[l] = slot_history[group][tx_delay[l]];
        ready_next[l] = ready_history[group][tx_delay[l]] && ready_slot[l] >= phy_start_slot[l]
                        && (ready_slot[l] < stall_from[l] || ready_slot[l] >= stall_to[l]);
      end
    endfunction

    function void watch_lane(int lane, bit valid, bit ready, logic [111:0] data, bit core_released);
      if (output_ignore[lane]) begin
        if (core_released && !valid)
          output_ignore[lane] = 0;
        hold_pending[lane] = 0;
        return;
      end
      if (hold_pending[lane] && (!valid || data != hold_data[lane]))
        fail($sformatf("lane %0d dropped or changed a word that the PHY had not taken", lane));
      hold_pending[lane] = valid && !ready;
      hold_data[lane] = data;
      if (ready && !valid && underrun_armed[lane])
        fail($sformatf("lane %0d had no word for the PHY at transmit word %0d", lane, ready_slot[lane]));
      if (valid && ready) begin
        underrun_armed[lane] = 1;
        take_word(lane, data, ready_slot[lane]);
      end
    endfunction

    // Drop everything in progress at a core reset
    function void core_reset_started(real when);
      lane_map = 0;
      realign_event = '{0, 0};
      for (int l = 0; l < 4; l++) begin
        output_ignore[l] = 1;
        underrun_armed[l] = 0;
        monitor_word[l] = -1;
        monitor_run[l] = 0;
        start_resync(l, 1, 0, when);
        forget_counters(l);
        log_next[l] = sent[l].size();
      end
    endfunction

    // Register expectations

    function void forget_counters(int lane);
      for (int k = 0; k < 4; k++) begin
        counter_min[lane][k] = 0;
        counter_max[lane][k] = 0;
      end
    endfunction

    function int log_kind(int lane, int seq);
      if (sent[lane][seq].uncorrectable)
        return 1;
      if (sent[lane][seq].crc_error)
        return 2;
      return 0;
    endfunction

    function void check_log_entry(logic [31:0] entry);
      int lane;
      int kind;
      int offset;
      int segment;
      if (entry[30:20] != 0)
        fail($sformatf("log entry %h has reserved bits set", entry));
      lane = int'(entry[17:16]);
      kind = int'(entry[19:18]);
      if (kind != 1 && kind != 2)
        fail($sformatf("log entry %h has kind %0d", entry, kind));
      if (log_stray[lane]) begin
        if (kind != 1)
          fail($sformatf("log entry %h: a block spliced across lost words must be uncorrectable", entry));
        note($sformatf("log entry %h taken as a block spliced across lost words", entry));
        stray_entries[lane].push_back(int'(entry[15:0]));
        return;
      end
      for (int s = log_next[lane]; s < sent[lane].size(); s++) begin
        if (log_kind(lane, s) == 0)
          continue;
        if (log_kind(lane, s) != kind) begin
          if (sent[lane][s].lost)
            continue;
          fail($sformatf("log entry %h: %s was due, of kind %0d", entry, block_name(lane, s), log_kind(lane, s)));
        end
        offset = (s - int'(entry[15:0])) & 16'hffff;
        segment = segment_of(lane, s);
        if (segment_offset[lane][segment] >= 0 && offset != segment_offset[lane][segment]) begin
          if (sent[lane][s].lost)
            continue;
          fail($sformatf("log entry %h: block number %0d for %s, expected %0d", entry, entry[15:0],
                         block_name(lane, s), (s - segment_offset[lane][segment]) & 16'hffff));
        end
        segment_offset[lane][segment] = offset;
        log_next[lane] = s + 1;
        entries_popped++;
        return;
      end
      fail($sformatf("log entry %h matches no damaged block of lane %0d", entry, lane));
    endfunction

    // Every damaged block that was sent on must have reached the log
    function void check_log_complete();
      for (int l = 0; l < 4; l++)
        for (int s = log_next[l]; s < sent[l].size(); s++)
          if (log_kind(l, s) != 0 && sent[l][s].delivered)
            fail($sformatf("the error log never held %s", block_name(l, s)));
    endfunction

    function void start_resync(int lane, bit flushed, bit inflight, real when);
      resync[lane] = 1;
      resync_flushed[lane] = flushed;
      resync_inflight[lane] = inflight;
      resync_time[lane] = when;
      hunt_group(group_of(lane));
      if (flushed)
        new_segment(lane, -1);
    endfunction

    // Log block numbers run at a fixed offset from the bench's block index between two flushes of a
    // lane, and a flush starts a segment whose offset is learnt from its first entry. Entries of
    // blocks from before a flush can still be in the log after it.
    function void new_segment(int lane, int offset);
      segment_start[lane].push_back(sent[lane].size());
      segment_offset[lane].push_back(offset);
    endfunction

    function int segment_of(int lane, int seq);
      int found;
      found = 0;
      for (int n = 0; n < segment_start[lane].size(); n++)
        if (segment_start[lane][n] <= seq)
          found = n;
      return found;
    endfunction

    // Group realigned events
    // A group that hunts is taken as realigned once it delivers a block built after the hunt began.
    // Until then its EVENTS bit can read either way. A clear in that window leaves the bit unknown
    // until the next hunt, because the realignment may come before or after the clear.
    function int group_of(int lane);
      return same_group(lane_map, 0, lane) ? 0 : 1;
    endfunction

    function void hunt_group(int group);
      realign_pending[group] = 1;
      realign_unsure[group] = 0;
      realign_since[group] = $realtime;
    endfunction

    function void take_realign(int lane, int seq);
      int group;
      group = group_of(lane);
      if (realign_pending[group] && sent[lane][seq].first_time > realign_since[group]) begin
        realign_pending[group] = 0;
        if (!realign_unsure[group])
          realign_event[group] = 1;
      end
    endfunction

    function bit realign_known(int group);
      return !realign_pending[group] && !realign_unsure[group];
    endfunction

    // Check bits 31:12 of an EVENTS read and return bits 11:0
    function logic [31:0] take_events(logic [31:0] value);
      if (value[31:14] != 0)
        fail($sformatf("EVENTS reads %h, with bits above 13 set", value));
      for (int g = 0; g < 2; g++)
        if (realign_known(g) && value[12 + g] != realign_event[g])
          fail($sformatf("EVENTS reads %h, expected bit %0d (group %0d realigned) %0d", value, 12 + g, g,
                         realign_event[g]));
      return value & 32'hfff;
    endfunction

    function void clear_events(logic [31:0] data);
      for (int g = 0; g < 2; g++)
        if (data[12 + g]) begin
          realign_event[g] = 0;
          realign_unsure[g] = realign_pending[g];
        end
    endfunction

    static function bit same_group(int map, int lane, int other);
      case (map)
        1:       return (lane < 3) == (other < 3);
        2:       return (lane == 0) == (other == 0);
        default: return (lane < 2) == (other < 2);
      endcase
    endfunction

    // Mean core cycles between block starts on one lane, from block first up to block last
    function void print_figure(string name, int lane, int first, int last, bit whole_periods);
      int count;
      real value;
      count = last - first;
      if (whole_periods)
        count = count / source_run_max * source_run_max;
      if (count < 14)
        fail($sformatf("too few blocks on lane %0d for %s", lane, name));
      value = real'(block_cycles[lane][first + count] - block_cycles[lane][first]) / real'(count);
      note($sformatf("%s over %0d blocks of lane %0d", name, count, lane));
      $display("FIGURE %s %0.2f", name, value);
    endfunction

    function void mixed_damage();
      damage_scale[0] = 150;
      damage_scale[1] = 40;
      damage_scale[3] = 70;
      plan_weight[PLAN_CORRECTABLE] = 10;
      plan_weight[PLAN_LATE] = 10;
      plan_weight[PLAN_UNCORRECTABLE] = 6;
      plan_weight[PLAN_CRC] = 1;
      plan_weight[PLAN_CASE] = 8;
      plan_weight[PLAN_TRITS] = 4;
      plan_weight[PLAN_FILLER] = 3;
    endfunction

    // Words the line brings beyond what the transmit side sends with no idle word deleted
    function void account_excess(real step);
      for (int b = 0; b < 2; b++)
        for (int l = 0; l < 4; l++)
          if (tx_group[l] == b && tx_word_period[b] != 0.0) begin
            excess_words[b] += step / rx_base_period[l] * (rx_ppm_at(l, $realtime) - tx_ppm_at(b, $realtime)) * 1.0e-6;
            break;
          end
    endfunction

    // Cross-check of the case files against this model
    function void check_cases(logic [15:0] trit_file [0:2050]);
      block_t received;
      block_t expected;
      block_t model;
      bit uncorrectable;
      bit crc_error;
      int corrected;
      logic [63:0] status;
      for (int v = 0; v < 2048; v++)
        if (trit_file[v] != {2'b00, line_model::symbol_trits[v]})
          fail($sformatf("trit_code.memh line %0d is %h, the bench codes %h", v, trit_file[v],
                         line_model::symbol_trits[v]));
      if (trit_file[2048] != {2'b00, TRITS_IDLE} || trit_file[2049] != {2'b00, TRITS_START}
          || trit_file[2050] != {2'b00, TRITS_ALIGN})
        fail("trit_code.memh control codes differ from the bench");
      for (int r = 0; r < CASE_COUNT; r++) begin
        for (int w = 0; w < 16; w++) begin
          received[64 * w +: 64] = case_words[33 * r + w];
          expected[64 * w +: 64] = case_words[33 * r + 16 + w];
        end
        status = case_words[33 * r + 32];
        line_model::expected_output(received, model, uncorrectable, crc_error, corrected);
        if (model != expected)
          fail($sformatf("fec_cases.memh record %0d: the bench model sends another block", r));
        if (status[8] != uncorrectable || status[9] != crc_error || status[3:0] != 4'(corrected))
          fail($sformatf("fec_cases.memh record %0d: status %h, the bench model gives %0d %0d %0d", r, status,
                         uncorrectable, crc_error, corrected));
      end
      note("trit code and FEC cases agree with the bench model");
    endfunction

  endclass

endpackage
