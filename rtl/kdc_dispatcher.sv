// -----------------------------------------------------------------------------
// kdc_dispatcher.sv  seed claims, dispatch, hit words and merge pairs
// -----------------------------------------------------------------------------

module kdc_dispatcher #(
  parameter int LANES    = 4,
  parameter int TAGS     = 16,
  parameter int TAG_BITS = $clog2(TAGS)
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          go,
  input  logic [3:0]                    depth,
  output logic                          idle,

  output logic [LANES-1:0]              issue_valid,
  input  logic [LANES-1:0]              issue_ready,
  output logic [10:0]                   issue_slot,
  output logic [47:0]                   issue_point,
  output logic [TAG_BITS-1:0]           issue_tag,

  input  logic [LANES-1:0]              hit_valid,
  output logic [LANES-1:0]              hit_ready,
  input  logic [LANES-1:0][4:0]         hit_word,
  input  logic [LANES-1:0][63:0]        hit_mask,
  input  logic [LANES-1:0]              hit_last,
  input  logic [LANES-1:0][TAG_BITS-1:0] hit_tag,
  input  logic [LANES-1:0]              lane_busy,

  output logic                          fetch_req_valid,
  input  logic                          fetch_req_ready,
  output logic [9:0]                    fetch_req_word,
  input  logic                          fetch_rsp_valid,
  input  logic [127:0]                  fetch_rsp_data,

  output logic                          op_valid,
  input  logic                          op_ready,
  output logic [4:0]                    op_word,
  output logic [63:0]                   op_mask,
  output logic                          op_write,
  output logic                          op_claim,
  output logic [TAG_BITS-1:0]           op_owner,
  output logic                          op_sweep,
  output logic [TAG_BITS-1:0]           op_match,
  input  logic                          res_valid,
  output logic                          res_ready,
  input  logic [4:0]                    res_word,
  input  logic [63:0]                   res_bits,
  input  logic                          res_full,
  input  logic                          res_write,
  input  logic                          res_claim,
  input  logic                          res_sweep,
  input  logic [TAG_BITS-1:0]           res_owner,
  input  logic [TAGS-1:0]               res_present,
  input  logic                          visited_idle,

  output logic                          mask_valid,
  input  logic                          mask_ready,
  output logic [4:0]                    mask_word,
  output logic [63:0]                   mask_bits,
  output logic [TAG_BITS-1:0]           mask_tag,
  input  logic                          mask_done,
  input  logic [TAG_BITS-1:0]           mask_done_tag,
  input  logic                          push_valid,
  input  logic [10:0]                   push_slot,
  input  logic                          pop_valid,
  output logic                          pop_ready,
  input  logic [10:0]                   pop_slot,
  input  logic [TAG_BITS-1:0]           pop_tag,
  input  logic                          frontier_empty,

  input  logic                          free_any,
  input  logic                          free_single,
  input  logic [TAG_BITS-1:0]           free_tag,
  output logic                          open_valid,
  output logic [TAG_BITS-1:0]           open_tag,
  output logic                          word_valid,
  output logic [TAG_BITS-1:0]           word_tag,
  output logic                          resolve_valid,
  output logic                          resolve_fail,
  output logic [TAG_BITS-1:0]           resolve_tag,
  output logic                          pairs_valid,
  input  logic                          pairs_ready,
  output logic [TAG_BITS-1:0]           pairs_query,
  output logic [TAGS-1:0]               pairs_owners,
  input  logic [5:0]                    merge_pending,
  input  logic [TAGS-1:0][TAG_BITS-1:0] roots,
  input  logic                          all_free,

  input  logic [TAGS-1:0]               retire_ok,
  input  logic [TAGS-1:0]               held_tags,
  output logic                          retire_valid,
  output logic [TAG_BITS-1:0]           retire_tag,
  input  logic                          retire_end,
  output logic                          reroot_want
);

  localparam int ISSUE_DEPTH = 4;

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

  logic                capture_valid;
  logic [4:0]          capture_word;
  logic [63:0]         capture_mask;
  logic [TAG_BITS-1:0] capture_tag;
  logic                capture_free;
  logic                capture_go;
  logic                capture_load;

  logic [4:0]          granted_word;
  logic [63:0]         granted_mask;
  logic                granted_last;
  logic [TAG_BITS-1:0] granted_tag;

  always_comb begin
    granted_word = '0;
    granted_mask = '0;
    granted_last = 1'b0;
    granted_tag  = '0;
    for (int l = 0; l < LANES; l++) begin
      if (hit_grant[l]) begin
        granted_word = granted_word | hit_word[l];
        granted_mask = granted_mask | hit_mask[l];
        granted_last = granted_last | hit_last[l];
        granted_tag  = granted_tag | hit_tag[l];
      end
    end
  end

  assign capture_free = !capture_valid || capture_go;
  assign capture_load = capture_free && |hit_valid;
  assign hit_ready    = capture_free ? hit_grant : '0;

  // A word before the query's last holds a count of its own; the last word
  // resolves the count of the query's frontier entry. The count is raised a
  // cycle after the lane hands the word over, which keeps the lane arbiter
  // off the merge table's adders; the query's own entry covers that cycle.
  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= capture_load && !granted_last;
    word_tag <= granted_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      hit_previous  <= LANES'(1) << (LANES - 1);
    end else begin
      if (capture_load) begin
        capture_valid <= 1'b1;
        hit_previous  <= hit_grant;
      end else if (capture_go) begin
        capture_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_load) begin
      capture_word <= granted_word;
      capture_mask <= granted_mask;
      capture_tag  <= granted_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Operation port
  // ---------------------------------------------------------------------------

  logic                command_valid;
  logic [4:0]          command_word;
  logic [63:0]         command_mask;
  logic                command_write;
  logic                command_claim;
  logic [TAG_BITS-1:0] command_owner;
  logic                command_go;
  logic                command_free;
  logic                sweep_valid;
  logic [4:0]          sweep_word;
  logic [TAG_BITS-1:0] sweep_tag;
  logic                sweep_go;

  // A sweep takes the port only when no command or hit word wants it.
  assign op_valid     = command_valid || capture_valid || sweep_valid;
  assign op_word      = command_valid ? command_word : capture_valid ? capture_word : sweep_word;
  assign op_mask      = command_valid ? command_mask : capture_valid ? capture_mask : 64'd0;
  assign op_write     = command_valid ? command_write : capture_valid;
  assign op_claim     = command_valid && command_claim;
  assign op_owner     = command_valid ? command_owner : capture_valid ? capture_tag : roots[sweep_tag];
  assign op_sweep     = !command_valid && !capture_valid && sweep_valid;
  assign op_match     = sweep_tag;
  assign command_go   = command_valid && op_ready;
  assign command_free = !command_valid || command_go;
  assign capture_go   = capture_valid && !command_valid && op_ready;
  assign sweep_go     = op_sweep && op_ready;

  // A claim opens its tag when the bitmap takes it.
  assign open_valid = command_go && command_claim;
  assign open_tag   = command_owner;

  // ---------------------------------------------------------------------------
  // Results of bitmap operations
  // ---------------------------------------------------------------------------

  logic                probe_return;
  logic                holder_valid;
  logic                holder_claim;
  logic                holder_handed;
  logic [4:0]          holder_word;
  logic [63:0]         holder_bits;
  logic [TAG_BITS-1:0] holder_tag;
  logic [TAGS-1:0]     holder_pairs;
  logic                holder_merged;
  logic                holder_finish;
  logic                holder_load;
  logic                holder_resolve;
  logic [TAGS-1:0]     same_root;
  logic [TAGS-1:0]     own_tag;

  assign probe_return = res_valid && !res_write && !res_sweep;
  assign res_ready    = !res_write || !holder_valid || holder_finish;
  assign holder_load  = res_valid && res_write && res_ready;

  // Tags already under the query's root give no pair. The commit stage checks
  // again, since roots may change while the pairs wait.
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      same_root[t] = roots[t] == roots[res_owner];
      own_tag[t]   = res_owner == TAG_BITS'(t);
    end
  end

  // The present tags go to the merge queue first. The pushed slots follow
  // once the queue and the commit stage are empty, so that the word's count
  // is released only after its merges have been committed.
  assign pairs_valid   = holder_valid && !holder_handed && holder_pairs != '0;
  assign pairs_query   = holder_tag;
  assign pairs_owners  = holder_pairs;
  assign holder_merged = (holder_handed || holder_pairs == '0) && merge_pending == 6'd0;

  assign mask_valid     = holder_valid && holder_merged && holder_bits != 64'd0;
  assign mask_word      = holder_word;
  assign mask_bits      = holder_bits;
  assign mask_tag       = holder_tag;
  assign holder_resolve = holder_valid && holder_merged && holder_bits == 64'd0 && !mask_done;
  assign holder_finish  = (mask_valid && mask_ready) || holder_resolve;

  // A word with pushed slots is resolved by the frontier after its last
  // push, which takes the port before a word that pushed nothing.
  assign resolve_valid = mask_done || holder_resolve;
  assign resolve_fail  = !mask_done && holder_claim;
  assign resolve_tag   = mask_done ? mask_done_tag : holder_tag;

  always_ff @(posedge clk) begin
    if (rst || go) begin
      holder_valid <= 1'b0;
    end else begin
      if (holder_load)
        holder_valid <= 1'b1;
      else if (holder_finish)
        holder_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (holder_load) begin
      holder_claim  <= res_claim;
      holder_handed <= 1'b0;
      holder_word   <= res_word;
      holder_bits   <= res_bits;
      holder_tag    <= res_owner;
      holder_pairs  <= res_claim ? '0 : res_present & ~same_root & ~own_tag;
    end else if (pairs_valid && pairs_ready) begin
      holder_handed <= 1'b1;
    end
  end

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
    else if (res_valid && res_ready && res_full)
      full[res_word] <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Fetch and dispatch
  // ---------------------------------------------------------------------------

  logic                fetch_valid;
  logic [10:0]         fetch_slot;
  logic [TAG_BITS-1:0] fetch_tag;
  logic                fetch_accept;
  logic                fetch_load_ok;

  logic [10:0]         queue_slot  [ISSUE_DEPTH];
  logic [TAG_BITS-1:0] queue_tag   [ISSUE_DEPTH];
  logic [47:0]         queue_point [ISSUE_DEPTH];
  logic [2:0]          queue_head;
  logic [2:0]          queue_fill;
  logic [2:0]          queue_tail;
  logic [2:0]          queue_used;

  logic                popped_valid;
  logic [10:0]         popped_slot;
  logic [TAG_BITS-1:0] popped_tag;
  logic                pop_accept;
  logic                select_pop;

  logic [LANES-1:0]    ready_seen;
  logic [LANES-1:0]    lane_previous;
  logic [LANES-1:0]    lane_choice;
  logic                issue_go;

  assign queue_used      = queue_tail - queue_head;
  assign fetch_accept    = fetch_valid && fetch_req_ready;
  assign fetch_load_ok   = (!fetch_valid || fetch_accept) && (queue_used + 3'(fetch_valid)) < 3'(ISSUE_DEPTH);
  assign fetch_req_valid = fetch_valid;
  assign fetch_req_word  = fetch_slot[10:1];

  // Popped entries wait one cycle in a register, which keeps the fetch
  // arbitration off the frontier's ready.
  assign select_pop = fetch_load_ok && popped_valid;
  assign pop_ready  = !popped_valid || select_pop;
  assign pop_accept = pop_valid && pop_ready;

  always_ff @(posedge clk) begin
    if (rst || go) begin
      popped_valid <= 1'b0;
    end else begin
      if (pop_accept)
        popped_valid <= 1'b1;
      else if (select_pop)
        popped_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_accept) begin
      popped_slot <= pop_slot;
      popped_tag  <= pop_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      if (select_pop)
        fetch_valid <= 1'b1;
      else if (fetch_accept)
        fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select_pop) begin
      fetch_slot <= popped_slot;
      fetch_tag  <= popped_tag;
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
      queue_slot[queue_tail[1:0]] <= fetch_slot;
      queue_tag[queue_tail[1:0]]  <= fetch_tag;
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

  assign issue_valid = (queue_head != queue_fill) ? lane_choice : '0;
  assign issue_go    = |(issue_valid & issue_ready);
  assign issue_slot  = queue_slot[queue_head[1:0]];
  assign issue_point = queue_point[queue_head[1:0]];
  assign issue_tag   = queue_tag[queue_head[1:0]];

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
  // Seed search
  // ---------------------------------------------------------------------------

  // Seeds are spread over the tree first: the lowest slot of each word that
  // no push or claim has touched yet, then of each such group of 16 slots.
  // These slots are valid in every sector, as the first slot of a leaf. The
  // search then probes the words in slot order twice, first claiming the
  // lowest slot of each leaf whose four bits are clear, then any clear bit.
  // A claim that finds its bit set gives its tag back.
  //
  // Words and groups are taken in about bit-reversed order of their numbers,
  // so that each new seed lands midway between earlier ones. A cluster keeps
  // its tags until its labels have left, so seeds taken in slot order would
  // all go to the first half of a long line of points and leave the rest to
  // one end of the last piece. Inside its word a seed takes the first slot
  // of a leaf that a fixed mix of the order number's bits selects, so that
  // seeds which share the upper levels of the tree lie apart in the lower
  // ones too.
  // The lowest bit is flipped by the parity of the others, so that the
  // first 16 words fall in both halves of every node of level 4.
  function automatic logic [4:0] order_word(logic [4:0] order);
    for (int b = 0; b < 5; b++)
      order_word[b] = order[4 - b];
    order_word[0] = order_word[0] ^ (^order[3:0]);
  endfunction

  function automatic logic [6:0] reverse_group(logic [6:0] number);
    for (int b = 0; b < 7; b++)
      reverse_group[b] = number[6 - b];
  endfunction

  function automatic logic [3:0] word_leaf(logic [4:0] order);
    word_leaf[0] = order[1];
    word_leaf[1] = order[1] ^ order[2];
    word_leaf[2] = 1'b0;
    word_leaf[3] = order[0] ^ order[1] ^ order[2];
  endfunction

  logic         running;
  logic [127:0] group_touched;
  logic [127:0] group_open;
  logic [127:0] group_order;
  logic [31:0]  word_open;
  logic [31:0]  word_order;
  logic [9:0]   leaf_count;
  logic [3:0]   leaf_mask;
  logic [1:0]   group_half_any;
  logic [5:0]   group_half_first [2];
  logic         word_any;
  logic [4:0]   word_first;
  logic         pick_valid;
  logic         pick_ready;
  logic [10:0]  pick_slot;
  logic [10:0]  pick_next;
  logic [6:0]   claim_group;
  logic [6:0]   search_word;
  logic         probe_wait;
  logic         probe_want;
  logic         probe_go;
  logic         skip_word;
  logic         candidate_valid;
  logic [4:0]   candidate_word;
  logic [63:0]  candidate_bits;
  logic [63:0]  leaf_heads;
  logic         candidate_any;
  logic [5:0]   candidate_first;
  logic         claim_pending;
  logic         context_idle;
  logic         claim_go;
  logic         claim_pick;
  logic         search_done;
  logic [63:0]  candidate_keep;

  assign leaf_count = (depth >= 4'd9) ? 10'd512 : 10'(10'd1 << depth);
  assign leaf_mask  = (depth >= 4'd4) ? 4'hF : 4'(leaf_count - 10'd1);

  always_comb begin
    for (int g = 0; g < 128; g++)
      group_open[g] = 10'(4 * g) < leaf_count && !group_touched[g];
    for (int w = 0; w < 32; w++)
      word_open[w] = 10'(16 * w) < leaf_count && !(|group_touched[4*w +: 4]);
  end

  // search order: bit-reversed numbers
  always_comb begin
    for (int g = 0; g < 128; g++)
      group_order[g] = group_open[reverse_group(7'(g))];
    for (int w = 0; w < 32; w++)
      word_order[w] = word_open[order_word(5'(w))];
  end

  for (genvar h = 0; h < 2; h++) begin : g_group_half
    kdc_first_set #(.WIDTH(64)) u_group (
      .bits  (group_order[64*h +: 64]),
      .any   (group_half_any[h]),
      .index (group_half_first[h])
    );
  end

  kdc_first_set #(.WIDTH(32)) u_word (
    .bits  (word_order),
    .any   (word_any),
    .index (word_first)
  );

  always_comb begin
    if (word_any)
      pick_next = {order_word(word_first), word_leaf(word_first) & leaf_mask, 2'd0};
    else if (group_half_any[0])
      pick_next = {reverse_group({1'b0, group_half_first[0]}), 4'd0};
    else
      pick_next = {reverse_group({1'b1, group_half_first[1]}), 4'd0};
  end

  // Pushes and claims mark their groups. The first pick of a sector is ready
  // two cycles after go, and no probe goes out before it.
  always_ff @(posedge clk) begin
    if (go) begin
      group_touched <= '0;
    end else begin
      if (push_valid)
        group_touched[push_slot[10:4]] <= 1'b1;
      if (claim_go)
        group_touched[claim_group] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || go) begin
      pick_valid <= 1'b0;
      pick_ready <= 1'b0;
    end else begin
      pick_valid <= word_any || (|group_half_any);
      pick_ready <= running;
    end
    pick_slot <= pick_next;
  end


  kdc_first_set #(.WIDTH(64)) u_candidate (
    .bits  (candidate_bits),
    .any   (candidate_any),
    .index (candidate_first)
  );

  always_comb begin
    leaf_heads = '0;
    for (int k = 0; k < 16; k++)
      leaf_heads[4*k] = res_bits[4*k +: 4] == 4'd0;
  end

  // The pick is registered, and a claim marks its group at once, so the next
  // pick has moved on before the claim's result frees the next claim.
  assign skip_word    = full[search_word[4:0]];
  assign probe_want   = pick_ready && !pick_valid && !candidate_valid && !probe_wait && !search_word[6] && !skip_word;
  assign probe_go     = probe_want && command_free;
  assign context_idle = |ready_seen && (queue_used + 3'(fetch_valid)) <= 3'd1 && !popped_valid && !pop_valid;
  assign claim_pick   = pick_valid;
  assign claim_go     = running && (pick_valid || (candidate_valid && candidate_any)) && free_any
                     && !claim_pending && context_idle && command_free && !probe_go;
  assign claim_group  = claim_pick ? pick_slot[10:4] : {candidate_word, candidate_first[5:4]};
  assign search_done  = !pick_valid && search_word[6] && !candidate_valid && !probe_wait;

  always_comb begin
    candidate_keep = '1;
    if (claim_go && !claim_pick)
      candidate_keep[candidate_first] = 1'b0;
    if (push_valid && push_slot[10:6] == candidate_word)
      candidate_keep[push_slot[5:0]] = 1'b0;
    if (push_valid && push_slot[10:6] == candidate_word && !search_word[5])
      candidate_keep[{push_slot[5:2], 2'd0}] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst || go) begin
      search_word     <= 7'd0;
      probe_wait      <= 1'b0;
      candidate_valid <= 1'b0;
      claim_pending   <= 1'b0;
    end else begin
      if (probe_go)
        probe_wait <= 1'b1;

      if (pick_ready && !pick_valid && !candidate_valid && !probe_wait && !search_word[6] && skip_word)
        search_word <= search_word + 7'd1;

      if (probe_return) begin
        probe_wait      <= 1'b0;
        candidate_valid <= 1'b1;
      end else if (candidate_valid && !candidate_any) begin
        candidate_valid <= 1'b0;
        search_word     <= search_word + 7'd1;
      end

      if (claim_go)
        claim_pending <= 1'b1;
      else if (holder_load && res_claim)
        claim_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_return) begin
      candidate_word <= res_word;
      candidate_bits <= search_word[5] ? ~res_bits : leaf_heads;
    end else begin
      candidate_bits <= candidate_bits & candidate_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      if (probe_go || claim_go)
        command_valid <= 1'b1;
      else if (command_go)
        command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_go) begin
      command_word  <= search_word[4:0];
      command_mask  <= 64'd0;
      command_write <= 1'b0;
      command_claim <= 1'b0;
    end else if (claim_go && claim_pick) begin
      command_word  <= pick_slot[10:6];
      command_mask  <= 64'd1 << pick_slot[5:0];
      command_write <= 1'b1;
      command_claim <= 1'b1;
      command_owner <= free_tag;
    end else if (claim_go) begin
      command_word  <= candidate_word;
      command_mask  <= 64'd1 << candidate_first;
      command_write <= 1'b1;
      command_claim <= 1'b1;
      command_owner <= free_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag retirement
  // ---------------------------------------------------------------------------

  // While at most one tag is free and seeds are still to claim, one absorbed
  // tag without work is swept out of the owner field and then handed back to
  // the merge table, so that the next claim finds a tag. The sweep visits
  // only the words that the tag may own. Each tag keeps a mark for each group
  // of four bitmap words in which an operation wrote it as owner since its
  // claim, and a sweep marks its group for the root that it writes. Results
  // leave the bitmap in order, so once the last sweep result has been taken
  // every pair of an earlier operation has reached the merge queue. A tag
  // whose cluster completes meanwhile stays with its cluster: the rest of the
  // sweep only writes owners of its own cluster or of a later use of the tag,
  // and the hand-back is left out. When no tag can be swept, the merge table
  // is asked to pass a root without work to a tag of its piece that has work,
  // which makes the old root an absorbed tag.
  logic                retire_any;
  logic                sweep_lost;
  logic [TAG_BITS-1:0] retire_first;
  logic                retire_start;
  logic                tags_short;
  logic                sweep_wait;
  logic [5:0]          sweep_issued;
  logic [5:0]          sweep_returned;
  logic                sweep_last_issued;
  logic                sweep_return;
  logic [TAGS-1:0][7:0] owned_groups;
  logic [31:0]         sweep_row;
  logic [31:0]         sweep_left;
  logic                sweep_left_any;

  kdc_first_set #(.WIDTH(TAGS)) u_retire (
    .bits  (retire_ok),
    .any   (retire_any),
    .index (retire_first)
  );

  kdc_first_set #(.WIDTH(32)) u_sweep_next (
    .bits  (sweep_left),
    .any   (sweep_left_any),
    .index (sweep_word)
  );

  // A claim starts its tag's marks afresh, because the owners of an earlier
  // use were swept at its retirement or belong to a released cluster, whose
  // points no later query reaches.
  always_ff @(posedge clk) begin
    if (go) begin
      owned_groups <= '0;
    end else if (op_valid && op_ready) begin
      if (op_claim)
        owned_groups[op_owner] <= 8'd1 << op_word[4:2];
      else if (op_write || op_sweep)
        owned_groups[op_owner][op_word[4:2]] <= 1'b1;
    end
  end

  always_comb
    for (int w = 0; w < 32; w++)
      sweep_row[w] = owned_groups[retire_first][w / 4] && 6'(w) < valid_words;

  assign tags_short        = !free_any || free_single;
  assign sweep_return      = res_valid && res_ready && res_sweep;
  assign sweep_last_issued = (sweep_left & (sweep_left - 32'd1)) == 32'd0;
  assign retire_start      = running && tags_short && !search_done && retire_any
                          && !sweep_valid && !sweep_wait && !retire_valid;
  assign reroot_want       = running && tags_short && !search_done && !retire_any
                          && !sweep_valid && !sweep_wait && !retire_valid;

  always_ff @(posedge clk) begin
    if (rst || go) begin
      sweep_valid    <= 1'b0;
      sweep_wait     <= 1'b0;
      retire_valid   <= 1'b0;
      sweep_issued   <= 6'd0;
      sweep_returned <= 6'd0;
    end else begin
      if (retire_start) begin
        sweep_valid    <= sweep_row != 32'd0;
        sweep_wait     <= sweep_row == 32'd0;
        sweep_issued   <= 6'd0;
        sweep_returned <= 6'd0;
      end else begin
        if (sweep_go && sweep_last_issued) begin
          sweep_valid <= 1'b0;
          sweep_wait  <= 1'b1;
        end
        if (sweep_go)
          sweep_issued <= sweep_issued + 6'd1;
        if (sweep_return)
          sweep_returned <= sweep_returned + 6'd1;
      end

      if (sweep_wait && !sweep_valid && sweep_returned == sweep_issued) begin
        sweep_wait   <= 1'b0;
        retire_valid <= !sweep_lost && !held_tags[sweep_tag];
      end else if (retire_end) begin
        retire_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_start) begin
      sweep_tag  <= retire_first;
      sweep_left <= sweep_row;
    end else if (sweep_go) begin
      sweep_left[sweep_word] <= 1'b0;
    end

    if (retire_start)
      sweep_lost <= 1'b0;
    else if ((sweep_valid || sweep_wait) && held_tags[sweep_tag])
      sweep_lost <= 1'b1;
  end

  assign retire_tag = sweep_tag;

  // ---------------------------------------------------------------------------
  // Sector end
  // ---------------------------------------------------------------------------

  logic drain_ready;

  assign drain_ready = search_done && all_free && !claim_pending && !(|lane_busy) && !capture_valid
                    && !holder_valid && visited_idle && frontier_empty && queue_head == queue_tail
                    && !fetch_valid && !popped_valid && !command_valid
                    && !sweep_valid && !sweep_wait && !retire_valid;

  always_ff @(posedge clk) begin
    if (rst)
      running <= 1'b0;
    else if (go)
      running <= 1'b1;
    else if (running && drain_ready)
      running <= 1'b0;
  end

  assign idle = !running;

endmodule
