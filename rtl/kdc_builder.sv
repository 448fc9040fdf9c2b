// -----------------------------------------------------------------------------
// kdc_builder.sv  kd-tree build of the fill set
// -----------------------------------------------------------------------------

module kdc_builder (
  input  logic               clk,
  input  logic               rst,

  // point stream
  input  logic               pt_valid,
  input  logic               pt_ready,
  input  logic               pt_last,
  input  logic [63:0]        pt_data,
  input  logic               fill_enable,
  output logic               in_ready,

  // sector events
  output logic               first_point,
  output logic               sector_end,
  output logic [11:0]        sector_points,
  output logic [3:0]         sector_depth,
  output logic               overflow,

  // fill set banks
  output logic [3:0]         build_bank_ce,
  output logic [3:0]         build_bank_we,
  output logic [3:0][7:0]    build_bank_addr,
  output logic [3:0][127:0]  build_bank_wdata,
  input  logic [3:0][127:0]  build_bank_rdata,

  // node words
  output logic               node_wr_valid,
  input  logic               node_wr_ready,
  output logic [8:0]         node_wr_index,
  output logic [31:0]        node_wr_data,

  // build status
  output logic               build_busy,
  output logic               build_done,
  output logic [15:0]        build_cycles
);

  typedef enum logic [3:0] {
    IDLE,
    NODE_SETUP,
    COUNT_INIT,
    COUNT_READ,
    COUNT_WAIT,
    SEARCH,
    PARTITION,
    NODE_WORD,
    REGISTERS,
    DRAIN
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Input writer
  // ---------------------------------------------------------------------------
  logic         wr_valid;
  logic [1:0]   wr_bank;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;

  kdc_input_writer u_writer (
    .clk           (clk),
    .rst           (rst),
    .pt_valid      (pt_valid),
    .pt_ready      (pt_ready),
    .pt_last       (pt_last),
    .pt_data       (pt_data),
    .fill_enable   (fill_enable),
    .in_ready      (in_ready),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .first_point   (first_point),
    .sector_end    (sector_end),
    .sector_points (sector_points),
    .overflow      (overflow)
  );

  // ---------------------------------------------------------------------------
  // Sector shape
  // ---------------------------------------------------------------------------
  logic [11:0] points;
  logic [3:0]  depth;
  logic [3:0]  entry_depth;

  always_comb begin
    sector_depth = '0;
    for (int step = 0; step < 9; step++) begin
      if (sector_points > (12'd4 << step)) begin
        sector_depth = sector_depth + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sector_end && state == IDLE) begin
      points      <= sector_points;
      depth       <= sector_depth;
      entry_depth <= (sector_depth > 4'd4) ? sector_depth - 4'd4 : 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------
  logic [1:0]   read_issued;
  logic [511:0] read_data;
  logic         op_valid;
  logic         op_write;
  logic [7:0]   op_group;
  logic [511:0] op_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= '0;
    end else begin
      read_issued <= {read_issued[0], op_valid & ~op_write};
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued[1]) begin
      read_data <= build_bank_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Node under construction (large levels)
  // ---------------------------------------------------------------------------
  logic [3:0]  level;
  logic [4:0]  node;
  logic [19:0] numerator;
  logic [19:0] numerator_mid;
  logic [19:0] numerator_hi;
  logic [11:0] node_lo;
  logic [11:0] node_mid;
  logic [11:0] node_hi;
  logic [11:0] rank;
  logic [1:0]  axis;
  logic [7:0]  read_group;
  logic [7:0]  last_group;
  logic        pass_low;
  logic [7:0]  high_byte;
  logic [15:0] split_key;
  logic [11:0] tie_count;
  logic [2:0]  wait_count;
  logic        second_clear;
  logic        search_low;

  // count pass reads
  logic       count_read;
  logic [7:0] count_mask;
  logic [2:0] count_valid_pipe;
  logic [7:0] count_mask_pipe [3];

  assign count_read = (state == COUNT_READ);

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [11:0] position;
      position         = {1'b0, read_group, slot[2:0]};
      count_mask[slot] = (position >= node_lo) & (position < node_hi);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid_pipe <= '0;
    end else begin
      count_valid_pipe <= {count_valid_pipe[1:0], count_read};
    end
  end

  always_ff @(posedge clk) begin
    count_mask_pipe[0] <= count_mask;
    count_mask_pipe[1] <= count_mask_pipe[0];
    count_mask_pipe[2] <= count_mask_pipe[1];
  end

  // histogram
  logic        count_clear;
  logic        search_start;
  logic        search_done;
  logic [7:0]  search_bin;
  logic [11:0] search_below;

  assign count_clear  = (state == COUNT_INIT) | second_clear;
  assign search_start = (state == COUNT_WAIT) && (wait_count == 3'd0);

  kdc_build_count u_count (
    .clk          (clk),
    .rst          (rst),
    .clear        (count_clear),
    .pass_low     (pass_low),
    .axis         (axis),
    .high_byte    (high_byte),
    .in_valid     (count_valid_pipe[2]),
    .in_mask      (count_mask_pipe[2]),
    .in_data      (read_data),
    .search_start (search_start),
    .search_rank  (rank),
    .search_done  (search_done),
    .search_bin   (search_bin),
    .search_below (search_below)
  );

  // partition
  logic         part_start;
  logic         part_done;
  logic         part_op_valid;
  logic         part_op_write;
  logic [7:0]   part_op_group;
  logic [511:0] part_op_wdata;

  kdc_build_partition u_partition (
    .clk       (clk),
    .rst       (rst),
    .start     (part_start),
    .lo        (node_lo),
    .mid       (node_mid),
    .hi        (node_hi),
    .axis      (axis),
    .split_key (split_key),
    .tie_count (tie_count),
    .done      (part_done),
    .op_valid  (part_op_valid),
    .op_write  (part_op_write),
    .op_group  (part_op_group),
    .op_wdata  (part_op_wdata),
    .rd_data   (read_data)
  );

  // register engine
  logic         regs_start;
  logic         regs_done;
  logic         regs_op_valid;
  logic         regs_op_write;
  logic [7:0]   regs_op_group;
  logic [511:0] regs_op_wdata;
  logic         regs_node_valid;
  logic         regs_node_ready;
  logic [8:0]   regs_node_index;
  logic [19:0]  regs_node_data;

  kdc_build_regs u_regs (
    .clk         (clk),
    .rst         (rst),
    .start       (regs_start),
    .count       (points),
    .depth       (depth),
    .entry_depth (entry_depth),
    .done        (regs_done),
    .op_valid    (regs_op_valid),
    .op_write    (regs_op_write),
    .op_group    (regs_op_group),
    .op_wdata    (regs_op_wdata),
    .rd_data     (read_data),
    .node_valid  (regs_node_valid),
    .node_ready  (regs_node_ready),
    .node_index  (regs_node_index),
    .node_data   (regs_node_data)
  );

  // ---------------------------------------------------------------------------
  // Group operation select
  // ---------------------------------------------------------------------------
  always_comb begin
    op_valid = 1'b0;
    op_write = 1'b0;
    op_group = read_group;
    op_wdata = part_op_wdata;
    if (state == COUNT_READ) begin
      op_valid = 1'b1;
    end else if (state == PARTITION) begin
      op_valid = part_op_valid;
      op_write = part_op_write;
      op_group = part_op_group;
    end else if (state == REGISTERS) begin
      op_valid = regs_op_valid;
      op_write = regs_op_write;
      op_group = regs_op_group;
      op_wdata = regs_op_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      build_bank_ce <= '0;
      build_bank_we <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (state == IDLE) begin
          build_bank_ce[bank] <= wr_valid & (wr_bank == bank[1:0]);
          build_bank_we[bank] <= wr_valid & (wr_bank == bank[1:0]);
        end else begin
          build_bank_ce[bank] <= op_valid;
          build_bank_we[bank] <= op_valid & op_write;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (state == IDLE) begin
        build_bank_addr[bank]  <= wr_addr;
        build_bank_wdata[bank] <= wr_data;
      end else begin
        build_bank_addr[bank]  <= op_group;
        build_bank_wdata[bank] <= op_wdata[128*bank +: 128];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Node word queue
  // ---------------------------------------------------------------------------
  logic [28:0] queue [8];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic        queue_full;
  logic        queue_empty;
  logic        queue_push;
  logic        node_push;
  logic [28:0] queue_in;

  assign queue_full      = (queue_tail - queue_head) == 4'd8;
  assign queue_empty     = queue_tail == queue_head;
  assign regs_node_ready = ~queue_full & (state == REGISTERS);
  assign node_push       = ((state == NODE_WORD) | ((state == PARTITION) & part_done)) & ~queue_full;
  assign queue_push      = node_push | (regs_node_valid & regs_node_ready);
  assign queue_in        = (state == REGISTERS) ? {regs_node_index, regs_node_data}
                                                : {(9'd1 << level) + {4'd0, node}, 4'd0, split_key ^ 16'h8000};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (node_wr_valid && node_wr_ready) begin
        queue_head <= queue_head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail[2:0]] <= queue_in;
    end
  end

  assign node_wr_valid = ~queue_empty;
  assign node_wr_index = queue[queue_head[2:0]][28:20];
  assign node_wr_data  = {12'd0, queue[queue_head[2:0]][19:0]};

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      part_start <= 1'b0;
    end else begin
      part_start <= (state == SEARCH) && search_done && pass_low;
    end
  end

  assign regs_start = (state == NODE_SETUP) && (level == entry_depth);

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      build_done   <= 1'b0;
      build_busy   <= 1'b0;
      second_clear <= 1'b0;
    end else begin
      build_done <= 1'b0;
      case (state)
        IDLE: begin
          if (sector_end) begin
            build_busy <= 1'b1;
            level      <= '0;
            node       <= '0;
            numerator     <= '0;
            numerator_mid <= {8'd0, sector_points};
            numerator_hi  <= {7'd0, sector_points, 1'b0};
            state      <= NODE_SETUP;
          end
        end

        NODE_SETUP: begin
          node_lo  <= 12'(numerator >> (level + 4'd1));
          node_mid <= 12'(numerator_mid >> (level + 4'd1));
          node_hi  <= 12'(numerator_hi >> (level + 4'd1));
          axis     <= (level == 4'd1 || level == 4'd4) ? 2'd1 : (level == 4'd2) ? 2'd2 : 2'd0;
          pass_low <= 1'b0;
          if (level == entry_depth) begin
            state <= REGISTERS;
          end else begin
            state <= COUNT_INIT;
          end
        end

        COUNT_INIT: begin
          read_group <= node_lo[10:3];
          last_group <= last_of(node_hi);
          if (!pass_low) begin
            rank <= node_mid - node_lo - 12'd1;
          end
          state <= COUNT_READ;
        end

        COUNT_READ: begin
          read_group <= read_group + 8'd1;
          if (read_group == last_group) begin
            wait_count <= 3'd5;
            state      <= COUNT_WAIT;
          end
        end

        COUNT_WAIT: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            state <= SEARCH;
          end
        end

        SEARCH: begin
          if (!pass_low) begin
            pass_low   <= 1'b1;
            read_group <= node_lo[10:3];
            state      <= COUNT_READ;
          end else if (search_done) begin
            split_key <= {high_byte, search_bin};
            tie_count <= rank - search_below + 12'd1;
            state     <= PARTITION;
          end
        end

        PARTITION: begin
          if (part_done) begin
            state <= NODE_WORD;
          end
        end

        REGISTERS: begin
          if (regs_done) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (queue_empty) begin
            build_done <= 1'b1;
            build_busy <= 1'b0;
            state      <= IDLE;
          end
        end

        default: begin
        end
      endcase

      // The second pass reads while the first search ends: its keys meet the
      // high byte three cycles after each read, and the first search has read
      // the counters before they are cleared.
      second_clear <= (state == SEARCH) & ~pass_low;
      if (search_start) begin
        search_low <= pass_low;
      end
      if (search_done && !search_low) begin
        high_byte <= search_bin;
        rank      <= rank - search_below;
      end

      // next node once its word is queued
      if (node_push) begin
        state <= NODE_SETUP;
        if ({1'b0, node} + 6'd1 == (6'd1 << level)) begin
          level     <= level + 4'd1;
          node      <= '0;
          numerator     <= '0;
          numerator_mid <= {8'd0, points};
          numerator_hi  <= {7'd0, points, 1'b0};
        end else begin
          node          <= node + 5'd1;
          numerator     <= numerator_hi;
          numerator_mid <= numerator_mid + {7'd0, points, 1'b0};
          numerator_hi  <= numerator_hi + {7'd0, points, 1'b0};
        end
      end
    end
  end

  // build cycle count
  always_ff @(posedge clk) begin
    if (rst) begin
      build_cycles <= '0;
    end else if (state == IDLE && sector_end) begin
      build_cycles <= 16'd1;
    end else if (build_busy && build_cycles != 16'hFFFF) begin
      build_cycles <= build_cycles + 16'd1;
    end
  end

  function automatic logic [7:0] last_of(input logic [11:0] bound);
    logic [11:0] last;
    last = bound - 12'd1;
    return last[10:3];
  endfunction

endmodule
