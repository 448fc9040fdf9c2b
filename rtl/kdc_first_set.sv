// -----------------------------------------------------------------------------
// kdc_first_set.sv  lowest set bit of a vector up to 64 bits
// -----------------------------------------------------------------------------

module kdc_first_set #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  any,
  output logic [INDEX_BITS-1:0] index
);

  localparam int GROUPS = (WIDTH + 7) / 8;

  logic [GROUPS*8-1:0] padded;
  logic [7:0]          group_any;
  logic [2:0]          group_index [8];
  logic [2:0]          first_group;

  assign padded = {{(GROUPS*8-WIDTH){1'b0}}, bits};

  // index inside each group of eight
  always_comb begin
    group_any = '0;
    for (int g = 0; g < 8; g++)
      group_index[g] = 3'd0;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[g*8 +: 8];
      for (int b = 7; b >= 0; b--) begin
        if (padded[g*8 + b])
          group_index[g] = 3'(b);
      end
    end
  end

  // first group with a set bit
  always_comb begin
    first_group = 3'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g])
        first_group = 3'(g);
    end
  end

  logic [5:0] full_index;

  assign full_index = {first_group, group_index[first_group]};
  assign any        = |group_any;
  assign index      = INDEX_BITS'(full_index);

endmodule
