diff -ruN a/tb/kdc_tb.sv b/tb/kdc_tb.sv
--- a/tb/kdc_tb.sv
+++ b/tb/kdc_tb.sv
@@ -23,7 +23,9 @@
   localparam int     ERROR_LIMIT      = 25;
   localparam int     READY_LIMIT      = 20000;
   localparam int     SCAN_CHAINS      = 8;
-  localparam int     IDENTIFIER       = 32'h4B44_4301;
+  localparam int     IDENTIFIER       = 32'h4B44_4302;
+  localparam int     CORE_RESET_EDGES = 4;
+  localparam int     PERIOD_MAX       = 32'h00FF_FFFF;
 
   // ---------------------------------------------------------------------------
   // Device under test
@@ -190,6 +192,17 @@
   int           labels_taken;
   longint       last_point_cycle;
 
+  // PERIOD as the bench counts it, kept across resets
+  typedef struct {
+    longint cycle;
+    int     value;
+  } period_change;
+
+  period_change period_history [$];
+  longint       period_start_edge;
+  int           period_exact;
+  int           period_either;
+
   // ---------------------------------------------------------------------------
   // Register access state
   // ---------------------------------------------------------------------------
@@ -735,6 +748,38 @@
     end
   endfunction
 
+  // The edge now ahead is numbered cycle + 1, because cycle counts the edges
+  // passed so far and labels are sampled just before the edge.
+  function automatic void period_transfer();
+    longint count;
+    period_change change;
+    if (period_start_edge < 0) begin
+      error("bench: lbl_last transfer with no start of the PERIOD count");
+      return;
+    end
+    count = cycle + 1 - period_start_edge;
+    if (count > PERIOD_MAX)
+      count = PERIOD_MAX;
+    change.cycle      = cycle;
+    change.value      = int'(count);
+    period_start_edge = cycle + 1;
+    period_history.push_back(change);
+  endfunction
+
+  function automatic void period_reset();
+    period_change change;
+    change.cycle      = cycle;
+    change.value      = 0;
+    period_start_edge = -1;
+    period_history.push_back(change);
+  endfunction
+
+  function automatic int period_now();
+    if (period_history.size() == 0)
+      return 0;
+    return period_history[$].value;
+  endfunction
+
   function automatic void take_label();
     kdc_tb_check check;
     string       problem;
@@ -765,6 +810,7 @@
         sectors_done++;
         last_cycles.push_back(cycle);
         cluster_history.push_back(check.largest_id());
+        period_transfer();
       end
       sectors_completed++;
       void'(label_queue.pop_front());
@@ -943,6 +989,35 @@
                      expected);
   endfunction
 
+  // PERIOD may come from any cycle from STATUS_SLACK cycles before the start
+  // to the cfg_ack, as SECTORS and CLUSTERS do. A rst_n inside that span adds
+  // 0, which is both the in-reset answer and the core's value after it.
+  function automatic void check_period(kdc_tb_access access);
+    longint settled;
+    int     allowed [$];
+    int     found   [$];
+    string  text;
+    settled = access.start_cycle - STATUS_SLACK;
+    allowed.push_back(0);
+    foreach (period_history[number])
+      if (period_history[number].cycle <= settled)
+        allowed[0] = period_history[number].value;
+      else
+        allowed.push_back(period_history[number].value);
+    allowed = allowed.unique();
+    if (allowed.size() == 1)
+      period_exact++;
+    else
+      period_either++;
+    found = allowed.find(item) with (32'(item) === access.rdata);
+    if (found.size() == 0) begin
+      text = "";
+      foreach (allowed[number])
+        text = {text, number == 0 ? "" : " or ", $sformatf("%0d", allowed[number])};
+      error(expect_text(access, {"PERIOD ", text}));
+    end
+  endfunction
+
   function automatic void check_read(kdc_tb_access access);
     bit          in_reset;
     bit          running;
@@ -1011,6 +1086,7 @@
       end
       6: if (value !== IDENTIFIER)
            error(expect_text(access, $sformatf("ID %08h", IDENTIFIER)));
+      7: check_period(access);
       default:
         if (value !== 0)
           error(expect_text(access, "0 (unused address)"));
@@ -1153,6 +1229,12 @@
     value = access.rdata;
   endtask
 
+  // PERIOD read late enough that a transfer just before is outside the read
+  task automatic expect_period(string what);
+    wait_cycles(3 * STATUS_SLACK);
+    expect_register(7, period_now(), what);
+  endtask
+
   task automatic expect_register(int address, logic [31:0] expected, string what);
     logic [31:0] value;
     read_register(address, value);
@@ -1356,6 +1438,7 @@
     core_reset_time          = $realtime;
     core_reset_since_capture = 1;
     core_ready_seen          = 0;
+    period_reset();
     label_held               = 0;
     if (label_queue.size() > 0)
       note($sformatf("rst_n drops %0d sectors holding labels", label_queue.size()));
@@ -1397,6 +1480,7 @@
     #(ps(clk_period_ps * 60 / 100));
     rst_n = 1;
     core_releases++;
+    period_start_edge = cycle + CORE_RESET_EDGES;
     if (access != null)
       register_access_now(access);
   endtask
@@ -1500,8 +1584,11 @@
     read_register(4, value);
     read_register(2, value);
     read_register(6, value);
+    read_register(7, value);
     note($sformatf("%0d sectors, %0d points and %0d labels transferred, %0d register accesses",
                    sectors_completed, points_accepted, labels_taken, accesses_done));
+    note($sformatf("PERIOD: %0d reads judged exactly, %0d against one value and %0d against a change inside the read",
+                   period_exact + period_either, period_exact, period_either));
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1618,16 +1705,42 @@
   // test=workload
   // ---------------------------------------------------------------------------
 
+  int sector_periods [$];
+  bit sector_periods_done;
+
+  // PERIOD read after each lbl_last, late enough that only the new value is
+  // allowed and long before the next transfer
+  task automatic read_sector_periods(int count);
+    logic [31:0] value;
+    for (int number = 1; number <= count && !finished; number++) begin
+      while (!finished && sectors_done < number)
+        @(posedge clk);
+      wait_cycles(3 * STATUS_SLACK);
+      read_register(7, value);
+      if (value !== 32'(period_now()))
+        error($sformatf("PERIOD after lbl_last %0d reads %0d, the bench counts %0d", number, value,
+                        period_now()));
+      sector_periods.push_back(int'(value));
+    end
+    sector_periods_done = 1;
+  endtask
+
   task automatic test_workload();
     kdc_tb_sector sectors [$];
     kdc_tb_sector tail;
     logic [31:0]  build;
+    longint       span;
+    string        text;
     for (int number = 0; number < 4; number++)
       sectors.push_back(load_case($sformatf("workload_%0d", number)));
     foreach (sectors[number])
       if (sectors[number] == null)
         stop("workload cases missing");
     sectors.push_back(copy(sectors[0], "workload_0 again"));
+    sector_periods_done = 0;
+    fork
+      read_sector_periods(sectors.size() + 1);
+    join_none
     foreach (sectors[number])
       send(sectors[number]);
 
@@ -1652,6 +1765,25 @@
     expect_register(3, sectors.size() + 1, "SECTORS after the workload");
     expect_register(4, tail.clusters, "CLUSTERS after the workload");
     expect_register(2, 0, "STATUS after the workload");
+
+    // PERIOD of every sector against the figure's own span
+    while (!finished && !sector_periods_done)
+      @(posedge cfg_clk);
+    text = "";
+    foreach (sector_periods[number])
+      text = {text, $sformatf(" %0d", sector_periods[number])};
+    note($sformatf("PERIOD after each lbl_last:%s", text));
+    if (sector_periods.size() != sectors.size() + 1 || last_cycles.size() != sectors.size() + 1)
+      error($sformatf("%0d PERIOD reads for %0d lbl_last transfers", sector_periods.size(),
+                      last_cycles.size()));
+    else begin
+      span = 0;
+      for (int number = 1; number < sectors.size(); number++)
+        span += sector_periods[number];
+      if (span != last_cycles[sectors.size() - 1] - last_cycles[0])
+        error($sformatf("PERIOD of workload sectors 2 to %0d adds to %0d cycles, the lbl_last transfers span %0d",
+                        sectors.size(), span, last_cycles[sectors.size() - 1] - last_cycles[0]));
+    end
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1706,10 +1838,14 @@
   // test=stalls
   // ---------------------------------------------------------------------------
 
+  localparam int STALL_CYCLES = 50000;
+
   task automatic test_stalls();
     kdc_tb_sector wide;
     kdc_tb_sector narrow;
     kdc_tb_sector held [$];
+    logic [31:0]  value;
+    int           waiting_period;
     ready_percent   = 60;
     ready_burst     = 40;
     gap_percent     = 25;
@@ -1729,7 +1865,8 @@
       send(random_sector($sformatf("stalled %0d", number), 500));
     wait_idle();
 
-    // lbl_ready held low: at most two sectors enter
+    // lbl_ready held low: at most two sectors enter, and the second waits
+    // STALL_CYCLES cycles with all its points accepted
     ready_forced_low = 1;
     for (int number = 0; number < 4; number++) begin
       held.push_back(make_scene(random, $sformatf("held %0d", number), 300, 50, 3, 10, 10));
@@ -1741,7 +1878,14 @@
           break;
       @(posedge clk);
     end
-    wait_cycles(6000);
+    wait_cycles(STALL_CYCLES);
+    waiting_period = period_now();
+    read_register(7, value);
+    if (value !== 32'(waiting_period))
+      error($sformatf("PERIOD during the stall reads %0d, expected %0d from before it", value,
+                      waiting_period));
+    if (held[0].labels_out != 0)
+      error("bench: a label of the first held sector left while lbl_ready was held low");
     if (check_of(held[2]) != null)
       error("a third sector entered while lbl_ready was held low");
     if (check_of(held[3]) != null)
@@ -1750,6 +1894,20 @@
       error("the second sector did not enter while lbl_ready was held low");
     else if (!check_of(held[1]).input_done)
       error("the second sector did not enter while lbl_ready was held low");
+
+    // PERIOD over the stall, read with the next sector's labels held back
+    ready_forced_low = 0;
+    wait_labels(held[0], held[0].count);
+    ready_forced_low = 1;
+    wait_cycles(3 * STATUS_SLACK);
+    read_register(7, value);
+    if (period_now() <= STALL_CYCLES)
+      error($sformatf("bench: the first held sector's period is %0d cycles, not over the stall",
+                      period_now()));
+    if (value !== 32'(period_now()))
+      error($sformatf("PERIOD over the stall reads %0d, the bench counts %0d", value, period_now()));
+    note($sformatf("PERIOD over %0d cycles of lbl_ready low reads %0d, before the stall %0d",
+                   STALL_CYCLES, value, waiting_period));
     ready_forced_low = 0;
     wait_idle();
 
@@ -1794,14 +1952,18 @@
     read_register(3, value);
     read_register(4, value);
     read_register(5, value);
+    read_register(7, value);
     write_register(1, 2);
     read_register(0, value);
     read_register(2, value);
 
-    // access and point in the first cycle after the release
+    // access and point in the first cycle after the release, PERIOD right behind
     core_reset_release(unposted(0, 2, 0));
+    void'(post(0, 7, 0));
+    void'(post(0, 7, 0));
     wait_idle();
     expect_register(3, 1, "SECTORS after the tail of the cut sector");
+    expect_period("PERIOD of the first sector after rst_n");
 
     // cfg_rst_n alone with a write pending, a sector in flight
     sector = make_ladder(random, "through cfg_rst_n", 240, 60, 75, 2);
@@ -1814,12 +1976,13 @@
       error("bench: pending write not dropped at cfg_rst_n");
     repeat (5)
       @(posedge cfg_clk);
-    register_reset_release(unposted(0, 0, 0));
-    while (!finished) begin
-      if (active == null)
-        break;
-      @(posedge cfg_clk);
-    end
+    register_reset_release(unposted(0, 7, 0));
+    void'(post(0, 0, 0));
+    finish_access(post(0, 7, 0));
+
+    // the period across cfg_rst_n
+    wait_labels(sector, sector.count);
+    expect_period("PERIOD of the sector through cfg_rst_n");
     send(make_ladder(random, "after cfg_rst_n", 200, 45, RADIUS_RESET, MIN_RESET));
     wait_idle();
 
@@ -1853,12 +2016,16 @@
     wait_labels(sector, 3);
     ready_forced_low = 1;
     wait_cycles(30);
+    expect_period("PERIOD with a label held back");
     core_reset_assert(0);
     send(make_scene(random, "offered through rst_n", 250, 61, 4, 12, 10));
     wait_cycles(4);
-    core_reset_release();
+    core_reset_release(unposted(0, 7, 0));
+    void'(post(0, 7, 0));
+    void'(post(0, 7, 0));
     ready_forced_low = 0;
     wait_idle();
+    expect_period("PERIOD of the sector offered through rst_n");
 
     // both resets together, shortest pulse
     sector = make_scene(random, "under both resets", 400, 61, 4, 12, 10);
@@ -1881,6 +2048,7 @@
     send(make_scene(random, "after both resets", 300, RADIUS_RESET, MIN_RESET, 12, 10));
     wait_idle();
     expect_register(3, 1, "SECTORS after both resets");
+    expect_period("PERIOD after both resets");
 
     // writes cut by rst_n, then a write in reset
     writes_cut_by_reset();
@@ -1958,6 +2126,7 @@
     if (acks_seen - acks != 1)
       error($sformatf("%s: %0d cfg_ack pulses for it, expected 1", where, acks_seen - acks));
     expect_register(2, 1, {where, ", STATUS with the core in reset"});
+    expect_register(7, 0, {where, ", PERIOD with the core in reset"});
     second = post(1, address, 32'(values[2]));
     acks   = acks_seen;
     finish_access(second);
@@ -1975,6 +2144,7 @@
       note($sformatf("rst_n released, sector %0d offered (r %0d, min %0d)", sector.serial,
                      sector.radius, sector.min_size));
     wait_idle();
+    expect_period({where, ", PERIOD of the first sector after rst_n"});
   endtask
 
   // rst_n falls in every cfg_clk cycle that a plain write takes, and in the
@@ -2552,17 +2722,21 @@
 
     // cfg_rst_n keeps the core's counters, rst_n keeps the configuration
     read_register(3, value);
+    expect_period("PERIOD before cfg_rst_n");
     register_reset_assert();
     repeat (3)
       @(posedge cfg_clk);
     register_reset_release();
     expect_register(3, 2, "SECTORS across cfg_rst_n");
+    expect_period("PERIOD across cfg_rst_n");
     expect_register(0, RADIUS_RESET, "RADIUS after cfg_rst_n");
     write_register(0, 90);
     core_reset(6, 0);
     expect_register(0, 90, "RADIUS across rst_n");
+    expect_register(7, 0, "PERIOD after rst_n");
     send(make_ladder(random, "radius 90 after rst_n", 120, 85, 90, MIN_RESET));
     wait_idle();
+    expect_period("PERIOD of the first sector after rst_n");
     write_handshake_resets();
     writes_while_streaming();
     status_reads_after_window();
@@ -2647,15 +2821,16 @@
     gap_percent = 0;
   endtask
 
-  // A read of SECTORS or CLUSTERS starts from an idle port while the last
-  // label of a sector is held back. The label is let go at the first clk edge
-  // after the read's sampling window, or 1, 3 or 7 edges later, and the read
-  // must still return the value from before the transfer. A read started
+  // A read of SECTORS, CLUSTERS or PERIOD starts from an idle port while the
+  // last label of a sector is held back. The label is let go at the first clk
+  // edge after the read's sampling window, or 1, 3 or 7 edges later, and the
+  // read must still return the value from before the transfer. A read started
   // after the transfer must return the new value.
   task automatic status_reads_after_window();
     kdc_tb_sector sectors [$];
-    int           offsets [4] = '{1, 2, 4, 8};
-    int           judged  [2] = '{0, 0};
+    int           offsets   [4] = '{1, 2, 4, 8};
+    int           addresses [3] = '{3, 4, 7};
+    int           judged    [3] = '{0, 0, 0};
     int           unjudged;
     int           previous;
     wait_idle();
@@ -2663,7 +2838,7 @@
     previous = status_count(4);
 
     // each sector's cluster count differs from the one before
-    for (int number = 0; number < 2 * $size(offsets); number++) begin
+    for (int number = 0; number < $size(addresses) * $size(offsets); number++) begin
       kdc_tb_sector sector;
       for (int attempt = 0; attempt < 20; attempt++) begin
         sector = make_ladder(random, $sformatf("status read %0d", number), random.between(24, 48),
@@ -2679,28 +2854,32 @@
     foreach (sectors[number])
       send(sectors[number]);
     foreach (sectors[number])
-      status_read_at_transfer(sectors[number], number % 2 == 0 ? 3 : 4, offsets[number / 2], judged,
-                              unjudged);
+      status_read_at_transfer(sectors[number], addresses[number % $size(addresses)],
+                              offsets[number / $size(addresses)], judged, unjudged);
     last_label_hold = 0;
     wait_idle();
 
-    note($sformatf("reads against a later lbl_last: %0d of SECTORS, %0d of CLUSTERS judged, %0d not",
-                   judged[0], judged[1], unjudged));
+    note($sformatf("reads against a later lbl_last: %0d of SECTORS, %0d of CLUSTERS, %0d of PERIOD judged, %0d not",
+                   judged[0], judged[1], judged[2], unjudged));
     if (judged[0] == 0)
       error("no SECTORS read could be judged against a later lbl_last transfer");
     if (judged[1] == 0)
       error("no CLUSTERS read could be judged against a later lbl_last transfer");
+    if (judged[2] == 0)
+      error("no PERIOD read could be judged against a later lbl_last transfer");
   endtask
 
-  // the bench's own SECTORS or CLUSTERS
+  // the bench's own SECTORS, CLUSTERS or PERIOD
   function automatic logic [31:0] status_count(int address);
     if (address == 3)
       return 32'(sectors_done);
+    if (address == 7)
+      return 32'(period_now());
     return cluster_history.size() > 0 ? 32'(cluster_history[$]) : 0;
   endfunction
 
   task automatic status_read_at_transfer(kdc_tb_sector sector, int address, int offset,
-                                         ref int judged [2], ref int unjudged);
+                                         ref int judged [3], ref int unjudged);
     kdc_tb_access held_read;
     kdc_tb_access later_read;
     longint       posted;
@@ -2714,10 +2893,11 @@
     logic [31:0]  new_value;
     string        name;
     string        where;
-    if (address == 3)
-      name = "SECTORS";
-    else
-      name = "CLUSTERS";
+    case (address)
+      3:       name = "SECTORS";
+      4:       name = "CLUSTERS";
+      default: name = "PERIOD";
+    endcase
     where = $sformatf("%s read at lbl_last of sector %0d, transfer at clk edge %0d after the window",
                       name, sector.serial, offset);
 
@@ -2776,7 +2956,7 @@
       note($sformatf("%s could not judge, the transfer leaves the value at %0d", where, old_value));
     end
     else begin
-      judged[address - 3]++;
+      judged[address == 7 ? 2 : address - 3]++;
       if (held_read.rdata !== old_value)
         error($sformatf("%s returned %0d, expected %0d from before the transfer (%0d after it)",
                         where, held_read.rdata, old_value, new_value));
@@ -2856,6 +3036,9 @@
     points_accepted        = 0;
     labels_taken           = 0;
     last_point_cycle       = 0;
+    period_start_edge      = -1;
+    period_exact           = 0;
+    period_either          = 0;
     radius_register  = RADIUS_RESET;
     min_register     = MIN_RESET;
     config_writes    = 0;
diff -ruN a/tests/unit/regport/regport_tb.sv b/tests/unit/regport/regport_tb.sv
--- a/tests/unit/regport/regport_tb.sv
+++ b/tests/unit/regport/regport_tb.sv
@@ -62,6 +62,7 @@
   logic [31:0] status_sectors;
   logic [11:0] status_clusters;
   logic [15:0] status_build;
+  logic [23:0] status_period;
 
   logic        config_valid;
   logic [11:0] core_radius;
@@ -69,6 +70,7 @@
 
   logic        live_overflow;
   logic [31:0] live_sectors;
+  logic [23:0] live_period;
 
   kdc_reset_sync u_core_reset (
     .clk       (clk),
@@ -106,7 +108,8 @@
     .status_overflow (status_overflow),
     .status_sectors  (status_sectors),
     .status_clusters (status_clusters),
-    .status_build    (status_build)
+    .status_build    (status_build),
+    .status_period   (status_period)
   );
 
   kdc_cfg_core u_cfg_core (
@@ -120,18 +123,23 @@
     .status_sectors  (status_sectors),
     .status_clusters (status_clusters),
     .status_build    (status_build),
+    .status_period   (status_period),
     .overflow        (live_overflow),
     .sectors         (live_sectors),
     .clusters        (live_sectors[11:0] ^ 12'hA5A),
     .build_cycles    (live_sectors[15:0] + 16'd7),
+    .period          (live_period),
     .config_valid    (config_valid),
     .radius          (core_radius),
     .min_size        (core_min_size)
   );
 
-  // live status of the core: a counter that runs from its reset
+  // live status of the core: a counter that runs from its reset, and a
+  // period that counts down from all ones so that every bit is used
   logic set_overflow;
 
+  assign live_period = 24'hFF_FFFF - live_sectors[23:0];
+
   always_ff @(posedge clk) begin
     if (core_rst) begin
       live_sectors  <= 32'd0;
@@ -304,7 +312,7 @@
     check("MIN_SIZE", data, 32'h007);
     start(1'b0, 4'h6, 32'd0);
     finish(data);
-    check("ID", data, 32'h4B44_4301);
+    check("ID", data, 32'h4B44_4302);
     start(1'b0, 4'hC, 32'd0);
     finish(data);
     check("unused address", data, 32'd0);
@@ -313,8 +321,18 @@
     cfg_req = 1'b0;
     read_register(4'h3, data);
     check_true("write to SECTORS ignored", data != 32'hFFFF_FFFF);
+    write_register(4'h7, 32'h0000_0000);
+    read_register(4'h7, data);
+    check_true("write to PERIOD ignored", data != 32'h0000_0000);
   endtask
 
+  // PERIOD from one cycle of the access: the live period between the values
+  // before and after the read
+  function automatic bit period_between(logic [31:0] data, logic [31:0] first, logic [31:0] last);
+    return data[31:24] == 8'd0 && data[23:0] <= 24'hFF_FFFF - first[23:0]
+           && data[23:0] >= 24'hFF_FFFF - last[23:0];
+  endfunction
+
   task automatic case_status();
     logic [31:0] first_count;
     logic [31:0] data;
@@ -332,6 +350,10 @@
     check_true("CLUSTERS is a snapshot", data[31:12] == 0);
     read_register(4'h5, data);
     check_true("BUILD is a snapshot", data[31:16] == 0 && data[15:0] >= first_count[15:0] + 16'd7);
+    first_count = live_sectors;
+    read_register(4'h7, data);
+    check_true($sformatf("PERIOD %h from a cycle of the access", data),
+               period_between(data, first_count, live_sectors));
     set_overflow = 1'b0;
   endtask
 
@@ -423,6 +445,8 @@
     check("CLUSTERS in reset", data, 32'h0);
     read_register(4'h5, data);
     check("BUILD in reset", data, 32'h0);
+    read_register(4'h7, data);
+    check("PERIOD in reset", data, 32'h0);
     write_register(4'h0, 32'h0666);
     write_register(4'h1, 32'h0011);
     read_register(4'h0, data);
@@ -480,6 +504,22 @@
     cfg_req = 1'b0;
     check_true("STATUS in the first cycle after rst_n", data == 32'h1 || data == 32'h0);
     check_core_copy("read in the first cycle after rst_n", 12'h077, 12'h021);
+
+    // PERIOD in the first cycle after rst_n: the local answer or the core's
+    rst_n = 1'b0;
+    repeat (3) next_cycle();
+    rst_n = 1'b1;
+    @(posedge core_rst_n);
+    @(posedge cfg_clk);
+    #1;
+    start(1'b0, 4'h7, 32'd0);
+    next_cycle();
+    finish(data);
+    cfg_req = 1'b0;
+    check_true($sformatf("PERIOD %h in the first cycle after rst_n", data),
+               data == 32'h0 || period_between(data, 32'd0, live_sectors));
+    read_register(4'h7, data);
+    check_true($sformatf("PERIOD %h after rst_n", data), period_between(data, 32'd1, live_sectors));
   endtask
 
   // ---------------------------------------------------------------------------
diff -ruN a/tests/unit/sector/sector_tb.sv b/tests/unit/sector/sector_tb.sv
--- a/tests/unit/sector/sector_tb.sv
+++ b/tests/unit/sector/sector_tb.sv
@@ -60,6 +60,7 @@
   logic        overflow_seen;
   logic [31:0] sectors;
   logic [15:0] build_last;
+  logic [23:0] period_last;
 
   kdc_sector_ctrl u_sector_ctrl (
     .clk               (clk),
@@ -92,10 +93,46 @@
     .sector_done       (sector_done),
     .overflow_seen     (overflow_seen),
     .sectors           (sectors),
-    .build_last        (build_last)
+    .build_last        (build_last),
+    .period_last       (period_last)
   );
 
   // ---------------------------------------------------------------------------
+  // Sector period, checked in every cycle
+  // ---------------------------------------------------------------------------
+
+  localparam int PERIOD_MAX = 32'h00FF_FFFF;
+
+  // The count starts at the first edge with rst low, and sector_done loads
+  // the count of the edges before its own.
+  int          model_count;
+  int          model_last;
+  longint      period_cycles;
+  int          period_errors;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      model_count <= 0;
+      model_last  <= 0;
+    end
+    else if (sector_done) begin
+      model_last  <= model_count;
+      model_count <= 1;
+    end
+    else if (model_count < PERIOD_MAX)
+      model_count <= model_count + 1;
+  end
+
+  always @(negedge clk) begin
+    period_cycles++;
+    if (period_last !== 24'(model_last)) begin
+      period_errors++;
+      if (period_errors <= 10)
+        $error("period_last %0d, expected %0d", period_last, model_last);
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Banks
   // ---------------------------------------------------------------------------
 
@@ -272,6 +309,53 @@
     check_true("fill closed while building", !fill_enable);
   endtask
 
+  // rst low from a falling edge on, so that the next edge is the first
+  // counted
+  task automatic period_reset();
+    rst = 1'b1;
+    cycle(2);
+    check_true("period_last cleared by reset", period_last == 24'd0);
+    rst = 1'b0;
+  endtask
+
+  // sector_done after `count` edges since the reset ended or since the last
+  // sector_done, then period_last against the literal count
+  task automatic period_done(longint count, bit after_reset);
+    longint expected;
+    expected = count > longint'(PERIOD_MAX) ? longint'(PERIOD_MAX) : count;
+    cycle(int'(after_reset ? count : count - 1));
+    sector_done = 1'b1;
+    cycle();
+    sector_done = 1'b0;
+    check_true($sformatf("period_last %0d after %0d edges, expected %0d", period_last, count, expected),
+               period_last == 24'(expected));
+  endtask
+
+  task automatic sector_periods();
+    // first value after reset and ordinary values
+    period_reset();
+    cycle(3);
+    check_true("period_last stays 0 without sector_done", period_last == 24'd0);
+    period_reset();
+    period_done(5, 1'b1);
+    period_done(1, 1'b0);
+    period_done(1, 1'b0);
+    period_done(2, 1'b0);
+    period_done(37, 1'b0);
+    period_done(1000, 1'b0);
+
+    // reset in mid-count starts the count again
+    cycle(300);
+    period_reset();
+    period_done(9, 1'b1);
+
+    // saturated from the reset on, long enough that a wrapped count shows,
+    // then held for 2,000 cycles and loaded again
+    period_reset();
+    period_done(longint'(PERIOD_MAX) + 3001, 1'b1);
+    period_done(2000, 1'b0);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Sequence
   // ---------------------------------------------------------------------------
@@ -279,6 +363,8 @@
   initial begin
     errors           = 0;
     checks           = 0;
+    period_cycles    = 0;
+    period_errors    = 0;
     rst              = 1'b1;
     config_valid     = 1'b0;
     radius           = 12'd50;
@@ -380,9 +466,11 @@
     cycle();
     check_true("status cleared by reset", !overflow_seen && sectors == 0 && build_last == 0);
     check_true("set 0 fills after reset", fill_set == 1'b0);
+    sector_periods();
 
+    $display("period_last compared in %0d cycles, %0d differed", period_cycles, period_errors);
     $display("%0d passed, %0d failed", checks - errors, errors);
-    if (errors != 0)
+    if (errors != 0 || period_errors != 0)
       $fatal(1, "sector control failed");
     $finish;
   end
diff -ruN a/tests/xcheck/kdc_xcheck_tb.sv b/tests/xcheck/kdc_xcheck_tb.sv
--- a/tests/xcheck/kdc_xcheck_tb.sv
+++ b/tests/xcheck/kdc_xcheck_tb.sv
@@ -18,7 +18,7 @@
   localparam int REPORT_LIMIT   = 10;
   localparam int POINTS         = 12;
   localparam int RADIUS         = 60;
-  localparam int IDENTIFIER     = 32'h4B44_4301;
+  localparam int IDENTIFIER     = 32'h4B44_4302;
   localparam int LANES          = 4;
 
   // ---------------------------------------------------------------------------
@@ -386,6 +386,8 @@
     phase = "registers";
     access(1'b0, 4'h6, 32'd0, data);
     expect_true($sformatf("ID reads %h", data), data === IDENTIFIER);
+    access(1'b0, 4'h7, 32'd0, data);
+    expect_true($sformatf("PERIOD reads %0d", data), data === 32'd0);
     access(1'b1, 4'h0, 32'(RADIUS), data);
     access(1'b0, 4'h0, 32'd0, data);
     expect_true($sformatf("RADIUS reads %0d", data), data === 32'(RADIUS));
