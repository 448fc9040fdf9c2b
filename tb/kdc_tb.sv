// -----------------------------------------------------------------------------
// kdc_tb.sv  self-checking testbench of the kd-tree clusterer
// -----------------------------------------------------------------------------

module kdc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import kdc_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Timing of the bench
  // ---------------------------------------------------------------------------

  localparam int     CFG_PERIOD_PS    = 4000;
  localparam int     CLK_DRIVE_PS     = 120;
  localparam int     CLK_GUARD_PS     = 40;
  localparam int     CFG_DRIVE_PS     = 600;
  localparam int     CFG_GUARD_PS     = 200;
  localparam int     ACCESS_LIMIT     = 64;
  localparam int     STATUS_SLACK     = 4;
  localparam int     ERROR_LIMIT      = 25;
  localparam int     READY_LIMIT      = 20000;
  localparam int     SCAN_CHAINS      = 8;
  localparam int     IDENTIFIER       = 32'h4B44_4306;
  localparam int     CORE_RESET_EDGES = 4;
  localparam int     PERIOD_MAX       = 32'h00FF_FFFF;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic                   clk;
  logic                   rst_n;
  logic                   cfg_clk;
  logic                   cfg_rst_n;
  logic                   pt_valid;
  logic                   pt_ready;
  logic                   pt_last;
  logic [63:0]            pt_data;
  logic                   lbl_valid;
  logic                   lbl_ready;
  logic                   lbl_last;
  logic [31:0]            lbl_data;
  logic                   cfg_req;
  logic                   cfg_write;
  logic                   cfg_ack;
  logic [3:0]             cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [31:0]            cfg_rdata;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  kdc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .pt_valid  (pt_valid),
    .pt_ready  (pt_ready),
    .pt_last   (pt_last),
    .pt_data   (pt_data),
    .lbl_valid (lbl_valid),
    .lbl_ready (lbl_ready),
    .lbl_last  (lbl_last),
    .lbl_data  (lbl_data),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_ack   (cfg_ack),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string        test_name;
  int           seed;
  int           clk_period_ps;
  int           clk_high_ps;
  int           cfg_phase_ps;
  bit           clocks_set    = 0;
  kdc_tb_random random;
  kdc_tb_random noise;
  int           errors;
  bit           finished      = 0;
  longint       cycle;
  longint       cycle_limit;
  longint       watchdog_cycles;
  longint       progress_cycle;
  longint       cfg_cycle;
  bit           reset_applied = 0;
  int           serial;
  bit           debug;

  function automatic real ps(int value);
    return real'(value) / 1000.0;
  endfunction

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  // The time passes through a real, because an integer cast of $realtime
  // truncates it to whole ns in the simulator that sign-off uses.
  function automatic longint time_ps();
    real value;
    value = $realtime;
    return longint'(value * 1000.0);
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR %s test=%s cycle %0d: %s", now(), test_name, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %s test=%s cycle %0d: %s", now(), test_name, cycle, message);
  endfunction

  task automatic stop(string reason);
    if (!finished) begin
      finished = 1;
      if (reason != "")
        error(reason);
      $display("SUMMARY test=%s seed=%0d errors=%0d cycles=%0d time=%s", test_name, seed, errors,
               cycle, now());
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Point source and label sink state
  // ---------------------------------------------------------------------------

  kdc_tb_sector send_queue [$];
  kdc_tb_sector sending;
  int           send_position;
  bit           point_offered;
  int           point_gap;
  int           gap_percent;
  int           gap_longest;

  kdc_tb_check  label_queue [$];
  kdc_tb_check  filling;

  int           ready_percent;
  int           ready_burst;
  int           ready_hold;
  bit           ready_forced_low;
  bit           last_label_hold;
  bit           label_metered;
  int           label_credit;

  bit           captured;
  logic         captured_pt_ready;
  logic         captured_lbl_valid;
  logic         captured_lbl_last;
  logic [31:0]  captured_lbl_data;
  bit           core_reset_since_capture;
  bit           label_held;
  logic [31:0]  held_data;
  logic         held_last;

  // status as the bench sees it, since the last rst_n
  int           sectors_done;
  longint       last_cycles  [$];
  int           cluster_history [$];
  longint       overflow_cycle;
  bit           last_point_since_reset;
  bit           label_since_reset;
  int           core_resets;
  int           core_releases;
  realtime      core_reset_time;
  bit           core_ready_seen;
  int           sectors_completed;
  int           points_accepted;
  int           labels_taken;
  longint       last_point_cycle;

  // PERIOD as the bench counts it, kept across resets
  typedef struct {
    longint cycle;
    int     value;
  } period_change;

  period_change period_history [$];
  longint       period_start_edge;
  int           period_exact;
  int           period_either;

  // ---------------------------------------------------------------------------
  // Register access state
  // ---------------------------------------------------------------------------

  class kdc_tb_access;
    bit          write;
    int          address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          hold;
    bit          done;
    bit          dropped;
    bit          check;
    int          cycles;
    longint      start_cycle;
    longint      start_ps;
    longint      ack_ps;
    int          resets_at_start;
    int          releases_at_start;
    bit          in_reset_at_start;
    bit          ready_at_start;
    int          sectors_low;
    bit          overflow_before;
    bit          built_before;

    function new(bit write, int address, logic [31:0] wdata, bit hold);
      this.write   = write;
      this.address = address;
      this.wdata   = wdata;
      this.hold    = hold;
      rdata        = '0;
      done         = 0;
      dropped      = 0;
      check        = 1;
      cycles       = 0;
      start_ps     = -1;
      ack_ps       = -1;
    endfunction
  endclass

  kdc_tb_access access_queue [$];
  kdc_tb_access active;
  int           radius_register;
  int           min_register;
  int           config_writes;
  bit           config_settled;
  int           register_resets;
  bit           cfg_captured;
  logic         captured_ack;
  logic [31:0]  captured_rdata;
  bit           register_reset_since_capture;
  int           accesses_done;
  int           acks_seen;
  int           back_to_back;
  bit           acknowledged;
  bit           traffic_on;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Each clock's process also samples its side before the edge and captures
  // and drives it after the edge. Separate processes woken by events cost
  // about 5% of the run time. Neither side acts at the first edge.
  initial begin : core_clock
    bit running;
    clk     = 0;
    running = 0;
    wait (clocks_set);
    forever begin
      clk = 1;
      if (running)
        cycle++;

      // Outputs are captured in the drive slot, before the inputs change. A
      // time slot of its own for the capture cost 5 to 14% of the run time.
      #(ps(CLK_DRIVE_PS));
      if (running) begin
        capture_core();
        drive_core();
      end
      #(ps(clk_high_ps - CLK_DRIVE_PS));
      clk = 0;
      #(ps(clk_period_ps - clk_high_ps - CLK_GUARD_PS));
      sample_core();
      if (cycle - progress_cycle > watchdog_cycles)
        stop($sformatf("watchdog: no transfer for %0d cycles (%0d sectors to send, %0d holding labels)",
                       watchdog_cycles, sectors_to_send(), label_queue.size()));
      if (cycle > cycle_limit)
        stop($sformatf("run longer than %0d cycles", cycle_limit));
      if (errors >= ERROR_LIMIT)
        stop("too many errors");
      running = 1;
      #(ps(CLK_GUARD_PS));
    end
  end

  initial begin : register_clock
    bit running;
    cfg_clk = 0;
    running = 0;
    wait (clocks_set);
    #(ps(cfg_phase_ps));
    forever begin
      cfg_clk = 1;
      if (running)
        cfg_cycle++;
      #(ps(CFG_DRIVE_PS));
      if (running) begin
        capture_register();
        drive_register();
      end
      #(ps(CFG_PERIOD_PS / 2 - CFG_DRIVE_PS));
      cfg_clk = 0;
      #(ps(CFG_PERIOD_PS / 2 - CFG_GUARD_PS));
      sample_register();
      running = 1;
      #(ps(CFG_GUARD_PS));
    end
  end

  // ---------------------------------------------------------------------------
  // Merge table view
  // ---------------------------------------------------------------------------

  // The view reads the merge table by hierarchical reference, so it builds
  // only on RTL and only with KDC_MERGE_VIEW defined. Netlists lack these
  // signals, and the gate-level runs build the bench without it.
`ifdef KDC_MERGE_VIEW
`define KDC_MERGE dut.u_expander.u_merge
`define KDC_LABEL dut.u_expander.u_label

  localparam int VIEW_TAGS_MAX = 32;
  localparam int TAG_FREE      = 0;
  localparam int TAG_OPEN      = 1;
  localparam int TAG_HELD      = 2;
  localparam int RESET_EDGES   = 4;
  localparam int NEAR_CYCLES   = 3;

  typedef struct {
    longint                   cycle;
    logic [VIEW_TAGS_MAX-1:0] tags;
  } view_mark;

  int                       view_tags;
  int                       view_age;
  longint                   view_items       [VIEW_TAGS_MAX];
  int                       view_state_next  [VIEW_TAGS_MAX];
  int                       view_root_next   [VIEW_TAGS_MAX];
  int                       view_state_last  [VIEW_TAGS_MAX];
  int                       view_root_last   [VIEW_TAGS_MAX];
  int                       view_out_last    [VIEW_TAGS_MAX];
  logic [VIEW_TAGS_MAX-1:0] view_named_last;
  logic [VIEW_TAGS_MAX-1:0] view_event_tags;
  logic [VIEW_TAGS_MAX-1:0] view_retired;
  bit                       view_record_last         [VIEW_TAGS_MAX];
  bit                       view_record_next         [VIEW_TAGS_MAX];
  bit                       view_record_closed       [VIEW_TAGS_MAX];
  int                       view_record_root_next    [VIEW_TAGS_MAX];
  int                       view_record_members_next [VIEW_TAGS_MAX];
  int                       view_record_first_next   [VIEW_TAGS_MAX];
  int                       view_record_last_next    [VIEW_TAGS_MAX];
  bit                       view_known;
  longint                   view_labels;
  longint                   view_released;
  logic [VIEW_TAGS_MAX-1:0] view_taken_tags    [$];
  int                       view_taken_members [$];
  view_mark                 view_absorbed      [$];
  view_mark                 view_resolved      [$];
  int                       view_last_query;
  logic [VIEW_TAGS_MAX-1:0] view_last_absorbed;
  int                       view_last_owner;

  // what the tests look for
  bit                       view_all_open;
  int                       view_open_peak;
  int                       view_absorbs;
  int                       view_skips;
  int                       view_shared_skips;
  bit                       view_offsets     [2 * NEAR_CYCLES + 1];
  longint                   view_open_cycles [$];
  int                       view_pending;
  int                       view_retires;
  int                       view_record_moves;
  int                       view_root_moves;
  int                       view_record_events;
  int                       view_record_extends;
  int                       view_record_closes;
  int                       view_closed_waits;

  function automatic void view_clear();
    foreach (view_items[tag]) begin
      view_items[tag]         = 0;
      view_state_next[tag]    = TAG_FREE;
      view_root_next[tag]     = tag;
      view_record_next[tag]   = 0;
      view_record_closed[tag] = 0;
    end
    view_known      = 0;
    view_retired    = '0;
    view_labels     = 0;
    view_released   = 0;
    view_event_tags = '0;
    view_last_query = -1;
    view_taken_tags.delete();
    view_taken_members.delete();
    view_absorbed.delete();
    view_resolved.delete();
  endfunction

  function automatic string view_tag_text(int tag);
    return $sformatf("tag %0d (state %0d, root %0d, outstanding %0d, items %0d)", tag,
                     `KDC_MERGE.tag_state[tag], `KDC_MERGE.tag_root[tag],
                     `KDC_MERGE.tag_outstanding[tag], view_items[tag]);
  endfunction

  function automatic string view_record_text(int tag);
    return $sformatf("kept record of tag %0d (valid %0b, foreign %0b, root %0d, members %0d, log %0d to %0d)",
                     tag, `KDC_MERGE.record_valid[tag], `KDC_MERGE.record_foreign[tag],
                     `KDC_MERGE.record_root[tag], `KDC_MERGE.record_members[tag],
                     `KDC_MERGE.record_first[tag], `KDC_MERGE.record_last[tag]);
  endfunction

  // Offset of a resolve of an absorbed root's tag from the commit that
  // absorbed it, -3 to +3 cycles, for the sweep of the near pair.
  function automatic void view_near(longint resolve_cycle, longint commit_cycle);
    longint offset;
    offset = resolve_cycle - commit_cycle;
    if (offset >= -NEAR_CYCLES && offset <= NEAR_CYCLES)
      view_offsets[offset + NEAR_CYCLES] = 1;
  endfunction

  // Registers are read before each clk edge. They include every count event
  // up to the previous edge, and the event inputs read now count at the next.
  function automatic void view_sample();
    int                       state   [VIEW_TAGS_MAX];
    int                       root    [VIEW_TAGS_MAX];
    int                       out     [VIEW_TAGS_MAX];
    int                       members [VIEW_TAGS_MAX];
    int                       first   [VIEW_TAGS_MAX];
    int                       last    [VIEW_TAGS_MAX];
    logic [VIEW_TAGS_MAX-1:0] named;
    bit                       kept         [VIEW_TAGS_MAX];
    bit                       foreign      [VIEW_TAGS_MAX];
    int                       kept_root    [VIEW_TAGS_MAX];
    int                       kept_members [VIEW_TAGS_MAX];
    int                       kept_first   [VIEW_TAGS_MAX];
    int                       kept_last    [VIEW_TAGS_MAX];
    longint                   counted [VIEW_TAGS_MAX];
    longint                   flying  [VIEW_TAGS_MAX];
    int                       open_count;
    bit                       commit;
    int                       commit_x;
    int                       commit_y;
    logic [VIEW_TAGS_MAX-1:0] closing;
    if (!reset_applied)
      return;
    if (view_tags == 0)
      view_tags = $size(`KDC_MERGE.tag_state);
    if (view_tags > VIEW_TAGS_MAX) begin
      error($sformatf("bench: merge view holds %0d tags, the table has %0d", VIEW_TAGS_MAX, view_tags));
      view_tags = VIEW_TAGS_MAX;
    end

    // reset and the first cycle after it
    if (!rst_n)
      view_age = 0;
    if (!rst_n || view_age < RESET_EDGES) begin
      if (rst_n)
        view_age++;
      view_clear();
      return;
    end
    if (view_age == RESET_EDGES) begin
      view_age++;
      for (int tag = 0; tag < view_tags; tag++)
        if (`KDC_MERGE.tag_state[tag] != TAG_FREE)
          error($sformatf("first cycle after a core reset: %s is not free", view_tag_text(tag)));
      for (int tag = 0; tag < view_tags; tag++)
        if (`KDC_MERGE.record_valid[tag] || `KDC_MERGE.record_foreign[tag])
          error($sformatf("first cycle after a core reset: %s is valid or closed", view_record_text(tag)));
      if (`KDC_MERGE.merge_pending != 0)
        error($sformatf("first cycle after a core reset: merge_pending is %0d", `KDC_MERGE.merge_pending));
      if (`KDC_LABEL.event_used != 0)
        error($sformatf("first cycle after a core reset: event_used is %0d", `KDC_LABEL.event_used));
    end

    named      = '0;
    open_count = 0;
    for (int tag = 0; tag < view_tags; tag++) begin
      state[tag]   = int'(`KDC_MERGE.tag_state[tag]);
      root[tag]    = int'(`KDC_MERGE.tag_root[tag]);
      out[tag]     = int'(`KDC_MERGE.tag_outstanding[tag]);
      members[tag] = int'(`KDC_MERGE.tag_members[tag]);
      first[tag]   = int'(`KDC_MERGE.tag_log_first[tag]);
      last[tag]    = int'(`KDC_MERGE.tag_log_last[tag]);
      named[tag]   = `KDC_MERGE.merge_named[tag];

      kept[tag]         = `KDC_MERGE.record_valid[tag];
      foreign[tag]      = `KDC_MERGE.record_foreign[tag];
      kept_root[tag]    = int'(`KDC_MERGE.record_root[tag]);
      kept_members[tag] = int'(`KDC_MERGE.record_members[tag]);
      kept_first[tag]   = int'(`KDC_MERGE.record_first[tag]);
      kept_last[tag]    = int'(`KDC_MERGE.record_last[tag]);
      if (state[tag] == TAG_OPEN)
        open_count++;
    end
    if (open_count > view_open_peak)
      view_open_peak = open_count;
    if (open_count == view_tags)
      view_all_open = 1;
    view_pending = int'(`KDC_MERGE.merge_pending);

    // states and roots against the events and the commit of the last cycle
    if (view_known)
      for (int tag = 0; tag < view_tags; tag++) begin
        if (state[tag] != view_state_next[tag]) begin
          if (view_state_next[tag] == TAG_OPEN && state[tag] == TAG_HELD) begin
            for (int other = 0; other < view_tags; other++)
              if (view_state_last[other] != TAG_FREE && view_root_last[other] == view_root_last[tag])
                if (view_out_last[other] != 0 || view_named_last[other])
                  error($sformatf("tag %0d became held while tag %0d of its root had outstanding %0d, named %0b",
                                  tag, other, view_out_last[other], view_named_last[other]));
          end
          else if (view_retired[tag])
            error($sformatf("tag %0d was retired at the last edge from state %0d and is in state %0d, not free",
                            tag, view_state_last[tag], state[tag]));
          else
            error($sformatf("tag %0d went from state %0d to %0d without an event", tag,
                            view_state_last[tag], state[tag]));
        end
        if (state[tag] != TAG_FREE && root[tag] != view_root_next[tag])
          error($sformatf("tag %0d has root %0d, expected %0d from the last commit or root move", tag, root[tag],
                          view_root_next[tag]));
        if (view_event_tags[tag] && state[tag] != TAG_HELD)
          error($sformatf("tag %0d of a completion event is in state %0d, not held", tag, state[tag]));
      end

    // invariant 1: every open or held tag's root is a root
    for (int tag = 0; tag < view_tags; tag++)
      if (state[tag] != TAG_FREE) begin
        if (root[tag] >= view_tags)
          error($sformatf("%s names root %0d beyond the table", view_tag_text(tag), root[tag]));
        else if (root[root[tag]] != root[tag] || state[root[tag]] != state[tag])
          error($sformatf("%s: its root is not a root (%s)", view_tag_text(tag), view_tag_text(root[tag])));
      end

    // kept records against the retire, release, commit and root move of the last cycle
    if (view_known)
      for (int tag = 0; tag < view_tags; tag++) begin
        if (kept[tag] && !view_record_next[tag]) begin
          if (view_record_last[tag])
            error($sformatf("%s was not cleared at the release of its root", view_record_text(tag)));
          else
            error($sformatf("%s became valid without a retire of its tag", view_record_text(tag)));
        end
        else if (!kept[tag] && view_record_next[tag]) begin
          if (view_retired[tag])
            error($sformatf("%s did not become valid at the retire of its tag", view_record_text(tag)));
          else
            error($sformatf("%s was cleared without a release of its root", view_record_text(tag)));
        end
        else if (kept[tag] && (kept_root[tag] != view_record_root_next[tag] ||
                               kept_members[tag] != view_record_members_next[tag] ||
                               kept_first[tag] != view_record_first_next[tag] ||
                               kept_last[tag] != view_record_last_next[tag]))
          error($sformatf("%s, expected root %0d, members %0d, log %0d to %0d from its retire and the root changes since",
                          view_record_text(tag), view_record_root_next[tag], view_record_members_next[tag],
                          view_record_first_next[tag], view_record_last_next[tag]));
        if (foreign[tag] != view_record_closed[tag])
          error($sformatf("%s, expected foreign %0b from the releases and retires of its tag",
                          view_record_text(tag), view_record_closed[tag]));
      end

    // root of every kept record is an open or held root
    for (int tag = 0; tag < view_tags; tag++)
      if (kept[tag]) begin
        if (kept_root[tag] >= view_tags)
          error($sformatf("%s names root %0d beyond the table", view_record_text(tag), kept_root[tag]));
        else if (state[kept_root[tag]] == TAG_FREE || root[kept_root[tag]] != kept_root[tag])
          error($sformatf("%s: its root is not an open or held root (%s)", view_record_text(tag),
                          view_tag_text(kept_root[tag])));
      end

    // invariant 2: outstanding counts against the items in flight, per root
    for (int tag = 0; tag < view_tags; tag++) begin
      counted[tag] = 0;
      flying[tag]  = 0;
    end
    for (int tag = 0; tag < view_tags; tag++)
      if (state[tag] == TAG_FREE) begin
        if (view_items[tag] != 0)
          error($sformatf("%s is free with items in flight", view_tag_text(tag)));
        if (root[tag] != tag || out[tag] != 0 || members[tag] != 0)
          error($sformatf("%s is free but not its own root with its counts cleared", view_tag_text(tag)));
      end
      else if (root[tag] < view_tags) begin
        counted[root[tag]] += out[tag];
        flying[root[tag]]  += view_items[tag];
      end
    for (int tag = 0; tag < view_tags; tag++)
      if (counted[tag] != flying[tag])
        error($sformatf("root %0d: outstanding counts add to %0d, %0d items in flight", tag, counted[tag],
                        flying[tag]));

    // merge queue and commit stage
    if (int'(`KDC_MERGE.merge_pending) != int'(`KDC_MERGE.merge_queue_used) + int'(`KDC_MERGE.commit_valid))
      error($sformatf("merge_pending %0d, queue %0d, commit %0b", `KDC_MERGE.merge_pending,
                      `KDC_MERGE.merge_queue_used, `KDC_MERGE.commit_valid));
    for (int tag = 0; tag < view_tags; tag++)
      if (named[tag] && state[tag] != TAG_OPEN)
        error($sformatf("a waiting merge pair names %s, which is not open", view_tag_text(tag)));
    commit   = `KDC_MERGE.commit_valid;
    commit_x = int'(`KDC_MERGE.commit_query);
    commit_y = int'(`KDC_MERGE.commit_owner);
    for (int tag = 0; tag < view_tags; tag++) begin
      view_state_next[tag]          = state[tag];
      view_root_next[tag]           = root[tag];
      view_record_next[tag]         = kept[tag];
      view_record_root_next[tag]    = kept_root[tag];
      view_record_members_next[tag] = kept_members[tag];
      view_record_first_next[tag]   = kept_first[tag];
      view_record_last_next[tag]    = kept_last[tag];
    end
    if (commit) begin
      if (state[commit_x] != TAG_OPEN || state[commit_y] != TAG_OPEN)
        error($sformatf("commit of a pair with a tag not open: %s, %s", view_tag_text(commit_x),
                        view_tag_text(commit_y)));
      if (!named[commit_x] || !named[commit_y])
        error($sformatf("pair %0d, %0d in the commit stage, merge_named %b", commit_x, commit_y, named));
      if (root[commit_x] == root[commit_y]) begin
        view_skips++;
        if (commit_x == view_last_query && commit_y != view_last_owner && view_last_absorbed[commit_y])
          view_shared_skips++;
      end
      else begin
        view_mark absorbed;
        absorbed.cycle = cycle;
        absorbed.tags  = '0;
        for (int tag = 0; tag < view_tags; tag++)
          if (state[tag] == TAG_OPEN && root[tag] == root[commit_y]) begin
            view_root_next[tag] = root[commit_x];
            absorbed.tags[tag]  = 1;
          end
        for (int tag = 0; tag < view_tags; tag++)
          if (kept[tag] && kept_root[tag] == root[commit_y]) begin
            view_record_root_next[tag] = root[commit_x];
            view_record_moves++;
          end
        view_absorbs++;
        view_last_query    = commit_x;
        view_last_owner    = commit_y;
        view_last_absorbed = absorbed.tags;
        foreach (view_resolved[number])
          if ((view_resolved[number].tags & absorbed.tags) != 0)
            view_near(view_resolved[number].cycle, cycle);
        view_absorbed.push_back(absorbed);
      end
    end

    // root move
    if (`KDC_MERGE.reroot_apply) begin
      int moved;
      int heir;
      moved = int'(`KDC_MERGE.reroot_root);
      heir  = int'(`KDC_MERGE.reroot_heir);
      if (moved >= view_tags || heir >= view_tags)
        error($sformatf("root move of root %0d to tag %0d beyond the table", moved, heir));
      else begin
        if (commit || state[moved] != TAG_OPEN || root[moved] != moved || out[moved] != 0 ||
            heir == moved || state[heir] != TAG_OPEN || root[heir] != moved || out[heir] == 0)
          error($sformatf("root move of %s to %s, commit_valid %0b", view_tag_text(moved),
                          view_tag_text(heir), commit));
        for (int tag = 0; tag < view_tags; tag++)
          if (state[tag] == TAG_OPEN && root[tag] == moved)
            view_root_next[tag] = heir;
        for (int tag = 0; tag < view_tags; tag++)
          if (kept[tag] && kept_root[tag] == moved)
            view_record_root_next[tag] = heir;
        view_root_moves++;
      end
    end

    // completion events
    view_event_tags = '0;
    if (`KDC_MERGE.event_valid) begin
      logic [VIEW_TAGS_MAX-1:0] expected;
      int                       event_root;
      longint                   sum;
      int                       low;
      int                       high;
      bit                       records;
      event_root = int'(`KDC_MERGE.event_root);
      expected   = '0;
      sum        = 0;
      low        = SLOTS;
      high       = -1;
      records    = 0;
      for (int tag = 0; tag < view_tags; tag++)
        if (state[tag] != TAG_FREE && root[tag] == event_root) begin
          expected[tag] = 1;
          sum += members[tag];
          if (first[tag] < low)
            low = first[tag];
          if (last[tag] > high)
            high = last[tag];
        end
      for (int tag = 0; tag < view_tags; tag++)
        if (kept[tag] && kept_root[tag] == event_root) begin
          records = 1;
          sum += kept_members[tag];
          if (kept_first[tag] < low)
            low = kept_first[tag];
          if (kept_last[tag] > high)
            high = kept_last[tag];
        end
      view_event_tags = expected;
      if (VIEW_TAGS_MAX'(`KDC_MERGE.event_tags) != expected)
        error($sformatf("event of root %0d names tags %h, the table gives %h", event_root,
                        `KDC_MERGE.event_tags, expected));
      if (longint'(`KDC_MERGE.event_members) != sum)
        error($sformatf("event of root %0d holds %0d members, its tags and kept records hold %0d", event_root,
                        `KDC_MERGE.event_members, sum));
      if (int'(`KDC_MERGE.event_log_first) != low || int'(`KDC_MERGE.event_log_last) != high)
        error($sformatf("event of root %0d spans log %0d to %0d, its tags and kept records %0d to %0d", event_root,
                        `KDC_MERGE.event_log_first, `KDC_MERGE.event_log_last, low, high));
      if (`KDC_MERGE.event_ready) begin
        view_taken_tags.push_back(VIEW_TAGS_MAX'(`KDC_MERGE.event_tags));
        view_taken_members.push_back(int'(`KDC_MERGE.event_members));
        if (records)
          view_record_events++;
      end
    end
    if (int'(`KDC_LABEL.event_used) > view_tags)
      error($sformatf("event_used is %0d, above %0d", `KDC_LABEL.event_used, view_tags));

    // retires held back by a closed record
    for (int tag = 0; tag < view_tags; tag++)
      if (state[tag] == TAG_OPEN && root[tag] != tag && out[tag] == 0 && !named[tag] && kept[tag] &&
          kept_root[tag] == root[tag] && view_record_closed[tag]) begin
        view_closed_waits++;
        break;
      end

    // count events at the next edge
    view_retired = '0;
    closing      = '0;
    if (`KDC_MERGE.retire_apply) begin
      int tag;
      tag = int'(`KDC_MERGE.retire_tag);
      if (tag >= view_tags)
        error($sformatf("retire of tag %0d beyond the table", tag));
      else begin
        if (state[tag] != TAG_OPEN || root[tag] == tag || out[tag] != 0 || named[tag])
          error($sformatf("retire of %s, merge_named %0b", view_tag_text(tag), named[tag]));
        if (view_items[tag] != 0)
          error($sformatf("retire of %s with items in flight", view_tag_text(tag)));

        // extension of a valid record, or a new record
        if (kept[tag]) begin
          if (view_record_closed[tag])
            error($sformatf("retire of %s extends its %s, which a release with members has closed",
                            view_tag_text(tag), view_record_text(tag)));
          else if (kept_root[tag] != root[tag])
            error($sformatf("retire of %s extends its %s, which names another root",
                            view_tag_text(tag), view_record_text(tag)));
          if (members[tag] != 0 && first[tag] <= kept_last[tag])
            error($sformatf("retire of %s extends its %s from log %0d, not after the record's range",
                            view_tag_text(tag), view_record_text(tag), first[tag]));
          view_record_members_next[tag] = kept_members[tag] + members[tag];
          view_record_last_next[tag]    = last[tag];
          view_record_extends++;
        end
        else begin
          // The record takes the root after a commit or root move of the same edge.
          view_record_next[tag]         = 1;
          view_record_root_next[tag]    = view_root_next[tag];
          view_record_members_next[tag] = members[tag];
          view_record_first_next[tag]   = first[tag];
          view_record_last_next[tag]    = last[tag];
        end
        view_record_closed[tag]       = 0;
        view_state_next[tag]          = TAG_FREE;
        view_root_next[tag]           = tag;
        view_items[tag]               = 0;
        view_retired[tag]             = 1;
        view_retires++;
      end
    end
    if (`KDC_MERGE.open_valid) begin
      int tag;
      tag = int'(`KDC_MERGE.open_tag);
      if (state[tag] != TAG_FREE || view_items[tag] != 0)
        error($sformatf("open of %s, which is not free and idle", view_tag_text(tag)));
      view_items[tag]      = 1;
      view_state_next[tag] = TAG_OPEN;
      view_root_next[tag]  = tag;
      view_open_cycles.push_back(cycle);
    end
    if (`KDC_MERGE.push_valid) begin
      int tag;
      tag = int'(`KDC_MERGE.push_tag);
      if (view_state_next[tag] != TAG_OPEN)
        error($sformatf("push of %s, which is not open", view_tag_text(tag)));
      view_items[tag]++;
    end
    if (`KDC_MERGE.word_valid) begin
      int tag;
      tag = int'(`KDC_MERGE.word_tag);
      if (view_state_next[tag] != TAG_OPEN)
        error($sformatf("hit word of %s, which is not open", view_tag_text(tag)));
      view_items[tag]++;
    end
    if (`KDC_MERGE.resolve_valid) begin
      int       tag;
      view_mark resolved;
      tag = int'(`KDC_MERGE.resolve_tag);
      view_items[tag]--;
      if (view_items[tag] < 0)
        error($sformatf("resolve takes %s below zero items", view_tag_text(tag)));
      if (`KDC_MERGE.resolve_fail) begin
        if (state[tag] != TAG_OPEN || view_items[tag] != 0)
          error($sformatf("failed claim frees %s", view_tag_text(tag)));
        if (members[tag] != 0)
          error($sformatf("failed claim frees %s with %0d members", view_tag_text(tag), members[tag]));
        view_state_next[tag] = TAG_FREE;
      end
      resolved.cycle     = cycle;
      resolved.tags      = '0;
      resolved.tags[tag] = 1;
      foreach (view_absorbed[number])
        if (view_absorbed[number].tags[tag])
          view_near(cycle, view_absorbed[number].cycle);
      view_resolved.push_back(resolved);
    end
    if (`KDC_MERGE.release_valid) begin
      logic [VIEW_TAGS_MAX-1:0] tags;
      logic [VIEW_TAGS_MAX-1:0] roots;
      tags  = VIEW_TAGS_MAX'(`KDC_MERGE.release_tags);
      roots = '0;
      for (int tag = 0; tag < view_tags; tag++)
        if (tags[tag]) begin
          if (state[tag] != TAG_HELD)
            error($sformatf("release of %s, which is not held", view_tag_text(tag)));
          else if (root[tag] < view_tags)
            roots[root[tag]] = 1;
          view_state_next[tag] = TAG_FREE;
          if (members[tag] != 0)
            closing[tag] = 1;
        end
      for (int tag = 0; tag < view_tags; tag++)
        if (kept[tag] && kept_root[tag] < view_tags && roots[kept_root[tag]])
          view_record_next[tag] = 0;
      if (view_taken_tags.size() == 0)
        error($sformatf("release of tags %h with no event taken", tags));
      else begin
        if (view_taken_tags[0] != tags)
          error($sformatf("release of tags %h, the oldest event taken holds %h", tags, view_taken_tags[0]));
        view_released += view_taken_members[0];
        void'(view_taken_tags.pop_front());
        void'(view_taken_members.pop_front());
      end
      if (view_released != view_labels)
        error($sformatf("release of tags %h after %0d labels, the events released hold %0d members", tags,
                        view_labels, view_released));
    end
    if (lbl_valid === 1'b1 && lbl_ready === 1'b1)
      view_labels++;

    // The view keeps its own closed mark and checks record_foreign against it.
    // A release with members sets the mark even as it clears the record.
    for (int tag = 0; tag < view_tags; tag++)
      if (closing[tag]) begin
        if (view_record_next[tag] && !view_record_closed[tag])
          view_record_closes++;
        view_record_closed[tag] = 1;
      end

    // window of the near-pair sweep
    while (view_absorbed.size() > 0 && view_absorbed[0].cycle < cycle - NEAR_CYCLES)
      void'(view_absorbed.pop_front());
    while (view_resolved.size() > 0 && view_resolved[0].cycle < cycle - NEAR_CYCLES)
      void'(view_resolved.pop_front());

    for (int tag = 0; tag < view_tags; tag++) begin
      view_state_last[tag]  = state[tag];
      view_root_last[tag]   = root[tag];
      view_out_last[tag]    = out[tag];
      view_record_last[tag] = kept[tag];
    end
    view_named_last = named;
    view_known      = 1;
  endfunction
`endif

  // ---------------------------------------------------------------------------
  // Core side: sample before each edge, drive after it
  // ---------------------------------------------------------------------------

  function automatic string sector_text(kdc_tb_check check);
    return $sformatf("sector %0d (%s, %0d points, r %0d, min %0d)", check.sector.serial,
                     check.sector.name, check.sector.count, check.sector.radius,
                     check.sector.min_size);
  endfunction

  function automatic void accept_point();
    if (send_position == 0) begin
      if (sending.adopt) begin
        sending.radius   = radius_register;
        sending.min_size = min_register;
        sending.reference();
        sending.adopt    = 0;
      end
      else if (sending.radius != radius_register || sending.min_size != min_register)
        error($sformatf("bench: sector %0d starts with r %0d min %0d in the registers", sending.serial,
                        radius_register, min_register));
      if (label_queue.size() >= 2)
        error($sformatf("first point of sector %0d accepted while %s and %s still hold labels",
                        sending.serial, sector_text(label_queue[0]), sector_text(label_queue[1])));
      if (debug)
        note($sformatf("first point of sector %0d accepted", sending.serial));
      filling             = new(sending);
      filling.first_cycle = cycle;
      label_queue.push_back(filling);
    end
    if (send_position == SLOTS && overflow_cycle < 0)
      overflow_cycle = cycle;
    filling.accepted++;
    points_accepted++;
    progress_cycle = cycle;
    send_position++;
    point_offered = 0;
    if (gap_percent > 0 && noise.chance(gap_percent))
      point_gap = noise.between(1, gap_longest);
    if (send_position == sending.count) begin
      if (debug)
        note($sformatf("pt_last of sector %0d accepted", sending.serial));
      filling.input_done       = 1;
      filling.last_point_cycle = cycle;
      last_point_cycle         = cycle;
      last_point_since_reset   = 1;
      filling                  = null;
      sending                  = null;
    end
  endfunction

  // The edge now ahead is numbered cycle + 1, because cycle counts the edges
  // passed so far and labels are sampled just before the edge.
  function automatic void period_transfer();
    longint count;
    period_change change;
    if (period_start_edge < 0) begin
      error("bench: lbl_last transfer with no start of the PERIOD count");
      return;
    end
    count = cycle + 1 - period_start_edge;
    if (count > PERIOD_MAX)
      count = PERIOD_MAX;
    change.cycle      = cycle;
    change.value      = int'(count);
    period_start_edge = cycle + 1;
    period_history.push_back(change);
  endfunction

  function automatic void period_reset();
    period_change change;
    change.cycle      = cycle;
    change.value      = 0;
    period_start_edge = -1;
    period_history.push_back(change);
  endfunction

  function automatic int period_now();
    if (period_history.size() == 0)
      return 0;
    return period_history[$].value;
  endfunction

  function automatic void take_label();
    kdc_tb_check check;
    string       problem;
    labels_taken++;
    if (label_credit > 0)
      label_credit--;
    progress_cycle = cycle;
    if (label_queue.size() == 0) begin
      error($sformatf("label %08h (last %0b) with no sector waiting for labels", lbl_data, lbl_last));
      return;
    end
    check = label_queue[0];
    if (!check.input_done)
      error($sformatf("label %08h of %s before its pt_last was accepted", lbl_data, sector_text(check)));
    check.sector.labels_out++;
    problem = check.label(lbl_data, lbl_last);
    if (problem != "")
      error($sformatf("%s label %0d: %s", sector_text(check), check.labels, problem));
    label_since_reset = 1;
    if (lbl_last || check.labels == check.expected) begin
      if (lbl_last) begin
        problem = check.close();
        if (problem != "")
          error($sformatf("%s: %s", sector_text(check), problem));
        if (debug)
          note($sformatf("%s done, %0d cycles after its pt_last", sector_text(check),
                         cycle - check.last_point_cycle));
        sectors_done++;
        last_cycles.push_back(cycle);
        cluster_history.push_back(check.largest_id());
        period_transfer();
      end
      sectors_completed++;
      void'(label_queue.pop_front());
    end
  endfunction

  function automatic void sample_core();
`ifdef KDC_MERGE_VIEW
    view_sample();
`endif
    if (reset_applied) begin
      if ($isunknown({pt_ready, lbl_valid, lbl_last}))
        error($sformatf("unknown value on pt_ready %b, lbl_valid %b or lbl_last %b", pt_ready,
                        lbl_valid, lbl_last));
      if (lbl_valid === 1'b1 && $isunknown(lbl_data))
        error($sformatf("unknown bits in lbl_data %h while lbl_valid is high", lbl_data));
    end
    if (!reset_applied)
      return;
    if (!rst_n) begin
      if (pt_ready !== 1'b0 || lbl_valid !== 1'b0)
        error($sformatf("pt_ready %b or lbl_valid %b high at an edge with rst_n low", pt_ready,
                        lbl_valid));
      else if (lbl_last !== 1'b0 && !core_reset_since_capture)
        error($sformatf("lbl_last %b after a clk edge with rst_n low", lbl_last));
      label_held = 0;
      captured   = 0;
      return;
    end

    // outputs move only at clock edges
    if (captured && !core_reset_since_capture) begin
      if (pt_ready !== captured_pt_ready || lbl_valid !== captured_lbl_valid)
        error($sformatf("pt_ready %b->%b or lbl_valid %b->%b changed between clk edges",
                        captured_pt_ready, pt_ready, captured_lbl_valid, lbl_valid));
      else if (lbl_valid && (lbl_data !== captured_lbl_data || lbl_last !== captured_lbl_last))
        error("lbl_data or lbl_last changed between clk edges");
    end

    // label held under back-pressure
    if (label_held && !core_reset_since_capture) begin
      if (lbl_valid !== 1'b1)
        error($sformatf("lbl_valid fell without a transfer (label %08h held)", held_data));
      else if (lbl_data !== held_data || lbl_last !== held_last)
        error($sformatf("label %08h last %0b changed to %08h last %0b while lbl_ready was low",
                        held_data, held_last, lbl_data, lbl_last));
    end
    label_held = lbl_valid && !lbl_ready;
    held_data  = lbl_data;
    held_last  = lbl_last;

    // transfers
    if (pt_ready)
      core_ready_seen = 1;
    if (pt_valid && pt_ready)
      if (sending != null)
        accept_point();
    if (lbl_valid && lbl_ready !== 1'b1 && label_queue.size() > 0) begin
      kdc_tb_check head;
      head = label_queue[0];
      if (!head.input_done)
        error($sformatf("label offered for %s before its pt_last was accepted", sector_text(head)));
    end
    if (lbl_valid && lbl_ready)
      take_label();
  endfunction

  function automatic bit sector_may_start(kdc_tb_sector sector);
    if (!config_settled || config_writes != 0)
      return 0;
    if (sector.adopt)
      return 1;
    return sector.radius == radius_register && sector.min_size == min_register;
  endfunction

  task automatic drive_core();
    // label sink
    if (label_metered)
      lbl_ready = label_credit > 0;
    else if (ready_forced_low)
      lbl_ready = 0;
    else if (ready_hold > 0) begin
      ready_hold--;
    end
    else if (ready_burst > 0 && noise.chance(4)) begin
      lbl_ready  = !lbl_ready;
      ready_hold = noise.between(1, ready_burst);
    end
    else
      lbl_ready = noise.below(100) < ready_percent;

    // last label held for the status reads
    if (last_label_hold && lbl_valid === 1'b1 && lbl_last === 1'b1)
      lbl_ready = 0;

    // point source
    if (sending == null) begin
      if (send_queue.size() > 0 && point_gap == 0) begin
        kdc_tb_sector next;
        next = send_queue[0];
        if (sector_may_start(next)) begin
          sending       = next;
          send_position = 0;
          point_offered = 0;
          void'(send_queue.pop_front());
        end
        else if (config_settled && config_writes == 0)
          stop($sformatf("bench: sector %0d queued for r %0d min %0d, registers hold r %0d min %0d",
                         next.serial, next.radius, next.min_size, radius_register, min_register));
      end
    end
    if (!point_offered) begin
      bit offer;
      offer = 0;
      if (sending != null)
        offer = point_gap == 0;
      if (offer) begin
        pt_valid      = 1;
        pt_data       = sending.points[send_position];
        pt_last       = send_position == sending.count - 1;
        point_offered = 1;
      end
      else begin
        if (point_gap > 0)
          point_gap--;
        pt_valid = 0;
        pt_data  = noise.next();
        pt_last  = noise.chance(50);
      end
    end
  endtask

  function automatic void capture_core();
    captured                 = rst_n;
    captured_pt_ready        = pt_ready;
    captured_lbl_valid       = lbl_valid;
    captured_lbl_last        = lbl_last;
    captured_lbl_data        = lbl_data;
    core_reset_since_capture = 0;
  endfunction

  function automatic int sectors_to_send();
    if (sending == null)
      return send_queue.size();
    return send_queue.size() + 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Register side: sample before each edge, drive after it
  // ---------------------------------------------------------------------------

  function automatic void start_access(kdc_tb_access access);
    longint settled;
    active                   = access;
    access.cycles            = 0;
    access.start_cycle       = cycle;
    access.resets_at_start   = core_resets;
    access.releases_at_start = core_releases;
    access.in_reset_at_start = !rst_n && $realtime - core_reset_time >= ps(4 * CFG_PERIOD_PS);
    access.ready_at_start    = rst_n && core_ready_seen;
    settled                  = cycle - STATUS_SLACK;
    access.sectors_low       = 0;
    foreach (last_cycles[number])
      if (last_cycles[number] <= settled)
        access.sectors_low++;
    access.overflow_before   = overflow_cycle >= 0 && overflow_cycle <= settled;
    access.built_before      = label_since_reset;
    cfg_req                  = 1;
    cfg_write                = access.write;
    cfg_addr                 = 4'(access.address);
    cfg_wdata                = access.wdata;
  endfunction

  function automatic string expect_text(kdc_tb_access access, string expected);
    return $sformatf("read of register %0h returned %08h, expected %s", access.address, access.rdata,
                     expected);
  endfunction

  // PERIOD may come from any cycle from STATUS_SLACK cycles before the start
  // to the cfg_ack, as SECTORS and CLUSTERS do. A rst_n inside that span adds
  // 0, which is both the in-reset answer and the core's value after it.
  function automatic void check_period(kdc_tb_access access);
    longint settled;
    int     allowed [$];
    int     found   [$];
    string  text;
    settled = access.start_cycle - STATUS_SLACK;
    allowed.push_back(0);
    foreach (period_history[number])
      if (period_history[number].cycle <= settled)
        allowed[0] = period_history[number].value;
      else
        allowed.push_back(period_history[number].value);
    allowed = allowed.unique();
    if (allowed.size() == 1)
      period_exact++;
    else
      period_either++;
    found = allowed.find(item) with (32'(item) === access.rdata);
    if (found.size() == 0) begin
      text = "";
      foreach (allowed[number])
        text = {text, number == 0 ? "" : " or ", $sformatf("%0d", allowed[number])};
      error(expect_text(access, {"PERIOD ", text}));
    end
  endfunction

  function automatic void check_read(kdc_tb_access access);
    bit          in_reset;
    bit          running;
    logic [31:0] value;
    value    = access.rdata;
    in_reset = access.in_reset_at_start && core_resets == access.resets_at_start
               && core_releases == access.releases_at_start;
    running  = access.ready_at_start && core_resets == access.resets_at_start;
    case (access.address)
      0: if (value !== 32'(radius_register))
           error(expect_text(access, $sformatf("RADIUS %0d", radius_register)));
      1: if (value !== 32'(min_register))
           error(expect_text(access, $sformatf("MIN_SIZE %0d", min_register)));
      2: begin
        if (in_reset) begin
          if (value !== 32'h1)
            error(expect_text(access, "1 (core in reset)"));
        end
        else if (running) begin
          if (value[31:2] !== '0 || value[0] !== 1'b0)
            error(expect_text(access, "core running"));
          else if (access.overflow_before && value[1] !== 1'b1)
            error(expect_text(access, "overflow set"));
          else if (overflow_cycle < 0 && value[1] !== 1'b0)
            error(expect_text(access, "overflow clear"));
        end
        else if (value[31:2] !== '0)
          error(expect_text(access, "bits 31:2 zero"));
      end
      3: begin
        if (in_reset) begin
          if (value !== 0)
            error(expect_text(access, "0 (core in reset)"));
        end
        else if (running && (value < access.sectors_low || value > sectors_done))
          error(expect_text(access, $sformatf("SECTORS from %0d to %0d", access.sectors_low,
                                              sectors_done)));
      end
      4: begin
        if (in_reset) begin
          if (value !== 0)
            error(expect_text(access, "0 (core in reset)"));
        end
        else if (running) begin
          bit found;
          found = 0;
          for (int count = access.sectors_low; count <= sectors_done; count++)
            if (count == 0 ? value == 0 : value == 32'(cluster_history[count - 1]))
              found = 1;
          if (!found)
            error(expect_text(access, $sformatf("CLUSTERS of the last sector, %0d",
                                                sectors_done == 0 ? 0 : cluster_history[$])));
        end
      end
      5: begin
        if (in_reset) begin
          if (value !== 0)
            error(expect_text(access, "0 (core in reset)"));
        end
        else if (value[31:16] !== '0)
          error(expect_text(access, "BUILD within 16 bits"));
        else if (running && !last_point_since_reset && value !== 0)
          error(expect_text(access, "0 (no build since rst_n)"));
        else if (running && access.built_before && value == 0)
          error(expect_text(access, "a nonzero build time"));
      end
      6: if (value !== IDENTIFIER)
           error(expect_text(access, $sformatf("ID %08h", IDENTIFIER)));
      7: check_period(access);
      default:
        if (value !== 0)
          error(expect_text(access, "0 (unused address)"));
    endcase
  endfunction

  function automatic void complete_access(kdc_tb_access access);
    access.rdata   = cfg_rdata;
    access.done    = 1;
    access.ack_ps  = time_ps() + CFG_GUARD_PS;
    accesses_done++;
    config_settled = 1;
    if (access.write) begin
      if (access.address == 0)
        radius_register = int'(access.wdata[11:0]);
      if (access.address == 1)
        min_register = int'(access.wdata[11:0]);
      if (access.address <= 1)
        config_writes--;
    end
    else begin
      if ($isunknown(cfg_rdata))
        error($sformatf("unknown bits in cfg_rdata %h with cfg_ack high", cfg_rdata));
      if (access.check)
        check_read(access);
    end
  endfunction

  function automatic void sample_register();
    acknowledged = 0;
    if (reset_applied && $isunknown(cfg_ack))
      error("unknown value on cfg_ack");
    if (!reset_applied)
      return;
    if (!cfg_rst_n) begin
      if (cfg_ack !== 1'b0)
        error("cfg_ack high at a cfg_clk edge with cfg_rst_n low");
      cfg_captured = 0;
      return;
    end
    if (cfg_captured && !register_reset_since_capture) begin
      if (cfg_ack !== captured_ack)
        error("cfg_ack changed between cfg_clk edges");
      else if (cfg_ack) begin
        if (active != null)
          if (!active.write && cfg_rdata !== captured_rdata)
            error("cfg_rdata changed between cfg_clk edges with cfg_ack high");
      end
    end
    if (cfg_ack === 1'b1)
      acks_seen++;
    if (active == null) begin
      if (cfg_ack)
        error("cfg_ack high with no access in progress");
    end
    else if (!cfg_req) begin
      if (cfg_ack)
        error("cfg_ack high with cfg_req low");
    end
    else begin
      active.cycles++;
      if (active.cycles == 1)
        active.start_ps = time_ps() + CFG_GUARD_PS;
      if (cfg_ack) begin
        if (active.cycles == 1)
          error($sformatf("cfg_ack in the first cycle of an access to register %0h", active.address));
        complete_access(active);
        active       = null;
        acknowledged = 1;
      end
      else if (active.cycles == ACCESS_LIMIT + 1)
        error($sformatf("no cfg_ack within %0d cfg_clk cycles for a %s of register %0h", ACCESS_LIMIT,
                        active.write ? "write" : "read", active.address));
    end
  endfunction

  function automatic void capture_register();
    cfg_captured                 = cfg_rst_n;
    captured_ack                 = cfg_ack;
    captured_rdata               = cfg_rdata;
    register_reset_since_capture = 0;
  endfunction

  function automatic void drive_register();
    if (active == null) begin
      if (access_queue.size() > 0 && cfg_rst_n) begin
        if (acknowledged)
          back_to_back++;
        start_access(access_queue.pop_front());
      end
    end
    if (active == null) begin
      cfg_req   = 0;
      cfg_write = noise.chance(50);
      cfg_addr  = 4'(noise.below(16));
      cfg_wdata = 32'(noise.next());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register accesses for the tests
  // ---------------------------------------------------------------------------

  function automatic kdc_tb_access post(bit write, int address, logic [31:0] wdata, bit hold = 0);
    kdc_tb_access access;
    access = new(write, address, wdata, hold);
    if (write && address <= 1)
      config_writes++;
    access_queue.push_back(access);
    return access;
  endfunction

  function automatic kdc_tb_access unposted(bit write, int address, logic [31:0] wdata);
    kdc_tb_access access;
    access = new(write, address, wdata, 0);
    return access;
  endfunction

  task automatic finish_access(kdc_tb_access access);
    int waited;
    waited = 0;
    while (!access.done && !finished) begin
      waited++;
      if (waited > 8 * ACCESS_LIMIT)
        stop($sformatf("register %0h: no cfg_ack after %0d cfg_clk cycles", access.address, waited));
      @(posedge cfg_clk);
    end
  endtask

  task automatic write_register(int address, logic [31:0] value);
    kdc_tb_access access;
    access = post(1, address, value);
    finish_access(access);
  endtask

  task automatic read_register(int address, output logic [31:0] value);
    kdc_tb_access access;
    access = post(0, address, 0);
    finish_access(access);
    value = access.rdata;
  endtask

  // PERIOD read late enough that a transfer just before is outside the read
  task automatic expect_period(string what);
    wait_cycles(3 * STATUS_SLACK);
    expect_register(7, period_now(), what);
  endtask

  task automatic expect_register(int address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      error($sformatf("%s: register %0h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Sector sequencing for the tests
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic bit all_started();
    if (send_queue.size() != 0)
      return 0;
    if (sending == null)
      return 1;
    return send_position > 0;
  endfunction

  task automatic configure(int radius, int min_size);
    if (radius == radius_register && min_size == min_register)
      return;
    while (!all_started() && !finished)
      @(posedge clk);
    if (radius != radius_register)
      write_register(0, 32'(radius));
    if (min_size != min_register)
      write_register(1, 32'(min_size));
  endtask

  task automatic send(kdc_tb_sector sector);
    serial++;
    sector.serial = serial;
    configure(sector.radius, sector.min_size);
    send_queue.push_back(sector);
  endtask

  task automatic wait_idle();
    while (!finished) begin
      if (sending == null)
        if (send_queue.size() == 0 && label_queue.size() == 0)
          break;
      @(posedge clk);
    end
  endtask

  task automatic wait_started(kdc_tb_sector sector, int points);
    while (!finished) begin
      if (sending == sector) begin
        if (send_position >= points)
          break;
      end
      else if (!send_queue_holds(sector))
        break;
      @(posedge clk);
    end
  endtask

  function automatic bit send_queue_holds(kdc_tb_sector sector);
    foreach (send_queue[number])
      if (send_queue[number] == sector)
        return 1;
    return 0;
  endfunction

  function automatic kdc_tb_check check_of(kdc_tb_sector sector);
    foreach (label_queue[number])
      if (label_queue[number].sector == sector)
        return label_queue[number];
    return null;
  endfunction

  task automatic wait_labels(kdc_tb_sector sector, int labels);
    while (!finished && sector.labels_out < labels && !sector.lost)
      @(posedge clk);
  endtask

  function automatic kdc_tb_sector copy(kdc_tb_sector sector, string name);
    kdc_tb_sector twin;
    twin          = new(name, sector.count, sector.radius, sector.min_size);
    twin.points   = sector.points;
    twin.group    = sector.group;
    twin.clusters = sector.clusters;
    return twin;
  endfunction

  // ---------------------------------------------------------------------------
  // Sectors from tests/cases
  // ---------------------------------------------------------------------------

  logic [63:0] case_words [0:8191];

  function automatic kdc_tb_sector load_case(string name);
    foreach (case_words[line])
      case_words[line] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    return case_sector(name);
  endfunction

  function automatic kdc_tb_sector case_sector(string name);
    kdc_tb_sector sector;
    kdc_tb_sector reference;
    logic [63:0]  header;
    int           count;
    header = case_words[0];
    count  = int'(header[63:48]);
    if (count == 0 || 1 + 2 * count > 8192) begin
      error($sformatf("case %s is missing or unreadable", name));
      return null;
    end
    sector          = new(name, count, int'(header[47:32]), int'(header[31:16]));
    sector.clusters = int'(header[15:0]);
    for (int position = 0; position < count; position++) begin
      logic [63:0] expected;
      sector.points[position] = case_words[1 + position];
      expected                = case_words[1 + count + position];
      if (expected[15:0] !== sector.points[position][63:48])
        error($sformatf("case %s: line of point %0d names index %04h, the point has %04h", name,
                        position, expected[15:0], sector.points[position][63:48]));
      if (expected[31:16] == 16'hFFFF)
        sector.group[position] = DROPPED;
      else
        sector.group[position] = int'(expected[31:16]);
    end

    // the model's expectation against the bench's reference
    reference = copy(sector, name);
    reference.reference();
    if (reference.clusters != sector.clusters)
      error($sformatf("case %s expects %0d accepted clusters, the bench reference finds %0d", name,
                      sector.clusters, reference.clusters));
    foreach (sector.group[position])
      if (sector.group[position] != reference.group[position]) begin
        error($sformatf("case %s: point %0d has group %0d, the bench reference %0d", name, position,
                        sector.group[position], reference.group[position]));
        break;
      end
    return sector;
  endfunction

  // Cases of a series file follow each other, each as in a single case file,
  // and a zero word ends the series.
  logic [63:0] series_words [0:32767];

  function automatic void load_series(string name, ref kdc_tb_sector sectors [$]);
    int start;
    int number;
    foreach (series_words[line])
      series_words[line] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, series_words);
    start  = 0;
    number = 0;
    while (series_words[start] !== '0) begin
      logic [63:0] header;
      int          count;
      header = series_words[start];
      count  = int'(header[63:48]);
      if (count == 0 || start + 1 + 2 * count >= $size(series_words)) begin
        error($sformatf("series %s: sector %0d is unreadable", name, number));
        return;
      end
      for (int line = 0; line <= 2 * count; line++)
        case_words[line] = series_words[start + line];
      sectors.push_back(case_sector($sformatf("%s %0d", name, number)));
      start += 1 + 2 * count;
      number++;
    end
    if (number == 0)
      error($sformatf("series %s is missing or empty", name));
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Assert rst_n between two clk edges. With `keep` the source goes on
  // offering its current point, so that the tail of the interrupted sector
  // becomes a new sector after the reset.
  task automatic core_reset_assert(bit keep);
    @(posedge clk);
    #(ps(clk_period_ps * 45 / 100));
    core_reset_fall(keep);
  endtask

  task automatic core_reset_fall(bit keep);
    rst_n = 0;
    core_reset_applied(keep);
    #(ps(1));
    if (pt_ready !== 1'b0 || lbl_valid !== 1'b0)
      error($sformatf("pt_ready %b, lbl_valid %b 1 ps after rst_n fell, both must fall at once",
                      pt_ready, lbl_valid));
  endtask

  function automatic void core_reset_applied(bit keep);
    core_resets++;
    core_reset_time          = $realtime;
    core_reset_since_capture = 1;
    core_ready_seen          = 0;
    period_reset();
    label_held               = 0;
    if (label_queue.size() > 0)
      note($sformatf("rst_n drops %0d sectors holding labels", label_queue.size()));
    foreach (label_queue[number])
      label_queue[number].sector.lost = 1;
    label_queue.delete();
    filling                  = null;
    sectors_done             = 0;
    last_cycles.delete();
    cluster_history.delete();
    overflow_cycle           = -1;
    last_point_since_reset   = 0;
    label_since_reset        = 0;
    if (sending != null) begin
      if (keep && send_position > 0) begin
        kdc_tb_sector tail;
        tail = new({sending.name, " tail"}, sending.count - send_position, sending.radius,
                   sending.min_size);
        for (int position = 0; position < tail.count; position++)
          tail.points[position] = sending.points[send_position + position];
        serial++;
        tail.serial = serial;
        tail.adopt    = 1;
        sending       = tail;
        send_position = 0;
      end
      else if (keep)
        sending.adopt = 1;
      else begin
        sending       = null;
        point_offered = 0;
        pt_valid      = 0;
      end
    end
  endfunction

  task automatic core_reset_release(kdc_tb_access access = null);
    @(posedge clk);
    #(ps(clk_period_ps * 60 / 100));
    rst_n = 1;
    core_releases++;
    period_start_edge = cycle + CORE_RESET_EDGES;
    if (access != null)
      register_access_now(access);
  endtask

  task automatic core_reset(int cycles, bit keep);
    core_reset_assert(keep);
    wait_cycles(cycles);
    core_reset_release();
  endtask

  // Starts an access at once, between two cfg_clk edges, so that cfg_req is
  // high in the first cycle after a reset ends.
  function automatic void register_access_now(kdc_tb_access access);
    if (active != null)
      error("bench: register port busy at a reset edge");
    else if (access_queue.size() > 0)
      error("bench: register port busy at a reset edge");
    else begin
      if (access.write && access.address <= 1)
        config_writes++;
      start_access(access);
    end
  endfunction

  task automatic register_reset_assert();
    @(posedge cfg_clk);
    #(ps(1300));
    cfg_rst_n = 0;
    register_resets++;
    register_reset_since_capture = 1;
    radius_register              = RADIUS_RESET;
    min_register                 = MIN_RESET;
    config_settled               = 0;
    if (active != null) begin
      if (active.hold)
        active.cycles = 0;
      else begin
        active.dropped = 1;
        active.done    = 1;
        if (active.write && active.address <= 1)
          config_writes--;
        active  = null;
        cfg_req = 0;
      end
    end
    #(ps(1));
    if (cfg_ack !== 1'b0)
      error("cfg_ack still high 1 ps after cfg_rst_n fell");
  endtask

  task automatic register_reset_release(kdc_tb_access access = null);
    @(posedge cfg_clk);
    #(ps(1700));
    cfg_rst_n = 1;
    if (access != null)
      register_access_now(access);
  endtask

  // ---------------------------------------------------------------------------
  // Start and end of a run
  // ---------------------------------------------------------------------------

  task automatic power_on();
    rst_n     = 1;
    cfg_rst_n = 1;
    #(ps(300));
    rst_n     = 0;
    cfg_rst_n = 0;
    core_resets++;
    core_reset_time = $realtime;

    // outputs are judged from the first edge of each clock in reset
    @(posedge clk);
    @(posedge cfg_clk);
    #(ps(CFG_DRIVE_PS));
    reset_applied = 1;
    repeat (6)
      @(posedge cfg_clk);
    #(ps(1700));
    cfg_rst_n = 1;
    core_reset_release();
    wait_ready();
    note("core ready after power-on reset");
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (!core_ready_seen && !finished) begin
      if (cycle - start > READY_LIMIT)
        stop($sformatf("pt_ready not high within %0d cycles after rst_n", READY_LIMIT));
      @(posedge clk);
    end
  endtask

  task automatic final_checks();
    logic [31:0] value;
    wait_idle();
    wait_cycles(20);
    read_register(3, value);
    read_register(4, value);
    read_register(2, value);
    read_register(6, value);
    read_register(7, value);
    note($sformatf("%0d sectors, %0d points and %0d labels transferred, %0d register accesses",
                   sectors_completed, points_accepted, labels_taken, accesses_done));
    note($sformatf("PERIOD: %0d reads judged exactly, %0d against one value and %0d against a change inside the read",
                   period_exact + period_either, period_exact, period_either));
`ifdef KDC_MERGE_VIEW
    note($sformatf("merge view: %0d tags retired, %0d of them extending a kept record, %0d kept records moved by a commit, %0d root moves, %0d events taken with kept records",
                   view_retires, view_record_extends, view_record_moves, view_root_moves, view_record_events));
    note($sformatf("merge view: %0d kept records closed to extension, %0d cycles in which a closed record held back an idle absorbed tag of its root",
                   view_record_closes, view_closed_waits));
`endif
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  function automatic kdc_tb_sector random_sector(string name, int largest = 2056);
    int count;
    int radius;
    int min_size;
    int density;
    int noise_percent;
    int pick;

    // size
    pick = random.below(100);
    if (pick < 30)
      count = random.between(1, 12);
    else if (pick < 60)
      count = random.between(13, 200);
    else if (pick < 85)
      count = random.between(201, 1200);
    else if (pick < 97)
      count = random.between(1201, 2048);
    else
      count = random.between(2049, 2056);
    if (count > largest)
      count = 1 + count % largest;

    // radius
    pick = random.below(100);
    if (pick < 8)
      radius = 0;
    else if (pick < 20)
      radius = random.between(1, 10);
    else if (pick < 75)
      radius = random.between(11, 120);
    else if (pick < 95)
      radius = random.between(121, 600);
    else
      radius = random.between(601, 4095);
    if (radius > 600 && count > 300)
      count = random.between(1, 300);

    // minimum size
    pick = random.below(100);
    if (pick < 15)
      min_size = random.below(2);
    else if (pick < 65)
      min_size = random.between(2, 5);
    else if (pick < 85)
      min_size = random.between(6, 30);
    else if (pick < 95)
      min_size = random.between(31, 200);
    else
      min_size = count + random.below(4000);
    if (min_size > 4095)
      min_size = 4095;

    // Draws go one to a statement, because the language leaves the order of
    // a call's arguments to the simulator.
    density       = random.between(3, 24);
    noise_percent = random.below(40);
    return make_scene(random, name, count, radius, min_size, density, noise_percent);
  endfunction

  task automatic wait_active(kdc_tb_access access);
    while (!access.done && !finished) begin
      if (active == access)
        break;
      @(posedge cfg_clk);
    end
  endtask

  // A figure that differs from the documented one by a single cycle, either
  // way, fails the run, so that no change of the design's timing passes
  // unnoticed. A faster design has to restate the figure as well.
  function automatic void check_figure(string name, int value);
    check_exact(name, value, documented_cycles(name));
  endfunction

  function automatic void check_exact(string name, int value, int documented);
    if (documented <= 0)
      error($sformatf("%s has no documented value", name));
    else if (value <= 0)
      error($sformatf("%s is %0d cycles, not measured (documented %0d)", name, value, documented));
    else if (value > documented)
      error($sformatf("%s is %0d cycles, %0d more than the documented %0d", name, value,
                      value - documented, documented));
    else if (value < documented)
      error($sformatf("%s is %0d cycles, %0d fewer than the documented %0d", name, value,
                      documented - value, documented));
  endfunction

  // A figure that the specification bounds but does not state exactly
  function automatic void check_limit(string name, int value, int limit);
    if (value <= 0)
      error($sformatf("%s is %0d cycles, not measured (limit %0d)", name, value, limit));
    else if (value > limit)
      error($sformatf("%s is %0d cycles, %0d over the limit of %0d", name, value, value - limit, limit));
    else
      note($sformatf("%s is %0d cycles, %0d under the limit of %0d", name, value, limit - value, limit));
  endfunction

  function automatic int mean_interval(int first, int last);
    longint span;
    span = last_cycles[last] - last_cycles[first];
    return int'((2 * span + (last - first)) / (2 * (last - first)));
  endfunction

  // Background register traffic: reads of every address, writes to read-only
  // and unused ones, sometimes two accesses back to back. It draws from the
  // timing source, so that sector contents never depend on the design's timing.
  task automatic register_traffic(int longest_gap);
    while (traffic_on && !finished) begin
      wait_cycles(noise.between(1, longest_gap));
      if (active != null)
        continue;
      if (!traffic_on || access_queue.size() > 0 || !cfg_rst_n)
        continue;
      if (noise.chance(20)) begin
        int          address;
        logic [31:0] wdata;
        address = noise.between(2, 15);
        wdata   = 32'(noise.next());
        void'(post(1, address, wdata));
      end
      else
        void'(post(0, noise.below(16), 0));
      if (noise.chance(30))
        void'(post(0, noise.below(16), 0));
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=workload
  // ---------------------------------------------------------------------------

  int sector_periods [$];
  bit sector_periods_done;

  // PERIOD read after each lbl_last, late enough that only the new value is
  // allowed and long before the next transfer
  task automatic read_sector_periods(int count);
    logic [31:0] value;
    for (int number = 1; number <= count && !finished; number++) begin
      while (!finished && sectors_done < number)
        @(posedge clk);
      wait_cycles(3 * STATUS_SLACK);
      read_register(7, value);
      if (value !== 32'(period_now()))
        error($sformatf("PERIOD after lbl_last %0d reads %0d, the bench counts %0d", number, value,
                        period_now()));
      sector_periods.push_back(int'(value));
    end
    sector_periods_done = 1;
  endtask

  task automatic test_workload();
    kdc_tb_sector sectors [$];
    kdc_tb_sector tail;
    logic [31:0]  build;
    longint       span;
    string        text;
    for (int number = 0; number < 4; number++)
      sectors.push_back(load_case($sformatf("workload_%0d", number)));
    foreach (sectors[number])
      if (sectors[number] == null)
        stop("workload cases missing");
    sectors.push_back(copy(sectors[0], "workload_0 again"));
    sector_periods_done = 0;
    fork
      read_sector_periods(sectors.size() + 1);
    join_none
    foreach (sectors[number])
      send(sectors[number]);

    // BUILD after the first label of the last sector, before the next pt_last
    wait_labels(sectors[$], 1);
    read_register(5, build);

    // a small sector of strands, built while the last one is clustered
    tail = make_strands(random, "strands after the workload", 120, 50, RADIUS_RESET, MIN_RESET, 10);
    send(tail);
    wait_idle();

    if (last_cycles.size() != sectors.size() + 1)
      error($sformatf("%0d lbl_last transfers for %0d workload sectors and one more",
                      last_cycles.size(), sectors.size()));
    else begin
      $display("FIGURE sector_cycles %0d", mean_interval(0, sectors.size() - 1));
      $display("FIGURE build_cycles %0d", build[15:0]);
      check_figure("sector_cycles", mean_interval(0, sectors.size() - 1));
      check_figure("build_cycles", int'(build[15:0]));
    end
    expect_register(3, sectors.size() + 1, "SECTORS after the workload");
    expect_register(4, tail.clusters, "CLUSTERS after the workload");
    expect_register(2, 0, "STATUS after the workload");

    // PERIOD of every sector against the figure's own span
    while (!finished && !sector_periods_done)
      @(posedge cfg_clk);
    text = "";
    foreach (sector_periods[number])
      text = {text, $sformatf(" %0d", sector_periods[number])};
    note($sformatf("PERIOD after each lbl_last:%s", text));
    if (sector_periods.size() != sectors.size() + 1 || last_cycles.size() != sectors.size() + 1)
      error($sformatf("%0d PERIOD reads for %0d lbl_last transfers", sector_periods.size(),
                      last_cycles.size()));
    else begin
      span = 0;
      for (int number = 1; number < sectors.size(); number++)
        span += sector_periods[number];
      if (span != last_cycles[sectors.size() - 1] - last_cycles[0])
        error($sformatf("PERIOD of workload sectors 2 to %0d adds to %0d cycles, the lbl_last transfers span %0d",
                        sectors.size(), span, last_cycles[sectors.size() - 1] - last_cycles[0]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // test=shapes and shapes_open, and the build sectors of test=sizes
  // ---------------------------------------------------------------------------

  localparam int SECTOR_GOAL = 21200;
  localparam int BUILD_GOAL  = 21150;
  localparam int COPIES      = 5;

  task automatic send_copies(kdc_tb_sector sector, ref kdc_tb_sector sent [$]);
    sent.push_back(sector);
    for (int number = 2; number <= COPIES; number++)
      sent.push_back(copy(sector, $sformatf("%s, copy %0d", sector.name, number)));
    for (int number = sent.size() - COPIES; number < sent.size(); number++)
      send(sent[number]);
  endtask

  // mean period of the copies from lbl_last transfer `first` on
  task automatic check_copies(kdc_tb_sector sector, int first, bit exact = 0);
    string name;
    int    period;
    while (!finished && sectors_done < first + COPIES)
      @(posedge clk);
    if (!finished) begin
      name   = $sformatf("%s, mean period of %0d copies", sector.name, COPIES);
      period = mean_interval(first, first + COPIES - 1);
      check_limit(name, period, SECTOR_GOAL);

      // The shapes are held exactly as well, because a fault that stops kept
      // records from being extended moves some of them while every label and
      // the goal still pass.
      if (exact)
        check_exact(name, period, documented_cycles(sector.name));
    end
  endtask

  task automatic send_shapes(string names [$], bit exact);
    kdc_tb_sector sectors [$];
    kdc_tb_sector sent [$];
    logic [31:0]  build;

    // A thin sector may take several times the goal, and its figures are
    // still wanted, so both guards are widened.
    watchdog_cycles = 300000;
    cycle_limit     = 3000000;
    foreach (names[number]) begin
      sectors.push_back(load_case(names[number]));
      if (sectors[$] == null)
        stop("shape cases missing");
    end
    foreach (sectors[number])
      send_copies(sectors[number], sent);

    // BUILD after the first label of copy 2 is that of copy 2 or 3
    foreach (sectors[number]) begin
      wait_labels(sent[COPIES * number + 1], 1);
      read_register(5, build);
      check_limit({sectors[number].name, " build"}, int'(build[15:0]), BUILD_GOAL - sectors[number].count);
      check_copies(sectors[number], COPIES * number, exact);
    end
    wait_idle();
  endtask

  task automatic test_shapes();
    send_shapes('{"shape_line", "shape_line_objects", "shape_rails", "shape_zigzag", "shape_ring",
                  "shape_switchback"}, 1);
  endtask

  // The helix sectors miss the goal on the design in most arrival orders.
  // They are run outside the sign-off benches so that their coverage and
  // mutant checks can run.
  task automatic test_shapes_open();
    send_shapes('{"shape_helix",
                  "shape_helix_300_0", "shape_helix_300_1", "shape_helix_300_2", "shape_helix_300_3",
                  "shape_helix_800_0", "shape_helix_800_1", "shape_helix_800_2", "shape_helix_800_3"}, 0);
  endtask

  // Each sector is offered only after the BUILD read of the one before, so
  // that no other build can end before the read. The run must be idle at the
  // start, and the copies are counted from the lbl_last transfers seen then.
  task automatic test_build_share();
    string        names [$];
    kdc_tb_sector sectors [$];
    kdc_tb_sector sent [$];
    logic [31:0]  build;
    int           done_before;
    wait_idle();
    done_before = sectors_done;
    names = '{"build_2047_0", "build_2047_1", "build_2047_2", "build_2047_3", "build_2000_0",
              "build_2000_1", "build_2000_2", "build_2000_3"};
    foreach (names[number]) begin
      sectors.push_back(load_case(names[number]));
      if (sectors[$] == null)
        stop("build cases missing");
    end

    // build of each, read after its first label
    foreach (sectors[number]) begin
      send(sectors[number]);
      wait_labels(sectors[number], 1);
      read_register(5, build);
      check_limit({sectors[number].name, " build"}, int'(build[15:0]),
                  BUILD_GOAL - sectors[number].count);
    end

    // the first again, back to back
    send_copies(copy(sectors[0], {sectors[0].name, " again"}), sent);
    check_copies(sectors[0], done_before + sectors.size());
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // test=random
  // ---------------------------------------------------------------------------

  task automatic test_random();
    string        cases [$];
    kdc_tb_sector sector;
    int           points;
    int           sectors;
    if (seed % 2 == 0) begin
      cases         = '{"random_1", "random_3", "random_5", "radius_zero_equal"};
      ready_percent = 85;
      gap_percent   = 5;
      gap_longest   = 3;
    end
    else
      cases = '{"random_0", "random_2", "random_4", "lookahead_five_words"};
    traffic_on = 1;
    fork
      register_traffic(400);
    join_none

    points  = 0;
    sectors = 0;
    while (points < 1500 || cases.size() > 0) begin
      if (cases.size() > 0 && (sectors % 3 == 1 || points >= 1500)) begin
        sector = load_case(cases.pop_front());
        if (sector == null)
          continue;
      end
      else begin
        sector = random_sector($sformatf("random %0d", sectors), 1200);
        points += sector.count;
      end

      // configuration change during the previous sector's clustering
      if (sectors % 5 == 4 && (sector.radius != radius_register || sector.min_size != min_register)
          && label_queue.size() > 0)
        wait_labels(label_queue[$].sector, 1);
      send(sector);
      sectors++;
    end
    wait_idle();
    traffic_on = 0;
    if (back_to_back == 0)
      error("no back-to-back register access happened");
  endtask

  // ---------------------------------------------------------------------------
  // test=stalls
  // ---------------------------------------------------------------------------

  localparam int STALL_CYCLES = 50000;

  task automatic test_stalls();
    kdc_tb_sector wide;
    kdc_tb_sector narrow;
    kdc_tb_sector held [$];
    logic [31:0]  value;
    int           waiting_period;
    ready_percent   = 60;
    ready_burst     = 40;
    gap_percent     = 25;
    gap_longest     = 6;
    traffic_on      = 1;
    fork
      register_traffic(150);
    join_none

    // radius written in the middle of a sector's input
    wide   = make_ladder(random, "ladder at r 50", 240, 40, 50, 2);
    narrow = make_ladder(random, "ladder at r 30", 240, 40, 30, 2);
    send(wide);
    wait_started(wide, 120);
    send(narrow);
    for (int number = 0; number < 6; number++)
      send(random_sector($sformatf("stalled %0d", number), 500));
    wait_idle();

    // lbl_ready held low: at most two sectors enter, and the second waits
    // STALL_CYCLES cycles with all its points accepted
    ready_forced_low = 1;
    for (int number = 0; number < 4; number++) begin
      held.push_back(make_scene(random, $sformatf("held %0d", number), 300, 50, 3, 10, 10));
      send(held[$]);
    end
    for (int waited = 0; waited < 15000 && !finished; waited++) begin
      if (check_of(held[1]) != null)
        if (check_of(held[1]).input_done)
          break;
      @(posedge clk);
    end
    wait_cycles(STALL_CYCLES);
    waiting_period = period_now();
    read_register(7, value);
    if (value !== 32'(waiting_period))
      error($sformatf("PERIOD during the stall reads %0d, expected %0d from before it", value,
                      waiting_period));
    if (held[0].labels_out != 0)
      error("bench: a label of the first held sector left while lbl_ready was held low");
    if (check_of(held[2]) != null)
      error("a third sector entered while lbl_ready was held low");
    if (check_of(held[3]) != null)
      error("a fourth sector entered while lbl_ready was held low");
    if (check_of(held[1]) == null)
      error("the second sector did not enter while lbl_ready was held low");
    else if (!check_of(held[1]).input_done)
      error("the second sector did not enter while lbl_ready was held low");

    // PERIOD over the stall, read with the next sector's labels held back
    ready_forced_low = 0;
    wait_labels(held[0], held[0].count);
    ready_forced_low = 1;
    wait_cycles(3 * STATUS_SLACK);
    read_register(7, value);
    if (period_now() <= STALL_CYCLES)
      error($sformatf("bench: the first held sector's period is %0d cycles, not over the stall",
                      period_now()));
    if (value !== 32'(period_now()))
      error($sformatf("PERIOD over the stall reads %0d, the bench counts %0d", value, period_now()));
    note($sformatf("PERIOD over %0d cycles of lbl_ready low reads %0d, before the stall %0d",
                   STALL_CYCLES, value, waiting_period));
    ready_forced_low = 0;
    wait_idle();

    // point gaps alone, then a slow label sink
    ready_percent = 100;
    ready_burst   = 0;
    send(random_sector("gaps only", 600));
    wait_idle();
    ready_percent = 30;
    gap_percent   = 0;
    send(make_scene(random, "slow sink", 350, 60, 2, 12, 5));
    send(make_scene(random, "slow sink", 200, 60, 2, 12, 5));
    wait_idle();
    traffic_on = 0;
  endtask

  // ---------------------------------------------------------------------------
  // test=resets
  // ---------------------------------------------------------------------------

  task automatic test_resets();
    kdc_tb_sector first;
    kdc_tb_sector cut;
    kdc_tb_sector sector;
    kdc_tb_access access;
    logic [31:0]  value;

    // rst_n in mid-traffic, point offered at the edge, a write in flight
    first = make_scene(random, "before rst_n", 250, 50, 3, 12, 10);
    cut   = make_scene(random, "cut by rst_n", 450, 50, 3, 12, 10);
    send(first);
    send(cut);
    wait_started(cut, 250);
    access = post(1, 0, 75);
    wait_active(access);
    core_reset_assert(1);
    finish_access(access);

    // accesses while the core is held in reset
    wait_cycles(40);
    read_register(2, value);
    read_register(3, value);
    read_register(4, value);
    read_register(5, value);
    read_register(7, value);
    write_register(1, 2);
    read_register(0, value);
    read_register(2, value);

    // access and point in the first cycle after the release, PERIOD right behind
    core_reset_release(unposted(0, 2, 0));
    void'(post(0, 7, 0));
    void'(post(0, 7, 0));
    wait_idle();
    expect_register(3, 1, "SECTORS after the tail of the cut sector");
    expect_period("PERIOD of the first sector after rst_n");

    // cfg_rst_n alone with a write pending, a sector in flight
    sector = make_ladder(random, "through cfg_rst_n", 240, 60, 75, 2);
    send(sector);
    wait_started(sector, 120);
    access = post(1, 0, 33);
    wait_active(access);
    register_reset_assert();
    if (!access.dropped)
      error("bench: pending write not dropped at cfg_rst_n");
    repeat (5)
      @(posedge cfg_clk);
    register_reset_release(unposted(0, 7, 0));
    void'(post(0, 0, 0));
    finish_access(post(0, 7, 0));

    // the period across cfg_rst_n
    wait_labels(sector, sector.count);
    expect_period("PERIOD of the sector through cfg_rst_n");
    send(make_ladder(random, "after cfg_rst_n", 200, 45, RADIUS_RESET, MIN_RESET));
    wait_idle();

    // cfg_rst_n with the request held through it
    access = post(1, 0, 44, 1);
    wait_active(access);
    register_reset_assert();
    repeat (3)
      @(posedge cfg_clk);
    register_reset_release();
    finish_access(access);
    expect_register(0, 44, "RADIUS written across cfg_rst_n");
    send(make_ladder(random, "write held across cfg_rst_n", 150, 44, 44, MIN_RESET));
    wait_idle();

    // back-to-back writes and reads
    back_to_back = 0;
    void'(post(1, 0, 61));
    void'(post(1, 1, 4));
    void'(post(0, 0, 0));
    access = post(0, 1, 0);
    finish_access(access);
    if (back_to_back < 3)
      error($sformatf("only %0d of 3 accesses followed their predecessor back to back", back_to_back));
    send(make_ladder(random, "after back-to-back writes", 200, 61, 61, 4));
    wait_idle();

    // rst_n with a label held back, next sector offered through the reset
    sector = make_scene(random, "labels held at rst_n", 300, 61, 4, 12, 10);
    send(sector);
    wait_labels(sector, 3);
    ready_forced_low = 1;
    wait_cycles(30);
    expect_period("PERIOD with a label held back");
    core_reset_assert(0);
    send(make_scene(random, "offered through rst_n", 250, 61, 4, 12, 10));
    wait_cycles(4);
    core_reset_release(unposted(0, 7, 0));
    void'(post(0, 7, 0));
    void'(post(0, 7, 0));
    ready_forced_low = 0;
    wait_idle();
    expect_period("PERIOD of the sector offered through rst_n");

    // both resets together, shortest pulse
    sector = make_scene(random, "under both resets", 400, 61, 4, 12, 10);
    send(sector);
    wait_started(sector, 150);
    fork
      core_reset_assert(0);
      register_reset_assert();
    join
    wait_cycles(10);
    fork
      core_reset_release();
      register_reset_release(unposted(0, 2, 0));
    join
    while (!finished) begin
      if (active == null)
        break;
      @(posedge cfg_clk);
    end
    send(make_scene(random, "after both resets", 300, RADIUS_RESET, MIN_RESET, 12, 10));
    wait_idle();
    expect_register(3, 1, "SECTORS after both resets");
    expect_period("PERIOD after both resets");

    // writes cut by rst_n, then a write in reset
    writes_cut_by_reset();
  endtask

  function automatic bit same_groups(kdc_tb_sector first, kdc_tb_sector second);
    foreach (first.group[position])
      if (first.group[position] != second.group[position])
        return 0;
    return 1;
  endfunction

  // True when the three values of one register give the sector three
  // different label sets, address 0 for the radius and 1 for the minimum size.
  function automatic bit labels_differ(kdc_tb_sector sector, int address, int values [3]);
    kdc_tb_sector variants [3];
    for (int number = 0; number < 3; number++) begin
      variants[number] = copy(sector, sector.name);
      if (address == 0)
        variants[number].radius = values[number];
      else
        variants[number].min_size = values[number];
      variants[number].reference();
    end
    return !same_groups(variants[0], variants[1]) && !same_groups(variants[0], variants[2])
           && !same_groups(variants[1], variants[2]);
  endfunction

  // A write of RADIUS or MIN_SIZE starts, and rst_n falls `cycles` cfg_clk
  // cycles later at `phase` percent of a clk cycle. A second write of the
  // same register follows while the core is in reset, and the sector is
  // offered from the first clk cycle after the release. The values are the
  // register's before the first write, the first write's and the second's,
  // and the sector must be clustered with the last.
  task automatic write_cut_by_reset(int address, int values [3], kdc_tb_sector sector, int cycles,
                                    int phase);
    kdc_tb_access first;
    kdc_tb_access second;
    int           acks;
    string        name;
    string        where;
    if (address == 0)
      name = "RADIUS";
    else
      name = "MIN_SIZE";
    where = $sformatf("%s write cut by rst_n %0d cfg_clk cycles in, %0d%% into a clk cycle", name,
                      cycles, phase);
    wait_idle();
    if (address == 1 && radius_register != sector.radius)
      write_register(0, 32'(sector.radius));
    if (address == 0 && min_register != sector.min_size)
      write_register(1, 32'(sector.min_size));
    if ((address == 0 ? radius_register : min_register) != values[0])
      write_register(address, 32'(values[0]));

    // rst_n inside the first write
    first = unposted(1, address, 32'(values[1]));
    @(posedge cfg_clk);
    #(ps(CFG_DRIVE_PS));
    register_access_now(first);
    acks = acks_seen;
    #(ps(cycles * CFG_PERIOD_PS));
    @(posedge clk);
    #(ps(clk_period_ps * phase / 100));
    if (first.done)
      note($sformatf("%s, acknowledged before rst_n fell", where));
    core_reset_fall(0);
    finish_access(first);
    if (debug)
      note($sformatf("%s, acknowledged after %0d cfg_clk cycles", where, first.cycles));

    // status and the second write with the core in reset
    while ($realtime - core_reset_time < ps(5 * CFG_PERIOD_PS) && !finished)
      @(posedge cfg_clk);
    if (acks_seen - acks != 1)
      error($sformatf("%s: %0d cfg_ack pulses for it, expected 1", where, acks_seen - acks));
    expect_register(2, 1, {where, ", STATUS with the core in reset"});
    expect_register(7, 0, {where, ", PERIOD with the core in reset"});
    second = post(1, address, 32'(values[2]));
    acks   = acks_seen;
    finish_access(second);
    repeat (2)
      @(posedge cfg_clk);
    if (acks_seen - acks != 1)
      error($sformatf("%s: %0d cfg_ack pulses for the write in reset, expected 1", where,
                      acks_seen - acks));
    expect_register(address, 32'(values[2]), {where, ", value written in reset"});

    // sector offered in the first clk cycle after the release
    core_reset_release();
    send(sector);
    if (debug)
      note($sformatf("rst_n released, sector %0d offered (r %0d, min %0d)", sector.serial,
                     sector.radius, sector.min_size));
    wait_idle();
    expect_period({where, ", PERIOD of the first sector after rst_n"});
  endtask

  // rst_n falls in every cfg_clk cycle that a plain write takes, and in the
  // cycle after its cfg_ack, each at three clk phases. Every ladder has three
  // radii, or three minimum sizes, that give it different label sets.
  task automatic writes_cut_by_reset();
    int           phases [3] = '{15, 50, 85};
    int           turn;
    int           latency;
    kdc_tb_access plain;
    plain = post(1, 1, 2);
    finish_access(plain);
    latency = plain.cycles;
    note($sformatf("a plain MIN_SIZE write takes %0d cfg_clk cycles", latency));
    turn = 0;
    for (int cycles = 0; cycles <= latency; cycles++)
      foreach (phases[pass]) begin
        kdc_tb_sector sector;
        int           values [3];
        int           spacing;
        int           roles;
        spacing = 40 + 3 * turn;
        roles   = turn % 6;
        for (int attempt = 0; attempt < 10; attempt++) begin
          int candidates [3];
          candidates[0] = spacing - 1;
          candidates[1] = spacing;
          candidates[2] = random.between(1800, 4095);
          values[0] = candidates[roles / 2];
          values[1] = candidates[(roles / 2 + 1 + roles % 2) % 3];
          values[2] = candidates[(roles / 2 + 2 - roles % 2) % 3];
          sector = make_ladder(random, $sformatf("radius cut %0d", turn), random.between(20, 60),
                               spacing, values[2], 2);
          if (labels_differ(sector, 0, values))
            break;
          sector = null;
        end
        if (sector == null)
          error($sformatf("bench: no ladder at spacing %0d tells its three radii apart", spacing));
        else
          write_cut_by_reset(0, values, sector, cycles, phases[pass]);
        turn++;
      end

    // minimum size, once
    begin
      kdc_tb_sector sector;
      int           values [3] = '{7, 2, 4};
      sector = null;
      for (int attempt = 0; attempt < 10 && sector == null; attempt++) begin
        sector = make_ladder(random, "minimum size cut", 60, 55, 55, values[2]);
        if (!labels_differ(sector, 1, values))
          sector = null;
      end
      if (sector == null)
        error("bench: no ladder tells its three minimum sizes apart");
      else
        write_cut_by_reset(1, values, sector, 3, 50);
    end
    expect_register(3, 1, "SECTORS after the writes cut by rst_n");
  endtask

  // ---------------------------------------------------------------------------
  // test=chain
  // ---------------------------------------------------------------------------

  task automatic test_chain();
    string        cases [$];
    kdc_tb_sector sector;
    cases = '{"r2_chain", "r13_sizes", "r3_hot_slot", "radius_zero_equal"};
    foreach (cases[number]) begin
      sector = load_case(cases[number]);
      if (sector != null)
        send(sector);
    end

    // chains exactly at the radius and one unit beyond
    send(make_ladder(random, "chains at r", 200, 80, 80, 3));
    send(make_ladder(random, "chains at r + 1", 200, 81, 80, 3));
    send(make_ladder(random, "chains at r, all accepted", 200, 25, 25, 0));

    // dense knots: lanes meet on one bitmap word
    sector = make_scene(random, "dense knots", 600, 40, 2, 40, 5);
    send(sector);

    // radius written while the previous sector is clustered
    sector = make_ladder(random, "ladder r 50", 240, 40, 50, 3);
    send(sector);
    wait_labels(sector, 1);
    send(make_ladder(random, "ladder r 30", 240, 40, 30, 3));
    wait_idle();
    merging_clusters();
  endtask

  // ---------------------------------------------------------------------------
  // test=limits
  // ---------------------------------------------------------------------------

  task automatic test_limits();
    kdc_tb_sector sector;
    logic [31:0]  value;
    sector = load_case("r14_limits");
    if (sector != null)
      send(sector);
    send(make_extremes(random, "range limits", 96));
    wait_idle();
    expect_register(2, 0, "STATUS before any overflow");

    // 2,050 points with the last two dropped
    sector = load_case("r13_overflow");
    if (sector != null)
      send(sector);
    wait_idle();
    expect_register(2, 2, "STATUS after 2,050 points");

    // overflow stays until rst_n
    send(make_scene(random, "after the overflow", 120, 50, 3, 10, 10));
    wait_idle();
    expect_register(2, 2, "STATUS one sector after the overflow");
    core_reset(8, 0);
    wait_ready();
    expect_register(2, 0, "STATUS after rst_n");

    // minimum sizes 0 and 4,095, radius 4,095 on a large spread
    send(make_scene(random, "minimum 4095", 200, 60, 4095, 10, 10));
    send(make_scene(random, "minimum 0", 200, 60, 0, 10, 10));
    send(make_scene(random, "radius 4095", 150, 4095, 2, 4, 50));
    send(make_scene(random, "2,049 points", 2049, 30, 3, 6, 60));
    wait_idle();
    expect_register(2, 2, "STATUS after 2,049 points");

    // minimum size at the cluster size
    minimum_at_count("shape_helix_300_0");
    minimum_at_count("shape_switchback");
    wait_idle();
  endtask

  // A sector of one cluster of N points is sent with the minimum size N and
  // then N + 1. Only an exact member sum gives the right acceptance, so a kept
  // record that loses or gains members shows at the label port.
  task automatic minimum_at_count(string name);
    kdc_tb_sector sector;
    sector = load_case(name);
    if (sector == null)
      return;
    send(with_minimum(sector, sector.count, 1));
    send(with_minimum(sector, sector.count + 1, 0));
  endtask

  function automatic kdc_tb_sector with_minimum(kdc_tb_sector sector, int min_size, int clusters);
    kdc_tb_sector twin;
    twin          = copy(sector, $sformatf("%s, minimum %0d", sector.name, min_size));
    twin.min_size = min_size;
    twin.reference();
    if (twin.clusters != clusters)
      error($sformatf("%s: the bench reference finds %0d accepted clusters, expected %0d", twin.name,
                      twin.clusters, clusters));
    return twin;
  endfunction

  // ---------------------------------------------------------------------------
  // test=sizes
  // ---------------------------------------------------------------------------

  task automatic test_sizes();
    int counts [$];
    int falling [$];

    // Sectors alternate between the two point sets, so each set is reused for
    // a smaller sector than before, with stale points and bits in its slots.
    send_case("r7_size_2047");
    send(make_lone_pair(random, "1,025 points, a pair last", 1025, 100, 2));
    falling = '{513, 129, 37, 9, 5, 2, 1};
    foreach (falling[number])
      send(make_strands(random, $sformatf("%0d points, strands", falling[number]), falling[number],
                        40, 40, 2, 10));

    // and then for larger ones
    counts = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 16, 17, 63, 64, 65};
    foreach (counts[number]) begin
      int radius;
      int min_size;
      int density;
      radius   = random.between(20, 300);
      min_size = random.between(0, 4);
      density  = random.between(2, 12);
      send(make_scene(random, $sformatf("%0d points", counts[number]), counts[number], radius,
                      min_size, density, 30));
    end
    foreach (counts[number])
      send(make_scene(random, $sformatf("%0d points, tight", counts[number]), counts[number], 400, 2,
                      40, 0));
    send(make_strands(random, "129 points, strands", 129, 40, 40, 2, 10));
    send(make_strands(random, "300 points, strands", 300, 40, 41, 3, 10));
    send_case("r7_size_2000");
    send_case("r7_size_1800");
    wait_idle();
  endtask

  task automatic send_case(string name);
    kdc_tb_sector sector;
    sector = load_case(name);
    if (sector != null)
      send(sector);
  endtask

  // ---------------------------------------------------------------------------
  // test=small
  // ---------------------------------------------------------------------------

  // Every size from 1 to 140 and odd sizes up to 700 in a shuffled order, back
  // to back with no reset, so that a slot, bit or count left by an earlier
  // sector of either point set shows in a later one.
  task automatic test_small();
    kdc_tb_sector sectors [$];
    load_series("series_small", sectors);
    foreach (sectors[number])
      send(sectors[number]);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // test=leaves
  // ---------------------------------------------------------------------------

  // Trees of depth 5 or less with leaves of 2 and 3 points, strands joined
  // through single points, at the step length, one below and one and a half.
  task automatic test_leaves();
    int counts [$];
    counts = '{5, 6, 7, 9, 10, 11, 13, 14, 15, 18, 21, 23, 27, 30, 33, 35, 38, 42, 47, 51, 55, 59, 62,
               63, 65, 67, 71, 77, 83, 90, 97, 101, 106, 113, 119, 123, 126, 127, 1, 2, 3};
    foreach (counts[number]) begin
      int unit;
      int radius;
      int pick;
      unit   = random.between(12, 250);
      pick   = number % 4;
      radius = pick == 1 ? unit - 1 : pick == 3 ? unit + unit / 2 : unit;
      send(make_strands(random, $sformatf("%0d points, strands at r %0d", counts[number], unit),
                        counts[number], unit, radius, random.below(4), pick == 2 ? 30 : 5));
    end

    // dense objects, where a query tests most points of each leaf
    counts = '{11, 13, 15, 27, 35, 47, 59, 71, 93, 113, 127};
    foreach (counts[number]) begin
      int radius;
      int min_size;
      int density;
      radius   = random.between(30, 200);
      min_size = random.between(2, 4);
      density  = random.between(8, 30);
      send(make_scene(random, $sformatf("%0d points, dense", counts[number]), counts[number],
                      radius, min_size, density, 10));
    end
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Look-ahead, part of test=leaves
  // ---------------------------------------------------------------------------

  // Small clusters between isolated points, so that look-ahead results are
  // stored, replayed at a seed or a pop, and dropped, at every kind of
  // minimum size. The sector source restarts from the seed, so these sectors
  // do not depend on how many draws the leaves took.
  task automatic test_lookahead();
    int minimums [$];
    random   = new(64'(seed));
    minimums = '{0, 1, 2, 3, 6, 4095};
    foreach (minimums[number])
      send(make_fragments(random, $sformatf("fragments, min %0d", minimums[number]), 240,
                          random.between(20, 90), minimums[number], 3));
    send(make_lone_pair(random, "isolated points, a pair last", 300, 70, 2));
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Clusters that merge, part of test=chain
  // ---------------------------------------------------------------------------

  localparam int NEAR_GAP_LONGEST  = 64;
  localparam int HOLD_SETTLE       = 250;

  // rst_n in mid-merge
  localparam int MERGE_CHAIN       = 2;
  localparam int MERGE_RESET_FIRST = 854;
  localparam int MERGE_RESET_STEP  = 2;
  localparam int MERGE_RESETS      = 11;

  task automatic merging_clusters();
    kdc_tb_sector chains [$];
    kdc_tb_sector pair;
    load_series("v5_chains", chains);
    if (chains.size() <= MERGE_CHAIN)
      stop("chain cases missing");
    pair = load_case("v2_near_pair");
    if (pair == null)
      stop("near pair case missing");

    // seeds along one chain meet, and a query then hits two tags of one root
    foreach (chains[number])
      send(chains[number]);
    wait_idle();
`ifdef KDC_MERGE_VIEW
    note($sformatf("chains: %0d of %0d tags open at most, %0d roots absorbed, %0d pairs skipped, %0d of them a second tag of a root just absorbed",
                   view_open_peak, view_tags, view_absorbs, view_skips, view_shared_skips));
    if (view_shared_skips == 0)
      error("bench: no hit word of the chains named two tags of one root");
    if (!view_all_open)
      error("bench: the chains never held every tag open at once");
`endif

    merge_reset(chains[MERGE_CHAIN]);
    near_pair_sweep(pair);
  endtask

  // Once every tag has been open, merge pairs wait for two cycles at a time
  // and only a few times, so a reset at one fixed delay leaves the merge
  // after a small change of timing anywhere ahead of it. rst_n therefore
  // falls at offsets two cycles apart, each time on a new copy of one chain.
  // The 64-point chain at radius 20 opens every tag soonest after its
  // pt_last. In the merge view its pairs wait 843, 864, 868 and 885 cycles
  // after pt_last, so the offsets from 854 to 874 meet two of them and still
  // meet one if that timing moves by up to 30 cycles either way. The merge
  // view reports which resets met a waiting pair and fails the run when none
  // did. Move the offsets when the pairs it reports leave their middle.
  task automatic merge_reset(kdc_tb_sector chain);
    kdc_tb_sector scene;
    int           pending;
    string        offsets;
    scene   = make_scene(random, "scene after rst_n in mid-merge", 200, RADIUS_RESET, MIN_RESET, 12, 10);
    pending = 0;
    offsets = "";
    for (int number = 0; number < MERGE_RESETS && !finished; number++) begin
      int offset;
      bit waiting;
      offset = MERGE_RESET_FIRST + number * MERGE_RESET_STEP;
      merge_reset_at(chain, scene, offset, waiting);
      if (waiting) begin
        pending++;
        offsets = {offsets, $sformatf(" %0d", offset)};
      end
    end
`ifdef KDC_MERGE_VIEW
    if (pending == 0)
      offsets = " none";
    note($sformatf("rst_n in mid-merge: %0d of %0d resets, %0d to %0d cycles after pt_last, fell with every tag opened and a merge pair waiting, at offsets%s",
                   pending, MERGE_RESETS, MERGE_RESET_FIRST,
                   MERGE_RESET_FIRST + (MERGE_RESETS - 1) * MERGE_RESET_STEP, offsets));
    if (pending == 0)
      error("bench: no reset of the chain fell while a merge pair waited after every tag was open");
`endif
  endtask

  // rst_n falls `offset` cycles after the copy's pt_last, and a STATUS read
  // starts in the first cfg_clk cycle after the release. A different sector
  // waits at the point port through the reset, so that a label of the lost
  // sector cannot pass for one of its. That sector is the same scene every
  // time, because the chain's timing depends on the sector before it, and
  // only then do the waits fall on the same cycles in every copy.
  task automatic merge_reset_at(kdc_tb_sector chain, kdc_tb_sector scene, int offset,
                                output bit waiting);
    kdc_tb_sector lost;
    kdc_tb_sector next;
    waiting = 0;
    lost = copy(chain, $sformatf("%s, cut by rst_n %0d cycles after pt_last", chain.name, offset));
`ifdef KDC_MERGE_VIEW
    view_all_open = 0;
`endif
    send(lost);
    while (!finished && !(check_of(lost) != null && check_of(lost).input_done))
      @(posedge clk);
    do begin
      @(posedge clk);
      #(ps(clk_period_ps * 45 / 100));
    end while (!finished && lost.labels_out < lost.count && cycle - last_point_cycle < offset);
`ifdef KDC_MERGE_VIEW
    waiting = view_all_open && view_pending != 0;
`endif

    core_reset_fall(0);
    next = copy(scene, scene.name);
    send(next);
    wait_cycles(5);
    core_reset_release(unposted(0, 2, 0));
    wait_idle();
    expect_register(3, 1, "SECTORS after rst_n in mid-merge");
  endtask

  // Two points within reach in slots 1 and 2 of a 64-point sector, all
  // other points isolated. The search claims 16 other slots first and their
  // clusters hold every tag while lbl_ready is low. Each label then frees
  // one tag, so the first label lets the search claim slot 1 and the second
  // slot 2. The second label leaves `gap` cycles after the first, which moves
  // the second claim, and with it the second query's retire, against the hit
  // word of the first query one cycle a step. Up to some gap the two slots
  // get tags of their own and merge, and from there on the first query
  // marks slot 2 before the search reaches it. With the merge view the sweep
  // finds that gap by halving and then runs three gaps either side of it.
  // Without it a fixed list of gaps runs. Gap 0 keeps lbl_ready high.
  task automatic near_pair_sweep(kdc_tb_sector pair);
    int gaps [$];
    bit merged;
    int spacing;
`ifdef KDC_MERGE_VIEW
    int low;
    int high;
    int first_apart;
    int last_merge;
    foreach (view_offsets[number])
      view_offsets[number] = 0;
    near_pair(pair, 0, merged, spacing);
    low  = 1;
    high = NEAR_GAP_LONGEST;
    near_pair(pair, low, merged, spacing);
    if (!merged)
      error("bench: near pair, the two slots did not merge at gap 1");
    near_pair(pair, high, merged, spacing);
    if (merged)
      error($sformatf("bench: near pair, the two slots still merged at gap %0d", high));
    while (high - low > 1 && !finished) begin
      int middle;
      middle = (low + high) / 2;
      near_pair(pair, middle, merged, spacing);
      if (merged)
        low = middle;
      else
        high = middle;
    end
    first_apart = high;
    last_merge  = -1;
    for (int gap = first_apart - NEAR_CYCLES; gap <= first_apart + NEAR_CYCLES && !finished; gap++)
      if (gap >= 1) begin
        near_pair(pair, gap, merged, spacing);
        if (spacing != gap)
          error($sformatf("bench: near pair, the second label left %0d cycles after the first, not %0d",
                          spacing, gap));
        if (merged != (gap < first_apart))
          error($sformatf("near pair: the two slots %s at gap %0d, one tag took both from gap %0d",
                          merged ? "merged" : "did not merge", gap, first_apart));
      end
    begin
      string covered;
      covered = "";
      foreach (view_offsets[number])
        covered = {covered, $sformatf(" %0d:%0b", number - NEAR_CYCLES, view_offsets[number])};
      note($sformatf("near pair: one tag takes both slots from gap %0d; retires of an absorbed root at offsets%s",
                     first_apart, covered));
    end
    if (first_apart <= NEAR_CYCLES)
      error($sformatf("bench: near pair, one tag takes both slots from gap %0d, too early to sweep %0d gaps below",
                      first_apart, NEAR_CYCLES));
`else
    gaps = '{0, 1, 8, 16, 24, 32, 40, 44, 46, 47, 48, 50, 56, 64};
    foreach (gaps[number])
      near_pair(pair, gaps[number], merged, spacing);
`endif
  endtask

  // One near-pair sector, and with the merge view whether its two slots had
  // tags of their own that merged.
  task automatic near_pair(kdc_tb_sector pair, int gap, output bit merged, output int spacing);
    kdc_tb_sector sector;
    int           absorbs;
    longint       released;
    merged  = 0;
    spacing = 0;
    sector = copy(pair, $sformatf("near pair, gap %0d", gap));
    if (gap == 0) begin
      send(sector);
      wait_idle();
      return;
    end
    label_metered = 1;
    label_credit  = 0;
    send(sector);
    while (!finished && !(check_of(sector) != null && check_of(sector).input_done && lbl_valid === 1'b1))
      @(posedge clk);
    wait_cycles(HOLD_SETTLE);
`ifdef KDC_MERGE_VIEW
    view_open_cycles.delete();
    absorbs = view_absorbs;
`endif
    label_credit = 1;
    wait_labels(sector, 1);
    released = cycle;
    wait_cycles(gap - 1);
    label_credit = 1;
    wait_labels(sector, 2);
    spacing       = int'(cycle - released);
    label_metered = 0;
    wait_idle();
`ifdef KDC_MERGE_VIEW
    if (view_open_cycles.size() < 2)
      error($sformatf("bench: near pair, gap %0d: %0d claims after the first label", gap,
                      view_open_cycles.size()));
    merged = view_absorbs > absorbs;
    if (debug)
      note($sformatf("near pair, gap %0d: claims %0d cycles apart, %s", gap,
                     view_open_cycles[1] - view_open_cycles[0], merged ? "merged" : "one tag"));
`endif
  endtask

  // ---------------------------------------------------------------------------
  // test=stress
  // ---------------------------------------------------------------------------

  task automatic test_stress();
    kdc_tb_sector isolated;
    kdc_tb_sector fence;
    watchdog_cycles = 200000;
    isolated = load_case("stress_isolated");
    fence    = load_case("stress_fence");
    if (isolated == null)
      stop("stress case missing");
    if (fence == null)
      stop("stress case missing");

    // each sector alone, from its pt_last to its lbl_last
    send(isolated);
    wait_idle();
    $display("FIGURE isolated_cycles %0d", sector_latency());
    check_figure("isolated_cycles", sector_latency());
    send(fence);
    wait_idle();
    $display("FIGURE fence_cycles %0d", sector_latency());
    check_figure("fence_cycles", sector_latency());
    large_first();
  endtask

  // A 300-point object in the lowest slots completes early and is labelled
  // ahead of most small clusters. lbl_ready falls for 1,000 cycles inside its
  // labels while the small clusters complete and hold their tags.
  task automatic large_first();
    kdc_tb_sector sector;
    kdc_tb_check  check;
    int           sizes [int];
    int           object_group;
    int           labels_before;
    int           labels_inside;
    sector = load_case("v1_large_first");
    if (sector == null)
      stop("large-first case missing");
    foreach (sector.group[position])
      if (sizes.exists(sector.group[position]))
        sizes[sector.group[position]]++;
      else
        sizes[sector.group[position]] = 1;
    object_group = -1;
    foreach (sizes[group])
      if (group != 0 && sizes[group] == 300)
        object_group = group;
    if (object_group < 0)
      stop("bench: the large-first case has no 300-point cluster");

    send(sector);
    check = null;
    while (!finished) begin
      check = check_of(sector);
      if (check != null)
        if (check.group_labels.exists(object_group) && check.group_labels[object_group] >= 30)
          break;
      @(posedge clk);
    end
    labels_before = check.labels - check.group_labels[object_group];
    ready_forced_low = 1;
    wait_cycles(1000);
    ready_forced_low = 0;
    labels_inside = check.group_labels[object_group];
    wait_idle();
    note($sformatf("large first: %0d labels of other clusters before it, lbl_ready low after %0d of its labels, %0d labels after it",
                   labels_before, labels_inside, sector.count - labels_before - 300));
    if (labels_inside >= 300)
      error("bench: lbl_ready fell after the last label of the 300-point cluster");
    if (sector.count - labels_before - 300 < sector.count / 4)
      error("bench: the 300-point cluster was not labelled ahead of most small clusters");
  endtask

  function automatic int sector_latency();
    if (last_cycles.size() == 0)
      return 0;
    return int'(last_cycles[$] - last_point_cycle);
  endfunction

  // ---------------------------------------------------------------------------
  // test=registers
  // ---------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] value;

    // reset values and unused addresses
    for (int address = 0; address < 16; address++)
      read_register(address, value);
    expect_register(0, RADIUS_RESET, "RADIUS after reset");
    expect_register(1, MIN_RESET, "MIN_SIZE after reset");
    expect_register(6, IDENTIFIER, "ID");

    // writes to read-only and unused addresses
    for (int address = 2; address < 16; address++)
      write_register(address, 32'hFFFF_FFFF);
    for (int address = 0; address < 16; address++)
      read_register(address, value);

    // fields above bit 11 are dropped, the core gets the masked value
    write_register(0, 32'hFFFF_F07B);
    write_register(1, 32'hABCD_E005);
    expect_register(0, 32'h07B, "RADIUS written with upper bits set");
    expect_register(1, 32'h005, "MIN_SIZE written with upper bits set");
    send(make_ladder(random, "masked radius 123", 150, 123, 123, 5));
    send(make_ladder(random, "masked radius 123, spacing 124", 150, 124, 123, 5));
    wait_idle();

    // write then read of one register back to back
    void'(post(1, 0, 99));
    void'(post(0, 0, 0));
    void'(post(1, 1, 7));
    finish_access(post(0, 1, 0));

    // cfg_rst_n keeps the core's counters, rst_n keeps the configuration
    read_register(3, value);
    expect_period("PERIOD before cfg_rst_n");
    register_reset_assert();
    repeat (3)
      @(posedge cfg_clk);
    register_reset_release();
    expect_register(3, 2, "SECTORS across cfg_rst_n");
    expect_period("PERIOD across cfg_rst_n");
    expect_register(0, RADIUS_RESET, "RADIUS after cfg_rst_n");
    write_register(0, 90);
    core_reset(6, 0);
    expect_register(0, 90, "RADIUS across rst_n");
    expect_register(7, 0, "PERIOD after rst_n");
    send(make_ladder(random, "radius 90 after rst_n", 120, 85, 90, MIN_RESET));
    wait_idle();
    expect_period("PERIOD of the first sector after rst_n");
    write_handshake_resets();
    writes_while_streaming();
    status_reads_after_window();
    expect_register(4, status_count(4), "CLUSTERS");
  endtask

  // rst_n alone at points of a write's handshake, released a few cycles later,
  // and a second write of the same register right behind the first. Chains
  // at the spacing join at r and break at r - 1, and have 1 to 9 points.
  task automatic write_handshake_resets();
    kdc_tb_access first;
    kdc_tb_access second;
    longint       started;
    int           latency;
    int           spacing;
    first = post(1, 1, 2);
    wait_active(first);
    started = cycle;
    finish_access(first);
    latency = int'(cycle - started);
    for (int turn = 0; turn < 10; turn++) begin
      int address;
      int old_value;
      int new_value;
      spacing   = 60 + 4 * turn;
      address   = turn % 3 == 2 ? 1 : 0;
      if (address == 0) begin
        old_value = turn % 2 == 0 ? spacing : spacing - 1;
        new_value = turn % 2 == 0 ? spacing - 1 : spacing;
        if (min_register != 2)
          write_register(1, 2);
      end
      else begin
        old_value = turn % 2 == 0 ? 2 : 5;
        new_value = turn % 2 == 0 ? 5 : 2;
        if (radius_register != spacing)
          write_register(0, spacing);
      end
      first  = post(1, address, old_value);
      second = post(1, address, new_value);
      wait_active(first);
      wait_cycles(latency * turn / 10);
      if (first.done)
        note("bench: write acknowledged before rst_n");
      core_reset(2 + turn % 4, 0);
      finish_access(first);
      finish_access(second);
      send(make_ladder(random, $sformatf("second write %0d", turn), 60, spacing,
                       address == 0 ? new_value : spacing, address == 1 ? new_value : 2));
      wait_idle();
    end
  endtask

  // Four writes in a row while the previous sector's points stream, the first
  // two with values that no sector uses.
  task automatic writes_while_streaming();
    kdc_tb_sector sectors [$];
    gap_percent = 40;
    gap_longest = 4;
    for (int number = 0; number < 6; number++) begin
      int spacing;
      int radius;
      int min_size;
      spacing  = 50 + 7 * number;
      radius   = number % 2 == 0 ? spacing : spacing - 1;
      min_size = 2 + number % 3;
      sectors.push_back(make_ladder(random, $sformatf("snapshot %0d", number), 100, spacing, radius,
                                    min_size));
    end
    foreach (sectors[number]) begin
      kdc_tb_access last;
      while (!all_started() && !finished)
        @(posedge clk);
      void'(post(1, 0, 32'(sectors[number].radius + 1)));
      void'(post(1, 1, 32'(sectors[number].min_size + 1)));
      void'(post(1, 0, 32'(sectors[number].radius)));
      last = post(1, 1, 32'(sectors[number].min_size));
      finish_access(last);
      send(sectors[number]);
    end
    wait_idle();
    gap_percent = 0;
  endtask

  // A read of SECTORS, CLUSTERS or PERIOD starts from an idle port while the
  // last label of a sector is held back. The label is let go at the first clk
  // edge after the read's sampling window, or 1, 3 or 7 edges later, and the
  // read must still return the value from before the transfer. A read started
  // after the transfer must return the new value.
  task automatic status_reads_after_window();
    kdc_tb_sector sectors [$];
    int           offsets   [4] = '{1, 2, 4, 8};
    int           addresses [3] = '{3, 4, 7};
    int           judged    [3] = '{0, 0, 0};
    int           unjudged;
    int           previous;
    wait_idle();
    unjudged = 0;
    previous = status_count(4);

    // each sector's cluster count differs from the one before
    for (int number = 0; number < $size(addresses) * $size(offsets); number++) begin
      kdc_tb_sector sector;
      for (int attempt = 0; attempt < 20; attempt++) begin
        sector = make_ladder(random, $sformatf("status read %0d", number), random.between(24, 48),
                             50, 50, 2);
        if (sector.clusters != previous)
          break;
      end
      previous = sector.clusters;
      sectors.push_back(sector);
    end

    last_label_hold = 1;
    foreach (sectors[number])
      send(sectors[number]);
    foreach (sectors[number])
      status_read_at_transfer(sectors[number], addresses[number % $size(addresses)],
                              offsets[number / $size(addresses)], judged, unjudged);
    last_label_hold = 0;
    wait_idle();

    note($sformatf("reads against a later lbl_last: %0d of SECTORS, %0d of CLUSTERS, %0d of PERIOD judged, %0d not",
                   judged[0], judged[1], judged[2], unjudged));
    if (judged[0] == 0)
      error("no SECTORS read could be judged against a later lbl_last transfer");
    if (judged[1] == 0)
      error("no CLUSTERS read could be judged against a later lbl_last transfer");
    if (judged[2] == 0)
      error("no PERIOD read could be judged against a later lbl_last transfer");
  endtask

  // the bench's own SECTORS, CLUSTERS or PERIOD
  function automatic logic [31:0] status_count(int address);
    if (address == 3)
      return 32'(sectors_done);
    if (address == 7)
      return 32'(period_now());
    return cluster_history.size() > 0 ? 32'(cluster_history[$]) : 0;
  endfunction

  task automatic status_read_at_transfer(kdc_tb_sector sector, int address, int offset,
                                         ref int judged [3], ref int unjudged);
    kdc_tb_access held_read;
    kdc_tb_access later_read;
    longint       posted;
    longint       cfg_period;
    longint       clk_edge;
    longint       clk_period;
    longint       window_end;
    longint       transfer;
    int           sectors_before;
    logic [31:0]  old_value;
    logic [31:0]  new_value;
    string        name;
    string        where;
    case (address)
      3:       name = "SECTORS";
      4:       name = "CLUSTERS";
      default: name = "PERIOD";
    endcase
    where = $sformatf("%s read at lbl_last of sector %0d, transfer at clk edge %0d after the window",
                      name, sector.serial, offset);

    // last label offered and held back
    while (!finished && !(label_held && held_last))
      @(posedge clk);
    if (label_queue.size() == 0 || label_queue[0].sector != sector)
      stop($sformatf("bench: %s, another sector's last label is held", where));

    // read from an idle port
    do
      @(posedge cfg_clk);
    while (!finished && (active != null || access_queue.size() > 0 || cfg_req));
    posted         = time_ps();
    sectors_before = sectors_done;
    old_value      = status_count(address);
    held_read      = post(0, address, 0);
    @(posedge cfg_clk);
    if (held_read.start_ps < 0)
      stop($sformatf("bench: %s did not start", where));

    // window from the periods as they run
    cfg_period = held_read.start_ps - posted;
    @(posedge clk);
    clk_edge = time_ps();
    @(posedge clk);
    clk_period = time_ps() - clk_edge;
    window_end = held_read.start_ps + cfg_period + 4 * clk_period;

    // label let go at the chosen edge after the window
    while (!finished && time_ps() + clk_period <= window_end)
      @(posedge clk);
    repeat (offset - 1)
      @(posedge clk);
    last_label_hold = 0;
    @(posedge clk);
    transfer        = time_ps();
    last_label_hold = 1;
    if (sectors_done != sectors_before + 1)
      stop($sformatf("bench: %s, lbl_last not transferred at the chosen edge", where));
    new_value = status_count(address);
    finish_access(held_read);
    note({$sformatf("%s: start %0.3f ns, window end %0.3f ns, transfer %0.3f ns, ", where,
                    real'(held_read.start_ps) / 1000.0, real'(window_end) / 1000.0,
                    real'(transfer) / 1000.0),
          $sformatf("cfg_ack %0.3f ns, read %0d (%0d before, %0d after)",
                    real'(held_read.ack_ps) / 1000.0, held_read.rdata, old_value, new_value)});

    // judged only with cfg_ack after the transfer and a change to see
    if (held_read.ack_ps <= transfer) begin
      unjudged++;
      note($sformatf("%s could not judge, cfg_ack came before the transfer", where));
    end
    else if (old_value == new_value) begin
      unjudged++;
      note($sformatf("%s could not judge, the transfer leaves the value at %0d", where, old_value));
    end
    else begin
      judged[address == 7 ? 2 : address - 3]++;
      if (held_read.rdata !== old_value)
        error($sformatf("%s returned %0d, expected %0d from before the transfer (%0d after it)",
                        where, held_read.rdata, old_value, new_value));
    end

    // the converse, a read started after the transfer
    while (!finished && (active != null || access_queue.size() > 0))
      @(posedge cfg_clk);
    later_read = post(0, address, 0);
    finish_access(later_read);
    if (later_read.rdata !== new_value)
      error($sformatf("%s: a read started after the transfer returned %0d, expected %0d", where,
                      later_read.rdata, new_value));
  endtask

  task automatic run_test();
    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "stalls":      test_stalls();
      "resets":      test_resets();
      "chain":       test_chain();
      "limits":      test_limits();
      "stress":      test_stress();
      "small":       test_small();
      "registers":   test_registers();
      "shapes":      test_shapes();
      "shapes_open": test_shapes_open();
      "sizes": begin
        test_sizes();
        test_build_share();
      end
      "leaves": begin
        test_leaves();
        test_lookahead();
      end
      default:       stop($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin : main
    real period_ns;
    errors           = 0;
    finished         = 0;
    cycle            = 0;
    cfg_cycle        = 0;
    progress_cycle   = 0;
    serial           = 0;
    reset_applied    = 0;
    clocks_set       = 0;
    sending          = null;
    filling          = null;
    active           = null;
    send_position    = 0;
    point_offered    = 0;
    point_gap        = 0;
    gap_percent      = 0;
    gap_longest      = 1;
    ready_percent    = 100;
    ready_burst      = 0;
    ready_hold       = 0;
    ready_forced_low = 0;
    last_label_hold  = 0;
    label_metered    = 0;
    label_credit     = 0;
    captured         = 0;
    cfg_captured     = 0;
    label_held       = 0;
    held_data        = '0;
    held_last        = 0;
    sectors_done     = 0;
    overflow_cycle   = -1;
    core_resets      = 0;
    core_releases    = 0;
    core_reset_time  = 0;
    core_ready_seen  = 0;
    last_point_since_reset = 0;
    label_since_reset      = 0;
    sectors_completed      = 0;
    points_accepted        = 0;
    labels_taken           = 0;
    last_point_cycle       = 0;
    period_start_edge      = -1;
    period_exact           = 0;
    period_either          = 0;
    radius_register  = RADIUS_RESET;
    min_register     = MIN_RESET;
    config_writes    = 0;
    config_settled   = 1;
    register_resets  = 0;
    accesses_done    = 0;
    acks_seen        = 0;
    back_to_back     = 0;
    acknowledged     = 0;
    traffic_on       = 0;
    core_reset_since_capture     = 0;
    register_reset_since_capture = 0;
    // The cycle limit only guards against a livelock. Throughput is judged
    // by the figures, and a stall by the watchdog.
    watchdog_cycles  = 100000;
    cycle_limit      = 1500000;

    // inputs at rest
    pt_valid  = 0;
    pt_last   = 0;
    pt_data   = '0;
    lbl_ready = 1;
    cfg_req   = 0;
    cfg_write = 0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    test_mode = 0;
    scan_en   = 0;
    scan_in   = '0;
    rst_n     = 1;
    cfg_rst_n = 1;

    // run options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    debug = $test$plusargs("debug");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    clk_period_ps = int'(period_ns * 1000.0);
    clk_high_ps   = clk_period_ps / 2;
    cfg_phase_ps  = 1733 + 389 * (seed % 7);
    random        = new(64'(seed));
    noise         = new(64'(seed) + 64'd7777);
    $display("START test=%s seed=%0d clk %0d ps cfg_clk %0d ps phase %0d ps", test_name, seed,
             clk_period_ps, CFG_PERIOD_PS, cfg_phase_ps);
    clocks_set = 1;

    power_on();
    run_test();
    final_checks();
    stop("");
  end

endmodule
