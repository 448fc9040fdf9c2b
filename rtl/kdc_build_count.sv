// -----------------------------------------------------------------------------
// kdc_build_count.sv  16-bin radix select of a node's median key
// -----------------------------------------------------------------------------

module kdc_build_count (
  input  logic              clk,
  input  logic              rst,

  // node
  input  logic              start,
  input  logic [7:0]        first_group,
  input  logic [8:0]        group_count,
  input  logic [11:0]       rank,
  input  logic [1:0]        axis,
  output logic              done,
  output logic [15:0]       median,
  output logic [1:0]        median_open,
  output logic [11:0]       ties,

  // group reads, data in rd_data two cycles after the grant
  output logic              read_valid,
  input  logic              read_grant,
  output logic [7:0]        read_group,
  input  logic [3:0][127:0] rd_data,
  input  logic [7:0]        slot_valid
);

  // Keys are the coordinates with the sign bit inverted, so that unsigned
  // order is signed order. Up to four passes of four bits each find the key of
  // the given rank. Counter b starts a pass at -(rank + 1) and adds the keys
  // whose digit is b or less, so its sign bit tells whether the rank lies at or
  // below bin b, and its complement is the rank left inside the next bin.
  //
  // A counter that ends a pass at zero shows that the rank is the last key of
  // its bin. Every key of that bin then goes left, so the select ends there
  // with the digits found so far, median_open digits below them left zero,
  // and the partition finds the split itself.

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  logic       running;
  logic       reading;
  logic [8:0] read_index;
  logic [1:0] pass;
  logic [1:0] gap;
  logic [1:0] node_axis;
  logic [7:0] node_first;
  logic [8:0] node_groups;
  logic       issue;
  logic       issue_first;
  logic       issue_last;

  assign read_valid  = reading && gap == 2'd0;
  assign read_group  = node_first + read_index[7:0];
  assign issue       = read_valid && read_grant;
  assign issue_first = read_index == 9'd0;
  assign issue_last  = read_index == node_groups - 9'd1;

  // ---------------------------------------------------------------------------
  // Pipeline flags: read, data, digits, increments, counters
  // ---------------------------------------------------------------------------
  logic [4:0] stage_valid;
  logic [4:0] stage_first;
  logic [4:0] stage_last;
  logic       search;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
      search      <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:0], issue};
      stage_first <= {stage_first[3:0], issue & issue_first};
      stage_last  <= {stage_last[3:0],  issue & issue_last};
      search      <= stage_last[4];
      // reads of a pass that an early end leaves unused
      if (search && last_of_bin) begin
        stage_valid <= '0;
        stage_first <= '0;
        stage_last  <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Keys, registered from the banks
  // ---------------------------------------------------------------------------
  logic [7:0][15:0] key;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      for (int slot = 0; slot < 8; slot++) begin
        key[slot] <= rd_data[slot / 2][64*(slot % 2) + 16*node_axis +: 16] ^ 16'h8000;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Digits and prefix match
  // ---------------------------------------------------------------------------
  logic [1:0]  position;
  logic [15:0] prefix;
  logic [15:0] prefix_mask;
  logic [7:0][3:0] digit;
  logic [7:0]  counted;

  always_comb begin
    case (position)
      2'd3:    prefix_mask = 16'h0000;
      2'd2:    prefix_mask = 16'hF000;
      2'd1:    prefix_mask = 16'hFF00;
      default: prefix_mask = 16'hFFF0;
    endcase
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      digit[slot]   <= key[slot][4*position +: 4];
      counted[slot] <= stage_valid[2] & slot_valid[slot] & (((key[slot] ^ prefix) & prefix_mask) == 16'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Increments: keys at or below each bin
  // ---------------------------------------------------------------------------
  logic [15:0][3:0] increment;

  always_ff @(posedge clk) begin
    for (int bin = 0; bin < 16; bin++) begin
      logic [3:0] sum;
      sum = '0;
      for (int slot = 0; slot < 8; slot++) begin
        sum = sum + {3'd0, counted[slot] & (digit[slot] <= bin[3:0])};
      end
      increment[bin] <= sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  logic [11:0] remaining;
  logic [15:0][12:0] counter;
  logic [12:0] counter_start;

  assign counter_start = ~{1'b0, remaining};

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      for (int bin = 0; bin < 16; bin++) begin
        counter[bin] <= (stage_first[4] ? counter_start : counter[bin]) + {9'd0, increment[bin]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bin search
  // ---------------------------------------------------------------------------
  logic [3:0]  found_bin;
  logic [11:0] found_rank;

  always_comb begin
    found_bin  = 4'd15;
    found_rank = ~counter[14][11:0];
    for (int bin = 15; bin >= 0; bin--) begin
      if (!counter[bin][12]) begin
        found_bin  = bin[3:0];
        found_rank = (bin == 0) ? remaining : ~counter[(bin + 15) % 16][11:0];
      end
    end
  end

  logic last_of_bin;

  always_comb begin
    last_of_bin = 1'b0;
    for (int bin = 0; bin < 16; bin++) begin
      last_of_bin = last_of_bin | (counter[bin] == 13'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      reading <= 1'b0;
      done    <= 1'b0;
      gap     <= '0;
    end else begin
      done <= 1'b0;

      if (start) begin
        running     <= 1'b1;
        reading     <= 1'b1;
        read_index  <= '0;
        pass        <= '0;
        gap         <= '0;
        position    <= 2'd3;
        prefix      <= '0;
        remaining   <= rank;
        node_axis   <= axis;
        node_first  <= first_group;
        node_groups <= group_count;
      end

      if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end

      // The next pass may read three cycles after the last read of this
      // one, because its digits meet the new prefix only after the search.
      if (issue) begin
        read_index <= read_index + 9'd1;
        if (issue_last) begin
          read_index <= '0;
          pass       <= pass + 2'd1;
          gap        <= 2'd3;
          if (pass == 2'd3) begin
            reading <= 1'b0;
          end
        end
      end

      if (search) begin
        // Constant selects only: Yosys writes a part-select target with a
        // variable offset out as a select at a negative offset, and Verilator
        // reads that at offset zero.
        for (int nibble = 0; nibble < 4; nibble++) begin
          if (position == 2'(nibble)) begin
            prefix[4*nibble +: 4] <= found_bin;
          end
        end
        remaining <= found_rank;
        position  <= position - 2'd1;
        if (position == 2'd0 || last_of_bin) begin
          running     <= 1'b0;
          reading     <= 1'b0;
          done        <= 1'b1;
          ties        <= found_rank + 12'd1;
          median_open <= position;
          for (int nibble = 0; nibble < 4; nibble++) begin
            if (2'(nibble) > position) begin
              median[4*nibble +: 4] <= prefix[4*nibble +: 4];
            end else if (2'(nibble) == position) begin
              median[4*nibble +: 4] <= found_bin;
            end else begin
              median[4*nibble +: 4] <= 4'h0;
            end
          end
        end
      end
    end
  end

endmodule
