// -----------------------------------------------------------------------------
// kdc_xcheck_tb.sv  known control outputs through reset and one sector
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module kdc_xcheck_tb;

  localparam int CLK_HIGH_PS    = 468;
  localparam int CLK_LOW_PS     = 469;
  localparam int CFG_HALF_PS    = 2000;
  localparam int CFG_PHASE_PS   = 1300;
  localparam int DRIVE_PS       = 100;
  localparam int RESET_CYCLES   = 8;
  localparam int READY_LIMIT    = 4000;
  localparam int ACCESS_LIMIT   = 64;
  localparam int LABEL_LIMIT    = 20000;
  localparam int REPORT_LIMIT   = 10;
  localparam int POINTS         = 12;
  localparam int RADIUS         = 60;
  localparam int IDENTIFIER     = 32'h4B44_4306;
  localparam int LANES          = 4;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #CLK_LOW_PS  clk = 1'b1;
      #CLK_HIGH_PS clk = 1'b0;
    end
  end

  initial begin
    #CFG_PHASE_PS;
    forever begin
      #CFG_HALF_PS cfg_clk = 1'b1;
      #CFG_HALF_PS cfg_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic        rst_n     = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        pt_valid  = 1'b0;
  logic        pt_ready;
  logic        pt_last   = 1'b0;
  logic [63:0] pt_data   = 64'd0;
  logic        lbl_valid;
  logic        lbl_ready = 1'b1;
  logic        lbl_last;
  logic [31:0] lbl_data;
  logic        cfg_req   = 1'b0;
  logic        cfg_write = 1'b0;
  logic        cfg_ack;
  logic [3:0]  cfg_addr  = 4'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

  kdc #(
    .LANES (LANES)
  ) dut (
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
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int    errors    = 0;
  int    unknowns  = 0;
  int    samples   = 0;
  int    checks    = 0;
  string phase     = "power-on";
  string first_bad = "";
  string last_bad  = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %0t ps (%s): %s", $time, phase, message);
  endfunction

  function automatic void expect_true(string message, logic condition);
    checks++;
    if (condition !== 1'b1)
      fail(message);
  endfunction

  // ---------------------------------------------------------------------------
  // Unknown-value monitor
  // ---------------------------------------------------------------------------

  // Outputs are sampled at both edges of clk and at each cfg_clk edge, from
  // the first cfg_clk edge after both resets are asserted to the end.
  bit armed     = 1'b0;
  bit in_reset  = 1'b0;

  function automatic void sample(string clock);
    string found;
    samples++;
    found = "";
    if ($isunknown(pt_ready))
      found = {found, $sformatf(" pt_ready=%b", pt_ready)};
    if ($isunknown(lbl_valid))
      found = {found, $sformatf(" lbl_valid=%b", lbl_valid)};
    if ($isunknown(lbl_last))
      found = {found, $sformatf(" lbl_last=%b", lbl_last)};
    if ($isunknown(cfg_ack))
      found = {found, $sformatf(" cfg_ack=%b", cfg_ack)};
    if ($isunknown(scan_out))
      found = {found, $sformatf(" scan_out=%b", scan_out)};
    if (lbl_valid === 1'b1 && $isunknown(lbl_data))
      found = {found, $sformatf(" lbl_data=%h", lbl_data)};
    if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
      found = {found, $sformatf(" cfg_rdata=%h", cfg_rdata)};
    if (found != "") begin
      unknowns++;
      if (first_bad == "")
        first_bad = $sformatf("%0t ps (%s) at %s:%s", $time, phase, clock, found);
      last_bad = $sformatf("%0t ps (%s) at %s:%s", $time, phase, clock, found);
      fail($sformatf("unknown at %s:%s", clock, found));
    end

    // held low while a reset is asserted
    if (in_reset && (pt_ready !== 1'b0 || lbl_valid !== 1'b0 || lbl_last !== 1'b0 || cfg_ack !== 1'b0))
      fail($sformatf("output high in reset: pt_ready=%b lbl_valid=%b lbl_last=%b cfg_ack=%b",
                     pt_ready, lbl_valid, lbl_last, cfg_ack));
  endfunction

  always @(posedge clk)
    if (armed)
      sample("clk rise");

  always @(negedge clk)
    if (armed)
      sample("clk fall");

  always @(posedge cfg_clk)
    if (armed)
      sample("cfg_clk rise");

  // ---------------------------------------------------------------------------
  // Clock gates in reset
  // ---------------------------------------------------------------------------

  // The flops behind the builder and lane gates take a synchronous reset, so
  // these enables, and the point set enables that carry the same term, must
  // be 1 at every clk edge of the core reset. The SRAM wrappers' own gates
  // open on access alone, since only a macro stands behind them.
  logic [LANES+2:0] gate_enable;
  string            gate_name [LANES+3];

  assign gate_enable[0] = dut.u_builder_gate.enable;
  assign gate_enable[1] = dut.u_point_banks.g_set[0].u_set_gate.enable;
  assign gate_enable[2] = dut.u_point_banks.g_set[1].u_set_gate.enable;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    assign gate_enable[3 + lane] = dut.u_expander.g_lane[lane].u_gate.enable;
  end

  initial begin
    gate_name[0] = "builder";
    gate_name[1] = "point set 0";
    gate_name[2] = "point set 1";
    for (int lane = 0; lane < LANES; lane++)
      gate_name[3 + lane] = $sformatf("lane %0d", lane);
  end

  int gate_samples = 0;

  always @(posedge clk) begin
    if (armed && dut.rst === 1'b1) begin
      gate_samples++;
      for (int gate = 0; gate < LANES + 3; gate++)
        if (gate_enable[gate] !== 1'b1)
          fail($sformatf("%s clock gate enable %b in core reset", gate_name[gate], gate_enable[gate]));
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic access(logic write, logic [3:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(posedge cfg_clk);
    #DRIVE_PS;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    waited    = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    expect_true($sformatf("no cfg_ack within %0d cycles for address %0d", ACCESS_LIMIT, address),
                cfg_ack === 1'b1);
    read_data = cfg_rdata;
    #DRIVE_PS;
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sector
  // ---------------------------------------------------------------------------

  // Five points in a chain 40 cm apart, three in a triangle, a pair and two
  // lone points. With radius 60 and minimum size 3 the chain and the
  // triangle are accepted, and the pair and the lone points are labelled 0.
  logic [63:0] points [POINTS];
  int          group  [POINTS];
  bit          accepted [5];

  function automatic logic [63:0] point(int index, int x, int y, int z);
    return {16'(index), 16'(z), 16'(y), 16'(x)};
  endfunction

  initial begin
    points[0]  = point(100,   -400,   200,  10);
    points[1]  = point(101,   -360,   200,  10);
    points[2]  = point(102,   -320,   200,  10);
    points[3]  = point(103,   -280,   200,  10);
    points[4]  = point(104,   -240,   200,  10);
    points[5]  = point(105,   3000, -1500, -40);
    points[6]  = point(106,   3030, -1500, -40);
    points[7]  = point(107,   3015, -1470, -40);
    points[8]  = point(108, -12000,  9000, 300);
    points[9]  = point(109, -11950,  9000, 300);
    points[10] = point(110,  20000, 20000,   0);
    points[11] = point(111, -30000, -7000, 500);
    group = '{0, 0, 0, 0, 0, 1, 1, 1, 2, 2, 3, 4};
    accepted = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
  end

  task automatic send_sector();
    int position;
    position = 0;
    @(posedge clk);
    #DRIVE_PS;
    while (position < POINTS) begin
      pt_valid = 1'b1;
      pt_data  = points[position];
      pt_last  = (position == POINTS - 1);
      @(posedge clk);
      if (pt_ready === 1'b1)
        position++;
      #DRIVE_PS;
    end
    pt_valid = 1'b0;
    pt_last  = 1'b0;
    pt_data  = 64'd0;
  endtask

  // ---------------------------------------------------------------------------
  // Label sink
  // ---------------------------------------------------------------------------

  int labels       = 0;
  int last_seen    = 0;
  int label_of [int];
  int ids_in_order [$];
  int clk_cycle    = 0;

  always @(posedge clk) begin
    clk_cycle++;
    if (lbl_valid === 1'b1 && lbl_ready === 1'b1) begin
      int index;
      int id;
      index = int'(lbl_data[15:0]);
      id    = int'(lbl_data[31:16]);
      labels++;
      expect_true($sformatf("second label for index %0d", index), !label_of.exists(index));
      label_of[index] = id;
      if (id != 0 && !(id inside {ids_in_order}))
        ids_in_order.push_back(id);
      if (lbl_last === 1'b1) begin
        last_seen++;
        expect_true($sformatf("lbl_last on label %0d of %0d", labels, POINTS), labels == POINTS);
      end
    end
  end

  // some back-pressure on the labels
  always @(posedge clk) begin
    #DRIVE_PS;
    lbl_ready = (clk_cycle % 3 != 0);
  end

  function automatic void check_labels();
    int id_of_group [int];
    expect_true($sformatf("%0d labels for %0d points", labels, POINTS), labels == POINTS);
    expect_true($sformatf("lbl_last seen %0d times", last_seen), last_seen == 1);
    for (int i = 0; i < POINTS; i++) begin
      int index;
      int id;
      index = int'(points[i][63:48]);
      if (!label_of.exists(index)) begin
        fail($sformatf("no label for index %0d", index));
        continue;
      end
      id = label_of[index];
      if (!accepted[group[i]]) begin
        expect_true($sformatf("index %0d labelled %0d, expected 0", index, id), id == 0);
      end else begin
        expect_true($sformatf("index %0d of an accepted cluster labelled 0", index), id != 0);
        if (id_of_group.exists(group[i]))
          expect_true($sformatf("index %0d split from its cluster", index), id_of_group[group[i]] == id);
        else
          id_of_group[group[i]] = id;
      end
    end
    foreach (ids_in_order[position])
      expect_true($sformatf("cluster ID %0d in position %0d", ids_in_order[position], position + 1),
                  ids_in_order[position] == position + 1);
    expect_true($sformatf("%0d cluster IDs, 2 expected", ids_in_order.size()), ids_in_order.size() == 2);
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    int          waited;

    // both resets, asserted between edges
    #1500;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    in_reset  = 1'b1;
    phase     = "reset";
    @(posedge cfg_clk);
    armed = 1'b1;
    repeat (RESET_CYCLES)
      @(posedge cfg_clk);

    // release, register side first, core 3.3 ns later
    #1700;
    cfg_rst_n = 1'b1;
    #3300;
    rst_n     = 1'b1;
    in_reset  = 1'b0;
    phase     = "release and resend";

    waited = 0;
    while (pt_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    expect_true($sformatf("pt_ready not high within %0d cycles of the release", READY_LIMIT), pt_ready === 1'b1);
    $display("pt_ready high %0d clk cycles after rst_n rose", waited);

    // registers
    phase = "registers";
    access(1'b0, 4'h6, 32'd0, data);
    expect_true($sformatf("ID reads %h", data), data === IDENTIFIER);
    access(1'b0, 4'h7, 32'd0, data);
    expect_true($sformatf("PERIOD reads %0d", data), data === 32'd0);
    access(1'b1, 4'h0, 32'(RADIUS), data);
    access(1'b0, 4'h0, 32'd0, data);
    expect_true($sformatf("RADIUS reads %0d", data), data === 32'(RADIUS));
    access(1'b0, 4'h2, 32'd0, data);
    expect_true($sformatf("STATUS reads %h", data), data === 32'd0);

    // one sector and its labels
    phase = "sector";
    send_sector();
    waited = 0;
    while (last_seen == 0 && waited < LABEL_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    phase = "after the sector";
    repeat (50)
      @(posedge clk);
    check_labels();
    access(1'b0, 4'h3, 32'd0, data);
    expect_true($sformatf("SECTORS reads %0d", data), data === 32'd1);
    access(1'b0, 4'h4, 32'd0, data);
    expect_true($sformatf("CLUSTERS reads %0d", data), data === 32'd2);
    repeat (20)
      @(posedge clk);
    armed = 1'b0;

    $display("%0d output samples, %0d with an unknown value, %0d checks, %0d errors", samples, unknowns,
             checks, errors);
    $display("%0d clock gates checked open at %0d clk edges in reset", LANES + 3, gate_samples);
    if (first_bad != "") begin
      $display("first unknown: %s", first_bad);
      $display("last unknown:  %s", last_bad);
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL");
    $fatal(1, "%0d errors", errors);
  end

  initial begin
    #2ms;
    $display("XCHECK FAIL");
    $fatal(1, "watchdog at %0t ps in phase %s", $time, phase);
  end

endmodule
