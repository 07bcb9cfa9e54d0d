// Transmit port buffer

module rtmr_tx_port
  import rtmr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [111:0] in_data,
  output logic         credit_return,
  output logic         word_accepted,
  output logic [111:0] tx_data,
  output logic         tx_valid,
  input  logic         tx_ready
);

  // The output register holds one word and the queue the rest
  localparam int QUEUE_DEPTH = TX_PORT_DEPTH - 1;

  logic [111:0] entries [QUEUE_DEPTH];
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
  logic [2:0]   queue_count;
  logic         queue_empty;
  logic         accepted;

  assign queue_empty = (queue_count == '0);

  // Write every arriving word into the free slot
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (in_valid && write_slot == slot) begin
        entries[slot] <= in_data;
      end
    end
  end

  // Work out both outcomes, then let tx_ready pick one. tx_ready arrives
  // late in the cycle, so it must only select between ready-made values.
  logic       stall_free;
  logic       stall_push;
  logic       stall_pop;
  logic       stall_valid;
  logic       ready_push;
  logic       ready_pop;
  logic       ready_valid;
  logic [2:0] stall_count;
  logic [2:0] ready_count;
  logic [1:0] write_slot_next;
  logic [1:0] read_slot_next;
  logic [111:0] load_data;

  assign stall_free = ~tx_valid;
  assign stall_push = in_valid & ~(stall_free & queue_empty);
  assign stall_pop = stall_free & ~queue_empty;
  assign stall_valid = tx_valid | ~queue_empty | in_valid;
  assign stall_count = queue_count + {2'b0, stall_push} - {2'b0, stall_pop};

  assign ready_push = in_valid & ~queue_empty;
  assign ready_pop = ~queue_empty;
  assign ready_valid = ~queue_empty | in_valid;
  assign ready_count = queue_count + {2'b0, ready_push} - {2'b0, ready_pop};

  assign write_slot_next = (write_slot == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_slot + 2'd1;
  assign read_slot_next = (read_slot == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_slot + 2'd1;
  assign load_data = queue_empty ? in_data : entries[read_slot];

  // Update the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot <= '0;
      queue_count <= '0;
    end else if (tx_ready) begin
      queue_count <= ready_count;
      if (ready_push) begin
        write_slot <= write_slot_next;
      end
      if (ready_pop) begin
        read_slot <= read_slot_next;
      end
    end else begin
      queue_count <= stall_count;
      if (stall_push) begin
        write_slot <= write_slot_next;
      end
      if (stall_pop) begin
        read_slot <= read_slot_next;
      end
    end
  end

  // Load the output register when it is empty or being taken
  logic [111:0] stall_data;

  assign stall_data = tx_valid ? tx_data : load_data;

  always_ff @(posedge clk) begin
    tx_data <= tx_ready ? load_data : stall_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      accepted <= 1'b0;
    end else if (tx_ready) begin
      tx_valid <= ready_valid;
      accepted <= tx_valid;
    end else begin
      tx_valid <= stall_valid;
      accepted <= 1'b0;
    end
  end

  // Return a credit for every word taken
  assign credit_return = accepted;
  assign word_accepted = accepted;

  // Check that the gearbox never overruns its credits
  always_ff @(posedge clk) begin
    if (!rst && in_valid) begin
      assert (queue_count < 3'(QUEUE_DEPTH) || !tx_valid);
    end
  end

endmodule
