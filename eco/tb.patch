diff -ruN a/tb/rtmr_counter_tb.sv b/tb/rtmr_counter_tb.sv
--- a/tb/rtmr_counter_tb.sv
+++ b/tb/rtmr_counter_tb.sv
@@ -0,0 +1,378 @@
+// Catboat-RTMR counter bench
+
+module rtmr_counter_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import rtmr_tb_model::*;
+  import rtmr_tb_traffic::*;
+
+  localparam logic [11:0] REG_STATUS   = 12'h008;
+  localparam logic [11:0] REG_COUNTERS = 12'h100;
+  localparam logic [1:0]  OKAY         = 2'b00;
+  localparam int          AXI_TIMEOUT  = 200;
+
+  // Ports
+  logic         core_clk = 1'b0;
+  logic         axi_clk = 1'b0;
+  logic         core_rst_n = 1'b0;
+  logic         axi_rst_n = 1'b0;
+  logic         rx_clk [4];
+  logic         rx_rst_n [4];
+  logic [111:0] rx_data [4];
+  wire  [111:0] tx_data [4];
+  wire          tx_valid [4];
+  logic         tx_ready [4];
+  logic         scan_en = 1'b0;
+  logic [15:0]  scan_in = 16'h0000;
+  wire  [15:0]  scan_out;
+  logic         s_axi_awvalid = 1'b0;
+  wire          s_axi_awready;
+  logic [11:0]  s_axi_awaddr = 12'h000;
+  logic         s_axi_wvalid = 1'b0;
+  wire          s_axi_wready;
+  logic [31:0]  s_axi_wdata = 32'h0;
+  wire          s_axi_bvalid;
+  wire  [1:0]   s_axi_bresp;
+  logic         s_axi_arvalid = 1'b0;
+  wire          s_axi_arready;
+  logic [11:0]  s_axi_araddr = 12'h000;
+  wire          s_axi_rvalid;
+  wire  [31:0]  s_axi_rdata;
+  wire  [1:0]   s_axi_rresp;
+
+  rtmr dut (
+    .rx_data0      (rx_data[0]),
+    .rx_clk0       (rx_clk[0]),
+    .rx_rst_n0     (rx_rst_n[0]),
+    .rx_data1      (rx_data[1]),
+    .rx_clk1       (rx_clk[1]),
+    .rx_rst_n1     (rx_rst_n[1]),
+    .rx_data2      (rx_data[2]),
+    .rx_clk2       (rx_clk[2]),
+    .rx_rst_n2     (rx_rst_n[2]),
+    .rx_data3      (rx_data[3]),
+    .rx_clk3       (rx_clk[3]),
+    .rx_rst_n3     (rx_rst_n[3]),
+    .tx_data0      (tx_data[0]),
+    .tx_valid0     (tx_valid[0]),
+    .tx_ready0     (tx_ready[0]),
+    .tx_data1      (tx_data[1]),
+    .tx_valid1     (tx_valid[1]),
+    .tx_ready1     (tx_ready[1]),
+    .tx_data2      (tx_data[2]),
+    .tx_valid2     (tx_valid[2]),
+    .tx_ready2     (tx_ready[2]),
+    .tx_data3      (tx_data[3]),
+    .tx_valid3     (tx_valid[3]),
+    .tx_ready3     (tx_ready[3]),
+    .core_clk      (core_clk),
+    .axi_clk       (axi_clk),
+    .core_rst_n    (core_rst_n),
+    .axi_rst_n     (axi_rst_n),
+    .scan_en       (scan_en),
+    .scan_in       (scan_in),
+    .scan_out      (scan_out),
+    .s_axi_awvalid (s_axi_awvalid),
+    .s_axi_awready (s_axi_awready),
+    .s_axi_awaddr  (s_axi_awaddr),
+    .s_axi_wvalid  (s_axi_wvalid),
+    .s_axi_wready  (s_axi_wready),
+    .s_axi_wdata   (s_axi_wdata),
+    .s_axi_wstrb   (4'hf),
+    .s_axi_bvalid  (s_axi_bvalid),
+    .s_axi_bready  (1'b1),
+    .s_axi_bresp   (s_axi_bresp),
+    .s_axi_arvalid (s_axi_arvalid),
+    .s_axi_arready (s_axi_arready),
+    .s_axi_araddr  (s_axi_araddr),
+    .s_axi_rvalid  (s_axi_rvalid),
+    .s_axi_rready  (1'b1),
+    .s_axi_rdata   (s_axi_rdata),
+    .s_axi_rresp   (s_axi_rresp)
+  );
+
+  traffic      t;
+  bit          configured = 1'b0;
+
+  // Deposit requests, served by the modules bound at the end of this file
+  int          deposit_count = 0;
+  int          deposit_index = 0;
+  logic [31:0] deposit_value = 32'h0;
+
+  // Value of each counter at its last deposit or clear, by register index
+  longint      deposited [16];
+
+  // Clocks
+
+  initial begin
+    real edge_time;
+    wait (configured);
+    edge_time = 1.0;
+    forever begin
+      #(edge_time - $realtime);
+      core_clk = 1'b1;
+      axi_clk = ~axi_clk;
+      edge_time += t.core_period / 2.0;
+      #(edge_time - $realtime);
+      core_clk = 1'b0;
+      edge_time += t.core_period / 2.0;
+    end
+  end
+
+  for (genvar lane = 0; lane < 4; lane++) begin : line
+    initial begin
+      real edge_time;
+      real period;
+      rx_clk[lane] = 1'b0;
+      rx_rst_n[lane] = 1'b0;
+      rx_data[lane] = {8{TRITS_IDLE}};
+      tx_ready[lane] = 1'b0;
+      wait (configured);
+      edge_time = t.rx_phase[lane];
+      forever begin
+        #(edge_time - $realtime);
+        rx_clk[lane] = 1'b1;
+        rx_data[lane] <= t.source_word(lane);
+        period = t.rx_period(lane, edge_time);
+        #(0.5 * period);
+        rx_clk[lane] = 1'b0;
+        edge_time += period;
+      end
+    end
+  end
+
+  initial begin
+    wait (configured);
+    #(t.watchdog_ns);
+    t.fail($sformatf("watchdog: the run did not finish within %0.0f ns", t.watchdog_ns));
+  end
+
+  // Transmit side and scoreboard
+  always @(posedge core_clk) begin
+    t.cycle++;
+    if (t.monitor_on)
+      for (int l = 0; l < 4; l++)
+        t.watch_lane(l, tx_valid[l], tx_ready[l], tx_data[l], core_rst_n);
+    t.next_ready();
+    for (int l = 0; l < 4; l++)
+      tx_ready[l] <= t.ready_next[l];
+  end
+
+  // AXI manager, driving and sampling at the falling edge of axi_clk
+  task automatic axi_access(input bit write, input logic [11:0] address, input logic [31:0] data,
+                            output logic [31:0] read_data);
+    int waited;
+    bit address_done;
+    bit data_done;
+    logic [1:0] response;
+    @(negedge axi_clk);
+    if (write) begin
+      s_axi_awaddr = address;
+      s_axi_awvalid = 1'b1;
+      s_axi_wdata = data;
+      s_axi_wvalid = 1'b1;
+    end else begin
+      s_axi_araddr = address;
+      s_axi_arvalid = 1'b1;
+    end
+    address_done = 0;
+    data_done = !write;
+    waited = 0;
+    while (!address_done || !data_done) begin
+      if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready))
+        address_done = 1;
+      if (s_axi_wvalid && s_axi_wready)
+        data_done = 1;
+      @(negedge axi_clk);
+      if (address_done) begin
+        s_axi_awvalid = 1'b0;
+        s_axi_arvalid = 1'b0;
+      end
+      if (data_done)
+        s_axi_wvalid = 1'b0;
+      if (++waited > AXI_TIMEOUT)
+        t.fail($sformatf("AXI access to %h was never accepted", address));
+    end
+    waited = 0;
+    while (write ? !s_axi_bvalid : !s_axi_rvalid) begin
+      @(negedge axi_clk);
+      if (++waited > AXI_TIMEOUT)
+        t.fail($sformatf("AXI access to %h got no response", address));
+    end
+    response = write ? s_axi_bresp : s_axi_rresp;
+    read_data = write ? 32'h0 : s_axi_rdata;
+    if (response != OKAY)
+      t.fail($sformatf("AXI %s of %h answered %b", write ? string'("write") : string'("read"), address, response));
+    @(negedge axi_clk);
+  endtask
+
+  function automatic string counter_name(int index);
+    case (index % 4)
+      0:       return $sformatf("CORR_SYM%0d", index / 4);
+      1:       return $sformatf("CORR_BLK%0d", index / 4);
+      2:       return $sformatf("UNCORR_BLK%0d", index / 4);
+      default: return $sformatf("CRC_ERR%0d", index / 4);
+    endcase
+  endfunction
+
+  task automatic wait_cycles(int count);
+    repeat (count) @(posedge core_clk);
+  endtask
+
+  // Preload one counter register and forget what it counted so far
+  task automatic deposit(int lane, int kind, logic [31:0] value);
+    @(negedge core_clk);
+    deposit_index = 4 * lane + kind;
+    deposit_value = value;
+    deposit_count++;
+    @(negedge core_clk);
+    deposited[4 * lane + kind] = longint'(value);
+    t.counter_min[lane][kind] = 0;
+    t.counter_max[lane][kind] = 0;
+  endtask
+
+  // Read every counter and compare it with its deposit plus the events since, held at all ones
+  task automatic check_counters(string what);
+    logic [31:0] value;
+    longint expected;
+    for (int index = 0; index < 16; index++) begin
+      if (t.counter_min[index / 4][index % 4] != t.counter_max[index / 4][index % 4])
+        t.fail($sformatf("%s: a block counted in %s was lost", what, counter_name(index)));
+      expected = deposited[index] + t.counter_min[index / 4][index % 4];
+      if (expected > 64'hffffffff)
+        expected = 64'hffffffff;
+      axi_access(0, REG_COUNTERS + 12'(4 * index), 32'h0, value);
+      if (longint'(value) != expected)
+        t.fail($sformatf("%s: %s reads %h, expected %h", what, counter_name(index), value, expected[31:0]));
+    end
+    t.note($sformatf("%s: all 16 counters as expected", what));
+  endtask
+
+  // Send two blocks of each kind on one lane and wait until they have left
+  task automatic count_events(int lane);
+    int last;
+    repeat (2) begin
+      t.forced_plan[lane].push_back(PLAN_UNCORRECTABLE);
+      t.forced_plan[lane].push_back(PLAN_BAD_CRC);
+      t.forced_plan[lane].push_back(PLAN_TWO_ERRORS);
+    end
+    last = t.sent[lane].size() + t.forced_plan[lane].size();
+    while (t.next_seq[lane] < last)
+      wait_cycles(16);
+    wait_cycles(60);
+  endtask
+
+  // Count one lane across a threshold
+  // The counters of the other lanes stay far from it, because a counter that read another's
+  // upper bits would then carry or saturate in step with it and look correct.
+  task automatic count_across(int lane, longint threshold, string what);
+    for (int kind = 0; kind < 4; kind++)
+      deposit(lane, kind, 32'(threshold - (kind == 0 ? 2 : 1)));
+    count_events(lane);
+    check_counters($sformatf("lane %0d %s", lane, what));
+  endtask
+
+  task automatic run_counters();
+    logic [31:0] value;
+    int waited;
+    t.damage_enable = 0;
+    t.watchdog_ns = 20000.0;
+    configured = 1;
+
+    // Start the block and the line traffic in 2+2
+    wait_cycles(20);
+    #3.1 axi_rst_n = 1'b1;
+    #1.7 core_rst_n = 1'b1;
+    for (int l = 0; l < 4; l++) begin
+      #(0.9 + 0.4 * l);
+      rx_rst_n[l] = 1'b1;
+    end
+    wait_cycles(40);
+    t.monitor_on = 1;
+    t.regroup_sources(0, $realtime);
+    for (int l = 0; l < 4; l++)
+      t.new_segment(l, 0);
+    for (int index = 0; index < 16; index++)
+      deposited[index] = 0;
+    t.note("traffic started in 2+2");
+
+    // Wait for both groups
+    waited = 0;
+    do begin
+      wait_cycles(64);
+      axi_access(0, REG_STATUS, 32'h0, value);
+      if (++waited > 50)
+        t.fail($sformatf("STATUS reads %h, the groups never aligned", value));
+    end while (value != 32'h3f);
+    wait_cycles(200);
+    check_counters("after alignment");
+
+    // Carry into bit 28 on each lane in turn
+    for (int l = 0; l < 4; l++)
+      count_across(l, 64'h10000000, "carry into bit 28");
+
+    // Saturate each lane in turn and clear it from all ones
+    for (int l = 0; l < 4; l++) begin
+      count_across(l, 64'h100000000, "saturation");
+      for (int kind = 0; kind < 4; kind++) begin
+        axi_access(1, REG_COUNTERS + 12'(16 * l + 4 * kind), 32'hffffffff, value);
+        deposited[4 * l + kind] = 0;
+        t.counter_min[l][kind] = 0;
+        t.counter_max[l][kind] = 0;
+      end
+    end
+    check_counters("after clearing");
+
+    // Count again from zero
+    count_events(3);
+    check_counters("lane 3 counting after a clear");
+  endtask
+
+  // Main sequence
+
+  initial begin
+    string name;
+    longint unsigned seed;
+    real period;
+    if (!$value$plusargs("test=%s", name))
+      name = "counters";
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if (!$value$plusargs("period_ns=%f", period))
+      period = 0.941176;
+    seed = line_model::mix64(seed);
+    for (int n = 0; n < name.len(); n++)
+      seed = line_model::mix64(seed ^ longint'(name[n]));
+    line_model::init();
+    t = new(name, seed, period);
+    t.note($sformatf("core_clk period %0.6f ns", t.core_period));
+    case (name)
+      "counters": run_counters();
+      default:    t.fail($sformatf("unknown test %s", name));
+    endcase
+    if (!t.failed)
+      $display("BENCH PASS");
+    $finish;
+  end
+
+endmodule
+
+// Preload a counter register by deposit
+// A blocking write from outside the register's own process, at a falling edge of core_clk when no
+// event is counted. The RTL keeps the counters in regs.counter. The mutants check simulates the
+// design flattened by Yosys, where the array is dut.\regs.counter and the instance signoff_select is
+// added, so each form is bound to a module that only its own build holds.
+module rtmr_counter_deposit;
+  always @(rtmr_counter_tb.deposit_count)
+    rtmr_counter_tb.dut.regs.counter[rtmr_counter_tb.deposit_index] = rtmr_counter_tb.deposit_value;
+endmodule
+
+module rtmr_counter_deposit_flat;
+  always @(rtmr_counter_tb.deposit_count)
+    rtmr_counter_tb.dut.\regs.counter [rtmr_counter_tb.deposit_index] = rtmr_counter_tb.deposit_value;
+endmodule
+
+bind rtmr_regs rtmr_counter_deposit counter_deposit ();
+bind signoff_select rtmr_counter_deposit_flat counter_deposit ();
diff -ruN a/tb/rtmr_deskew_checks.sv b/tb/rtmr_deskew_checks.sv
--- a/tb/rtmr_deskew_checks.sv
+++ b/tb/rtmr_deskew_checks.sv
@@ -0,0 +1,24 @@
+// Deskew head checks
+
+module rtmr_deskew_checks (
+  input logic clk,
+  input logic rst,
+  input logic head_drop,
+  input logic head_release
+);
+
+  // Check that a head is never dropped and released in the same cycle
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      assert (!(head_drop && head_release));
+    end
+  end
+
+endmodule
+
+bind rtmr_deskew rtmr_deskew_checks deskew_checks (
+  .clk          (clk),
+  .rst          (rst),
+  .head_drop    (head_drop),
+  .head_release (head_release)
+);
diff -ruN a/tb/rtmr_tb.sv b/tb/rtmr_tb.sv
--- a/tb/rtmr_tb.sv
+++ b/tb/rtmr_tb.sv
@@ -20,6 +20,7 @@
   localparam logic [1:0]  SLVERR         = 2'b10;
   localparam int          AXI_TIMEOUT    = 200;
   localparam int          RACE_START     = 16;
+  localparam int          CUE_BLOCK      = 7;
 
   // Ports
   logic         core_clk = 1'b0;
@@ -303,6 +304,8 @@
     axi_write(address, data, response);
     if (response != OKAY)
       t.fail($sformatf("write of %h to %h answered %b", data, address, response));
+    if (address[11:2] == REG_EVENTS[11:2])
+      t.clear_events(data);
   endtask
 
   task automatic read_register(input logic [11:0] address, output logic [31:0] data);
@@ -310,6 +313,10 @@
     axi_read(address, data, response);
     if (response != OKAY)
       t.fail($sformatf("read of %h answered %b", address, response));
+
+    // Check the group realigned bits of EVENTS here, so that callers compare bits 11:0 alone
+    if (address[11:2] == REG_EVENTS[11:2])
+      data = t.take_events(data);
   endtask
 
   task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
@@ -886,6 +893,7 @@
 
   task automatic run_lanemap();
     logic [31:0] value;
+    logic [1:0] response;
     t.lane_skew[1] = 25.0;
     t.lane_skew[2] = 10.0;
     t.lane_skew[3] = 45.0;
@@ -909,8 +917,10 @@
       t.fail($sformatf("EVENTS reads %h after lane map writes", value));
     write_register(REG_EVENTS, 32'hfff);
 
-    // Write 3, which changes nothing
-    write_register(REG_LANE_MAP, 32'h3);
+    // Write 3, which is refused and changes nothing
+    axi_write(REG_LANE_MAP, 32'h3, response);
+    if (response != SLVERR)
+      t.fail($sformatf("write of 3 to LANE_MAP answered %b", response));
     expect_register(REG_LANE_MAP, 32'h0, "LANE_MAP after a write of 3");
     run_blocks(20, 0);
     expect_register(REG_EVENTS, 32'h0, "EVENTS after a write of 3");
@@ -1279,19 +1289,26 @@
     expect_register(REG_EVENTS, 32'hf00, "EVENTS after receive resets behind ALIGN blocks");
     write_register(REG_EVENTS, 32'hf00);
 
-    // Overflow the receive FIFO of lane 2 with a fast line clock
-    // A short burst keeps the skew it leaves behind within the deskew buffer. Block align may lock on
-    // a START word that was already in the FIFO ahead of a lost word. It then hands the FEC up to four
-    // blocks spliced across the gap before it finds a boundary or drops lock, and each of them must
-    // count and log as uncorrectable and as nothing else.
+    // Overflow the receive FIFO of lane 2 with nine line clock edges 0.1 ns apart
+    // The burst fills the FIFO before the read side has seen its first word, so its last words are
+    // lost, and so are the two after it, because the write side compares against a read pointer two
+    // write edges old. The next block's START is then sixth in the FIFO. Block align hunts from the
+    // first overflow and reaches that START only after the last one, so it locks on a START sent
+    // before the lost words. It then hands the FEC up to four blocks spliced across the gap before it
+    // finds a boundary or drops lock. Each of them must count and log as uncorrectable and as nothing
+    // else.
     drain_log(count);
     wait_before_align(2, 8);
-    t.rx_base_period[2] = 0.6;
-    #30.0;
-    t.rx_base_period[2] = 2.1875;
+    do
+      @(posedge rx_clk[2]);
+    while (t.source_word_index[2] != 10);
+    t.burst_period[2] = 0.1;
+    t.burst_edges[2] = 9;
+    while (t.burst_edges[2] > 0)
+      wait_cycles(1);
     t.start_resync(2, 1, 1, $realtime);
     t.start_resync(3, 0, 1, $realtime);
-    t.note("lane 2 line clock at 0.6 ns for 30 ns");
+    t.note("lane 2 line clock burst of 9 edges 0.1 ns apart after word 10 of a block");
     wait_aligned(4, 8000, "after a receive FIFO overflow");
     expect_register(REG_EVENTS, 32'h404, "EVENTS after a receive FIFO overflow on lane 2");
     write_register(REG_EVENTS, 32'h404);
@@ -1302,6 +1319,8 @@
     t.log_stray[2] = 0;
     spliced = t.stray_entries[2].size();
     t.note($sformatf("%0d blocks spliced across the lost words", spliced));
+    if (spliced == 0)
+      t.fail("no block spliced across the lost words, so the burst no longer reaches the rule");
     if (spliced > 4)
       t.fail($sformatf("%0d blocks spliced across one receive FIFO overflow, at most 4 expected", spliced));
     for (int n = 1; n < spliced; n++)
@@ -1554,6 +1573,343 @@
     final_checks();
   endtask
 
+  // Group realigned events
+
+  // Read every bit of a register, past the EVENTS scoreboard
+  task automatic read_plain(input logic [11:0] address, output logic [31:0] value);
+    logic [1:0] response;
+    axi_read(address, value, response);
+    if (response != OKAY)
+      t.fail($sformatf("read of %h answered %b", address, response));
+  endtask
+
+  task automatic expect_exactly(input logic [11:0] address, input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    read_plain(address, value);
+    if (value != expected)
+      t.fail($sformatf("%s reads %h, expected %h", what, value, expected));
+  endtask
+
+  // Alternate reads of STATUS and EVENTS from just after a lane map write or a receive reset until
+  // every group is aligned. A read of EVENTS must show a group's bit clear if a later read of STATUS
+  // still shows the group hunting, and set if an earlier one already showed it aligned.
+  task automatic watch_realign(logic [1:0] hunting, string what);
+    logic [31:0] value;
+    logic [1:0] status [$];
+    logic [1:0] events [$];
+    bit read_clear [2];
+    bit read_set [2];
+    bit rose [2];
+
+    // Poll
+    forever begin
+      read_plain(REG_STATUS, value);
+      status.push_back(value[5:4]);
+      if (status.size() == 1 && (value[5:4] & hunting) != 2'b00)
+        t.fail($sformatf("%s: STATUS reads %h in the first read, expected the hunting groups not aligned", what,
+                         value));
+      read_plain(REG_EVENTS, value);
+      events.push_back(value[13:12]);
+      if (status[$] == 2'b11 || status.size() > 40)
+        break;
+    end
+    if (status[$] != 2'b11)
+      t.fail($sformatf("%s: the groups did not realign within %0d reads of STATUS", what, status.size()));
+
+    // Compare each EVENTS read with the STATUS reads around it
+    for (int g = 0; g < 2; g++) begin
+      read_clear[g] = 0;
+      read_set[g] = 0;
+      rose[g] = 0;
+      for (int n = 0; n < events.size(); n++) begin
+        if (!hunting[g]) begin
+          if (events[n][g] || !status[n][g])
+            t.fail($sformatf("%s: group %0d did not hunt, but read %0d shows STATUS[%0d] %0d and EVENTS[%0d] %0d",
+                             what, g, n, 4 + g, status[n][g], 12 + g, events[n][g]));
+          continue;
+        end
+        rose[g] |= status[n][g];
+        if (n + 1 < status.size() && !status[n + 1][g]) begin
+          read_clear[g] = 1;
+          if (events[n][g])
+            t.fail($sformatf("%s: EVENTS[%0d] reads 1 before STATUS[%0d] reads 1", what, 12 + g, 4 + g));
+        end
+        if (rose[g]) begin
+          read_set[g] = 1;
+          if (!events[n][g])
+            t.fail($sformatf("%s: EVENTS[%0d] reads 0 after STATUS[%0d] has read 1", what, 12 + g, 4 + g));
+        end
+      end
+      if (hunting[g] && (!read_clear[g] || !read_set[g]))
+        t.fail($sformatf("%s: group %0d has no EVENTS read %s its realignment", what, g,
+                         read_clear[g] ? string'("after") : string'("before")));
+    end
+    t.note($sformatf("%s: %0d reads each of STATUS and EVENTS, realigned bits %b", what, status.size(), events[$]));
+  endtask
+
+  // Reset one lane's receive domain and watch only its own group realign
+  task automatic lone_rx_reset(int lane);
+    int group;
+    group = t.group_of(lane);
+    wait_before_align(lane, 4);
+    for (int l = 0; l < 4; l++)
+      if (t.group_of(l) == group)
+        t.start_resync(l, l == lane, 1, $realtime);
+    rx_rst_n[lane] = 1'b0;
+    #20.0 rx_rst_n[lane] = 1'b1;
+    watch_realign(2'b01 << group, $sformatf("receive reset of lane %0d", lane));
+    expect_exactly(REG_EVENTS, (32'h100 << lane) | (32'h1000 << group),
+                   $sformatf("EVENTS after the receive reset of lane %0d", lane));
+    wait_aligned(4, 5000, $sformatf("after the receive reset of lane %0d", lane));
+    expect_exactly(REG_EVENTS, (32'h100 << lane) | (32'h1000 << group),
+                   $sformatf("EVENTS once lane %0d carries blocks again", lane));
+    write_register(REG_EVENTS, 32'h3fff);
+  endtask
+
+  task automatic run_events();
+    logic [1:0] response;
+    int cut;
+    t.watchdog_ns = 20000.0;
+    configured = 1;
+
+    start_traffic();
+    wait_aligned(4, 3000, "start");
+
+    // Read EVENTS first after a core reset, then see both groups align on new streams
+    cut = 0;
+    core_reset(3, 0, cut);
+    t.regroup_sources(0, $realtime);
+    wait_aligned(3, 5000, "after the core reset");
+    expect_exactly(REG_EVENTS, 32'h3000, "EVENTS after the first alignment");
+    write_register(REG_EVENTS, 32'h3000);
+    expect_exactly(REG_EVENTS, 32'h0, "EVENTS after clearing bits 13:12");
+
+    // Regroup in mid-traffic
+    change_map(1, "3+1");
+    watch_realign(2'b11, "lane map write of 1");
+    wait_aligned(4, 6000, "after 3+1");
+    expect_exactly(REG_EVENTS, 32'h3f00, "EVENTS after 3+1");
+    write_register(REG_EVENTS, 32'h3f00);
+
+    // Reset one lane of each group
+    lone_rx_reset(1);
+    lone_rx_reset(3);
+
+    // Write 3, which is refused and changes nothing
+    axi_write(REG_LANE_MAP, 32'h3, response);
+    if (response != SLVERR)
+      t.fail($sformatf("write of 3 to LANE_MAP answered %b", response));
+    expect_exactly(REG_LANE_MAP, 32'h1, "LANE_MAP after a write of 3");
+    for (int n = 0; n < 8; n++)
+      expect_exactly(REG_STATUS, 32'h3f, "STATUS after a write of 3");
+    run_blocks(20, 0);
+    expect_exactly(REG_EVENTS, 32'h0, "EVENTS after a write of 3");
+    expect_exactly(REG_LANE_MAP, 32'h1, "LANE_MAP 20 blocks after a write of 3");
+    final_checks();
+  endtask
+
+  // Rewrite the lane map at a fixed axi_clk edge after the last word of block CUE_BLOCK of lane 0's
+  // stream, which the last rewrite started, so that every trial realigns in the same core cycle
+  task automatic rewrite_on_cue(output real written);
+    int unsigned epoch;
+    int seq;
+    while (t.source_switch[0])
+      @(negedge axi_clk);
+    epoch = t.source_epoch[0];
+    while (t.sent[0].size() == 0 || t.sent[0][$].epoch != epoch || t.sent[0][$].g != CUE_BLOCK)
+      @(negedge axi_clk);
+    seq = t.sent[0].size() - 1;
+    while (t.sent[0][seq].last_time == 0.0)
+      @(negedge axi_clk);
+    fork
+      begin
+        write_register(REG_LANE_MAP, 32'h0);
+        for (int l = 0; l < 4; l++)
+          t.start_resync(l, 1, 1, $realtime);
+        t.regroup_sources(0, $realtime);
+      end
+    join_none
+
+    // The write is offered at the next falling edge
+    @(negedge axi_clk);
+    written = $realtime;
+  endtask
+
+  // Offer one access a number of axi_clk cycles after the rewrite
+  task automatic probe_after(real written, int delay, bit write, logic [11:0] address, output logic [31:0] value,
+                             output int offset);
+    logic [1:0] response;
+    repeat (delay - 1)
+      @(negedge axi_clk);
+    axi_access(write, address, 32'h3000, 4'hf, value, response);
+    if (response != OKAY)
+      t.fail($sformatf("access to %h after a rewrite answered %b", address, response));
+    offset = int'($floor((axi_offer_time - written) / t.core_period + 0.5));
+    if (offset != 2 * delay)
+      t.fail($sformatf("access at delay %0d offered %0d core cycles after the rewrite", delay, offset));
+  endtask
+
+  // Wait until both groups are aligned, then read and clear EVENTS. Every lane has lost lock.
+  task automatic settle_realign(output logic [1:0] events);
+    logic [31:0] value;
+    logic [1:0] response;
+    int count;
+    count = 0;
+    do begin
+      read_plain(REG_STATUS, value);
+      if (++count > 40)
+        t.fail("the groups did not realign after a rewrite of the lane map");
+    end while (value[5:4] != 2'b11);
+    read_plain(REG_EVENTS, value);
+    if (value[31:14] != 0 || value[11:0] != 12'hf00)
+      t.fail($sformatf("EVENTS reads %h after a rewrite of the lane map", value));
+    events = value[13:12];
+    axi_write(REG_EVENTS, 32'h3fff, response);
+    if (response != OKAY)
+      t.fail($sformatf("clear of EVENTS answered %b", response));
+  endtask
+
+  // One pass of trials, each a rewrite of the lane map and one access after it. Returns whether
+  // EVENTS[13:12] read 1 at the first offset at which STATUS[5:4] read 1.
+  task automatic realign_pass(int pass, output logic [1:0] seen_first);
+    logic [1:0] status_at [int];
+    logic [1:0] seen_at [int];
+    logic [1:0] kept_at [int];
+    bit targets [int];
+    logic [31:0] value;
+    logic [1:0] events;
+    real written;
+    int offset;
+    int low;
+    int high;
+    int first [2];
+
+    // Start from a rewrite on cue
+    rewrite_on_cue(written);
+    settle_realign(events);
+
+    // Poll STATUS after one rewrite, then fill in the offsets where the groups align
+    rewrite_on_cue(written);
+    probe_after(written, 10, 0, REG_STATUS, value, offset);
+    status_at[offset] = value[5:4];
+    while (value[5:4] != 2'b11 && offset < 600) begin
+      read_plain(REG_STATUS, value);
+      offset = int'($floor((axi_offer_time - written) / t.core_period + 0.5));
+      status_at[offset] = value[5:4];
+    end
+    settle_realign(events);
+    if (events != 2'b11)
+      t.fail($sformatf("EVENTS[13:12] read %b once both groups realigned", events));
+    low = 0;
+    high = 0;
+    foreach (status_at[o]) begin
+      if (status_at[o] == 2'b00)
+        low = o;
+      if (status_at[o] == 2'b11 && high == 0)
+        high = o;
+    end
+    for (int o = low + 2; o < high; o += 2) begin
+      rewrite_on_cue(written);
+      probe_after(written, o / 2, 0, REG_STATUS, value, offset);
+      status_at[offset] = value[5:4];
+      settle_realign(events);
+      if (value[5:4] == 2'b11)
+        break;
+    end
+
+    // Find where each group aligns
+    for (int g = 0; g < 2; g++) begin
+      first[g] = -1;
+      foreach (status_at[o]) begin
+        if (status_at[o][g] && first[g] < 0)
+          first[g] = o;
+        if (!status_at[o][g] && first[g] >= 0)
+          t.fail($sformatf("pass %0d: STATUS[%0d] reads 1 at offset %0d and 0 at %0d", pass, 4 + g, first[g], o));
+      end
+      if (first[g] < 0 || !status_at.exists(first[g] - 2))
+        t.fail($sformatf("pass %0d: no STATUS read one axi_clk cycle before group %0d aligns", pass, g));
+      for (int o = first[g] - 2; o <= first[g] + 2; o += 2)
+        targets[o] = 1;
+    end
+
+    // Read EVENTS at those offsets, and clear it at the same offsets
+    foreach (targets[o]) begin
+      rewrite_on_cue(written);
+      probe_after(written, o / 2, 0, REG_EVENTS, value, offset);
+      seen_at[o] = value[13:12];
+      settle_realign(events);
+      if (events != 2'b11)
+        t.fail($sformatf("pass %0d: EVENTS[13:12] read %b after a read at offset %0d", pass, events, o));
+      rewrite_on_cue(written);
+      probe_after(written, o / 2, 1, REG_EVENTS, value, offset);
+      settle_realign(events);
+      kept_at[o] = events;
+    end
+
+    // A read sees the event from the cycle after STATUS first reads 1, and a clear in that first cycle
+    // or before leaves the bit set
+    for (int g = 0; g < 2; g++) begin
+      if (seen_at[first[g] - 2][g] || !seen_at[first[g] + 2][g])
+        t.fail($sformatf("pass %0d: EVENTS[%0d] reads %0d, %0d, %0d at offsets %0d to %0d, where STATUS[%0d] reads 0, 1, 1",
+                         pass, 12 + g, seen_at[first[g] - 2][g], seen_at[first[g]][g], seen_at[first[g] + 2][g],
+                         first[g] - 2, first[g] + 2, 4 + g));
+      for (int o = first[g] - 2; o <= first[g] + 2; o += 2)
+        if (kept_at[o][g] == seen_at[o][g])
+          t.fail($sformatf("pass %0d, offset %0d: a read of EVENTS[%0d] %s the event and a clear %s it", pass, o, 12 + g,
+                           seen_at[o][g] ? string'("saw") : string'("missed"),
+                           kept_at[o][g] ? string'("kept") : string'("cleared")));
+      seen_first[g] = seen_at[first[g]][g];
+      t.note($sformatf("pass %0d: group %0d aligns at offset %0d, EVENTS[%0d] reads %0d there", pass, g, first[g],
+                       12 + g, seen_first[g]));
+    end
+  endtask
+
+  task automatic run_realign();
+    logic [1:0] seen_first [2];
+    for (int l = 0; l < 4; l++) begin
+      t.rx_base_period[l] = 2.0 * t.core_period;
+      t.rx_ppm[l] = 0.0;
+      t.rx_phase[l] = 1.0 + 4.25 * t.core_period;
+      t.lane_skew[l] = 0.0;
+    end
+    t.tx_word_period[0] = 0.0;
+    t.tx_word_period[1] = 0.0;
+    t.watchdog_ns = 20000.0;
+    configured = 1;
+
+    start_traffic();
+    wait_aligned(4, 3000, "start");
+    write_register(REG_LANE_MAP, 32'h0);
+    for (int l = 0; l < 4; l++)
+      t.start_resync(l, 1, 1, $realtime);
+    t.regroup_sources(0, $realtime);
+
+    // Move the line one core cycle against axi_clk between the passes
+    for (int pass = 0; pass < 2; pass++) begin
+      realign_pass(pass, seen_first[pass]);
+      for (int l = 0; l < 4; l++)
+        t.rx_slip[l] = t.core_period;
+    end
+    for (int g = 0; g < 2; g++)
+      if (seen_first[0][g] == seen_first[1][g])
+        t.fail($sformatf("group %0d aligned in the same axi_clk phase in both passes", g));
+
+    // Clear each bit alone, and write 0
+    wait_aligned(4, 3000, "after the trials");
+    write_register(REG_LANE_MAP, 32'h0);
+    for (int l = 0; l < 4; l++)
+      t.start_resync(l, 1, 1, $realtime);
+    wait_aligned(4, 3000, "after the last rewrite");
+    expect_exactly(REG_EVENTS, 32'h3f00, "EVENTS after a rewrite");
+    write_register(REG_EVENTS, 32'h0);
+    expect_exactly(REG_EVENTS, 32'h3f00, "EVENTS after a write of 0");
+    write_register(REG_EVENTS, 32'h1000);
+    expect_exactly(REG_EVENTS, 32'h2f00, "EVENTS after clearing bit 12");
+    write_register(REG_EVENTS, 32'h2f00);
+    expect_exactly(REG_EVENTS, 32'h0, "EVENTS after clearing bits 13 and 11:8");
+    final_checks();
+  endtask
+
   // Main sequence
 
   initial begin
@@ -1588,6 +1944,8 @@
       "registers":  run_registers();
       "lineerrors": run_lineerrors();
       "locked":     run_locked();
+      "realign":    run_realign();
+      "events":     run_events();
       default:      t.fail($sformatf("unknown test %s", name));
     endcase
     if (!t.failed)
diff -ruN a/tb/rtmr_tb_traffic.sv b/tb/rtmr_tb_traffic.sv
--- a/tb/rtmr_tb_traffic.sv
+++ b/tb/rtmr_tb_traffic.sv
@@ -54,6 +54,8 @@
     real             rx_spread_period [4];
     real             rx_phase [4];
     real             rx_slip [4];
+    int              burst_edges [4];
+    real             burst_period [4];
     real             lane_skew [4];
     int              source_run_max = 13;
     int              source_idle_words = 2;
@@ -117,6 +119,11 @@
     int              delivered_blocks [4];
     int              most_in_flight [4];
     real             excess_words [2];
+    int              lane_map = 0;
+    bit              realign_event [2];
+    bit              realign_pending [2];
+    bit              realign_unsure [2];
+    real             realign_since [2];
 
     // Transmit side
     longint          cycle = 0;
@@ -153,6 +160,8 @@
         rx_spread_period[l] = 0.0;
         rx_phase[l] = 2.0 + 0.001 * real'(line_model::random_below(state, 2000));
         rx_slip[l] = 0.0;
+        burst_edges[l] = 0;
+        burst_period[l] = 0.0;
         lane_skew[l] = 0.0;
         tx_group[l] = 0;
         tx_delay[l] = 0;
@@ -222,6 +231,10 @@
         tx_spread_period[b] = 0.0;
         tx_spread_start[b] = 0.0;
         excess_words[b] = 0.0;
+        realign_event[b] = 0;
+        realign_pending[b] = 1;
+        realign_unsure[b] = 0;
+        realign_since[b] = 0.0;
         ready_credit[b] = 0.0;
         base_slot[b] = 0;
         for (int k = 0; k < 4; k++) begin
@@ -266,7 +279,12 @@
       return rx_ppm[lane] + spread_offset(rx_spread_ppm[lane], rx_spread_period[lane], 0.0, time_ns);
     endfunction
 
+    // Period up to the next rising edge, with burst edges first
     function real rx_period(int lane, real time_ns);
+      if (burst_edges[lane] > 0) begin
+        burst_edges[lane]--;
+        return burst_period[lane];
+      end
       return rx_base_period[lane] / (1.0 + rx_ppm_at(lane, time_ns) * 1.0e-6);
     endfunction
 
@@ -550,6 +568,7 @@
     function void regroup_sources(int map, real start_time);
       int unsigned epoch;
       bit [3:0] masks [2];
+      lane_map = map;
       case (map)
         1:       begin masks[0] = 4'b0111; masks[1] = 4'b1000; end
         2:       begin masks[0] = 4'b0001; masks[1] = 4'b1110; end
@@ -683,6 +702,7 @@
         add_counts(lane, s, 0);
       end
       sent[lane][seq].delivered = 1;
+      take_realign(lane, seq);
       add_counts(lane, seq, 1);
       next_seq[lane] = seq + 1;
       delivered_blocks[lane]++;
@@ -791,6 +811,8 @@
 
     // Drop everything in progress at a core reset
     function void core_reset_started(real when);
+      lane_map = 0;
+      realign_event = '{0, 0};
       for (int l = 0; l < 4; l++) begin
         output_ignore[l] = 1;
         underrun_armed[l] = 0;
@@ -874,6 +896,7 @@
       resync_flushed[lane] = flushed;
       resync_inflight[lane] = inflight;
       resync_time[lane] = when;
+      hunt_group(group_of(lane));
       if (flushed)
         new_segment(lane, -1);
     endfunction
@@ -895,6 +918,53 @@
       return found;
     endfunction
 
+    // Group realigned events
+    // A group that hunts is taken as realigned once it delivers a block built after the hunt began.
+    // Until then its EVENTS bit can read either way. A clear in that window leaves the bit unknown
+    // until the next hunt, because the realignment may come before or after the clear.
+    function int group_of(int lane);
+      return same_group(lane_map, 0, lane) ? 0 : 1;
+    endfunction
+
+    function void hunt_group(int group);
+      realign_pending[group] = 1;
+      realign_unsure[group] = 0;
+      realign_since[group] = $realtime;
+    endfunction
+
+    function void take_realign(int lane, int seq);
+      int group;
+      group = group_of(lane);
+      if (realign_pending[group] && sent[lane][seq].first_time > realign_since[group]) begin
+        realign_pending[group] = 0;
+        if (!realign_unsure[group])
+          realign_event[group] = 1;
+      end
+    endfunction
+
+    function bit realign_known(int group);
+      return !realign_pending[group] && !realign_unsure[group];
+    endfunction
+
+    // Check bits 31:12 of an EVENTS read and return bits 11:0
+    function logic [31:0] take_events(logic [31:0] value);
+      if (value[31:14] != 0)
+        fail($sformatf("EVENTS reads %h, with bits above 13 set", value));
+      for (int g = 0; g < 2; g++)
+        if (realign_known(g) && value[12 + g] != realign_event[g])
+          fail($sformatf("EVENTS reads %h, expected bit %0d (group %0d realigned) %0d", value, 12 + g, g,
+                         realign_event[g]));
+      return value & 32'hfff;
+    endfunction
+
+    function void clear_events(logic [31:0] data);
+      for (int g = 0; g < 2; g++)
+        if (data[12 + g]) begin
+          realign_event[g] = 0;
+          realign_unsure[g] = realign_pending[g];
+        end
+    endfunction
+
     static function bit same_group(int map, int lane, int other);
       case (map)
         1:       return (lane < 3) == (other < 3);
