// -----------------------------------------------------------------------------
// kdc_sram_visited.sv  visited bitmap register file, 64 x 64
// -----------------------------------------------------------------------------

module kdc_sram_visited (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic read_clk;
  logic write_clk;

  // read port clock
  kdc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rd_en),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // write port clock
  kdc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wr_en),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
