// -----------------------------------------------------------------------------
// kdc_build_partition.sv  in-place median partition of one node
// -----------------------------------------------------------------------------

module kdc_build_partition (
  input  logic         clk,
  input  logic         rst,

  // node
  input  logic         start,
  input  logic [11:0]  lo,
  input  logic [11:0]  mid,
  input  logic [11:0]  hi,
  input  logic [1:0]   axis,
  input  logic [15:0]  split_key,
  input  logic [11:0]  tie_count,
  output logic         done,

  // group operations
  output logic         op_valid,
  output logic         op_write,
  output logic [7:0]   op_group,
  output logic [511:0] op_wdata,
  input  logic [511:0] rd_data
);

  // Stream A walks the groups of the left range upwards, stream B the groups
  // of the right range downwards, and the group holding slot mid comes last.
  // A-holes are left slots holding right points, B-holes the reverse. Any
  // A-hole may swap its point with any B-hole, so each side keeps three group
  // registers and the exchange takes whichever of them still has holes.

  localparam int ENTRIES = 3;

  logic        running;
  logic [7:0]  next_a;
  logic [7:0]  next_b;
  logic [7:0]  center;
  logic        center_issued;
  logic [11:0] ties_left;
  logic        exhausted_a;
  logic        exhausted_b;

  assign exhausted_a = (next_a == center);
  assign exhausted_b = (next_b == center);

  // ---------------------------------------------------------------------------
  // Group registers, side 0 is stream A and side 1 is stream B
  // ---------------------------------------------------------------------------
  logic        busy     [2][ENTRIES];
  logic        waiting  [2][ENTRIES];
  logic        is_center[2][ENTRIES];
  logic [7:0]  group    [2][ENTRIES];
  logic [7:0]  holes    [2][ENTRIES];
  logic [7:0]  other    [2][ENTRIES];
  logic [63:0] data     [2][ENTRIES][8];

  logic        ready    [2][ENTRIES];
  logic        active   [2][ENTRIES];
  logic        holding  [2][ENTRIES];
  logic        finished [2][ENTRIES];
  logic        free_any [2];
  logic [1:0]  free_pick[2];
  logic        act_any  [2];
  logic [1:0]  act_pick [2];
  logic [1:0]  busy_count[2];
  logic        center_on[2];
  logic [1:0]  center_at[2];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      center_on[side] = 1'b0;
      center_at[side]  = 2'd0;
      free_any[side]   = 1'b0;
      free_pick[side]  = 2'd0;
      act_any[side]    = 1'b0;
      act_pick[side]   = 2'd0;
      busy_count[side] = 2'd0;
      for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
        ready[side][entry]  = busy[side][entry] & ~waiting[side][entry];
        active[side][entry] = ready[side][entry] & (holes[side][entry] != 8'd0);
        if (ready[side][entry] && is_center[side][entry]) begin
          center_on[side] = 1'b1;
          center_at[side] = entry[1:0];
        end
        if (!busy[side][entry]) begin
          free_any[side]  = 1'b1;
          free_pick[side] = entry[1:0];
        end
        if (active[side][entry]) begin
          act_any[side]  = 1'b1;
          act_pick[side] = entry[1:0];
        end
        busy_count[side] = busy_count[side] + {1'b0, busy[side][entry]};
      end
    end
  end

  // exchange data phase, one cycle after its hole masks
  logic        pending;
  logic [1:0]  pending_a;
  logic [1:0]  pending_b;
  logic [7:0]  pending_match [8];
  logic [7:0]  pending_fill_a;
  logic [7:0]  pending_fill_b;
  logic        settling [2][ENTRIES];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      settling[0][entry] = pending & (pending_a == entry[1:0]);
      settling[1][entry] = pending & (pending_b == entry[1:0]);
    end
  end

  // center held on both sides
  logic aliased;
  logic alias_done;

  assign aliased    = center_on[0] & center_on[1];
  assign alias_done = aliased & (holes[0][center_at[0]] == 8'd0) & (holes[1][center_at[1]] == 8'd0)
                    & ~settling[0][center_at[0]] & ~settling[1][center_at[1]];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        holding[side][entry]  = is_center[side][entry] & (other[side][entry] != 8'd0);
        finished[side][entry] = ready[side][entry] & (holes[side][entry] == 8'd0) & ~holding[side][entry]
                              & ~(aliased & is_center[side][entry]) & ~settling[side][entry];
      end
    end
  end

  // copy of the center group to the other side
  logic copy_valid;
  logic copy_from;

  always_comb begin
    copy_valid = 1'b0;
    copy_from  = 1'b0;
    if (center_on[0] && holding[0][center_at[0]] && !settling[0][center_at[0]] && free_any[1] && exhausted_b) begin
      copy_valid = 1'b1;
      copy_from  = 1'b0;
    end else if (center_on[1] && holding[1][center_at[1]] && !settling[1][center_at[1]] && free_any[0] && exhausted_a) begin
      copy_valid = 1'b1;
      copy_from  = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Exchange network
  // ---------------------------------------------------------------------------
  logic        step;
  logic [7:0]  holes_a;
  logic [7:0]  holes_b;
  logic [63:0] data_a [8];
  logic [63:0] data_b [8];
  logic [2:0]  rank_a [8];
  logic [2:0]  rank_b [8];
  logic [7:0]  match  [8];
  logic [7:0]  fill_a;
  logic [7:0]  fill_b;
  logic [63:0] swapped_a [8];
  logic [63:0] swapped_b [8];

  assign step    = act_any[0] & act_any[1];
  assign holes_a = holes[0][act_pick[0]];
  assign holes_b = holes[1][act_pick[1]];

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      data_a[slot] = data[0][pending_a][slot];
      data_b[slot] = data[1][pending_b][slot];
    end
    for (int slot = 0; slot < 8; slot++) begin
      rank_a[slot] = '0;
      rank_b[slot] = '0;
      for (int below = 0; below < slot; below++) begin
        rank_a[slot] = rank_a[slot] + {2'd0, holes_a[below]};
        rank_b[slot] = rank_b[slot] + {2'd0, holes_b[below]};
      end
    end
    for (int slot_a = 0; slot_a < 8; slot_a++) begin
      for (int slot_b = 0; slot_b < 8; slot_b++) begin
        match[slot_a][slot_b] = holes_a[slot_a] & holes_b[slot_b] & (rank_a[slot_a] == rank_b[slot_b]);
      end
    end
    for (int slot = 0; slot < 8; slot++) begin
      fill_a[slot] = |match[slot];
      fill_b[slot] = 1'b0;
      for (int slot_a = 0; slot_a < 8; slot_a++) begin
        fill_b[slot] = fill_b[slot] | match[slot_a][slot];
      end
    end
    for (int slot = 0; slot < 8; slot++) begin
      swapped_a[slot] = '0;
      swapped_b[slot] = '0;
      for (int partner = 0; partner < 8; partner++) begin
        swapped_a[slot] = swapped_a[slot] | ({64{pending_match[slot][partner]}} & data_b[partner]);
        swapped_b[slot] = swapped_b[slot] | ({64{pending_match[partner][slot]}} & data_a[partner]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      pending_a      <= act_pick[0];
      pending_b      <= act_pick[1];
      pending_match  <= match;
      pending_fill_a <= fill_a;
      pending_fill_b <= fill_b;
    end
  end

  // ---------------------------------------------------------------------------
  // Group operation choice
  // ---------------------------------------------------------------------------
  logic       write_alias;
  logic       write_one;
  logic       write_side;
  logic [1:0] write_entry;
  logic       read_a;
  logic       read_b;
  logic       read_center;
  logic       center_to_a;
  logic       center_to_b;
  logic [2:0] load_a;
  logic [2:0] load_b;

  always_comb begin
    write_one   = 1'b0;
    write_side  = 1'b0;
    write_entry = 2'd0;
    for (int side = 1; side >= 0; side--) begin
      for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
        if (finished[side][entry]) begin
          write_one   = 1'b1;
          write_side  = side[0];
          write_entry = entry[1:0];
        end
      end
    end
  end

  assign write_alias = alias_done;
  assign center_to_a = free_any[0] & exhausted_a;
  assign center_to_b = free_any[1] & exhausted_b;

  always_comb begin
    logic want_a;
    logic want_b;
    logic want_center;
    want_a      = running & free_any[0] & ~exhausted_a;
    want_b      = running & free_any[1] & ~exhausted_b;
    want_center = running & ~center_issued & (center_to_a | center_to_b);
    read_a      = 1'b0;
    read_b      = 1'b0;
    read_center = 1'b0;
    if (!write_alias && !write_one && !copy_valid) begin
      if (want_a && want_b) begin
        read_b = busy_count[0] > busy_count[1];
        read_a = ~read_b;
      end else if (want_a) begin
        read_a = 1'b1;
      end else if (want_b) begin
        read_b = 1'b1;
      end else if (want_center) begin
        read_center = 1'b1;
      end
    end
  end

  assign op_valid = write_alias | write_one | read_a | read_b | read_center;
  assign op_write = write_alias | write_one;

  always_comb begin
    op_group = center;
    if (write_alias) begin
      op_group = center;
    end else if (write_one) begin
      op_group = group[write_side][write_entry];
    end else if (read_a) begin
      op_group = next_a;
    end else if (read_b) begin
      op_group = next_b;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (write_alias) begin
        op_wdata[64*slot +: 64] = (slot < mid[2:0]) ? data[0][center_at[0]][slot] : data[1][center_at[1]][slot];
      end else begin
        op_wdata[64*slot +: 64] = data[write_side][write_entry][slot];
      end
    end
  end

  assign load_a = {read_a | (read_center & center_to_a), free_pick[0]};
  assign load_b = {read_b | (read_center & center_to_b), free_pick[1]};

  // ---------------------------------------------------------------------------
  // Read tags, three cycles to the read data register
  // ---------------------------------------------------------------------------
  logic [2:0] tag_valid;
  logic [2:0] tag_to_a;
  logic [2:0] tag_to_b;
  logic [1:0] tag_entry_a [3];
  logic [1:0] tag_entry_b [3];
  logic [2:0] tag_center;
  logic [7:0] tag_group [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_a | read_b | read_center};
    end
  end

  always_ff @(posedge clk) begin
    tag_to_a     <= {tag_to_a[1:0],    load_a[2]};
    tag_to_b     <= {tag_to_b[1:0],    load_b[2]};
    tag_entry_a[0] <= load_a[1:0];
    tag_entry_a[1] <= tag_entry_a[0];
    tag_entry_a[2] <= tag_entry_a[1];
    tag_entry_b[0] <= load_b[1:0];
    tag_entry_b[1] <= tag_entry_b[0];
    tag_entry_b[2] <= tag_entry_b[1];
    tag_center   <= {tag_center[1:0],  read_center};
    tag_group[0] <= op_group;
    tag_group[1] <= tag_group[0];
    tag_group[2] <= tag_group[1];
  end

  // ---------------------------------------------------------------------------
  // Arrival, key compare
  // ---------------------------------------------------------------------------
  logic       class_valid;
  logic       class_to_a;
  logic       class_to_b;
  logic [1:0] class_entry_a;
  logic [1:0] class_entry_b;
  logic       class_center;
  logic [7:0] class_less;
  logic [7:0] class_equal;
  logic [7:0] class_inside;
  logic [7:0] class_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= tag_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    class_to_a    <= tag_to_a[2];
    class_to_b    <= tag_to_b[2];
    class_entry_a <= tag_entry_a[2];
    class_entry_b <= tag_entry_b[2];
    class_center  <= tag_center[2];
    for (int slot = 0; slot < 8; slot++) begin
      logic [15:0] key;
      logic [11:0] position;
      key      = rd_data[64*slot + 16*axis +: 16] ^ 16'h8000;
      position = {1'b0, tag_group[2], slot[2:0]};
      class_less[slot]   <= key < split_key;
      class_equal[slot]  <= (key == split_key) & (position >= lo) & (position < hi);
      class_inside[slot] <= (position >= lo) & (position < hi);
      class_left[slot]   <= position < mid;
    end
  end

  // ---------------------------------------------------------------------------
  // Arrival, tie resolution and hole masks
  // ---------------------------------------------------------------------------
  logic [7:0] goes_left;
  logic [7:0] arrival_a;
  logic [7:0] arrival_b;
  logic [3:0] equal_total;

  always_comb begin
    logic [3:0] seen;
    seen = '0;
    for (int slot = 0; slot < 8; slot++) begin
      goes_left[slot] = class_less[slot] | (class_equal[slot] & ({8'd0, seen} < ties_left));
      seen = seen + {3'd0, class_equal[slot]};
    end
    equal_total = seen;
    arrival_a   = class_inside & class_left & ~goes_left;
    arrival_b   = class_inside & ~class_left & goes_left;
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      done          <= 1'b0;
      center_issued <= 1'b0;
      for (int side = 0; side < 2; side++) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          busy[side][entry]      <= 1'b0;
          waiting[side][entry]   <= 1'b0;
          is_center[side][entry] <= 1'b0;
        end
      end
    end else begin
      done <= 1'b0;

      // node start
      if (start) begin
        running       <= 1'b1;
        next_a        <= lo[10:3];
        next_b        <= last_of(hi);
        center        <= mid[10:3];
        center_issued <= 1'b0;
        ties_left     <= tie_count;
      end

      // read issue reserves a register
      if (read_a) begin
        next_a <= next_a + 8'd1;
      end
      if (read_b) begin
        next_b <= next_b - 8'd1;
      end
      if (read_center) begin
        center_issued <= 1'b1;
      end
      if (load_a[2]) begin
        busy[0][load_a[1:0]]      <= 1'b1;
        waiting[0][load_a[1:0]]   <= 1'b1;
        is_center[0][load_a[1:0]] <= read_center;
        group[0][load_a[1:0]]     <= op_group;
      end
      if (load_b[2]) begin
        busy[1][load_b[1:0]]      <= 1'b1;
        waiting[1][load_b[1:0]]   <= 1'b1;
        is_center[1][load_b[1:0]] <= read_center;
        group[1][load_b[1:0]]     <= op_group;
      end

      // writes free their register
      if (write_alias) begin
        busy[0][center_at[0]]      <= 1'b0;
        busy[1][center_at[1]]      <= 1'b0;
        is_center[0][center_at[0]] <= 1'b0;
        is_center[1][center_at[1]] <= 1'b0;
      end else if (write_one) begin
        busy[write_side][write_entry]      <= 1'b0;
        is_center[write_side][write_entry] <= 1'b0;
      end

      // exchange step
      if (step) begin
        holes[0][act_pick[0]] <= holes_a & ~fill_a;
        holes[1][act_pick[1]] <= holes_b & ~fill_b;
      end

      // center copy to the other side
      if (copy_valid) begin
        busy[!copy_from][free_pick[!copy_from]]      <= 1'b1;
        waiting[!copy_from][free_pick[!copy_from]]   <= 1'b0;
        is_center[!copy_from][free_pick[!copy_from]] <= 1'b1;
        group[!copy_from][free_pick[!copy_from]]     <= center;
        holes[!copy_from][free_pick[!copy_from]]     <= other[copy_from][center_at[copy_from]];
        other[!copy_from][free_pick[!copy_from]]     <= '0;
        other[copy_from][center_at[copy_from]]       <= '0;
      end

      // hole masks of an arrival
      if (class_valid) begin
        ties_left <= ties_left - ((ties_left < {8'd0, equal_total}) ? ties_left : {8'd0, equal_total});
        if (class_to_a) begin
          waiting[0][class_entry_a] <= 1'b0;
          holes[0][class_entry_a]   <= arrival_a;
          other[0][class_entry_a]   <= (class_center && !class_to_b) ? arrival_b : 8'd0;
          if (arrival_a == 8'd0 && (!class_center || class_to_b || arrival_b == 8'd0)) begin
            busy[0][class_entry_a]      <= class_center & class_to_b & (arrival_b != 8'd0);
            is_center[0][class_entry_a] <= class_center & class_to_b & (arrival_b != 8'd0);
          end
        end
        if (class_to_b) begin
          waiting[1][class_entry_b] <= 1'b0;
          holes[1][class_entry_b]   <= arrival_b;
          other[1][class_entry_b]   <= (class_center && !class_to_a) ? arrival_a : 8'd0;
          if (arrival_b == 8'd0 && (!class_center || class_to_a || arrival_a == 8'd0)) begin
            busy[1][class_entry_b]      <= class_center & class_to_a & (arrival_a != 8'd0);
            is_center[1][class_entry_b] <= class_center & class_to_a & (arrival_a != 8'd0);
          end
        end
      end

      // node end
      if (running && exhausted_a && exhausted_b && center_issued && tag_valid == 3'd0 && !class_valid && !pending
          && busy_count[0] == 2'd0 && busy_count[1] == 2'd0) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (tag_valid[2] && ((side == 0) ? (tag_to_a[2] && tag_entry_a[2] == entry[1:0])
                                           : (tag_to_b[2] && tag_entry_b[2] == entry[1:0]))) begin
            data[side][entry][slot] <= rd_data[64*slot +: 64];
          end else if (copy_valid && side != copy_from && free_pick[side] == entry[1:0]) begin
            data[side][entry][slot] <= data[copy_from][center_at[copy_from]][slot];
          end else if (settling[side][entry]) begin
            if (side == 0 && pending_fill_a[slot]) begin
              data[side][entry][slot] <= swapped_a[slot];
            end
            if (side == 1 && pending_fill_b[slot]) begin
              data[side][entry][slot] <= swapped_b[slot];
            end
          end
        end
      end
    end
  end

  function automatic logic [7:0] last_of(input logic [11:0] bound);
    logic [11:0] last;
    last = bound - 12'd1;
    return last[10:3];
  endfunction

endmodule
