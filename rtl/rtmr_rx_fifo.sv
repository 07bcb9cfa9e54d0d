// Receive clock-crossing FIFO

module rtmr_rx_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic [95:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic        scan_en,
  output logic        rd_valid,
  output logic [95:0] rd_data,
  input  logic        rd_ready,
  output logic        rd_overflow,
  output logic        rd_rx_reset
);

  logic [767:0] entries;

  // Write side state
  logic       wr_hold;
  logic       wr_acknowledged;
  logic       rd_request_at_wr;
  logic       rd_hold_at_wr;
  logic [3:0] wr_binary;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_at_wr;
  logic       wr_full;
  logic       wr_write;
  logic       overflow_toggle;
  logic [3:0] wr_binary_next;

  // Read side state
  logic       rd_request;
  logic       wr_hold_at_rd;
  logic       rd_hold;
  logic       rd_hold_state;
  logic [3:0] rd_binary;
  logic [3:0] rd_gray;
  logic [7:0] rd_select;
  logic [3:0] wr_gray_at_rd;
  logic       rd_pop;
  logic       overflow_toggle_at_rd;
  logic       overflow_toggle_seen;
  logic [3:0] rd_binary_next;

  // Cross each side's reset state
  rtmr_sync rd_request_sync (.clk(wr_clk), .d(rd_request), .q(rd_request_at_wr));
  rtmr_sync rd_hold_sync (.clk(wr_clk), .d(rd_hold_state), .q(rd_hold_at_wr));
  rtmr_sync wr_hold_sync (.clk(rd_clk), .d(wr_hold), .q(wr_hold_at_rd));

  // Cross the Gray pointers bit by bit
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    rtmr_sync rd_pointer_sync (.clk(wr_clk), .d(rd_gray[bit_index]), .q(rd_gray_at_wr[bit_index]));
    rtmr_sync wr_pointer_sync (.clk(rd_clk), .d(wr_gray[bit_index]), .q(wr_gray_at_rd[bit_index]));
  end

  // Cross the overflow event
  rtmr_sync overflow_sync (.clk(rd_clk), .d(overflow_toggle), .q(overflow_toggle_at_rd));

  // Hold the write side in reset while either side asks for it. The hold
  // also lasts until the read side has been seen in hold, so that both
  // pointers have been cleared and crossed before either side restarts.
  always_ff @(posedge wr_clk) begin
    if (!wr_hold) begin
      wr_acknowledged <= 1'b0;
    end else if (rd_hold_at_wr) begin
      wr_acknowledged <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_hold <= wr_rst | rd_request_at_wr | (wr_hold & ~wr_acknowledged);
  end

  // Check for a full FIFO against the read pointer
  assign wr_full = (wr_gray == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]});
  assign wr_write = ~wr_rst & ~wr_hold & ~wr_full;
  assign wr_binary_next = wr_binary + 4'd1;

  // Advance the write pointer. It is cleared by the registered hold flag, a
  // write cycle after the flag itself, so that the read side always sees the
  // hold before the pointer jumps.
  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_binary <= '0;
      wr_gray <= '0;
      overflow_toggle <= 1'b0;
    end else if (!wr_rst) begin
      if (wr_full) begin
        overflow_toggle <= ~overflow_toggle;
      end else begin
        wr_binary <= wr_binary_next;
        wr_gray <= wr_binary_next ^ {1'b0, wr_binary_next[3:1]};
      end
    end
  end

  // Store each entry on its own gated clock
  for (genvar entry_index = 0; entry_index < 8; entry_index++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = wr_write & (wr_binary[2:0] == 3'(entry_index));

    rtmr_clock_gate entry_gate (
      .clk(wr_clk),
      .enable(entry_write),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [95:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= wr_data;
    end

    assign entries[96*entry_index +: 96] = stored;
  end

  // Keep the read side's request up until the write side has been seen in
  // hold, because a short core reset can fall between two write clock edges.
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_request <= 1'b1;
    end else if (wr_hold_at_rd) begin
      rd_request <= 1'b0;
    end
  end

  assign rd_hold = rd_rst | rd_request | wr_hold_at_rd;

  always_ff @(posedge rd_clk) begin
    rd_hold_state <= rd_hold;
  end

  // Pop against the synchronized write pointer. The valid is gated by the
  // registered hold, to keep reset off the pop path. A word popped in the
  // first hold cycle is dropped by block align, which sees the same reset.
  assign rd_valid = ~rd_hold_state & (rd_gray != wr_gray_at_rd);
  assign rd_pop = rd_valid & rd_ready;

  // Read through a one-hot select, which loads each select line with one
  // word rather than every entry
  always_comb begin
    rd_data = '0;
    for (int entry_index = 0; entry_index < 8; entry_index++) begin
      rd_data = rd_data | (entries[96*entry_index +: 96] & {96{rd_select[entry_index]}});
    end
  end

  assign rd_binary_next = rd_binary + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_binary <= '0;
      rd_gray <= '0;
      rd_select <= 8'b0000_0001;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ {1'b0, rd_binary_next[3:1]};
      rd_select <= {rd_select[6:0], rd_select[7]};
    end
  end

  // Turn overflow toggles into pulses
  always_ff @(posedge rd_clk) begin
    overflow_toggle_seen <= overflow_toggle_at_rd;
  end

  assign rd_overflow = ~rd_hold & (overflow_toggle_at_rd ^ overflow_toggle_seen);
  assign rd_rx_reset = wr_hold_at_rd;

endmodule
