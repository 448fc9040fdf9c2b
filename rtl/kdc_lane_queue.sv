// -----------------------------------------------------------------------------
// kdc_lane_queue.sv  small output queue with registered head
// -----------------------------------------------------------------------------

module kdc_lane_queue #(
  parameter int WIDTH   = 8,
  parameter int ENTRIES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data
);

  // Full counts from flops alone, so the consumer's ready only moves the
  // entries and never reaches the logic that decides on a write.

  logic pop;

  assign pop = valid && ready;

  if (ENTRIES == 1) begin : g_single

    assign full = valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else if (write) begin
        valid <= 1'b1;
      end else if (pop) begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        data <= write_data;
      end
    end

  end else begin : g_double

    logic [WIDTH-1:0] tail;
    logic             tail_valid;

    assign full = valid && tail_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid      <= 1'b0;
        tail_valid <= 1'b0;
      end else if (pop) begin
        valid      <= tail_valid || write;
        tail_valid <= 1'b0;
      end else if (write) begin
        valid      <= 1'b1;
        tail_valid <= valid;
      end
    end

    always_ff @(posedge clk) begin
      if (pop && tail_valid) begin
        data <= tail;
      end else if (write && (!valid || pop)) begin
        data <= write_data;
      end
      if (write && valid && !pop) begin
        tail <= write_data;
      end
    end

  end

  assert property (@(posedge clk) disable iff (rst)
    write |-> !full);

endmodule
