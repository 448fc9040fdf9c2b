// -----------------------------------------------------------------------------
// kdc_node_xbar.sv  lane node reads and level copy to node banks
// -----------------------------------------------------------------------------

module kdc_node_xbar #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    expand_set,

  input  logic                    copy_start,
  input  logic [3:0]              copy_depth,
  output logic                    copy_done,
  output logic                    copy_valid,
  output logic [4:0]              copy_index,
  output logic [15:0]             copy_split,

  input  logic [LANES-1:0]        lane_req_valid,
  output logic [LANES-1:0]        lane_req_ready,
  input  logic [LANES-1:0][8:0]   lane_req_index,
  input  logic [LANES-1:0][1:0]   lane_req_tag,
  output logic [LANES-1:0]        lane_rsp_valid,
  output logic [LANES-1:0][1:0]   lane_rsp_tag,
  output logic [LANES-1:0][31:0]  lane_rsp_data,

  output logic [3:0]              node_rd_ce,
  output logic [3:0][7:0]         node_rd_addr,
  input  logic [3:0][31:0]        node_rd_data
);

  localparam int REQUESTERS = LANES + 1;

  // ---------------------------------------------------------------------------
  // Level copy
  // ---------------------------------------------------------------------------

  // Heap nodes 1 to min(31, 2^D - 1) are read once and broadcast; the last
  // index travels as the tag, so the copy needs no return counter.
  logic       copy_running;
  logic [4:0] copy_next;
  logic [4:0] copy_final;
  logic       copy_request;
  logic       copy_granted;
  logic       copy_returned;

  logic [REQUESTERS-1:0]        req_valid;
  logic [REQUESTERS-1:0]        req_ready;
  logic [REQUESTERS-1:0][1:0]   req_bank;
  logic [REQUESTERS-1:0][7:0]   req_address;
  logic [REQUESTERS-1:0][4:0]   req_tag;
  logic [REQUESTERS-1:0]        rsp_valid;
  logic [REQUESTERS-1:0][4:0]   rsp_tag;
  logic [REQUESTERS-1:0][31:0]  rsp_data;

  assign copy_request  = copy_running && copy_next != 5'd0;
  assign copy_granted  = copy_request && req_ready[LANES];
  assign copy_returned = rsp_valid[LANES] && rsp_tag[LANES] == copy_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_running <= 1'b0;
      copy_done    <= 1'b0;
      copy_next    <= 5'd0;
    end else begin
      copy_done <= 1'b0;
      if (copy_start) begin
        copy_running <= copy_depth != 4'd0;
        copy_done    <= copy_depth == 4'd0;
        copy_next    <= 5'd1;
        copy_final   <= (copy_depth >= 4'd5) ? 5'd31 : 5'((1 << copy_depth) - 1);
      end else begin
        if (copy_granted)
          copy_next <= (copy_next == copy_final) ? 5'd0 : copy_next + 5'd1;
        if (copy_running && copy_returned) begin
          copy_running <= 1'b0;
          copy_done    <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= rsp_valid[LANES];
    end
  end

  always_ff @(posedge clk) begin
    copy_index <= rsp_tag[LANES];
    copy_split <= rsp_data[LANES][15:0];
  end

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------

  // node h sits in bank h[1:0] at address {set, h[8:2]}
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      req_valid[l]   = lane_req_valid[l];
      req_bank[l]    = lane_req_index[l][1:0];
      req_address[l] = {expand_set, lane_req_index[l][8:2]};
      req_tag[l]     = {3'd0, lane_req_tag[l]};
    end
    req_valid[LANES]   = copy_request;
    req_bank[LANES]    = copy_next[1:0];
    req_address[LANES] = {expand_set, 4'd0, copy_next[4:2]};
    req_tag[LANES]     = copy_next;
  end

  kdc_bank_xbar #(
    .REQUESTERS (REQUESTERS),
    .TAG_BITS   (5),
    .DATA_BITS  (32)
  ) u_xbar (
    .clk          (clk),
    .rst          (rst),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_bank     (req_bank),
    .req_address  (req_address),
    .req_tag      (req_tag),
    .rsp_valid    (rsp_valid),
    .rsp_tag      (rsp_tag),
    .rsp_data     (rsp_data),
    .bank_ce      (node_rd_ce),
    .bank_address (node_rd_addr),
    .bank_rdata   (node_rd_data)
  );

  assign lane_req_ready = req_ready[LANES-1:0];
  assign lane_rsp_valid = rsp_valid[LANES-1:0];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_rsp_tag[l]  = rsp_tag[l][1:0];
      lane_rsp_data[l] = rsp_data[l];
    end
  end

endmodule
