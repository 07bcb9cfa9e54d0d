// Catboat-RTMR top level

module rtmr (
  input  logic [111:0] rx_data0,
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic [111:0] rx_data1,
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic [111:0] rx_data2,
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic [111:0] rx_data3,
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,

  output logic [111:0] tx_data0,
  output logic         tx_valid0,
  input  logic         tx_ready0,
  output logic [111:0] tx_data1,
  output logic         tx_valid1,
  input  logic         tx_ready1,
  output logic [111:0] tx_data2,
  output logic         tx_valid2,
  input  logic         tx_ready2,
  output logic [111:0] tx_data3,
  output logic         tx_valid3,
  input  logic         tx_ready3,

  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  // Scan chains are stitched by the flow after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // Registers are word aligned and written whole, and no field lies above
  // bit 11.
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  logic [3:0]        rx_clk;
  logic [3:0]        rx_rst_n;
  logic [3:0][111:0] rx_data;
  logic [3:0][111:0] tx_data;
  logic [3:0]        tx_valid;
  logic [3:0]        tx_ready;

  logic              core_rst;
  logic              core_rst_next;
  logic              core_rst_hold;
  logic              axi_rst;
  logic [3:0]        rx_rst;

  logic [3:0]        locked;
  logic [3:0]        flush;
  logic [3:0]        fifo_overflow;
  logic [3:0]        head_valid;
  logic [3:0]        head_align;
  logic [3:0]        buffer_full;
  logic [3:0]        deskew_overflow;
  logic [3:0]        head_drop;
  logic [3:0]        head_release;
  logic [3:0][15:0]  start_word;
  logic [3:0][15:0]  tx_count;
  logic [3:0]        count_hold;
  logic [3:0]        tx_idle;
  logic [3:0]        word_accepted;
  logic [3:0]        status_valid;
  logic [3:0]        status_uncorrectable;
  logic [3:0]        status_crc_error;
  logic [3:0][3:0]   status_corrected;

  logic [1:0]        lane_map;
  logic              lane_map_write;
  logic [1:0]        group_aligned;

  logic              request_toggle;
  logic [9:0]        request_address;
  logic [13:0]       request_data;
  logic              request_map_write;
  logic              request_events_write;
  logic              request_log_status_write;
  logic [15:0]       request_counter_write;
  logic              request_log_pop;
  logic              response_toggle;
  logic              response_error;
  logic [31:0]       response_data;

  // Gather lane ports
  assign rx_clk   = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data  = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign tx_ready = {tx_ready3, tx_ready2, tx_ready1, tx_ready0};

  assign tx_data0  = tx_data[0];
  assign tx_data1  = tx_data[1];
  assign tx_data2  = tx_data[2];
  assign tx_data3  = tx_data[3];
  assign tx_valid0 = tx_valid[0];
  assign tx_valid1 = tx_valid[1];
  assign tx_valid2 = tx_valid[2];
  assign tx_valid3 = tx_valid[3];

  assign scan_out = '0;

  // Synchronize the domain resets
  rtmr_reset_sync core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst),
    .rst_next (core_rst_next),
    .rst_hold (core_rst_hold)
  );

  rtmr_reset_sync axi_reset_sync (
    .clk      (axi_clk),
    .rst_n_in (axi_rst_n),
    .rst      (axi_rst),
    .rst_next (),
    .rst_hold ()
  );

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    rtmr_reset_sync rx_reset_sync (
      .clk      (rx_clk[lane]),
      .rst_n_in (rx_rst_n[lane]),
      .rst      (rx_rst[lane]),
      .rst_next (),
      .rst_hold ()
    );

    rtmr_lane lane_pipe (
      .rx_clk               (rx_clk[lane]),
      .rx_rst               (rx_rst[lane]),
      .rx_data              (rx_data[lane]),
      .clk                  (core_clk),
      .rst                  (core_rst),
      .rst_next             (core_rst_next),
      .scan_en              (scan_en),
      .tx_data              (tx_data[lane]),
      .tx_valid             (tx_valid[lane]),
      .tx_ready             (tx_ready[lane]),
      .lane_map_write       (lane_map_write),
      .locked               (locked[lane]),
      .flush                (flush[lane]),
      .fifo_overflow        (fifo_overflow[lane]),
      .head_valid           (head_valid[lane]),
      .head_align           (head_align[lane]),
      .buffer_full          (buffer_full[lane]),
      .deskew_overflow      (deskew_overflow[lane]),
      .head_drop            (head_drop[lane]),
      .head_release         (head_release[lane]),
      .start_word           (start_word[lane]),
      .tx_count             (tx_count[lane]),
      .count_hold           (count_hold[lane]),
      .tx_idle              (tx_idle[lane]),
      .word_accepted        (word_accepted[lane]),
      .status_valid         (status_valid[lane]),
      .status_uncorrectable (status_uncorrectable[lane]),
      .status_crc_error     (status_crc_error[lane]),
      .status_corrected     (status_corrected[lane])
    );
  end

  // Run the deskew groups
  rtmr_deskew_ctrl deskew_ctrl (
    .clk             (core_clk),
    .rst             (core_rst),
    .lane_map        (lane_map),
    .lane_map_write  (lane_map_write),
    .locked          (locked),
    .flush           (flush),
    .head_valid      (head_valid),
    .head_align      (head_align),
    .buffer_full     (buffer_full),
    .deskew_overflow (deskew_overflow),
    .head_drop       (head_drop),
    .head_release    (head_release),
    .start_word      (start_word),
    .tx_count        (tx_count),
    .count_hold      (count_hold),
    .tx_idle         (tx_idle),
    .word_accepted   (word_accepted),
    .group_aligned   (group_aligned)
  );

  // Open the register block's clock gates in reset from a copy of the
  // core reset. The copy is stored inverted so that synthesis does not merge
  // it with the synchronizer's last stage, and it drives the gates alone.
  logic regs_gate_rst_n;

  always_ff @(posedge core_clk) begin
    regs_gate_rst_n <= ~core_rst_next;
  end

  // Connect the registers to the AXI slave
  rtmr_regs regs (
    .clk                      (core_clk),
    .rst                      (core_rst),
    .gate_rst                 (~regs_gate_rst_n),
    .axi_rst                  (axi_rst),
    .scan_en                  (scan_en),
    .request_toggle           (request_toggle),
    .request_address          (request_address),
    .request_data             (request_data),
    .request_map_write        (request_map_write),
    .request_events_write     (request_events_write),
    .request_log_status_write (request_log_status_write),
    .request_counter_write    (request_counter_write),
    .request_log_pop          (request_log_pop),
    .response_toggle          (response_toggle),
    .response_error           (response_error),
    .response_data            (response_data),
    .status_valid             (status_valid),
    .status_uncorrectable     (status_uncorrectable),
    .status_crc_error         (status_crc_error),
    .status_corrected         (status_corrected),
    .locked                   (locked),
    .flush                    (flush),
    .fifo_overflow            (fifo_overflow),
    .deskew_overflow          (deskew_overflow),
    .group_aligned            (group_aligned),
    .lane_map                 (lane_map),
    .lane_map_write           (lane_map_write)
  );

  rtmr_axi_slave axi_slave (
    .clk                      (axi_clk),
    .rst                      (axi_rst),
    .core_hold                (core_rst_hold),
    .s_axi_awvalid            (s_axi_awvalid),
    .s_axi_awready            (s_axi_awready),
    .s_axi_awaddr             (s_axi_awaddr[11:2]),
    .s_axi_wvalid             (s_axi_wvalid),
    .s_axi_wready             (s_axi_wready),
    .s_axi_wdata              (s_axi_wdata[13:0]),
    .s_axi_bvalid             (s_axi_bvalid),
    .s_axi_bready             (s_axi_bready),
    .s_axi_bresp              (s_axi_bresp),
    .s_axi_arvalid            (s_axi_arvalid),
    .s_axi_arready            (s_axi_arready),
    .s_axi_araddr             (s_axi_araddr[11:2]),
    .s_axi_rvalid             (s_axi_rvalid),
    .s_axi_rready             (s_axi_rready),
    .s_axi_rdata              (s_axi_rdata),
    .s_axi_rresp              (s_axi_rresp),
    .request_toggle           (request_toggle),
    .request_address          (request_address),
    .request_data             (request_data),
    .request_map_write        (request_map_write),
    .request_events_write     (request_events_write),
    .request_log_status_write (request_log_status_write),
    .request_counter_write    (request_counter_write),
    .request_log_pop          (request_log_pop),
    .response_toggle          (response_toggle),
    .response_error           (response_error),
    .response_data            (response_data)
  );

endmodule
