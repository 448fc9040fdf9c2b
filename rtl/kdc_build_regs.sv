// -----------------------------------------------------------------------------
// kdc_build_regs.sv  register sort engine for the last four levels
// -----------------------------------------------------------------------------

module kdc_build_regs (
  input  logic         clk,
  input  logic         rst,

  // sector
  input  logic         start,
  input  logic [11:0]  count,
  input  logic [3:0]   depth,
  input  logic [3:0]   entry_depth,
  output logic         done,

  // group operations
  output logic         op_valid,
  output logic         op_write,
  output logic [7:0]   op_group,
  output logic [511:0] op_wdata,
  input  logic [511:0] rd_data,

  // node words
  output logic         node_valid,
  input  logic         node_ready,
  output logic [8:0]   node_index,
  output logic [19:0]  node_data
);

  // The array holds one subtree in its aligned layout, 64 entries of one slot.
  // Each level sorts every segment by (class, key) with an odd-even
  // transposition network. Empty slots are pads of class LOW or HIGH, chosen
  // so that each half of a segment ends with exactly its point count. A last
  // pass over four-entry segments moves the points of each leaf to its front.

  localparam logic [1:0] LOW  = 2'd0;
  localparam logic [1:0] MID  = 2'd1;
  localparam logic [1:0] HIGH = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    TRANSFER,
    RETAG,
    SORT,
    FINISH
  } state_t;

  state_t state;

  logic [63:0] entry_data  [64];
  logic [1:0]  entry_class [64];

  // sector constants
  logic [3:0]  width_log;
  logic [6:0]  width;
  logic [3:0]  levels;
  logic [3:0]  out_rows;

  assign width_log = depth - entry_depth + 4'd2;
  assign width     = 7'd1 << width_log;
  assign levels    = depth - entry_depth;
  assign out_rows  = (width_log >= 4'd3) ? (4'd1 << (width_log - 4'd3)) : 4'd1;

  // subtree
  logic [8:0]  subtree;
  logic [23:0] product;
  logic [11:0] sub_lo;
  logic [11:0] sub_hi;
  logic [7:0]  first_group;
  logic [3:0]  group_count;
  logic        has_prev;
  logic        has_cur;
  logic [7:0]  prev_base;
  logic [3:0]  level;
  logic [1:0]  axis;
  logic [2:0]  axis_hot;
  logic [6:0]  seg_width;
  logic [5:0]  round;
  logic        swapped_last;
  logic        compacting;
  logic        capture_pending;
  logic        retag_go;
  logic        capture_fire;
  logic [3:0]  capture_level;

  always_comb begin
    logic [11:0] last;
    sub_lo      = product[23:0] >> entry_depth;
    sub_hi      = (product + {12'd0, count}) >> entry_depth;
    last        = sub_hi - 12'd1;
    first_group = sub_lo[10:3];
    group_count = {1'b0, last[10:3] - first_group} + 4'd1;
  end

  // ---------------------------------------------------------------------------
  // Segment parameters, one boundary a cycle
  // ---------------------------------------------------------------------------
  logic        param_start;
  logic [3:0]  param_level;
  logic [3:0]  param_level_q;
  logic        param_busy;
  logic [4:0]  param_step;
  logic [23:0] param_acc;
  logic        bound_valid;
  logic [4:0]  bound_step;
  logic [6:0]  bound_now;
  logic [6:0]  bound_prev;
  logic [6:0]  bound_prev2;
  logic [5:0]  next_pad_start [8];
  logic [5:0]  next_pad_low   [8];
  logic [2:0]  next_left      [8];
  logic [2:0]  next_right     [8];
  logic [2:0]  cur_left       [8];
  logic [2:0]  cur_right      [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      param_busy  <= 1'b0;
      bound_valid <= 1'b0;
    end else begin
      bound_valid <= 1'b0;
      if (param_start) begin
        param_busy    <= 1'b1;
        param_step    <= '0;
        param_level_q <= param_level;
        param_acc     <= product << (param_level + 4'd1);
      end else if (param_busy) begin
        logic [23:0] scaled;
        scaled      = param_acc >> (entry_depth + param_level_q + 4'd1);
        bound_now   <= scaled[6:0] - sub_lo[6:0];
        bound_valid <= 1'b1;
        bound_step  <= param_step;
        param_acc   <= param_acc + {12'd0, count};
        param_step  <= param_step + 5'd1;
        if (param_step == (5'd2 << param_level_q)) begin
          param_busy <= 1'b0;
        end
      end
      if (bound_valid) begin
        bound_prev  <= bound_now;
        bound_prev2 <= bound_prev;
      end
    end
  end

  // segment of the boundary just computed
  always_ff @(posedge clk) begin
    if (bound_valid && bound_step[0] == 1'b0 && bound_step != 5'd0) begin
      logic [3:0] segment;
      logic [6:0] points;
      logic [6:0] left_points;
      logic [6:0] right_points;
      logic [6:0] seg_size;
      logic [6:0] base;
      logic [5:0] pad_start;
      logic [3:0] fine_log;
      segment      = bound_step[4:1] - 4'd1;
      points       = bound_now - bound_prev2;
      left_points  = bound_prev - bound_prev2;
      right_points = bound_now - bound_prev;
      seg_size     = width >> param_level_q;
      base         = seg_size * {3'd0, segment};
      if (param_level_q == 4'd0) begin
        pad_start = {3'd0, sub_lo[2:0]} + points[5:0];
      end else if (segment[0]) begin
        pad_start = base[5:0] + points[5:0];
      end else begin
        pad_start = base[5:0];
      end
      fine_log = width_log - param_level_q - 4'd3;
      for (int fine = 0; fine < 8; fine++) begin
        if ((fine >> fine_log) == segment) begin
          next_pad_start[fine] <= pad_start;
          next_pad_low[fine]   <= seg_size[6:1] - left_points[5:0];
        end
      end
      next_left[segment[2:0]]  <= left_points[2:0] - 3'd1;
      next_right[segment[2:0]] <= right_points[2:0] - 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer schedule: reads on even steps, shifts with writes on odd steps
  // ---------------------------------------------------------------------------
  logic [4:0] xfer_step;
  logic       xfer_read;
  logic [3:0] xfer_read_row;
  logic       xfer_shift;
  logic [3:0] xfer_shift_row;
  logic       xfer_arrival;
  logic       xfer_merge;
  logic       xfer_write;
  logic [7:0] arrival_mask;
  logic [7:0] merge_mask;

  assign xfer_read_row  = xfer_step[4:1];
  assign xfer_shift_row = (xfer_step - 5'd3) >> 1;
  assign xfer_read      = (state == TRANSFER) & ~xfer_step[0] & has_cur & (xfer_read_row < group_count);
  assign xfer_shift     = (state == TRANSFER) & xfer_step[0] & (xfer_step >= 5'd3) & (xfer_step <= 5'd17);
  assign xfer_arrival   = xfer_shift & has_cur & (xfer_shift_row < group_count);
  assign xfer_merge     = (state == TRANSFER) & (xfer_step == 5'd19) & has_cur & (group_count == 4'd9);
  assign xfer_write     = xfer_shift & has_prev & (xfer_shift_row < out_rows);

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [11:0] position;
      position           = {first_group + {4'd0, xfer_shift_row}, slot[2:0]};
      arrival_mask[slot] = (position >= sub_lo) & (position < sub_hi);
      merge_mask[slot]   = slot < sub_hi[2:0];
    end
  end

  assign op_valid = xfer_read | xfer_write;
  assign op_write = xfer_write;
  assign op_group = xfer_write ? prev_base + {4'd0, xfer_shift_row} : first_group + {4'd0, xfer_read_row};

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      op_wdata[64*slot +: 64] = entry_data[slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Compare and exchange
  // ---------------------------------------------------------------------------
  logic [17:0] sort_key   [64];
  logic [63:0] pair_swap;
  logic        sort_step;

  assign sort_step = (state == SORT);

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      logic [15:0] coordinate;
      coordinate = ((entry_data[index][15:0]  & {16{axis_hot[0]}})
                 | (entry_data[index][31:16] & {16{axis_hot[1]}})
                 | (entry_data[index][47:32] & {16{axis_hot[2]}})) ^ 16'h8000;
      sort_key[index] = {entry_class[index], (entry_class[index] == MID) ? coordinate : 16'd0};
    end
    for (int index = 0; index < 64; index++) begin
      pair_swap[index] = 1'b0;
      if (index < 63) begin
        if (index[0] == round[0] && ((index + 1) & (seg_width - 1)) != 0 && (index + 1) < width) begin
          pair_swap[index] = sort_key[index] > sort_key[index + 1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int index = 0; index < 64; index++) begin
      if (xfer_shift) begin
        if (index < 56) begin
          entry_data[index]  <= entry_data[index + 8];
          entry_class[index] <= entry_class[index + 8];
        end else begin
          entry_data[index]  <= rd_data[64*(index - 56) +: 64];
          entry_class[index] <= (xfer_arrival && arrival_mask[index - 56]) ? MID : HIGH;
        end
      end else if (xfer_merge) begin
        if (index < 8 && merge_mask[index]) begin
          entry_data[index]  <= rd_data[64*index +: 64];
          entry_class[index] <= MID;
        end
      end else if (retag_go && compacting) begin
        if (entry_class[index] != MID) begin
          entry_class[index] <= HIGH;
        end
      end else if (retag_go) begin
        if (entry_class[index] != MID) begin
          logic [5:0] offset;
          offset = index[5:0] - next_pad_start[index / 8];
          entry_class[index] <= (offset < next_pad_low[index / 8] && index < width) ? LOW : HIGH;
        end
      end else if (sort_step) begin
        if (pair_swap[index]) begin
          entry_data[index]  <= entry_data[index + 1];
          entry_class[index] <= entry_class[index + 1];
        end else if (index > 0 && pair_swap[index - 1]) begin
          entry_data[index]  <= entry_data[index - 1];
          entry_class[index] <= entry_class[index - 1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Split capture and node words
  // ---------------------------------------------------------------------------
  logic [47:0] capture_point [8];
  logic [1:0]  capture_axis;
  logic [2:0]  capture_left  [8];
  logic [2:0]  capture_right [8];
  logic [3:0]  capture_count;
  logic [3:0]  capture_sent;
  logic [8:0]  capture_base;
  logic        capture_last;
  logic        draining;

  assign draining      = capture_sent != capture_count;
  assign retag_go      = (state == RETAG) & (compacting | (~param_busy & ~bound_valid)) & ~(capture_pending & draining);
  assign capture_fire  = retag_go & capture_pending;
  assign capture_level = compacting ? level : level - 4'd1;
  assign node_valid = draining;
  assign node_index = capture_base + {5'd0, capture_sent};
  logic [15:0] capture_split;

  assign capture_split = capture_point[capture_sent[2:0]][16*capture_axis +: 16];
  assign node_data     = capture_last ? {capture_right[capture_sent[2:0]][1:0], capture_left[capture_sent[2:0]][1:0], capture_split}
                                      : {4'd0, capture_split};

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_count <= '0;
      capture_sent  <= '0;
    end else begin
      if (capture_fire) begin
        capture_count <= 4'd1 << capture_level;
        capture_sent  <= '0;
      end else if (draining && node_ready) begin
        capture_sent <= capture_sent + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_fire) begin
      capture_base <= (9'd1 << (entry_depth + capture_level)) + (subtree << capture_level);
      capture_last <= (capture_level == levels - 4'd1);
      capture_axis <= axis;
      for (int segment = 0; segment < 8; segment++) begin
        logic [6:0] position;
        position = seg_width * segment[6:0] + (seg_width >> 1) - 7'd1;
        capture_point[segment] <= entry_data[position[5:0]][47:0];
        capture_left[segment]  <= cur_left[segment];
        capture_right[segment] <= cur_right[segment];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic any_swap;

  assign any_swap    = |pair_swap;
  assign param_start = (state == TRANSFER && xfer_step == 5'd0 && has_cur && levels != 4'd0)
                     | (retag_go && !compacting && level + 4'd1 < levels);
  assign param_level = (state == RETAG) ? level + 4'd1 : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      done            <= 1'b0;
      compacting      <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            product   <= ({12'd0, count} << entry_depth) - {12'd0, count};
            subtree   <= (9'd1 << entry_depth) - 9'd1;
            has_prev  <= 1'b0;
            has_cur   <= 1'b1;
            xfer_step <= 5'd0;
            state     <= TRANSFER;
          end
        end

        TRANSFER: begin
          xfer_step <= xfer_step + 5'd1;
          if (xfer_step == 5'd19 || (xfer_step == 5'd17 && !(has_cur && group_count == 4'd9))) begin
            level           <= '0;
            compacting      <= 1'b0;
            capture_pending <= 1'b0;
            if (!has_cur) begin
              state <= FINISH;
            end else if (levels == 4'd0) begin
              has_prev  <= 1'b1;
              has_cur   <= 1'b0;
              prev_base <= '0;
              xfer_step <= '0;
            end else begin
              state <= RETAG;
            end
          end
        end

        RETAG: begin
          if (retag_go) begin
            for (int segment = 0; segment < 8; segment++) begin
              cur_left[segment]  <= next_left[segment];
              cur_right[segment] <= next_right[segment];
            end
            capture_pending <= 1'b0;
            axis            <= axis_of(entry_depth + level);
            axis_hot        <= 3'd1 << axis_of(entry_depth + level);
            seg_width       <= compacting ? 7'd4 : width >> level;
            round           <= '0;
            swapped_last    <= 1'b1;
            state           <= SORT;
          end
        end

        SORT: begin
          round        <= round + 6'd1;
          swapped_last <= any_swap;
          if ({1'b0, round} == seg_width - 7'd1 || (!any_swap && !swapped_last)) begin
            if (compacting) begin
              compacting <= 1'b0;
              has_prev   <= 1'b1;
              prev_base  <= subtree[4:0] << (width_log - 4'd3);
              xfer_step  <= '0;
              state      <= TRANSFER;
              if (subtree == 9'd0) begin
                has_cur <= 1'b0;
              end else begin
                subtree <= subtree - 9'd1;
                product <= product - {12'd0, count};
              end
            end else begin
              capture_pending <= 1'b1;
              state           <= RETAG;
              if (level + 4'd1 < levels) begin
                level <= level + 4'd1;
              end else begin
                compacting <= 1'b1;
              end
            end
          end
        end

        FINISH: begin
          if (!draining) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  function automatic logic [1:0] axis_of(input logic [3:0] node_depth);
    return (node_depth % 3 == 0) ? 2'd0 : (node_depth % 3 == 1) ? 2'd1 : 2'd2;
  endfunction

endmodule
