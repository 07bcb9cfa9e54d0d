// AXI slave bench around core and AXI resets

module rtmr_axi_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rtmr_tb_model::*;
  import rtmr_tb_traffic::*;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_LANE_MAP   = 12'h004;
  localparam logic [11:0] REG_LOG_POP    = 12'h200;
  localparam logic [11:0] REG_LOG_STATUS = 12'h204;
  localparam logic [31:0] ID_VALUE       = 32'h52544d52;
  localparam logic [1:0]  OKAY           = 2'b00;
  localparam logic [1:0]  SLVERR         = 2'b10;
  localparam int          AXI_TIMEOUT    = 200;

  // Core reset length, and the offsets of the offered access from the core cycle of the fall
  localparam int          CORE_RESET_CYCLES = 14;
  localparam int          FIRST_OFFER       = -6;
  localparam int          LAST_OFFER        = CORE_RESET_CYCLES + 5;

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

  traffic      t;
  bit          configured = 1'b0;

  // Reset windows, in edges since the port moved
  int          core_fall_edges = -1;
  int          core_rise_edges = -1;
  int          axi_fall_edges = -1;
  int          axi_rise_edges = -1;

  // Transfers and responses at the port, seen on rising edges of axi_clk
  string       trial = "";
  bit          watching = 1'b0;
  longint      fall_cycle = 0;
  longint      rise_cycle = 0;
  longint      address_cycle = -1;
  longint      data_cycle = -1;
  int          responses = 0;
  logic [1:0]  response_code;
  logic [31:0] response_data;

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
      rx_clk[lane] = 1'b0;
      rx_rst_n[lane] = 1'b0;
      rx_data[lane] = {8{TRITS_IDLE}};
      tx_ready[lane] = 1'b0;
      wait (configured);
      edge_time = t.rx_phase[lane];
      forever begin
        #(edge_time - $realtime);
        rx_clk[lane] = 1'b1;
        rx_data[lane] <= t.source_word(lane);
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

  // Port monitor

  function automatic string ready_name();
    if (s_axi_arready)
      return "s_axi_arready";
    return s_axi_awready ? "s_axi_awready" : "s_axi_wready";
  endfunction

  // Check the reset windows of the interface. A core reset must hold the readies low from its fourth
  // core edge until the core domain has left reset, four edges after the port rises. An AXI reset must
  // leave the slave idle, with no ready or response, from its fourth axi_clk edge on.
  function automatic void watch_resets();
    if (core_fall_edges >= 0)
      core_fall_edges++;
    if (core_rise_edges >= 0)
      core_rise_edges++;
    if (axi_clk && axi_fall_edges >= 0)
      axi_fall_edges++;
    if (axi_clk && axi_rise_edges >= 0)
      axi_rise_edges++;
    if (core_fall_edges > 4 && (core_rise_edges < 0 || core_rise_edges <= 4)
        && (s_axi_awready || s_axi_wready || s_axi_arready))
      t.fail($sformatf("%s is high after core edge N+%0d of a core reset (%s)", ready_name(), core_fall_edges - 1, trial));
    if (axi_fall_edges > 4 && (axi_rise_edges < 0 || axi_rise_edges <= 4)
        && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      t.fail($sformatf("the AXI slave is not idle %0d axi_clk cycles into an AXI reset (%s)", axi_fall_edges - 1, trial));
  endfunction

  function automatic void watch_port();
    if (!watching)
      return;
    if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)) begin
      if (address_cycle >= 0)
        t.fail($sformatf("a second address transfer in one access (%s)", trial));
      address_cycle = t.cycle;
    end
    if (s_axi_wvalid && s_axi_wready)
      data_cycle = t.cycle;
    if (s_axi_bvalid || s_axi_rvalid) begin
      responses++;
      response_code = s_axi_bvalid ? s_axi_bresp : s_axi_rresp;
      response_data = s_axi_rdata;
    end
  endfunction

  always @(posedge core_clk) begin
    t.cycle++;
    if (t.monitor_on)
      for (int l = 0; l < 4; l++)
        t.watch_lane(l, tx_valid[l], tx_ready[l], tx_data[l], 1'b1);
    if (configured) begin
      watch_resets();
      if (axi_clk)
        watch_port();
    end
    t.next_ready();
    for (int l = 0; l < 4; l++)
      tx_ready[l] <= t.ready_next[l];
  end

  // AXI manager, driving and sampling at the falling edge of axi_clk

  task automatic axi_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic [1:0] response);
    int waited;
    bit address_done;
    bit data_done;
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
    @(negedge axi_clk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic [1:0] response;
    axi_access(1, address, data, unused, response);
    if (response != OKAY)
      t.fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_access(0, address, 32'h0, data, response);
    if (response != OKAY)
      t.fail($sformatf("read of %h answered %b", address, response));
  endtask

  // Sequencing

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic release_resets();
    wait_cycles(20);
    #3.1 axi_rst_n = 1'b1;
    #1.7 core_rst_n = 1'b1;
    for (int l = 0; l < 4; l++) begin
      #(0.9 + 0.4 * l);
      rx_rst_n[l] = 1'b1;
    end
    wait_cycles(40);
  endtask

  function automatic void clear_port_record();
    address_cycle = -1;
    data_cycle = -1;
    responses = 0;
  endfunction

  // Core reset trial
  // The core reset falls just after core edge N, on an axi_clk edge or between two, and stays low for
  // 14 core cycles. The manager offers a read of ID or a write of 1 to LANE_MAP after core edge N+offset
  // and holds it until it is taken.
  task automatic core_reset_trial(bit write, bit between, int offset, inout int early, inout int late);
    int fall_at;
    int rise_at;
    int offer_at;
    int taken;
    int limit;
    bit offered;
    logic [31:0] value;

    trial = $sformatf("%s offered after core edge N%s%0d, fall after %s", write ? string'("write of LANE_MAP") : string'("read of ID"),
                      offset < 0 ? string'("") : string'("+"), offset,
                      between ? string'("a core edge between axi_clk edges") : string'("an axi_clk edge"));
    @(posedge axi_clk);
    fall_at = 10 + int'(between);
    rise_at = fall_at + CORE_RESET_CYCLES;
    offer_at = fall_at + offset;
    limit = rise_at + 80;
    offered = 0;
    clear_port_record();
    watching = 1;

    // Step one core cycle at a time, 0.1 ns after each edge
    for (int c = 0; c < limit; c++) begin
      #0.1;
      if (address_cycle >= 0) begin
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (data_cycle >= 0)
        s_axi_wvalid = 1'b0;
      if (c == offer_at) begin
        if (write) begin
          s_axi_awaddr = REG_LANE_MAP;
          s_axi_wdata = 32'h1;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
        end else begin
          s_axi_araddr = REG_ID;
          s_axi_arvalid = 1'b1;
        end
        offered = 1;
      end
      if (c == fall_at) begin
        core_rst_n = 1'b0;
        fall_cycle = t.cycle;
        core_fall_edges = 0;
        core_rise_edges = -1;
      end
      if (c == rise_at) begin
        core_rst_n = 1'b1;
        rise_cycle = t.cycle;
        core_rise_edges = 0;
      end
      if (c > rise_at + 4 && offered && address_cycle >= 0 && (!write || data_cycle >= 0) && responses > 0)
        break;
      @(posedge core_clk);
    end
    wait_cycles(4);
    watching = 0;
    core_fall_edges = -1;
    core_rise_edges = -1;

    // One transfer, one response
    if (address_cycle < 0 || (write && data_cycle < 0))
      t.fail($sformatf("the access was never taken (%s)", trial));
    if (write && data_cycle != address_cycle)
      t.fail($sformatf("write address taken at core cycle %0d and data at %0d (%s)", address_cycle, data_cycle, trial));
    if (responses != 1)
      t.fail($sformatf("%0d responses to one access (%s)", responses, trial));
    taken = int'(address_cycle - fall_cycle);
    if (taken > 4 && taken <= int'(rise_cycle - fall_cycle) + 4)
      t.fail($sformatf("access taken at core edge N+%0d, inside the core reset (%s)", taken, trial));

    // Taken before the reset, answered either way and undone by it, or after it and answered in full
    if (taken <= 4) begin
      early++;
      if (!write && !(response_code == OKAY && response_data == ID_VALUE) && !(response_code == SLVERR && response_data == 0))
        t.fail($sformatf("read taken at core edge N+%0d answered %b with %h (%s)", taken, response_code, response_data, trial));
      if (write && response_code != OKAY && response_code != SLVERR)
        t.fail($sformatf("write taken at core edge N+%0d answered %b (%s)", taken, response_code, trial));
    end else begin
      late++;
      if (response_code != OKAY || (!write && response_data != ID_VALUE))
        t.fail($sformatf("access taken at core edge N+%0d after the core reset answered %b with %h (%s)", taken,
                         response_code, response_data, trial));
    end
    if (write) begin
      read_register(REG_LANE_MAP, value);
      if (value != (taken <= 4 ? 32'h0 : 32'h1))
        t.fail($sformatf("LANE_MAP reads %h after a write taken at core edge N+%0d (%s)", value, taken, trial));
      if (value != 0)
        write_register(REG_LANE_MAP, 32'h0);
    end
    trial = "";
  endtask

  // AXI reset trial
  // The manager offers an access for one or two rising edges of axi_clk, which the slave has not yet
  // taken, and then drops its valids as the AXI reset falls, after that edge or half a cycle later.
  task automatic axi_reset_trial(bit write, int edges, bit late_fall, logic [31:0] data, output int stray);
    trial = $sformatf("%s offered for %0d axi_clk edge%s, reset %s", write ? $sformatf("write of %0d to LANE_MAP", data)
                      : string'("read of LOG_POP"), edges, edges > 1 ? string'("s") : string'(""),
                      late_fall ? string'("half a cycle later") : string'("after the last"));
    @(negedge axi_clk);
    clear_port_record();
    watching = 1;
    if (write) begin
      s_axi_awaddr = REG_LANE_MAP;
      s_axi_wdata = data;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = REG_LOG_POP;
      s_axi_arvalid = 1'b1;
    end
    repeat (edges)
      @(posedge axi_clk);
    if (late_fall)
      @(negedge axi_clk);

    // Reset, with the valids dropped
    #0.2;
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    axi_fall_edges = 0;
    axi_rise_edges = -1;
    repeat (8)
      @(posedge axi_clk);
    #0.3;
    axi_rst_n = 1'b1;
    axi_rise_edges = 0;
    watching = 0;
    if (address_cycle >= 0 || data_cycle >= 0)
      t.fail($sformatf("the access was taken at the port before the reset (%s)", trial));
    stray = responses;
  endtask

  // Runs

  task automatic run_core_reset(bit write);
    int early;
    int late;
    t.watchdog_ns = 40000.0;
    configured = 1;
    release_resets();
    t.note("resets released, no traffic");

    for (int between = 0; between < 2; between++) begin
      early = 0;
      late = 0;
      for (int offset = FIRST_OFFER; offset <= LAST_OFFER; offset++)
        core_reset_trial(write, between[0], offset, early, late);
      if (!t.failed)
        t.note($sformatf("%s, fall after %s: %0d offsets, %0d taken before the core reset, %0d after it",
                         write ? string'("write of LANE_MAP") : string'("read of ID"),
                         between ? string'("a core edge between axi_clk edges") : string'("an axi_clk edge"),
                         LAST_OFFER - FIRST_OFFER + 1, early, late));
    end
  endtask

  function automatic int due_entries();
    int count;
    count = 0;
    for (int l = 0; l < 4; l++)
      for (int s = 0; s < t.sent[l].size(); s++)
        if (t.log_kind(l, s) != 0)
          count++;
    return count;
  endfunction

  task automatic run_axi_reset(bit write);
    logic [31:0] value;
    int entries;
    int stray;
    bit done;
    t.damage_enable = 0;
    t.watchdog_ns = 20000.0;
    configured = 1;
    release_resets();
    t.monitor_on = 1;
    t.regroup_sources(0, $realtime);
    for (int l = 0; l < 4; l++)
      t.new_segment(l, 0);
    t.note("traffic started in 2+2");

    // Wait until every lane has sent blocks since its group aligned
    done = 0;
    for (int n = 0; n < 3000 && !done; n += 16) begin
      wait_cycles(16);
      done = 1;
      for (int l = 0; l < 4; l++)
        if (t.resync[l] || t.delivered_blocks[l] < 4)
          done = 0;
    end
    if (!done)
      t.fail("the groups did not align within 3000 core cycles");

    // Fill the log with three entries, then stop the sources
    // A planned block can log nothing, as a miscorrected one does, so each is built and counted in turn.
    for (int n = 0; due_entries() < 3; n++) begin
      if (n > 12)
        t.fail("no three blocks for the error log in 12 planned ones");
      t.forced_plan[n % 4].push_back(n % 2 == 0 ? PLAN_UNCORRECTABLE : PLAN_BAD_CRC);
      while (t.forced_plan[n % 4].size() > 0)
        wait_cycles(16);
    end
    t.stop_sources();
    done = 0;
    for (int n = 0; n < 6000 && !done; n += 32) begin
      wait_cycles(32);
      done = 1;
      for (int l = 0; l < 4; l++)
        if (t.source_g[l] < t.source_limit[l] || t.source_word_index[l] < 12 || t.next_seq[l] < t.sent[l].size())
          done = 0;
    end
    if (!done)
      t.fail("the blocks sent were not all delivered within 6000 core cycles");
    read_register(REG_LOG_STATUS, value);
    if (value != 32'h3)
      t.fail($sformatf("LOG_STATUS reads %h with three entries due", value));
    if (!t.failed)
      t.note("error log holds 3 entries, sources stopped");

    // Offer an access that the reset cuts before it takes place
    for (int edges = 1; edges <= 2; edges++)
      for (int late_fall = 0; late_fall < 2; late_fall++) begin
        axi_reset_trial(write, edges, late_fall[0], 32'(1 + late_fall), stray);

        // A read of LOG_POP must pop nothing, a write of LANE_MAP must store nothing
        if (write) begin
          read_register(REG_LANE_MAP, value);
          if (value != 32'h0)
            t.fail($sformatf("LANE_MAP reads %h after an AXI reset, 00000000 before (%s)", value, trial));
        end else begin
          read_register(REG_LOG_STATUS, value);
          if (value != 32'h3)
            t.fail($sformatf("LOG_STATUS reads %h after an AXI reset, 00000003 before (%s)", value, trial));
        end
        if (stray > 0)
          t.fail($sformatf("%0d responses to an access that never took place (%s)", stray, trial));
        if (!t.failed)
          t.note($sformatf("%s: %s", trial, write ? string'("LANE_MAP still 0") : string'("LOG_STATUS still 3")));
      end
    trial = "";

    // Pop the three entries
    entries = 0;
    forever begin
      read_register(REG_LOG_POP, value);
      if (!value[31])
        break;
      t.check_log_entry(value);
      entries++;
      if (entries > 3)
        t.fail("the error log holds more than three entries");
    end
    if (entries != 3)
      t.fail($sformatf("%0d log entries popped, expected 3", entries));
    read_register(REG_LOG_STATUS, value);
    if (value != 32'h0)
      t.fail($sformatf("LOG_STATUS reads %h after the log was emptied", value));
    if (!t.failed)
      t.note("3 log entries popped and checked");
  endtask

  // Main sequence

  initial begin
    string name;
    string access;
    longint unsigned seed;
    real period;
    if (!$value$plusargs("test=%s", name))
      name = "core_reset";
    if (!$value$plusargs("access=%s", access))
      access = "read";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.941176;
    seed = line_model::mix64(seed);
    for (int n = 0; n < name.len(); n++)
      seed = line_model::mix64(seed ^ longint'(name[n]));
    for (int n = 0; n < access.len(); n++)
      seed = line_model::mix64(seed ^ longint'(access[n]));
    line_model::init();
    t = new(name, seed, period);
    t.note($sformatf("core_clk period %0.6f ns", t.core_period));
    if (access != "read" && access != "write")
      t.fail($sformatf("unknown access %s", access));
    case (name)
      "core_reset": run_core_reset(access == "write");
      "axi_reset":  run_axi_reset(access == "write");
      default:      t.fail($sformatf("unknown test %s", name));
    endcase
    if (!t.failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
