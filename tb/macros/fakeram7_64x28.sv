// -----------------------------------------------------------------------------
// fakeram7_64x28.sv  simulation model of the 64 x 28 SRAM macro
// -----------------------------------------------------------------------------

// Single port. A write overwrites the whole word. Every access, write
// included, registers the word's previous content on rd_out, which holds
// between accesses.
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
