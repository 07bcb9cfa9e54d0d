// Two-port 128x64 register file

module rtmr_sram_2p (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  fakeregfile_128x64 macro (
    .rclk(clk),
    .wclk(clk),
    .rdata_out(read_data),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
