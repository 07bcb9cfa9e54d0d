// Four-state reset testbench

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 0.941176;
  localparam real RX_PERIOD = 2.1875;
  localparam int  CONTROL_BITS = 29;

  // Reset timing, in units of the slowest clock (rx_clkN)
  localparam real SLOW_PERIOD = RX_PERIOD;
  localparam int  IDLE_CYCLES = 8;
  localparam int  RESET_CYCLES = 24;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  RUN_CYCLES = 200;

  // Ports
  reg          core_clk = 1'b0;
  reg          axi_clk = 1'b0;
  reg  [3:0]   rx_clk = 4'h0;
  reg          core_rst_n = 1'b1;
  reg          axi_rst_n = 1'b1;
  reg  [3:0]   rx_rst_n = 4'hf;
  reg  [111:0] rx_data [0:3];
  wire [111:0] tx_data [0:3];
  wire [3:0]   tx_valid;
  reg  [3:0]   tx_ready = 4'h0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'h0000;
  wire [15:0]  scan_out;
  reg          s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  reg  [11:0]  s_axi_awaddr = 12'h000;
  reg          s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  reg  [31:0]  s_axi_wdata = 32'h0;
  reg  [3:0]   s_axi_wstrb = 4'hf;
  wire         s_axi_bvalid;
  reg          s_axi_bready = 1'b1;
  wire [1:0]   s_axi_bresp;
  reg          s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  reg  [11:0]  s_axi_araddr = 12'h000;
  wire         s_axi_rvalid;
  reg          s_axi_rready = 1'b1;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;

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

  // Control outputs, in the order of the names below
  wire [CONTROL_BITS-1:0] control = {
    tx_valid,
    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
    s_axi_arready, s_axi_rvalid, s_axi_rresp,
    scan_out
  };

  function automatic string control_name(input integer bit_index);
    if (bit_index >= 25)
      control_name = $sformatf("tx_valid%0d", bit_index - 25);
    else if (bit_index == 24)
      control_name = "s_axi_awready";
    else if (bit_index == 23)
      control_name = "s_axi_wready";
    else if (bit_index == 22)
      control_name = "s_axi_bvalid";
    else if (bit_index >= 20)
      control_name = $sformatf("s_axi_bresp[%0d]", bit_index - 20);
    else if (bit_index == 19)
      control_name = "s_axi_arready";
    else if (bit_index == 18)
      control_name = "s_axi_rvalid";
    else if (bit_index >= 16)
      control_name = $sformatf("s_axi_rresp[%0d]", bit_index - 16);
    else
      control_name = $sformatf("scan_out[%0d]", bit_index);
  endfunction

  function automatic integer unknown_bits(input [511:0] value, input integer width);
    integer index;
    begin
      unknown_bits = 0;
      for (index = 0; index < width; index = index + 1)
        if (value[index] !== 1'b0 && value[index] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  // Clocks
  // axi_clk toggles on the core rising edge, so the two stay edge-aligned
  // however the core half period rounds.
  initial forever begin
    #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    if (core_clk)
      axi_clk = ~axi_clk;
  end

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : line
      integer seed = 17 + lane;

      // Start each receive clock at its own phase
      initial begin
        rx_data[lane] = 112'h0;
        #(0.31 + 0.43 * lane);
        forever begin
          rx_clk[lane] = 1'b1;
          #(RX_PERIOD / 2.0) rx_clk[lane] = 1'b0;
          #(RX_PERIOD / 2.0);
        end
      end

      // Change the line data after the rising edge, away from the falling-edge capture
      always @(posedge rx_clk[lane])
        rx_data[lane] <= #(RX_PERIOD / 4.0)
          {$random(seed), $random(seed), $random(seed), $random(seed)};
    end
  endgenerate

  // Drive the ready and scan inputs from known random values
  integer input_seed = 5;
  always @(posedge core_clk) begin
    tx_ready <= #(CORE_PERIOD / 4.0) $random(input_seed);
    scan_in <= #(CORE_PERIOD / 4.0) $random(input_seed);
  end

  // Watch the control outputs once the resets have taken hold
  reg     checking = 1'b0;
  integer samples = 0;
  integer unknown_samples = 0;
  integer unknown_count [0:CONTROL_BITS-1];
  real    first_unknown [0:CONTROL_BITS-1];
  integer bit_index;

  initial
    for (bit_index = 0; bit_index < CONTROL_BITS; bit_index = bit_index + 1)
      unknown_count[bit_index] = 0;

  always @(negedge core_clk)
    if (checking) begin
      samples = samples + 1;
      if (unknown_bits(control, CONTROL_BITS) != 0)
        unknown_samples = unknown_samples + 1;
      for (bit_index = 0; bit_index < CONTROL_BITS; bit_index = bit_index + 1)
        if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
          if (unknown_count[bit_index] == 0)
            first_unknown[bit_index] = $realtime;
          unknown_count[bit_index] = unknown_count[bit_index] + 1;
        end
    end

  // Run the reset sequence
  integer failed_bits;
  integer data_unknown;
  integer index;

  initial begin
    $display("reset_xcheck: clocks running, every reset inactive");
    #(IDLE_CYCLES * SLOW_PERIOD);
    $display("reset_xcheck: %0d of %0d control outputs unknown before reset",
             unknown_bits(control, CONTROL_BITS), CONTROL_BITS);

    $display("reset_xcheck: asserting every reset at %0.3f ns", $realtime);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    #(SETTLE_CYCLES * SLOW_PERIOD);
    checking = 1'b1;
    $display("reset_xcheck: checking from %0.3f ns", $realtime);
    #((RESET_CYCLES - SETTLE_CYCLES) * SLOW_PERIOD);

    // Release the ports one at a time, out of step with every clock
    $display("reset_xcheck: releasing the resets at %0.3f ns", $realtime);
    #0.137 rx_rst_n[2] = 1'b1;
    #0.611 core_rst_n = 1'b1;
    #0.289 rx_rst_n[0] = 1'b1;
    #0.853 axi_rst_n = 1'b1;
    #0.397 rx_rst_n[3] = 1'b1;
    #0.512 rx_rst_n[1] = 1'b1;
    #(RUN_CYCLES * SLOW_PERIOD);
    checking = 1'b0;

    // Report each unknown output and the verdict
    failed_bits = 0;
    for (bit_index = CONTROL_BITS - 1; bit_index >= 0; bit_index = bit_index - 1)
      if (unknown_count[bit_index] != 0) begin
        failed_bits = failed_bits + 1;
        $display("reset_xcheck: %0s unknown in %0d of %0d samples, first at %0.3f ns",
                 control_name(bit_index), unknown_count[bit_index], samples, first_unknown[bit_index]);
      end
    data_unknown = unknown_bits(s_axi_rdata, 32);
    for (index = 0; index < 4; index = index + 1)
      data_unknown = data_unknown + unknown_bits(tx_data[index], 112);
    $display("reset_xcheck: %0d control outputs, %0d samples each, %0d samples with an unknown output",
             CONTROL_BITS, samples, unknown_samples);
    $display("reset_xcheck: at the end, %0d of 480 data outputs unknown (not checked)", data_unknown);
    $display("reset_xcheck: final tx_valid %b, AXI ready %b%b%b, bvalid %b, rvalid %b, bresp %b, rresp %b, scan_out %h",
             tx_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
             s_axi_bresp, s_axi_rresp, scan_out);
    if (failed_bits == 0 && samples > 0)
      $display("reset_xcheck: PASS");
    else
      $display("reset_xcheck: FAIL, %0d control outputs unknown after reset", failed_bits);
    $finish;
  end

endmodule
