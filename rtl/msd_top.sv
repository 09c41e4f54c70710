// Galley-MSD top level with the overlap buffers, the tiles, the reorder buffer, the LMS and the ring station.
module msd_top #(
  parameter int NUM_TILES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [127:0] smp_data,
  output logic         dec_valid,
  output logic [31:0]  dec_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic [4:0]   ring_id,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Two stages carry the write bus the 500 um from region W to the farthest feeder.
  localparam int WRITE_BUS_STAGES = 2;

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;
  logic core_reset_ring_n;
  logic ring_reset_core_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_reset_n)
  );

  reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_ring_n)
  );

  reset_sync u_ring_reset_core (
    .clk       (core_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_reset_core_n)
  );

  // RING AND REGISTERS
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        cfg_valid;
  logic        cfg_enable;
  logic        cfg_freeze;
  logic [9:0]  cfg_tap_h0;
  logic [9:0]  cfg_tap_h1;
  logic [7:0]  cfg_t0;
  logic [7:0]  cfg_t1;
  logic [2:0]  cfg_bm_shift;
  logic [4:0]  cfg_mu;
  logic [15:0] st_blocks;
  logic [15:0] st_cfg_block;
  logic [9:0]  st_tap_h0;
  logic [9:0]  st_tap_h1;
  logic [15:0] st_sat_count;

  ring_station u_ring_station (
    .ring_clk       (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_id        (ring_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  control_regs u_control_regs (
    .ring_clk        (ring_clk),
    .core_clk        (core_clk),
    .ring_rst_n      (ring_reset_n),
    .core_rst_n      (core_reset_n),
    .core_rst_ring_n (core_reset_ring_n),
    .ring_rst_core_n (ring_reset_core_n),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_freeze      (cfg_freeze),
    .cfg_tap_h0      (cfg_tap_h0),
    .cfg_tap_h1      (cfg_tap_h1),
    .cfg_t0          (cfg_t0),
    .cfg_t1          (cfg_t1),
    .cfg_bm_shift    (cfg_bm_shift),
    .cfg_mu          (cfg_mu),
    .st_blocks       (st_blocks),
    .st_cfg_block    (st_cfg_block),
    .st_tap_h0       (st_tap_h0),
    .st_tap_h1       (st_tap_h1),
    .st_sat_count    (st_sat_count)
  );

  // SPLITTER AND WRITE BUS
  logic [127:0]         bus_word   [WRITE_BUS_STAGES+1];
  logic [4:0]           bus_offset [WRITE_BUS_STAGES+1];
  logic [NUM_TILES-1:0] bus_write  [WRITE_BUS_STAGES+1];
  logic [NUM_TILES-1:0] read_request;
  logic [NUM_TILES-1:0] read_ahead;
  logic                 read_done_ahead;
  logic                 block_written;

  sample_splitter #(
    .NUM_TILES (NUM_TILES)
  ) u_splitter (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_ready       (smp_ready),
    .read_ahead      (read_ahead),
    .read_done_ahead (read_done_ahead),
    .bus_word        (bus_word[0]),
    .bus_offset      (bus_offset[0]),
    .bus_write       (bus_write[0]),
    .block_written   (block_written)
  );

  // Every feeder sees the same depth, so the splitter's read schedule holds at every SRAM.
  for (genvar stage = 1; stage <= WRITE_BUS_STAGES; stage++) begin : g_write_bus
    always_ff @(posedge core_clk) begin
      bus_word[stage]   <= bus_word[stage-1];
      bus_offset[stage] <= bus_offset[stage-1];
    end

    always_ff @(posedge core_clk) begin
      if (!core_reset_n)
        bus_write[stage] <= '0;
      else
        bus_write[stage] <= bus_write[stage-1];
    end
  end

  // FEEDERS
  logic [NUM_TILES-1:0]   tile_smp_valid;
  logic [NUM_TILES-1:0]   tile_smp_first;
  logic [8*NUM_TILES-1:0] tile_smp_data;

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_feeder
    sample_feeder u_feeder (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .bus_write    (bus_write[WRITE_BUS_STAGES][tile]),
      .bus_offset   (bus_offset[WRITE_BUS_STAGES]),
      .bus_word     (bus_word[WRITE_BUS_STAGES]),
      .read_request (read_request[tile]),
      .smp_valid    (tile_smp_valid[tile]),
      .smp_first    (tile_smp_first[tile]),
      .smp_data     (tile_smp_data[8*tile +: 8])
    );
  end

  // SCHEDULER
  logic                 block_read_out;
  logic                 taps_ready;
  logic [7:0]           versions_done;
  logic [NUM_TILES-1:0] tap_load;
  logic                 tap_read;
  logic                 tap_read_init;
  logic [4:0]           tap_read_version;
  logic [7:0]           tile_t0;
  logic [7:0]           tile_t1;
  logic [2:0]           tile_bm_shift;
  logic                 block_decided;
  logic [4:0]           block_index;
  logic [4:0]           block_mu;
  logic                 block_freeze;
  logic                 status_init;
  logic [4:0]           status_version;

  block_scheduler #(
    .NUM_TILES        (NUM_TILES),
    .WRITE_BUS_STAGES (WRITE_BUS_STAGES)
  ) u_scheduler (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cfg_valid        (cfg_valid),
    .cfg_enable       (cfg_enable),
    .cfg_freeze       (cfg_freeze),
    .cfg_t0           (cfg_t0),
    .cfg_t1           (cfg_t1),
    .cfg_bm_shift     (cfg_bm_shift),
    .cfg_mu           (cfg_mu),
    .block_written    (block_written),
    .block_read_out   (block_read_out),
    .taps_ready       (taps_ready),
    .versions_done    (versions_done),
    .read_request     (read_request),
    .read_ahead       (read_ahead),
    .read_done_ahead  (read_done_ahead),
    .tap_load         (tap_load),
    .tap_read         (tap_read),
    .tap_read_init    (tap_read_init),
    .tap_read_version (tap_read_version),
    .tile_t0          (tile_t0),
    .tile_t1          (tile_t1),
    .tile_bm_shift    (tile_bm_shift),
    .block_decided    (block_decided),
    .block_index      (block_index),
    .block_mu         (block_mu),
    .block_freeze     (block_freeze),
    .status_init      (status_init),
    .status_version   (status_version),
    .st_blocks        (st_blocks),
    .st_cfg_block     (st_cfg_block)
  );

  // LMS
  logic [NUM_TILES-1:0]    tile_grad_valid;
  logic [26*NUM_TILES-1:0] tile_grad_h0;
  logic [26*NUM_TILES-1:0] tile_grad_h1;
  logic [9:0]              tap_h0;
  logic [9:0]              tap_h1;

  lms_update #(
    .NUM_TILES (NUM_TILES)
  ) u_lms (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .grad_valid       (tile_grad_valid),
    .grad_h0          (tile_grad_h0),
    .grad_h1          (tile_grad_h1),
    .cfg_valid        (cfg_valid),
    .cfg_tap_h0       (cfg_tap_h0),
    .cfg_tap_h1       (cfg_tap_h1),
    .block_decided    (block_decided),
    .block_index      (block_index),
    .block_mu         (block_mu),
    .block_freeze     (block_freeze),
    .tap_read         (tap_read),
    .tap_read_init    (tap_read_init),
    .tap_read_version (tap_read_version),
    .status_init      (status_init),
    .status_version   (status_version),
    .taps_ready       (taps_ready),
    .tap_h0           (tap_h0),
    .tap_h1           (tap_h1),
    .versions_done    (versions_done),
    .st_tap_h0        (st_tap_h0),
    .st_tap_h1        (st_tap_h1),
    .st_sat_count     (st_sat_count)
  );

  // REORDER BUFFER
  logic [NUM_TILES-1:0]   tile_dec_valid;
  logic [2*NUM_TILES-1:0] tile_dec_data;
  logic [NUM_TILES-1:0]   tile_dec_last;

  reorder_buffer #(
    .NUM_TILES (NUM_TILES)
  ) u_reorder (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .tile_dec_valid (tile_dec_valid),
    .tile_dec_data  (tile_dec_data),
    .tile_dec_last  (tile_dec_last),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .block_read_out (block_read_out)
  );

  // TILES
  // Tiles are hardened once and placed as copies, so none takes a parameter.
  logic [NUM_TILES-1:0] tile_scan_out;

  msd_tile u_tile_0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .smp_valid    (tile_smp_valid[0]),
    .smp_first    (tile_smp_first[0]),
    .smp_data     (tile_smp_data[7:0]),
    .tap_load     (tap_load[0]),
    .tap_h0       (tap_h0),
    .tap_h1       (tap_h1),
    .cfg_t0       (tile_t0),
    .cfg_t1       (tile_t1),
    .cfg_bm_shift (tile_bm_shift),
    .dec_valid    (tile_dec_valid[0]),
    .dec_data     (tile_dec_data[1:0]),
    .dec_last     (tile_dec_last[0]),
    .grad_valid   (tile_grad_valid[0]),
    .grad_h0      (tile_grad_h0[25:0]),
    .grad_h1      (tile_grad_h1[25:0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0]),
    .scan_out     (tile_scan_out[0])
  );

  msd_tile u_tile_1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .smp_valid    (tile_smp_valid[1]),
    .smp_first    (tile_smp_first[1]),
    .smp_data     (tile_smp_data[15:8]),
    .tap_load     (tap_load[1]),
    .tap_h0       (tap_h0),
    .tap_h1       (tap_h1),
    .cfg_t0       (tile_t0),
    .cfg_t1       (tile_t1),
    .cfg_bm_shift (tile_bm_shift),
    .dec_valid    (tile_dec_valid[1]),
    .dec_data     (tile_dec_data[3:2]),
    .dec_last     (tile_dec_last[1]),
    .grad_valid   (tile_grad_valid[1]),
    .grad_h0      (tile_grad_h0[51:26]),
    .grad_h1      (tile_grad_h1[51:26]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1]),
    .scan_out     (tile_scan_out[1])
  );

  msd_tile u_tile_2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .smp_valid    (tile_smp_valid[2]),
    .smp_first    (tile_smp_first[2]),
    .smp_data     (tile_smp_data[23:16]),
    .tap_load     (tap_load[2]),
    .tap_h0       (tap_h0),
    .tap_h1       (tap_h1),
    .cfg_t0       (tile_t0),
    .cfg_t1       (tile_t1),
    .cfg_bm_shift (tile_bm_shift),
    .dec_valid    (tile_dec_valid[2]),
    .dec_data     (tile_dec_data[5:4]),
    .dec_last     (tile_dec_last[2]),
    .grad_valid   (tile_grad_valid[2]),
    .grad_h0      (tile_grad_h0[77:52]),
    .grad_h1      (tile_grad_h1[77:52]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2]),
    .scan_out     (tile_scan_out[2])
  );

  msd_tile u_tile_3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .smp_valid    (tile_smp_valid[3]),
    .smp_first    (tile_smp_first[3]),
    .smp_data     (tile_smp_data[31:24]),
    .tap_load     (tap_load[3]),
    .tap_h0       (tap_h0),
    .tap_h1       (tap_h1),
    .cfg_t0       (tile_t0),
    .cfg_t1       (tile_t1),
    .cfg_bm_shift (tile_bm_shift),
    .dec_valid    (tile_dec_valid[3]),
    .dec_data     (tile_dec_data[7:6]),
    .dec_last     (tile_dec_last[3]),
    .grad_valid   (tile_grad_valid[3]),
    .grad_h0      (tile_grad_h0[103:78]),
    .grad_h1      (tile_grad_h1[103:78]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3]),
    .scan_out     (tile_scan_out[3])
  );

  msd_tile u_tile_4 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .smp_valid    (tile_smp_valid[4]),
    .smp_first    (tile_smp_first[4]),
    .smp_data     (tile_smp_data[39:32]),
    .tap_load     (tap_load[4]),
    .tap_h0       (tap_h0),
    .tap_h1       (tap_h1),
    .cfg_t0       (tile_t0),
    .cfg_t1       (tile_t1),
    .cfg_bm_shift (tile_bm_shift),
    .dec_valid    (tile_dec_valid[4]),
    .dec_data     (tile_dec_data[9:8]),
    .dec_last     (tile_dec_last[4]),
    .grad_valid   (tile_grad_valid[4]),
    .grad_h0      (tile_grad_h0[129:104]),
    .grad_h1      (tile_grad_h1[129:104]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4]),
    .scan_out     (tile_scan_out[4])
  );

  msd_tile u_tile_5 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .smp_valid    (tile_smp_valid[5]),
    .smp_first    (tile_smp_first[5]),
    .smp_data     (tile_smp_data[47:40]),
    .tap_load     (tap_load[5]),
    .tap_h0       (tap_h0),
    .tap_h1       (tap_h1),
    .cfg_t0       (tile_t0),
    .cfg_t1       (tile_t1),
    .cfg_bm_shift (tile_bm_shift),
    .dec_valid    (tile_dec_valid[5]),
    .dec_data     (tile_dec_data[11:10]),
    .dec_last     (tile_dec_last[5]),
    .grad_valid   (tile_grad_valid[5]),
    .grad_h0      (tile_grad_h0[155:130]),
    .grad_h1      (tile_grad_h1[155:130]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5]),
    .scan_out     (tile_scan_out[5])
  );

  msd_tile u_tile_6 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .smp_valid    (tile_smp_valid[6]),
    .smp_first    (tile_smp_first[6]),
    .smp_data     (tile_smp_data[55:48]),
    .tap_load     (tap_load[6]),
    .tap_h0       (tap_h0),
    .tap_h1       (tap_h1),
    .cfg_t0       (tile_t0),
    .cfg_t1       (tile_t1),
    .cfg_bm_shift (tile_bm_shift),
    .dec_valid    (tile_dec_valid[6]),
    .dec_data     (tile_dec_data[13:12]),
    .dec_last     (tile_dec_last[6]),
    .grad_valid   (tile_grad_valid[6]),
    .grad_h0      (tile_grad_h0[181:156]),
    .grad_h1      (tile_grad_h1[181:156]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6]),
    .scan_out     (tile_scan_out[6])
  );

  msd_tile u_tile_7 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .smp_valid    (tile_smp_valid[7]),
    .smp_first    (tile_smp_first[7]),
    .smp_data     (tile_smp_data[63:56]),
    .tap_load     (tap_load[7]),
    .tap_h0       (tap_h0),
    .tap_h1       (tap_h1),
    .cfg_t0       (tile_t0),
    .cfg_t1       (tile_t1),
    .cfg_bm_shift (tile_bm_shift),
    .dec_valid    (tile_dec_valid[7]),
    .dec_data     (tile_dec_data[15:14]),
    .dec_last     (tile_dec_last[7]),
    .grad_valid   (tile_grad_valid[7]),
    .grad_h0      (tile_grad_h0[207:182]),
    .grad_h1      (tile_grad_h1[207:182]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7]),
    .scan_out     (tile_scan_out[7])
  );

  msd_tile u_tile_8 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .smp_valid    (tile_smp_valid[8]),
    .smp_first    (tile_smp_first[8]),
    .smp_data     (tile_smp_data[71:64]),
    .tap_load     (tap_load[8]),
    .tap_h0       (tap_h0),
    .tap_h1       (tap_h1),
    .cfg_t0       (tile_t0),
    .cfg_t1       (tile_t1),
    .cfg_bm_shift (tile_bm_shift),
    .dec_valid    (tile_dec_valid[8]),
    .dec_data     (tile_dec_data[17:16]),
    .dec_last     (tile_dec_last[8]),
    .grad_valid   (tile_grad_valid[8]),
    .grad_h0      (tile_grad_h0[233:208]),
    .grad_h1      (tile_grad_h1[233:208]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[8]),
    .scan_out     (tile_scan_out[8])
  );

  msd_tile u_tile_9 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .smp_valid    (tile_smp_valid[9]),
    .smp_first    (tile_smp_first[9]),
    .smp_data     (tile_smp_data[79:72]),
    .tap_load     (tap_load[9]),
    .tap_h0       (tap_h0),
    .tap_h1       (tap_h1),
    .cfg_t0       (tile_t0),
    .cfg_t1       (tile_t1),
    .cfg_bm_shift (tile_bm_shift),
    .dec_valid    (tile_dec_valid[9]),
    .dec_data     (tile_dec_data[19:18]),
    .dec_last     (tile_dec_last[9]),
    .grad_valid   (tile_grad_valid[9]),
    .grad_h0      (tile_grad_h0[259:234]),
    .grad_h1      (tile_grad_h1[259:234]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9]),
    .scan_out     (tile_scan_out[9])
  );

  msd_tile u_tile_10 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .smp_valid    (tile_smp_valid[10]),
    .smp_first    (tile_smp_first[10]),
    .smp_data     (tile_smp_data[87:80]),
    .tap_load     (tap_load[10]),
    .tap_h0       (tap_h0),
    .tap_h1       (tap_h1),
    .cfg_t0       (tile_t0),
    .cfg_t1       (tile_t1),
    .cfg_bm_shift (tile_bm_shift),
    .dec_valid    (tile_dec_valid[10]),
    .dec_data     (tile_dec_data[21:20]),
    .dec_last     (tile_dec_last[10]),
    .grad_valid   (tile_grad_valid[10]),
    .grad_h0      (tile_grad_h0[285:260]),
    .grad_h1      (tile_grad_h1[285:260]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[10]),
    .scan_out     (tile_scan_out[10])
  );

  msd_tile u_tile_11 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .smp_valid    (tile_smp_valid[11]),
    .smp_first    (tile_smp_first[11]),
    .smp_data     (tile_smp_data[95:88]),
    .tap_load     (tap_load[11]),
    .tap_h0       (tap_h0),
    .tap_h1       (tap_h1),
    .cfg_t0       (tile_t0),
    .cfg_t1       (tile_t1),
    .cfg_bm_shift (tile_bm_shift),
    .dec_valid    (tile_dec_valid[11]),
    .dec_data     (tile_dec_data[23:22]),
    .dec_last     (tile_dec_last[11]),
    .grad_valid   (tile_grad_valid[11]),
    .grad_h0      (tile_grad_h0[311:286]),
    .grad_h1      (tile_grad_h1[311:286]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11]),
    .scan_out     (tile_scan_out[11])
  );

  if (NUM_TILES > 12) begin : g_tile_12
    msd_tile u_tile_12 (
      .core_clk     (core_clk),
      .core_rst_n   (core_reset_n),
      .smp_valid    (tile_smp_valid[12]),
      .smp_first    (tile_smp_first[12]),
      .smp_data     (tile_smp_data[103:96]),
      .tap_load     (tap_load[12]),
      .tap_h0       (tap_h0),
      .tap_h1       (tap_h1),
      .cfg_t0       (tile_t0),
      .cfg_t1       (tile_t1),
      .cfg_bm_shift (tile_bm_shift),
      .dec_valid    (tile_dec_valid[12]),
      .dec_data     (tile_dec_data[25:24]),
      .dec_last     (tile_dec_last[12]),
      .grad_valid   (tile_grad_valid[12]),
      .grad_h0      (tile_grad_h0[337:312]),
      .grad_h1      (tile_grad_h1[337:312]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[12]),
      .scan_out     (tile_scan_out[12])
    );
  end

  if (NUM_TILES > 13) begin : g_tile_13
    msd_tile u_tile_13 (
      .core_clk     (core_clk),
      .core_rst_n   (core_reset_n),
      .smp_valid    (tile_smp_valid[13]),
      .smp_first    (tile_smp_first[13]),
      .smp_data     (tile_smp_data[111:104]),
      .tap_load     (tap_load[13]),
      .tap_h0       (tap_h0),
      .tap_h1       (tap_h1),
      .cfg_t0       (tile_t0),
      .cfg_t1       (tile_t1),
      .cfg_bm_shift (tile_bm_shift),
      .dec_valid    (tile_dec_valid[13]),
      .dec_data     (tile_dec_data[27:26]),
      .dec_last     (tile_dec_last[13]),
      .grad_valid   (tile_grad_valid[13]),
      .grad_h0      (tile_grad_h0[363:338]),
      .grad_h1      (tile_grad_h1[363:338]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[13]),
      .scan_out     (tile_scan_out[13])
    );
  end

  if (NUM_TILES > 14) begin : g_tile_14
    msd_tile u_tile_14 (
      .core_clk     (core_clk),
      .core_rst_n   (core_reset_n),
      .smp_valid    (tile_smp_valid[14]),
      .smp_first    (tile_smp_first[14]),
      .smp_data     (tile_smp_data[119:112]),
      .tap_load     (tap_load[14]),
      .tap_h0       (tap_h0),
      .tap_h1       (tap_h1),
      .cfg_t0       (tile_t0),
      .cfg_t1       (tile_t1),
      .cfg_bm_shift (tile_bm_shift),
      .dec_valid    (tile_dec_valid[14]),
      .dec_data     (tile_dec_data[29:28]),
      .dec_last     (tile_dec_last[14]),
      .grad_valid   (tile_grad_valid[14]),
      .grad_h0      (tile_grad_h0[389:364]),
      .grad_h1      (tile_grad_h1[389:364]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[14]),
      .scan_out     (tile_scan_out[14])
    );
  end

  if (NUM_TILES > 15) begin : g_tile_15
    msd_tile u_tile_15 (
      .core_clk     (core_clk),
      .core_rst_n   (core_reset_n),
      .smp_valid    (tile_smp_valid[15]),
      .smp_first    (tile_smp_first[15]),
      .smp_data     (tile_smp_data[127:120]),
      .tap_load     (tap_load[15]),
      .tap_h0       (tap_h0),
      .tap_h1       (tap_h1),
      .cfg_t0       (tile_t0),
      .cfg_t1       (tile_t1),
      .cfg_bm_shift (tile_bm_shift),
      .dec_valid    (tile_dec_valid[15]),
      .dec_data     (tile_dec_data[31:30]),
      .dec_last     (tile_dec_last[15]),
      .grad_valid   (tile_grad_valid[15]),
      .grad_h0      (tile_grad_h0[415:390]),
      .grad_h1      (tile_grad_h1[415:390]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[15]),
      .scan_out     (tile_scan_out[15])
    );
  end

  // SCAN
  // Chains are stitched after placement. Until then each top chain is its tile's chain.
  always_comb begin
    scan_out                = '0;
    scan_out[NUM_TILES-1:0] = tile_scan_out;
  end

endmodule
