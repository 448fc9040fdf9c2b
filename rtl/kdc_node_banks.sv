// -----------------------------------------------------------------------------
// kdc_node_banks.sv  four node banks, reads before queued writes
// -----------------------------------------------------------------------------

module kdc_node_banks
  import kdc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 write_set,

  // reads of the expand set's tree, data the cycle after ce
  input  logic [3:0]           rd_ce,
  input  logic [3:0][7:0]      rd_addr,
  output logic [3:0][31:0]     rd_data,

  // builder writes to the fill set's tree
  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic [NODE_BITS-1:0] wr_index,
  input  logic [31:0]          wr_data,
  output logic                 write_idle
);

  // ---------------------------------------------------------------------------
  // Held write
  // ---------------------------------------------------------------------------

  logic        held_valid;
  logic [1:0]  held_bank;
  logic [7:0]  held_addr;
  logic [31:0] held_data;
  logic        held_commit;

  // A write goes to its bank in the first cycle without a read there.
  assign held_commit = held_valid && !rd_ce[held_bank];
  assign wr_ready    = !held_valid;
  assign write_idle  = !held_valid;

  always_ff @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else if (wr_valid && wr_ready)
      held_valid <= 1'b1;
    else if (held_commit)
      held_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (wr_valid && wr_ready) begin
      held_bank <= wr_index[1:0];
      held_addr <= {write_set, wr_index[NODE_BITS-1:2]};
      held_data <= wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       write;
    logic       ce;
    logic [7:0] addr;

    assign write = held_valid && !rd_ce[bank] && (held_bank == bank[1:0]);
    assign ce    = rd_ce[bank] || write;
    assign addr  = rd_ce[bank] ? rd_addr[bank] : held_addr;

    kdc_sram_node u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (write),
      .addr    (addr),
      .wdata   (held_data),
      .rdata   (rd_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // no write is lost: a held write is never replaced and keeps its tree
  assert property (@(posedge clk) disable iff (rst)
    held_valid && !held_commit |=> held_valid && $stable(held_addr) && $stable(held_data));

  assert property (@(posedge clk) disable iff (rst)
    held_valid |-> held_addr[7] == write_set);

endmodule
