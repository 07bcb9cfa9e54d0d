// Catboat-RTMR top-level testbench

module rtmr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rtmr_tb_model::*;
  import rtmr_tb_traffic::*;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_LANE_MAP   = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_EVENTS     = 12'h00c;
  localparam logic [11:0] REG_COUNTERS   = 12'h100;
  localparam logic [11:0] REG_LOG_POP    = 12'h200;
  localparam logic [11:0] REG_LOG_STATUS = 12'h204;
  localparam logic [31:0] ID_VALUE       = 32'h52544d52;
  localparam logic [1:0]  OKAY           = 2'b00;
  localparam logic [1:0]  SLVERR         = 2'b10;
  localparam int          AXI_TIMEOUT    = 200;
  localparam int          RACE_START     = 16;
  localparam int          CUE_BLOCK      = 7;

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
  logic [3:0]   s_axi_wstrb = 4'hf;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = 12'h000;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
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
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  traffic      t;
  bit          configured = 1'b0;
  logic [63:0] case_words [0:CASE_COUNT * 33 - 1];
  logic [15:0] trit_file [0:2050];

  // Reset observation, in clock edges since the port moved
  int          core_fall_edges = -1;
  int          core_rise_edges = -1;
  int          axi_fall_edges = -1;
  int          axi_rise_edges = -1;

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

  // Data changes after the rising edge, as from a flip-flop, and is captured on the falling edge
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
        period = t.rx_period(lane, edge_time) + t.rx_slip[lane];
        t.rx_slip[lane] = 0.0;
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

  // Transmit ports and reset windows

  // Within a reset, tx_valid must be low after 4 synchronizer edges and one register edge, and the
  // AXI readys once the core domain is in reset, after the 4 synchronizer edges, until the domain has
  // left reset, so that no access is taken while the registers are in reset.
  function automatic void watch_resets();
    if (core_fall_edges >= 0)
      core_fall_edges++;
    if (core_rise_edges >= 0)
      core_rise_edges++;
    if (axi_clk && axi_fall_edges >= 0)
      axi_fall_edges++;
    if (axi_clk && axi_rise_edges >= 0)
      axi_rise_edges++;
    if (core_fall_edges > 5 && (!core_rst_n || core_rise_edges <= 4))
      for (int l = 0; l < 4; l++)
        if (tx_valid[l])
          t.fail($sformatf("tx_valid%0d is high %0d core cycles into a core reset", l, core_fall_edges - 1));
    if (core_fall_edges > 4 && (!core_rst_n || core_rise_edges <= 4)
        && (s_axi_awready || s_axi_wready || s_axi_arready))
      t.fail($sformatf("AXI ready is high %0d core cycles into a core reset", core_fall_edges - 1));
    if (axi_fall_edges > 4 && (!axi_rst_n || axi_rise_edges <= 4)
        && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      t.fail($sformatf("the AXI slave is not idle %0d axi_clk cycles into an AXI reset", axi_fall_edges - 1));
  endfunction

  always @(posedge core_clk) begin
    t.cycle++;
    if (t.monitor_on) begin
      for (int l = 0; l < 4; l++)
        t.watch_lane(l, tx_valid[l], tx_ready[l], tx_data[l],
                     core_rst_n && (core_rise_edges < 0 || core_rise_edges > 4));
      watch_resets();
      if (!scan_en && scan_out != 16'h0000)
        t.fail($sformatf("scan_out is %h with scan_en low", scan_out));
    end
    t.next_ready();
    for (int l = 0; l < 4; l++)
      tx_ready[l] <= t.ready_next[l];
  end

  // AXI manager, driving and sampling at the falling edge of axi_clk. One process does every
  // plain access, so that each call in the sequences below compiles to a few lines.

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } axi_request_t;

  axi_request_t axi_queue [$];
  int           axi_issued = 0;
  int           axi_completed = 0;
  real          axi_offer_time = 0.0;
  logic [31:0]  axi_read_data;
  logic [1:0]   axi_response;

  initial begin
    axi_request_t request;
    int waited;
    bit address_done;
    bit data_done;
    forever begin
      wait (axi_queue.size() > 0);
      request = axi_queue.pop_front();
      @(negedge axi_clk);

      // Address and data
      if (request.write) begin
        s_axi_awaddr = request.address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = request.data;
        s_axi_wstrb = request.strobe;
        s_axi_wvalid = 1'b1;
      end else begin
        s_axi_araddr = request.address;
        s_axi_arvalid = 1'b1;
      end
      axi_offer_time = $realtime;
      address_done = 0;
      data_done = !request.write;
      waited = 0;
      while (!address_done || !data_done) begin
        if (s_axi_awvalid && s_axi_awready)
          address_done = 1;
        if (s_axi_arvalid && s_axi_arready)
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
          t.fail($sformatf("AXI %s of %h was never accepted", request.write ? string'("write") : string'("read"),
                           request.address));
      end

      // Response
      waited = 0;
      while (request.write ? !(s_axi_bvalid && s_axi_bready) : !(s_axi_rvalid && s_axi_rready)) begin
        @(negedge axi_clk);
        if (++waited > AXI_TIMEOUT)
          t.fail($sformatf("AXI %s of %h got no response", request.write ? string'("write") : string'("read"),
                           request.address));
      end
      axi_response = request.write ? s_axi_bresp : s_axi_rresp;
      axi_read_data = request.write ? 32'h0 : s_axi_rdata;
      @(negedge axi_clk);
      axi_completed++;
    end
  end

  task automatic axi_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output logic [1:0] response);
    int ticket;
    axi_queue.push_back('{write, address, data, strobe});
    ticket = ++axi_issued;
    wait (axi_completed >= ticket);
    read_data = axi_read_data;
    response = axi_response;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hf);
    logic [31:0] unused;
    axi_access(1, address, data, strobe, unused, response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_access(0, address, 32'h0, 4'hf, data, response);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response != OKAY)
      t.fail($sformatf("write of %h to %h answered %b", data, address, response));
    if (address[11:2] == REG_EVENTS[11:2])
      t.clear_events(data);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY)
      t.fail($sformatf("read of %h answered %b", address, response));

    // Check the group realigned bits of EVENTS here, so that callers compare bits 11:0 alone
    if (address[11:2] == REG_EVENTS[11:2])
      data = t.take_events(data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected)
      t.fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  // Offer a read before the slave is ready, and take it in the first ready cycle
  task automatic read_first(input logic [11:0] address, output logic [31:0] data, output int waited);
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (!s_axi_arready) begin
      @(negedge axi_clk);
      if (++waited > AXI_TIMEOUT)
        t.fail($sformatf("read of %h after a reset was never accepted", address));
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid)
      @(negedge axi_clk);
    if (s_axi_rresp != OKAY)
      t.fail($sformatf("first read of %h after a reset answered %b", address, s_axi_rresp));
    data = s_axi_rdata;
    @(negedge axi_clk);
  endtask

  // Counters and error log

  function automatic logic [11:0] counter_address(int lane, int counter);
    return REG_COUNTERS + 12'(16 * lane + 4 * counter);
  endfunction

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
        read_register(counter_address(l, k), value);
        if (longint'(value) < t.counter_min[l][k] || longint'(value) > t.counter_max[l][k])
          t.fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(l, k), value,
                           t.counter_min[l][k], t.counter_max[l][k]));
      end
      t.note($sformatf("lane %0d counters: %0d symbols, %0d corrected, %0d uncorrectable, %0d CRC errors",
                       l, t.counter_min[l][0], t.counter_min[l][1], t.counter_min[l][2], t.counter_min[l][3]));
    end
  endtask

  // Pop until the log reads empty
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

  // Sequencing

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait until every lane has sent blocks past its last realignment
  task automatic wait_aligned(int blocks, int limit_cycles, string what);
    int start [4];
    bit done;
    for (int l = 0; l < 4; l++)
      start[l] = t.delivered_blocks[l];
    for (int n = 0; n < limit_cycles; n += 16) begin
      done = 1;
      for (int l = 0; l < 4; l++)
        if (t.resync[l] || t.delivered_blocks[l] < start[l] + blocks)
          done = 0;
      if (done)
        return;
      wait_cycles(16);
    end
    for (int l = 0; l < 4; l++)
      if (t.resync[l] || t.delivered_blocks[l] < start[l] + blocks)
        t.fail($sformatf("%s: lane %0d %s within %0d core cycles", what, l,
                         t.resync[l] ? string'("did not realign") : string'("stopped sending blocks"), limit_cycles));
  endtask

  // Wait until the source has sent the whole of the next ALIGN block of a lane
  task automatic wait_align_sent(int lane);
    int seq;
    seq = t.sent[lane].size();
    while (t.sent[lane].size() <= seq || !t.sent[lane][t.sent[lane].size() - 1].align)
      wait_cycles(4);
    seq = t.sent[lane].size() - 1;
    while (t.sent[lane][seq].last_time == 0.0)
      wait_cycles(1);
  endtask

  // Wait until the next block that a lane's source builds is a few blocks before an ALIGN block
  task automatic wait_before_align(int lane, int blocks);
    while (t.source_g[lane] % 64 != 64 - blocks)
      wait_cycles(4);
  endtask

  // Run until lane 0 has sent a number of blocks more, popping the log as it fills
  task automatic run_blocks(int blocks, bit pop_log);
    int target;
    int count;
    target = t.sent[0].size() + blocks;
    while (t.sent[0].size() < target) begin
      wait_cycles(200);
      t.account_excess(200.0 * t.core_period);
      if (pop_log)
        drain_log(count);
    end
  endtask

  // Stop damage and wait until every damaged block has been sent on
  task automatic quiet_damage();
    int last [4];
    t.damage_enable = 0;
    for (int l = 0; l < 4; l++)
      last[l] = t.sent[l].size();
    for (int n = 0; n < 20000; n += 32) begin
      if (t.next_seq[0] >= last[0] && t.next_seq[1] >= last[1] && t.next_seq[2] >= last[2] && t.next_seq[3] >= last[3])
        return;
      wait_cycles(32);
    end
    t.fail("damaged blocks were not sent on");
  endtask

  // Bring the block up and start the line traffic in 2+2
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

  task automatic final_checks();
    logic [31:0] value;
    int count;
    drain_traffic(6000);
    check_counters();
    drain_log(count);
    t.check_log_complete();
    expect_register(REG_LOG_STATUS, 32'h0, "LOG_STATUS");
    expect_register(REG_EVENTS, 32'h0, "EVENTS");
    read_register(REG_STATUS, value);
    if (value != 32'h3f)
      t.fail($sformatf("STATUS reads %h at the end, expected every lane locked and both groups aligned", value));
    t.note($sformatf("%0d log entries checked", t.entries_popped));
  endtask

  // Write the lane map away from ALIGN blocks and start the new streams
  task automatic change_map(int map, string what);
    real written;
    while (t.source_g[0] % 64 < 8 || t.source_g[0] % 64 > 40 || t.source_g[3] % 64 < 8 || t.source_g[3] % 64 > 40)
      wait_cycles(16);
    write_register(REG_LANE_MAP, map);
    written = $realtime;
    for (int l = 0; l < 4; l++)
      t.start_resync(l, 1, 1, written);
    t.regroup_sources(map, written);
    t.note($sformatf("lane map written: %s", what));
  endtask

  // Runs

  task automatic run_workload();
    int measured;
    t.rx_ppm[0] = 300.0;
    t.rx_ppm[1] = 325.0;
    t.rx_ppm[2] = -300.0;
    t.rx_ppm[3] = -320.0;
    for (int l = 2; l < 4; l++) begin
      t.rx_spread_ppm[l] = 5000.0;
      t.rx_spread_period[l] = 12000.0;
    end
    t.source_short_runs = 15;
    t.idle_error_percent = 4;
    t.mixed_damage();
    t.watchdog_ns = 25000.0;
    configured = 1;

    start_traffic();
    wait_aligned(4, 3000, "start");
    t.note("every group aligned");
    run_blocks(480, 1);

    // Stall the PHY of lanes 0 and 1 for 54 words, two blocks before an ALIGN block. Their deskew
    // buffers then hold six or seven blocks as the ALIGN block arrives, so it goes into one of the
    // last slots. The backlog drains only by idle deletion, so this comes just before the end of
    // the run.
    wait_before_align(0, 2);
    measured = t.block_cycles[0].size() - 1;
    for (int l = 0; l < 2; l++) begin
      t.stall_from[l] = t.base_slot[0] + 2;
      t.stall_to[l] = t.base_slot[0] + 56;
    end
    t.note("PHY of lanes 0 and 1 stalled for 54 words");
    run_blocks(20, 1);
    final_checks();
    t.print_figure("line_block_cycles", 0, 14, measured, 0);
  endtask

  task automatic run_fullrate();
    // Bring 13 blocks and two idle words, the densest line the source may send, in 208 core cycles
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
    t.plan_weight[PLAN_CORRECTABLE] = 8;
    t.plan_weight[PLAN_LATE] = 20;
    t.plan_weight[PLAN_UNCORRECTABLE] = 6;
    t.plan_weight[PLAN_CRC] = 1;
    t.plan_weight[PLAN_CASE] = 6;
    t.watchdog_ns = 15000.0;
    configured = 1;

    start_traffic();
    wait_aligned(4, 2000, "start");
    t.note("every group aligned at full rate");
    run_blocks(560, 1);
    final_checks();
    t.print_figure("lane_block_cycles", 0, 14, t.block_cycles[0].size() - 1, 1);
  endtask

  task automatic run_ppm(bit fast);
    if (fast) begin
      t.rx_ppm[0] = 5600.0;
      t.rx_ppm[1] = 5610.0;
      t.rx_ppm[2] = 300.0;
      t.rx_ppm[3] = 290.0;
      // Use a slow down-spread profile with its deepest point in the middle of the run, so that
      // 50 us of simulation is enough to overflow eight blocks without idle deletion
      t.tx_ppm[1] = -300.0;
      t.tx_spread_ppm[1] = 5000.0;
      t.tx_spread_period[1] = 160000.0;
      t.tx_spread_start[1] = 0.35;
    end else begin
      t.rx_ppm[0] = -5600.0;
      t.rx_ppm[1] = -5590.0;
      t.rx_ppm[2] = -300.0;
      t.rx_ppm[3] = -310.0;
      for (int l = 2; l < 4; l++) begin
        t.rx_spread_ppm[l] = 5000.0;
        t.rx_spread_period[l] = 20000.0;
      end
      t.tx_ppm[1] = 300.0;
    end
    t.tx_group[2] = 1;
    t.tx_group[3] = 1;
    t.plan_weight[PLAN_CORRECTABLE] = 5;
    t.plan_weight[PLAN_UNCORRECTABLE] = 1;
    t.watchdog_ns = fast ? 70000.0 : 20000.0;
    configured = 1;

    start_traffic();
    wait_aligned(4, 3000, "start");
    t.note($sformatf("far end %s against the transmit side", fast ? string'("fast") : string'("slow")));
    run_blocks(fast ? 1900 : 450, 1);
    final_checks();

    // Eight blocks are 96 words
    for (int b = 0; b < 2; b++) begin
      t.note($sformatf("group %0d: without idle deletion the line would have brought %0.0f words more than sent",
                       b, t.excess_words[b]));
      if (fast && t.excess_words[b] <= 96.0)
        t.fail($sformatf("group %0d: the run is too short to overflow the deskew buffer without idle deletion", b));
    end
    for (int l = 0; l < 4; l++) begin
      t.note($sformatf("lane %0d held at most %0d blocks", l, t.most_in_flight[l]));
      if (t.most_in_flight[l] > 18)
        t.fail($sformatf("lane %0d held %0d blocks, more than its two buffers", l, t.most_in_flight[l]));
    end
  endtask

  // Register of a read sweep: ID, LANE_MAP, STATUS, EVENTS, 16 counters, LOG_POP, LOG_STATUS
  function automatic logic [11:0] sweep_address(int index);
    if (index < 4)
      return 12'(4 * index);
    if (index < 20)
      return REG_COUNTERS + 12'(4 * (index - 4));
    return index == 20 ? REG_LOG_POP : REG_LOG_STATUS;
  endfunction

  task automatic snapshot_registers(output logic [31:0] kept [22]);
    for (int n = 0; n < 22; n++)
      if (n != 20)
        read_register(sweep_address(n), kept[n]);
  endtask

  // Values that a reset must leave, or keep
  task automatic check_sweep(int first, logic [31:0] first_value, bit after_core_reset, logic [31:0] kept [22]);
    logic [31:0] value;
    for (int n = 0; n < 22; n++) begin
      if (n == first)
        value = first_value;
      else if (n == 20)
        continue;
      else
        read_register(sweep_address(n), value);
      case (n)
        0:
          if (value != ID_VALUE)
            t.fail($sformatf("ID reads %h after a reset", value));
        2:
          if (value[31:6] != 0)
            t.fail($sformatf("STATUS reads %h after a reset", value));
        20: begin
          if (value != 0 && after_core_reset)
            t.fail($sformatf("LOG_POP reads %h after a core reset", value));
          if (value[31])
            t.check_log_entry(value);
        end
        default: begin
          if (after_core_reset && value != 0)
            t.fail($sformatf("register %h reads %h after a core reset", sweep_address(n), value));
          if (!after_core_reset && n != 3 && n != 21 && value != kept[n])
            t.fail($sformatf("register %h reads %h after an AXI reset, %h before", sweep_address(n), value, kept[n]));
        end
      endcase
    end
  endtask

  // A read of ID is offered a number of core cycles before the core reset falls. It is accepted and
  // answered before the reset, or accepted and cut by it, or held off until the slave is ready again.
  task automatic core_reset(int first, int lead, inout int cut);
    logic [31:0] value;
    logic [31:0] kept [22];
    int waited;

    // Offer a read, then reset
    @(negedge axi_clk);
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1'b1;
    wait_cycles(lead);
    #0.2 core_rst_n = 1'b0;
    core_fall_edges = 0;
    core_rise_edges = -1;
    t.core_reset_started($realtime);
    fork
      begin
        wait_cycles(30);
        #0.3 core_rst_n = 1'b1;
        core_rise_edges = 0;
      end
    join_none
    while (!s_axi_arready)
      @(negedge axi_clk);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (!s_axi_rvalid) begin
      @(negedge axi_clk);
      if (++waited > 40)
        t.fail("a read accepted around a core reset got no response");
    end
    if (!(s_axi_rresp == OKAY && s_axi_rdata == ID_VALUE) && !(s_axi_rresp == SLVERR && s_axi_rdata == 0))
      t.fail($sformatf("a read accepted around a core reset answered %b with %h", s_axi_rresp, s_axi_rdata));
    if (s_axi_rresp == SLVERR)
      cut++;
    t.note($sformatf("read of ID offered %0d core cycles before the core reset answered %s", lead,
                     s_axi_rresp == OKAY ? string'("OKAY") : string'("SLVERR")));
    @(negedge axi_clk);

    // Offer the next read in the first cycle after the reset
    wait (core_rise_edges >= 0);
    read_first(sweep_address(first), value, waited);
    t.note($sformatf("first read after the core reset (%h) taken %0d axi_clk cycles after release",
                     sweep_address(first), waited));
    check_sweep(first, value, 1, kept);
    core_fall_edges = -1;
  endtask

  task automatic axi_reset(int first);
    logic [31:0] value;
    logic [31:0] kept [22];
    int waited;
    snapshot_registers(kept);

    // Hold back a response, then reset. The write of 0 to EVENTS changes nothing.
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    @(negedge axi_clk);
    if (first % 2 == 0) begin
      s_axi_araddr = REG_ID;
      s_axi_arvalid = 1'b1;
      while (!s_axi_arready)
        @(negedge axi_clk);
    end else begin
      s_axi_awaddr = REG_EVENTS;
      s_axi_wdata = 32'h0;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      while (!(s_axi_awready && s_axi_wready))
        @(negedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (1 + first % 4)
      @(negedge axi_clk);
    #0.4 axi_rst_n = 1'b0;
    axi_fall_edges = 0;
    axi_rise_edges = -1;
    repeat (8)
      @(negedge axi_clk);
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;

    // Any response from now on belongs to the new read
    @(negedge axi_clk);
    s_axi_araddr = sweep_address(first);
    s_axi_arvalid = 1'b1;
    repeat (3)
      @(negedge axi_clk);
    #0.3 axi_rst_n = 1'b1;
    axi_rise_edges = 0;
    read_first(sweep_address(first), value, waited);
    check_sweep(first, value, 0, kept);
    axi_fall_edges = -1;
  endtask

  task automatic rx_reset(int lane, int first);
    logic [31:0] value;
    logic [31:0] previous;
    int waited;
    read_register(sweep_address(first), previous);
    for (int l = 0; l < 4; l++)
      if (traffic::same_group(0, lane, l))
        t.start_resync(l, l == lane, 1, $realtime);
    rx_rst_n[lane] = 1'b0;
    #30.0;
    read_register(REG_STATUS, value);
    if (value[lane] || value[4 + lane / 2])
      t.fail($sformatf("STATUS reads %h with lane %0d in receive reset", value, lane));
    #0.7 rx_rst_n[lane] = 1'b1;
    read_first(sweep_address(first), value, waited);
    if (value != previous)
      t.fail($sformatf("register %h reads %h after a receive reset, %h before", sweep_address(first), value, previous));
    read_register(REG_EVENTS, value);
    if (value != (32'h100 << lane))
      t.fail($sformatf("EVENTS reads %h after a receive reset of lane %0d", value, lane));
    write_register(REG_EVENTS, value);
    expect_register(REG_EVENTS, 32'h0, "EVENTS after clearing");
  endtask

  task automatic run_resets();
    int count;
    int cut;
    t.watchdog_ns = 45000.0;
    configured = 1;

    start_traffic();
    wait_aligned(4, 3000, "start");
    for (int l = 0; l < 4; l++)
      t.forced_plan[l].push_back(l % 2 == 0 ? PLAN_UNCORRECTABLE : PLAN_TWO_ERRORS);
    t.forced_plan[2].push_back(PLAN_CRC);
    run_blocks(12, 0);
    quiet_damage();

    // Reset each receive domain in turn
    for (int l = 0; l < 4; l++) begin
      wait_before_align(l, 3 + 2 * l);
      t.note($sformatf("receive reset of lane %0d", l));
      rx_reset(l, 3 * l + 1);
      wait_aligned(3, 5000, $sformatf("after the receive reset of lane %0d", l));
    end

    // Reset each receive domain for a single clock cycle
    for (int l = 0; l < 4; l++) begin
      wait_before_align(l, 4 + l);
      for (int other = 0; other < 4; other++)
        if (traffic::same_group(0, l, other))
          t.start_resync(other, other == l, 1, $realtime);
      rx_rst_n[l] = 1'b0;
      #2.6 rx_rst_n[l] = 1'b1;
      t.note($sformatf("short receive reset of lane %0d", l));
      wait_aligned(3, 5000, $sformatf("after the short receive reset of lane %0d", l));
      expect_register(REG_EVENTS, 32'h100 << l, "EVENTS after a short receive reset");
      write_register(REG_EVENTS, 32'h100 << l);
    end

    // Reset every receive domain for one cycle 16 times in a row. The spacing grows by one line
    // word each time, so that the restart meets every position of the old read pointer.
    wait_before_align(0, 62);
    for (int n = 0; n < 16; n++) begin
      for (int l = 0; l < 4; l++) begin
        t.start_resync(l, 1, 1, $realtime);
        rx_rst_n[l] = 1'b0;
      end
      #2.6;
      for (int l = 0; l < 4; l++)
        rx_rst_n[l] = 1'b1;
      #(2.1875 * real'(20 + n));
    end
    t.note("16 short receive resets in a row on every lane");
    wait_aligned(3, 5000, "after the short receive resets");
    expect_register(REG_EVENTS, 32'hf00, "EVENTS after repeated short receive resets");
    write_register(REG_EVENTS, 32'hf00);

    // Reset the AXI domain once for each register
    for (int n = 0; n < 22; n++)
      axi_reset(n);
    t.note("22 AXI resets done, registers kept");
    wait_aligned(3, 3000, "after the AXI resets");

    // Reset the core domain four times
    cut = 0;
    for (int n = 0; n < 4; n++) begin
      wait_before_align(0, 6 + n);
      t.note($sformatf("core reset %0d", n));
      core_reset(n == 0 ? 0 : n == 1 ? 21 : n == 2 ? 19 : 20, 2 * n, cut);
      wait_aligned(3, 5000, "after a core reset");
    end
    t.note($sformatf("%0d of 4 reads around a core reset answered SLVERR", cut));
    drain_log(count);
    final_checks();
  endtask

  task automatic run_lanemap();
    logic [31:0] value;
    logic [1:0] response;
    t.lane_skew[1] = 25.0;
    t.lane_skew[2] = 10.0;
    t.lane_skew[3] = 45.0;
    t.plan_weight[PLAN_CORRECTABLE] = 10;
    t.watchdog_ns = 45000.0;
    configured = 1;

    start_traffic();
    wait_aligned(4, 3000, "start");

    // Regroup in mid-traffic
    change_map(1, "3+1");
    wait_aligned(8, 6000, "after 3+1");
    expect_register(REG_LANE_MAP, 32'h1, "LANE_MAP");
    change_map(2, "1+3");
    wait_aligned(8, 6000, "after 1+3");
    change_map(0, "2+2");
    wait_aligned(8, 6000, "after 2+2");
    read_register(REG_EVENTS, value);
    if (value[7:0] != 0 || value[11:8] != 4'hf)
      t.fail($sformatf("EVENTS reads %h after lane map writes", value));
    write_register(REG_EVENTS, 32'hfff);

    // Write 3, which is refused and changes nothing
    axi_write(REG_LANE_MAP, 32'h3, response);
    if (response != SLVERR)
      t.fail($sformatf("write of 3 to LANE_MAP answered %b", response));
    expect_register(REG_LANE_MAP, 32'h0, "LANE_MAP after a write of 3");
    run_blocks(20, 0);
    expect_register(REG_EVENTS, 32'h0, "EVENTS after a write of 3");

    // Rewrite the map while an ALIGN block of the late lane is in flight
    for (int n = 0; n < 4; n++) begin
      wait_align_sent(1);
      wait_cycles(8 * n);
      write_register(REG_LANE_MAP, 32'h0);
      for (int l = 0; l < 4; l++)
        t.start_resync(l, 1, 1, $realtime);
      t.note($sformatf("lane map rewritten %0d core cycles after an ALIGN block on lane 1", 8 * n));
      wait_aligned(4, 8000, "after a rewrite of the lane map");
    end

    // Rewrite the map at each of eight block positions before an ALIGN block, so that the ALIGN
    // blocks that realign the groups land in every slot of the deskew buffers
    for (int n = 0; n < 8; n++) begin
      wait_before_align(0, 4 + n);
      write_register(REG_LANE_MAP, 32'h0);
      for (int l = 0; l < 4; l++)
        t.start_resync(l, 1, 1, $realtime);
      wait_aligned(2, 8000, "after a rewrite of the lane map");
    end
    t.note("lane map rewritten at eight block positions before an ALIGN block");

    // Write twice in quick succession, then run 1+3 with lane 3 about five blocks ahead of lanes 1
    // and 2, near the most skew that eight deskew slots can take
    t.lane_skew[1] = 130.0;
    t.lane_skew[2] = 130.0;
    t.lane_skew[3] = 0.0;
    write_register(REG_LANE_MAP, 32'h1);
    write_register(REG_LANE_MAP, 32'h2);
    for (int l = 0; l < 4; l++)
      t.start_resync(l, 1, 1, $realtime);
    t.regroup_sources(2, $realtime);
    t.note("lane map written twice in a row, 3+1 then 1+3");
    wait_aligned(8, 6000, "after two quick writes");
    t.note($sformatf("blocks held by lanes 1 to 3: %0d, %0d, %0d", t.sent[1].size() - t.next_seq[1],
                     t.sent[2].size() - t.next_seq[2], t.sent[3].size() - t.next_seq[3]));
    expect_register(REG_LANE_MAP, 32'h2, "LANE_MAP");
    read_register(REG_EVENTS, value);
    write_register(REG_EVENTS, value);
    final_checks();
  endtask

  task automatic run_txskew();
    logic [31:0] value;
    t.tx_delay[1] = 1;
    t.tx_delay[3] = 1;
    t.phy_start_slot[2] = 1000;
    t.phy_start_slot[3] = 1000;
    t.tx_jitter_percent = 30;
    t.watchdog_ns = 20000.0;
    configured = 1;

    start_traffic();
    t.start_resync(2, 0, 0, $realtime);
    t.start_resync(3, 0, 0, $realtime);
    t.note("PHY of lanes 2 and 3 starts 1,000 words late, lanes 1 and 3 a cycle behind");
    wait_aligned(4, 8000, "start");
    run_blocks(150, 0);

    // Stall the PHY of one group for 300 words, until its deskew buffers overflow, while the other
    // group carries on. Lanes 2 and 3 go first.
    for (int first = 2; first >= 0; first -= 2) begin
      for (int l = first; l < first + 2; l++) begin
        t.stall_from[l] = t.base_slot[0] + 4;
        t.stall_to[l] = t.base_slot[0] + 304;
      end
      while (t.base_slot[0] < t.stall_to[first] + 2)
        wait_cycles(8);
      t.start_resync(first, 0, 1, $realtime);
      t.start_resync(first + 1, 0, 1, $realtime);
      t.note($sformatf("PHY of lanes %0d and %0d stalled for 300 words", first, first + 1));
      wait_aligned(4, 8000, "after a PHY stall");
      read_register(REG_EVENTS, value);
      if (value[4 + first +: 2] == 2'b00 || (value & ~(32'h030 << first)) != 0)
        t.fail($sformatf("EVENTS reads %h after a PHY stall on lanes %0d and %0d", value, first, first + 1));
      write_register(REG_EVENTS, value);
    end
    change_map(1, "3+1");
    wait_aligned(8, 6000, "after 3+1");
    run_blocks(60, 0);
    read_register(REG_EVENTS, value);
    write_register(REG_EVENTS, value);
    final_checks();
  endtask

  // Clear CORR_SYM2 near the increment of a block with two corrections
  task automatic clear_race(int delay, output logic [31:0] symbols, output logic [31:0] blocks);
    int seq;
    t.forced_plan[2].push_back(PLAN_ONE_ERROR);
    repeat (3)
      t.forced_plan[2].push_back(PLAN_CLEAN);
    t.forced_plan[2].push_back(PLAN_TWO_ERRORS);
    seq = t.sent[2].size() + 4;
    while (t.sent[2].size() <= seq || t.sent[2][seq].last_time == 0.0)
      wait_cycles(1);
    wait_cycles(delay);
    write_register(counter_address(2, 0), 32'h0);
    while (t.next_seq[2] <= seq)
      wait_cycles(8);
    wait_cycles(40);
    read_register(counter_address(2, 0), symbols);
    read_register(counter_address(2, 1), blocks);
  endtask

  // Count 34 blocks of one kind on each of three lanes, so that every counter in turn carries into
  // bits 4 and 5 while the counters one address bit away stay at 0
  task automatic count_carries();
    logic [31:0] value;
    int last [4];
    int count;
    for (int phase = 0; phase < 4; phase++) begin
      repeat (34) begin
        t.forced_plan[phase].push_back(PLAN_UNCORRECTABLE);
        t.forced_plan[(phase + 1) % 4].push_back(PLAN_BAD_CRC);
        t.forced_plan[(phase + 2) % 4].push_back(PLAN_TWO_ERRORS);
      end
      for (int l = 0; l < 4; l++)
        last[l] = t.sent[l].size() + t.forced_plan[l].size();

      // Pop the log while the blocks pass
      while (t.next_seq[0] < last[0] || t.next_seq[1] < last[1] || t.next_seq[2] < last[2]
             || t.next_seq[3] < last[3]) begin
        read_register(REG_LOG_POP, value);
        if (value[31])
          t.check_log_entry(value);
      end
      wait_cycles(60);
      drain_log(count);
      expect_register(REG_LOG_STATUS, 32'h0, "LOG_STATUS after a counting phase");

      // Check and clear every counter
      check_counters();
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 4; k++) begin
          write_register(counter_address(l, k), 32'h0);
          t.counter_min[l][k] = 0;
          t.counter_max[l][k] = 0;
        end
      t.note($sformatf("counted 34 uncorrectable blocks on lane %0d, CRC errors on lane %0d, double corrections on lane %0d",
                       phase, (phase + 1) % 4, (phase + 2) % 4));
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] symbols;
    logic [31:0] blocks;
    logic [1:0] response;
    logic [11:0] unmapped [6];
    int count;
    int cleared;
    int kept;
    t.watchdog_ns = 25000.0;
    configured = 1;

    start_traffic();
    wait_aligned(4, 3000, "start");

    // Check the register decoding
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(12'h003, ID_VALUE, "ID at 0x003");
    unmapped = '{12'h010, 12'h0fc, 12'h140, 12'h1fc, 12'h208, 12'hffc};
    foreach (unmapped[n]) begin
      axi_read(unmapped[n], value, response);
      if (response != SLVERR || value != 0)
        t.fail($sformatf("read of unmapped %h answered %b with %h", unmapped[n], response, value));
      axi_write(unmapped[n], 32'hffffffff, response);
      if (response != SLVERR)
        t.fail($sformatf("write to unmapped %h answered %b", unmapped[n], response));
    end
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'h0);
    write_register(REG_LOG_POP, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, 32'h3f, "STATUS after a write");
    t.note("register decoding checked");

    // Clear a counter around its increments
    cleared = 0;
    kept = 0;
    for (int n = 0; n < 24; n++) begin
      clear_race(n * 4, symbols, blocks);
      if (symbols == 0)
        cleared++;
      else if (symbols == 2)
        kept++;
      else
        t.fail($sformatf("CORR_SYM2 reads %0d after a clear near an increment of 2", symbols));
      if (longint'(blocks) != t.counter_min[2][1] || t.counter_min[2][1] != t.counter_max[2][1])
        t.fail($sformatf("CORR_BLK2 reads %0d, expected %0d", blocks, t.counter_min[2][1]));
    end
    t.note($sformatf("counter clear sweep: increment kept %0d times, cleared %0d times", kept, cleared));
    if (kept == 0 || cleared == 0)
      t.fail("the clear sweep never crossed the increment");
    write_register(counter_address(2, 0), 32'h0);
    t.counter_min[2][0] = 0;
    t.counter_max[2][0] = 0;
    expect_register(counter_address(2, 0), 32'h0, "CORR_SYM2 after a clear");

    // Pop the log under heavy damage on every lane
    t.plan_weight[PLAN_UNCORRECTABLE] = 20;
    t.plan_weight[PLAN_CRC] = 15;
    t.plan_weight[PLAN_CORRECTABLE] = 10;
    t.damage_scale[0] = 60;
    t.damage_scale[2] = 140;
    t.damage_scale[3] = 30;
    t.damage_enable = 1;
    for (int n = 0; n < 300; n++) begin
      read_register(REG_LOG_POP, value);
      if (value[31])
        t.check_log_entry(value);
    end
    quiet_damage();
    drain_log(count);
    t.note($sformatf("%0d log entries popped under traffic", t.entries_popped));
    t.check_log_complete();

    // Overflow the log from lane 0 alone
    repeat (24)
      t.forced_plan[0].push_back(PLAN_UNCORRECTABLE);
    run_blocks(34, 0);
    expect_register(REG_LOG_STATUS, 32'h110, "LOG_STATUS when full");
    for (int n = 0; n < 16; n++) begin
      read_register(REG_LOG_POP, value);
      if (!value[31])
        t.fail($sformatf("the full log read empty after %0d pops", n));
      t.check_log_entry(value);
    end
    expect_register(REG_LOG_POP, 32'h0, "LOG_POP of the emptied log");
    t.log_next[0] = t.sent[0].size();
    expect_register(REG_LOG_STATUS, 32'h100, "LOG_STATUS after emptying");
    write_register(REG_LOG_STATUS, 32'h0);
    expect_register(REG_LOG_STATUS, 32'h100, "LOG_STATUS after a write of 0");
    axi_write(REG_LOG_STATUS, 32'h100, response, 4'h0);
    if (response != OKAY)
      t.fail("write to LOG_STATUS with no byte strobes failed");
    expect_register(REG_LOG_STATUS, 32'h0, "LOG_STATUS after clearing the overflow");

    // Clear every counter
    check_counters();
    for (int l = 0; l < 4; l++)
      for (int k = 0; k < 4; k++) begin
        write_register(counter_address(l, k), 32'hffffffff);
        expect_register(counter_address(l, k), 32'h0, $sformatf("%s after a write", counter_name(l, k)));
        t.counter_min[l][k] = 0;
        t.counter_max[l][k] = 0;
      end
    count_carries();

    // Clear lock-lost events one bit at a time
    write_register(REG_LANE_MAP, 32'h0);
    for (int l = 0; l < 4; l++)
      t.start_resync(l, 1, 1, $realtime);
    expect_register(REG_EVENTS, 32'hf00, "EVENTS after a lane map write");
    write_register(REG_EVENTS, 32'h100);
    expect_register(REG_EVENTS, 32'he00, "EVENTS after clearing bit 8");
    write_register(REG_EVENTS, 32'he00);
    expect_register(REG_EVENTS, 32'h0, "EVENTS after clearing");
    wait_aligned(4, 6000, "after the lane map write");
    final_checks();
  endtask

  task automatic run_lineerrors();
    logic [31:0] value;
    logic [3:0] corrupted;
    int count;
    int spliced;
    int lane;
    t.lane_skew[1] = 28.0;
    t.plan_weight[PLAN_TRITS] = 10;
    t.plan_weight[PLAN_FILLER] = 8;
    t.plan_weight[PLAN_LATE] = 10;
    t.plan_weight[PLAN_CORRECTABLE] = 5;
    t.idle_error_percent = 20;
    t.watchdog_ns = 30000.0;
    configured = 1;

    start_traffic();
    wait_aligned(4, 3000, "start");

    // Corrupt one trit of a START symbol on each lane
    for (int n = 0; n < 6; n++) begin
      t.start_errors[n % 4] = 1;
      run_blocks(6, 0);
    end

    // Corrupt an ALIGN symbol on each lane, then three START symbols in a row on lane 3
    corrupted = 4'b0000;
    while (corrupted != 4'b1111) begin
      for (int l = 0; l < 4; l++) begin
        if (!corrupted[l] && t.source_g[l] % 64 == 0) begin
          t.start_errors[l] = l == 3 ? 3 : 1;
          corrupted[l] = 1;
        end
      end
      wait_cycles(4);
    end
    run_blocks(10, 0);
    t.note("START and ALIGN trit errors passed without loss");

    // Damage words 13 to 15, then send a clean or a differently damaged block
    for (int n = 0; n < 8; n++) begin
      t.forced_plan[n % 4].push_back(PLAN_LATE);
      t.forced_plan[n % 4].push_back(n % 2 == 0 ? PLAN_CLEAN : n % 4 == 1 ? PLAN_LATE : PLAN_CORRECTABLE);
    end
    run_blocks(10, 0);
    quiet_damage();
    t.idle_error_percent = 0;
    expect_register(REG_EVENTS, 32'h0, "EVENTS after trit errors");

    // Drop lock with four mismatches in a row
    wait_before_align(0, 12);
    t.start_errors[0] = 4;
    while (t.start_errors[0] > 0)
      wait_cycles(1);
    t.start_resync(0, 1, 1, t.mismatch_time[0]);
    t.start_resync(1, 0, 1, t.mismatch_time[0]);
    wait_aligned(4, 8000, "after four mismatches");
    read_register(REG_EVENTS, value);
    if (value != 32'h100)
      t.fail($sformatf("EVENTS reads %h after four mismatches on lane 0", value));
    write_register(REG_EVENTS, value);

    // Reset one receive domain just after its ALIGN block, while the other lane holds its own. The
    // held ALIGN block is dropped once all eight deskew slots fill behind it, with no deskew overflow.
    for (int n = 0; n < 5; n++) begin
      lane = n == 0 ? 1 : n == 1 ? 0 : n == 2 ? 3 : 2;

      // Stall the PHY of lanes 2 and 3 for 78 words
      // Lane 3's held ALIGN block then lands in slot 7, behind seven released blocks. A longer
      // stall overflows lane 2's deskew buffer before its reset.
      if (n >= 3) begin
        wait_before_align(2, 3);
        for (int l = 2; l < 4; l++) begin
          t.stall_from[l] = t.base_slot[0] + 2;
          t.stall_to[l] = t.base_slot[0] + 80;
        end
      end

      wait_align_sent(lane);
      wait_cycles(10 * (n % 2));
      for (int l = 0; l < 4; l++)
        if (traffic::same_group(0, lane, l))
          t.start_resync(l, l == lane, 1, $realtime);
      rx_rst_n[lane] = 1'b0;
      #12.0 rx_rst_n[lane] = 1'b1;

      // Slow lane 3's line for 400 ns, then win the words back
      // The released blocks must leave faster than blocks arrive, or the buffer fills and drops
      // the ALIGN block early. The eighth pending block then takes a slot below 7. The second
      // pass needs all eight slots again, so it finds a slot lost in the first. The fast stretch
      // runs 30 ns past the lost words, which puts the second pass in the phase of the first.
      if (n >= 3) begin
        #8.0 t.rx_base_period[3] = 3.0;
        #400.0 t.rx_base_period[3] = 1.6;
        #((400.0 / 2.1875 - 400.0 / 3.0) / (1.0 / 1.6 - 1.0 / 2.1875) + 30.0);
        t.rx_base_period[3] = 2.1875;
      end
      t.note($sformatf("receive reset of lane %0d just after its ALIGN block", lane));
      wait_aligned(4, 8000, "after a receive reset");
    end
    expect_register(REG_EVENTS, 32'hf00, "EVENTS after receive resets behind ALIGN blocks");
    write_register(REG_EVENTS, 32'hf00);

    // Overflow the receive FIFO of lane 2 with nine line clock edges 0.1 ns apart
    // The burst fills the FIFO before the read side has seen its first word, so its last words are
    // lost, and so are the two after it, because the write side compares against a read pointer two
    // write edges old. The next block's START is then sixth in the FIFO. Block align hunts from the
    // first overflow and reaches that START only after the last one, so it locks on a START sent
    // before the lost words. It then hands the FEC up to four blocks spliced across the gap before it
    // finds a boundary or drops lock. Each of them must count and log as uncorrectable and as nothing
    // else.
    drain_log(count);
    wait_before_align(2, 8);
    do
      @(posedge rx_clk[2]);
    while (t.source_word_index[2] != 10);
    t.burst_period[2] = 0.1;
    t.burst_edges[2] = 9;
    while (t.burst_edges[2] > 0)
      wait_cycles(1);
    t.start_resync(2, 1, 1, $realtime);
    t.start_resync(3, 0, 1, $realtime);
    t.note("lane 2 line clock burst of 9 edges 0.1 ns apart after word 10 of a block");
    wait_aligned(4, 8000, "after a receive FIFO overflow");
    expect_register(REG_EVENTS, 32'h404, "EVENTS after a receive FIFO overflow on lane 2");
    write_register(REG_EVENTS, 32'h404);

    // Count the spliced blocks
    t.log_stray[2] = 1;
    drain_log(count);
    t.log_stray[2] = 0;
    spliced = t.stray_entries[2].size();
    t.note($sformatf("%0d blocks spliced across the lost words", spliced));
    if (spliced == 0)
      t.fail("no block spliced across the lost words, so the burst no longer reaches the rule");
    if (spliced > 4)
      t.fail($sformatf("%0d blocks spliced across one receive FIFO overflow, at most 4 expected", spliced));
    for (int n = 1; n < spliced; n++)
      if (t.stray_entries[2][n] != ((t.stray_entries[2][n - 1] + 1) & 16'hffff))
        t.fail($sformatf("spliced blocks numbered %0d then %0d", t.stray_entries[2][n - 1], t.stray_entries[2][n]));
    t.counter_min[2][2] += spliced;
    t.counter_max[2][2] += spliced;
    check_counters();
    t.log_next[2] = t.sent[2].size();
    t.new_segment(2, -1);

    t.damage_enable = 1;
    run_blocks(40, 0);
    final_checks();
  endtask

  // Locked line clocks

  typedef struct {
    int offset;
    bit read_seen;
    bit write_kept;
  } race_t;

  // Queue three clean blocks and one of a plan, and return the index of the last
  function automatic int queue_race_block(int lane, plan_t plan);
    repeat (3)
      t.forced_plan[lane].push_back(PLAN_CLEAN);
    t.forced_plan[lane].push_back(plan);
    return t.sent[lane].size() + t.forced_plan[lane].size() - 1;
  endfunction

  // Offer an access some axi_clk cycles after the last word of a block
  task automatic access_after(int lane, int seq, int delay, bit write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] read_data, output int offset);
    logic [1:0] response;
    while (t.sent[lane].size() <= seq || t.sent[lane][seq].last_time == 0.0)
      @(negedge axi_clk);
    repeat (delay)
      @(negedge axi_clk);
    axi_access(write, address, data, 4'hf, read_data, response);
    if (response != OKAY)
      t.fail($sformatf("access to %h in a race answered %b", address, response));
    offset = int'($floor((axi_offer_time - t.sent[lane][seq].last_time) / t.core_period));
  endtask

  // Race a read or a write against the register event of one block
  task automatic race_trial(int kind, int delay, bit write, output int offset, output bit survived);
    logic [31:0] value;
    int seq;
    if (kind == 0) begin
      write_register(counter_address(2, 0), 32'h0);
      seq = queue_race_block(2, PLAN_TWO_ERRORS);
      access_after(2, seq, delay, write, counter_address(2, 0), 32'h0, value, offset);
    end else begin
      write_register(REG_LOG_STATUS, 32'h100);
      expect_register(REG_LOG_STATUS, 32'h10, "LOG_STATUS before an overflow race");
      seq = queue_race_block(0, PLAN_UNCORRECTABLE);
      access_after(0, seq, delay, write, REG_LOG_STATUS, 32'h100, value, offset);
    end
    while (t.next_seq[kind == 0 ? 2 : 0] <= seq)
      wait_cycles(8);
    wait_cycles(40);

    // Read what the event left
    if (kind == 0) begin
      if (write)
        read_register(counter_address(2, 0), value);
      if (value != 0 && value != 2)
        t.fail($sformatf("CORR_SYM2 reads %0d after a %s near an increment of 2", value,
                         write ? string'("clear") : string'("read")));
      survived = value == 2;
    end else begin
      if (write)
        read_register(REG_LOG_STATUS, value);
      if (value != 32'h10 && value != 32'h110)
        t.fail($sformatf("LOG_STATUS reads %h after a %s near an overflow", value,
                         write ? string'("clear") : string'("read")));
      survived = value[8];
    end
  endtask

  // Find the first delay at which a read sees the event, then read and write at the delays around it
  task automatic race_sweep(int kind, int start, inout race_t results [$]);
    int first;
    int offset;
    int write_offset;
    bit seen;
    bit kept;
    first = -1;
    for (int delay = start; delay < start + 12 && first < 0; delay++) begin
      race_trial(kind, delay, 0, offset, seen);
      if (seen)
        first = delay;
    end
    if (first <= start) begin
      t.fail($sformatf("race %0d: a read from delay %0d on %s the event", kind, start,
                       first < 0 ? string'("never sees") : string'("always sees")));
      return;
    end
    t.note($sformatf("race %0d: a read first sees the event at delay %0d", kind, first));
    for (int delay = first - 2; delay <= first + 1; delay++) begin
      race_trial(kind, delay, 0, offset, seen);
      race_trial(kind, delay, 1, write_offset, kept);
      if (write_offset != offset)
        t.fail($sformatf("race %0d: a read and a write at delay %0d were offered %0d and %0d core cycles after the line",
                         kind, delay, offset, write_offset));
      results.push_back('{offset, seen, kept});
    end
  endtask

  // A read sees only events of earlier cycles, and a write in the cycle of an event must leave it, so
  // at every offset the write keeps the event exactly when the read misses it.
  task automatic check_race(race_t results [$], string what);
    int same;
    bit parity [2];
    same = -1000;
    parity = '{0, 0};
    foreach (results[n]) begin
      parity[results[n].offset & 1] = 1;
      if (results[n].write_kept == results[n].read_seen)
        t.fail($sformatf("%s, %0d core cycles after the line: the read %s the event and the write %s it", what,
                         results[n].offset, results[n].read_seen ? string'("saw") : string'("missed"),
                         results[n].write_kept ? string'("kept") : string'("cleared")));
      if (!results[n].read_seen && results[n].offset > same)
        same = results[n].offset;
    end
    foreach (results[n])
      if (results[n].read_seen && results[n].offset < same)
        t.fail($sformatf("%s: a read at offset %0d saw the event and one at %0d missed it", what,
                         results[n].offset, same));
    if (!parity[0] || !parity[1])
      t.fail($sformatf("%s: every trial was offered in the same axi_clk phase", what));
    foreach (results[n])
      if (results[n].offset == same + 1)
        parity[0] = 0;
    if (parity[0])
      t.fail($sformatf("%s: no trial one core cycle after offset %0d", what, same));
    t.note($sformatf("%s: %0d trials, the event is in the access cycle at offset %0d and the write kept it", what,
                     results.size(), same));
  endtask

  // Damage the same block on every lane, and pop its four entries
  task automatic log_order_round(int lag);
    int seq [4];
    int due [4];
    int order [4];
    int swap;
    logic [31:0] entry;
    while (t.sent[0].size() != t.sent[1].size() || t.sent[0].size() != t.sent[2].size()
           || t.sent[0].size() != t.sent[3].size())
      wait_cycles(1);
    for (int l = 0; l < 4; l++)
      seq[l] = queue_race_block(l, PLAN_UNCORRECTABLE);
    for (int l = 0; l < 4; l++)
      while (t.next_seq[l] <= seq[l])
        wait_cycles(8);
    wait_cycles(40);

    // Order by due cycle, then by lane
    for (int l = 0; l < 4; l++) begin
      due[l] = int'($floor(t.sent[l][seq[l]].last_time / t.core_period));
      order[l] = l;
    end
    if (due[0] - due[2] != lag || due[0] != due[1] || due[2] != due[3])
      t.fail($sformatf("log order: the last words of lanes 0 to 3 are in core cycles %0d, %0d, %0d and %0d, expected group 0 %0d behind",
                       due[0], due[1], due[2], due[3], lag));
    for (int n = 1; n < 4; n++)
      for (int m = n; m > 0 && due[order[m]] < due[order[m - 1]]; m--) begin
        swap = order[m];
        order[m] = order[m - 1];
        order[m - 1] = swap;
      end

    // Pop and compare
    for (int n = 0; n < 4; n++) begin
      read_register(REG_LOG_POP, entry);
      if (!entry[31]) begin
        t.fail($sformatf("log order, group 0 %0d cycles behind: the log read empty after %0d entries", lag, n));
        break;
      end
      t.check_log_entry(entry);
      if (int'(entry[17:16]) != order[n])
        t.fail($sformatf("log order, group 0 %0d cycles behind: entry %0d is from lane %0d, expected lane %0d",
                         lag, n, entry[17:16], order[n]));
    end
    t.note($sformatf("log order with group 0 %0d core cycles behind: lanes %0d, %0d, %0d, %0d", lag,
                     order[0], order[1], order[2], order[3]));
  endtask

  task automatic run_locked();
    race_t counter_results [$];
    race_t overflow_results [$];
    logic [31:0] value;
    for (int l = 0; l < 4; l++) begin
      t.rx_base_period[l] = 2.0 * t.core_period;
      t.rx_ppm[l] = 0.0;
      t.rx_phase[l] = 1.0 + 4.25 * t.core_period;
      t.lane_skew[l] = 0.0;
    end
    t.tx_word_period[0] = 0.0;
    t.tx_word_period[1] = 0.0;
    t.damage_enable = 0;
    t.watchdog_ns = 60000.0;
    configured = 1;

    start_traffic();
    wait_aligned(4, 3000, "start");

    // Fill the log from lane 0
    repeat (16)
      t.forced_plan[0].push_back(PLAN_UNCORRECTABLE);
    while (t.forced_plan[0].size() > 0)
      wait_cycles(32);
    wait_aligned(2, 3000, "filling the log");
    expect_register(REG_LOG_STATUS, 32'h10, "LOG_STATUS when full");

    // Race in both axi_clk phases
    for (int pass = 0; pass < 2; pass++) begin
      race_sweep(0, RACE_START, counter_results);
      race_sweep(1, RACE_START, overflow_results);
      t.note($sformatf("pass %0d raced", pass));
      for (int l = 0; l < 4; l++)
        t.rx_slip[l] = t.core_period;
      wait_cycles(200);
    end
    check_race(counter_results, "CORR_SYM2 clear against its increment");
    check_race(overflow_results, "LOG_STATUS[8] clear against its set");

    // Empty the log and clear what the races left
    for (int n = 0; n < 16; n++) begin
      read_register(REG_LOG_POP, value);
      if (!value[31])
        t.fail($sformatf("the full log read empty after %0d pops", n));
      t.check_log_entry(value);
    end
    t.log_next[0] = t.sent[0].size();
    write_register(REG_LOG_STATUS, 32'h100);
    write_register(counter_address(2, 0), 32'h0);
    t.counter_min[2][0] = 0;
    t.counter_max[2][0] = 0;

    // Delay group 0 one core cycle at a time
    for (int lag = 0; lag <= 4; lag++) begin
      log_order_round(lag);
      t.rx_slip[0] = t.core_period;
      t.rx_slip[1] = t.core_period;
      wait_cycles(100);
    end
    final_checks();
  endtask

  // Group realigned events

  // Read every bit of a register, past the EVENTS scoreboard
  task automatic read_plain(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    axi_read(address, value, response);
    if (response != OKAY)
      t.fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_exactly(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_plain(address, value);
    if (value != expected)
      t.fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  // Alternate reads of STATUS and EVENTS from just after a lane map write or a receive reset until
  // every group is aligned. A read of EVENTS must show a group's bit clear if a later read of STATUS
  // still shows the group hunting, and set if an earlier one already showed it aligned.
  task automatic watch_realign(logic [1:0] hunting, string what);
    logic [31:0] value;
    logic [1:0] status [$];
    logic [1:0] events [$];
    bit read_clear [2];
    bit read_set [2];
    bit rose [2];

    // Poll
    forever begin
      read_plain(REG_STATUS, value);
      status.push_back(value[5:4]);
      if (status.size() == 1 && (value[5:4] & hunting) != 2'b00)
        t.fail($sformatf("%s: STATUS reads %h in the first read, expected the hunting groups not aligned", what,
                         value));
      read_plain(REG_EVENTS, value);
      events.push_back(value[13:12]);
      if (status[$] == 2'b11 || status.size() > 40)
        break;
    end
    if (status[$] != 2'b11)
      t.fail($sformatf("%s: the groups did not realign within %0d reads of STATUS", what, status.size()));

    // Compare each EVENTS read with the STATUS reads around it
    for (int g = 0; g < 2; g++) begin
      read_clear[g] = 0;
      read_set[g] = 0;
      rose[g] = 0;
      for (int n = 0; n < events.size(); n++) begin
        if (!hunting[g]) begin
          if (events[n][g] || !status[n][g])
            t.fail($sformatf("%s: group %0d did not hunt, but read %0d shows STATUS[%0d] %0d and EVENTS[%0d] %0d",
                             what, g, n, 4 + g, status[n][g], 12 + g, events[n][g]));
          continue;
        end
        rose[g] |= status[n][g];
        if (n + 1 < status.size() && !status[n + 1][g]) begin
          read_clear[g] = 1;
          if (events[n][g])
            t.fail($sformatf("%s: EVENTS[%0d] reads 1 before STATUS[%0d] reads 1", what, 12 + g, 4 + g));
        end
        if (rose[g]) begin
          read_set[g] = 1;
          if (!events[n][g])
            t.fail($sformatf("%s: EVENTS[%0d] reads 0 after STATUS[%0d] has read 1", what, 12 + g, 4 + g));
        end
      end
      if (hunting[g] && (!read_clear[g] || !read_set[g]))
        t.fail($sformatf("%s: group %0d has no EVENTS read %s its realignment", what, g,
                         read_clear[g] ? string'("after") : string'("before")));
    end
    t.note($sformatf("%s: %0d reads each of STATUS and EVENTS, realigned bits %b", what, status.size(), events[$]));
  endtask

  // Reset one lane's receive domain and watch only its own group realign
  task automatic lone_rx_reset(int lane);
    int group;
    group = t.group_of(lane);
    wait_before_align(lane, 4);
    for (int l = 0; l < 4; l++)
      if (t.group_of(l) == group)
        t.start_resync(l, l == lane, 1, $realtime);
    rx_rst_n[lane] = 1'b0;
    #20.0 rx_rst_n[lane] = 1'b1;
    watch_realign(2'b01 << group, $sformatf("receive reset of lane %0d", lane));
    expect_exactly(REG_EVENTS, (32'h100 << lane) | (32'h1000 << group),
                   $sformatf("EVENTS after the receive reset of lane %0d", lane));
    wait_aligned(4, 5000, $sformatf("after the receive reset of lane %0d", lane));
    expect_exactly(REG_EVENTS, (32'h100 << lane) | (32'h1000 << group),
                   $sformatf("EVENTS once lane %0d carries blocks again", lane));
    write_register(REG_EVENTS, 32'h3fff);
  endtask

  task automatic run_events();
    logic [1:0] response;
    int cut;
    t.watchdog_ns = 20000.0;
    configured = 1;

    start_traffic();
    wait_aligned(4, 3000, "start");

    // Read EVENTS first after a core reset, then see both groups align on new streams
    cut = 0;
    core_reset(3, 0, cut);
    t.regroup_sources(0, $realtime);
    wait_aligned(3, 5000, "after the core reset");
    expect_exactly(REG_EVENTS, 32'h3000, "EVENTS after the first alignment");
    write_register(REG_EVENTS, 32'h3000);
    expect_exactly(REG_EVENTS, 32'h0, "EVENTS after clearing bits 13:12");

    // Regroup in mid-traffic
    change_map(1, "3+1");
    watch_realign(2'b11, "lane map write of 1");
    wait_aligned(4, 6000, "after 3+1");
    expect_exactly(REG_EVENTS, 32'h3f00, "EVENTS after 3+1");
    write_register(REG_EVENTS, 32'h3f00);

    // Reset one lane of each group
    lone_rx_reset(1);
    lone_rx_reset(3);

    // Write 3, which is refused and changes nothing
    axi_write(REG_LANE_MAP, 32'h3, response);
    if (response != SLVERR)
      t.fail($sformatf("write of 3 to LANE_MAP answered %b", response));
    expect_exactly(REG_LANE_MAP, 32'h1, "LANE_MAP after a write of 3");
    for (int n = 0; n < 8; n++)
      expect_exactly(REG_STATUS, 32'h3f, "STATUS after a write of 3");
    run_blocks(20, 0);
    expect_exactly(REG_EVENTS, 32'h0, "EVENTS after a write of 3");
    expect_exactly(REG_LANE_MAP, 32'h1, "LANE_MAP 20 blocks after a write of 3");
    final_checks();
  endtask

  // Rewrite the lane map at a fixed axi_clk edge after the last word of block CUE_BLOCK of lane 0's
  // stream, which the last rewrite started, so that every trial realigns in the same core cycle
  task automatic rewrite_on_cue(output real written);
    int unsigned epoch;
    int seq;
    while (t.source_switch[0])
      @(negedge axi_clk);
    epoch = t.source_epoch[0];
    while (t.sent[0].size() == 0 || t.sent[0][$].epoch != epoch || t.sent[0][$].g != CUE_BLOCK)
      @(negedge axi_clk);
    seq = t.sent[0].size() - 1;
    while (t.sent[0][seq].last_time == 0.0)
      @(negedge axi_clk);
    fork
      begin
        write_register(REG_LANE_MAP, 32'h0);
        for (int l = 0; l < 4; l++)
          t.start_resync(l, 1, 1, $realtime);
        t.regroup_sources(0, $realtime);
      end
    join_none

    // The write is offered at the next falling edge
    @(negedge axi_clk);
    written = $realtime;
  endtask

  // Offer one access a number of axi_clk cycles after the rewrite
  task automatic probe_after(real written, int delay, bit write, logic [11:0] address, output logic [31:0] value,
                             output int offset);
    logic [1:0] response;
    repeat (delay - 1)
      @(negedge axi_clk);
    axi_access(write, address, 32'h3000, 4'hf, value, response);
    if (response != OKAY)
      t.fail($sformatf("access to %h after a rewrite answered %b", address, response));
    offset = int'($floor((axi_offer_time - written) / t.core_period + 0.5));
    if (offset != 2 * delay)
      t.fail($sformatf("access at delay %0d offered %0d core cycles after the rewrite", delay, offset));
  endtask

  // Wait until both groups are aligned, then read and clear EVENTS. Every lane has lost lock.
  task automatic settle_realign(output logic [1:0] events);
    logic [31:0] value;
    logic [1:0] response;
    int count;
    count = 0;
    do begin
      read_plain(REG_STATUS, value);
      if (++count > 40)
        t.fail("the groups did not realign after a rewrite of the lane map");
    end while (value[5:4] != 2'b11);
    read_plain(REG_EVENTS, value);
    if (value[31:14] != 0 || value[11:0] != 12'hf00)
      t.fail($sformatf("EVENTS reads %h after a rewrite of the lane map", value));
    events = value[13:12];
    axi_write(REG_EVENTS, 32'h3fff, response);
    if (response != OKAY)
      t.fail($sformatf("clear of EVENTS answered %b", response));
  endtask

  // One pass of trials, each a rewrite of the lane map and one access after it. Returns whether
  // EVENTS[13:12] read 1 at the first offset at which STATUS[5:4] read 1.
  task automatic realign_pass(int pass, output logic [1:0] seen_first);
    logic [1:0] status_at [int];
    logic [1:0] seen_at [int];
    logic [1:0] kept_at [int];
    bit targets [int];
    logic [31:0] value;
    logic [1:0] events;
    real written;
    int offset;
    int low;
    int high;
    int first [2];

    // Start from a rewrite on cue
    rewrite_on_cue(written);
    settle_realign(events);

    // Poll STATUS after one rewrite, then fill in the offsets where the groups align
    rewrite_on_cue(written);
    probe_after(written, 10, 0, REG_STATUS, value, offset);
    status_at[offset] = value[5:4];
    while (value[5:4] != 2'b11 && offset < 600) begin
      read_plain(REG_STATUS, value);
      offset = int'($floor((axi_offer_time - written) / t.core_period + 0.5));
      status_at[offset] = value[5:4];
    end
    settle_realign(events);
    if (events != 2'b11)
      t.fail($sformatf("EVENTS[13:12] read %b once both groups realigned", events));
    low = 0;
    high = 0;
    foreach (status_at[o]) begin
      if (status_at[o] == 2'b00)
        low = o;
      if (status_at[o] == 2'b11 && high == 0)
        high = o;
    end
    for (int o = low + 2; o < high; o += 2) begin
      rewrite_on_cue(written);
      probe_after(written, o / 2, 0, REG_STATUS, value, offset);
      status_at[offset] = value[5:4];
      settle_realign(events);
      if (value[5:4] == 2'b11)
        break;
    end

    // Find where each group aligns
    for (int g = 0; g < 2; g++) begin
      first[g] = -1;
      foreach (status_at[o]) begin
        if (status_at[o][g] && first[g] < 0)
          first[g] = o;
        if (!status_at[o][g] && first[g] >= 0)
          t.fail($sformatf("pass %0d: STATUS[%0d] reads 1 at offset %0d and 0 at %0d", pass, 4 + g, first[g], o));
      end
      if (first[g] < 0 || !status_at.exists(first[g] - 2))
        t.fail($sformatf("pass %0d: no STATUS read one axi_clk cycle before group %0d aligns", pass, g));
      for (int o = first[g] - 2; o <= first[g] + 2; o += 2)
        targets[o] = 1;
    end

    // Read EVENTS at those offsets, and clear it at the same offsets
    foreach (targets[o]) begin
      rewrite_on_cue(written);
      probe_after(written, o / 2, 0, REG_EVENTS, value, offset);
      seen_at[o] = value[13:12];
      settle_realign(events);
      if (events != 2'b11)
        t.fail($sformatf("pass %0d: EVENTS[13:12] read %b after a read at offset %0d", pass, events, o));
      rewrite_on_cue(written);
      probe_after(written, o / 2, 1, REG_EVENTS, value, offset);
      settle_realign(events);
      kept_at[o] = events;
    end

    // A read sees the event from the cycle after STATUS first reads 1, and a clear in that first cycle
    // or before leaves the bit set
    for (int g = 0; g < 2; g++) begin
      if (seen_at[first[g] - 2][g] || !seen_at[first[g] + 2][g])
        t.fail($sformatf("pass %0d: EVENTS[%0d] reads %0d, %0d, %0d at offsets %0d to %0d, where STATUS[%0d] reads 0, 1, 1",
                         pass, 12 + g, seen_at[first[g] - 2][g], seen_at[first[g]][g], seen_at[first[g] + 2][g],
                         first[g] - 2, first[g] + 2, 4 + g));
      for (int o = first[g] - 2; o <= first[g] + 2; o += 2)
        if (kept_at[o][g] == seen_at[o][g])
          t.fail($sformatf("pass %0d, offset %0d: a read of EVENTS[%0d] %s the event and a clear %s it", pass, o, 12 + g,
                           seen_at[o][g] ? string'("saw") : string'("missed"),
                           kept_at[o][g] ? string'("kept") : string'("cleared")));
      seen_first[g] = seen_at[first[g]][g];
      t.note($sformatf("pass %0d: group %0d aligns at offset %0d, EVENTS[%0d] reads %0d there", pass, g, first[g],
                       12 + g, seen_first[g]));
    end
  endtask

  task automatic run_realign();
    logic [1:0] seen_first [2];
    for (int l = 0; l < 4; l++) begin
      t.rx_base_period[l] = 2.0 * t.core_period;
      t.rx_ppm[l] = 0.0;
      t.rx_phase[l] = 1.0 + 4.25 * t.core_period;
      t.lane_skew[l] = 0.0;
    end
    t.tx_word_period[0] = 0.0;
    t.tx_word_period[1] = 0.0;
    t.watchdog_ns = 20000.0;
    configured = 1;

    start_traffic();
    wait_aligned(4, 3000, "start");
    write_register(REG_LANE_MAP, 32'h0);
    for (int l = 0; l < 4; l++)
      t.start_resync(l, 1, 1, $realtime);
    t.regroup_sources(0, $realtime);

    // Move the line one core cycle against axi_clk between the passes
    for (int pass = 0; pass < 2; pass++) begin
      realign_pass(pass, seen_first[pass]);
      for (int l = 0; l < 4; l++)
        t.rx_slip[l] = t.core_period;
    end
    for (int g = 0; g < 2; g++)
      if (seen_first[0][g] == seen_first[1][g])
        t.fail($sformatf("group %0d aligned in the same axi_clk phase in both passes", g));

    // Clear each bit alone, and write 0
    wait_aligned(4, 3000, "after the trials");
    write_register(REG_LANE_MAP, 32'h0);
    for (int l = 0; l < 4; l++)
      t.start_resync(l, 1, 1, $realtime);
    wait_aligned(4, 3000, "after the last rewrite");
    expect_exactly(REG_EVENTS, 32'h3f00, "EVENTS after a rewrite");
    write_register(REG_EVENTS, 32'h0);
    expect_exactly(REG_EVENTS, 32'h3f00, "EVENTS after a write of 0");
    write_register(REG_EVENTS, 32'h1000);
    expect_exactly(REG_EVENTS, 32'h2f00, "EVENTS after clearing bit 12");
    write_register(REG_EVENTS, 32'h2f00);
    expect_exactly(REG_EVENTS, 32'h0, "EVENTS after clearing bits 13 and 11:8");
    final_checks();
  endtask

  // Main sequence

  initial begin
    string name;
    longint unsigned seed;
    real period;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.941176;
    seed = line_model::mix64(seed);
    for (int n = 0; n < name.len(); n++)
      seed = line_model::mix64(seed ^ longint'(name[n]));
    line_model::init();
    t = new(name, seed, period);
    $readmemh("tests/cases/trit_code.memh", trit_file);
    $readmemh("tests/cases/fec_cases.memh", case_words);
    for (int n = 0; n < CASE_COUNT * 33; n++)
      t.case_words[n] = case_words[n];
    t.check_cases(trit_file);
    t.note($sformatf("core_clk period %0.6f ns", t.core_period));
    case (name)
      "workload":   run_workload();
      "fullrate":   run_fullrate();
      "resets":     run_resets();
      "lanemap":    run_lanemap();
      "ppm_fast":   run_ppm(1);
      "ppm_slow":   run_ppm(0);
      "txskew":     run_txskew();
      "registers":  run_registers();
      "lineerrors": run_lineerrors();
      "locked":     run_locked();
      "realign":    run_realign();
      "events":     run_events();
      default:      t.fail($sformatf("unknown test %s", name));
    endcase
    if (!t.failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
