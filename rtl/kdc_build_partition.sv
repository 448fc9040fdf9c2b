// -----------------------------------------------------------------------------
// kdc_build_partition.sv  in-place partition of nodes and leaf pairs
// -----------------------------------------------------------------------------

module kdc_build_partition (
  input  logic              clk,
  input  logic              rst,

  // node
  input  logic              start,
  input  logic              leaf_mode,
  input  logic [7:0]        left_first,
  input  logic [8:0]        left_groups,
  input  logic [7:0]        right_first,
  input  logic [8:0]        right_groups,
  input  logic [15:0]       median,
  input  logic [1:0]        median_open,
  input  logic [11:0]       ties,
  input  logic [8:0]        node_number,
  input  logic [1:0]        axis,
  input  logic [8:0]        leaf_base,
  output logic              done,

  // group operations, a write always granted
  output logic              op_valid,
  output logic              op_write,
  output logic              op_side,
  output logic [7:0]        op_group,
  input  logic              op_grant,

  // arrivals: data two cycles after the read, slot masks one cycle later
  input  logic              land_a,
  input  logic              land_b,
  input  logic [3:0][127:0] rd_data,
  input  logic [7:0]        slot_valid,
  input  logic [1:0]        left_size,
  input  logic [1:0]        right_size,

  // exchange
  output logic              swap,
  output logic              swap_inner,
  output logic [7:0]        swap_x,
  output logic [7:0]        swap_y,

  // node words
  input  logic              node_room,
  output logic              node_valid,
  output logic [8:0]        node_index,
  output logic [19:0]       node_data
);

  // A hole of stream A is a valid slot of the left half holding a point that
  // goes right, a hole of stream B the reverse, so the holes of the two
  // streams are equal in number. In leaf mode stream A alone runs, one group
  // per node, with the holes of the left leaf in its low half.
  //
  // The median may hold only its leading digits, with median_open digits of
  // four bits below them left zero. Keys equal to it in the leading digits
  // then all go left, and the split is their largest key. A key below the
  // median is below it in the leading digits, so that compare needs no mask.

  localparam logic [1:0] FREE   = 2'd0;
  localparam logic [1:0] LOAD   = 2'd1;
  localparam logic [1:0] ACTIVE = 2'd2;
  localparam logic [1:0] FIN    = 2'd3;

  logic        running;
  logic        leaf;
  logic [15:0] node_median;
  logic [15:0] node_mask;
  logic [8:0]  node_heap;
  logic [11:0] ties_left;
  logic [1:0]  node_axis;
  logic [8:0]  node_leaf_base;

  logic [1:0][1:0] state;
  logic [1:0][8:0] next;
  logic [1:0][8:0] count;
  logic [1:0][7:0] first;
  logic [1:0][7:0] current;
  logic [1:0][7:0] holes;

  // ---------------------------------------------------------------------------
  // Exchange choice
  // ---------------------------------------------------------------------------
  logic [7:0] pick_x;
  logic [7:0] pick_y;
  logic       swappable [2];

  // A stream whose replacement is in flight goes on swapping its last holes.
  always_comb begin
    logic [7:0] source_x;
    logic [7:0] source_y;
    for (int side = 0; side < 2; side++) begin
      swappable[side] = state[side] == ACTIVE || state[side] == LOAD;
    end
    if (leaf) begin
      source_x = {4'd0, holes[0][3:0]};
      source_y = {4'd0, holes[0][7:4]};
      swap     = running && swappable[0] && holes[0][3:0] != 4'd0;
    end else begin
      source_x = holes[0];
      source_y = holes[1];
      swap     = running && swappable[0] && swappable[1] && holes[0] != 8'd0 && holes[1] != 8'd0;
    end
    pick_x = source_x & (~source_x + 8'd1);
    pick_y = source_y & (~source_y + 8'd1);
  end

  assign swap_inner = leaf;
  assign swap_x     = pick_x;
  assign swap_y     = pick_y;

  // ---------------------------------------------------------------------------
  // Operation choice
  // ---------------------------------------------------------------------------
  logic       forced;
  logic       forced_side;
  logic [7:0] forced_group;
  logic       finishing;
  logic       want_read  [2];
  logic       want_write [2];
  logic       chosen;
  logic       chosen_side;

  // ---------------------------------------------------------------------------
  // Early replacement
  // ---------------------------------------------------------------------------
  // A group read lands two cycles after its read and the old group leaves
  // in the cycle between, so a stream may read its next group while its last
  // two swaps are still to come, provided that they are certain to happen.
  logic [3:0] hole_count [2];
  logic       early      [2];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      hole_count[side] = '0;
      for (int slot = 0; slot < 8; slot++) begin
        if (!leaf || slot < 4) begin
          hole_count[side] = hole_count[side] + {3'd0, holes[side][slot]};
        end
      end
    end
    early[0] = state[0] == ACTIVE && holes[0] != 8'd0 && hole_count[0] <= 4'd2;
    early[1] = state[1] == ACTIVE && holes[1] != 8'd0 && hole_count[1] <= 4'd2;
    if (!leaf) begin
      early[0] = early[0] && swappable[1] && hole_count[1] >= hole_count[0];
      early[1] = early[1] && swappable[0] && hole_count[0] >= hole_count[1];
    end
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      logic more;
      more              = next[side] != count[side];
      want_read[side]   = more && (state[side] == FREE || (state[side] == ACTIVE && holes[side] == 8'd0) || early[side])
                        && (!leaf || node_room);
      want_write[side]  = !more && state[side] == ACTIVE && holes[side] == 8'd0;
    end
    if (leaf) begin
      finishing = state[0] == FIN;
    end else begin
      // Both streams read every group, also one without holes, because the
      // split is taken from the keys.
      finishing = state[0] == FIN && state[1] == FIN && node_room && !pair_pending && !group_top_valid;
    end
    finishing = finishing && !forced;

    chosen      = 1'b0;
    chosen_side = 1'b0;
    if (running && !forced && !finishing) begin
      if (want_read[0] || want_write[0]) begin
        chosen = 1'b1;
      end else if (want_read[1] || want_write[1]) begin
        chosen      = 1'b1;
        chosen_side = 1'b1;
      end
    end

    op_valid = forced | chosen;
    op_write = forced | (chosen & want_write[chosen_side]);
    op_side  = forced ? forced_side : chosen_side;
    op_group = forced ? forced_group
             : want_write[chosen_side] ? current[chosen_side]
             : first[chosen_side] + next[chosen_side][7:0];
  end

  // ---------------------------------------------------------------------------
  // Arrival keys
  // ---------------------------------------------------------------------------
  logic        arrival_side;
  logic [7:0][15:0] key;

  always_ff @(posedge clk) begin
    if (land_a || land_b) begin
      arrival_side <= land_b;
      for (int slot = 0; slot < 8; slot++) begin
        key[slot] <= rd_data[slot / 2][64*(slot % 2) + 16*node_axis +: 16] ^ 16'h8000;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Comparisons: against the median, or between the slots of a leaf pair
  // ---------------------------------------------------------------------------
  logic       compare_valid;
  logic       compare_side;
  logic [7:0] compare_less;
  logic [7:0] compare_equal;
  logic [7:0] compare_slots;
  logic [1:0] compare_left_size;
  logic [1:0] compare_right_size;
  logic [7:0][7:0] at_most;
  logic       arrived;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived       <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      arrived       <= running && (land_a || land_b);
      compare_valid <= arrived;
    end
  end

  logic       key_at_most [8][8];
  logic [7:0] key_equal;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      key_equal[slot] = slot_valid[slot] & ((key[slot] & node_mask) == node_median);
      for (int other = 0; other < 8; other++) begin
        key_at_most[slot][other] = key[slot] <= key[other];
      end
    end
  end

  always_ff @(posedge clk) begin
    compare_side       <= arrival_side;
    compare_slots      <= slot_valid;
    compare_left_size  <= left_size;
    compare_right_size <= right_size;
    for (int slot = 0; slot < 8; slot++) begin
      compare_less[slot]  <= key[slot] < node_median;
      compare_equal[slot] <= key_equal[slot];
      for (int other = slot + 1; other < 8; other++) begin
        at_most[slot][other] <= key_at_most[slot][other];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hole masks
  // ---------------------------------------------------------------------------
  logic [7:0]  goes_left;
  logic [7:0]  arrival_holes;
  logic [3:0]  equal_total;
  logic [7:0]  split_slot;
  logic [15:0] split_key;

  always_comb begin
    logic [3:0] seen;
    logic [7:0] equal;
    equal = compare_equal & compare_slots;
    seen  = '0;
    for (int slot = 0; slot < 8; slot++) begin
      logic tie_left;
      tie_left        = equal[slot] & ((ties_left > 12'd7) | ({1'b0, seen[2:0]} < {1'b0, ties_left[2:0]}));
      goes_left[slot] = (compare_less[slot] & compare_slots[slot]) | tie_left;
      seen            = seen + {3'd0, equal[slot]};
    end
    equal_total = seen;

    split_slot = '0;
    if (leaf) begin
      for (int slot = 0; slot < 8; slot++) begin
        logic [2:0] position;
        position = '0;
        for (int other = 0; other < 8; other++) begin
          if (other < slot) begin
            position = position + {2'd0, compare_slots[other] & at_most[other][slot]};
          end else if (other > slot) begin
            position = position + {2'd0, compare_slots[other] & ~at_most[slot][other]};
          end
        end
        goes_left[slot]  = compare_slots[slot] & ({1'b0, position} <= {2'd0, compare_left_size});
        split_slot[slot] = compare_slots[slot] & (position == {1'b0, compare_left_size});
      end
    end

    split_key = '0;
    for (int slot = 0; slot < 8; slot++) begin
      split_key = split_key | ({16{split_slot[slot]}} & key[slot]);
    end

    if (leaf) begin
      arrival_holes = {goes_left[7:4], compare_slots[3:0] & ~goes_left[3:0]};
    end else if (compare_side) begin
      arrival_holes = goes_left;
    end else begin
      arrival_holes = compare_slots & ~goes_left;
    end
  end

  // ---------------------------------------------------------------------------
  // Split of a node: largest key equal to the median under its mask
  // ---------------------------------------------------------------------------
  // The larger equal key of each slot pair is taken beside the comparisons,
  // while the keys still hold that group, and the largest of the four pairs
  // a cycle later.
  logic [3:0]  pair_valid;
  logic [3:0][15:0] pair_key;
  logic        pair_pending;
  logic [3:0]  top_pair;
  logic [15:0] top_key;
  logic        group_top_valid;
  logic [15:0] group_top;
  logic [15:0] split_value;
  logic        node_push;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_valid[pair] <= key_equal[2*pair] | key_equal[2*pair + 1];
      if (key_equal[2*pair + 1] && (!key_equal[2*pair] || key_at_most[2*pair][2*pair + 1])) begin
        pair_key[pair] <= key[2*pair + 1];
      end else begin
        pair_key[pair] <= key[2*pair];
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      top_pair[pair] = pair_valid[pair];
      for (int other = 0; other < 4; other++) begin
        if (other < pair) begin
          top_pair[pair] = top_pair[pair] & (~pair_valid[other] | (pair_key[other] <= pair_key[pair]));
        end else if (other > pair) begin
          top_pair[pair] = top_pair[pair] & (~pair_valid[other] | (pair_key[other] < pair_key[pair]));
        end
      end
    end
    top_key = '0;
    for (int pair = 0; pair < 4; pair++) begin
      top_key = top_key | ({16{top_pair[pair]}} & pair_key[pair]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_pending    <= 1'b0;
      group_top_valid <= 1'b0;
    end else begin
      pair_pending    <= arrived && !leaf && key_equal != 8'd0;
      group_top_valid <= pair_pending;
    end
  end

  // Keys are unsigned, so a split that starts at zero takes the first group.
  always_ff @(posedge clk) begin
    group_top <= top_key;
    if (start) begin
      split_value <= '0;
    end else if (group_top_valid && group_top > split_value) begin
      split_value <= group_top;
    end
  end

  // ---------------------------------------------------------------------------
  // Node words: one per leaf pair in leaf mode, else one at the end
  // ---------------------------------------------------------------------------
  assign node_valid = (compare_valid && leaf) || node_push;
  assign node_index = leaf ? node_leaf_base + {1'b0, current[0]} : node_heap;
  assign node_data  = leaf ? {compare_right_size, compare_left_size, split_key ^ 16'h8000}
                           : {4'd0, split_value ^ 16'h8000};

  assign node_push = done && !leaf;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  // The next node may start in the cycle that this one ends, so the end
  // comes first below and a start overrides it.
  assign done = running && finishing;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      forced  <= 1'b0;
      state   <= {FIN, FIN};
      holes   <= '0;
    end else begin
      forced <= 1'b0;

      if (done) begin
        running <= 1'b0;
        state   <= {FIN, FIN};
      end

      if (start) begin
        running        <= 1'b1;
        leaf           <= leaf_mode;
        node_median    <= median;
        node_mask      <= leaf_mode ? 16'hFFFF : 16'hFFFF << {median_open, 2'd0};
        node_heap      <= node_number;
        ties_left      <= ties;
        node_axis      <= axis;
        node_leaf_base <= leaf_base;
        state          <= {FREE, FREE};
        next           <= '0;
        first[0]       <= left_first;
        first[1]       <= right_first;
        count[0]       <= left_groups;
        count[1]       <= right_groups;
      end

      // stream without further groups
      for (int side = 0; side < 2; side++) begin
        if (running && state[side] == FREE && next[side] == count[side]) begin
          state[side] <= FIN;
        end
      end

      // A read that replaces a finished group is followed by its write, so
      // the old contents reach the bank in the cycle the new ones arrive.
      if (chosen && op_grant) begin
        if (want_write[chosen_side]) begin
          state[chosen_side] <= FIN;
        end else begin
          state[chosen_side]   <= LOAD;
          next[chosen_side]    <= next[chosen_side] + 9'd1;
          current[chosen_side] <= op_group;
          if (state[chosen_side] == ACTIVE) begin
            forced       <= 1'b1;
            forced_side  <= chosen_side;
            forced_group <= current[chosen_side];
          end
        end
      end

      // exchange
      if (swap) begin
        holes[0] <= holes[0] & ~(leaf ? {pick_y[3:0], pick_x[3:0]} : pick_x);
        holes[1] <= holes[1] & ~pick_y;
      end

      // arrival
      if (compare_valid) begin
        holes[compare_side] <= arrival_holes;
        state[compare_side] <= (arrival_holes != 8'd0) ? ACTIVE : FREE;
        if (!leaf) begin
          ties_left <= ties_left - ((ties_left < {8'd0, equal_total}) ? ties_left : {8'd0, equal_total});
        end
      end
    end
  end

endmodule
