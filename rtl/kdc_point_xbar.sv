// -----------------------------------------------------------------------------
// kdc_point_xbar.sv  lanes, dispatcher and label unit to point banks
// -----------------------------------------------------------------------------

module kdc_point_xbar #(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [LANES-1:0]            lane_req_valid,
  output logic [LANES-1:0]            lane_req_ready,
  input  logic [LANES-1:0][9:0]       lane_req_word,
  input  logic [LANES-1:0][2:0]       lane_req_tag,
  output logic [LANES-1:0]            lane_rsp_valid,
  output logic [LANES-1:0][2:0]       lane_rsp_tag,
  output logic [LANES-1:0][127:0]     lane_rsp_data,

  input  logic                        fetch_req_valid,
  output logic                        fetch_req_ready,
  input  logic [9:0]                  fetch_req_word,
  output logic                        fetch_rsp_valid,
  output logic [127:0]                fetch_rsp_data,

  input  logic                        label_req_valid,
  output logic                        label_req_ready,
  input  logic [9:0]                  label_req_word,
  output logic                        label_rsp_valid,
  output logic [127:0]                label_rsp_data,

  output logic [3:0]                  bank_ce,
  output logic [3:0][7:0]             bank_addr,
  input  logic [3:0][127:0]           bank_rdata
);

  localparam int REQUESTERS = LANES + 2;

  logic [REQUESTERS-1:0]          req_valid;
  logic [REQUESTERS-1:0]          req_ready;
  logic [REQUESTERS-1:0][1:0]     req_bank;
  logic [REQUESTERS-1:0][7:0]     req_address;
  logic [REQUESTERS-1:0][2:0]     req_tag;
  logic [REQUESTERS-1:0]          rsp_valid;
  logic [REQUESTERS-1:0][2:0]     rsp_tag;
  logic [REQUESTERS-1:0][127:0]   rsp_data;

  // word w sits in bank w[1:0] at address w[9:2]
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      req_valid[l]   = lane_req_valid[l];
      req_bank[l]    = lane_req_word[l][1:0];
      req_address[l] = lane_req_word[l][9:2];
      req_tag[l]     = lane_req_tag[l];
    end
    req_valid[LANES]       = fetch_req_valid;
    req_bank[LANES]        = fetch_req_word[1:0];
    req_address[LANES]     = fetch_req_word[9:2];
    req_tag[LANES]         = 3'd0;
    req_valid[LANES + 1]   = label_req_valid;
    req_bank[LANES + 1]    = label_req_word[1:0];
    req_address[LANES + 1] = label_req_word[9:2];
    req_tag[LANES + 1]     = 3'd0;
  end

  kdc_bank_xbar #(
    .REQUESTERS (REQUESTERS),
    .TAG_BITS   (3),
    .DATA_BITS  (128)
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
    .bank_ce      (bank_ce),
    .bank_address (bank_addr),
    .bank_rdata   (bank_rdata)
  );

  assign lane_req_ready  = req_ready[LANES-1:0];
  assign lane_rsp_valid  = rsp_valid[LANES-1:0];
  assign lane_rsp_tag    = rsp_tag[LANES-1:0];
  assign lane_rsp_data   = rsp_data[LANES-1:0];
  assign fetch_req_ready = req_ready[LANES];
  assign fetch_rsp_valid = rsp_valid[LANES];
  assign fetch_rsp_data  = rsp_data[LANES];
  assign label_req_ready = req_ready[LANES + 1];
  assign label_rsp_valid = rsp_valid[LANES + 1];
  assign label_rsp_data  = rsp_data[LANES + 1];

endmodule
