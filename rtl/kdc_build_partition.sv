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
  // A-holes are left slots holding right points, B-holes the reverse; the
  // n-th A-hole and the n-th B-hole swap their points.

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
  // Holding registers
  // ---------------------------------------------------------------------------
  logic        busy_a,   busy_b;
  logic        wait_a,   wait_b;
  logic        center_a, center_b;
  logic [7:0]  group_a,  group_b;
  logic [7:0]  holes_a,  holes_b;
  logic [7:0]  other_a,  other_b;
  logic [63:0] data_a [8];
  logic [63:0] data_b [8];

  logic ready_a, ready_b;
  logic active_a, active_b;
  logic aliased;
  logic alias_done;
  logic done_a, done_b;
  logic copy_to_a, copy_to_b;

  assign ready_a    = busy_a & ~wait_a;
  assign ready_b    = busy_b & ~wait_b;
  assign active_a   = ready_a & (holes_a != 8'd0);
  assign active_b   = ready_b & (holes_b != 8'd0);
  assign aliased    = ready_a & ready_b & center_a & center_b;
  assign alias_done = aliased & (holes_a == 8'd0) & (holes_b == 8'd0);
  assign done_a     = ready_a & ~aliased & (holes_a == 8'd0) & ~(center_a & (other_a != 8'd0));
  assign done_b     = ready_b & ~aliased & (holes_b == 8'd0) & ~(center_b & (other_b != 8'd0));
  assign copy_to_b  = ready_a & center_a & (other_a != 8'd0) & ~busy_b & exhausted_b;
  assign copy_to_a  = ready_b & center_b & (other_b != 8'd0) & ~busy_a & exhausted_a;

  // ---------------------------------------------------------------------------
  // Exchange network
  // ---------------------------------------------------------------------------
  logic [2:0]  rank_a [8];
  logic [2:0]  rank_b [8];
  logic [7:0]  match  [8];
  logic [7:0]  fill_a;
  logic [7:0]  fill_b;
  logic [63:0] swapped_a [8];
  logic [63:0] swapped_b [8];
  logic        step;

  assign step = active_a & active_b;

  always_comb begin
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
      for (int other = 0; other < 8; other++) begin
        swapped_a[slot] = swapped_a[slot] | ({64{match[slot][other]}} & data_b[other]);
        swapped_b[slot] = swapped_b[slot] | ({64{match[other][slot]}} & data_a[other]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group operation choice
  // ---------------------------------------------------------------------------
  logic need_a, need_b, need_center;
  logic read_a, read_b, read_center;
  logic write_a, write_b, write_alias;
  logic center_to_a, center_to_b;

  assign need_a      = running & ~busy_a & ~exhausted_a;
  assign need_b      = running & ~busy_b & ~exhausted_b;
  assign center_to_a = ~busy_a & exhausted_a;
  assign center_to_b = ~busy_b & exhausted_b;
  assign need_center = running & ~center_issued & (center_to_a | center_to_b);

  assign write_alias = alias_done;
  assign write_a     = ~write_alias & done_a;
  assign write_b     = ~write_alias & ~write_a & done_b;
  assign read_a      = ~write_alias & ~write_a & ~write_b & need_a;
  assign read_b      = ~write_alias & ~write_a & ~write_b & ~read_a & need_b;
  assign read_center = ~write_alias & ~write_a & ~write_b & ~read_a & ~read_b & need_center;

  assign op_valid = write_alias | write_a | write_b | read_a | read_b | read_center;
  assign op_write = write_alias | write_a | write_b;

  always_comb begin
    op_group = center;
    if (write_a || write_alias) begin
      op_group = group_a;
    end else if (write_b) begin
      op_group = group_b;
    end else if (read_a) begin
      op_group = next_a;
    end else if (read_b) begin
      op_group = next_b;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (write_alias) begin
        op_wdata[64*slot +: 64] = (slot < mid[2:0]) ? data_a[slot] : data_b[slot];
      end else if (write_b) begin
        op_wdata[64*slot +: 64] = data_b[slot];
      end else begin
        op_wdata[64*slot +: 64] = data_a[slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read tags, three cycles to the read data register
  // ---------------------------------------------------------------------------
  logic [2:0] tag_valid;
  logic [2:0] tag_to_a;
  logic [2:0] tag_to_b;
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
    tag_to_a     <= {tag_to_a[1:0],   read_a | (read_center & center_to_a)};
    tag_to_b     <= {tag_to_b[1:0],   read_b | (read_center & center_to_b)};
    tag_center   <= {tag_center[1:0], read_center};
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
    class_to_a   <= tag_to_a[2];
    class_to_b   <= tag_to_b[2];
    class_center <= tag_center[2];
    for (int slot = 0; slot < 8; slot++) begin
      logic [15:0] key;
      logic [11:0] position;
      key      = rd_data[64*slot + 16*axis +: 16] ^ 16'h8000;
      position = {tag_group[2], slot[2:0]};
      class_less[slot]   <= key < split_key;
      class_equal[slot]  <= (key == split_key) & (position >= lo) & (position < hi);
      class_inside[slot] <= (position >= lo) & (position < hi);
      class_left[slot]   <= position < mid;
    end
  end

  // ---------------------------------------------------------------------------
  // Arrival, tie resolution and hole masks
  // ---------------------------------------------------------------------------
  logic [7:0]  goes_left;
  logic [7:0]  arrival_a;
  logic [7:0]  arrival_b;
  logic [3:0]  equal_total;

  always_comb begin
    logic [3:0] seen;
    seen = '0;
    for (int slot = 0; slot < 8; slot++) begin
      goes_left[slot] = class_less[slot] | (class_equal[slot] & ({8'd0, seen} < ties_left));
      seen = seen + {3'd0, class_equal[slot]};
    end
    equal_total = seen;
    arrival_a = class_inside & class_left & ~goes_left;
    arrival_b = class_inside & ~class_left & goes_left;
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      done          <= 1'b0;
      center_issued <= 1'b0;
      busy_a        <= 1'b0;
      busy_b        <= 1'b0;
      wait_a        <= 1'b0;
      wait_b        <= 1'b0;
      center_a      <= 1'b0;
      center_b      <= 1'b0;
    end else begin
      done <= 1'b0;

      // node start
      if (start) begin
        running       <= 1'b1;
        next_a        <= lo[10:3];
        next_b        <= hi_last(hi);
        center        <= mid[10:3];
        center_issued <= 1'b0;
        ties_left     <= tie_count;
      end

      // read issue
      if (read_a) begin
        next_a   <= next_a + 8'd1;
        busy_a   <= 1'b1;
        wait_a   <= 1'b1;
        center_a <= 1'b0;
        group_a  <= next_a;
      end
      if (read_b) begin
        next_b   <= next_b - 8'd1;
        busy_b   <= 1'b1;
        wait_b   <= 1'b1;
        center_b <= 1'b0;
        group_b  <= next_b;
      end
      if (read_center) begin
        center_issued <= 1'b1;
        if (center_to_a) begin
          busy_a   <= 1'b1;
          wait_a   <= 1'b1;
          center_a <= 1'b1;
          group_a  <= center;
        end
        if (center_to_b) begin
          busy_b   <= 1'b1;
          wait_b   <= 1'b1;
          center_b <= 1'b1;
          group_b  <= center;
        end
      end

      // writes free their register
      if (write_alias || write_a) begin
        busy_a <= 1'b0;
      end
      if (write_alias || write_b) begin
        busy_b <= 1'b0;
      end

      // exchange step
      if (step) begin
        holes_a <= holes_a & ~fill_a;
        holes_b <= holes_b & ~fill_b;
      end

      // alias of the center group
      if (copy_to_b) begin
        busy_b   <= 1'b1;
        wait_b   <= 1'b0;
        center_b <= 1'b1;
        group_b  <= group_a;
        holes_b  <= other_a;
        other_b  <= '0;
        other_a  <= '0;
      end
      if (copy_to_a) begin
        busy_a   <= 1'b1;
        wait_a   <= 1'b0;
        center_a <= 1'b1;
        group_a  <= group_b;
        holes_a  <= other_b;
        other_a  <= '0;
        other_b  <= '0;
      end

      // hole masks of an arrival
      if (class_valid) begin
        ties_left <= ties_left - ((ties_left < {8'd0, equal_total}) ? ties_left : {8'd0, equal_total});
        if (class_to_a && class_to_b) begin
          wait_a  <= 1'b0;
          wait_b  <= 1'b0;
          holes_a <= arrival_a;
          holes_b <= arrival_b;
          other_a <= '0;
          other_b <= '0;
          if (arrival_a == 8'd0 && arrival_b == 8'd0) begin
            busy_a <= 1'b0;
            busy_b <= 1'b0;
          end
        end else if (class_to_a) begin
          wait_a  <= 1'b0;
          holes_a <= arrival_a;
          other_a <= class_center ? arrival_b : 8'd0;
          if (arrival_a == 8'd0 && (!class_center || arrival_b == 8'd0)) begin
            busy_a <= 1'b0;
          end
        end else begin
          wait_b  <= 1'b0;
          holes_b <= arrival_b;
          other_b <= class_center ? arrival_a : 8'd0;
          if (arrival_b == 8'd0 && (!class_center || arrival_a == 8'd0)) begin
            busy_b <= 1'b0;
          end
        end
      end

      // node end
      if (running && exhausted_a && exhausted_b && center_issued && !busy_a && !busy_b
          && tag_valid == 3'd0 && !class_valid) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (tag_valid[2] && tag_to_a[2]) begin
        data_a[slot] <= rd_data[64*slot +: 64];
      end else if (copy_to_a) begin
        data_a[slot] <= data_b[slot];
      end else if (step && fill_a[slot]) begin
        data_a[slot] <= swapped_a[slot];
      end
      if (tag_valid[2] && tag_to_b[2]) begin
        data_b[slot] <= rd_data[64*slot +: 64];
      end else if (copy_to_b) begin
        data_b[slot] <= data_a[slot];
      end else if (step && fill_b[slot]) begin
        data_b[slot] <= swapped_b[slot];
      end
    end
  end

  function automatic logic [7:0] hi_last(input logic [11:0] bound);
    logic [11:0] last;
    last = bound - 12'd1;
    return last[10:3];
  endfunction

endmodule
