// -----------------------------------------------------------------------------
// kdc_round_robin.sv  one-hot round-robin grant after the last winner
// -----------------------------------------------------------------------------

module kdc_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] last,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] upper;

  assign above = ~(last | (last - WIDTH'(1)));
  assign upper = request & above;

  always_comb begin
    if (|upper)
      grant = upper & (~upper + WIDTH'(1));
    else
      grant = request & (~request + WIDTH'(1));
  end

endmodule
