// -----------------------------------------------------------------------------
// kdc_reg_port.sv  configuration registers and their core link
// -----------------------------------------------------------------------------

module kdc_reg_port
  import kdc_pkg::*;
(
  input  logic                   cfg_clk,
  input  logic                   cfg_rst,

  // register port
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [3:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,

  // core state, asynchronous
  input  logic                   core_rst_n,
  input  logic                   core_configured,

  // four-phase link to the core
  output logic                   link_req,
  output logic [RADIUS_BITS-1:0] link_radius,
  output logic [SIZE_BITS-1:0]   link_min_size,
  input  logic                   link_ack,

  // status snapshot, held by the core while the link is idle
  input  logic                   status_overflow,
  input  logic [31:0]            status_sectors,
  input  logic [11:0]            status_clusters,
  input  logic [15:0]            status_build,
  input  logic [23:0]            status_period
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [3:0]  ADDR_RADIUS   = 4'h0;
  localparam logic [3:0]  ADDR_MIN_SIZE = 4'h1;
  localparam logic [3:0]  ADDR_STATUS   = 4'h2;
  localparam logic [3:0]  ADDR_SECTORS  = 4'h3;
  localparam logic [3:0]  ADDR_CLUSTERS = 4'h4;
  localparam logic [3:0]  ADDR_BUILD    = 4'h5;
  localparam logic [3:0]  ADDR_ID       = 4'h6;
  localparam logic [3:0]  ADDR_PERIOD   = 4'h7;

  localparam logic [RADIUS_BITS-1:0] RADIUS_RESET   = 12'd50;
  localparam logic [SIZE_BITS-1:0]   MIN_SIZE_RESET = 12'd3;
  localparam logic [31:0]            ID_VALUE       = 32'h4B44_4306;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic ack_seen;
  logic core_running;
  logic core_has_config;

  // The acknowledge is taken as high until it has been sampled after a reset,
  // because the core can still be acknowledging a link cut short by cfg_rst.
  kdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (link_ack),
    .q   (ack_seen)
  );

  // Taken as running after a reset of this side, so that an access waits for
  // the resend instead of being answered alone before the flag is sampled.
  kdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (core_rst_n),
    .q   (core_running)
  );

  kdc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_configured_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (core_configured),
    .q   (core_has_config)
  );

  logic core_in_reset;
  logic core_needs_config;

  assign core_in_reset     = !core_running;
  assign core_needs_config = core_running && !core_has_config;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  logic config_write;
  logic status_read;
  logic core_access;

  assign config_write = cfg_write && (cfg_addr == ADDR_RADIUS || cfg_addr == ADDR_MIN_SIZE);
  assign status_read  = !cfg_write && (cfg_addr == ADDR_STATUS || cfg_addr == ADDR_SECTORS ||
                                       cfg_addr == ADDR_CLUSTERS || cfg_addr == ADDR_BUILD ||
                                       cfg_addr == ADDR_PERIOD);
  assign core_access  = config_write || status_read;

  // local answer, also the answer while the core is in reset
  logic [RADIUS_BITS-1:0] radius;
  logic [SIZE_BITS-1:0]   min_size;
  logic [31:0]            local_data;

  always_comb begin
    case (cfg_addr)
      ADDR_RADIUS:   local_data = {20'd0, radius};
      ADDR_MIN_SIZE: local_data = {20'd0, min_size};
      ADDR_STATUS:   local_data = 32'd1;
      ADDR_ID:       local_data = ID_VALUE;
      default:       local_data = 32'd0;
    endcase
  end

  // answer from the core's snapshot
  logic [31:0] core_data;

  always_comb begin
    case (cfg_addr)
      ADDR_STATUS:   core_data = {30'd0, status_overflow, 1'b0};
      ADDR_SECTORS:  core_data = status_sectors;
      ADDR_CLUSTERS: core_data = {20'd0, status_clusters};
      ADDR_BUILD:    core_data = {16'd0, status_build};
      ADDR_PERIOD:   core_data = {8'd0, status_period};
      default:       core_data = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Link engine
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_REQUEST,
    LINK_RELEASE
  } link_state_t;

  link_state_t link_state;
  logic        send_pending;
  logic        link_start;
  logic        link_complete;
  logic        link_free;
  logic        config_updated;
  logic        link_wanted;

  // No link starts while the core is in reset, so that a write answered alone
  // then is never overtaken by a link that left before it.
  assign link_start    = (link_state == LINK_IDLE) && !ack_seen && core_running &&
                         (send_pending || core_needs_config);
  assign link_complete = (link_state == LINK_RELEASE) && !ack_seen;
  assign link_free     = (link_state == LINK_IDLE) && !send_pending && !core_needs_config;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      link_state <= LINK_IDLE;
      link_req   <= 1'b0;
    end else begin
      case (link_state)
        LINK_IDLE: begin
          if (link_start) begin
            link_req   <= 1'b1;
            link_state <= LINK_REQUEST;
          end
        end
        LINK_REQUEST: begin
          if (ack_seen) begin
            link_req   <= 1'b0;
            link_state <= LINK_RELEASE;
          end
        end
        default: begin
          if (!ack_seen)
            link_state <= LINK_IDLE;
        end
      endcase
    end
  end

  // A reset of this side resends the defaults, and a register update must
  // follow whatever link is already open, so the update wins over the start.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      send_pending <= 1'b1;
    else if (link_wanted)
      send_pending <= 1'b1;
    else if (link_start)
      send_pending <= 1'b0;
  end

  // Held from the start of a link to the start of the next, and through a
  // reset of this side, so that the core never samples them changing.
  always_ff @(posedge cfg_clk) begin
    if (link_start) begin
      link_radius   <= radius;
      link_min_size <= min_size;
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_ACK
  } access_state_t;

  access_state_t access_state;
  logic          access_alone;
  logic          access_start;
  logic          local_answer;
  logic          core_answer;

  // in reset the register side answers alone, otherwise after any resend
  assign access_alone   = (access_state == ACCESS_IDLE) && cfg_req && core_in_reset;
  assign access_start   = (access_state == ACCESS_IDLE) && cfg_req && !core_in_reset && link_free;
  assign config_updated = (access_alone || access_start) && config_write;
  assign link_wanted    = config_updated || (access_start && status_read);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      access_state <= ACCESS_IDLE;
      cfg_ack      <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_alone || (access_start && !core_access)) begin
            cfg_ack      <= 1'b1;
            access_state <= ACCESS_ACK;
          end else if (access_start) begin
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (core_in_reset || core_answer) begin
            cfg_ack      <= 1'b1;
            access_state <= ACCESS_ACK;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Read data from the core is taken only when its link has completed, which
  // is when the snapshot is known to be held.
  assign local_answer = access_alone || access_start || (access_state == ACCESS_WAIT && core_in_reset);
  assign core_answer  = (access_state == ACCESS_WAIT) && !core_in_reset && link_complete;

  always_ff @(posedge cfg_clk) begin
    if (core_answer)
      cfg_rdata <= core_data;
    else if (local_answer)
      cfg_rdata <= local_data;
  end

  // configuration registers
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      radius   <= RADIUS_RESET;
      min_size <= MIN_SIZE_RESET;
    end else if (config_updated) begin
      if (cfg_addr == ADDR_RADIUS)
        radius <= cfg_wdata[RADIUS_BITS-1:0];
      else
        min_size <= cfg_wdata[SIZE_BITS-1:0];
    end
  end

endmodule
