// Ring-domain registers with the two four-phase handshakes that carry the configuration to the core and the status back.
module control_regs (
  input  logic        ring_clk,
  input  logic        core_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        core_rst_ring_n,
  input  logic        ring_rst_core_n,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic        cfg_freeze,
  output logic [9:0]  cfg_tap_h0,
  output logic [9:0]  cfg_tap_h1,
  output logic [7:0]  cfg_t0,
  output logic [7:0]  cfg_t1,
  output logic [2:0]  cfg_bm_shift,
  output logic [4:0]  cfg_mu,
  input  logic [15:0] st_blocks,
  input  logic [15:0] st_cfg_block,
  input  logic [9:0]  st_tap_h0,
  input  logic [9:0]  st_tap_h1,
  input  logic [15:0] st_sat_count
);

  localparam logic [7:0]  ADDRESS_ID        = 8'h00;
  localparam logic [7:0]  ADDRESS_CTRL      = 8'h04;
  localparam logic [7:0]  ADDRESS_TAP_INIT  = 8'h08;
  localparam logic [7:0]  ADDRESS_TARGET    = 8'h0C;
  localparam logic [7:0]  ADDRESS_MU        = 8'h10;
  localparam logic [7:0]  ADDRESS_BLOCKS    = 8'h14;
  localparam logic [7:0]  ADDRESS_TAPS      = 8'h18;
  localparam logic [7:0]  ADDRESS_SAT_COUNT = 8'h1C;
  localparam logic [31:0] DESIGN_ID         = 32'h4D53_4401;
  localparam logic [4:0]  MU_LIMIT          = 5'd25;

  typedef struct packed {
    logic       enable;
    logic       freeze;
    logic [9:0] tap_h0;
    logic [9:0] tap_h1;
    logic [7:0] t0;
    logic [7:0] t1;
    logic [2:0] bm_shift;
    logic [4:0] mu;
  } config_set_t;

  typedef struct packed {
    logic [15:0] blocks;
    logic [15:0] cfg_block;
    logic [9:0]  tap_h0;
    logic [9:0]  tap_h1;
    logic [15:0] sat_count;
  } status_report_t;

  localparam config_set_t CONFIG_DEFAULT = '{
    enable:   1'b1,
    freeze:   1'b0,
    tap_h0:   10'h100,
    tap_h1:   10'h000,
    t0:       8'h20,
    t1:       8'h08,
    bm_shift: 3'd2,
    mu:       5'h10
  };

  localparam status_report_t REPORT_DEFAULT = '{
    blocks:    16'h0000,
    cfg_block: 16'h0000,
    tap_h0:    10'h100,
    tap_h1:    10'h000,
    sat_count: 16'h0000
  };

  // RING REGISTERS

  config_set_t config_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_ring <= CONFIG_DEFAULT;
    end else if (reg_write) begin
      case (reg_address)
        ADDRESS_CTRL: begin
          config_ring.enable <= reg_write_data[0];
          config_ring.freeze <= reg_write_data[1];
        end
        ADDRESS_TAP_INIT: begin
          config_ring.tap_h0 <= reg_write_data[9:0];
          config_ring.tap_h1 <= reg_write_data[25:16];
        end
        ADDRESS_TARGET: begin
          config_ring.t0       <= reg_write_data[7:0];
          config_ring.t1       <= reg_write_data[15:8];
          config_ring.bm_shift <= reg_write_data[18:16];
        end
        ADDRESS_MU: begin
          if (reg_write_data[4:0] > MU_LIMIT)
            config_ring.mu <= MU_LIMIT;
          else
            config_ring.mu <= reg_write_data[4:0];
        end
        default: ;
      endcase
    end
  end

  // CONFIGURATION SENDER, RING SIDE

  logic        config_req;
  logic        config_req_core;
  logic        config_ack_ring;
  logic        send_pending;
  logic        send_start;
  config_set_t config_held;

  assign send_start = send_pending && !config_req && !config_ack_ring;

  // A core reset seen here drops the request and leaves a send pending, so the whole set goes again once it ends.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_rst_ring_n) begin
      config_req   <= 1'b0;
      send_pending <= 1'b1;
    end else begin
      send_pending <= reg_write || (send_pending && !send_start);
      if (send_start)
        config_req <= 1'b1;
      else if (config_ack_ring)
        config_req <= 1'b0;
    end
  end

  // The held set has no reset and loads only as the request rises, so it is stable whenever the core can take it.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && core_rst_ring_n && send_start)
      config_held <= config_ring;
  end

  sync_2ff u_config_req_sync (
    .clk (core_clk),
    .d   (config_req),
    .q   (config_req_core)
  );

  // CONFIGURATION RECEIVER, CORE SIDE

  logic        config_ack;
  logic        config_take;
  config_set_t config_core;

  assign config_take = ring_rst_core_n && config_req_core && !config_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !ring_rst_core_n)
      config_ack <= 1'b0;
    else
      config_ack <= config_req_core;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_core <= CONFIG_DEFAULT;
      cfg_valid   <= 1'b0;
    end else if (config_take) begin
      config_core <= config_held;
      cfg_valid   <= 1'b1;
    end
  end

  sync_2ff u_config_ack_sync (
    .clk (ring_clk),
    .d   (config_ack),
    .q   (config_ack_ring)
  );

  assign cfg_enable   = config_core.enable;
  assign cfg_freeze   = config_core.freeze;
  assign cfg_tap_h0   = config_core.tap_h0;
  assign cfg_tap_h1   = config_core.tap_h1;
  assign cfg_t0       = config_core.t0;
  assign cfg_t1       = config_core.t1;
  assign cfg_bm_shift = config_core.bm_shift;
  assign cfg_mu       = config_core.mu;

  // STATUS SENDER, CORE SIDE

  logic           status_req;
  logic           status_req_ring;
  logic           status_ack_core;
  logic           report_start;
  status_report_t report_held;

  assign report_start = !status_req && !status_ack_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !ring_rst_core_n)
      status_req <= 1'b0;
    else if (report_start)
      status_req <= 1'b1;
    else if (status_ack_core)
      status_req <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && ring_rst_core_n && report_start) begin
      report_held.blocks    <= st_blocks;
      report_held.cfg_block <= st_cfg_block;
      report_held.tap_h0    <= st_tap_h0;
      report_held.tap_h1    <= st_tap_h1;
      report_held.sat_count <= st_sat_count;
    end
  end

  sync_2ff u_status_req_sync (
    .clk (ring_clk),
    .d   (status_req),
    .q   (status_req_ring)
  );

  // STATUS RECEIVER, RING SIDE

  logic           status_ack;
  logic           report_take;
  status_report_t report_ring;

  assign report_take = core_rst_ring_n && status_req_ring && !status_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_rst_ring_n)
      status_ack <= 1'b0;
    else
      status_ack <= status_req_ring;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      report_ring <= REPORT_DEFAULT;
    else if (report_take)
      report_ring <= report_held;
  end

  sync_2ff u_status_ack_sync (
    .clk (core_clk),
    .d   (status_ack),
    .q   (status_ack_core)
  );

  // READ MULTIPLEXER

  always_comb begin
    case (reg_address)
      ADDRESS_ID:        reg_read_data = DESIGN_ID;
      ADDRESS_CTRL:      reg_read_data = {30'd0, config_ring.freeze, config_ring.enable};
      ADDRESS_TAP_INIT:  reg_read_data = {6'd0, config_ring.tap_h1, 6'd0, config_ring.tap_h0};
      ADDRESS_TARGET:    reg_read_data = {13'd0, config_ring.bm_shift, config_ring.t1, config_ring.t0};
      ADDRESS_MU:        reg_read_data = {27'd0, config_ring.mu};
      ADDRESS_BLOCKS:    reg_read_data = {report_ring.cfg_block, report_ring.blocks};
      ADDRESS_TAPS:      reg_read_data = {6'd0, report_ring.tap_h1, 6'd0, report_ring.tap_h0};
      ADDRESS_SAT_COUNT: reg_read_data = {16'd0, report_ring.sat_count};
      default:           reg_read_data = 32'd0;
    endcase
  end

endmodule
