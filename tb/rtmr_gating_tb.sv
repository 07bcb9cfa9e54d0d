// Catboat-RTMR clock gating bench

module rtmr_gating_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rtmr_tb_model::*;
  import rtmr_tb_traffic::*;

  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_EVENTS     = 12'h00c;
  localparam logic [11:0] REG_COUNTERS   = 12'h100;
  localparam logic [11:0] REG_LOG_POP    = 12'h200;
  localparam logic [11:0] REG_LOG_STATUS = 12'h204;
  localparam logic [1:0]  OKAY           = 2'b00;
  localparam int          AXI_TIMEOUT    = 200;

  // A group's heads are released together, and its lanes start less than a block apart (25 of
  // 26.25 ns at the line rate, 14 of 15 ns at full rate). A lane therefore holds the block that
  // waits for the late lane and at most one more, which can complete in the cycles before the release.
  localparam int          DESKEW_LIMIT   = 2;

  // Clock gates
  typedef struct {
    string pattern;
    string label;
    int    gates;
    int    limit;
    int    per_block;
  } gate_class_t;

  localparam int GATE_CLASSES = 23;

  // Name pattern, group, gates, duty limit in percent (the specification's duty plus six points),
  // and open cycles for each block with errors
  function automatic gate_class_t gate_table(int index);
    case (index)
      0 : return '{"block_align.g_slot",       "block align slots",        16,  17,  0};
      1 : return '{"block_align.apply_gate",   "block align apply",         4,  49,  0};
      2 : return '{"block_align.word_gate",    "block align word",          4,  60,  0};
      3 : return '{"accumulate_gate",          "syndromes",                 4,  60,  0};
      4 : return '{"loop_gate",                "solver",                    4,  36, 18};
      5 : return '{"search_gate",              "Chien search",              4,  13,  4};
      6 : return '{"fec_correct.g_entry",      "solver banks",             32,   7,  1};
      7 : return '{"slope_gate",               "Forney step",               4,  34, 16};
      8 : return '{"fec_correct.output_gate",  "corrector output",          4,  60,  0};
      9 : return '{"crc_gate",                 "CRC check",                 4,  60,  0};
      10: return '{"rs_encode.word_gate",      "RS encode word",            4,  60,  0};
      11: return '{"divide_gate",              "RS encode remainders",      4,  53,  0};
      12: return '{"tx_gearbox.gen_entry",     "gearbox entries",          36,  12,  0};
      13: return '{"issue_gate",               "gearbox output word",       4,  49,  0};
      14: return '{"encode_gate",              "trit encode",               4,  49,  0};
      15: return '{"corr_buffer.memory.read",  "correction buffer read",    4,  60,  0};
      16: return '{"corr_buffer.memory.write", "correction buffer write",   4,  60,  0};
      17: return '{"deskew.buffer.read",       "deskew buffer read",        4,  60,  0};
      18: return '{"deskew.buffer.write",      "deskew buffer write",       4,  60,  0};
      19: return '{"rx_fifo.g_entry",          "receive FIFO entries",     32,  19,  0};
      20: return '{"regs.counter_gate",        "counters",                  1,  21,  0};
      21: return '{"regs.log_gate",            "error log",                 1,   7,  0};
      22: return '{"regs.response_gate",       "register response",         1,   8,  0};
      default: return '{"", "", 0, 0, 0};
    endcase
  endfunction

  // Transmit port queue and trit register
  localparam int PORT_WORDS = 4;

  typedef enum int {READY_PHY, READY_PATTERN, READY_RANDOM} ready_mode_t;

  typedef struct {
    block_t mask;
    plan_t  plan;
  } damage_t;

  // Ports
  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         rx_clk [4];
  logic         rx_rst_n [4];
  logic [111:0] rx_data [4];
  wire  [111:0] tx_data [4];
  wire          tx_valid [4];
  logic         tx_ready [4];
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'h0000;
  wire  [15:0]  scan_out;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = 12'h000;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = 32'h0;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = 12'h000;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  rtmr dut (
    .rx_data0      (rx_data[0]),
    .rx_clk0       (rx_clk[0]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_data1      (rx_data[1]),
    .rx_clk1       (rx_clk[1]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_data2      (rx_data[2]),
    .rx_clk2       (rx_clk[2]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_data3      (rx_data[3]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n3     (rx_rst_n[3]),
    .tx_data0      (tx_data[0]),
    .tx_valid0     (tx_valid[0]),
    .tx_ready0     (tx_ready[0]),
    .tx_data1      (tx_data[1]),
    .tx_valid1     (tx_valid[1]),
    .tx_ready1     (tx_ready[1]),
    .tx_data2      (tx_data[2]),
    .tx_valid2     (tx_valid[2]),
    .tx_ready2     (tx_ready[2]),
    .tx_data3      (tx_data[3]),
    .tx_valid3     (tx_valid[3]),
    .tx_ready3     (tx_ready[3]),
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hf),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  traffic          t;
  bit              configured = 1'b0;
  longint unsigned damage_state;

  // Transmit ready
  ready_mode_t     ready_mode = READY_PHY;
  int              ready_phase = 0;
  int              ready_burst = 0;
  int              ready_run = 0;
  longint unsigned ready_state;
  longint          offered_cycles = 0;
  longint          held_cycles = 0;

  // Byte errors planted into the next blocks that a lane's source builds
  damage_t         planted [4][$];
  int              built [4];

  // Deskew fill, kept by the checkers bound into rtmr_deskew
  bit              deskew_watch = 1'b0;
  int              deskew_peak = 0;
  int              deskew_buffers = 0;
  bit              flattened = 1'b0;

  // Clock gate duty, kept by the monitors bound into every ICG cell
  bit              duty_window = 1'b0;
  string           gate_name [$];
  longint          gate_open [$];
  longint          gate_edges [$];
  longint          window_words [4];
  longint          window_errored [4];
  int              window_first [4];

  // Clocks

  initial begin
    real edge_time;
    wait (configured);
    edge_time = 1.0;
    forever begin
      #(edge_time - $realtime);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      edge_time += t.core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = 1'b0;
      edge_time += t.core_period / 2.0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : line
    initial begin
      real edge_time;
      real period;
      logic [111:0] word;
      rx_clk[lane] = 1'b0;
      rx_rst_n[lane] = 1'b0;
      rx_data[lane] = {8{TRITS_IDLE}};
      tx_ready[lane] = 1'b0;
      built[lane] = 0;
      wait (configured);
      edge_time = t.rx_phase[lane];
      forever begin
        #(edge_time - $realtime);
        rx_clk[lane] = 1'b1;
        word = t.source_word(lane);
        if (t.sent[lane].size() > built[lane]) begin
          built[lane] = t.sent[lane].size();
          if (planted[lane].size() > 0) begin
            plant(lane, planted[lane].pop_front());
            word = t.source_words[lane][0];
          end
        end
        rx_data[lane] <= word;
        period = t.rx_period(lane, edge_time);
        #(0.5 * period);
        rx_clk[lane] = 1'b0;
        edge_time += period;
      end
    end
  end

  initial begin
    wait (configured);
    #(t.watchdog_ns);
    t.fail($sformatf("watchdog: the run did not finish within %0.0f ns", t.watchdog_ns));
  end

  // Transmit side and scoreboard

  // Set the next cycle's ready on every lane, numbering PHY words as the traffic's PHY model does
  function automatic void drive_ready(bit pulse);
    for (int k = 3; k > 0; k--) begin
      t.ready_history[0][k] = t.ready_history[0][k - 1];
      t.slot_history[0][k] = t.slot_history[0][k - 1];
    end
    t.ready_history[0][0] = pulse;
    t.slot_history[0][0] = t.base_slot[0];
    if (pulse)
      t.base_slot[0]++;
    for (int l = 0; l < 4; l++) begin
      t.ready_slot[l] = t.slot_history[0][0];
      t.ready_next[l] = pulse;
    end
  endfunction

  // Random ready, never high for more than two cycles in a row, as in the pattern. Longer runs can
  // outpace the gearbox after a stall and leave the PHY without a word.
  function automatic bit random_ready();
    if (ready_burst > 0) begin
      ready_burst--;
      ready_run = 0;
      return 1'b0;
    end
    if (line_model::random_below(ready_state, 100) < 1) begin
      ready_burst = 2 + line_model::random_below(ready_state, 14);
      ready_run = 0;
      return 1'b0;
    end
    if (ready_run == 2 || line_model::random_below(ready_state, 100) >= 60) begin
      ready_run = 0;
      return 1'b0;
    end
    ready_run++;
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin
    t.cycle++;
    if (t.monitor_on) begin
      for (int l = 0; l < 4; l++) begin
        t.watch_lane(l, tx_valid[l], tx_ready[l], tx_data[l], core_rst_n);
        if (tx_valid[l])
          offered_cycles++;
        if (tx_valid[l] && !tx_ready[l])
          held_cycles++;
        if (duty_window && tx_valid[l] && tx_ready[l])
          window_words[l]++;
      end
      if (scan_out != 16'h0000)
        t.fail($sformatf("scan_out is %h with scan_en low", scan_out));
    end
    case (ready_mode)
      READY_PATTERN: begin
        drive_ready(ready_phase != 2);
        ready_phase = ready_phase == 2 ? 0 : ready_phase + 1;
      end
      READY_RANDOM:
        drive_ready(random_ready());
      default:
        t.next_ready();
    endcase
    for (int l = 0; l < 4; l++)
      tx_ready[l] <= t.ready_next[l];
  end

  // Planted errors

  // Replace a clean block that the source has just built with a damaged copy. Word 0 is already
  // taken from the source, so the caller sends the new word 0 in its place.
  function automatic void plant(int lane, damage_t damage);
    block_t received;
    block_t expected;
    bit uncorrectable;
    bit crc_error;
    int corrected;
    int seq;
    seq = t.sent[lane].size() - 1;
    if (t.sent[lane][seq].plan != PLAN_CLEAN)
      t.fail($sformatf("%s cannot take planted errors", t.block_name(lane, seq)));
    received = t.sent[lane][seq].expected ^ damage.mask;

    // Encode the data symbols again
    for (int s = 1; s <= 94; s++)
      t.source_words[lane][s / 8][14 * (s % 8) +: 14] =
        line_model::symbol_to_trits({1'b0, line_model::block_symbol(received, s)});

    // Replace the scoreboard entry
    line_model::expected_output(received, expected, uncorrectable, crc_error, corrected);
    if (uncorrectable || crc_error)
      t.fail($sformatf("planted errors make %s uncorrectable or fail its CRC", t.block_name(lane, seq)));
    t.sent[lane][seq].plan = damage.plan;
    t.sent[lane][seq].expected = expected;
    t.sent[lane][seq].uncorrectable = uncorrectable;
    t.sent[lane][seq].crc_error = crc_error;
    t.sent[lane][seq].corrected = corrected;
    t.note($sformatf("%s carries %0d planted byte errors", t.block_name(lane, seq), corrected));
  endfunction

  function automatic logic [7:0] error_value();
    return 8'(1 + line_model::random_below(damage_state, 255));
  endfunction

  function automatic damage_t clean_entry();
    damage_t damage;
    damage.mask = '0;
    damage.plan = PLAN_CLEAN;
    return damage;
  endfunction

  // One error at a byte
  function automatic damage_t one_error(int position);
    damage_t damage;
    damage.mask = '0;
    damage.mask[8 * position +: 8] = error_value();
    damage.plan = PLAN_ONE_ERROR;
    return damage;
  endfunction

  // Two errors in every interleave, at distinct rows from first_row to 31
  function automatic damage_t full_damage(int first_row);
    damage_t damage;
    int rows [2];
    damage.mask = '0;
    for (int j = 0; j < 4; j++) begin
      rows[0] = first_row + line_model::random_below(damage_state, 32 - first_row);
      do
        rows[1] = first_row + line_model::random_below(damage_state, 32 - first_row);
      while (rows[1] == rows[0]);
      for (int n = 0; n < 2; n++)
        damage.mask[8 * (4 * rows[n] + j) +: 8] = error_value();
    end
    damage.plan = PLAN_CORRECTABLE;
    return damage;
  endfunction

  // AXI manager, driving and sampling at the falling edge of axi_clk

  task automatic axi_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    bit address_done;
    bit data_done;
    logic [1:0] response;
    @(negedge axi_clk);
    if (write) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    address_done = 0;
    data_done = !write;
    waited = 0;
    while (!address_done || !data_done) begin
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready))
        address_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1;
      @(negedge axi_clk);
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (data_done)
        s_axi_wvalid = 1'b0;
      if (++waited > AXI_TIMEOUT)
        t.fail($sformatf("AXI access to %h was never accepted", address));
    end
    waited = 0;
    while (write ? !s_axi_bvalid : !s_axi_rvalid) begin
      @(negedge axi_clk);
      if (++waited > AXI_TIMEOUT)
        t.fail($sformatf("AXI access to %h got no response", address));
    end
    response = write ? s_axi_bresp : s_axi_rresp;
    read_data = write ? 32'h0 : s_axi_rdata;
    if (response != OKAY)
      t.fail($sformatf("AXI %s of %h answered %b", write ? string'("write") : string'("read"), address, response));
    @(negedge axi_clk);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    axi_access(0, address, 32'h0, value);
    if (address == REG_EVENTS)
      value = t.take_events(value);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected)
      t.fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  // Counters and error log

  function automatic string counter_name(int lane, int counter);
    case (counter)
      0:       return $sformatf("CORR_SYM%0d", lane);
      1:       return $sformatf("CORR_BLK%0d", lane);
      2:       return $sformatf("UNCORR_BLK%0d", lane);
      default: return $sformatf("CRC_ERR%0d", lane);
    endcase
  endfunction

  task automatic check_counters();
    logic [31:0] value;
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 4; k++) begin
        read_register(REG_COUNTERS + 12'(16 * l + 4 * k), value);
        if (longint'(value) < t.counter_min[l][k] || longint'(value) > t.counter_max[l][k])
          t.fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(l, k), value,
                           t.counter_min[l][k], t.counter_max[l][k]));
      end
      t.note($sformatf("lane %0d counters: %0d symbols, %0d corrected, %0d uncorrectable, %0d CRC errors",
                       l, t.counter_min[l][0], t.counter_min[l][1], t.counter_min[l][2], t.counter_min[l][3]));
    end
  endtask

  task automatic drain_log(output int count);
    logic [31:0] entry;
    count = 0;
    forever begin
      read_register(REG_LOG_POP, entry);
      if (!entry[31]) begin
        if (entry != 0)
          t.fail($sformatf("empty log read as %h", entry));
        break;
      end
      t.check_log_entry(entry);
      count++;
      if (count > 40)
        t.fail("the error log never reads empty");
    end
  endtask

  // Clock gate duty

  // Take the gate's name below dut, from either build
  function automatic int enroll_gate(string path);
    string name;
    name = "";
    for (int n = 0; n < path.len(); n++)
      if (path[n] != "\\" && path[n] != " ")
        name = $sformatf("%s%c", name, path[n]);
    for (int n = 0; n + 4 <= name.len(); n++)
      if (name.substr(n, n + 3) == "dut.") begin
        name = name.substr(n + 4, name.len() - 1);
        break;
      end
    if (name.len() > 10 && name.substr(name.len() - 10, name.len() - 1) == ".gate_duty")
      name = name.substr(0, name.len() - 11);
    gate_name.push_back(name);
    gate_open.push_back(0);
    gate_edges.push_back(0);
    return gate_name.size() - 1;
  endfunction

  function automatic bit contains(string text, string part);
    for (int n = 0; n + part.len() <= text.len(); n++)
      if (text.substr(n, n + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic int lane_of(string name);
    for (int l = 0; l < 4; l++)
      if (contains(name, $sformatf("gen_lane[%0d].", l)))
        return l;
    return -1;
  endfunction

  function automatic int gate_class(string name);
    for (int c = 0; c < GATE_CLASSES; c++)
      if (contains(name, gate_table(c).pattern))
        return c;
    return -1;
  endfunction

  // Start counting, with the counts that the window is checked against
  function automatic void open_window();
    for (int g = 0; g < gate_name.size(); g++) begin
      gate_open[g] = 0;
      gate_edges[g] = 0;
    end
    for (int l = 0; l < 4; l++) begin
      window_words[l] = 0;
      window_first[l] = t.next_seq[l];
    end
    duty_window = 1;
  endfunction

  // Stop counting, and count the blocks with errors that left or were lost meanwhile
  function automatic void close_window();
    duty_window = 0;
    for (int l = 0; l < 4; l++) begin
      window_errored[l] = 0;
      for (int s = window_first[l]; s < t.next_seq[l]; s++)
        if (t.sent[l][s].uncorrectable || t.sent[l][s].corrected > 0)
          window_errored[l]++;
    end
  endfunction

  // Compare every gate with what its enable allows
  function automatic void check_gates(bit banded, bit clean);
    int    found [GATE_CLASSES];
    real   least [GATE_CLASSES];
    real   most [GATE_CLASSES];
    int    c;
    int    l;
    real   duty;
    string name;

    if (gate_name.size() == 0) begin
      t.fail("no clock gate monitor is bound");
      return;
    end
    for (c = 0; c < GATE_CLASSES; c++) begin
      found[c] = 0;
      least[c] = 100.0;
      most[c] = 0.0;
    end

    for (int g = 0; g < gate_name.size(); g++) begin
      name = gate_name[g];
      c = gate_class(name);
      l = lane_of(name);
      if (c < 0) begin
        t.fail($sformatf("clock gate %s is not in the gate table", name));
        continue;
      end
      found[c]++;
      if (gate_edges[g] == 0) begin
        t.fail($sformatf("clock gate %s saw no clock edge", name));
        continue;
      end
      duty = 100.0 * real'(gate_open[g]) / real'(gate_edges[g]);
      if (duty < least[c])
        least[c] = duty;
      if (duty > most[c])
        most[c] = duty;

      // Duty band of the line-rate pipeline
      if (banded && duty > gate_table(c).limit)
        t.fail($sformatf("clock gate %s open in %0.1f%% of cycles, limit %0d%%", name, duty, gate_table(c).limit));

      // Gates of blocks with errors
      if (gate_table(c).per_block > 0) begin
        if (clean && gate_open[g] != 0)
          t.fail($sformatf("clock gate %s opened in %0d cycles of clean traffic", name, gate_open[g]));
        if (gate_open[g] > gate_table(c).per_block * (window_errored[l] + 1))
          t.fail($sformatf("clock gate %s opened in %0d cycles for %0d blocks with errors, at most %0d each",
                           name, gate_open[g], window_errored[l], gate_table(c).per_block));
      end

      // One trit encode load for each transmitted word
      if (gate_table(c).pattern == "encode_gate" && (gate_open[g] > window_words[l] + PORT_WORDS
                                               || gate_open[g] + PORT_WORDS < window_words[l]))
        t.fail($sformatf("clock gate %s opened in %0d cycles for %0d transmitted words", name, gate_open[g],
                         window_words[l]));
    end

    for (c = 0; c < GATE_CLASSES; c++) begin
      if (found[c] != gate_table(c).gates)
        t.fail($sformatf("%0d clock gates of %s found, expected %0d", found[c], gate_table(c).label, gate_table(c).gates));
      else
        t.note($sformatf("%-24s %3d gates, open %5.1f%% to %5.1f%%", gate_table(c).label, found[c], least[c], most[c]));
    end
    t.note($sformatf("%0d clock gates checked, %0d, %0d, %0d and %0d blocks with errors on lanes 0 to 3",
                     gate_name.size(), window_errored[0], window_errored[1], window_errored[2], window_errored[3]));
  endfunction

  // Sequencing

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic start_traffic();
    wait_cycles(20);
    #3.1 axi_rst_n = 1'b1;
    #1.7 core_rst_n = 1'b1;
    for (int l = 0; l < 4; l++) begin
      #(0.9 + 0.4 * l);
      rx_rst_n[l] = 1'b1;
    end
    wait_cycles(40);
    t.monitor_on = 1;
    t.regroup_sources(0, $realtime);
    for (int l = 0; l < 4; l++)
      t.new_segment(l, 0);
    t.note("traffic started in 2+2");
  endtask

  // Wait until every lane has sent some blocks since its group aligned
  task automatic wait_aligned(int blocks, int limit_cycles);
    bit done;
    for (int n = 0; n < limit_cycles; n += 16) begin
      done = 1;
      for (int l = 0; l < 4; l++)
        if (t.resync[l] || t.delivered_blocks[l] < blocks)
          done = 0;
      if (done) begin
        deskew_watch = 1;
        open_window();
        t.note("every group aligned");
        return;
      end
      wait_cycles(16);
    end
    t.fail($sformatf("the groups did not align within %0d core cycles", limit_cycles));
  endtask

  // Run until every lane has sent a number of blocks more, popping the log as it fills
  task automatic run_blocks(int blocks);
    int target [4];
    int count;
    bit done;
    for (int l = 0; l < 4; l++)
      target[l] = t.delivered_blocks[l] + blocks;
    do begin
      wait_cycles(200);
      drain_log(count);
      done = 1;
      for (int l = 0; l < 4; l++)
        if (t.delivered_blocks[l] < target[l])
          done = 0;
    end while (!done);
  endtask

  task automatic drain_traffic(int limit_cycles);
    bit done;
    t.stop_sources();
    for (int n = 0; n < limit_cycles; n += 32) begin
      done = 1;
      for (int l = 0; l < 4; l++)
        if (t.next_seq[l] < t.sent[l].size() || t.source_word_index[l] < 12)
          done = 0;
      if (done)
        break;
      wait_cycles(32);
    end
    for (int l = 0; l < 4; l++)
      if (t.next_seq[l] < t.sent[l].size())
        t.fail($sformatf("%s and %0d later blocks were never sent on", t.block_name(l, t.next_seq[l]),
                         t.sent[l].size() - t.next_seq[l] - 1));
    t.note($sformatf("drained: %0d, %0d, %0d and %0d blocks sent on lanes 0 to 3", t.delivered_blocks[0],
                     t.delivered_blocks[1], t.delivered_blocks[2], t.delivered_blocks[3]));
  endtask

  task automatic final_checks(int least_blocks);
    logic [31:0] value;
    int count;
    drain_traffic(6000);
    close_window();
    check_gates(t.test_name == "pipeline" || t.test_name == "clean", t.test_name == "clean");

    // Count the blocks, then compare counters, log and status
    for (int l = 0; l < 4; l++)
      if (t.delivered_blocks[l] < least_blocks)
        t.fail($sformatf("lane %0d sent %0d blocks, expected at least %0d", l, t.delivered_blocks[l], least_blocks));
    check_counters();
    drain_log(count);
    t.check_log_complete();
    expect_register(REG_LOG_STATUS, 32'h0, "LOG_STATUS");
    expect_register(REG_EVENTS, 32'h0, "EVENTS");
    expect_register(REG_STATUS, 32'h3f, "STATUS");
    t.note($sformatf("%0d log entries checked", t.entries_popped));

    // A build that Yosys has flattened holds no rtmr_deskew, so nothing is bound there
    if (deskew_buffers == 4)
      t.note($sformatf("deskew buffers held at most %0d complete blocks, limit %0d", deskew_peak, DESKEW_LIMIT));
    else if (flattened)
      t.note("deskew fill not watched in the flattened design");
    else
      t.fail($sformatf("%0d deskew fill checkers bound, expected 4", deskew_buffers));
  endtask

  task automatic line_rate_damage();
    t.damage_scale[0] = 150;
    t.damage_scale[1] = 40;
    t.damage_scale[3] = 70;
    t.plan_weight[PLAN_CORRECTABLE] = 12;
    t.plan_weight[PLAN_LATE] = 12;
    t.plan_weight[PLAN_UNCORRECTABLE] = 6;
    t.plan_weight[PLAN_CRC] = 2;
    t.plan_weight[PLAN_TRITS] = 4;
    t.plan_weight[PLAN_FILLER] = 3;
  endtask

  // Bring 13 blocks and two idle words, the densest line the source may send, in 208 core cycles
  task automatic full_rate();
    for (int l = 0; l < 4; l++) begin
      t.rx_base_period[l] = 208.0 * t.core_period / 158.0;
      t.rx_ppm[l] = 0.0;
    end
    t.tx_word_period[0] = 0.0;
    t.tx_word_period[1] = 0.0;
    t.lane_skew[1] = 6.0;
    t.lane_skew[3] = 14.0;
    t.source_run_max = 13;
    t.source_idle_words = 2;
  endtask

  // Runs

  // Line-rate workload with mixed damage
  // Corrected words leave the corrector while later blocks are written, and block align and the
  // gearbox take and give words at different rates, so every side idles in its own cycles.
  task automatic run_pipeline();
    t.rx_ppm[0] = 300.0;
    t.rx_ppm[1] = 325.0;
    t.rx_ppm[2] = -300.0;
    t.rx_ppm[3] = -320.0;
    for (int l = 2; l < 4; l++) begin
      t.rx_spread_ppm[l] = 5000.0;
      t.rx_spread_period[l] = 6000.0;
    end
    t.source_short_runs = 15;
    t.idle_error_percent = 4;
    line_rate_damage();
    t.watchdog_ns = 8000.0;
    configured = 1;

    start_traffic();
    wait_aligned(4, 3000);
    run_blocks(100);
    final_checks(100);
  endtask

  // Ready high, high, low, then random
  task automatic run_backpressure();
    longint offered;
    longint held;
    t.plan_weight[PLAN_CORRECTABLE] = 15;
    t.plan_weight[PLAN_LATE] = 10;
    t.plan_weight[PLAN_UNCORRECTABLE] = 4;
    t.tx_word_period[0] = 0.0;
    t.tx_word_period[1] = 0.0;
    t.watchdog_ns = 8000.0;
    configured = 1;

    // Align with ready held high, so that only the patterns below hold words
    start_traffic();
    wait_aligned(4, 3000);

    // Hold a word in every third cycle
    ready_mode = READY_PATTERN;
    offered = offered_cycles;
    held = held_cycles;
    t.note("ready high, high, low on every lane");
    run_blocks(40);
    t.note($sformatf("%0d of %0d offered words held for a cycle", held_cycles - held, offered_cycles - offered));
    if (3 * (held_cycles - held) + 12 < offered_cycles - offered)
      t.fail("words were not held in every third cycle");

    // Hold words at random
    ready_mode = READY_RANDOM;
    offered = offered_cycles;
    held = held_cycles;
    t.note("random ready on every lane");
    run_blocks(40);
    t.note($sformatf("%0d of %0d offered words held for a cycle", held_cycles - held, offered_cycles - offered));
    if (held_cycles == held)
      t.fail("no word was held under random ready");
    final_checks(80);
  endtask

  // Block 0 with an error at byte 40 (interleave 0), block 1 clean, block 2 with one error in
  // interleave 1 only. The second triplet starts five blocks after the first, on the other bank.
  task automatic run_banks(bit full);
    if (full)
      full_rate();
    t.damage_enable = 0;
    t.watchdog_ns = 6000.0;
    configured = 1;

    start_traffic();
    wait_aligned(4, 3000);

    // Plant both triplets on lane 1
    for (int pass = 0; pass < 2; pass++) begin
      planted[1].push_back(one_error(40));
      planted[1].push_back(clean_entry());
      planted[1].push_back(one_error(4 * (3 + line_model::random_below(damage_state, 29)) + 1));
      if (pass == 0) begin
        planted[1].push_back(clean_entry());
        planted[1].push_back(clean_entry());
      end
    end
    t.note($sformatf("two triplets planted on lane 1 at %s rate", full ? string'("full") : string'("line")));

    // Wait until the source has built them, then let them through
    while (planted[1].size() > 0)
      wait_cycles(16);
    run_blocks(4);
    final_checks(14);
  endtask

  // Errored blocks followed by 3, 2 and more clean blocks
  task automatic run_mask(bit full);
    if (full)
      full_rate();
    t.damage_enable = 0;
    t.watchdog_ns = 6000.0;
    configured = 1;

    start_traffic();
    wait_aligned(4, 3000);

    // Plant the sequence on lane 2, the last errored block with its errors in words 12 to 15
    planted[2].push_back(full_damage(0));
    repeat (3)
      planted[2].push_back(clean_entry());
    planted[2].push_back(full_damage(0));
    repeat (2)
      planted[2].push_back(clean_entry());
    planted[2].push_back(full_damage(24));
    t.note($sformatf("three errored blocks planted on lane 2 at %s rate", full ? string'("full") : string'("line")));

    // Wait until the source has built them, then let them through
    while (planted[2].size() > 0)
      wait_cycles(16);
    run_blocks(5);
    final_checks(16);
  endtask

  // Clean blocks at the line rate, which must leave the error gates shut
  task automatic run_clean();
    t.damage_enable = 0;
    t.watchdog_ns = 6000.0;
    configured = 1;

    start_traffic();
    wait_aligned(4, 3000);
    run_blocks(40);
    final_checks(40);
  endtask

  // Clear each counter, count blocks on its lane with no access in between, then read it
  // The write's counter select stays registered until the next access, so the counts
  // between the clear and that access are the ones at risk.
  task automatic run_clear();
    logic [11:0] address;
    logic [31:0] value;
    int last;
    int count;
    t.damage_enable = 0;
    t.watchdog_ns = 12000.0;
    configured = 1;

    start_traffic();
    wait_aligned(4, 3000);

    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 4; k++) begin
        address = REG_COUNTERS + 12'(16 * l + 4 * k);

        // Clear the counter on clean traffic
        axi_access(1, address, 32'h0, value);
        t.counter_min[l][k] = 0;
        t.counter_max[l][k] = 0;

        // Send blocks of each kind until the counter has two events, and wait until they have left
        // A planned block can count less than its plan, as a miscorrected uncorrectable block does.
        for (int round = 0; round < 4 && t.counter_min[l][k] < 2; round++) begin
          t.forced_plan[l].push_back(PLAN_UNCORRECTABLE);
          t.forced_plan[l].push_back(PLAN_BAD_CRC);
          t.forced_plan[l].push_back(PLAN_TWO_ERRORS);
          last = t.sent[l].size() + t.forced_plan[l].size();
          while (t.next_seq[l] < last)
            wait_cycles(16);
          wait_cycles(20);
        end

        // Read the counter, then empty the log
        read_register(address, value);
        if (t.counter_min[l][k] < 2 || t.counter_min[l][k] != t.counter_max[l][k])
          t.fail($sformatf("%s counted %0d to %0d events after its clear, expected an exact count of 2 or more",
                           counter_name(l, k), t.counter_min[l][k], t.counter_max[l][k]));
        else if (longint'(value) != t.counter_min[l][k])
          t.fail($sformatf("%s reads %0d after its clear, expected %0d", counter_name(l, k), value,
                           t.counter_min[l][k]));
        else
          t.note($sformatf("%s counted %0d events after its clear", counter_name(l, k), value));
        drain_log(count);
      end
    end
    final_checks(100);
  endtask

  // Main sequence

  initial begin
    string name;
    string rate;
    longint unsigned seed;
    real period;
    if (!$value$plusargs("test=%s", name))
      name = "pipeline";
    if (!$value$plusargs("rate=%s", rate))
      rate = "line";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.941176;
    seed = line_model::mix64(seed);
    for (int n = 0; n < name.len(); n++)
      seed = line_model::mix64(seed ^ longint'(name[n]));
    for (int n = 0; n < rate.len(); n++)
      seed = line_model::mix64(seed ^ longint'(rate[n]));
    line_model::init();
    t = new(name, seed, period);
    damage_state = seed ^ 64'hda3a6e;
    ready_state = seed ^ 64'h4ead1;
    t.note($sformatf("core_clk period %0.6f ns", t.core_period));
    if (rate != "line" && rate != "full")
      t.fail($sformatf("unknown rate %s", rate));
    case (name)
      "pipeline":     run_pipeline();
      "backpressure": run_backpressure();
      "banks":        run_banks(rate == "full");
      "mask":         run_mask(rate == "full");
      "clean":        run_clean();
      "clear":        run_clear();
      default:        t.fail($sformatf("unknown test %s", name));
    endcase
    if (!t.failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
