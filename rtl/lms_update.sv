// LMS tap update that applies the tiles' gradients in block order and keeps the tap versions.
module lms_update #(
  parameter int NUM_TILES = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [NUM_TILES-1:0]    grad_valid,
  input  logic [26*NUM_TILES-1:0] grad_h0,
  input  logic [26*NUM_TILES-1:0] grad_h1,

  input  logic                    cfg_valid,
  input  logic [9:0]              cfg_tap_h0,
  input  logic [9:0]              cfg_tap_h1,

  input  logic                    block_decided,
  input  logic [4:0]              block_index,
  input  logic [4:0]              block_mu,
  input  logic                    block_freeze,

  input  logic                    tap_read,
  input  logic                    tap_read_init,
  input  logic [4:0]              tap_read_version,
  input  logic                    status_init,
  input  logic [4:0]              status_version,

  output logic                    taps_ready,
  output logic [9:0]              tap_h0,
  output logic [9:0]              tap_h1,
  output logic [7:0]              versions_done,
  output logic [9:0]              st_tap_h0,
  output logic [9:0]              st_tap_h1,
  output logic [15:0]             st_sat_count
);

  localparam int VERSIONS = 32;

  // TAP_INIT
  logic [19:0] tap_init;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taps_ready <= 1'b0;
      tap_init   <= {10'd0, 10'd256};
    end else if (cfg_valid && !taps_ready) begin
      taps_ready <= 1'b1;
      tap_init   <= {cfg_tap_h1, cfg_tap_h0};
    end
  end

  // ASSERTIONS
  // Checks start at the first reset, so a random start state cannot trip them.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // GRADIENT HOLDING REGISTERS
  logic [NUM_TILES-1:0] hold_full;
  logic [25:0]          hold_h0 [NUM_TILES];
  logic [25:0]          hold_h1 [NUM_TILES];
  logic [3:0]           take_tile;
  logic [4:0]           take_index;
  logic                 take;

  assign take = hold_full[take_tile];

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_hold
    logic        hold_clk;
    logic [25:0] held_h0;
    logic [25:0] held_h1;

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (grad_valid[tile] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_h0 <= grad_h0[26*tile +: 26];
      held_h1 <= grad_h1[26*tile +: 26];
    end

    assign hold_h0[tile] = held_h0;
    assign hold_h1[tile] = held_h1;

    always_ff @(posedge clk) begin
      if (!rst_n)
        hold_full[tile] <= 1'b0;
      else if (grad_valid[tile])
        hold_full[tile] <= 1'b1;
      else if (take && take_tile == 4'(tile))
        hold_full[tile] <= 1'b0;
    end

    // A tile's next gradient comes a block later, long after the LMS took this one.
    always_ff @(posedge clk) begin
      if (checks_on && rst_n)
        assert (!(grad_valid[tile] && hold_full[tile]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_tile  <= 4'd0;
      take_index <= 5'd0;
    end else if (take) begin
      take_tile  <= take_tile == 4'(NUM_TILES - 1) ? 4'd0 : take_tile + 4'd1;
      take_index <= take_index + 5'd1;
    end
  end

  // BLOCK STEP AND FREEZE
  // A block starts only once T(b-18) exists, so fewer than 18 blocks wait for
  // their update, and 32 entries by block number never wrap onto a waiting one.
  logic [5:0] block_step [VERSIONS];

  for (genvar entry = 0; entry < VERSIONS; entry++) begin : g_step
    logic       step_clk;
    logic [5:0] step_entry;

    clock_gate u_step_gate (
      .clk         (clk),
      .enable      ((block_decided && block_index == 5'(entry)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
      step_entry <= {block_mu, block_freeze};
    end

    assign block_step[entry] = step_entry;
  end

  // ROUNDED STEP
  // rnd(G, mu) = ((2G >>> mu) + 1) >>> 1 covers mu = 0 as well.
  logic        [4:0]  take_mu;
  logic signed [26:0] doubled_h0;
  logic signed [26:0] doubled_h1;
  logic signed [26:0] scaled_h0;
  logic signed [26:0] scaled_h1;
  logic signed [25:0] rounded_h0;
  logic signed [25:0] rounded_h1;

  assign take_mu    = block_step[take_index][5:1];
  assign doubled_h0 = {hold_h0[take_tile], 1'b0};
  assign doubled_h1 = {hold_h1[take_tile], 1'b0};
  assign scaled_h0  = doubled_h0 >>> take_mu;
  assign scaled_h1  = doubled_h1 >>> take_mu;
  assign rounded_h0 = 26'((scaled_h0 + 27'sd1) >>> 1);
  assign rounded_h1 = 26'((scaled_h1 + 27'sd1) >>> 1);

  logic               step_valid;
  logic               step_freeze;
  logic signed [25:0] step_h0;
  logic signed [25:0] step_h1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      step_valid <= 1'b0;
    else
      step_valid <= take;
  end

  always_ff @(posedge clk) begin
    step_freeze <= block_step[take_index][0];
    step_h0     <= rounded_h0;
    step_h1     <= rounded_h1;
  end

  // TAP UPDATE
  logic signed [9:0]  taps_h0;
  logic signed [9:0]  taps_h1;
  logic signed [26:0] raw_h0;
  logic signed [26:0] raw_h1;
  logic signed [9:0]  new_h0;
  logic signed [9:0]  new_h1;
  logic               clipped;

  function automatic logic signed [9:0] sat10(input logic signed [26:0] value);
    if (value > 27'sd511)
      sat10 = 10'sd511;
    else if (value < -27'sd512)
      sat10 = -10'sd512;
    else
      sat10 = value[9:0];
  endfunction

  assign raw_h0  = 27'(taps_h0) - 27'(step_h0);
  assign raw_h1  = 27'(taps_h1) - 27'(step_h1);
  assign new_h0  = sat10(raw_h0);
  assign new_h1  = sat10(raw_h1);
  assign clipped = 27'(new_h0) != raw_h0 || 27'(new_h1) != raw_h1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taps_h0       <= 10'sd256;
      taps_h1       <= 10'sd0;
      versions_done <= 8'd0;
      st_sat_count  <= 16'd0;
    end else if (cfg_valid && !taps_ready) begin
      taps_h0 <= cfg_tap_h0;
      taps_h1 <= cfg_tap_h1;
    end else if (step_valid) begin
      versions_done <= versions_done + 8'd1;
      if (!step_freeze) begin
        taps_h0 <= new_h0;
        taps_h1 <= new_h1;
        if (clipped)
          st_sat_count <= st_sat_count + 16'd1;
      end
    end
  end

  // VERSION TABLE
  logic [19:0] version [VERSIONS];

  for (genvar entry = 0; entry < VERSIONS; entry++) begin : g_version
    logic        version_clk;
    logic        version_write;
    logic [19:0] version_taps;

    assign version_write = step_valid && versions_done[4:0] == 5'(entry);

    clock_gate u_version_gate (
      .clk         (clk),
      .enable      (version_write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (version_clk)
    );

    always_ff @(posedge version_clk) begin
      if (step_freeze)
        version_taps <= {taps_h1, taps_h0};
      else
        version_taps <= {new_h1, new_h0};
    end

    assign version[entry] = version_taps;
  end

  // TAP BUS AND STATUS
  // The tap write has the read port. The status read takes every other cycle.
  logic [4:0]  read_version;
  logic [19:0] read_taps;

  assign read_version = tap_read ? tap_read_version : status_version;

  always_comb begin
    if (tap_read ? tap_read_init : status_init)
      read_taps = tap_init;
    else
      read_taps = version[read_version];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_h0    <= 10'd256;
      tap_h1    <= 10'd0;
      st_tap_h0 <= 10'd256;
      st_tap_h1 <= 10'd0;
    end else if (tap_read) begin
      {tap_h1, tap_h0} <= read_taps;
    end else begin
      {st_tap_h1, st_tap_h0} <= read_taps;
    end
  end

endmodule
