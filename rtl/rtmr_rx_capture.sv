// Receive word capture

module rtmr_rx_capture (
  input  logic         clk,
  input  logic [111:0] rx_data,
  output logic [111:0] data
);

  logic [111:0] sampled;

  // Sample mid-eye on the falling edge
  always_ff @(negedge clk) begin
    sampled <= rx_data;
  end

  // Retime to the rising edge
  always_ff @(posedge clk) begin
    data <= sampled;
  end

endmodule
