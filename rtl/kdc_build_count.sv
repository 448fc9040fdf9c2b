// -----------------------------------------------------------------------------
// kdc_build_count.sv  256-bin radix histogram and median bin search
// -----------------------------------------------------------------------------

module kdc_build_count (
  input  logic         clk,
  input  logic         rst,

  // counting
  input  logic         clear,
  input  logic         pass_low,
  input  logic [1:0]   axis,
  input  logic [7:0]   high_byte,
  input  logic         in_valid,
  input  logic [7:0]   in_mask,
  input  logic [511:0] in_data,

  // bin search
  input  logic         search_start,
  input  logic [11:0]  search_rank,
  output logic         search_done,
  output logic [7:0]   search_bin,
  output logic [11:0]  search_below
);

  // Counters are cumulative: bin b holds the number of keys <= b, so the
  // search compares against the counters directly and needs no adder tree.
  logic [11:0] tally [256];

  // ---------------------------------------------------------------------------
  // Key extraction
  // ---------------------------------------------------------------------------
  logic [7:0] key_byte  [8];
  logic [7:0] key_valid;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [15:0] key;
      key = in_data[64*slot + 16*axis +: 16] ^ 16'h8000;
      key_byte[slot] <= pass_low ? key[7:0] : key[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= '0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        logic [15:0] key;
        key = in_data[64*slot + 16*axis +: 16] ^ 16'h8000;
        key_valid[slot] <= in_valid & in_mask[slot] & (~pass_low | (key[15:8] == high_byte));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Thermometer decode and per-bin increment
  // ---------------------------------------------------------------------------
  logic [15:0] high_less  [8];
  logic [15:0] high_equal [8];
  logic [15:0] low_atmost [8];
  logic [3:0]  increment  [256];

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      for (int value = 0; value < 16; value++) begin
        high_less[slot][value]  = key_valid[slot] & (key_byte[slot][7:4] < value);
        high_equal[slot][value] = key_valid[slot] & (key_byte[slot][7:4] == value);
        low_atmost[slot][value] = key_byte[slot][3:0] <= value;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bin = 0; bin < 256; bin++) begin
      logic [3:0] sum;
      sum = '0;
      for (int slot = 0; slot < 8; slot++) begin
        sum = sum + {3'd0, high_less[slot][bin/16] | (high_equal[slot][bin/16] & low_atmost[slot][bin%16])};
      end
      increment[bin] <= sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int bin = 0; bin < 256; bin++) begin
      if (clear) begin
        tally[bin] <= '0;
      end else begin
        tally[bin] <= tally[bin] + {8'd0, increment[bin]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Search, group level
  // ---------------------------------------------------------------------------
  logic [3:0]  search_stage;
  logic [3:0]  group_found;
  logic [15:0] group_above;
  logic [11:0] row        [16];
  logic [11:0] row_before;
  logic [15:0] bin_above;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_stage <= '0;
    end else begin
      search_stage <= {search_stage[2:0], search_start};
    end
  end

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_above[group] = tally[16*group + 15] > search_rank;
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      group_found <= 4'd15;
      for (int group = 15; group >= 0; group--) begin
        if (group_above[group]) begin
          group_found <= group[3:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Search, bin level
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (search_stage[0]) begin
      for (int index = 0; index < 16; index++) begin
        row[index] <= tally[{group_found, index[3:0]}];
      end
      row_before <= (group_found == 4'd0) ? 12'd0 : tally[{group_found, 4'd0} - 8'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (search_stage[1]) begin
      for (int index = 0; index < 16; index++) begin
        bin_above[index] <= row[index] > search_rank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_stage[2]) begin
      search_bin   <= {group_found, 4'd15};
      search_below <= row[14];
      for (int index = 15; index >= 0; index--) begin
        if (bin_above[index]) begin
          search_bin   <= {group_found, index[3:0]};
          search_below <= (index == 0) ? row_before : row[(index + 15) % 16];
        end
      end
    end
  end

  assign search_done = search_stage[3];

endmodule
