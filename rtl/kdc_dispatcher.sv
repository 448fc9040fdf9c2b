// -----------------------------------------------------------------------------
// kdc_dispatcher.sv  seeds, look-ahead, issue and cluster completion
// -----------------------------------------------------------------------------

module kdc_dispatcher #(
  parameter int LANES      = 8,
  parameter int LOOKAHEADS = 8,
  parameter int STORED     = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    go,
  input  logic [3:0]              depth,
  output logic                    idle,

  output logic [LANES-1:0]        issue_valid,
  input  logic [LANES-1:0]        issue_ready,
  output logic [10:0]             issue_slot,
  output logic [47:0]             issue_point,
  output logic                    issue_lookahead,

  input  logic [LANES-1:0]        hit_valid,
  output logic [LANES-1:0]        hit_ready,
  input  logic [LANES-1:0][4:0]   hit_word,
  input  logic [LANES-1:0][63:0]  hit_mask,
  input  logic [LANES-1:0]        hit_last,
  input  logic [LANES-1:0]        hit_lookahead,
  input  logic [LANES-1:0][10:0]  hit_slot,
  input  logic [LANES-1:0]        lane_busy,

  output logic                    fetch_req_valid,
  input  logic                    fetch_req_ready,
  output logic [9:0]              fetch_req_word,
  input  logic                    fetch_rsp_valid,
  input  logic [127:0]            fetch_rsp_data,

  output logic                    op_valid,
  input  logic                    op_ready,
  output logic [4:0]              op_word,
  output logic [63:0]             op_mask,
  output logic                    op_write,
  output logic [12:0]             op_tag,
  input  logic                    res_valid,
  output logic                    res_ready,
  input  logic [4:0]              res_word,
  input  logic [63:0]             res_bits,
  input  logic                    res_full,
  input  logic [12:0]             res_tag,
  input  logic                    visited_idle,

  output logic                    mask_valid,
  input  logic                    mask_ready,
  output logic [4:0]              mask_word,
  output logic [63:0]             mask_bits,
  input  logic                    mask_done,
  output logic                    seed_active,
  output logic [10:0]             seed_slot,
  input  logic                    push_valid,
  input  logic [10:0]             push_slot,
  input  logic                    pop_valid,
  output logic                    pop_ready,
  input  logic [10:0]             pop_slot,
  input  logic [11:0]             frontier_tail,
  input  logic                    frontier_empty,

  output logic                    event_valid,
  input  logic                    event_ready,
  output logic                    event_isolated,
  output logic [11:0]             event_start,
  output logic [11:0]             event_end,
  output logic [10:0]             event_slot
);

  localparam int ENTRY_BITS  = (LOOKAHEADS > 1) ? $clog2(LOOKAHEADS) : 1;
  localparam int STORED_BITS = (STORED > 1) ? $clog2(STORED) : 1;
  localparam int ISSUE_DEPTH = 4;

  // operation tag {kind, entry or probe owner, bit}
  localparam logic [1:0] KIND_PUSH    = 2'd0;
  localparam logic [1:0] KIND_PROBE   = 2'd1;
  localparam logic [1:0] KIND_ISOLATE = 2'd2;
  localparam logic [1:0] KIND_CHECK   = 2'd3;

  // look-ahead entry states
  localparam logic [1:0] ENTRY_FREE   = 2'd0;
  localparam logic [1:0] ENTRY_ISSUED = 2'd1;
  localparam logic [1:0] ENTRY_CHECK  = 2'd2;
  localparam logic [1:0] ENTRY_VALID  = 2'd3;

  typedef enum logic [3:0] {
    SEED_IDLE,
    SEED_SEARCH,
    SEED_PROBE,
    SEED_LOOKUP,
    SEED_WAIT,
    SEED_QUERY,
    SEED_REPLAY,
    SEED_RUN,
    SEED_CLOSE,
    SEED_DRAIN
  } seed_state_t;

  seed_state_t state;

  // ---------------------------------------------------------------------------
  // Look-ahead entries
  // ---------------------------------------------------------------------------

  logic [1:0]  entry_state      [LOOKAHEADS];
  logic [10:0] entry_slot       [LOOKAHEADS];
  logic [2:0]  entry_count      [LOOKAHEADS];
  logic        entry_incomplete [LOOKAHEADS];
  logic        entry_pushed     [LOOKAHEADS];
  logic [4:0]  entry_word       [LOOKAHEADS][STORED];
  logic [63:0] entry_mask       [LOOKAHEADS][STORED];

  logic [LOOKAHEADS-1:0] entry_free;
  logic                  entry_free_any;
  logic [ENTRY_BITS-1:0] entry_allocate;

  always_comb begin
    for (int e = 0; e < LOOKAHEADS; e++)
      entry_free[e] = entry_state[e] == ENTRY_FREE;
  end

  kdc_first_set #(.WIDTH(LOOKAHEADS)) u_entry_free (
    .bits  (entry_free),
    .any   (entry_free_any),
    .index (entry_allocate)
  );

  // ---------------------------------------------------------------------------
  // Hit words from the lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] hit_grant;
  logic [LANES-1:0] hit_previous;

  kdc_round_robin #(.WIDTH(LANES)) u_hit_arbiter (
    .request (hit_valid),
    .last    (hit_previous),
    .grant   (hit_grant)
  );

  logic        capture_valid;
  logic [4:0]  capture_word;
  logic [63:0] capture_mask;
  logic        capture_last;
  logic        capture_lookahead;
  logic [10:0] capture_slot;
  logic        capture_free;
  logic        capture_move;

  logic        decode_valid;
  logic [4:0]  decode_word;
  logic [63:0] decode_mask;
  logic        decode_last;
  logic        decode_lookahead;
  logic [10:0] decode_slot;
  logic        decode_own;
  logic        decode_free;
  logic        decode_move;

  logic [4:0]  granted_word;
  logic [63:0] granted_mask;
  logic        granted_last;
  logic        granted_lookahead;
  logic [10:0] granted_slot;

  always_comb begin
    granted_word      = '0;
    granted_mask      = '0;
    granted_last      = 1'b0;
    granted_lookahead = 1'b0;
    granted_slot      = '0;
    for (int l = 0; l < LANES; l++) begin
      if (hit_grant[l]) begin
        granted_word      = granted_word | hit_word[l];
        granted_mask      = granted_mask | hit_mask[l];
        granted_last      = granted_last | hit_last[l];
        granted_lookahead = granted_lookahead | hit_lookahead[l];
        granted_slot      = granted_slot | hit_slot[l];
      end
    end
  end

  assign capture_free = !capture_valid || capture_move;
  assign hit_ready    = capture_free ? hit_grant : '0;
  assign decode_free  = !decode_valid || decode_move;
  assign capture_move = capture_valid && decode_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      hit_previous  <= LANES'(1) << (LANES - 1);
    end else begin
      if (capture_free && |hit_valid) begin
        capture_valid <= 1'b1;
        hit_previous  <= hit_grant;
      end else if (capture_move) begin
        capture_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_free && |hit_valid) begin
      capture_word      <= granted_word;
      capture_mask      <= granted_mask;
      capture_last      <= granted_last;
      capture_lookahead <= granted_lookahead;
      capture_slot      <= granted_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else begin
      if (capture_move)
        decode_valid <= 1'b1;
      else if (decode_move)
        decode_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_move) begin
      decode_word      <= capture_word;
      decode_mask      <= capture_mask;
      decode_last      <= capture_last;
      decode_lookahead <= capture_lookahead;
      decode_slot      <= capture_slot;
      decode_own       <= capture_word == capture_slot[10:6] && capture_mask == (64'd1 << capture_slot[5:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Hit word decision
  // ---------------------------------------------------------------------------

  logic [LOOKAHEADS-1:0] decode_match;
  logic                  decode_hit;
  logic [ENTRY_BITS-1:0] decode_entry;
  logic [2:0]            decode_count;
  logic                  decode_isolated;
  logic                  decode_op_want;
  logic [4:0]            decode_op_word;
  logic [63:0]           decode_op_mask;
  logic                  decode_op_write;
  logic [12:0]           decode_op_tag;
  logic                  decode_op_go;

  always_comb begin
    for (int e = 0; e < LOOKAHEADS; e++)
      decode_match[e] = entry_state[e] == ENTRY_ISSUED && entry_slot[e] == decode_slot;
  end

  kdc_first_set #(.WIDTH(LOOKAHEADS)) u_decode_entry (
    .bits  (decode_match),
    .any   (decode_hit),
    .index (decode_entry)
  );

  assign decode_count    = entry_count[decode_entry];
  assign decode_isolated = decode_last && decode_own && decode_count == 3'd0;

  always_comb begin
    decode_op_want  = 1'b0;
    decode_op_word  = decode_word;
    decode_op_mask  = decode_mask;
    decode_op_write = 1'b1;
    decode_op_tag   = {KIND_PUSH, 5'd0, 6'd0};
    if (decode_valid && !decode_lookahead) begin
      decode_op_want = 1'b1;
    end else if (decode_valid && decode_hit && decode_last) begin
      decode_op_want = 1'b1;
      if (decode_isolated) begin
        decode_op_tag = {KIND_ISOLATE, 5'd0, decode_slot[5:0]};
      end else begin
        decode_op_word  = decode_slot[10:6];
        decode_op_mask  = 64'd1 << decode_slot[5:0];
        decode_op_write = 1'b0;
        decode_op_tag   = {KIND_CHECK, 5'(decode_entry), decode_slot[5:0]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operation port
  // ---------------------------------------------------------------------------

  logic        command_valid;
  logic [4:0]  command_word;
  logic [63:0] command_mask;
  logic        command_write;
  logic [12:0] command_tag;
  logic        command_go;
  logic        command_free;

  assign op_valid      = command_valid || decode_op_want;
  assign op_word       = command_valid ? command_word : decode_op_word;
  assign op_mask       = command_valid ? command_mask : decode_op_mask;
  assign op_write      = command_valid ? command_write : decode_op_write;
  assign op_tag        = command_valid ? command_tag : decode_op_tag;
  assign command_go    = command_valid && op_ready;
  assign command_free  = !command_valid || command_go;
  assign decode_op_go  = decode_op_want && !command_valid && op_ready;
  assign decode_move   = decode_valid && (decode_op_want ? decode_op_go : 1'b1);

  // ---------------------------------------------------------------------------
  // Results of bitmap operations
  // ---------------------------------------------------------------------------

  logic [1:0]  result_kind;
  logic        result_any;
  logic        result_take;
  logic        result_resolve;
  logic        isolate_want;
  logic        isolate_go;
  logic        close_want;
  logic        close_go;
  logic        seed_probe_return;
  logic        scan_probe_return;
  logic        check_return;
  logic [ENTRY_BITS-1:0] check_entry;
  logic [5:0]  result_bit;

  assign result_kind  = res_tag[12:11];
  assign result_bit   = res_tag[5:0];
  assign check_entry  = ENTRY_BITS'(res_tag[10:6]);
  assign result_any   = res_bits != 64'd0;
  assign isolate_want = res_valid && result_kind == KIND_ISOLATE && result_any;
  assign mask_valid   = res_valid && result_kind == KIND_PUSH && result_any;
  assign mask_word    = res_word;
  assign mask_bits    = res_bits;

  always_comb begin
    res_ready = 1'b1;
    if (result_kind == KIND_PUSH && result_any)
      res_ready = mask_ready;
    else if (result_kind == KIND_ISOLATE && result_any)
      res_ready = isolate_go;
  end

  assign result_take       = res_valid && res_ready;
  assign result_resolve    = result_take && result_kind == KIND_PUSH && !result_any;
  assign seed_probe_return = result_take && result_kind == KIND_PROBE && !res_tag[6];
  assign scan_probe_return = result_take && result_kind == KIND_PROBE && res_tag[6];
  assign check_return      = result_take && result_kind == KIND_CHECK;

  // ---------------------------------------------------------------------------
  // Cluster events
  // ---------------------------------------------------------------------------

  logic [11:0] cluster_start;
  logic [11:0] cluster_size;

  assign cluster_size   = frontier_tail - cluster_start;
  assign close_want     = state == SEED_CLOSE && cluster_size != 12'd0;
  assign event_valid    = close_want || isolate_want;
  assign event_isolated = !close_want;
  assign event_start    = cluster_start;
  assign event_end      = frontier_tail;
  assign event_slot     = {res_word, result_bit};
  assign close_go       = close_want && event_ready;
  assign isolate_go     = isolate_want && !close_want && event_ready;

  // ---------------------------------------------------------------------------
  // Full words
  // ---------------------------------------------------------------------------

  logic [31:0] full;
  logic [31:0] full_initial;
  logic [5:0]  valid_words;

  assign valid_words = (depth >= 4'd4) ? 6'(6'd1 << (depth - 4'd4)) : 6'd1;

  always_comb begin
    for (int w = 0; w < 32; w++)
      full_initial[w] = 6'(w) >= valid_words;
  end

  always_ff @(posedge clk) begin
    if (go)
      full <= full_initial;
    else if (result_take && res_full)
      full[res_word] <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Fetch and issue
  // ---------------------------------------------------------------------------

  logic        fetch_valid;
  logic [10:0] fetch_slot;
  logic        fetch_lookahead;
  logic        fetch_accept;
  logic        fetch_load_ok;

  logic [10:0] queue_slot      [ISSUE_DEPTH];
  logic        queue_lookahead [ISSUE_DEPTH];
  logic [47:0] queue_point     [ISSUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_fill;
  logic [2:0]  queue_tail;
  logic [2:0]  queue_used;

  logic        select_seed;
  logic        select_pop;
  logic        select_reuse;
  logic        pop_reusable;
  logic        popped_valid;
  logic [10:0] popped_slot;
  logic        pop_accept;
  logic        select_scan;
  logic        scan_allowed;

  logic [LANES-1:0] ready_seen;
  logic [LANES-1:0] lane_previous;
  logic [LANES-1:0] lane_choice;
  logic             issue_go;

  assign queue_used      = queue_tail - queue_head;
  assign fetch_accept    = fetch_valid && fetch_req_ready;
  assign fetch_load_ok   = (!fetch_valid || fetch_accept) && (queue_used + 3'(fetch_valid)) < 3'(ISSUE_DEPTH);
  assign fetch_req_valid = fetch_valid;
  assign fetch_req_word  = fetch_slot[10:1];

  assign select_seed = fetch_load_ok && state == SEED_QUERY;
  assign select_pop  = fetch_load_ok && !select_seed && popped_valid && !pop_reusable;
  assign select_scan = fetch_load_ok && !select_seed && !popped_valid && !pop_valid && scan_allowed;

  // Popped slots wait one cycle in a register and are looked up among the
  // look-ahead entries there, which keeps the lookup off the frontier's ready.
  assign pop_ready  = !popped_valid || select_pop || select_reuse;
  assign pop_accept = pop_valid && pop_ready;

  always_ff @(posedge clk) begin
    if (rst || go) begin
      popped_valid <= 1'b0;
    end else begin
      if (pop_accept)
        popped_valid <= 1'b1;
      else if (select_pop || select_reuse)
        popped_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_accept)
      popped_slot <= pop_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      if (select_seed || select_pop || select_scan)
        fetch_valid <= 1'b1;
      else if (fetch_accept)
        fetch_valid <= 1'b0;
    end
  end

  logic [10:0] scan_candidate;

  always_ff @(posedge clk) begin
    if (select_seed) begin
      fetch_slot      <= seed_slot;
      fetch_lookahead <= 1'b0;
    end else if (select_pop) begin
      fetch_slot      <= popped_slot;
      fetch_lookahead <= 1'b0;
    end else if (select_scan) begin
      fetch_slot      <= scan_candidate;
      fetch_lookahead <= 1'b1;
    end
  end

  // Fetches return in request order, so the queue fills in order.
  always_ff @(posedge clk) begin
    if (rst || go) begin
      queue_head <= 3'd0;
      queue_fill <= 3'd0;
      queue_tail <= 3'd0;
    end else begin
      if (fetch_accept)
        queue_tail <= queue_tail + 3'd1;
      if (fetch_rsp_valid)
        queue_fill <= queue_fill + 3'd1;
      if (issue_go)
        queue_head <= queue_head + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_accept) begin
      queue_slot[queue_tail[1:0]]      <= fetch_slot;
      queue_lookahead[queue_tail[1:0]] <= fetch_lookahead;
    end
    if (fetch_rsp_valid) begin
      if (queue_slot[queue_fill[1:0]][0])
        queue_point[queue_fill[1:0]] <= fetch_rsp_data[111:64];
      else
        queue_point[queue_fill[1:0]] <= fetch_rsp_data[47:0];
    end
  end

  // The lane choice uses last cycle's ready, so issue_valid never depends on
  // issue_ready in the same cycle.
  kdc_round_robin #(.WIDTH(LANES)) u_lane_arbiter (
    .request (ready_seen),
    .last    (lane_previous),
    .grant   (lane_choice)
  );

  assign issue_valid     = (queue_head != queue_fill) ? lane_choice : '0;
  assign issue_go        = |(issue_valid & issue_ready);
  assign issue_slot      = queue_slot[queue_head[1:0]];
  assign issue_point     = queue_point[queue_head[1:0]];
  assign issue_lookahead = queue_lookahead[queue_head[1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen    <= '0;
      lane_previous <= LANES'(1) << (LANES - 1);
    end else begin
      ready_seen <= issue_ready & ~(issue_go ? lane_choice : '0);
      if (issue_go)
        lane_previous <= lane_choice;
    end
  end

  // ---------------------------------------------------------------------------
  // Reuse of finished look-ahead results at pop
  // ---------------------------------------------------------------------------

  // A popped slot whose look-ahead query finished with all its hit words
  // stored replays those words instead of querying again.
  logic [LOOKAHEADS-1:0] pop_match;
  logic                  pop_match_any;
  logic [ENTRY_BITS-1:0] pop_entry;
  logic                  pop_drop;
  logic                  reuse_busy;
  logic [ENTRY_BITS-1:0] reuse_entry;
  logic [STORED_BITS-1:0] reuse_index;
  logic                  reuse_load;
  logic                  reuse_done;

  always_comb begin
    for (int e = 0; e < LOOKAHEADS; e++)
      pop_match[e] = entry_state[e] != ENTRY_FREE && entry_slot[e] == popped_slot;
  end

  kdc_first_set #(.WIDTH(LOOKAHEADS)) u_pop_entry (
    .bits  (pop_match),
    .any   (pop_match_any),
    .index (pop_entry)
  );

  assign pop_reusable = pop_match_any && entry_state[pop_entry] == ENTRY_VALID && !entry_incomplete[pop_entry];
  assign select_reuse = popped_valid && pop_reusable && !reuse_busy;
  assign pop_drop     = select_pop && pop_match_any;
  assign reuse_done   = reuse_load && 3'(reuse_index) + 3'd1 == entry_count[reuse_entry];

  always_ff @(posedge clk) begin
    if (rst || go) begin
      reuse_busy <= 1'b0;
    end else begin
      if (select_reuse)
        reuse_busy <= 1'b1;
      else if (reuse_done)
        reuse_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select_reuse) begin
      reuse_entry <= pop_entry;
      reuse_index <= '0;
    end else if (reuse_load) begin
      reuse_index <= reuse_index + STORED_BITS'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding work
  // ---------------------------------------------------------------------------

  // One count per popped entry or seed query until its last hit word is
  // resolved, and one per further hit word or replayed word in flight.
  logic [11:0] outstanding;
  logic        replay_load;
  logic [2:0]  outstanding_up;
  logic        normal_word_go;
  logic [1:0]  outstanding_down;
  logic        outstanding_release;

  assign normal_word_go   = decode_op_go && !decode_lookahead && !decode_last;
  assign outstanding_up      = 3'(select_seed) + 3'(pop_accept) + 3'(replay_load || reuse_load) + 3'(normal_word_go);
  assign outstanding_down    = 2'(result_resolve) + 2'(mask_done);
  assign outstanding_release = reuse_done;

  always_ff @(posedge clk) begin
    if (rst || go)
      outstanding <= 12'd0;
    else
      outstanding <= outstanding + 12'(outstanding_up) - 12'(outstanding_down) - 12'(outstanding_release);
  end

  // ---------------------------------------------------------------------------
  // Look-ahead scan
  // ---------------------------------------------------------------------------

  logic [11:0] scan_pointer;
  logic        scan_loaded;
  logic [4:0]  scan_word;
  logic [63:0] scan_bits;
  logic        scan_probe_wait;
  logic [4:0]  scan_probe_word;
  logic        scan_any;
  logic [5:0]  scan_first;
  logic        scan_enabled;
  logic        scan_probe_want;
  logic        scan_probe_go;
  logic        scan_skip_word;

  kdc_first_set #(.WIDTH(64)) u_scan_first (
    .bits  (scan_bits),
    .any   (scan_any),
    .index (scan_first)
  );

  assign scan_candidate  = {scan_word, scan_first};
  assign scan_enabled    = state != SEED_IDLE && state != SEED_DRAIN;
  assign scan_allowed    = scan_enabled && scan_loaded && scan_any && entry_free_any
                         && |ready_seen && (queue_used + 3'(fetch_valid)) <= 3'd1;
  assign scan_skip_word  = full[scan_pointer[10:6]];
  assign scan_probe_want = scan_enabled && !scan_loaded && !scan_probe_wait && !scan_pointer[11] && !scan_skip_word;

  // seed choice
  logic        seed_found;
  logic [10:0] seed_new;
  logic [5:0]  seed_bit;
  logic        seed_bit_any;
  logic [4:0]  probe_word;

  kdc_first_set #(.WIDTH(64)) u_seed_first (
    .bits  (~res_bits),
    .any   (seed_bit_any),
    .index (seed_bit)
  );

  assign seed_found = state == SEED_PROBE && seed_probe_return && !res_full;
  assign seed_new   = {probe_word, seed_bit};

  logic [63:0] scan_keep;
  logic [63:0] scan_bits_next;

  always_comb begin
    scan_keep = '1;
    if (select_scan)
      scan_keep[scan_first] = 1'b0;
    if (push_valid && push_slot[10:6] == scan_word)
      scan_keep[push_slot[5:0]] = 1'b0;
    if (seed_found && scan_word == seed_new[10:6])
      scan_keep = scan_keep & ~((64'd2 << seed_new[5:0]) - 64'd1);
    scan_bits_next = scan_bits & scan_keep;
  end

  logic [11:0] scan_pointer_step;
  logic [11:0] scan_pointer_next;
  logic [11:0] scan_above_seed;

  always_comb begin
    scan_pointer_step = scan_pointer;
    if (scan_loaded && !scan_any)
      scan_pointer_step = {1'b0, scan_word, 6'd0} + 12'd64;
    else if (select_scan)
      scan_pointer_step = {1'b0, scan_candidate} + 12'd1;
    else if (!scan_loaded && !scan_probe_wait && !scan_pointer[11] && scan_skip_word)
      scan_pointer_step = {scan_pointer[11:6], 6'd0} + 12'd64;

    // a new seed moves the scan above it
    scan_above_seed   = {1'b0, seed_new} + 12'd1;
    scan_pointer_next = scan_pointer_step;
    if (seed_found && scan_pointer_step < scan_above_seed)
      scan_pointer_next = scan_above_seed;
  end

  always_ff @(posedge clk) begin
    if (rst || go) begin
      scan_pointer    <= 12'd0;
      scan_loaded     <= 1'b0;
      scan_probe_wait <= 1'b0;
    end else begin
      scan_pointer <= scan_pointer_next;
      scan_bits    <= scan_bits_next;

      if (scan_loaded && !scan_any)
        scan_loaded <= 1'b0;
      if (seed_found && scan_loaded && scan_word < seed_new[10:6])
        scan_loaded <= 1'b0;

      if (scan_probe_go) begin
        scan_probe_wait <= 1'b1;
        scan_probe_word <= scan_pointer[10:6];
      end

      if (scan_probe_return) begin
        scan_probe_wait <= 1'b0;
        if (!scan_pointer[11] && scan_pointer[10:6] == scan_probe_word) begin
          scan_loaded <= 1'b1;
          scan_word   <= scan_probe_word;
          scan_bits   <= ~res_bits & (64'hFFFF_FFFF_FFFF_FFFF << scan_pointer[5:0]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Seed state machine
  // ---------------------------------------------------------------------------

  logic [4:0]            seed_word;
  logic [31:0]           search_open;
  logic                  search_any;
  logic [4:0]            search_word;
  logic [LOOKAHEADS-1:0] seed_match;
  logic                  seed_match_any;
  logic [ENTRY_BITS-1:0] seed_entry;
  logic [1:0]            seed_entry_state;
  logic [ENTRY_BITS-1:0] replay_entry;
  logic [STORED_BITS-1:0] replay_index;
  logic                  seed_free;
  logic                  seed_probe_go;

  always_comb begin
    for (int w = 0; w < 32; w++)
      search_open[w] = !full[w] && 5'(w) >= seed_word;
    for (int e = 0; e < LOOKAHEADS; e++)
      seed_match[e] = entry_state[e] != ENTRY_FREE && entry_slot[e] == seed_slot;
  end

  kdc_first_set #(.WIDTH(32)) u_search (
    .bits  (search_open),
    .any   (search_any),
    .index (search_word)
  );

  kdc_first_set #(.WIDTH(LOOKAHEADS)) u_seed_entry (
    .bits  (seed_match),
    .any   (seed_match_any),
    .index (seed_entry)
  );

  assign seed_entry_state = entry_state[seed_entry];
  assign seed_probe_go    = state == SEED_SEARCH && search_any && command_free;
  assign replay_load      = state == SEED_REPLAY && command_free;
  assign reuse_load       = reuse_busy && command_free && !seed_probe_go && !replay_load;
  assign scan_probe_go    = scan_probe_want && command_free && !seed_probe_go && !replay_load && !reuse_load;

  always_comb begin
    seed_free = 1'b0;
    if (state == SEED_LOOKUP && seed_match_any && seed_entry_state == ENTRY_VALID && entry_incomplete[seed_entry])
      seed_free = 1'b1;
  end

  logic all_free;
  logic drain_ready;

  assign all_free    = &entry_free;
  assign drain_ready = !(|lane_busy) && !capture_valid && !decode_valid && all_free && visited_idle
                    && frontier_empty && queue_head == queue_tail && !fetch_valid && !command_valid
                    && outstanding == 12'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= SEED_IDLE;
      seed_active <= 1'b0;
    end else begin
      case (state)
        SEED_IDLE: begin
          if (go) begin
            state       <= SEED_SEARCH;
            seed_active <= 1'b0;
          end
        end
        SEED_SEARCH: begin
          if (!search_any)
            state <= SEED_DRAIN;
          else if (seed_probe_go)
            state <= SEED_PROBE;
        end
        SEED_PROBE: begin
          if (seed_probe_return)
            state <= res_full ? SEED_SEARCH : SEED_LOOKUP;
        end
        SEED_LOOKUP: begin
          if (seed_match_any && seed_entry_state == ENTRY_VALID && !entry_incomplete[seed_entry]) begin
            state       <= SEED_REPLAY;
            seed_active <= 1'b1;
          end else if (seed_match_any && seed_entry_state != ENTRY_VALID) begin
            state <= SEED_WAIT;
          end else begin
            state       <= SEED_QUERY;
            seed_active <= 1'b1;
          end
        end
        SEED_WAIT: begin
          if (!seed_match_any)
            state <= SEED_SEARCH;
          else if (seed_entry_state == ENTRY_VALID)
            state <= SEED_LOOKUP;
        end
        SEED_QUERY: begin
          if (select_seed)
            state <= SEED_RUN;
        end
        SEED_REPLAY: begin
          if (replay_load && 3'(replay_index) + 3'd1 == entry_count[replay_entry])
            state <= SEED_RUN;
        end
        SEED_RUN: begin
          if (outstanding == 12'd0 && frontier_empty && !command_valid)
            state <= SEED_CLOSE;
        end
        SEED_CLOSE: begin
          if (cluster_size == 12'd0 || close_go) begin
            state       <= SEED_SEARCH;
            seed_active <= 1'b0;
          end
        end
        SEED_DRAIN: begin
          if (drain_ready)
            state <= SEED_IDLE;
        end
        default: state <= SEED_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (go)
      seed_word <= 5'd0;
    else if (seed_found)
      seed_word <= probe_word;

    if (seed_probe_go)
      probe_word <= search_word;

    if (seed_found)
      seed_slot <= seed_new;

    if (state == SEED_LOOKUP) begin
      cluster_start <= frontier_tail;
      replay_entry  <= seed_entry;
      replay_index  <= '0;
    end else if (replay_load) begin
      replay_index <= replay_index + STORED_BITS'(1);
    end
  end

  assign idle = state == SEED_IDLE;

  // ---------------------------------------------------------------------------
  // Dispatcher operations
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      if (seed_probe_go || replay_load || reuse_load || scan_probe_go)
        command_valid <= 1'b1;
      else if (command_go)
        command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_probe_go) begin
      command_word  <= search_word;
      command_mask  <= 64'd0;
      command_write <= 1'b0;
      command_tag   <= {KIND_PROBE, 5'd0, 6'd0};
    end else if (replay_load) begin
      command_word  <= entry_word[replay_entry][replay_index];
      command_mask  <= entry_mask[replay_entry][replay_index];
      command_write <= 1'b1;
      command_tag   <= {KIND_PUSH, 5'd0, 6'd0};
    end else if (reuse_load) begin
      command_word  <= entry_word[reuse_entry][reuse_index];
      command_mask  <= entry_mask[reuse_entry][reuse_index];
      command_write <= 1'b1;
      command_tag   <= {KIND_PUSH, 5'd0, 6'd0};
    end else if (scan_probe_go) begin
      command_word  <= scan_pointer[10:6];
      command_mask  <= 64'd0;
      command_write <= 1'b0;
      command_tag   <= {KIND_PROBE, 5'd1, 6'd0};
    end
  end

  // ---------------------------------------------------------------------------
  // Look-ahead entry updates
  // ---------------------------------------------------------------------------

  logic decode_store;
  logic replay_done;

  assign decode_store = decode_move && decode_lookahead && decode_hit;
  assign replay_done  = replay_load && 3'(replay_index) + 3'd1 == entry_count[replay_entry];

  always_ff @(posedge clk) begin
    if (rst || go) begin
      for (int e = 0; e < LOOKAHEADS; e++) begin
        entry_state[e]  <= ENTRY_FREE;
        entry_pushed[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < LOOKAHEADS; e++) begin
        if (select_scan && entry_allocate == ENTRY_BITS'(e)) begin
          entry_state[e]  <= ENTRY_ISSUED;
          entry_pushed[e] <= 1'b0;
        end

        // a slot taken into the open cluster keeps its look-ahead result for its pop
        if (push_valid && entry_state[e] != ENTRY_FREE && entry_slot[e] == push_slot)
          entry_pushed[e] <= 1'b1;

        if (decode_store && decode_last && decode_entry == ENTRY_BITS'(e))
          entry_state[e] <= decode_isolated ? ENTRY_FREE : ENTRY_CHECK;

        if (check_return && check_entry == ENTRY_BITS'(e) && entry_state[e] == ENTRY_CHECK
            && entry_slot[e] == {res_word, result_bit})
          entry_state[e] <= (res_bits[result_bit] && !entry_pushed[e]) ? ENTRY_FREE : ENTRY_VALID;

        if ((seed_free && seed_entry == ENTRY_BITS'(e)) || (replay_done && replay_entry == ENTRY_BITS'(e)))
          entry_state[e] <= ENTRY_FREE;

        if ((pop_drop && pop_entry == ENTRY_BITS'(e)) || (reuse_done && reuse_entry == ENTRY_BITS'(e)))
          entry_state[e] <= ENTRY_FREE;

        if (state == SEED_CLOSE && entry_pushed[e])
          entry_state[e] <= ENTRY_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LOOKAHEADS; e++) begin
      if (select_scan && entry_allocate == ENTRY_BITS'(e)) begin
        entry_slot[e]       <= scan_candidate;
        entry_count[e]      <= 3'd0;
        entry_incomplete[e] <= 1'b0;
      end

      if (decode_store && !decode_isolated && decode_entry == ENTRY_BITS'(e)) begin
        if (entry_count[e] == 3'(STORED)) begin
          entry_incomplete[e] <= 1'b1;
        end else begin
          entry_word[e][STORED_BITS'(entry_count[e])] <= decode_word;
          entry_mask[e][STORED_BITS'(entry_count[e])] <= decode_mask;
          entry_count[e]                     <= entry_count[e] + 3'd1;
        end
      end
    end
  end

endmodule
