// Reset synchronizer

module rtmr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst,
  output logic rst_next,
  output logic rst_hold
);

  logic [3:0] stage;

  // Sample the port through two flops, then retime through two more
  always_ff @(posedge clk) begin
    stage <= {stage[2:0], ~rst_n_in};
  end

  assign rst = stage[3];
  assign rst_next = stage[2];

  // Hold off from the first synchronized stage until the last one clears
  assign rst_hold = |stage[3:1];

endmodule
