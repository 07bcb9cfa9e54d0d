// AXI4-Lite slave

module rtmr_axi_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_hold,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [13:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:2] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        request_toggle,
  output logic [9:0]  request_address,
  output logic [13:0] request_data,
  output logic        request_map_write,
  output logic        request_events_write,
  output logic        request_log_status_write,
  output logic [15:0] request_counter_write,
  output logic        request_log_pop,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [9:0] ADDR_LANE_MAP   = 10'h001;
  localparam logic [9:0] ADDR_EVENTS     = 10'h003;
  localparam logic [5:0] ADDR_COUNTERS   = 6'h04;
  localparam logic [9:0] ADDR_LOG_POP    = 10'h080;
  localparam logic [9:0] ADDR_LOG_STATUS = 10'h081;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT_CORE,
    RESPOND
  } state_t;

  state_t      state;
  logic        request_write;
  logic        awvalid_q;
  logic        wvalid_q;
  logic        arvalid_q;
  logic        write_ready;
  logic        read_ready;
  logic        write_take;
  logic        read_take;
  logic        bvalid;
  logic        rvalid;
  logic        error;
  logic [31:0] rdata;
  logic        response_done;

  // Register the request valids
  always_ff @(posedge clk) begin
    if (rst) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axi_awvalid;
      wvalid_q  <= s_axi_wvalid;
      arvalid_q <= s_axi_arvalid;
    end
  end

  // Take an access only where the port's valids meet the ready. A manager in
  // reset drops its valids under a ready that the registered copies raised.
  assign write_take = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign read_take  = read_ready && s_axi_arvalid;

  // Capture address and data under the ready
  always_ff @(posedge clk) begin
    if (write_ready) begin
      request_address <= s_axi_awaddr;
      request_data    <= s_axi_wdata;
    end else if (read_ready) begin
      request_address <= s_axi_araddr;
    end
  end

  // Decode the register that the access writes or pops
  // Registering the selects with the address leaves the core domain an AND
  // of a select with its access, and no address compare after the request
  // toggle, which is launched on axi_clk and timed in one core period.
  always_ff @(posedge clk) begin
    if (write_ready) begin
      request_map_write        <= s_axi_awaddr == ADDR_LANE_MAP;
      request_events_write     <= s_axi_awaddr == ADDR_EVENTS;
      request_log_status_write <= s_axi_awaddr == ADDR_LOG_STATUS;
      request_log_pop          <= 1'b0;
      for (int index = 0; index < 16; index++) begin
        request_counter_write[index] <= s_axi_awaddr == {ADDR_COUNTERS, 4'(index)};
      end
    end else if (read_ready) begin
      request_map_write        <= 1'b0;
      request_events_write     <= 1'b0;
      request_log_status_write <= 1'b0;
      request_log_pop          <= s_axi_araddr == ADDR_LOG_POP;
      request_counter_write    <= '0;
    end
  end

  assign response_done = (response_toggle == request_toggle);

  // Sequence one access at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
      bvalid      <= 1'b0;
      rvalid      <= 1'b0;
    end else begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
      case (state)
        IDLE: begin
          if (!core_hold && awvalid_q && wvalid_q) begin
            state       <= TAKE_WRITE;
            write_ready <= 1'b1;
          end else if (!core_hold && arvalid_q) begin
            state      <= TAKE_READ;
            read_ready <= 1'b1;
          end
        end
        TAKE_WRITE: begin
          state <= write_take ? WAIT_CORE : IDLE;
        end
        TAKE_READ: begin
          state <= read_take ? WAIT_CORE : IDLE;
        end
        WAIT_CORE: begin
          if (response_done) begin
            state  <= RESPOND;
            bvalid <= request_write;
            rvalid <= !request_write;
          end
        end
        RESPOND: begin
          // Take bready and rready straight into the valid flops. A registered
          // copy would come a cycle late and let the manager take a second response.
          if ((bvalid && s_axi_bready) || (rvalid && s_axi_rready)) begin
            state  <= IDLE;
            bvalid <= 1'b0;
            rvalid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Mark the request kind
  always_ff @(posedge clk) begin
    if (write_take) begin
      request_write <= 1'b1;
    end else if (read_take) begin
      request_write <= 1'b0;
    end
  end

  // Toggle the request at the handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      request_toggle <= 1'b0;
    end else if (write_take || read_take) begin
      request_toggle <= !request_toggle;
    end
  end

  // Latch the response, with read data 0 on an error
  always_ff @(posedge clk) begin
    if (rst) begin
      error <= 1'b0;
    end else if (state == WAIT_CORE) begin
      error <= response_error;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_CORE) begin
      rdata <= response_error ? '0 : response_data;
    end
  end

  // Mask the handshake outputs in reset, so that nothing is taken at the
  // edge at which the reset clears the slave.
  assign s_axi_awready = write_ready && !rst;
  assign s_axi_wready  = write_ready && !rst;
  assign s_axi_arready = read_ready && !rst;
  assign s_axi_bvalid  = bvalid && !rst;
  assign s_axi_bresp   = {error, 1'b0};
  assign s_axi_rvalid  = rvalid && !rst;
  assign s_axi_rdata   = rdata;
  assign s_axi_rresp   = {error, 1'b0};

endmodule
