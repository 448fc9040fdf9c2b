// -----------------------------------------------------------------------------
// fakeregfile_64x64.sv  simulation model of the 64 x 64 register file
// -----------------------------------------------------------------------------

// One read and one write port on their own clocks. A write changes only the
// bits whose wmask_in bit is 1. A read in the same clock edge as a write of
// the same word returns the old word. rdata_out holds between reads.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // read port
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
