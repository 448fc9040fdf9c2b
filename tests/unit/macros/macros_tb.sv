// -----------------------------------------------------------------------------
// macros_tb.sv  write, overwrite and read-back of the SRAM wrappers
// -----------------------------------------------------------------------------

module macros_tb;

  logic clk = 1'b0;
  int   errors;
  int   checks;

  always #1 clk = ~clk;

  // Stimulus changes and read data is sampled on the falling edge, away from
  // the gated clocks' rising edges.

  // -------------------------------------------------------------------------
  // Devices
  // -------------------------------------------------------------------------

  logic         point_ce;
  logic         point_we;
  logic [7:0]   point_addr;
  logic [127:0] point_wdata;
  logic [127:0] point_rdata;

  logic         node_ce;
  logic         node_we;
  logic [7:0]   node_addr;
  logic [31:0]  node_wdata;
  logic [31:0]  node_rdata;

  logic         stack_ce;
  logic         stack_we;
  logic [5:0]   stack_addr;
  logic [27:0]  stack_wdata;
  logic [27:0]  stack_rdata;

  logic         visited_rd_en;
  logic [5:0]   visited_rd_addr;
  logic [63:0]  visited_rd_data;
  logic         visited_wr_en;
  logic [5:0]   visited_wr_addr;
  logic [63:0]  visited_wr_data;
  logic [63:0]  visited_wr_mask;

  kdc_sram_point u_point (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (point_ce),
    .we      (point_we),
    .addr    (point_addr),
    .wdata   (point_wdata),
    .rdata   (point_rdata)
  );

  kdc_sram_node u_node (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (node_ce),
    .we      (node_we),
    .addr    (node_addr),
    .wdata   (node_wdata),
    .rdata   (node_rdata)
  );

  kdc_sram_stack u_stack (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (stack_ce),
    .we      (stack_we),
    .addr    (stack_addr),
    .wdata   (stack_wdata),
    .rdata   (stack_rdata)
  );

  kdc_sram_visited u_visited (
    .clk     (clk),
    .scan_en (1'b0),
    .rd_en   (visited_rd_en),
    .rd_addr (visited_rd_addr),
    .rd_data (visited_rd_data),
    .wr_en   (visited_wr_en),
    .wr_addr (visited_wr_addr),
    .wr_data (visited_wr_data),
    .wr_mask (visited_wr_mask)
  );

  // -------------------------------------------------------------------------
  // Reference contents
  // -------------------------------------------------------------------------

  logic [127:0] point_expect   [256];
  logic [31:0]  node_expect    [256];
  logic [27:0]  stack_expect   [64];
  logic [63:0]  visited_expect [64];

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic check(string what, logic [127:0] seen, logic [127:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $error("%s: read %h, expected %h", what, seen, expected);
    end
  endtask

  task automatic idle_all();
    point_ce      <= 1'b0;
    point_we      <= 1'b0;
    node_ce       <= 1'b0;
    node_we       <= 1'b0;
    stack_ce      <= 1'b0;
    stack_we      <= 1'b0;
    visited_rd_en <= 1'b0;
    visited_wr_en <= 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Single-port macros
  // -------------------------------------------------------------------------

  task automatic point_access(logic write, int address, logic [127:0] data);
    point_ce    <= 1'b1;
    point_we    <= write;
    point_addr  <= address[7:0];
    point_wdata <= data;
    @(negedge clk);
    point_ce    <= 1'b0;
    point_we    <= 1'b0;
    point_wdata <= random_word();
  endtask

  task automatic test_point();
    logic [127:0] data;

    // fill
    for (int a = 0; a < 256; a++) begin
      data = random_word();
      point_expect[a] = data;
      point_access(1'b1, a, data);
    end

    // overwrite every third word, checking the old word on rd_out
    for (int a = 0; a < 256; a += 3) begin
      data = ~point_expect[a] ^ {4{32'h0F0F_00FF}};
      point_access(1'b1, a, data);
      @(negedge clk);
      check("point write returns old word", point_rdata, point_expect[a]);
      point_expect[a] = data;
    end

    // read back, back to back
    point_ce   <= 1'b1;
    point_we   <= 1'b0;
    point_addr <= 8'd0;
    for (int a = 1; a <= 256; a++) begin
      @(negedge clk);
      point_addr <= a[7:0];
      if (a == 256)
        point_ce <= 1'b0;
      check("point read", point_rdata, point_expect[a-1]);
    end

    // held while idle
    repeat (5) @(negedge clk);
    check("point hold", point_rdata, point_expect[255]);
  endtask

  task automatic test_node();
    logic [31:0] data;

    for (int a = 0; a < 256; a++) begin
      data = $urandom();
      node_expect[a] = data;
      node_ce    <= 1'b1;
      node_we    <= 1'b1;
      node_addr  <= a[7:0];
      node_wdata <= data;
      @(negedge clk);
    end
    for (int a = 255; a >= 0; a -= 2) begin
      data = $urandom();
      node_addr  <= a[7:0];
      node_wdata <= data;
      @(negedge clk);
      check("node write returns old word", node_rdata, node_expect[a]);
      node_expect[a] = data;
    end
    node_we <= 1'b0;
    for (int a = 0; a < 256; a++) begin
      node_addr <= a[7:0];
      @(negedge clk);
      check("node read", node_rdata, node_expect[a]);
    end
    node_ce <= 1'b0;
    repeat (3) @(negedge clk);
    check("node hold", node_rdata, node_expect[255]);
  endtask

  task automatic test_stack();
    logic [27:0] data;

    for (int a = 0; a < 64; a++) begin
      data = 28'($urandom());
      stack_expect[a] = data;
      stack_ce    <= 1'b1;
      stack_we    <= 1'b1;
      stack_addr  <= a[5:0];
      stack_wdata <= data;
      @(negedge clk);
      stack_ce    <= 1'b0;
      stack_we    <= 1'b0;
      @(negedge clk);
    end

    // push and pop pattern: write then read the same entry
    for (int a = 0; a < 64; a += 5) begin
      data = 28'($urandom());
      stack_ce    <= 1'b1;
      stack_we    <= 1'b1;
      stack_addr  <= a[5:0];
      stack_wdata <= data;
      @(negedge clk);
      check("stack write returns old word", stack_rdata, stack_expect[a]);
      stack_we    <= 1'b0;
      @(negedge clk);
      check("stack read after write", stack_rdata, data);
      stack_ce    <= 1'b0;
      stack_expect[a] = data;
    end

    for (int a = 63; a >= 0; a--) begin
      stack_ce   <= 1'b1;
      stack_addr <= a[5:0];
      @(negedge clk);
      stack_ce   <= 1'b0;
      @(negedge clk);
      check("stack read", stack_rdata, stack_expect[a]);
    end
  endtask

  // -------------------------------------------------------------------------
  // Register file with write mask
  // -------------------------------------------------------------------------

  task automatic test_visited();
    logic [63:0] data;
    logic [63:0] mask;

    // full writes
    for (int a = 0; a < 64; a++) begin
      data = {$urandom(), $urandom()};
      visited_expect[a] = data;
      visited_wr_en   <= 1'b1;
      visited_wr_addr <= a[5:0];
      visited_wr_data <= data;
      visited_wr_mask <= '1;
      @(negedge clk);
    end

    // masked overwrites, reading the same word in the same cycle
    for (int a = 0; a < 64; a++) begin
      data = {$urandom(), $urandom()};
      mask = {$urandom(), $urandom()};
      visited_rd_en   <= 1'b1;
      visited_rd_addr <= a[5:0];
      visited_wr_en   <= 1'b1;
      visited_wr_addr <= a[5:0];
      visited_wr_data <= data;
      visited_wr_mask <= mask;
      @(negedge clk);
      check("visited read during write returns old word", visited_rd_data, visited_expect[a]);
      visited_expect[a] = (visited_expect[a] & ~mask) | (data & mask);
    end

    // empty mask writes nothing
    visited_rd_en   <= 1'b0;
    visited_wr_en   <= 1'b1;
    visited_wr_addr <= 6'd17;
    visited_wr_data <= ~visited_expect[17];
    visited_wr_mask <= '0;
    @(negedge clk);
    visited_wr_en   <= 1'b0;

    // read back
    for (int a = 0; a < 64; a++) begin
      visited_rd_en   <= 1'b1;
      visited_rd_addr <= a[5:0];
      @(negedge clk);
      check("visited read", visited_rd_data, visited_expect[a]);
    end
    visited_rd_en <= 1'b0;
    repeat (3) @(negedge clk);
    check("visited hold", visited_rd_data, visited_expect[63]);
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    errors = 0;
    checks = 0;
    idle_all();
    repeat (3) @(negedge clk);
    test_point();
    test_node();
    test_stack();
    test_visited();
    repeat (2) @(negedge clk);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "macro models failed");
    $finish;
  end

endmodule
