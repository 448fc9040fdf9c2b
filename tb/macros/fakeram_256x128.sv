// -----------------------------------------------------------------------------
// fakeram_256x128.sv  simulation model of the 256 x 128 SRAM macro
// -----------------------------------------------------------------------------

// Single port. A write overwrites the whole word. Every access, write
// included, registers the word's previous content on rd_out, which holds
// between accesses.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
