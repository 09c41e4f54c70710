// Block scheduler that starts blocks on their tiles and writes their taps.
module block_scheduler #(
  parameter int NUM_TILES        = 16,
  parameter int WRITE_BUS_STAGES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 cfg_valid,
  input  logic                 cfg_enable,
  input  logic                 cfg_freeze,
  input  logic [7:0]           cfg_t0,
  input  logic [7:0]           cfg_t1,
  input  logic [2:0]           cfg_bm_shift,
  input  logic [4:0]           cfg_mu,

  input  logic                 block_written,     // from the splitter's flop
  input  logic                 block_read_out,    // from the reorder buffer
  input  logic                 taps_ready,
  input  logic [7:0]           versions_done,

  output logic [NUM_TILES-1:0] read_request,
  output logic [NUM_TILES-1:0] read_ahead,
  output logic                 read_done_ahead,

  output logic [NUM_TILES-1:0] tap_load,
  output logic                 tap_read,
  output logic                 tap_read_init,
  output logic [4:0]           tap_read_version,
  output logic [7:0]           tile_t0,
  output logic [7:0]           tile_t1,
  output logic [2:0]           tile_bm_shift,

  output logic                 block_decided,
  output logic [4:0]           block_index,
  output logic [4:0]           block_mu,
  output logic                 block_freeze,

  output logic                 status_init,
  output logic [4:0]           status_version,
  output logic [15:0]          st_blocks,
  output logic [15:0]          st_cfg_block
);

  // Ages count cycles since a tile's last start decision. The feeder reads
  // word m of the block at age 16 + 16m, so the last read is at AGE_IDLE.
  localparam int AGE_IDLE         = 576;
  localparam int AGE_READ_REQUEST = 14;
  localparam int AGE_READ_AHEAD   = 12 - WRITE_BUS_STAGES;
  localparam int AGE_LAST_AHEAD   = AGE_IDLE - 16 + AGE_READ_AHEAD;
  localparam int AGE_CONFIG       = 17;
  localparam int AGE_TAP          = 20;
  localparam int TAP_LAG          = 18;
  localparam int REORDER_BLOCKS   = 4 * NUM_TILES;

  // CONFIGURATION INPUTS
  logic       valid_q;
  logic       enable_q;
  logic       freeze_q;
  logic [7:0] t0_q;
  logic [7:0] t1_q;
  logic [2:0] bm_shift_q;
  logic [4:0] mu_q;
  logic       block_written_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q         <= 1'b0;
      enable_q        <= 1'b0;
      block_written_q <= 1'b0;
    end else begin
      valid_q         <= cfg_valid;
      enable_q        <= cfg_enable;
      block_written_q <= block_written;
    end
  end

  always_ff @(posedge clk) begin
    freeze_q   <= cfg_freeze;
    t0_q       <= cfg_t0;
    t1_q       <= cfg_t1;
    bm_shift_q <= cfg_bm_shift;
    mu_q       <= cfg_mu;
  end

  // BLOCK COUNTERS
  logic [15:0] next_block;
  logic [3:0]  next_tile;
  logic [7:0]  blocks_in;
  logic [7:0]  blocks_out;
  logic [2:0]  start_gap;
  logic        start;

  // TILE AGES
  logic [9:0]           tile_age [NUM_TILES];
  logic [NUM_TILES-1:0] tile_free;
  logic [NUM_TILES-1:0] tile_open;
  logic [NUM_TILES-1:0] read_request_next;
  logic [NUM_TILES-1:0] read_ahead_next;
  logic [NUM_TILES-1:0] last_ahead_next;
  logic [NUM_TILES-1:0] config_next;

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    always_ff @(posedge clk) begin
      if (!rst_n)
        tile_age[tile] <= 10'(AGE_IDLE);
      else if (start && next_tile == 4'(tile))
        tile_age[tile] <= 10'd1;
      else if (!tile_free[tile])
        tile_age[tile] <= tile_age[tile] + 10'd1;
    end

    assign tile_free[tile]         = tile_age[tile] == 10'(AGE_IDLE);
    assign tile_open[tile]         = tile_age[tile] >= 10'(AGE_TAP);
    assign read_request_next[tile] = tile_age[tile][3:0] == 4'(AGE_READ_REQUEST);
    assign read_ahead_next[tile]   = tile_age[tile][3:0] == 4'(AGE_READ_AHEAD);
    assign last_ahead_next[tile]   = tile_age[tile] == 10'(AGE_LAST_AHEAD);
    assign config_next[tile]       = tile_age[tile] == 10'(AGE_CONFIG);
  end

  // START DECISION
  // A block starts 16 cycles before its first read. The tile's last read of
  // its previous block is in the same cycle, so the blocks run back to back.
  logic [7:0] tap_block;

  assign start = valid_q
              && enable_q
              && start_gap == 3'd0
              && blocks_in != next_block[7:0]
              && tile_free[next_tile]
              && tap_block != next_block[7:0]
              && 8'(next_block[7:0] - blocks_out) < 8'(REORDER_BLOCKS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_block <= 16'd0;
      next_tile  <= 4'd0;
      blocks_in  <= 8'd0;
      blocks_out <= 8'd0;
      start_gap  <= 3'd0;
    end else begin
      if (block_written_q)
        blocks_in <= blocks_in + 8'd1;
      if (block_read_out)
        blocks_out <= blocks_out + 8'd1;
      if (start) begin
        next_block <= next_block + 16'd1;
        next_tile  <= next_tile == 4'(NUM_TILES - 1) ? 4'd0 : next_tile + 4'd1;
        start_gap  <= 3'd7;
      end else if (start_gap != 3'd0) begin
        start_gap <= start_gap - 3'd1;
      end
    end
  end

  // READ SCHEDULE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request    <= '0;
      read_ahead      <= '0;
      read_done_ahead <= 1'b0;
    end else begin
      read_request    <= read_request_next;
      read_ahead      <= read_ahead_next;
      read_done_ahead <= |last_ahead_next;
    end
  end

  // TAP WRITE
  // The taps of block b go to its tile only once the tile has taken
  // smp_first of block b - NUM_TILES, so waiting taps are never overwritten.
  logic [3:0] tap_tile;
  logic       tap_past_init;

  assign tap_read = taps_ready
                 && 8'(tap_block - next_block[7:0]) < 8'(NUM_TILES)
                 && tile_open[tap_tile]
                 && 8'(tap_block - versions_done) < 8'(TAP_LAG);

  assign tap_read_init    = !tap_past_init;
  assign tap_read_version = tap_block[4:0] + 5'(32 - TAP_LAG);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_block     <= 8'd0;
      tap_tile      <= 4'd0;
      tap_past_init <= 1'b0;
      tap_load      <= '0;
    end else begin
      tap_load <= '0;
      if (tap_read) begin
        tap_load[tap_tile] <= 1'b1;
        tap_block          <= tap_block + 8'd1;
        tap_tile           <= tap_tile == 4'(NUM_TILES - 1) ? 4'd0 : tap_tile + 4'd1;
        if (tap_block == 8'(TAP_LAG - 1))
          tap_past_init <= 1'b1;
      end
    end
  end

  // TILE CONFIGURATION
  // A block's copy waits here from its decision to its smp_first cycle.
  // Starts are 8 cycles apart, so at most three copies wait.
  logic [18:0] config_queue [4];
  logic [1:0]  config_loads;

  always_ff @(posedge clk) begin
    if (start)
      config_queue[next_block[1:0]] <= {t0_q, t1_q, bm_shift_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_loads  <= 2'd0;
      tile_t0       <= 8'd0;
      tile_t1       <= 8'd0;
      tile_bm_shift <= 3'd0;
    end else if (|config_next) begin
      config_loads                      <= config_loads + 2'd1;
      {tile_t0, tile_t1, tile_bm_shift} <= config_queue[config_loads];
    end
  end

  assign block_decided = start;
  assign block_index   = next_block[4:0];
  assign block_mu      = mu_q;
  assign block_freeze  = freeze_q;

  // STATUS
  logic [24:0] last_config;
  logic [15:0] config_block;
  logic        any_block;
  logic        block_past_init;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_config     <= '0;
      config_block    <= 16'd0;
      any_block       <= 1'b0;
      block_past_init <= 1'b0;
      status_init     <= 1'b1;
      status_version  <= 5'd0;
    end else if (start) begin
      last_config <= {t0_q, t1_q, bm_shift_q, mu_q, freeze_q};
      any_block   <= 1'b1;
      if (!any_block || last_config != {t0_q, t1_q, bm_shift_q, mu_q, freeze_q})
        config_block <= next_block;
      status_init    <= !block_past_init;
      status_version <= next_block[4:0] + 5'(32 - TAP_LAG);
      if (next_block == 16'(TAP_LAG - 1))
        block_past_init <= 1'b1;
    end
  end

  assign st_blocks    = next_block;
  assign st_cfg_block = config_block;

endmodule
