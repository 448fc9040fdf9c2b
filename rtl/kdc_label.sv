// -----------------------------------------------------------------------------
// kdc_label.sv  cluster IDs, index fetch and label stream
// -----------------------------------------------------------------------------

module kdc_label (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic [11:0]  num_points,
  input  logic [11:0]  min_size,

  input  logic         event_valid,
  output logic         event_ready,
  input  logic         event_isolated,
  input  logic [11:0]  event_start,
  input  logic [11:0]  event_end,
  input  logic [10:0]  event_slot,

  output logic         log_req_valid,
  input  logic         log_req_ready,
  output logic [7:0]   log_req_word,
  input  logic         log_rsp_valid,
  input  logic [87:0]  log_rsp_data,

  output logic         fetch_req_valid,
  input  logic         fetch_req_ready,
  output logic [9:0]   fetch_req_word,
  input  logic         fetch_rsp_valid,
  input  logic [127:0] fetch_rsp_data,

  output logic         lbl_valid,
  input  logic         lbl_ready,
  output logic [31:0]  lbl_data,
  output logic         lbl_last,

  output logic         sector_done,
  output logic [11:0]  sector_clusters,
  output logic         finished
);

  localparam int EVENTS  = 4;
  localparam int OUTPUTS = 8;

  // ---------------------------------------------------------------------------
  // Event queue
  // ---------------------------------------------------------------------------

  logic        queue_isolated [EVENTS];
  logic [11:0] queue_start    [EVENTS];
  logic [11:0] queue_end      [EVENTS];
  logic [10:0] queue_slot     [EVENTS];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic        queue_empty;
  logic        queue_pop;

  assign event_ready = (queue_tail - queue_head) != 3'(EVENTS);
  assign queue_empty = queue_tail == queue_head;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
    end else begin
      if (event_valid && event_ready)
        queue_tail <= queue_tail + 3'd1;
      if (queue_pop)
        queue_head <= queue_head + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid && event_ready) begin
      queue_isolated[queue_tail[1:0]] <= event_isolated;
      queue_start[queue_tail[1:0]]    <= event_start;
      queue_end[queue_tail[1:0]]      <= event_end;
      queue_slot[queue_tail[1:0]]     <= event_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Current cluster
  // ---------------------------------------------------------------------------

  logic        current_valid;
  logic        current_isolated;
  logic [11:0] current_index;
  logic [11:0] current_end;
  logic [10:0] current_slot;
  logic [15:0] current_id;
  logic [15:0] next_id;

  logic [11:0] head_size;
  logic        head_accepted;

  assign head_size     = queue_isolated[queue_head[1:0]] ? 12'd1
                       : queue_end[queue_head[1:0]] - queue_start[queue_head[1:0]];
  assign head_accepted = min_size <= 12'd1 || head_size >= min_size;
  assign queue_pop     = !current_valid && !queue_empty;

  // member log words
  logic        log_valid;
  logic [7:0]  log_word;
  logic [87:0] log_data;
  logic        log_wait;
  logic        member_ready;
  logic [10:0] member_slot;

  assign member_ready = current_isolated || (log_valid && log_word == current_index[10:3]);
  assign member_slot  = current_isolated ? current_slot : log_data[current_index[2:0]*11 +: 11];

  // ---------------------------------------------------------------------------
  // Index fetch
  // ---------------------------------------------------------------------------

  logic        fetch_valid;
  logic        fetch_accept;
  logic        fetch_load;
  logic [11:0] fetched;
  logic [3:0]  output_used;
  logic [3:0]  pending;

  logic        side_half [OUTPUTS];
  logic [15:0] side_id   [OUTPUTS];
  logic        side_last [OUTPUTS];
  logic [2:0]  side_head;
  logic [2:0]  side_tail;

  logic        fetch_half;
  logic [15:0] fetch_id;
  logic        fetch_last;

  assign fetch_accept    = fetch_valid && fetch_req_ready;
  assign fetch_load      = current_valid && member_ready && (!fetch_valid || fetch_accept)
                         && (pending + 4'(fetch_valid)) < 4'(OUTPUTS);
  assign fetch_req_valid = fetch_valid;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      current_valid <= 1'b0;
      next_id       <= 16'd1;
      fetch_valid   <= 1'b0;
      fetched       <= 12'd0;
    end else begin
      if (queue_pop) begin
        current_valid <= 1'b1;
        if (head_accepted)
          next_id <= next_id + 16'd1;
      end else if (fetch_load && (current_isolated || current_index + 12'd1 == current_end)) begin
        current_valid <= 1'b0;
      end

      if (fetch_load)
        fetch_valid <= 1'b1;
      else if (fetch_accept)
        fetch_valid <= 1'b0;

      if (fetch_load)
        fetched <= fetched + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      current_isolated <= queue_isolated[queue_head[1:0]];
      current_index    <= queue_start[queue_head[1:0]];
      current_end      <= queue_end[queue_head[1:0]];
      current_slot     <= queue_slot[queue_head[1:0]];
      current_id       <= head_accepted ? next_id : 16'd0;
    end else if (fetch_load) begin
      current_index <= current_index + 12'd1;
    end

    if (fetch_load) begin
      fetch_req_word <= member_slot[10:1];
      fetch_half     <= member_slot[0];
      fetch_id       <= current_id;
      fetch_last     <= fetched + 12'd1 == num_points;
    end
  end

  // ---------------------------------------------------------------------------
  // Log reads
  // ---------------------------------------------------------------------------

  assign log_req_valid = current_valid && !current_isolated && !member_ready && !log_wait;
  assign log_req_word  = current_index[10:3];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      log_valid <= 1'b0;
      log_wait  <= 1'b0;
    end else begin
      // a log word read for an earlier cluster may lack later entries
      if (queue_pop)
        log_valid <= 1'b0;
      if (log_req_valid && log_req_ready) begin
        log_wait  <= 1'b1;
        log_valid <= 1'b0;
      end
      if (log_rsp_valid) begin
        log_wait  <= 1'b0;
        log_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (log_req_valid && log_req_ready)
      log_word <= current_index[10:3];
    if (log_rsp_valid)
      log_data <= log_rsp_data;
  end

  // ---------------------------------------------------------------------------
  // Label queue
  // ---------------------------------------------------------------------------

  logic [31:0] output_data [OUTPUTS];
  logic        output_last [OUTPUTS];
  logic [2:0]  output_head;
  logic [2:0]  output_tail;
  logic        output_take;

  assign output_take = lbl_valid && lbl_ready;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      side_head   <= 3'd0;
      side_tail   <= 3'd0;
      output_head <= 3'd0;
      output_tail <= 3'd0;
      output_used <= 4'd0;
      pending     <= 4'd0;
    end else begin
      if (fetch_accept)
        side_tail <= side_tail + 3'd1;
      if (fetch_rsp_valid) begin
        side_head   <= side_head + 3'd1;
        output_tail <= output_tail + 3'd1;
      end
      if (output_take)
        output_head <= output_head + 3'd1;
      output_used <= output_used + 4'(fetch_rsp_valid) - 4'(output_take);
      pending     <= pending + 4'(fetch_accept) - 4'(output_take);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_accept) begin
      side_half[side_tail] <= fetch_half;
      side_id[side_tail]   <= fetch_id;
      side_last[side_tail] <= fetch_last;
    end
    if (fetch_rsp_valid) begin
      output_data[output_tail] <= {side_id[side_head],
                                   side_half[side_head] ? fetch_rsp_data[127:112] : fetch_rsp_data[63:48]};
      output_last[output_tail] <= side_last[side_head];
    end
  end

  assign lbl_valid = output_used != 4'd0;
  assign lbl_data  = output_data[output_head];
  assign lbl_last  = output_last[output_head] && lbl_valid;

  // ---------------------------------------------------------------------------
  // Sector status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      finished        <= 1'b1;
      sector_done     <= 1'b0;
      sector_clusters <= 12'd0;
    end else begin
      sector_done <= 1'b0;
      if (start)
        finished <= 1'b0;
      if (output_take && lbl_last) begin
        finished        <= 1'b1;
        sector_done     <= 1'b1;
        sector_clusters <= 12'(next_id - 16'd1);
      end
    end
  end

endmodule
