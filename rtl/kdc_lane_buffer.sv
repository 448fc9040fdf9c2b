// -----------------------------------------------------------------------------
// kdc_lane_buffer.sv  returned point words waiting for the distance test
// -----------------------------------------------------------------------------

module kdc_lane_buffer
  import kdc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // point words
  input  logic                               point_rsp_valid,
  input  logic [2:0]                         point_rsp_tag,
  input  logic [127:0]                       point_rsp_data,
  input  logic [CONTEXTS-1:0][NODE_BITS-1:0] leaf_index,
  input  logic [CONTEXTS-1:0][1:0]           leaf_size,
  input  logic                               word_request,
  output logic                               credit,
  input  logic [CONTEXTS-1:0][3*COORD_BITS-1:0] query_point,

  // one slot a cycle to the distance test
  input  logic                               hold,
  output logic                               test_valid,
  output logic [1:0]                         test_context,
  output logic [SLOT_BITS-1:0]               test_slot,
  output logic [3*COORD_BITS-1:0]            test_point,
  output logic [3*COORD_BITS-1:0]            test_query,
  output logic                               test_last
);

  // Every word in flight holds an entry from its request on, so a returning
  // word always finds room and the response port needs no ready.
  localparam int DEPTH         = 6;
  localparam int POINTER_BITS  = $clog2(DEPTH);
  localparam int COUNT_BITS    = $clog2(DEPTH + 1);

  logic [6*COORD_BITS-1:0] entry_point [DEPTH];
  logic [1:0]              entry_context [DEPTH];
  logic [WORD_BITS-1:0]    entry_word [DEPTH];
  logic [1:0]              entry_slots [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   reserved;
  logic                    part;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [1:0] response_context;
  logic       response_half;
  logic [1:0] response_size;
  logic [1:0] response_slots;

  assign response_context = point_rsp_tag[2:1];
  assign response_half    = point_rsp_tag[0];
  assign response_size    = leaf_size[response_context];
  assign response_slots   = response_half ? {response_size == 2'd3, 1'b1}
                          :                 {response_size != 2'd0, 1'b1};

  always_ff @(posedge clk) begin
    if (point_rsp_valid) begin
      entry_point[write_pointer]   <= {point_rsp_data[64+3*COORD_BITS-1:64], point_rsp_data[3*COORD_BITS-1:0]};
      entry_context[write_pointer] <= response_context;
      entry_word[write_pointer]    <= {leaf_index[response_context], response_half};
      entry_slots[write_pointer]   <= response_slots;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [1:0] head_slots;
  logic       second;
  logic       last;
  logic       take;
  logic       pop;

  assign head_slots = entry_slots[read_pointer];
  assign second     = part || head_slots == 2'b10;
  assign last       = part || head_slots != 2'b11;
  assign take       = !hold && count != '0;
  assign pop        = take && last;
  assign credit     = reserved < COUNT_BITS'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      reserved      <= '0;
      part          <= 1'b0;
      test_valid    <= 1'b0;
    end else begin
      if (point_rsp_valid) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count    <= count + COUNT_BITS'(point_rsp_valid) - COUNT_BITS'(pop);
      reserved <= reserved + COUNT_BITS'(word_request) - COUNT_BITS'(pop);
      if (take) begin
        part <= !last;
      end
      if (!hold) begin
        test_valid <= count != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      test_context <= entry_context[read_pointer];
      test_slot    <= {entry_word[read_pointer], second};
      test_point   <= second ? entry_point[read_pointer][6*COORD_BITS-1:3*COORD_BITS]
                             : entry_point[read_pointer][3*COORD_BITS-1:0];
      test_last    <= last;
      test_query   <= query_point[entry_context[read_pointer]];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst)
    point_rsp_valid |-> count < COUNT_BITS'(DEPTH));

  assert property (@(posedge clk) disable iff (rst)
    word_request |-> credit);

endmodule
