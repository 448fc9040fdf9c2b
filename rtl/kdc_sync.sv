// -----------------------------------------------------------------------------
// kdc_sync.sv  two-flop level synchronizer
// -----------------------------------------------------------------------------

module kdc_sync #(
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= {WIDTH{RESET_VALUE}};
      q     <= {WIDTH{RESET_VALUE}};
    end else begin
      stage <= d;
      q     <= stage;
    end
  end

endmodule
