// -----------------------------------------------------------------------------
// fakeram7_256x32.sv  simulation model of the 256 x 32 SRAM macro
// -----------------------------------------------------------------------------

// Single port. A write overwrites the whole word. Every access, write
// included, registers the word's previous content on rd_out, which holds
// between accesses.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
