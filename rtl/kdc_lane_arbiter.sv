// -----------------------------------------------------------------------------
// kdc_lane_arbiter.sv  round-robin choice among lane contexts
// -----------------------------------------------------------------------------

module kdc_lane_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [WIDTH-1:0]         request,
  input  logic                     advance,
  output logic                     any,
  output logic [$clog2(WIDTH)-1:0] grant
);

  localparam int INDEX_BITS = $clog2(WIDTH);

  logic [INDEX_BITS-1:0] last;
  logic [2*WIDTH-1:0]    doubled;
  logic                  found;

  // first request after the last grant
  assign doubled = {request, request};

  always_comb begin
    found = 1'b0;
    grant = '0;
    for (int offset = 1; offset <= WIDTH; offset++) begin
      if (!found && doubled[int'(last) + offset]) begin
        found = 1'b1;
        grant = INDEX_BITS'(int'(last) + offset);
      end
    end
  end

  assign any = found;

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= INDEX_BITS'(WIDTH - 1);
    end else if (advance && found) begin
      last <= grant;
    end
  end

endmodule
