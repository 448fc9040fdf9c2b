// -----------------------------------------------------------------------------
// kdc_input_writer.sv  point stream into the fill set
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

  // word writes
  output logic         wr_valid,
  output logic [1:0]   wr_bank,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,

  // sector events
  output logic         first_point,
  output logic         sector_end,
  output logic [11:0]  sector_points,
  output logic         overflow
);

  logic        accept;
  logic        sealed;
  logic [11:0] count;
  logic [63:0] even_point;
  logic        room;

  assign in_ready = fill_enable & ~sealed;
  assign accept   = pt_valid & pt_ready;
  assign room     = ~count[11];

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

  // pairing of even and odd slots
  always_ff @(posedge clk) begin
    if (accept && room && !count[0]) begin
      even_point <= pt_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= accept & room & (count[0] | pt_last);
    end
  end

  always_ff @(posedge clk) begin
    if (accept && room) begin
      wr_bank <= count[2:1];
      wr_addr <= count[10:3];
      if (count[0]) begin
        wr_data <= {pt_data, even_point};
      end else begin
        wr_data <= {64'd0, pt_data};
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
