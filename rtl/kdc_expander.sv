// -----------------------------------------------------------------------------
// kdc_expander.sv  query lanes, dispatcher, bitmap, merges and labels
// -----------------------------------------------------------------------------

module kdc_expander #(
  parameter int LANES    = 8,
  parameter int TAGS     = 16,
  parameter int TAG_BITS = $clog2(TAGS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 start,
  input  logic                 expand_set,
  input  logic [11:0]          num_points,
  input  logic [3:0]           depth,
  input  logic [11:0]          radius,
  input  logic [11:0]          min_size,

  output logic [3:0]           point_bank_ce,
  output logic [3:0][7:0]      point_bank_addr,
  input  logic [3:0][127:0]    point_bank_rdata,

  output logic [3:0]           node_rd_ce,
  output logic [3:0][7:0]      node_rd_addr,
  input  logic [3:0][31:0]     node_rd_data,

  input  logic                 clear_start,
  input  logic                 clear_set,
  input  logic [11:0]          clear_num_points,
  input  logic [3:0]           clear_depth,
  output logic                 clear_done,

  output logic                 lbl_valid,
  input  logic                 lbl_ready,
  output logic [31:0]          lbl_data,
  output logic                 lbl_last,

  output logic                 sector_done,
  output logic [11:0]          sector_clusters,
  output logic                 expand_done,
  output logic                 busy
);

  // ---------------------------------------------------------------------------
  // Sector configuration
  // ---------------------------------------------------------------------------

  logic        active;
  logic        set_q;
  logic [11:0] num_points_q;
  logic [3:0]  depth_q;
  logic [11:0] radius_q;
  logic [11:0] min_size_q;
  logic        accept_start;
  logic        copy_start;
  logic        copy_done;
  logic        dispatcher_idle;
  logic        label_finished;
  logic        clear_busy;

  assign accept_start = start && !active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      copy_start <= 1'b0;
    end else begin
      copy_start <= accept_start;
      if (accept_start)
        active <= 1'b1;
      else if (active && !copy_start && label_finished && dispatcher_idle)
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_start) begin
      set_q        <= expand_set;
      num_points_q <= num_points;
      depth_q      <= depth;
      radius_q     <= radius;
      min_size_q   <= min_size;
    end
  end

  // Lanes run on their own clock through the level copy and two cycles past
  // it, so that a lane may register the broadcast before it reports busy.
  logic       copy_phase;
  logic [1:0] copy_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_phase <= 1'b0;
      copy_tail  <= 2'd0;
    end else begin
      copy_tail <= {copy_tail[0], copy_done};
      if (accept_start)
        copy_phase <= 1'b1;
      else if (copy_tail[1])
        copy_phase <= 1'b0;
    end
  end

  assign expand_done = !active;
  assign busy        = active || clear_busy;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic                   copy_valid;
  logic [4:0]             copy_index;
  logic [15:0]            copy_split;

  logic [LANES-1:0]       issue_valid;
  logic [LANES-1:0]       issue_ready;
  logic [10:0]            issue_slot;
  logic [47:0]            issue_point;
  logic [TAG_BITS-1:0]    issue_tag;

  logic [LANES-1:0]       node_req_valid;
  logic [LANES-1:0]       node_req_ready;
  logic [LANES-1:0][8:0]  node_req_index;
  logic [LANES-1:0][1:0]  node_req_tag;
  logic [LANES-1:0]       node_rsp_valid;
  logic [LANES-1:0][1:0]  node_rsp_tag;
  logic [LANES-1:0][31:0] node_rsp_data;

  logic [LANES-1:0]        point_req_valid;
  logic [LANES-1:0]        point_req_ready;
  logic [LANES-1:0][9:0]   point_req_word;
  logic [LANES-1:0][2:0]   point_req_tag;
  logic [LANES-1:0]        point_rsp_valid;
  logic [LANES-1:0][2:0]   point_rsp_tag;
  logic [LANES-1:0][127:0] point_rsp_data;

  logic [LANES-1:0]       hit_valid;
  logic [LANES-1:0]       hit_ready;
  logic [LANES-1:0][4:0]  hit_word;
  logic [LANES-1:0][63:0] hit_mask;
  logic [LANES-1:0]       hit_last;
  logic [LANES-1:0][TAG_BITS-1:0] hit_tag;
  logic [LANES-1:0][10:0] hit_slot;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       lane_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    kdc_clock_gate u_gate (
      .clk       (clk),
      .enable    (lane_busy[l] || issue_valid[l] || copy_phase || rst),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[l])
    );

    kdc_lane #(.TAG_BITS(TAG_BITS)) u_lane (
      .clk             (lane_clk[l]),
      .rst             (rst),
      .scan_en         (scan_en),
      .radius          (radius_q),
      .depth           (depth_q),
      .num_points      (num_points_q),
      .copy_valid      (copy_valid),
      .copy_index      (copy_index),
      .copy_split      (copy_split),
      .issue_valid     (issue_valid[l]),
      .issue_ready     (issue_ready[l]),
      .issue_slot      (issue_slot),
      .issue_point     (issue_point),
      .issue_tag       (issue_tag),
      .node_req_valid  (node_req_valid[l]),
      .node_req_ready  (node_req_ready[l]),
      .node_req_index  (node_req_index[l]),
      .node_req_tag    (node_req_tag[l]),
      .node_rsp_valid  (node_rsp_valid[l]),
      .node_rsp_tag    (node_rsp_tag[l]),
      .node_rsp_data   (node_rsp_data[l]),
      .point_req_valid (point_req_valid[l]),
      .point_req_ready (point_req_ready[l]),
      .point_req_word  (point_req_word[l]),
      .point_req_tag   (point_req_tag[l]),
      .point_rsp_valid (point_rsp_valid[l]),
      .point_rsp_tag   (point_rsp_tag[l]),
      .point_rsp_data  (point_rsp_data[l]),
      .hit_valid       (hit_valid[l]),
      .hit_ready       (hit_ready[l]),
      .hit_word        (hit_word[l]),
      .hit_mask        (hit_mask[l]),
      .hit_last        (hit_last[l]),
      .hit_tag         (hit_tag[l]),
      .hit_slot        (hit_slot[l]),
      .busy            (lane_busy[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Crossbars
  // ---------------------------------------------------------------------------

  logic         fetch_req_valid;
  logic         fetch_req_ready;
  logic [9:0]   fetch_req_word;
  logic         fetch_rsp_valid;
  logic [127:0] fetch_rsp_data;

  logic         label_req_valid;
  logic         label_req_ready;
  logic [9:0]   label_req_word;
  logic         label_rsp_valid;
  logic [127:0] label_rsp_data;

  kdc_point_xbar #(.LANES(LANES)) u_point_xbar (
    .clk             (clk),
    .rst             (rst),
    .lane_req_valid  (point_req_valid),
    .lane_req_ready  (point_req_ready),
    .lane_req_word   (point_req_word),
    .lane_req_tag    (point_req_tag),
    .lane_rsp_valid  (point_rsp_valid),
    .lane_rsp_tag    (point_rsp_tag),
    .lane_rsp_data   (point_rsp_data),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_word  (fetch_req_word),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_data  (fetch_rsp_data),
    .label_req_valid (label_req_valid),
    .label_req_ready (label_req_ready),
    .label_req_word  (label_req_word),
    .label_rsp_valid (label_rsp_valid),
    .label_rsp_data  (label_rsp_data),
    .bank_ce         (point_bank_ce),
    .bank_addr       (point_bank_addr),
    .bank_rdata      (point_bank_rdata)
  );

  kdc_node_xbar #(.LANES(LANES)) u_node_xbar (
    .clk            (clk),
    .rst            (rst),
    .expand_set     (set_q),
    .copy_start     (copy_start),
    .copy_depth     (depth_q),
    .copy_done      (copy_done),
    .copy_valid     (copy_valid),
    .copy_index     (copy_index),
    .copy_split     (copy_split),
    .lane_req_valid (node_req_valid),
    .lane_req_ready (node_req_ready),
    .lane_req_index (node_req_index),
    .lane_req_tag   (node_req_tag),
    .lane_rsp_valid (node_rsp_valid),
    .lane_rsp_tag   (node_rsp_tag),
    .lane_rsp_data  (node_rsp_data),
    .node_rd_ce     (node_rd_ce),
    .node_rd_addr   (node_rd_addr),
    .node_rd_data   (node_rd_data)
  );


  // ---------------------------------------------------------------------------
  // Dispatcher, bitmap and frontier
  // ---------------------------------------------------------------------------

  localparam int ENTRY_BITS = 11 + TAG_BITS;

  logic                op_valid;
  logic                op_ready;
  logic [4:0]          op_word;
  logic [63:0]         op_mask;
  logic                op_write;
  logic                op_claim;
  logic [TAG_BITS-1:0] op_owner;
  logic                op_sweep;
  logic [TAG_BITS-1:0] op_match;
  logic                res_valid;
  logic                res_ready;
  logic [4:0]          res_word;
  logic [63:0]         res_bits;
  logic                res_full;
  logic                res_write;
  logic                res_claim;
  logic                res_sweep;
  logic [TAG_BITS-1:0] res_owner;
  logic [TAGS-1:0]     res_present;
  logic                visited_idle;

  logic                mask_valid;
  logic                mask_ready;
  logic [4:0]          mask_word;
  logic [63:0]         mask_bits;
  logic [TAG_BITS-1:0] mask_tag;
  logic                mask_done;
  logic [TAG_BITS-1:0] mask_done_tag;
  logic                push_valid;
  logic [10:0]         push_slot;
  logic [TAG_BITS-1:0] push_tag;
  logic [11:0]         push_position;
  logic                pop_valid;
  logic                pop_ready;
  logic [10:0]         pop_slot;
  logic [TAG_BITS-1:0] pop_tag;
  logic [11:0]         frontier_tail;
  logic                frontier_empty;

  logic                    log_req_valid;
  logic                    log_req_ready;
  logic [7:0]              log_req_word;
  logic                    log_rsp_valid;
  logic [8*ENTRY_BITS-1:0] log_rsp_data;

  logic                          free_any;
  logic                          free_single;
  logic                          reroot_want;
  logic [TAG_BITS-1:0]           free_tag;
  logic                          all_free;
  logic                          open_valid;
  logic [TAG_BITS-1:0]           open_tag;
  logic                          word_valid;
  logic [TAG_BITS-1:0]           word_tag;
  logic                          resolve_valid;
  logic                          resolve_fail;
  logic [TAG_BITS-1:0]           resolve_tag;
  logic                          pairs_valid;
  logic                          pairs_ready;
  logic [TAG_BITS-1:0]           pairs_query;
  logic [TAGS-1:0]               pairs_owners;
  logic [5:0]                    merge_pending;
  logic [TAGS-1:0][TAG_BITS-1:0] roots;
  logic [TAGS-1:0]               held_tags;

  logic                          event_valid;
  logic                          event_ready;
  logic [TAG_BITS-1:0]           event_root;
  logic [TAGS-1:0]               event_tags;
  logic [11:0]                   event_members;
  logic [10:0]                   event_log_first;
  logic [10:0]                   event_log_last;
  logic [TAGS-1:0][10:0]         log_first;
  logic                          release_valid;
  logic [TAGS-1:0]               release_tags;

  logic [TAGS-1:0]               retire_ok;
  logic                          retire_valid;
  logic [TAG_BITS-1:0]           retire_tag;
  logic                          retire_end;
  logic [TAGS-1:0]               kept_valid;
  logic [TAGS-1:0][TAG_BITS-1:0] kept_root;
  logic [TAGS-1:0][10:0]         kept_first;
  logic [TAGS-1:0][10:0]         kept_last;

  kdc_dispatcher #(
    .LANES    (LANES),
    .TAGS     (TAGS),
    .TAG_BITS (TAG_BITS)
  ) u_dispatcher (
    .clk             (clk),
    .rst             (rst),
    .go              (copy_done),
    .depth           (depth_q),
    .idle            (dispatcher_idle),
    .issue_valid     (issue_valid),
    .issue_ready     (issue_ready),
    .issue_slot      (issue_slot),
    .issue_point     (issue_point),
    .issue_tag       (issue_tag),
    .hit_valid       (hit_valid),
    .hit_ready       (hit_ready),
    .hit_word        (hit_word),
    .hit_mask        (hit_mask),
    .hit_last        (hit_last),
    .hit_tag         (hit_tag),
    .lane_busy       (lane_busy),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_word  (fetch_req_word),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_data  (fetch_rsp_data),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_word         (op_word),
    .op_mask         (op_mask),
    .op_write        (op_write),
    .op_claim        (op_claim),
    .op_owner        (op_owner),
    .op_sweep        (op_sweep),
    .op_match        (op_match),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_word        (res_word),
    .res_bits        (res_bits),
    .res_full        (res_full),
    .res_write       (res_write),
    .res_claim       (res_claim),
    .res_sweep       (res_sweep),
    .res_owner       (res_owner),
    .res_present     (res_present),
    .visited_idle    (visited_idle),
    .mask_valid      (mask_valid),
    .mask_ready      (mask_ready),
    .mask_word       (mask_word),
    .mask_bits       (mask_bits),
    .mask_tag        (mask_tag),
    .mask_done       (mask_done),
    .mask_done_tag   (mask_done_tag),
    .push_valid      (push_valid),
    .push_slot       (push_slot),
    .pop_valid       (pop_valid),
    .pop_ready       (pop_ready),
    .pop_slot        (pop_slot),
    .pop_tag         (pop_tag),
    .frontier_empty  (frontier_empty),
    .free_any        (free_any),
    .free_single     (free_single),
    .free_tag        (free_tag),
    .open_valid      (open_valid),
    .open_tag        (open_tag),
    .word_valid      (word_valid),
    .word_tag        (word_tag),
    .resolve_valid   (resolve_valid),
    .resolve_fail    (resolve_fail),
    .resolve_tag     (resolve_tag),
    .pairs_valid     (pairs_valid),
    .pairs_ready     (pairs_ready),
    .pairs_query     (pairs_query),
    .pairs_owners    (pairs_owners),
    .merge_pending   (merge_pending),
    .roots           (roots),
    .all_free        (all_free),
    .retire_ok       (retire_ok),
    .held_tags       (held_tags),
    .retire_valid    (retire_valid),
    .retire_tag      (retire_tag),
    .retire_end      (retire_end),
    .reroot_want     (reroot_want)
  );

  kdc_visited #(
    .TAGS       (TAGS),
    .OWNER_BITS (TAG_BITS)
  ) u_visited (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .expand_set       (set_q),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_word          (op_word),
    .op_mask          (op_mask),
    .op_write         (op_write),
    .op_claim         (op_claim),
    .op_owner         (op_owner),
    .op_sweep         (op_sweep),
    .op_match         (op_match),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_word         (res_word),
    .res_bits         (res_bits),
    .res_full         (res_full),
    .res_write        (res_write),
    .res_claim        (res_claim),
    .res_sweep        (res_sweep),
    .res_owner        (res_owner),
    .res_present      (res_present),
    .idle             (visited_idle),
    .clear_start      (clear_start),
    .clear_set        (clear_set),
    .clear_num_points (clear_num_points),
    .clear_depth      (clear_depth),
    .clear_done       (clear_done),
    .clear_busy       (clear_busy)
  );

  kdc_frontier #(.TAG_BITS(TAG_BITS)) u_frontier (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (copy_start),
    .mask_valid    (mask_valid),
    .mask_ready    (mask_ready),
    .mask_word     (mask_word),
    .mask_bits     (mask_bits),
    .mask_tag      (mask_tag),
    .mask_done     (mask_done),
    .mask_done_tag (mask_done_tag),
    .push_valid    (push_valid),
    .push_slot     (push_slot),
    .push_tag      (push_tag),
    .push_position (push_position),
    .pop_valid     (pop_valid),
    .pop_ready     (pop_ready),
    .pop_slot      (pop_slot),
    .pop_tag       (pop_tag),
    .log_req_valid (log_req_valid),
    .log_req_ready (log_req_ready),
    .log_req_word  (log_req_word),
    .log_rsp_valid (log_rsp_valid),
    .log_rsp_data  (log_rsp_data),
    .tail          (frontier_tail),
    .empty         (frontier_empty)
  );

  // ---------------------------------------------------------------------------
  // Tags and merges
  // ---------------------------------------------------------------------------

  kdc_merge #(
    .TAGS     (TAGS),
    .TAG_BITS (TAG_BITS)
  ) u_merge (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (copy_start),
    .free_any        (free_any),
    .free_single     (free_single),
    .free_tag        (free_tag),
    .all_free        (all_free),
    .open_valid      (open_valid),
    .open_tag        (open_tag),
    .push_valid      (push_valid),
    .push_tag        (push_tag),
    .push_position   (push_position[10:0]),
    .word_valid      (word_valid),
    .word_tag        (word_tag),
    .resolve_valid   (resolve_valid),
    .resolve_fail    (resolve_fail),
    .resolve_tag     (resolve_tag),
    .release_valid   (release_valid),
    .release_tags    (release_tags),
    .retire_ok       (retire_ok),
    .retire_valid    (retire_valid),
    .retire_tag      (retire_tag),
    .retire_end      (retire_end),
    .reroot_want     (reroot_want),
    .pairs_valid     (pairs_valid),
    .pairs_ready     (pairs_ready),
    .pairs_query     (pairs_query),
    .pairs_owners    (pairs_owners),
    .merge_pending   (merge_pending),
    .roots           (roots),
    .held_tags       (held_tags),
    .event_valid     (event_valid),
    .event_ready     (event_ready),
    .event_root      (event_root),
    .event_tags      (event_tags),
    .event_members   (event_members),
    .event_log_first (event_log_first),
    .event_log_last  (event_log_last),
    .log_first       (log_first),
    .kept_valid      (kept_valid),
    .kept_root       (kept_root),
    .kept_first      (kept_first),
    .kept_last       (kept_last)
  );

  // ---------------------------------------------------------------------------
  // Labels
  // ---------------------------------------------------------------------------

  kdc_label #(
    .TAGS     (TAGS),
    .TAG_BITS (TAG_BITS)
  ) u_label (
    .clk             (clk),
    .rst             (rst),
    .start           (copy_start),
    .num_points      (num_points_q),
    .min_size        (min_size_q),
    .event_valid     (event_valid),
    .event_ready     (event_ready),
    .event_root      (event_root),
    .event_members   (event_members),
    .event_log_first (event_log_first),
    .event_log_last  (event_log_last),
    .log_first       (log_first),
    .roots           (roots),
    .held_tags       (held_tags),
    .kept_valid      (kept_valid),
    .kept_root       (kept_root),
    .kept_first      (kept_first),
    .kept_last       (kept_last),
    .release_valid   (release_valid),
    .release_tags    (release_tags),
    .log_req_valid   (log_req_valid),
    .log_req_ready   (log_req_ready),
    .log_req_word    (log_req_word),
    .log_rsp_valid   (log_rsp_valid),
    .log_rsp_data    (log_rsp_data),
    .fetch_req_valid (label_req_valid),
    .fetch_req_ready (label_req_ready),
    .fetch_req_word  (label_req_word),
    .fetch_rsp_valid (label_rsp_valid),
    .fetch_rsp_data  (label_rsp_data),
    .lbl_valid       (lbl_valid),
    .lbl_ready       (lbl_ready),
    .lbl_data        (lbl_data),
    .lbl_last        (lbl_last),
    .sector_done     (sector_done),
    .sector_clusters (sector_clusters),
    .finished        (label_finished)
  );

endmodule
