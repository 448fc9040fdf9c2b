// -----------------------------------------------------------------------------
// kdc_owner.sv  cluster tag of each marked slot
// -----------------------------------------------------------------------------

module kdc_owner #(
  parameter int TAGS     = 16,
  parameter int TAG_BITS = $clog2(TAGS)
) (
  input  logic                clk,
  input  logic                scan_en,

  input  logic                op_valid,
  input  logic [4:0]          op_word,
  input  logic [63:0]         op_set,
  input  logic [63:0]         op_seen,
  input  logic [TAG_BITS-1:0] op_tag,

  input  logic [TAG_BITS-1:0] match_tag,
  input  logic                sweep_valid,
  input  logic [4:0]          sweep_word,
  input  logic [TAG_BITS-1:0] sweep_tag,

  output logic [TAGS-1:0]     present
);

  // ---------------------------------------------------------------------------
  // Word read and write
  // ---------------------------------------------------------------------------

  // The word of the operation is read, the slots that it sets take its tag,
  // and the whole word is written back through the word's own clock gate.
  // One common write word replaces a hold mux on each of the 2,048 owners.
  // The next operation on the word reads the new owners. The field needs no
  // clear: a slot is read only after an operation of this sector set it.
  //
  // A sweep writes its word one stage later, from the owners read and
  // compared in the stage before, so that the compare stays off the write
  // word. The bitmap accepts no operation in the cycle after a sweep, so no
  // operation is in this stage while a sweep writes.
  logic [63:0][TAG_BITS-1:0] owner [32];
  logic [63:0][TAG_BITS-1:0] current_word;
  logic [63:0][TAG_BITS-1:0] write_word;
  logic [63:0][TAG_BITS-1:0] read_owner;
  logic [63:0]               read_match;
  logic [31:0]               word_clk;

  assign current_word = owner[op_word];

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      if (sweep_valid)
        write_word[b] = read_match[b] ? sweep_tag : read_owner[b];
      else
        write_word[b] = op_set[b] ? op_tag : current_word[b];
    end
  end

  for (genvar w = 0; w < 32; w++) begin : g_word
    kdc_clock_gate u_gate (
      .clk       (clk),
      .enable    ((op_valid && op_word == 5'(w) && op_set != 64'd0) || (sweep_valid && sweep_word == 5'(w))),
      .scan_en   (scan_en),
      .gated_clk (word_clk[w])
    );

    logic [63:0][TAG_BITS-1:0] word_owner;

    always_ff @(posedge word_clk[w]) begin
      word_owner <= write_word;
    end

    assign owner[w] = word_owner;
  end

  // ---------------------------------------------------------------------------
  // Tags present among the slots found set
  // ---------------------------------------------------------------------------

  logic [63:0]               read_seen;

  always_ff @(posedge clk) begin
    read_owner <= current_word;
    for (int b = 0; b < 64; b++)
      read_match[b] <= current_word[b] == match_tag;
    read_seen  <= op_valid ? op_seen : 64'd0;
  end

  always_comb begin
    present = '0;
    for (int t = 0; t < TAGS; t++) begin
      for (int b = 0; b < 64; b++) begin
        if (read_seen[b] && read_owner[b] == TAG_BITS'(t))
          present[t] = 1'b1;
      end
    end
  end

endmodule
