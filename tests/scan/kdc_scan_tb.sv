// -----------------------------------------------------------------------------
// kdc_scan_tb.sv  scan shift through every chain of the netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module kdc_scan_tb;

  localparam int  CHAINS      = 8;
  localparam int  RANDOM_BITS = 512;
  localparam int  STAGGER     = 8;
  localparam int  MARGIN      = 16;
  localparam time PERIOD      = 10ns;

  logic              clk       = 1'b0;
  logic              cfg_clk   = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  logic        pt_ready;
  logic        lbl_valid;
  logic        lbl_last;
  logic [31:0] lbl_data;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // Shift mode: both test controls high, both resets released.
  // test_mode takes the reset synchronizers out of the path, and the scan
  // flops have no reset of their own, so the resets play no part in a shift.
  kdc dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (1'b1),
    .pt_valid  (1'b0),
    .pt_ready  (pt_ready),
    .pt_last   (1'b0),
    .pt_data   (64'd0),
    .lbl_valid (lbl_valid),
    .lbl_ready (1'b0),
    .lbl_last  (lbl_last),
    .lbl_data  (lbl_data),
    .cfg_req   (1'b0),
    .cfg_write (1'b0),
    .cfg_ack   (cfg_ack),
    .cfg_addr  (4'd0),
    .cfg_wdata (32'd0),
    .cfg_rdata (cfg_rdata),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) cfg_clk = ~cfg_clk;

  // ---------------------------------------------------------------------------
  // Expected chains
  // ---------------------------------------------------------------------------

  logic [31:0] chain_word [CHAINS];
  int          length     [CHAINS];
  logic        polarity   [CHAINS];
  int          longest;

  // ---------------------------------------------------------------------------
  // Observations
  // ---------------------------------------------------------------------------

  logic             rest_level   [CHAINS];
  int               measured     [CHAINS];
  int               toggles      [CHAINS];
  int               mismatches   [CHAINS];
  int               compared     [CHAINS];
  logic [31:0]      lfsr         [CHAINS];
  logic [CHAINS-1:0] sent        [];
  logic [CHAINS-1:0] seen;

  // One shift cycle: the bits are driven after a falling edge, the rising
  // edge shifts them in, and scan_out is read at the next falling edge.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] observed);
    scan_in = bits;
    @(negedge clk);
    observed = scan_out;
  endtask

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    string chains_file;
    int    cycles;
    int    failures;

    if (!$value$plusargs("chains=%s", chains_file))
      $fatal(1, "no chain description given (+chains=FILE)");
    $readmemh(chains_file, chain_word);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]   = int'(chain_word[chain][30:0]);
      polarity[chain] = chain_word[chain][31];
      if (length[chain] < 1)
        $fatal(1, "chain %0d has no length in %s", chain, chains_file);
      if (length[chain] > longest)
        longest = length[chain];
    end

    @(negedge clk);

    // flush with zeros
    for (int cycle = 0; cycle < longest + MARGIN; cycle++)
      shift('0, seen);
    for (int chain = 0; chain < CHAINS; chain++)
      rest_level[chain] = seen[chain];

    // walking one, staggered so that a chain fed from another port shows
    // a wrong length
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      toggles[chain]  = 0;
    end
    cycles = longest + STAGGER * CHAINS + MARGIN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = (cycle == STAGGER * chain);
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (seen[chain] != rest_level[chain]) begin
          toggles[chain]++;
          if (measured[chain] < 0)
            measured[chain] = cycle - STAGGER * chain + 1;
        end
      end
    end

    // pseudo-random bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]       = 32'h1D87_2B41 ^ (32'h0101_0101 * (chain + 1));
      mismatches[chain] = 0;
      compared[chain]   = 0;
    end
    cycles = longest + RANDOM_BITS;
    sent   = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = (cycle < RANDOM_BITS) ? lfsr[chain][0] : 1'b0;
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      sent[cycle] = bits;
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int origin;
        origin = cycle - length[chain] + 1;
        if (origin >= 0 && origin < RANDOM_BITS) begin
          compared[chain]++;
          if (seen[chain] != (sent[origin][chain] ^ polarity[chain]))
            mismatches[chain]++;
        end
      end
    end

    // results
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic pass;
      pass = measured[chain] == length[chain] && toggles[chain] == 1 &&
             rest_level[chain] == polarity[chain] && mismatches[chain] == 0 &&
             compared[chain] == RANDOM_BITS;
      if (!pass)
        failures++;
      $display("chain %0d  length %5d  expected %5d  toggles %4d  %s  expected %s  random bits %4d  mismatches %4d  %s",
               chain, measured[chain], length[chain], toggles[chain],
               rest_level[chain] ? "inverting    " : "non-inverting",
               polarity[chain] ? "inverting    " : "non-inverting",
               compared[chain], mismatches[chain], pass ? "PASS" : "FAIL");
    end

    if (failures != 0)
      $fatal(1, "scan shift FAILED: %0d of %0d chains", failures, CHAINS);
    $display("scan shift PASSED: %0d chains", CHAINS);
    $finish;
  end

endmodule
