// -----------------------------------------------------------------------------
// top_smoke_tb.sv  sectors through the whole block, with a core reset
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module top_smoke_tb;

  localparam int MAX_POINTS = 256;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #468 clk = 1'b1;
      #469 clk = 1'b0;
    end
  end

  initial begin
    #1300;
    forever begin
      #2000 cfg_clk = 1'b1;
      #2000 cfg_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic        rst_n;
  logic        cfg_rst_n;
  logic        pt_valid;
  logic        pt_ready;
  logic        pt_last;
  logic [63:0] pt_data;
  logic        lbl_valid;
  logic        lbl_ready;
  logic        lbl_last;
  logic [31:0] lbl_data;
  logic        cfg_req;
  logic        cfg_write;
  logic        cfg_ack;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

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
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors;
  int checks;

  function automatic void check_true(string what, logic condition);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $error("%s", what);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sectors and their expected clusters
  // ---------------------------------------------------------------------------

  typedef struct {
    int          count;
    logic [63:0] points [MAX_POINTS];
    int          component [MAX_POINTS];
    int          size [MAX_POINTS];
    int          radius;
    int          min_size;
  } sector_t;

  sector_t sectors_sent [$];

  function automatic logic [15:0] coordinate(int value);
    return 16'(value);
  endfunction

  function automatic bit neighbours(logic [63:0] a, logic [63:0] b, int radius);
    longint dx;
    longint dy;
    longint dz;
    dx = longint'($signed(a[15:0])) - longint'($signed(b[15:0]));
    dy = longint'($signed(a[31:16])) - longint'($signed(b[31:16]));
    dz = longint'($signed(a[47:32])) - longint'($signed(b[47:32]));
    return dx * dx + dy * dy + dz * dz <= longint'(radius) * radius;
  endfunction

  // brute-force connected components
  function automatic void find_clusters(ref sector_t sector);
    int changed;
    for (int i = 0; i < sector.count; i++)
      sector.component[i] = i;
    do begin
      changed = 0;
      for (int i = 0; i < sector.count; i++)
        for (int j = 0; j < sector.count; j++)
          if (neighbours(sector.points[i], sector.points[j], sector.radius)
              && sector.component[j] < sector.component[i]) begin
            sector.component[i] = sector.component[j];
            changed = 1;
          end
    end while (changed);
    for (int i = 0; i < sector.count; i++) begin
      sector.size[i] = 0;
      for (int j = 0; j < sector.count; j++)
        if (sector.component[j] == sector.component[i])
          sector.size[i]++;
    end
  endfunction

  // blobs of points 20 cm apart, plus isolated points
  function automatic sector_t make_sector(int count, int seed_base, int radius, int min_size);
    sector_t sector;
    int      blob;
    sector.count    = count;
    sector.radius   = radius;
    sector.min_size = min_size;
    for (int i = 0; i < count; i++) begin
      int x;
      int y;
      int z;
      blob = (i * 7 + seed_base) % 11;
      if (blob < 8) begin
        x = blob * 900 - 4000 + (i % 5) * 20;
        y = (blob % 3) * 700 - 700 + ((i / 5) % 4) * 20;
        z = (i % 2) * 15;
      end else begin
        x = -20000 + i * 300;
        y = 15000 - i * 170;
        z = 3000;
      end
      sector.points[i] = {16'(seed_base * 1000 + i), coordinate(z), coordinate(y), coordinate(x)};
    end
    find_clusters(sector);
    return sector;
  endfunction

  // ---------------------------------------------------------------------------
  // Point source
  // ---------------------------------------------------------------------------

  // Inputs change 100 ps after a clk edge and are sampled by the device at the
  // next one.
  bit abort_send;

  task automatic send_sector(sector_t sector);
    int position;
    position = 0;
    sectors_sent.push_back(sector);
    while (position < sector.count && !abort_send) begin
      pt_valid = 1'b1;
      pt_data  = sector.points[position];
      pt_last  = (position == sector.count - 1);
      @(posedge clk);
      if (pt_ready && rst_n)
        position++;
      #100;
    end
    pt_valid = 1'b0;
    pt_last  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Label sink
  // ---------------------------------------------------------------------------

  int labels_taken;
  int sectors_checked;
  int label_id [int];
  int id_order [$];

  function automatic void check_sector(sector_t sector);
    int first_of_component [int];
    int id_of_component [int];
    checks++;
    if (label_id.size() != sector.count) begin
      errors++;
      $error("sector %0d: %0d labels for %0d points", sectors_checked, label_id.size(), sector.count);
      return;
    end
    for (int i = 0; i < sector.count; i++) begin
      int index;
      int id;
      index = int'(sector.points[i][63:48]);
      checks++;
      if (!label_id.exists(index)) begin
        errors++;
        $error("sector %0d: no label for index %0d", sectors_checked, index);
        continue;
      end
      id = label_id[index];
      if (sector.size[i] < sector.min_size) begin
        check_true($sformatf("sector %0d: small cluster point %0d has id %0d", sectors_checked, index, id),
                   id == 0);
      end else begin
        check_true($sformatf("sector %0d: accepted point %0d has id 0", sectors_checked, index), id != 0);
        if (id_of_component.exists(sector.component[i]))
          check_true($sformatf("sector %0d: point %0d split from its cluster", sectors_checked, index),
                     id_of_component[sector.component[i]] == id);
        else
          id_of_component[sector.component[i]] = id;
      end
    end

    // one id for one cluster, numbered 1, 2, 3 in order of first appearance
    foreach (id_order[position])
      check_true($sformatf("sector %0d: id %0d out of order", sectors_checked, id_order[position]),
                 id_order[position] == position + 1);
    check_true($sformatf("sector %0d: %0d ids for %0d accepted clusters", sectors_checked, id_order.size(),
               id_of_component.size()), id_order.size() == id_of_component.size());
  endfunction

  always @(posedge clk) begin
    if (rst_n && lbl_valid && lbl_ready) begin
      int index;
      int id;
      index = int'(lbl_data[15:0]);
      id    = int'(lbl_data[31:16]);
      check_true($sformatf("label for index %0d twice", index), !label_id.exists(index));
      label_id[index] = id;
      if (id != 0 && !(id inside {id_order}))
        id_order.push_back(id);
      labels_taken++;
      if (lbl_last) begin
        if (sectors_sent.size() == 0) begin
          errors++;
          $error("lbl_last with no sector sent");
        end else begin
          check_sector(sectors_sent.pop_front());
        end
        sectors_checked++;
        label_id.delete();
        id_order.delete();
      end
    end
  end

  // label back-pressure
  always @(posedge clk) begin
    #100;
    lbl_ready = ($urandom_range(0, 3) != 0);
  end

  // outputs fall with rst_n, before an edge
  always @(negedge rst_n) begin
    #1;
    check_true("pt_ready high with rst_n low", !pt_ready);
    check_true("lbl_valid high with rst_n low", !lbl_valid);
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic register_access(logic write, logic [3:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge cfg_clk);
    #100;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    do
      @(posedge cfg_clk);
    while (!cfg_ack);
    read_data = cfg_rdata;
    #100;
    cfg_req = 1'b0;
  endtask

  task automatic wait_labels(int sectors);
    int waited;
    waited = 0;
    while (sectors_checked < sectors && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    check_true($sformatf("%0d sectors labelled, %0d expected", sectors_checked, sectors), sectors_checked == sectors);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] data;

    errors          = 0;
    checks          = 0;
    labels_taken    = 0;
    sectors_checked = 0;
    abort_send      = 1'b0;
    rst_n           = 1'b0;
    cfg_rst_n       = 1'b0;
    pt_valid        = 1'b0;
    pt_last         = 1'b0;
    pt_data         = 64'd0;
    lbl_ready       = 1'b0;
    cfg_req         = 1'b0;
    cfg_write       = 1'b0;
    cfg_addr        = 4'd0;
    cfg_wdata       = 32'd0;
    #30000;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    // three sectors back to back through both sets
    send_sector(make_sector(40, 1, 50, 3));
    send_sector(make_sector(3, 2, 50, 3));
    send_sector(make_sector(97, 3, 50, 3));
    wait_labels(3);
    register_access(1'b0, 4'h3, 32'd0, data);
    check_true($sformatf("SECTORS %0d after three sectors", data), data == 32'd3);

    // a new radius and minimum size for the next sector
    register_access(1'b1, 4'h0, 32'd120, data);
    register_access(1'b1, 4'h1, 32'd1, data);
    send_sector(make_sector(60, 4, 120, 1));
    wait_labels(4);

    // rst_n in mid-sector: that sector is lost, the next one is whole
    fork
      send_sector(make_sector(80, 5, 120, 1));
      begin
        repeat (40) @(posedge clk);
        #300;
        rst_n      = 1'b0;
        abort_send = 1'b1;
        repeat (3) @(posedge clk);
        #300;
        rst_n = 1'b1;
      end
    join
    abort_send = 1'b0;
    void'(sectors_sent.pop_back());
    label_id.delete();
    id_order.delete();
    register_access(1'b0, 4'h3, 32'd0, data);
    check_true($sformatf("SECTORS %0d after rst_n", data), data == 32'd0);
    send_sector(make_sector(50, 6, 120, 1));
    wait_labels(5);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "top smoke test failed");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "watchdog");
  end

endmodule
