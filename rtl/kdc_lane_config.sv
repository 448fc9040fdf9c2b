// -----------------------------------------------------------------------------
// kdc_lane_config.sv  lane copy of sector settings and leaf sizes
// -----------------------------------------------------------------------------

module kdc_lane_config
  import kdc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [RADIUS_BITS-1:0]   radius,
  input  logic [3:0]               depth,
  input  logic [SIZE_BITS-1:0]     num_points,
  output logic                     ready,
  output logic                     running,
  output logic                     changed,
  output logic [RADIUS_BITS-1:0]   radius_held,
  output logic [3:0]               depth_held,
  output logic [63:0]              leaf_sizes
);

  // The table holds size - 1 of leaves 0 to 31, which the lane needs only when the
  // parents of the leaves sit in the level copy (depth 5 or less, so N <= 128).
  // Leaf k starts at floor(k * N / 2^D), so one running sum of N gives every size.

  logic [SIZE_BITS-1:0]   points_held;
  logic [4:0]             leaf;
  logic [12:0]            start;
  logic [12:0]            next_start;
  logic [2:0]             start_rank;
  logic [2:0]             next_rank;
  logic [2:0]             size;

  assign changed = (radius != radius_held) || (depth != depth_held) || (num_points != points_held);

  // leaf size from two rank boundaries
  assign next_start = start + 13'(points_held);
  assign start_rank = 3'(start >> depth_held);
  assign next_rank  = 3'(next_start >> depth_held);
  assign size       = next_rank - start_rank;

  always_ff @(posedge clk) begin
    if (rst) begin
      radius_held <= '0;
      depth_held  <= '0;
      points_held <= '0;
      running     <= 1'b1;
      ready       <= 1'b0;
      leaf        <= '0;
      start       <= '0;
    end else if (changed) begin
      radius_held <= radius;
      depth_held  <= depth;
      points_held <= num_points;
      running     <= 1'b1;
      ready       <= 1'b0;
      leaf        <= '0;
      start       <= '0;
    end else if (running) begin
      leaf        <= leaf + 5'd1;
      start       <= next_start;
      running     <= leaf != 5'd31;
      ready       <= leaf == 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    if (running && !changed) begin
      // Constant selects only: Yosys writes a part-select target with a
      // variable offset out as a select at a negative offset, and Verilator
      // reads that at offset zero.
      for (int index = 0; index < 32; index++) begin
        if (leaf == 5'(index)) begin
          leaf_sizes[2*index +: 2] <= 2'(size - 3'd1);
        end
      end
    end
  end

endmodule
