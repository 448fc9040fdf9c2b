// -----------------------------------------------------------------------------
// kdc_lane_distance.sv  pipelined squared distance test
// -----------------------------------------------------------------------------

module kdc_lane_distance
  import kdc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  hold,

  // slot under test
  input  logic                                  in_valid,
  input  logic [1:0]                            in_context,
  input  logic [SLOT_BITS-1:0]                  in_slot,
  input  logic [3*COORD_BITS-1:0]               in_point,
  input  logic                                  in_last,
  input  logic [3*COORD_BITS-1:0]               in_query,
  input  logic [RADIUS_BITS-1:0]                radius,
  input  logic                                  load_radius,

  // result
  output logic                                  out_valid,
  output logic [1:0]                            out_context,
  output logic [SLOT_BITS-1:0]                  out_slot,
  output logic                                  out_last,
  output logic                                  out_hit
);

  localparam int MAGNITUDE_BITS = RADIUS_BITS;
  localparam int SQUARE_BITS    = 2 * RADIUS_BITS;
  localparam int MARGIN_BITS    = SQUARE_BITS + 4;

  // ---------------------------------------------------------------------------
  // Stage 1: differences, magnitudes and the per-axis box test
  // ---------------------------------------------------------------------------

  logic signed [17:0]        forward [3];
  logic signed [17:0]        backward [3];
  logic signed [17:0]        lower [3];
  logic signed [17:0]        upper [3];
  logic [2:0]                near;
  logic [MAGNITUDE_BITS-1:0] magnitude [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      forward[axis]   = 18'(signed'(in_point[COORD_BITS*axis +: COORD_BITS]))
                      - 18'(signed'(in_query[COORD_BITS*axis +: COORD_BITS]));
      backward[axis]  = 18'(signed'(in_query[COORD_BITS*axis +: COORD_BITS]))
                      - 18'(signed'(in_point[COORD_BITS*axis +: COORD_BITS]));
      lower[axis]     = 18'(signed'(in_point[COORD_BITS*axis +: COORD_BITS]))
                      - 18'(signed'(in_query[COORD_BITS*axis +: COORD_BITS]))
                      + 18'(radius);
      upper[axis]     = 18'(signed'(in_query[COORD_BITS*axis +: COORD_BITS]))
                      - 18'(signed'(in_point[COORD_BITS*axis +: COORD_BITS]))
                      + 18'(radius);
      near[axis]      = !lower[axis][17] && !upper[axis][17];
      magnitude[axis] = forward[axis][17] ? backward[axis][MAGNITUDE_BITS-1:0]
                                          : forward[axis][MAGNITUDE_BITS-1:0];
    end
  end

  logic                      first_valid;
  logic [1:0]                first_context;
  logic [SLOT_BITS-1:0]      first_slot;
  logic                      first_last;
  logic [2:0]                first_near;
  logic [MAGNITUDE_BITS-1:0] first_magnitude [3];

  // ---------------------------------------------------------------------------
  // Stage 2: squares
  // ---------------------------------------------------------------------------

  logic                      second_valid;
  logic [1:0]                second_context;
  logic [SLOT_BITS-1:0]      second_slot;
  logic                      second_last;
  logic                      second_near;
  logic [SQUARE_BITS-1:0]    second_square [3];
  logic [MAGNITUDE_BITS-1:0] square_operand [3];
  logic [SQUARE_BITS-1:0]    radius_square;

  // While the lane takes new settings no test runs, and the x squarer makes r^2.
  assign square_operand[0] = load_radius ? radius : first_magnitude[0];
  assign square_operand[1] = first_magnitude[1];
  assign square_operand[2] = first_magnitude[2];

  // ---------------------------------------------------------------------------
  // Stage 3: sum of squares against r^2 in carry-save form
  // ---------------------------------------------------------------------------

  logic [MARGIN_BITS-1:0] square_x;
  logic [MARGIN_BITS-1:0] square_y;
  logic [MARGIN_BITS-1:0] square_z;
  logic [MARGIN_BITS-1:0] sum_bits;
  logic [MARGIN_BITS-1:0] sum_majority;
  logic [MARGIN_BITS-1:0] carry_bits;
  logic [MARGIN_BITS-1:0] limit;
  logic [MARGIN_BITS-1:0] minus_sum;
  logic [MARGIN_BITS-1:0] minus_carry;
  logic [MARGIN_BITS-1:0] margin_sum;
  logic [MARGIN_BITS-1:0] margin_majority;
  logic [MARGIN_BITS-1:0] margin_carry;
  logic [MARGIN_BITS-1:0] margin;

  assign square_x        = MARGIN_BITS'(second_square[0]);
  assign square_y        = MARGIN_BITS'(second_square[1]);
  assign square_z        = MARGIN_BITS'(second_square[2]);
  assign sum_bits        = square_x ^ square_y ^ square_z;
  assign sum_majority    = (square_x & square_y) | (square_x & square_z) | (square_y & square_z);
  assign carry_bits      = {sum_majority[MARGIN_BITS-2:0], 1'b0};
  assign limit           = MARGIN_BITS'(radius_square);

  // limit - sum - carry = limit + ~sum + ~carry + 2
  assign minus_sum       = ~sum_bits;
  assign minus_carry     = ~carry_bits;
  assign margin_sum      = limit ^ minus_sum ^ minus_carry;
  assign margin_majority = (limit & minus_sum) | (limit & minus_carry) | (minus_sum & minus_carry);
  assign margin_carry    = {margin_majority[MARGIN_BITS-2:0], 1'b1};
  assign margin          = margin_sum + margin_carry + MARGIN_BITS'(1);

  always_ff @(posedge clk) begin
    if (load_radius) begin
      radius_square <= second_square[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else if (!hold) begin
      first_valid  <= in_valid;
      second_valid <= first_valid;
      out_valid    <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      first_context  <= in_context;
      first_slot     <= in_slot;
      first_last     <= in_last;
      first_near     <= near;
      second_context <= first_context;
      second_slot    <= first_slot;
      second_last    <= first_last;
      second_near    <= &first_near;
      out_context    <= second_context;
      out_slot       <= second_slot;
      out_last       <= second_last;
      out_hit        <= second_near && !margin[MARGIN_BITS-1];
      for (int axis = 0; axis < 3; axis++) begin
        first_magnitude[axis] <= magnitude[axis];
        second_square[axis]   <= square_operand[axis] * square_operand[axis];
      end
    end
  end

endmodule
