// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer MAX_LENGTH = 8192;
  localparam real    PERIOD = 10.0;

  // Ports
  // Every clock port carries the test clock and every reset is held
  // inactive, as in shift mode.
  reg          test_clk = 1'b0;
  reg          scan_en = 1'b1;
  reg  [15:0]  scan_in = 16'hxxxx;
  wire [15:0]  scan_out;
  wire [111:0] tx_data [0:3];
  wire [3:0]   tx_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;

  rtmr dut (
    .rx_data0      (112'h0),
    .rx_clk0       (test_clk),
    .rx_rst_n0     (1'b1),
    .rx_data1      (112'h0),
    .rx_clk1       (test_clk),
    .rx_rst_n1     (1'b1),
    .rx_data2      (112'h0),
    .rx_clk2       (test_clk),
    .rx_rst_n2     (1'b1),
    .rx_data3      (112'h0),
    .rx_clk3       (test_clk),
    .rx_rst_n3     (1'b1),
    .tx_data0      (tx_data[0]),
    .tx_valid0     (tx_valid[0]),
    .tx_ready0     (1'b0),
    .tx_data1      (tx_data[1]),
    .tx_valid1     (tx_valid[1]),
    .tx_ready1     (1'b0),
    .tx_data2      (tx_data[2]),
    .tx_valid2     (tx_valid[2]),
    .tx_ready2     (1'b0),
    .tx_data3      (tx_data[3]),
    .tx_valid3     (tx_valid[3]),
    .tx_ready3     (1'b0),
    .core_clk      (test_clk),
    .axi_clk       (test_clk),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'h000),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'h000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // Chains, from the tracing script
  integer                length [0:CHAINS-1];
  integer                delay [0:CHAINS-1];
  integer                invert [0:CHAINS-1];
  reg [MAX_LENGTH-1:0]   pattern [0:CHAINS-1];
  integer                compared [0:CHAINS-1];
  integer                mismatches [0:CHAINS-1];
  integer                unknowns [0:CHAINS-1];
  integer                first_error [0:CHAINS-1];
  integer                chain;
  integer                bit_index;
  integer                seed;
  integer                load_end;
  integer                cycles;
  integer                cycle;
  integer                position;
  integer                failed;
  integer                value;
  reg [CHAINS-1:0]       selected;
  reg                    expected;

  initial begin
    // Read the chain lengths and the pattern seed
    failed = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("chains=%h", selected))
      selected = 16'hffff;
    load_end = 0;
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value))
        length[chain] = value;
      if ($value$plusargs($sformatf("delay%0d=%%d", chain), value))
        delay[chain] = value;
      else
        length[chain] = 0;
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value))
        invert[chain] = value;
      else
        length[chain] = 0;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan_shift: FAIL, no usable length for chain %0d", chain);
        $finish;
      end
      if (selected[chain] && length[chain] > load_end)
        load_end = length[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
      for (bit_index = 0; bit_index < length[chain]; bit_index = bit_index + 1)
        pattern[chain][bit_index] = $random(seed);
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (selected[chain] && load_end + delay[chain] > cycles)
        cycles = load_end + delay[chain];

    // Shift
    // Each chain takes its pattern in the cycles just before load_end and
    // an unknown bit at every other cycle. A chain longer than traced then
    // shows an unknown bit, and a shorter one a shifted pattern.
    $display("scan_shift: loading for %0d cycles, %0d cycles in all", load_end, cycles);
    #(PERIOD);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      test_clk = 1'b1;
      #(PERIOD / 4.0);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        position = cycle - (load_end - length[chain]);
        if (selected[chain] && position >= 0 && position < length[chain])
          scan_in[chain] = pattern[chain][position];
        else
          scan_in[chain] = 1'bx;
      end
      #(PERIOD / 4.0);
      test_clk = 1'b0;
      #(PERIOD / 4.0);

      // Compare the unloaded bit of each chain
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        position = cycle - delay[chain] - (load_end - length[chain]);
        if (selected[chain] && position >= 0 && position < length[chain]) begin
          expected = pattern[chain][position] ^ (invert[chain] != 0);
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
            unknowns[chain] = unknowns[chain] + 1;
          else if (scan_out[chain] !== expected)
            mismatches[chain] = mismatches[chain] + 1;
          if (scan_out[chain] !== expected && first_error[chain] < 0)
            first_error[chain] = position;
        end
      end
      #(PERIOD / 4.0);
      if ((cycle + 1) % 500 == 0)
        $display("scan_shift: cycle %0d of %0d", cycle + 1, cycles);
    end

    // Report every chain
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (selected[chain]) begin
        if (compared[chain] != length[chain] || mismatches[chain] != 0 || unknowns[chain] != 0)
          failed = failed + 1;
        if (first_error[chain] < 0)
          $display("scan_shift: chain %2d length %5d, %5d bits unloaded, none wrong or unknown",
                   chain, length[chain], compared[chain]);
        else
          $display("scan_shift: chain %2d length %5d, %5d bits unloaded, %0d wrong, %0d unknown, first at bit %0d",
                   chain, length[chain], compared[chain], mismatches[chain], unknowns[chain], first_error[chain]);
      end
    if (selected == 0)
      $display("scan_shift: FAIL, no chain selected");
    else if (failed == 0)
      $display("scan_shift: PASS");
    else
      $display("scan_shift: FAIL, %0d failing chains", failed);
    $finish;
  end

endmodule
