// -----------------------------------------------------------------------------
// kdc_visited.sv  visited bitmap, owner field and clear engine
// -----------------------------------------------------------------------------

module kdc_visited #(
  parameter int TAGS       = 16,
  parameter int OWNER_BITS = $clog2(TAGS)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    expand_set,

  input  logic                    op_valid,
  output logic                    op_ready,
  input  logic [4:0]              op_word,
  input  logic [63:0]             op_mask,
  input  logic                    op_write,
  input  logic                    op_claim,
  input  logic [OWNER_BITS-1:0]   op_owner,
  input  logic                    op_sweep,
  input  logic [OWNER_BITS-1:0]   op_match,

  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [4:0]              res_word,
  output logic [63:0]             res_bits,
  output logic                    res_full,
  output logic                    res_write,
  output logic                    res_claim,
  output logic                    res_sweep,
  output logic [OWNER_BITS-1:0]   res_owner,
  output logic [TAGS-1:0]         res_present,

  output logic                    idle,

  input  logic                    clear_start,
  input  logic                    clear_set,
  input  logic [11:0]             clear_num_points,
  input  logic [3:0]              clear_depth,
  output logic                    clear_done,
  output logic                    clear_busy
);

  localparam int RESULTS = 8;

  // ---------------------------------------------------------------------------
  // Operation pipeline
  // ---------------------------------------------------------------------------

  logic                  s0_valid;
  logic [4:0]            s0_word;
  logic [63:0]           s0_mask;
  logic                  s0_write;
  logic                  s0_claim;
  logic [OWNER_BITS-1:0] s0_owner;
  logic                  s0_sweep;
  logic [OWNER_BITS-1:0] s0_match;

  logic                  s1_valid;
  logic [4:0]            s1_word;
  logic [63:0]           s1_mask;
  logic                  s1_write;
  logic                  s1_claim;
  logic [OWNER_BITS-1:0] s1_owner;
  logic                  s1_sweep;
  logic [OWNER_BITS-1:0] s1_match;

  logic                  s2_valid;
  logic [4:0]            s2_word;
  logic [63:0]           s2_mask;
  logic                  s2_write;
  logic                  s2_claim;
  logic [OWNER_BITS-1:0] s2_owner;
  logic                  s2_sweep;
  logic [OWNER_BITS-1:0] s2_match;
  logic [63:0]           s2_old;
  logic [63:0]           s2_pushed;
  logic [63:0]           s2_seen;
  logic [63:0]           s2_merged;

  logic                  s3_valid;
  logic [4:0]            s3_word;
  logic [63:0]           s3_bits;
  logic                  s3_full;
  logic                  s3_claim;
  logic                  s3_sweep;
  logic                  s3_write;
  logic [OWNER_BITS-1:0] s3_owner;
  logic [TAGS-1:0]       s3_present;

  logic [63:0]           sram_rdata;

  logic [3:0]            result_count;
  logic [2:0]            in_flight;

  // A sweep writes the owner field from its last stage, so the operation
  // behind it keeps one cycle of distance.
  assign in_flight = 3'(s0_valid) + 3'(s1_valid) + 3'(s2_valid) + 3'(s3_valid);
  assign op_ready  = (4'(in_flight) + result_count) < 4'(RESULTS) && !(s0_valid && s0_sweep);

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s0_valid <= op_valid && op_ready;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid && op_ready) begin
      s0_word  <= op_word;
      s0_mask  <= op_mask;
      s0_write <= op_write;
      s0_claim <= op_claim;
      s0_owner <= op_owner;
      s0_sweep <= op_sweep;
      s0_match <= op_match;
    end
    s1_word  <= s0_word;
    s1_mask  <= s0_mask;
    s1_write <= s0_write;
    s1_claim <= s0_claim;
    s1_owner <= s0_owner;
    s1_sweep <= s0_sweep;
    s1_match <= s0_match;
    s2_word  <= s1_word;
    s2_mask  <= s1_mask;
    s2_write <= s1_write;
    s2_claim <= s1_claim;
    s2_owner <= s1_owner;
    s2_sweep <= s1_sweep;
    s2_match <= s1_match;
    s2_old   <= sram_rdata;
    s3_word  <= s2_word;
    s3_bits  <= s2_write ? s2_pushed : s2_old;
    s3_full  <= &s2_merged;
    s3_claim <= s2_claim;
    s3_sweep <= s2_sweep;
    s3_write <= s2_write;
    s3_owner <= s2_owner;
  end

  // ---------------------------------------------------------------------------
  // Owner field
  // ---------------------------------------------------------------------------

  assign s2_pushed = s2_mask & ~s2_old;
  assign s2_seen   = s2_mask & s2_old;
  assign s2_merged = s2_write ? (s2_old | s2_mask) : s2_old;

  kdc_owner #(.TAGS(TAGS), .TAG_BITS(OWNER_BITS)) u_owner (
    .clk      (clk),
    .scan_en  (scan_en),
    .op_valid    (s2_valid && s2_write),
    .op_word     (s2_word),
    .op_set      (s2_pushed),
    .op_seen     (s2_seen),
    .op_tag      (s2_owner),
    .match_tag   (s2_match),
    .sweep_valid (s3_valid && s3_sweep),
    .sweep_word  (s3_word),
    .sweep_tag   (s3_owner),
    .present  (s3_present)
  );

  // ---------------------------------------------------------------------------
  // Clear engine
  // ---------------------------------------------------------------------------

  // Leaf k holds floor((k+1)N/2^D) - floor(kN/2^D) points, walked one leaf a
  // cycle with a running product; a finished word waits for a write cycle
  // that no test-and-set uses.
  logic        clear_running;
  logic        clear_set_q;
  logic [11:0] clear_count;
  logic [3:0]  clear_depth_q;
  logic [9:0]  clear_leaf;
  logic [21:0] clear_product;
  logic [11:0] clear_previous;
  logic [63:0] clear_bits;
  logic        clear_pending;
  logic [4:0]  clear_word;
  logic [63:0] clear_data;

  logic [11:0] leaf_bound;
  logic [11:0] leaf_size;
  logic        leaf_real;
  logic [3:0]  leaf_invalid;
  logic        clear_step;
  logic        clear_write;

  assign leaf_bound = 12'(clear_product >> clear_depth_q);
  assign leaf_size  = leaf_bound - clear_previous;
  assign leaf_real  = (clear_leaf >> clear_depth_q) == 10'd0;

  always_comb begin
    leaf_invalid = 4'b1111;
    if (leaf_real) begin
      case (leaf_size[2:0])
        3'd1:    leaf_invalid = 4'b1110;
        3'd2:    leaf_invalid = 4'b1100;
        3'd3:    leaf_invalid = 4'b1000;
        3'd4:    leaf_invalid = 4'b0000;
        default: leaf_invalid = 4'b1111;
      endcase
    end
  end

  assign clear_write = clear_pending && !(s0_valid && s0_write);
  assign clear_step  = clear_running && !clear_pending && !clear_leaf[9];

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_running <= 1'b0;
      clear_pending <= 1'b0;
      clear_done    <= 1'b0;
    end else begin
      if (clear_start) begin
        clear_running <= 1'b1;
        clear_done    <= 1'b0;
      end else if (clear_running && clear_leaf[9] && !clear_pending) begin
        clear_running <= 1'b0;
        clear_done    <= 1'b1;
      end

      if (clear_step && clear_leaf[3:0] == 4'd15)
        clear_pending <= 1'b1;
      else if (clear_write)
        clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_set_q    <= clear_set;
      clear_count    <= clear_num_points;
      clear_depth_q  <= clear_depth;
      clear_leaf     <= 10'd0;
      clear_product  <= 22'(clear_num_points);
      clear_previous <= 12'd0;
    end else if (clear_step) begin
      // Constant selects only: Yosys writes a part-select target with a
      // variable offset out as a select at a negative offset, and Verilator
      // reads that at offset zero.
      for (int nibble = 0; nibble < 16; nibble++) begin
        if (clear_leaf[3:0] == 4'(nibble)) begin
          clear_bits[4*nibble +: 4] <= leaf_invalid;
        end
      end
      clear_leaf     <= clear_leaf + 10'd1;
      clear_product  <= clear_product + 22'(clear_count);
      clear_previous <= leaf_bound;
      if (clear_leaf[3:0] == 4'd15) begin
        clear_word <= clear_leaf[8:4];
        clear_data <= {leaf_invalid, clear_bits[59:0]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bitmap macro
  // ---------------------------------------------------------------------------

  // The set bits are written in the same cycle as the read. The macro returns
  // the old word to that read and the new word to any later one, so the next
  // operation on the word needs no bypass.
  logic        sram_write;
  logic [5:0]  sram_write_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_write_mask;

  assign sram_write         = (s0_valid && s0_write) || clear_write;
  assign sram_write_address = (s0_valid && s0_write) ? {expand_set, s0_word} : {clear_set_q, clear_word};
  assign sram_write_data    = (s0_valid && s0_write) ? 64'hFFFF_FFFF_FFFF_FFFF : clear_data;
  assign sram_write_mask    = (s0_valid && s0_write) ? s0_mask : 64'hFFFF_FFFF_FFFF_FFFF;

  kdc_sram_visited u_bitmap (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (s0_valid),
    .rd_addr ({expand_set, s0_word}),
    .rd_data (sram_rdata),
    .wr_en   (sram_write),
    .wr_addr (sram_write_address),
    .wr_data (sram_write_data),
    .wr_mask (sram_write_mask)
  );

  // ---------------------------------------------------------------------------
  // Result queue
  // ---------------------------------------------------------------------------

  logic [4:0]            queue_word    [RESULTS];
  logic [63:0]           queue_bits    [RESULTS];
  logic                  queue_full    [RESULTS];
  logic                  queue_write   [RESULTS];
  logic                  queue_claim   [RESULTS];
  logic                  queue_sweep   [RESULTS];
  logic [OWNER_BITS-1:0] queue_owner   [RESULTS];
  logic [TAGS-1:0]       queue_present [RESULTS];
  logic [2:0]            queue_head;
  logic [2:0]            queue_tail;

  logic        queue_push;
  logic        queue_pop;

  assign queue_push = s3_valid;
  assign queue_pop  = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head   <= 3'd0;
      queue_tail   <= 3'd0;
      result_count <= 4'd0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 3'd1;
      if (queue_pop)
        queue_head <= queue_head + 3'd1;
      result_count <= result_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_word[queue_tail]    <= s3_word;
      queue_bits[queue_tail]    <= s3_bits;
      queue_full[queue_tail]    <= s3_full;
      queue_write[queue_tail]   <= s3_write;
      queue_claim[queue_tail]   <= s3_claim;
      queue_sweep[queue_tail]   <= s3_sweep;
      queue_owner[queue_tail]   <= s3_owner;
      queue_present[queue_tail] <= s3_present;
    end
  end

  assign res_valid = result_count != 4'd0;
  assign res_word  = queue_word[queue_head];
  assign res_bits  = queue_bits[queue_head];
  assign res_full  = queue_full[queue_head];
  assign res_write   = queue_write[queue_head];
  assign res_claim   = queue_claim[queue_head];
  assign res_sweep   = queue_sweep[queue_head];
  assign res_owner   = queue_owner[queue_head];
  assign res_present = queue_present[queue_head];

  assign clear_busy = clear_running;

  assign idle = !s0_valid && !s1_valid && !s2_valid && !s3_valid && result_count == 4'd0;

endmodule
