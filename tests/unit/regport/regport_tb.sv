// -----------------------------------------------------------------------------
// regport_tb.sv  register port and configuration link across resets
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module regport_tb;

  import kdc_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;
  int   clk_phase;
  int   cfg_phase;

  initial begin
    clk_phase = $urandom_range(0, 936);
    cfg_phase = $urandom_range(0, 3999);
    #(clk_phase);
    forever begin
      #468 clk = 1'b1;
      #469 clk = 1'b0;
    end
  end

  initial begin
    #(cfg_phase);
    forever begin
      #2000 cfg_clk = 1'b1;
      #2000 cfg_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Device: register side, core side and both reset synchronizers
  // ---------------------------------------------------------------------------

  logic        core_rst_n;
  logic        cfg_side_rst_n;
  logic        core_rst;
  logic        cfg_rst;

  logic        cfg_req;
  logic        cfg_write;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic        port_ack;
  logic [31:0] cfg_rdata;

  logic        link_req;
  logic [11:0] link_radius;
  logic [11:0] link_min_size;
  logic        link_ack;
  logic        status_overflow;
  logic [31:0] status_sectors;
  logic [11:0] status_clusters;
  logic [15:0] status_build;
  logic [23:0] status_period;

  logic        config_valid;
  logic [11:0] core_radius;
  logic [11:0] core_min_size;

  logic        live_overflow;
  logic [31:0] live_sectors;
  logic [23:0] live_period;

  kdc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  kdc_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (1'b0),
    .rst_n_out (cfg_side_rst_n)
  );

  assign core_rst = !core_rst_n;
  assign cfg_rst  = !cfg_side_rst_n;
  assign cfg_ack  = port_ack && cfg_side_rst_n;

  kdc_reg_port u_reg_port (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (port_ack),
    .cfg_rdata       (cfg_rdata),
    .core_rst_n      (core_rst_n),
    .core_configured (config_valid),
    .link_req        (link_req),
    .link_radius     (link_radius),
    .link_min_size   (link_min_size),
    .link_ack        (link_ack),
    .status_overflow (status_overflow),
    .status_sectors  (status_sectors),
    .status_clusters (status_clusters),
    .status_build    (status_build),
    .status_period   (status_period)
  );

  kdc_cfg_core u_cfg_core (
    .clk             (clk),
    .rst             (core_rst),
    .link_req        (link_req),
    .link_radius     (link_radius),
    .link_min_size   (link_min_size),
    .link_ack        (link_ack),
    .status_overflow (status_overflow),
    .status_sectors  (status_sectors),
    .status_clusters (status_clusters),
    .status_build    (status_build),
    .status_period   (status_period),
    .overflow        (live_overflow),
    .sectors         (live_sectors),
    .clusters        (live_sectors[11:0] ^ 12'hA5A),
    .build_cycles    (live_sectors[15:0] + 16'd7),
    .period          (live_period),
    .config_valid    (config_valid),
    .radius          (core_radius),
    .min_size        (core_min_size)
  );

  // live status of the core: a counter that runs from its reset, and a
  // period that counts down from all ones so that every bit is used
  logic set_overflow;

  assign live_period = 24'hFF_FFFF - live_sectors[23:0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      live_sectors  <= 32'd0;
      live_overflow <= 1'b0;
    end else begin
      live_sectors <= live_sectors + 32'd1;
      if (set_overflow)
        live_overflow <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors;
  int checks;
  int acks;

  task automatic check(string what, logic [31:0] seen, logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $error("%s: %h, expected %h", what, seen, expected);
    end
  endtask

  task automatic check_true(string what, logic condition);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // acknowledge: one cycle, only for a request, never twice in a row
  logic previous_ack;

  always @(posedge cfg_clk) begin
    previous_ack <= cfg_ack;
    if (cfg_ack) begin
      acks++;
      check_true("cfg_ack without cfg_req", cfg_req);
      check_true("cfg_ack high for two cycles", !previous_ack);
    end
  end

  // cfg_ack low at once while the register side is in reset
  always @(negedge cfg_rst_n) begin
    #1;
    check_true("cfg_ack high in reset", !cfg_ack);
  end

  // the core copy only ever takes values that the registers held
  bit legal_radius   [int];
  bit legal_min_size [int];

  always @(posedge clk) begin
    if (config_valid) begin
      check_true("core radius never held by the register", legal_radius.exists(int'(core_radius)));
      check_true("core min size never held by the register", legal_min_size.exists(int'(core_min_size)));
    end
  end

  // After a core reset the configuration must be complete when the core first
  // takes it as valid: writes acknowledged during the reset included.
  bit          check_on_valid;
  logic [11:0] valid_radius;
  logic [11:0] valid_min_size;
  logic        previous_valid;

  always @(posedge clk) begin
    previous_valid <= config_valid;
    if (check_on_valid && config_valid && !previous_valid) begin
      check_true("configuration incomplete when it becomes valid after rst_n",
                 core_radius == valid_radius && core_min_size == valid_min_size);
      check_on_valid = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Requester
  // ---------------------------------------------------------------------------

  // Fields change 1 ps after a cfg_clk edge; cfg_ack is looked at in the same
  // place, so a high value there is the one sampled at the next edge.
  task automatic next_cycle();
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic start(logic write, logic [3:0] address, logic [31:0] data);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    if (write && address == 4'h0)
      legal_radius[int'(data[11:0])] = 1'b1;
    if (write && address == 4'h1)
      legal_min_size[int'(data[11:0])] = 1'b1;
  endtask

  // waits for the acknowledge; leaves the requester in the cycle after it
  task automatic finish(output logic [31:0] data, input int limit = 64);
    int waited;
    waited = 0;
    while (!cfg_ack) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        errors++;
        $error("no cfg_ack after %0d cycles", limit);
        break;
      end
    end
    data = cfg_rdata;
    next_cycle();
  endtask

  task automatic access(logic write, logic [3:0] address, logic [31:0] data, output logic [31:0] read_data,
                        input bit keep_request = 1'b0);
    start(write, address, data);
    next_cycle();
    finish(read_data);
    if (!keep_request)
      cfg_req = 1'b0;
  endtask

  task automatic write_register(logic [3:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [3:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  // waits until the link has settled and checks the core copy
  task automatic check_core_copy(string what, logic [11:0] radius, logic [11:0] min_size);
    repeat (40) next_cycle();
    check_true({what, ": core has no configuration"}, config_valid);
    check({what, ": core radius"}, {20'd0, core_radius}, {20'd0, radius});
    check({what, ": core min size"}, {20'd0, core_min_size}, {20'd0, min_size});
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  task automatic case_back_to_back();
    logic [31:0] data;

    // two writes without a gap, each visible in the core at its acknowledge
    start(1'b1, 4'h0, 32'h0000_0123);
    next_cycle();
    finish(data);
    check("first write reached the core by its ack", {20'd0, core_radius}, 32'h123);
    start(1'b1, 4'h1, 32'hFFFF_F007);
    finish(data);
    check("second write reached the core by its ack", {20'd0, core_min_size}, 32'h007);
    cfg_req = 1'b0;

    // read back both, back to back, then the identifier and an unused address
    start(1'b0, 4'h0, 32'd0);
    next_cycle();
    finish(data);
    check("RADIUS", data, 32'h123);
    start(1'b0, 4'h1, 32'd0);
    finish(data);
    check("MIN_SIZE", data, 32'h007);
    start(1'b0, 4'h6, 32'd0);
    finish(data);
    check("ID", data, 32'h4B44_4306);
    start(1'b0, 4'hC, 32'd0);
    finish(data);
    check("unused address", data, 32'd0);
    start(1'b1, 4'h3, 32'hFFFF_FFFF);
    finish(data);
    cfg_req = 1'b0;
    read_register(4'h3, data);
    check_true("write to SECTORS ignored", data != 32'hFFFF_FFFF);
    write_register(4'h7, 32'h0000_0000);
    read_register(4'h7, data);
    check_true("write to PERIOD ignored", data != 32'h0000_0000);
  endtask

  // PERIOD from one cycle of the access: the live period between the values
  // before and after the read
  function automatic bit period_between(logic [31:0] data, logic [31:0] first, logic [31:0] last);
    return data[31:24] == 8'd0 && data[23:0] <= 24'hFF_FFFF - first[23:0]
           && data[23:0] >= 24'hFF_FFFF - last[23:0];
  endfunction

  task automatic case_status();
    logic [31:0] first_count;
    logic [31:0] data;

    set_overflow = 1'b1;
    repeat (3) next_cycle();
    read_register(4'h2, data);
    check("STATUS overflow", data, 32'h2);

    first_count = live_sectors;
    read_register(4'h3, data);
    check_true("SECTORS from a cycle of the access", data >= first_count && data <= live_sectors);
    first_count = live_sectors;
    read_register(4'h4, data);
    check_true("CLUSTERS is a snapshot", data[31:12] == 0);
    read_register(4'h5, data);
    check_true("BUILD is a snapshot", data[31:16] == 0 && data[15:0] >= first_count[15:0] + 16'd7);
    first_count = live_sectors;
    read_register(4'h7, data);
    check_true($sformatf("PERIOD %h from a cycle of the access", data),
               period_between(data, first_count, live_sectors));
    set_overflow = 1'b0;
  endtask

  task automatic case_cfg_reset_pending();
    logic [31:0] data;

    // cfg_rst_n during a write: not acknowledged, the core keeps its copy
    write_register(4'h0, 32'h0222);
    start(1'b1, 4'h0, 32'h0333);
    repeat ($urandom_range(0, 4)) next_cycle();
    #($urandom_range(1, 3998));
    cfg_rst_n = 1'b0;
    acks = 0;
    repeat (3) next_cycle();
    check_true("core keeps a configuration through cfg_rst_n", config_valid);
    check_true("core copy is one of the written values",
               core_radius == 12'h222 || core_radius == 12'h333);
    #($urandom_range(1, 3998));
    cfg_rst_n = 1'b1;

    // the held request is taken as a new access after the resend
    finish(data);
    check("access held through cfg_rst_n acknowledged once", acks, 1);
    cfg_req = 1'b0;
    check_core_copy("write after cfg_rst_n", 12'h333, 12'd3);

    // cfg_rst_n with the request dropped: the defaults are resent
    write_register(4'h0, 32'h0444);
    write_register(4'h1, 32'h0009);
    start(1'b0, 4'h2, 32'd0);
    next_cycle();
    #($urandom_range(1, 3998));
    cfg_rst_n = 1'b0;
    cfg_req   = 1'b0;
    repeat (4) next_cycle();
    cfg_rst_n = 1'b1;
    check_core_copy("defaults resent after cfg_rst_n", 12'd50, 12'd3);
  endtask

  task automatic case_core_reset_pending();
    logic [31:0] data;

    // rst_n during a write: acknowledged once, the write reaches the core
    start(1'b1, 4'h0, 32'h0555);
    next_cycle();
    #($urandom_range(1, 3998));
    rst_n = 1'b0;
    acks  = 0;
    #($urandom_range(2000, 12000));
    rst_n = 1'b1;
    finish(data);
    cfg_req = 1'b0;
    repeat (10) next_cycle();
    check("access during rst_n acknowledged once", acks, 1);
    check_core_copy("write across rst_n", 12'h555, 12'd3);

    // rst_n during a status read
    start(1'b0, 4'h3, 32'd0);
    next_cycle();
    #($urandom_range(1, 3998));
    rst_n = 1'b0;
    acks  = 0;
    finish(data);
    cfg_req = 1'b0;
    check("status read during rst_n acknowledged once", acks, 1);
    #($urandom_range(1, 3998));
    rst_n = 1'b1;
    check_core_copy("configuration resent after rst_n", 12'h555, 12'd3);

    // a short rst_n that the register side may not see at all
    rst_n = 1'b0;
    #1900;
    rst_n = 1'b1;
    check_core_copy("configuration resent after a short rst_n", 12'h555, 12'd3);
  endtask

  task automatic case_core_held();
    logic [31:0] data;

    rst_n = 1'b0;
    repeat (4) next_cycle();
    check_true("core config cleared in reset", !config_valid);

    read_register(4'h2, data);
    check("STATUS in reset", data, 32'h1);
    read_register(4'h3, data);
    check("SECTORS in reset", data, 32'h0);
    read_register(4'h4, data);
    check("CLUSTERS in reset", data, 32'h0);
    read_register(4'h5, data);
    check("BUILD in reset", data, 32'h0);
    read_register(4'h7, data);
    check("PERIOD in reset", data, 32'h0);
    write_register(4'h0, 32'h0666);
    write_register(4'h1, 32'h0011);
    read_register(4'h0, data);
    check("RADIUS written in reset", data, 32'h666);
    check_true("core stays without configuration in reset", !config_valid);

    check_on_valid = 1'b1;
    valid_radius   = 12'h666;
    valid_min_size = 12'h011;
    rst_n = 1'b1;
    check_core_copy("writes made in reset reach the core", 12'h666, 12'h011);
    check_true("configuration became valid after rst_n", !check_on_valid);
    read_register(4'h2, data);
    check("STATUS after reset", data, 32'h0);
  endtask

  task automatic case_first_cycle();
    logic [31:0] data;

    // write in the first cycle after cfg_rst_n ends
    cfg_rst_n = 1'b0;
    repeat (3) next_cycle();
    cfg_rst_n = 1'b1;
    @(posedge cfg_side_rst_n);
    #1;
    start(1'b1, 4'h1, 32'h0021);
    next_cycle();
    finish(data);
    cfg_req = 1'b0;
    check("write in the first cycle after cfg_rst_n", {20'd0, core_min_size}, 32'h021);
    check_core_copy("first cycle after cfg_rst_n", 12'd50, 12'h021);

    // write and read in the first cycle after rst_n ends
    rst_n = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    @(posedge core_rst_n);
    @(posedge cfg_clk);
    #1;
    start(1'b1, 4'h0, 32'h0077);
    next_cycle();
    finish(data);
    cfg_req = 1'b0;
    check_core_copy("write in the first cycle after rst_n", 12'h077, 12'h021);

    rst_n = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    @(posedge core_rst_n);
    @(posedge cfg_clk);
    #1;
    start(1'b0, 4'h2, 32'd0);
    next_cycle();
    finish(data);
    cfg_req = 1'b0;
    check_true("STATUS in the first cycle after rst_n", data == 32'h1 || data == 32'h0);
    check_core_copy("read in the first cycle after rst_n", 12'h077, 12'h021);

    // PERIOD in the first cycle after rst_n: the local answer or the core's
    rst_n = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    @(posedge core_rst_n);
    @(posedge cfg_clk);
    #1;
    start(1'b0, 4'h7, 32'd0);
    next_cycle();
    finish(data);
    cfg_req = 1'b0;
    check_true($sformatf("PERIOD %h in the first cycle after rst_n", data),
               data == 32'h0 || period_between(data, 32'd0, live_sectors));
    read_register(4'h7, data);
    check_true($sformatf("PERIOD %h after rst_n", data), period_between(data, 32'd1, live_sectors));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    errors       = 0;
    checks       = 0;
    acks         = 0;
    set_overflow = 1'b0;
    check_on_valid = 1'b0;
    cfg_req      = 1'b0;
    cfg_write    = 1'b0;
    cfg_addr     = 4'h0;
    cfg_wdata    = 32'd0;
    legal_radius[50]  = 1'b1;
    legal_min_size[3] = 1'b1;
    rst_n        = 1'b0;
    cfg_rst_n    = 1'b0;
    #20000;
    rst_n        = 1'b1;
    cfg_rst_n    = 1'b1;
    check_core_copy("defaults after both resets", 12'd50, 12'd3);

    case_back_to_back();
    case_status();
    case_cfg_reset_pending();
    case_core_reset_pending();
    case_core_held();
    case_first_cycle();

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "register port failed");
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $fatal(1, "watchdog");
  end

endmodule
