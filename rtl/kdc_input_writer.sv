// -----------------------------------------------------------------------------
// kdc_input_writer.sv  point stream slots and group writes
// -----------------------------------------------------------------------------

module kdc_input_writer (
  input  logic         clk,
  input  logic         rst,

  // point stream
  input  logic         pt_valid,
  input  logic         pt_ready,
  input  logic         pt_last,
  input  logic [63:0]  pt_data,
  input  logic         fill_enable,
  output logic         in_ready,

  // accepted point a cycle later, and the group write it completes
  output logic         point_write,
  output logic [2:0]   point_slot,
  output logic [63:0]  point_data,
  output logic         group_write,
  output logic [7:0]   group_index,

  // sector events
  output logic         first_point,
  output logic         sector_end,
  output logic [11:0]  sector_points,
  output logic         overflow
);

  logic        accept;
  logic        sealed;
  logic [11:0] count;
  logic        room;

  assign in_ready = fill_enable & ~sealed;
  assign accept   = pt_valid & pt_ready;
  assign room     = ~count[11];

  // The group register takes the point one cycle after it is accepted,
  // and its group write is issued in that cycle, so the bank takes the group
  // at the edge where the following point may enter it.
  always_ff @(posedge clk) begin
    point_data <= pt_data;
    if (accept) begin
      point_slot  <= count[2:0];
      group_index <= count[10:3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      point_write <= 1'b0;
      group_write <= 1'b0;
    end else begin
      point_write <= accept & room;
      group_write <= accept & room & ((count[2:0] == 3'd7) | pt_last);
    end
  end

  // slot counter and sealing
  always_ff @(posedge clk) begin
    if (rst) begin
      count  <= '0;
      sealed <= 1'b0;
    end else begin
      if (accept && pt_last) begin
        count  <= '0;
        sealed <= 1'b1;
      end else if (accept && room) begin
        count <= count + 12'd1;
      end
      if (!fill_enable) begin
        sealed <= 1'b0;
      end
    end
  end

  // sector events
  always_ff @(posedge clk) begin
    if (rst) begin
      first_point   <= 1'b0;
      sector_end    <= 1'b0;
      overflow      <= 1'b0;
      sector_points <= '0;
    end else begin
      first_point <= accept & (count == 12'd0);
      sector_end  <= accept & pt_last;
      overflow    <= accept & ~room;
      if (accept && pt_last) begin
        sector_points <= room ? count + 12'd1 : count;
      end
    end
  end

endmodule
