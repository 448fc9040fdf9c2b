// -----------------------------------------------------------------------------
// kdc_label.sv  cluster IDs, member search, index fetch and labels
// -----------------------------------------------------------------------------

module kdc_label #(
  parameter int TAGS       = 16,
  parameter int TAG_BITS   = $clog2(TAGS),
  parameter int ENTRY_BITS = 11 + TAG_BITS
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    start,
  input  logic [11:0]             num_points,
  input  logic [11:0]             min_size,

  input  logic                    event_valid,
  output logic                    event_ready,
  input  logic [TAG_BITS-1:0]     event_root,
  input  logic [11:0]             event_members,
  input  logic [10:0]             event_log_first,
  input  logic [10:0]             event_log_last,
  input  logic [TAGS-1:0][10:0]   log_first,
  input  logic [TAGS-1:0][TAG_BITS-1:0] roots,
  input  logic [TAGS-1:0]         held_tags,
  input  logic [TAGS-1:0]         kept_valid,
  input  logic [TAGS-1:0][TAG_BITS-1:0] kept_root,
  input  logic [TAGS-1:0][10:0]   kept_first,
  input  logic [TAGS-1:0][10:0]   kept_last,
  output logic                    release_valid,
  output logic [TAGS-1:0]         release_tags,

  output logic                    log_req_valid,
  input  logic                    log_req_ready,
  output logic [7:0]              log_req_word,
  input  logic                    log_rsp_valid,
  input  logic [8*ENTRY_BITS-1:0] log_rsp_data,

  output logic                    fetch_req_valid,
  input  logic                    fetch_req_ready,
  output logic [9:0]              fetch_req_word,
  input  logic                    fetch_rsp_valid,
  input  logic [127:0]            fetch_rsp_data,

  output logic                    lbl_valid,
  input  logic                    lbl_ready,
  output logic [31:0]             lbl_data,
  output logic                    lbl_last,

  output logic                    sector_done,
  output logic [11:0]             sector_clusters,
  output logic                    finished
);

  localparam int OUTPUTS = 8;

  // ---------------------------------------------------------------------------
  // Event queue
  // ---------------------------------------------------------------------------

  // An event stays queued from completion until the transfer of its last
  // label. Events between the release and the search pointer have all their
  // members fetched and wait only for their labels to leave. The queue keeps
  // the root, and the tags are the held tags of that root.
  logic [TAG_BITS-1:0] queue_root     [TAGS];
  logic [10:0]         queue_first    [TAGS];
  logic [10:0]         queue_last     [TAGS];
  logic                queue_accepted [TAGS];
  logic [TAG_BITS:0]   queue_tail;
  logic [TAG_BITS:0]   queue_search;
  logic [TAG_BITS:0]   queue_release;
  logic [TAG_BITS:0]   event_count;
  logic [5:0]          event_used;
  logic                event_take;

  assign event_count = queue_tail - queue_release;
  assign event_used  = 6'(event_count);
  assign event_ready = event_count != (TAG_BITS+1)'(TAGS);
  assign event_take  = event_valid && event_ready;

  always_ff @(posedge clk) begin
    if (event_take) begin
      queue_root[queue_tail[TAG_BITS-1:0]]     <= event_root;
      queue_first[queue_tail[TAG_BITS-1:0]]    <= event_log_first;
      queue_last[queue_tail[TAG_BITS-1:0]]     <= event_log_last;
      queue_accepted[queue_tail[TAG_BITS-1:0]] <= min_size <= 12'd1 || event_members >= min_size;
    end
  end

  // ---------------------------------------------------------------------------
  // Current cluster
  // ---------------------------------------------------------------------------

  logic            current_valid;
  logic [TAGS-1:0] current_tags;
  logic [TAGS-1:0] current_kept;
  logic [10:0]     current_last;
  logic [15:0]     current_id;
  logic [15:0]     next_id;
  logic            current_load;
  logic            current_done;
  logic            head_accepted;

  assign head_accepted = queue_accepted[queue_search[TAG_BITS-1:0]];
  assign current_load  = !current_valid && queue_search != queue_tail;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      queue_tail    <= '0;
      queue_search  <= '0;
      current_valid <= 1'b0;
      next_id       <= 16'd1;
    end else begin
      if (event_take)
        queue_tail <= queue_tail + 1'b1;
      if (current_load) begin
        current_valid <= 1'b1;
        queue_search  <= queue_search + 1'b1;
        if (head_accepted)
          next_id <= next_id + 16'd1;
      end else if (current_done) begin
        current_valid <= 1'b0;
      end
    end
  end

  logic [TAG_BITS-1:0] search_root;
  logic [TAGS-1:0]     search_tags;
  logic [TAGS-1:0]     search_kept;

  assign search_root = queue_root[queue_search[TAG_BITS-1:0]];

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      search_tags[t] = held_tags[t] && roots[t] == search_root;
      search_kept[t] = kept_valid[t] && kept_root[t] == search_root;
    end
  end

  always_ff @(posedge clk) begin
    if (current_load) begin
      current_tags <= search_tags;
      current_kept <= search_kept;
      current_last <= queue_last[queue_search[TAG_BITS-1:0]];
      current_id   <= head_accepted ? next_id : 16'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Log reads
  // ---------------------------------------------------------------------------

  // Two log words are read ahead into a ring of two, while the members of
  // the word before them are sent.
  logic [8:0]                      request_word;
  logic                            request_go;
  logic [1:0]                      ring_used;
  logic                            ring_request;
  logic                            ring_response;
  logic                            ring_head;
  logic [7:0]                      ring_word [2];
  logic [7:0][10:0]                ring_slots [2];
  logic [7:0]                      ring_member [2];
  logic [1:0]                      ring_filled;
  logic                            spare_valid;
  logic [7:0]                      spare_word;
  logic [7:0][10:0]                spare_slots;
  logic [7:0]                      spare_member;
  logic [7:0]                      response_word;
  logic [TAGS-1:0]                 tag_in_word;
  logic [TAGS-1:0][2:0]            tag_lowest;
  logic [TAGS-1:0]                 kept_in_word;
  logic [TAGS-1:0][2:0]            kept_lowest;
  logic [TAGS-1:0][2:0]            kept_highest;
  logic [TAGS-1:0][7:0]            tag_entries;
  logic [7:0][TAG_BITS-1:0]        response_tag;
  logic [7:0]                      response_member;
  logic                            spare_move;

  assign log_req_valid = current_valid && ring_used != 2'd2 && request_word <= {1'b0, current_last[10:3]};
  assign log_req_word  = request_word[7:0];
  assign request_go    = log_req_valid && log_req_ready;
  assign spare_valid   = ring_filled != 2'd0;
  assign spare_word    = ring_word[ring_head];
  assign spare_slots   = ring_slots[ring_head];
  assign spare_member  = ring_member[ring_head];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      ring_used     <= 2'd0;
      ring_filled   <= 2'd0;
      ring_request  <= 1'b0;
      ring_response <= 1'b0;
      ring_head     <= 1'b0;
    end else begin
      ring_used   <= ring_used + 2'(request_go) - 2'(spare_move);
      ring_filled <= ring_filled + 2'(log_rsp_valid) - 2'(spare_move);
      if (request_go)
        ring_request <= !ring_request;
      if (log_rsp_valid)
        ring_response <= !ring_response;
      if (spare_move)
        ring_head <= !ring_head;
    end
  end

  always_ff @(posedge clk) begin
    if (current_load)
      request_word <= {1'b0, queue_first[queue_search[TAG_BITS-1:0]][10:3]};
    else if (request_go)
      request_word <= request_word + 9'd1;

    if (request_go)
      ring_word[ring_request] <= request_word[7:0];
    if (log_rsp_valid) begin
      for (int j = 0; j < 8; j++)
        ring_slots[ring_response][j] <= log_rsp_data[j*ENTRY_BITS +: 11];
      ring_member[ring_response] <= response_member;
    end
  end

  // ---------------------------------------------------------------------------
  // Members of a log word
  // ---------------------------------------------------------------------------

  // An entry belongs to the cluster when its tag is one of the cluster's and
  // it was written after that tag was last opened, or when it lies in the
  // range of a kept record of the cluster. Entries past the cluster's last
  // one are left out, because the unwritten part of the tail word still holds
  // older entries. The test is made as the word arrives.
  logic                       word_valid;
  logic [7:0]                 word_member;
  logic [7:0][10:0]           word_slot;
  logic                       word_end;
  logic [2:0]                 member_first;
  logic                       member_any;
  logic [7:0]                 member_rest;
  logic                       member_take;
  logic                       member_final;
  logic                       word_finish;

  // Each tag of the cluster gives the entries of the word that can be its
  // own, from its first position and its kept range, before the entries look
  // up their tags.
  assign response_word = ring_word[ring_response];

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      tag_in_word[t]  = current_tags[t] && log_first[t][10:3] <= response_word;
      tag_lowest[t]   = (log_first[t][10:3] == response_word) ? log_first[t][2:0] : 3'd0;
      kept_in_word[t] = current_kept[t] && kept_first[t][10:3] <= response_word
                     && kept_last[t][10:3] >= response_word;
      kept_lowest[t]  = (kept_first[t][10:3] == response_word) ? kept_first[t][2:0] : 3'd0;
      kept_highest[t] = (kept_last[t][10:3] == response_word) ? kept_last[t][2:0] : 3'd7;
      for (int j = 0; j < 8; j++)
        tag_entries[t][j] = (tag_in_word[t] && 3'(j) >= tag_lowest[t])
                         || (kept_in_word[t] && 3'(j) >= kept_lowest[t] && 3'(j) <= kept_highest[t]);
    end
    for (int j = 0; j < 8; j++) begin
      response_tag[j]    = log_rsp_data[j*ENTRY_BITS+11 +: TAG_BITS];
      response_member[j] = tag_entries[response_tag[j]][j]
                        && (response_word != current_last[10:3] || 3'(j) <= current_last[2:0]);
    end
  end

  kdc_first_set #(.WIDTH(8)) u_member (
    .bits  (word_member),
    .any   (member_any),
    .index (member_first)
  );

  assign member_rest  = word_member & ~(8'd1 << member_first);
  assign word_finish  = word_valid && (!member_any || (member_take && member_rest == 8'd0));
  assign spare_move   = spare_valid && (!word_valid || word_finish);
  assign current_done = word_finish && word_end;
  assign member_final = word_end && member_rest == 8'd0;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      word_valid <= 1'b0;
    end else begin
      if (spare_move)
        word_valid <= 1'b1;
      else if (word_finish)
        word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_move) begin
      word_member <= spare_member;
      word_end    <= spare_word == current_last[10:3];
      word_slot   <= spare_slots;
    end else if (member_take) begin
      word_member <= member_rest;
    end
  end

  // ---------------------------------------------------------------------------
  // Index fetch
  // ---------------------------------------------------------------------------

  logic        fetch_valid;
  logic        fetch_accept;
  logic [11:0] fetched;
  logic [3:0]  pending;
  logic [10:0] member_slot;

  logic        side_half [OUTPUTS];
  logic [15:0] side_id   [OUTPUTS];
  logic        side_last [OUTPUTS];
  logic        side_end  [OUTPUTS];
  logic [2:0]  side_head;
  logic [2:0]  side_tail;

  logic        fetch_half;
  logic [15:0] fetch_id;
  logic        fetch_last;
  logic        fetch_end;

  assign member_slot     = word_slot[member_first];
  assign fetch_accept    = fetch_valid && fetch_req_ready;
  assign member_take     = word_valid && member_any && (!fetch_valid || fetch_accept)
                        && (pending + 4'(fetch_valid)) < 4'(OUTPUTS);
  assign fetch_req_valid = fetch_valid;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fetch_valid <= 1'b0;
      fetched     <= 12'd0;
    end else begin
      if (member_take)
        fetch_valid <= 1'b1;
      else if (fetch_accept)
        fetch_valid <= 1'b0;

      if (member_take)
        fetched <= fetched + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (member_take) begin
      fetch_req_word <= member_slot[10:1];
      fetch_half     <= member_slot[0];
      fetch_id       <= current_id;
      fetch_last     <= fetched + 12'd1 == num_points;
      fetch_end      <= member_final;
    end
  end

  // ---------------------------------------------------------------------------
  // Label queue
  // ---------------------------------------------------------------------------

  logic [31:0] output_data [OUTPUTS];
  logic        output_last [OUTPUTS];
  logic        output_end  [OUTPUTS];
  logic [2:0]  output_head;
  logic [2:0]  output_tail;
  logic [3:0]  output_used;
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
      side_end[side_tail]  <= fetch_end;
    end
    if (fetch_rsp_valid) begin
      output_data[output_tail] <= {side_id[side_head],
                                   side_half[side_head] ? fetch_rsp_data[127:112] : fetch_rsp_data[63:48]};
      output_last[output_tail] <= side_last[side_head];
      output_end[output_tail]  <= side_end[side_head];
    end
  end

  assign lbl_valid = output_used != 4'd0;
  assign lbl_data  = output_data[output_head];
  assign lbl_last  = output_last[output_head] && lbl_valid;

  // ---------------------------------------------------------------------------
  // Tag release
  // ---------------------------------------------------------------------------

  // The tags of a cluster are freed in the cycle after its last label has
  // been transferred, oldest event first.
  logic [TAG_BITS:0]   release_next;
  logic [TAG_BITS-1:0] release_root;
  logic [TAGS-1:0]     release_found;

  assign release_next = queue_release + (TAG_BITS+1)'(release_valid);
  assign release_root = queue_root[release_next[TAG_BITS-1:0]];

  always_comb begin
    for (int t = 0; t < TAGS; t++)
      release_found[t] = held_tags[t] && roots[t] == release_root;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      release_valid <= 1'b0;
      queue_release <= '0;
    end else begin
      release_valid <= output_take && output_end[output_head];
      queue_release <= release_next;
    end
    release_tags <= release_found;
  end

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
