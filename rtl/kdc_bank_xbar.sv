// -----------------------------------------------------------------------------
// kdc_bank_xbar.sv  requesters to four read banks, round-robin
// -----------------------------------------------------------------------------

module kdc_bank_xbar #(
  parameter int REQUESTERS = 10,
  parameter int TAG_BITS   = 3,
  parameter int DATA_BITS  = 128,
  parameter int ID_BITS    = (REQUESTERS > 1) ? $clog2(REQUESTERS) : 1
) (
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic [REQUESTERS-1:0]                req_valid,
  output logic [REQUESTERS-1:0]                req_ready,
  input  logic [REQUESTERS-1:0][1:0]           req_bank,
  input  logic [REQUESTERS-1:0][7:0]           req_address,
  input  logic [REQUESTERS-1:0][TAG_BITS-1:0]  req_tag,

  output logic [REQUESTERS-1:0]                rsp_valid,
  output logic [REQUESTERS-1:0][TAG_BITS-1:0]  rsp_tag,
  output logic [REQUESTERS-1:0][DATA_BITS-1:0] rsp_data,

  output logic [3:0]                           bank_ce,
  output logic [3:0][7:0]                      bank_address,
  input  logic [3:0][DATA_BITS-1:0]            bank_rdata
);

  // ---------------------------------------------------------------------------
  // Arbitration per bank
  // ---------------------------------------------------------------------------

  logic [3:0][REQUESTERS-1:0] bank_request;
  logic [3:0][REQUESTERS-1:0] bank_grant;
  logic [3:0][REQUESTERS-1:0] bank_last;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < REQUESTERS; r++)
        bank_request[b][r] = req_valid[r] && req_bank[r] == 2'(b);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_arbiter
    kdc_round_robin #(.WIDTH(REQUESTERS)) u_arbiter (
      .request (bank_request[b]),
      .last    (bank_last[b]),
      .grant   (bank_grant[b])
    );
  end

  always_comb begin
    req_ready = '0;
    for (int b = 0; b < 4; b++)
      req_ready = req_ready | bank_grant[b];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++)
        bank_last[b] <= REQUESTERS'(1) << (REQUESTERS - 1);
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (|bank_request[b])
          bank_last[b] <= bank_grant[b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank request registers
  // ---------------------------------------------------------------------------

  logic [3:0][ID_BITS-1:0]  access_id;
  logic [3:0][TAG_BITS-1:0] access_tag;
  logic [3:0][7:0]          grant_address;
  logic [3:0][ID_BITS-1:0]  grant_id;
  logic [3:0][TAG_BITS-1:0] grant_tag;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      grant_address[b] = '0;
      grant_id[b]      = '0;
      grant_tag[b]     = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (bank_grant[b][r]) begin
          grant_address[b] = grant_address[b] | req_address[r];
          grant_id[b]      = grant_id[b] | ID_BITS'(r);
          grant_tag[b]     = grant_tag[b] | req_tag[r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
    end else begin
      for (int b = 0; b < 4; b++)
        bank_ce[b] <= |bank_request[b];
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= grant_address;
    access_id    <= grant_id;
    access_tag   <= grant_tag;
  end

  // ---------------------------------------------------------------------------
  // Read data in the port channel
  // ---------------------------------------------------------------------------

  logic [3:0]                 read_valid;
  logic [3:0][ID_BITS-1:0]    read_id;
  logic [3:0][TAG_BITS-1:0]   read_tag;

  logic [3:0]                 channel_valid;
  logic [3:0][REQUESTERS-1:0] channel_target;
  logic [3:0][TAG_BITS-1:0]   channel_tag;
  logic [3:0][DATA_BITS-1:0]  channel_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid    <= '0;
      channel_valid <= '0;
    end else begin
      read_valid    <= bank_ce;
      channel_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_id  <= access_id;
    read_tag <= access_tag;
    for (int b = 0; b < 4; b++) begin
      channel_target[b] <= REQUESTERS'(1) << read_id[b];
      channel_tag[b]    <= read_tag[b];
      if (read_valid[b])
        channel_data[b] <= bank_rdata[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Return registers at the requesters
  // ---------------------------------------------------------------------------

  // Each requester has at most one grant a cycle, so at most one bank
  // returns to it in any cycle.
  logic [REQUESTERS-1:0]                arrive;
  logic [REQUESTERS-1:0][TAG_BITS-1:0]  arrive_tag;
  logic [REQUESTERS-1:0][DATA_BITS-1:0] arrive_data;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      arrive[r]      = 1'b0;
      arrive_tag[r]  = '0;
      arrive_data[r] = '0;
      for (int b = 0; b < 4; b++) begin
        if (channel_valid[b] && channel_target[b][r]) begin
          arrive[r]      = 1'b1;
          arrive_tag[r]  = arrive_tag[r] | channel_tag[b];
          arrive_data[r] = arrive_data[r] | channel_data[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= arrive;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REQUESTERS; r++) begin
      if (arrive[r]) begin
        rsp_tag[r]  <= arrive_tag[r];
        rsp_data[r] <= arrive_data[r];
      end
    end
  end

endmodule
