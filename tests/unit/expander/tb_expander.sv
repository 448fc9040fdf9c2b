// -----------------------------------------------------------------------------
// tb_expander.sv  expander unit bench against brute-force components
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_expander #(
  parameter int LANES = 4,
  parameter int TAGS  = 16
);

  localparam int SLOTS      = 2048;
  localparam int MAX_CASES  = 64;
  localparam int WATCHDOG   = 400000;

  // ---------------------------------------------------------------------------
  // Clock, reset and device
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always #0.5 clk = ~clk;

  logic                 start;
  logic                 expand_set;
  logic [11:0]          num_points;
  logic [3:0]           depth;
  logic [11:0]          radius;
  logic [11:0]          min_size;
  logic [3:0]           point_bank_ce;
  logic [3:0][7:0]      point_bank_addr;
  logic [3:0][127:0]    point_bank_rdata;
  logic [3:0]           node_rd_ce;
  logic [3:0][7:0]      node_rd_addr;
  logic [3:0][31:0]     node_rd_data;
  logic                 clear_start;
  logic                 clear_set;
  logic [11:0]          clear_num_points;
  logic [3:0]           clear_depth;
  logic                 clear_done;
  logic                 lbl_valid;
  logic                 lbl_ready;
  logic [31:0]          lbl_data;
  logic                 lbl_last;
  logic                 sector_done;
  logic [11:0]          sector_clusters;
  logic                 expand_done;
  logic                 busy;

  kdc_expander #(.LANES(LANES), .TAGS(TAGS)) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .start            (start),
    .expand_set       (expand_set),
    .num_points       (num_points),
    .depth            (depth),
    .radius           (radius),
    .min_size         (min_size),
    .point_bank_ce    (point_bank_ce),
    .point_bank_addr  (point_bank_addr),
    .point_bank_rdata (point_bank_rdata),
    .node_rd_ce       (node_rd_ce),
    .node_rd_addr     (node_rd_addr),
    .node_rd_data     (node_rd_data),
    .clear_start      (clear_start),
    .clear_set        (clear_set),
    .clear_num_points (clear_num_points),
    .clear_depth      (clear_depth),
    .clear_done       (clear_done),
    .lbl_valid        (lbl_valid),
    .lbl_ready        (lbl_ready),
    .lbl_data         (lbl_data),
    .lbl_last         (lbl_last),
    .sector_done      (sector_done),
    .sector_clusters  (sector_clusters),
    .expand_done      (expand_done),
    .busy             (busy)
  );

  // ---------------------------------------------------------------------------
  // Bank models
  // ---------------------------------------------------------------------------

  // The expander sees only the four banks of its expand set; node words of
  // both sets share the node banks, with the set in the address MSB.
  logic [127:0] point_memory [4][256];
  logic [31:0]  node_memory  [4][256];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (point_bank_ce[b])
        point_bank_rdata[b] <= point_memory[b][point_bank_addr[b]];
      if (node_rd_ce[b])
        node_rd_data[b] <= node_memory[b][node_rd_addr[b]];
    end
  end

  // ---------------------------------------------------------------------------
  // Sector under test
  // ---------------------------------------------------------------------------

  int          count;
  int          tree_depth;
  int          case_radius;
  int          case_min_size;
  int          px [SLOTS];
  int          py [SLOTS];
  int          pz [SLOTS];
  int          pindex [SLOTS];
  int          expected_group [SLOTS];
  bit          have_expected;
  int          slot_point [SLOTS];
  int          split [512];
  int          leaf_size [512];
  int          component [SLOTS];
  int          component_size [SLOTS];
  int          accepted_components;
  logic [63:0] case_words [0:4200];
  logic [63:0] peek_words [0:4200];
  int          errors = 0;
  int          hold_from = 0;
  int          case_errors;
  int          seed_state = 1;

  function automatic int next_random();
    seed_state = seed_state * 1103515245 + 12345;
    return (seed_state >>> 8) & 32'h7FFFFF;
  endfunction

  function automatic int random_range(int low, int high);
    return low + next_random() % (high - low + 1);
  endfunction

  function automatic int depth_of(int n);
    int d = 0;
    while (n > (4 << d))
      d++;
    return d;
  endfunction

  function automatic int coordinate(int position, int axis);
    if (axis == 0)
      return px[position];
    if (axis == 1)
      return py[position];
    return pz[position];
  endfunction

  function automatic bit is_near(int a, int b, int r);
    longint dx = longint'(px[a] - px[b]);
    longint dy = longint'(py[a] - py[b]);
    longint dz = longint'(pz[a] - pz[b]);
    if (dx > r || -dx > r || dy > r || -dy > r || dz > r || -dz > r)
      return 0;
    return dx * dx + dy * dy + dz * dz <= longint'(r) * longint'(r);
  endfunction

  // tree build as the builder leaves it: median split with ties by position
  task automatic build_tree();
    int order [SLOTS];
    int ranked [SLOTS];
    int left [SLOTS];
    int right [SLOTS];
    bit is_left [SLOTS];
    tree_depth = depth_of(count);
    for (int i = 0; i < count; i++)
      order[i] = i;
    for (int d = 0; d < tree_depth; d++) begin
      int axis = d % 3;
      for (int k = 0; k < (1 << d); k++) begin
        int low = (k * count) >> d;
        int high = ((k + 1) * count) >> d;
        int middle = ((2 * k + 1) * count) >> (d + 1);
        int length = high - low;
        int left_count = 0;
        int right_count = 0;
        int largest = -100000;
        for (int i = 0; i < length; i++)
          ranked[i] = i;
        for (int i = 1; i < length; i++) begin
          int key = ranked[i];
          int j = i - 1;
          while (j >= 0 && coordinate(order[low + ranked[j]], axis) > coordinate(order[low + key], axis)) begin
            ranked[j + 1] = ranked[j];
            j--;
          end
          ranked[j + 1] = key;
        end
        for (int i = 0; i < length; i++)
          is_left[i] = 0;
        for (int i = 0; i < middle - low; i++)
          is_left[ranked[i]] = 1;
        for (int i = 0; i < length; i++) begin
          if (is_left[i]) begin
            left[left_count] = order[low + i];
            left_count++;
            if (coordinate(order[low + i], axis) > largest)
              largest = coordinate(order[low + i], axis);
          end else begin
            right[right_count] = order[low + i];
            right_count++;
          end
        end
        for (int i = 0; i < left_count; i++)
          order[low + i] = left[i];
        for (int i = 0; i < right_count; i++)
          order[low + left_count + i] = right[i];
        split[(1 << d) + k] = largest;
      end
    end
    for (int s = 0; s < SLOTS; s++)
      slot_point[s] = -1;
    for (int k = 0; k < (1 << tree_depth); k++) begin
      int low = (k * count) >> tree_depth;
      int high = ((k + 1) * count) >> tree_depth;
      leaf_size[k] = high - low;
      if (leaf_size[k] < 1 || leaf_size[k] > 4)
        $fatal(1, "bench: leaf %0d of size %0d", k, leaf_size[k]);
      for (int j = 0; j < leaf_size[k]; j++)
        slot_point[4 * k + j] = order[low + j];
    end
  endtask

  // point set and tree into the bank models; invalid slots carry junk
  task automatic load_banks(int set);
    for (int s = 0; s < SLOTS; s++) begin
      logic [63:0] value;
      int word = s >> 1;
      if (slot_point[s] >= 0) begin
        int p = slot_point[s];
        value = {16'(pindex[p]), 16'(pz[p]), 16'(py[p]), 16'(px[p])};
      end else begin
        value = {32'(next_random()), 32'(next_random())};
      end
      point_memory[word & 3][word >> 2][(s & 1) * 64 +: 64] = value;
    end
    for (int h = 1; h < (1 << tree_depth); h++) begin
      logic [31:0] node;
      node = {16'd0, 16'(split[h])};
      if (h >= (1 << (tree_depth - 1))) begin
        int leaf = 2 * h - (1 << tree_depth);
        node[17:16] = 2'(leaf_size[leaf] - 1);
        node[19:18] = 2'(leaf_size[leaf + 1] - 1);
      end
      node_memory[h & 3][{1'(set), 7'(h >> 2)}] = node;
    end
  endtask

  // connected components by brute force
  task automatic components();
    int queue [SLOTS];
    for (int i = 0; i < count; i++)
      component[i] = -1;
    accepted_components = 0;
    for (int i = 0; i < count; i++) begin
      int head = 0;
      int tail = 1;
      if (component[i] >= 0)
        continue;
      component[i] = i;
      queue[0] = i;
      while (head < tail) begin
        int a = queue[head];
        head++;
        for (int b = 0; b < count; b++) begin
          if (component[b] < 0 && is_near(a, b, case_radius)) begin
            component[b] = i;
            queue[tail] = b;
            tail++;
          end
        end
      end
      component_size[i] = tail;
      if (case_min_size <= 1 || tail >= case_min_size)
        accepted_components++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  typedef struct {
    string name;
    string file;
    int    kind;
    int    count;
    int    radius;
    int    min_size;
    int    pressure;
  } case_t;

  localparam int KIND_FILE     = 0;
  localparam int KIND_RANDOM   = 1;
  localparam int KIND_CHAIN    = 2;
  localparam int KIND_SIZES    = 3;
  localparam int KIND_ISOLATED = 4;
  localparam int KIND_FIVE     = 5;
  localparam int KIND_HOT      = 6;
  localparam int KIND_NEAR     = 7;
  localparam int KIND_CLIQUE   = 8;
  localparam int KIND_CHAINS   = 9;

  case_t cases [MAX_CASES];
  int    case_count = 0;
  int    run_list [MAX_CASES];
  int    run_count;

  task automatic add_case(string name, int kind, string file, int n, int r, int m, int pressure);
    cases[case_count].name     = name;
    cases[case_count].kind     = kind;
    cases[case_count].file     = file;
    cases[case_count].count    = n;
    cases[case_count].radius   = r;
    cases[case_count].min_size = m;
    cases[case_count].pressure = pressure;
    case_count++;
  endtask

  task automatic read_file_case(string file);
    logic [63:0] header;
    int total;
    for (int i = 0; i <= 4200; i++)
      case_words[i] = 'x;
    $readmemh(file, case_words);
    header = case_words[0];
    total = int'(header[63:48]);
    count = total > SLOTS ? SLOTS : total;
    case_radius = int'(header[47:32]);
    case_min_size = int'(header[31:16]);
    for (int i = 0; i < count; i++) begin
      logic [63:0] point = case_words[1 + i];
      logic [63:0] group = case_words[1 + total + i];
      px[i] = int'($signed(point[15:0]));
      py[i] = int'($signed(point[31:16]));
      pz[i] = int'($signed(point[47:32]));
      pindex[i] = int'(point[63:48]);
      expected_group[i] = int'(group[31:16]);
    end
    have_expected = 1;
  endtask

  // distinct indices in a scrambled order
  task automatic scramble_indices();
    for (int i = 0; i < count; i++)
      pindex[i] = (i * 40503 + 7) & 16'hFFFF;
  endtask

  task automatic make_case(int number);
    case_t c = cases[number];
    have_expected = 0;
    case (c.kind)
      KIND_FILE: begin
        read_file_case(c.file);
      end
      KIND_RANDOM: begin
        int clusters = c.count / 20 + 1;
        count = c.count;
        case_radius = c.radius;
        case_min_size = c.min_size;
        for (int i = 0; i < count; i++) begin
          int centre = next_random() % clusters;
          px[i] = (centre * 977) % 6000 - 3000 + random_range(-60, 60);
          py[i] = (centre * 541) % 6000 - 3000 + random_range(-60, 60);
          pz[i] = (centre * 313) % 800 + random_range(-30, 30);
        end
        scramble_indices();
      end
      KIND_CHAIN: begin
        // chain a-b-c with the far pair only linked through b
        count = 3;
        case_radius = 100;
        case_min_size = 3;
        px[0] = 0;
        py[0] = 0;
        pz[0] = 0;
        px[1] = 100;
        py[1] = 0;
        pz[1] = 0;
        px[2] = 200;
        py[2] = 0;
        pz[2] = 0;
        scramble_indices();
      end
      KIND_SIZES: begin
        count = 10;
        case_radius = 50;
        case_min_size = 3;
        for (int i = 0; i < 5; i++) begin
          px[i] = i * 40;
          py[i] = 0;
          pz[i] = 0;
        end
        px[5] = 5000;
        py[5] = 5000;
        pz[5] = 0;
        for (int i = 6; i < 10; i++) begin
          px[i] = -5000;
          py[i] = (i - 6) * 45;
          pz[i] = 100;
        end
        scramble_indices();
      end
      KIND_ISOLATED: begin
        count = c.count;
        case_radius = c.radius;
        case_min_size = c.min_size;
        for (int i = 0; i < count; i++) begin
          px[i] = (i % 45) * 300 - 6000;
          py[i] = ((i / 45) % 45) * 300 - 6000;
          pz[i] = (i / 2025) * 300;
        end
        scramble_indices();
      end
      KIND_FIVE: begin
        // a sector whose point 0 has neighbours spread over many bitmap words
        count = c.count;
        case_radius = c.radius;
        case_min_size = c.min_size;
        for (int i = 0; i < count; i++) begin
          px[i] = (i % 64) * 500 - 16000 + (i / 64) * 7;
          py[i] = ((i / 64) % 32) * 500 - 8000;
          pz[i] = (i % 7) * 3;
        end
        for (int i = 0; i < 6; i++) begin
          px[i * 300] = (i % 2) * 20;
          py[i * 300] = (i / 2) * 20;
          pz[i * 300] = 9000;
        end
        scramble_indices();
      end
      KIND_HOT: begin
        // many points on one spot: every query hits the same slots
        count = c.count;
        case_radius = c.radius;
        case_min_size = c.min_size;
        for (int i = 0; i < count; i++) begin
          px[i] = (i % 3 == 0) ? 0 : random_range(-40, 40);
          py[i] = (i % 3 == 0) ? 0 : random_range(-40, 40);
          pz[i] = 0;
        end
        scramble_indices();
      end
      KIND_NEAR: begin
        // two points within r, claimed with two tags; c.count far points
        // before them in slot order shift the claim and query timing
        count = c.count + 2;
        case_radius = c.radius;
        case_min_size = c.min_size;
        for (int i = 0; i < c.count; i++) begin
          px[i] = -20000 + i * 1000;
          py[i] = -20000;
          pz[i] = 0;
        end
        px[c.count] = 5000;
        py[c.count] = 5000;
        pz[c.count] = 0;
        px[c.count + 1] = 5000 + c.radius / 2;
        py[c.count + 1] = 5000 + c.radius / 3;
        pz[c.count + 1] = 1;
        scramble_indices();
      end
      KIND_CLIQUE: begin
        // groups of points all within r of each other, claimed faster than
        // their queries return, so hit words meet several tags of one root
        count = c.count;
        case_radius = c.radius;
        case_min_size = c.min_size;
        for (int i = 0; i < count; i++) begin
          int group = i / 12;
          px[i] = (group % 8) * 4000 - 16000 + random_range(-c.radius / 4, c.radius / 4);
          py[i] = (group / 8) * 4000 - 16000 + random_range(-c.radius / 4, c.radius / 4);
          pz[i] = random_range(-c.radius / 4, c.radius / 4);
        end
        scramble_indices();
      end
      KIND_CHAINS: begin
        // many long chains, each a slow breadth-first walk, so that every
        // tag is open at once
        count = c.count;
        case_radius = c.radius;
        case_min_size = c.min_size;
        for (int i = 0; i < count; i++) begin
          int chain = i % 64;
          int link = i / 64;
          px[i] = (chain % 8) * 5000 - 20000 + link * (c.radius * 9 / 10);
          py[i] = (chain / 8) * 5000 - 15000;
          pz[i] = 0;
        end
        scramble_indices();
      end
      default: $fatal(1, "bench: unknown case kind");
    endcase
    build_tree();
    components();
  endtask

  // ---------------------------------------------------------------------------
  // Label checker
  // ---------------------------------------------------------------------------

  int label_count;
  int label_cycles;
  int id_component [SLOTS + 1];
  int id_closed [SLOTS + 1];
  int highest_id;
  int previous_id;
  int position_of [65536];
  bit labelled [SLOTS];

  task automatic check_prepare();
    label_count = 0;
    highest_id = 0;
    previous_id = -1;
    for (int i = 0; i <= SLOTS; i++) begin
      id_component[i] = -1;
      id_closed[i] = 0;
    end
    for (int i = 0; i < 65536; i++)
      position_of[i] = -1;
    for (int i = 0; i < count; i++) begin
      position_of[pindex[i]] = i;
      labelled[i] = 0;
    end
  endtask

  task automatic fail(string text);
    if (case_errors < 10)
      $display("  error: %s", text);
    case_errors++;
  endtask

  task automatic check_label(logic [31:0] data, logic last);
    int id = int'(data[31:16]);
    int index = int'(data[15:0]);
    int position = position_of[index];
    label_count++;
    if (position < 0) begin
      fail($sformatf("label with unknown index %0d", index));
      return;
    end
    if (labelled[position])
      fail($sformatf("point %0d labelled twice", position));
    labelled[position] = 1;
    if (last != (label_count == count))
      fail($sformatf("lbl_last %0d on label %0d of %0d", last, label_count, count));

    if (id != previous_id && previous_id > 0)
      id_closed[previous_id] = 1;
    previous_id = id;

    if (case_min_size > 1 && component_size[component[position]] < case_min_size) begin
      if (id != 0)
        fail($sformatf("point %0d of a cluster of %0d got ID %0d", position, component_size[component[position]], id));
    end else if (id == 0) begin
      fail($sformatf("point %0d of an accepted cluster of %0d got ID 0", position, component_size[component[position]]));
    end else begin
      if (id > highest_id) begin
        if (id != highest_id + 1)
          fail($sformatf("ID %0d after highest %0d", id, highest_id));
        highest_id = id;
        id_component[id] = component[position];
      end else if (id_closed[id]) begin
        fail($sformatf("labels of ID %0d do not leave together", id));
      end
      if (id_component[id] != component[position])
        fail($sformatf("point %0d with ID %0d is not in that cluster", position, id));
    end

    if (have_expected && expected_group[position] != 0 && id == 0)
      fail($sformatf("point %0d expected in group %0d", position, expected_group[position]));
  endtask

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  int     stat_cycles;
  int     stat_lanes_full;
  int     stat_issues;
  int     stat_bank_busy;
  int     stat_claims;
  int     stat_failed_claims;
  int     stat_pairs;
  int     stat_pairs_skipped;
  int     stat_joint_roots;
  int     stat_open_peak;
  int     stat_events;
  int     stat_label_busy;
  int     stat_open_commit;
  int     stat_no_free;
  longint stat_held;
  int     stat_search_done;
  int     issue_time [SLOTS];
  longint stat_latency;
  int     stat_latency_count;
  bit     pushed [SLOTS];

  bit trace;
  bit stats;

  initial begin
    trace = $test$plusargs("trace");
    stats = $test$plusargs("stats");
  end

  always @(posedge clk) begin
    if (trace) begin
      if (dut.event_valid && dut.event_ready)
        $display("%0d event root %0d tags %h members %0d log %0d to %0d", cycle, dut.event_root, dut.event_tags,
                 dut.event_members, dut.event_log_first, dut.event_log_last);
      if (dut.u_frontier.push_stage)
        $display("%0d push slot %0d tag %0d", cycle, dut.u_frontier.push_stage_slot, dut.u_frontier.push_stage_tag);
      if (|(dut.issue_valid & dut.issue_ready))
        $display("%0d issue slot %0d tag %0d", cycle, dut.issue_slot, dut.issue_tag);
      if (dut.op_valid && dut.op_ready)
        $display("%0d op word %0d mask %h write %0d claim %0d owner %0d", cycle, dut.op_word, dut.op_mask, dut.op_write,
                 dut.op_claim, dut.op_owner);
      if (dut.u_merge.commit_valid)
        $display("%0d pair %0d %0d roots %0d %0d", cycle, dut.u_merge.commit_query, dut.u_merge.commit_owner,
                 dut.u_merge.commit_root_query, dut.u_merge.commit_root_owner);
      if (lbl_valid && lbl_ready)
        $display("%0d label %h last %0d", cycle, lbl_data, lbl_last);
    end
  end

  // ---------------------------------------------------------------------------
  // Merge table checks
  // ---------------------------------------------------------------------------

  // Every open or held tag's root is itself a root in the same state, and
  // a tag that is freed is named by no pair in the merge queue or the commit
  // stage.
  int root_seen;
  int items [TAGS];
  int items_next;
  int event_sum;
  int event_first;
  int event_last;
  logic [TAGS-1:0] event_mask;

  always @(posedge clk) begin
    if (!rst) begin
      for (int t = 0; t < TAGS; t++) begin
        root_seen = int'(dut.u_merge.tag_root[t]);
        if (dut.u_merge.tag_state[t] != kdc_pkg::TAG_FREE) begin
          if (dut.u_merge.tag_state[root_seen] != dut.u_merge.tag_state[t] || int'(dut.u_merge.tag_root[root_seen]) != root_seen)
            fail($sformatf("cycle %0d: tag %0d has root %0d, which is not a root", cycle, t, root_seen));
        end
        if ((dut.release_valid && dut.release_tags[t])
            || (dut.resolve_valid && dut.resolve_fail && int'(dut.resolve_tag) == t)) begin
          if (dut.u_merge.merge_named[t])
            fail($sformatf("cycle %0d: tag %0d freed while a merge pair names it", cycle, t));
        end
      end
      // items in flight of each tag, counted from the count events
      for (int t = 0; t < TAGS; t++) begin
        if (dut.u_merge.tag_state[t] != kdc_pkg::TAG_FREE && items[t] != int'(dut.u_merge.tag_outstanding[t]))
          fail($sformatf("cycle %0d: tag %0d counts %0d items, %0d in flight", cycle, t,
                         dut.u_merge.tag_outstanding[t], items[t]));
        items_next = items[t];
        if (dut.open_valid && int'(dut.open_tag) == t)
          items_next = 1;
        else begin
          items_next += (dut.push_valid && int'(dut.push_tag) == t);
          items_next += (dut.word_valid && int'(dut.word_tag) == t);
          items_next -= (dut.resolve_valid && int'(dut.resolve_tag) == t);
        end
        if ((dut.resolve_valid && dut.resolve_fail && int'(dut.resolve_tag) == t) || (dut.release_valid && dut.release_tags[t]))
          items_next = 0;
        if (items_next < 0)
          fail($sformatf("cycle %0d: tag %0d would hold a negative count", cycle, t));
        items[t] = items_next;
      end

      // a pair set enters the merge queue only with open tags
      if (dut.pairs_valid && dut.pairs_ready) begin
        for (int t = 0; t < TAGS; t++)
          if ((dut.pairs_owners[t] || int'(dut.pairs_query) == t) && dut.u_merge.tag_state[t] != kdc_pkg::TAG_OPEN)
            fail($sformatf("cycle %0d: pair names tag %0d, which is not open", cycle, t));
      end

      if (dut.event_valid) begin
        event_sum   = 0;
        event_first = 2047;
        event_last  = 0;
        event_mask  = '0;
        for (int t = 0; t < TAGS; t++) begin
          if (dut.u_merge.tag_state[t] == kdc_pkg::TAG_HELD && dut.u_merge.tag_root[t] == dut.event_root) begin
            event_mask[t] = 1'b1;
            event_sum += int'(dut.u_merge.tag_members[t]);
            if (int'(dut.u_merge.tag_log_first[t]) < event_first)
              event_first = int'(dut.u_merge.tag_log_first[t]);
            if (int'(dut.u_merge.tag_log_last[t]) > event_last)
              event_last = int'(dut.u_merge.tag_log_last[t]);
          end
          if (dut.u_merge.record_valid[t] && dut.u_merge.record_root[t] == dut.event_root) begin
            event_sum += int'(dut.u_merge.record_members[t]);
            if (int'(dut.u_merge.record_first[t]) < event_first)
              event_first = int'(dut.u_merge.record_first[t]);
            if (int'(dut.u_merge.record_last[t]) > event_last)
              event_last = int'(dut.u_merge.record_last[t]);
          end
        end
        if (event_mask != dut.event_tags || event_sum != int'(dut.event_members)
            || event_first != int'(dut.event_log_first) || event_last != int'(dut.event_log_last))
          fail($sformatf("cycle %0d: event of root %0d does not match its held tags and kept records", cycle, dut.event_root));
      end
      if (dut.u_frontier.push_stage) begin
        if (pushed[dut.u_frontier.push_stage_slot])
          fail($sformatf("cycle %0d: slot %0d pushed twice", cycle, dut.u_frontier.push_stage_slot));
        pushed[dut.u_frontier.push_stage_slot] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------

  bit statistics_clear = 1'b0;
  int open_now;
  int held_now;
  int others;

  always @(posedge clk) begin
    if (statistics_clear) begin
      stat_cycles <= 0;
      stat_lanes_full <= 0;
      stat_issues <= 0;
      stat_bank_busy <= 0;
      stat_claims <= 0;
      stat_failed_claims <= 0;
      stat_pairs <= 0;
      stat_pairs_skipped <= 0;
      stat_joint_roots <= 0;
      stat_open_peak <= 0;
      stat_events <= 0;
      stat_label_busy <= 0;
      stat_open_commit <= 0;
      stat_no_free <= 0;
      stat_held <= 0;
      stat_search_done <= 0;
      stat_latency <= 0;
      stat_latency_count <= 0;
      for (int s = 0; s < SLOTS; s++)
        pushed[s] = 1'b0;
      for (int t = 0; t < TAGS; t++)
        items[t] = 0;
    end else begin
      if (!dut.expand_done) begin
        stat_cycles <= stat_cycles + 1;
        stat_lanes_full <= stat_lanes_full + (dut.issue_ready == 0);
        stat_issues <= stat_issues + (|(dut.issue_valid & dut.issue_ready));
        stat_bank_busy <= stat_bank_busy + $countones(dut.point_bank_ce);
        stat_label_busy <= stat_label_busy + dut.u_label.current_valid;
        stat_no_free <= stat_no_free + !dut.free_any;
        stat_search_done <= stat_search_done + dut.u_dispatcher.search_done;
        held_now = 0;
        for (int t = 0; t < TAGS; t++)
          held_now += (dut.u_merge.tag_state[t] == 2'd2);
        stat_held <= stat_held + held_now;
      end
      if (|(dut.issue_valid & dut.issue_ready))
        issue_time[dut.issue_slot] <= cycle;
      for (int l = 0; l < LANES; l++) begin
        if (dut.hit_valid[l] && dut.hit_ready[l] && dut.hit_last[l]) begin
          stat_latency <= stat_latency + (cycle - issue_time[dut.hit_slot[l]]);
          stat_latency_count <= stat_latency_count + 1;
        end
      end
      if (dut.open_valid)
        stat_claims <= stat_claims + 1;
      if (dut.resolve_valid && dut.resolve_fail)
        stat_failed_claims <= stat_failed_claims + 1;
      if (dut.u_merge.commit_valid) begin
        if (dut.u_merge.commit_apply)
          stat_pairs <= stat_pairs + 1;
        else
          stat_pairs_skipped <= stat_pairs_skipped + 1;
      end
      if (dut.event_valid && dut.event_ready)
        stat_events <= stat_events + 1;
      if (dut.open_valid && dut.u_merge.commit_apply)
        stat_open_commit <= stat_open_commit + 1;

      // a hit word whose other owners include two tags of one root
      if (dut.u_dispatcher.holder_load && !dut.res_claim) begin
        others = 0;
        for (int a = 0; a < TAGS; a++)
          for (int b = a + 1; b < TAGS; b++)
            if (dut.res_present[a] && dut.res_present[b] && a != int'(dut.res_owner) && b != int'(dut.res_owner)
                && dut.roots[a] == dut.roots[b] && dut.roots[a] != dut.roots[dut.res_owner])
              others++;
        if (others > 0)
          stat_joint_roots <= stat_joint_roots + 1;
      end

      open_now = 0;
      for (int t = 0; t < TAGS; t++)
        open_now += (dut.u_merge.tag_state[t] != 2'd0);
      if (open_now > stat_open_peak)
        stat_open_peak <= open_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic run_case(int number, int set, int next_count);
    int started;
    int clusters_seen;
    int limit;
    case_errors = 0;
    check_prepare();
    load_banks(set);

    wait (clear_done === 1'b1);
    @(posedge clk);
    expand_set <= 1'(set);
    num_points <= 12'(count);
    depth      <= 4'(tree_depth);
    radius     <= 12'(case_radius);
    min_size   <= 12'(case_min_size);
    start      <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    started = cycle;
    hold_from = cycle + 2000;
    statistics_clear <= 1'b1;
    @(posedge clk);
    statistics_clear <= 1'b0;

    // clear the other half for the next sector while this one expands
    if (next_count > 0) begin
      clear_set        <= 1'(set ^ 1);
      clear_num_points <= 12'(next_count);
      clear_depth      <= 4'(depth_of(next_count));
      clear_start      <= 1'b1;
      @(posedge clk);
      clear_start <= 1'b0;
    end

    clusters_seen = -1;
    limit = cycle + WATCHDOG;
    while (label_count < count && cycle < limit) begin
      @(posedge clk);
      if (lbl_valid && lbl_ready) begin
        check_label(lbl_data, lbl_last);
        if (lbl_last)
          label_cycles = cycle - started;
      end
      if (sector_done)
        clusters_seen = int'(sector_clusters);
    end
    if (cycle >= limit)
      fail($sformatf("watchdog: %0d of %0d labels", label_count, count));
    while (clusters_seen < 0 && cycle < limit + 10) begin
      @(posedge clk);
      if (sector_done)
        clusters_seen = int'(sector_clusters);
    end
    if (clusters_seen != accepted_components)
      fail($sformatf("sector reports %0d clusters, expected %0d", clusters_seen, accepted_components));
    while (!expand_done && cycle < limit + 2000)
      @(posedge clk);
    if (!expand_done)
      fail("expander not idle after the sector");
    if (lbl_valid)
      fail("label after the last one");

    $display("case %-18s N %4d r %4d min %0d accepted %4d cycles %6d latency %4d claims %4d failed %4d pairs %4d skipped %4d joint-root words %3d open peak %2d %s",
             cases[number].name, count, case_radius, case_min_size, accepted_components, label_cycles,
             stat_latency_count == 0 ? 0 : int'(stat_latency / stat_latency_count), stat_claims, stat_failed_claims,
             stat_pairs, stat_pairs_skipped, stat_joint_roots, stat_open_peak, case_errors == 0 ? "ok" : "FAIL");
    if (stats)
      $display("  cycles %0d lanes full %0d issues %0d bank reads %0d events %0d label unit busy %0d no free tag %0d mean held %0d search done %0d opens with a commit %0d",
               stat_cycles, stat_lanes_full, stat_issues, stat_bank_busy, stat_events, stat_label_busy, stat_no_free,
               int'(stat_held / (stat_cycles + 1)), stat_search_done, stat_open_commit);
    if (cases[number].name == "all_tags" && stat_open_peak != TAGS)
      fail($sformatf("at most %0d of %0d tags open at once", stat_open_peak, TAGS));
    if (cases[number].name == "workload_0")
      $display("FIGURE expander_cycles %0d", label_cycles);
    errors += case_errors;
  endtask

  // random back-pressure while a case asks for it; a negative value holds
  // the label stream for 1,000 cycles from 2,000 cycles into the case
  int pressure = 0;

  always @(posedge clk) begin
    if (pressure < 0)
      lbl_ready <= cycle < hold_from || cycle >= hold_from + 1000;
    else if (pressure == 0)
      lbl_ready <= 1'b1;
    else
      lbl_ready <= (next_random() % 100) >= pressure;
  end

  initial begin
    string       only;
    int          next_count;
    case_t       next;
    start       = 1'b0;
    clear_start = 1'b0;
    lbl_ready   = 1'b1;
    expand_set  = 1'b0;
    for (int b = 0; b < 4; b++)
      for (int a = 0; a < 256; a++)
        node_memory[b][a] = 32'd0;

    add_case("chain_abc",        KIND_CHAIN,    "", 3, 100, 3, 0);
    add_case("sizes_5_1_4",      KIND_SIZES,    "", 10, 50, 3, 0);
    add_case("single",           KIND_RANDOM,   "", 1, 50, 3, 0);
    add_case("size_63",          KIND_RANDOM,   "", 63, 50, 2, 0);
    add_case("size_64",          KIND_RANDOM,   "", 64, 50, 2, 0);
    add_case("size_1000",        KIND_RANDOM,   "", 1000, 45, 3, 0);
    add_case("size_1024",        KIND_RANDOM,   "", 1024, 45, 3, 0);
    add_case("four",             KIND_RANDOM,   "", 4, 50, 1, 0);
    add_case("five",             KIND_RANDOM,   "", 5, 80, 2, 30);
    add_case("r2_chain",         KIND_FILE,     "tests/cases/r2_chain.hex", 0, 0, 0, 0);
    add_case("r13_sizes",        KIND_FILE,     "tests/cases/r13_sizes.hex", 0, 0, 0, 0);
    add_case("r3_hot_slot",      KIND_FILE,     "tests/cases/r3_hot_slot.hex", 0, 0, 0, 0);
    add_case("hot_spot",         KIND_HOT,      "", 300, 60, 3, 0);
    add_case("five_words",       KIND_FILE,     "tests/cases/lookahead_five_words.hex", 0, 0, 0, 0);
    add_case("spread_neighbours", KIND_FIVE,    "", 2048, 40, 2, 0);
    add_case("isolated_500",     KIND_ISOLATED, "", 500, 50, 3, 20);
    add_case("random_2047",      KIND_RANDOM,   "", 2047, 45, 3, 0);
    add_case("r7_size_2000",     KIND_FILE,     "tests/cases/r7_size_2000.hex", 0, 0, 0, 0);
    add_case("r7_size_1800",     KIND_FILE,     "tests/cases/r7_size_1800.hex", 0, 0, 0, 50);
    add_case("r7_size_2047",     KIND_FILE,     "tests/cases/r7_size_2047.hex", 0, 0, 0, 0);
    add_case("r13_overflow",     KIND_FILE,     "tests/cases/r13_overflow.hex", 0, 0, 0, 0);
    add_case("r14_limits",       KIND_FILE,     "tests/cases/r14_limits.hex", 0, 0, 0, 0);
    add_case("radius_zero",      KIND_FILE,     "tests/cases/radius_zero_equal.hex", 0, 0, 0, 0);
    add_case("random_0",         KIND_FILE,     "tests/cases/random_0.hex", 0, 0, 0, 0);
    add_case("random_1",         KIND_FILE,     "tests/cases/random_1.hex", 0, 0, 0, 70);
    add_case("random_3",         KIND_FILE,     "tests/cases/random_3.hex", 0, 0, 0, 0);
    add_case("stress_isolated",  KIND_FILE,     "tests/cases/stress_isolated.hex", 0, 0, 0, 0);
    add_case("stress_fence",     KIND_FILE,     "tests/cases/stress_fence.hex", 0, 0, 0, 0);
    add_case("workload_0",       KIND_FILE,     "tests/cases/workload_0.hex", 0, 0, 0, 0);
    add_case("workload_1",       KIND_FILE,     "tests/cases/workload_1.hex", 0, 0, 0, 0);
    for (int shift = 0; shift < 7; shift++)
      add_case($sformatf("near_pair_%0d", shift), KIND_NEAR, "", shift, 60, 2, 0);
    add_case("joint_root",       KIND_CLIQUE,   "", 768, 80, 3, 0);
    add_case("all_tags",         KIND_CHAINS,   "", 1920, 50, 3, 0);
    add_case("labels_held",      KIND_FILE,     "tests/cases/workload_2.hex", 0, 0, 0, -1);

    if (!$value$plusargs("case=%s", only))
      only = "";

    run_count = 0;
    for (int number = 0; number < case_count; number++) begin
      if (only == "" || cases[number].name == only) begin
        run_list[run_count] = number;
        run_count++;
      end
    end
    if (run_count == 0)
      $fatal(1, "bench: no case named %s", only);

    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // first sector's half cleared before anything else
    make_case(run_list[0]);
    clear_set        <= 1'b0;
    clear_num_points <= 12'(count);
    clear_depth      <= 4'(tree_depth);
    clear_start      <= 1'b1;
    @(posedge clk);
    clear_start <= 1'b0;

    for (int step = 0; step < run_count; step++) begin
      make_case(run_list[step]);
      next_count = 0;
      if (step + 1 < run_count) begin
        next = cases[run_list[step + 1]];
        if (next.kind == KIND_FILE) begin
          $readmemh(next.file, peek_words);
          next_count = int'(peek_words[0][63:48]) > SLOTS ? SLOTS : int'(peek_words[0][63:48]);
        end else begin
          next_count = next.kind == KIND_CHAIN ? 3 : next.kind == KIND_SIZES ? 10 : next.kind == KIND_NEAR ? next.count + 2 : next.count;
        end
      end
      pressure = cases[run_list[step]].pressure;
      run_case(run_list[step], step % 2, next_count);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
