// -----------------------------------------------------------------------------
// kdc_merge.sv  cluster tags, merge commit and completion
// -----------------------------------------------------------------------------

module kdc_merge
  import kdc_pkg::*;
#(
  parameter int TAGS     = 16,
  parameter int TAG_BITS = $clog2(TAGS)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          start,

  // tags for seed claims
  output logic                          free_any,
  output logic                          free_single,
  output logic [TAG_BITS-1:0]           free_tag,
  output logic                          all_free,

  // count events
  input  logic                          open_valid,
  input  logic [TAG_BITS-1:0]           open_tag,
  input  logic                          push_valid,
  input  logic [TAG_BITS-1:0]           push_tag,
  input  logic [10:0]                   push_position,
  input  logic                          word_valid,
  input  logic [TAG_BITS-1:0]           word_tag,
  input  logic                          resolve_valid,
  input  logic                          resolve_fail,
  input  logic [TAG_BITS-1:0]           resolve_tag,
  input  logic                          release_valid,
  input  logic [TAGS-1:0]               release_tags,

  // retirement of absorbed tags
  output logic [TAGS-1:0]               retire_ok,
  input  logic                          retire_valid,
  input  logic [TAG_BITS-1:0]           retire_tag,
  output logic                          retire_end,
  input  logic                          reroot_want,

  // present tags of one hit word
  input  logic                          pairs_valid,
  output logic                          pairs_ready,
  input  logic [TAG_BITS-1:0]           pairs_query,
  input  logic [TAGS-1:0]               pairs_owners,
  output logic [5:0]                    merge_pending,
  output logic [TAGS-1:0][TAG_BITS-1:0] roots,
  output logic [TAGS-1:0]               held_tags,

  // completed clusters
  output logic                          event_valid,
  input  logic                          event_ready,
  output logic [TAG_BITS-1:0]           event_root,
  output logic [TAGS-1:0]               event_tags,
  output logic [11:0]                   event_members,
  output logic [10:0]                   event_log_first,
  output logic [10:0]                   event_log_last,
  output logic [TAGS-1:0][10:0]         log_first,

  // kept records of retired tags
  output logic [TAGS-1:0]               kept_valid,
  output logic [TAGS-1:0][TAG_BITS-1:0] kept_root,
  output logic [TAGS-1:0][10:0]         kept_first,
  output logic [TAGS-1:0][10:0]         kept_last
);

  // ---------------------------------------------------------------------------
  // Tag table
  // ---------------------------------------------------------------------------

  logic [1:0]          tag_state       [TAGS];
  logic [TAG_BITS-1:0] tag_root        [TAGS];
  logic [11:0]         tag_outstanding [TAGS];
  logic [11:0]         tag_members     [TAGS];
  logic [10:0]         tag_log_first   [TAGS];
  logic [10:0]         tag_log_last    [TAGS];

  logic                record_valid    [TAGS];
  logic                record_foreign  [TAGS];
  logic [TAG_BITS-1:0] record_root     [TAGS];
  logic [11:0]         record_members  [TAGS];
  logic [10:0]         record_first    [TAGS];
  logic [10:0]         record_last     [TAGS];

  logic [TAGS-1:0] free_vector;
  logic [TAGS-1:0] open_vector;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      free_vector[t] = tag_state[t] == TAG_FREE;
      open_vector[t] = tag_state[t] == TAG_OPEN;
      held_tags[t]   = tag_state[t] == TAG_HELD;
      roots[t]       = tag_root[t];
      log_first[t]   = tag_log_first[t];
      kept_valid[t]  = record_valid[t];
      kept_root[t]   = record_root[t];
      kept_first[t]  = record_first[t];
      kept_last[t]   = record_last[t];
    end
  end

  // A claim takes a free tag without a kept record where it can, since a
  // record whose cluster is still open keeps its tag from retiring under
  // another root.
  logic [TAGS-1:0]     plain_vector;
  logic                plain_any;
  logic [TAG_BITS-1:0] plain_tag;
  logic [TAG_BITS-1:0] any_tag;

  always_comb
    for (int t = 0; t < TAGS; t++)
      plain_vector[t] = free_vector[t] && !record_valid[t];

  kdc_first_set #(.WIDTH(TAGS)) u_plain (
    .bits  (plain_vector),
    .any   (plain_any),
    .index (plain_tag)
  );

  kdc_first_set #(.WIDTH(TAGS)) u_free (
    .bits  (free_vector),
    .any   (free_any),
    .index (any_tag)
  );

  assign free_tag = plain_any ? plain_tag : any_tag;

  assign all_free    = &free_vector;
  assign free_single = free_vector != '0 && (free_vector & (free_vector - TAGS'(1))) == '0;

  // ---------------------------------------------------------------------------
  // Merge queue and commit stage
  // ---------------------------------------------------------------------------

  // The queue holds the present tags of one hit word and hands one pair a
  // cycle to the commit stage. Both roots are read from the table in the
  // commit cycle, so a pair that waited behind other merges still joins the
  // current roots.
  logic [TAGS-1:0]     queue_owners;
  logic [TAG_BITS-1:0] queue_query;
  logic                queue_any;
  logic [TAG_BITS-1:0] queue_first;
  logic [4:0]          merge_queue_used;
  logic [TAGS-1:0]     merge_named;

  logic                commit_valid;
  logic [TAG_BITS-1:0] commit_query;
  logic [TAG_BITS-1:0] commit_owner;
  logic [TAG_BITS-1:0] commit_root_query;
  logic [TAG_BITS-1:0] commit_root_owner;
  logic                commit_apply;
  logic [TAGS-1:0]     absorb;
  logic [TAGS-1:0]     record_absorb;

  kdc_first_set #(.WIDTH(TAGS)) u_queue_first (
    .bits  (queue_owners),
    .any   (queue_any),
    .index (queue_first)
  );

  assign pairs_ready = !queue_any;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      queue_owners <= '0;
      commit_valid <= 1'b0;
    end else begin
      if (pairs_valid && pairs_ready)
        queue_owners <= pairs_owners;
      else if (queue_any)
        queue_owners <= queue_owners & ~(TAGS'(1) << queue_first);
      commit_valid <= queue_any;
    end
  end

  always_ff @(posedge clk) begin
    if (pairs_valid && pairs_ready)
      queue_query <= pairs_query;
    if (queue_any) begin
      commit_query <= queue_query;
      commit_owner <= queue_first;
    end
  end

  always_comb begin
    merge_queue_used = '0;
    for (int t = 0; t < TAGS; t++)
      merge_queue_used = merge_queue_used + 5'(queue_owners[t]);
  end

  always_comb begin
    merge_named = queue_owners;
    if (queue_any)
      merge_named[queue_query] = 1'b1;
    if (commit_valid) begin
      merge_named[commit_query] = 1'b1;
      merge_named[commit_owner] = 1'b1;
    end
  end

  assign merge_pending     = 6'(merge_queue_used) + 6'(commit_valid);
  assign commit_root_query = tag_root[commit_query];
  assign commit_root_owner = tag_root[commit_owner];
  assign commit_apply      = commit_valid && commit_root_query != commit_root_owner;

  // ---------------------------------------------------------------------------
  // Root moves
  // ---------------------------------------------------------------------------

  // A tag with no outstanding items gets no more work, since only its own
  // queries push under it. A root in that state cannot retire, so while the
  // dispatcher wants a tag and none can retire, the root of such a piece
  // passes to a tag of the piece that still has items, and the old root
  // becomes an absorbed tag that can retire. The root is chosen a cycle
  // ahead and checked again, with its heir, in the cycle in which the move
  // is applied, which no commit uses.
  logic [TAGS-1:0]     working;
  logic [TAGS-1:0]     reroot_candidate;
  logic                reroot_any;
  logic [TAG_BITS-1:0] reroot_first;
  logic                reroot_valid;
  logic [TAG_BITS-1:0] reroot_root;
  logic [TAGS-1:0]     heirs;
  logic                heir_any;
  logic [TAG_BITS-1:0] reroot_heir;
  logic                reroot_apply;
  logic                move_apply;
  logic [TAG_BITS-1:0] move_from;
  logic [TAG_BITS-1:0] move_to;

  always_comb begin
    for (int t = 0; t < TAGS; t++)
      working[t] = open_vector[t] && tag_outstanding[t] != 12'd0;
    for (int r = 0; r < TAGS; r++) begin
      reroot_candidate[r] = 1'b0;
      for (int t = 0; t < TAGS; t++)
        if (working[t] && tag_root[t] == TAG_BITS'(r) && t != r)
          reroot_candidate[r] = 1'b1;
      reroot_candidate[r] = reroot_candidate[r] && open_vector[r] && tag_root[r] == TAG_BITS'(r) && !working[r];
    end
    for (int t = 0; t < TAGS; t++)
      heirs[t] = working[t] && tag_root[t] == reroot_root && TAG_BITS'(t) != reroot_root;
  end

  kdc_first_set #(.WIDTH(TAGS)) u_reroot (
    .bits  (reroot_candidate),
    .any   (reroot_any),
    .index (reroot_first)
  );

  kdc_first_set #(.WIDTH(TAGS)) u_heir (
    .bits  (heirs),
    .any   (heir_any),
    .index (reroot_heir)
  );

  always_ff @(posedge clk) begin
    if (rst || start)
      reroot_valid <= 1'b0;
    else
      reroot_valid <= reroot_want && reroot_any;
    reroot_root <= reroot_first;
  end

  assign reroot_apply = reroot_valid && !commit_valid && heir_any && open_vector[reroot_root]
                     && tag_root[reroot_root] == reroot_root && !working[reroot_root];

  // A commit moves the owner's root under the query's root, a root move
  // moves a root under its heir.
  assign move_apply = commit_apply || reroot_apply;
  assign move_from  = commit_valid ? commit_root_owner : reroot_root;
  assign move_to    = commit_valid ? commit_root_query : reroot_heir;

  // Only open tags follow a move. A tag opened in the move's cycle is free
  // until the edge, so it is left out, and the open writes its root.
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      absorb[t]        = move_apply && open_vector[t] && tag_root[t] == move_from;
      record_absorb[t] = move_apply && record_valid[t] && record_root[t] == move_from;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  // A root is complete when none of its open tags has work or is named by a
  // pair. The choice is registered and checked again in the cycle in which
  // it is applied, since a merge committed in between may change the root.
  logic [TAGS-1:0]     root_busy;
  logic [TAGS-1:0]     candidate;
  logic                candidate_any;
  logic [TAG_BITS-1:0] candidate_root;
  logic                select_valid;
  logic [TAG_BITS-1:0] select_root;
  logic                complete;
  logic [TAGS-1:0]     complete_tags;
  logic [TAGS-1:0]     complete_records;

  always_comb begin
    for (int r = 0; r < TAGS; r++) begin
      root_busy[r] = 1'b0;
      for (int t = 0; t < TAGS; t++) begin
        if (open_vector[t] && tag_root[t] == TAG_BITS'(r) && (tag_outstanding[t] != 12'd0 || merge_named[t]))
          root_busy[r] = 1'b1;
      end
      candidate[r] = open_vector[r] && tag_root[r] == TAG_BITS'(r) && !root_busy[r]
                  && !(select_valid && select_root == TAG_BITS'(r));
    end
  end

  kdc_first_set #(.WIDTH(TAGS)) u_candidate (
    .bits  (candidate),
    .any   (candidate_any),
    .index (candidate_root)
  );

  always_ff @(posedge clk) begin
    if (rst || start)
      select_valid <= 1'b0;
    else
      select_valid <= candidate_any;
    select_root <= candidate_root;
  end

  assign complete = select_valid && open_vector[select_root] && tag_root[select_root] == select_root
                 && !root_busy[select_root];

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      complete_tags[t]    = complete && open_vector[t] && tag_root[t] == select_root;
      complete_records[t] = complete && record_valid[t] && record_root[t] == select_root;
    end
  end

  // ---------------------------------------------------------------------------
  // Retirement
  // ---------------------------------------------------------------------------

  // An absorbed tag with no work and no pair can give up its slot in the
  // table once the dispatcher has swept it out of the owner field. Its counts
  // move to its kept record, which stays with its root until the cluster's
  // labels have left. No tag retires while its root is being checked for
  // completion, which keeps the completion check off the counts' clears; a
  // tag whose cluster completes is held with the others.
  //
  // A record is extended by a later use of its tag under the same root only
  // while no use of the tag with members has been released in between,
  // because the extended range would otherwise cover entries of another
  // cluster. The dispatcher is offered the tags that extend their record
  // first, because a retirement that opens a new record makes its tag harder
  // to retire under another root later.
  logic                retire_apply;
  logic [TAGS-1:0]     retire_hit;
  logic [TAGS-1:0]     record_extend;
  logic [TAGS-1:0]     retire_can;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      record_extend[t] = record_valid[t] && record_root[t] == tag_root[t] && !record_foreign[t];
      retire_can[t]    = open_vector[t] && tag_root[t] != TAG_BITS'(t) && tag_outstanding[t] == 12'd0
                      && !merge_named[t] && (!record_valid[t] || record_extend[t]);
    end
    retire_ok = ((retire_can & record_extend) != '0) ? (retire_can & record_extend) : retire_can;
  end

  assign retire_apply = retire_valid && retire_can[retire_tag]
                     && !(select_valid && select_root == tag_root[retire_tag]);
  assign retire_end   = retire_apply || (retire_valid && !open_vector[retire_tag]);

  always_comb begin
    for (int t = 0; t < TAGS; t++)
      retire_hit[t] = retire_apply && retire_tag == TAG_BITS'(t);
  end

  // ---------------------------------------------------------------------------
  // Event sums
  // ---------------------------------------------------------------------------

  // The member sum and the log range are reduced over the held tags and the
  // kept records of the root in stages of two tree levels each, because
  // neither changes any more.
  localparam int ENTRIES = 2 * TAGS;
  localparam int LEVELS  = $clog2(ENTRIES);
  localparam int STAGES  = (LEVELS + 1) / 2;

  logic                event_start;
  logic [TAG_BITS-1:0] event_start_root;
  logic [TAGS-1:0]     event_start_tags;
  logic [TAGS-1:0]     event_start_records;
  logic [11:0]         base_sum   [ENTRIES];
  logic [10:0]         base_first [ENTRIES];
  logic [10:0]         base_last  [ENTRIES];

  always_ff @(posedge clk) begin
    if (rst || start)
      event_start <= 1'b0;
    else
      event_start <= complete;
    if (complete) begin
      event_start_root    <= select_root;
      event_start_tags    <= complete_tags;
      event_start_records <= complete_records;
    end
  end

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      base_sum[t]          = event_start_tags[t] ? tag_members[t] : 12'd0;
      base_first[t]        = event_start_tags[t] ? tag_log_first[t] : 11'h7FF;
      base_last[t]         = event_start_tags[t] ? tag_log_last[t] : 11'd0;
      base_sum[TAGS+t]     = event_start_records[t] ? record_members[t] : 12'd0;
      base_first[TAGS+t]   = event_start_records[t] ? record_first[t] : 11'h7FF;
      base_last[TAGS+t]    = event_start_records[t] ? record_last[t] : 11'd0;
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int INPUTS  = ENTRIES >> (2 * s);
    localparam int WIDTH   = (INPUTS >= 4) ? 4 : INPUTS;
    localparam int OUTPUTS = INPUTS / WIDTH;

    logic                in_valid;
    logic [TAG_BITS-1:0] in_root;
    logic [TAGS-1:0]     in_tags;
    logic [11:0]         in_sum   [INPUTS];
    logic [10:0]         in_first [INPUTS];
    logic [10:0]         in_last  [INPUTS];

    logic                out_valid;
    logic [TAG_BITS-1:0] out_root;
    logic [TAGS-1:0]     out_tags;
    logic [11:0]         out_sum   [OUTPUTS];
    logic [10:0]         out_first [OUTPUTS];
    logic [10:0]         out_last  [OUTPUTS];

    logic [11:0]         group_sum   [OUTPUTS];
    logic [10:0]         group_first [OUTPUTS];
    logic [10:0]         group_last  [OUTPUTS];

    if (s == 0) begin : g_input
      always_comb begin
        in_valid = event_start;
        in_root  = event_start_root;
        in_tags  = event_start_tags;
        for (int i = 0; i < INPUTS; i++) begin
          in_sum[i]   = base_sum[i];
          in_first[i] = base_first[i];
          in_last[i]  = base_last[i];
        end
      end
    end else begin : g_input
      always_comb begin
        in_valid = g_stage[s-1].out_valid;
        in_root  = g_stage[s-1].out_root;
        in_tags  = g_stage[s-1].out_tags;
        for (int i = 0; i < INPUTS; i++) begin
          in_sum[i]   = g_stage[s-1].out_sum[i];
          in_first[i] = g_stage[s-1].out_first[i];
          in_last[i]  = g_stage[s-1].out_last[i];
        end
      end
    end

    // two tree levels: pairs, then pairs of pairs
    logic [11:0] pair_sum   [INPUTS/2];
    logic [10:0] pair_first [INPUTS/2];
    logic [10:0] pair_last  [INPUTS/2];

    always_comb begin
      for (int p = 0; p < INPUTS / 2; p++) begin
        pair_sum[p]   = in_sum[2*p] + in_sum[2*p+1];
        pair_first[p] = (in_first[2*p+1] < in_first[2*p]) ? in_first[2*p+1] : in_first[2*p];
        pair_last[p]  = (in_last[2*p+1] > in_last[2*p]) ? in_last[2*p+1] : in_last[2*p];
      end
      for (int i = 0; i < OUTPUTS; i++) begin
        if (WIDTH == 4) begin
          group_sum[i]   = pair_sum[2*i] + pair_sum[2*i+1];
          group_first[i] = (pair_first[2*i+1] < pair_first[2*i]) ? pair_first[2*i+1] : pair_first[2*i];
          group_last[i]  = (pair_last[2*i+1] > pair_last[2*i]) ? pair_last[2*i+1] : pair_last[2*i];
        end else begin
          group_sum[i]   = pair_sum[i];
          group_first[i] = pair_first[i];
          group_last[i]  = pair_last[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst || start)
        out_valid <= 1'b0;
      else
        out_valid <= in_valid;
      out_root <= in_root;
      out_tags <= in_tags;
      for (int i = 0; i < OUTPUTS; i++) begin
        out_sum[i]   <= group_sum[i];
        out_first[i] <= group_first[i];
        out_last[i]  <= group_last[i];
      end
    end
  end

  // The label unit keeps a queue of T events, and each event holds a tag
  // until its labels have left, so an event is always taken.
  assign event_valid     = g_stage[STAGES-1].out_valid;
  assign event_root      = g_stage[STAGES-1].out_root;
  assign event_tags      = g_stage[STAGES-1].out_tags;
  assign event_members   = g_stage[STAGES-1].out_sum[0];
  assign event_log_first = g_stage[STAGES-1].out_first[0];
  assign event_log_last  = g_stage[STAGES-1].out_last[0];

  // ---------------------------------------------------------------------------
  // Tag updates
  // ---------------------------------------------------------------------------

  // A tag that becomes free, by a failed claim or by the release of its
  // cluster, is reset to its own root with clear counts, so that nothing of
  // its earlier cluster is read again.
  logic [TAGS-1:0] open_hit;
  logic [TAGS-1:0] push_hit;
  logic [TAGS-1:0] word_hit;
  logic [TAGS-1:0] resolve_hit;
  logic [TAGS-1:0] free_hit;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      open_hit[t]    = open_valid && open_tag == TAG_BITS'(t);
      push_hit[t]    = push_valid && push_tag == TAG_BITS'(t);
      word_hit[t]    = word_valid && word_tag == TAG_BITS'(t);
      resolve_hit[t] = resolve_valid && resolve_tag == TAG_BITS'(t);
      free_hit[t]    = (resolve_hit[t] && resolve_fail) || (release_valid && release_tags[t]) || retire_hit[t];
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (rst || start) begin
        tag_state[t] <= TAG_FREE;
      end else begin
        if (open_hit[t])
          tag_state[t] <= TAG_OPEN;
        if (complete_tags[t])
          tag_state[t] <= TAG_HELD;
        if (free_hit[t])
          tag_state[t] <= TAG_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (rst || start || open_hit[t] || free_hit[t])
        tag_root[t] <= TAG_BITS'(t);
      else if (absorb[t])
        tag_root[t] <= move_to;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (rst || start || free_hit[t])
        tag_outstanding[t] <= 12'd0;
      else if (open_hit[t])
        tag_outstanding[t] <= 12'd1;
      else
        tag_outstanding[t] <= tag_outstanding[t] + 12'(push_hit[t]) + 12'(word_hit[t]) - 12'(resolve_hit[t]);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (rst || start || open_hit[t] || free_hit[t]) begin
        tag_members[t]   <= 12'd0;
        tag_log_first[t] <= 11'd0;
        tag_log_last[t]  <= 11'd0;
      end else if (push_hit[t]) begin
        tag_members[t]  <= tag_members[t] + 12'd1;
        tag_log_last[t] <= push_position;
        if (tag_members[t] == 12'd0)
          tag_log_first[t] <= push_position;
      end
    end
  end

  // A kept record follows the merges of its root as an open tag does, and is
  // cleared with the tags of its cluster.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (rst || start)
        record_valid[t] <= 1'b0;
      else if (retire_hit[t])
        record_valid[t] <= record_valid[t] || tag_members[t] != 12'd0;
      else if (release_valid && release_tags[record_root[t]])
        record_valid[t] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (rst || retire_hit[t])
        record_foreign[t] <= 1'b0;
      else if (release_valid && release_tags[t] && tag_members[t] != 12'd0)
        record_foreign[t] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (retire_hit[t])
        record_root[t] <= absorb[t] ? move_to : tag_root[t];
      else if (record_absorb[t])
        record_root[t] <= move_to;
    end
  end

  // The counts of a record are written only at a retirement of its tag,
  // through a clock gate of its own in place of a hold mux on each bit.
  for (genvar t = 0; t < TAGS; t++) begin : g_record
    logic record_clk;

    kdc_clock_gate u_gate (
      .clk       (clk),
      .enable    (retire_hit[t]),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    // Registers of their own, so that the arrays are plain wires and read as
    // flops, not as a memory with a write port for each clock.
    logic [11:0] members_q;
    logic [10:0] first_q;
    logic [10:0] last_q;

    always_ff @(posedge record_clk) begin
      if (record_valid[t]) begin
        members_q <= members_q + tag_members[t];
        if (tag_members[t] != 12'd0)
          last_q <= tag_log_last[t];
      end else begin
        members_q <= tag_members[t];
        first_q   <= tag_log_first[t];
        last_q    <= tag_log_last[t];
      end
    end

    assign record_members[t] = members_q;
    assign record_first[t]   = first_q;
    assign record_last[t]    = last_q;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst)
    event_valid |-> event_ready);

  assert property (@(posedge clk) disable iff (rst)
    pairs_valid && pairs_ready |-> open_vector[pairs_query]);

  assert property (@(posedge clk) disable iff (rst)
    retire_valid |-> !free_vector[retire_tag]);

endmodule
