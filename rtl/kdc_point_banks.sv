// -----------------------------------------------------------------------------
// kdc_point_banks.sv  two point sets of four banks each
// -----------------------------------------------------------------------------

module kdc_point_banks (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  fill_set,

  // builder, on the fill set
  input  logic [3:0]            build_bank_ce,
  input  logic [3:0]            build_bank_we,
  input  logic [3:0][7:0]       build_bank_addr,
  input  logic [3:0][127:0]     build_bank_wdata,
  output logic [3:0][127:0]     build_bank_rdata,

  // point crossbar, on the expand set
  input  logic [3:0]            xbar_bank_ce,
  input  logic [3:0][7:0]       xbar_bank_addr,
  output logic [3:0][127:0]     xbar_bank_rdata
);

  logic [1:0][3:0]        bank_ce;
  logic [1:0][3:0]        bank_we;
  logic [1:0][3:0][7:0]   bank_addr;
  logic [1:0][3:0][127:0] bank_rdata;
  logic [1:0]             set_clk;

  for (genvar set = 0; set < 2; set++) begin : g_set

    // ownership
    logic builder_owns;

    assign builder_owns = (fill_set == set[0]);

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign bank_ce[set][bank]   = builder_owns ? build_bank_ce[bank] : xbar_bank_ce[bank];
      assign bank_we[set][bank]   = builder_owns && build_bank_we[bank];
      assign bank_addr[set][bank] = builder_owns ? build_bank_addr[bank] : xbar_bank_addr[bank];

      kdc_sram_point u_sram (
        .clk     (set_clk[set]),
        .scan_en (scan_en),
        .ce      (bank_ce[set][bank]),
        .we      (bank_we[set][bank]),
        .addr    (bank_addr[set][bank]),
        .wdata   (build_bank_wdata[bank]),
        .rdata   (bank_rdata[set][bank])
      );
    end

    // set clock, open while any bank of the set is accessed
    kdc_clock_gate u_set_gate (
      .clk       (clk),
      .enable    (rst || (|bank_ce[set])),
      .scan_en   (scan_en),
      .gated_clk (set_clk[set])
    );
  end

  // read data by owner
  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    assign build_bank_rdata[bank] = fill_set ? bank_rdata[1][bank] : bank_rdata[0][bank];
    assign xbar_bank_rdata[bank]  = fill_set ? bank_rdata[0][bank] : bank_rdata[1][bank];
  end

endmodule
