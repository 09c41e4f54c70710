// Decision reorder buffer that returns the tiles' blocks to stream order.
module reorder_buffer #(
  parameter int NUM_TILES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [NUM_TILES-1:0]   tile_dec_valid,
  input  logic [2*NUM_TILES-1:0] tile_dec_data,
  input  logic [NUM_TILES-1:0]   tile_dec_last,
  output logic                   dec_valid,
  output logic [31:0]            dec_data,
  output logic                   block_read_out
);

  localparam int BANKS = 4;

  // COLLECTORS
  logic [NUM_TILES-1:0] write_request;
  logic [NUM_TILES-1:0] write_last;
  logic [NUM_TILES-1:0] write_grant;
  logic [63:0]          write_word [NUM_TILES];
  logic [5:0]           write_place [NUM_TILES];

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_collector
    decision_collector u_collector (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .dec_valid     (tile_dec_valid[tile]),
      .dec_data      (tile_dec_data[2*tile +: 2]),
      .dec_last      (tile_dec_last[tile]),
      .write_grant   (write_grant[tile]),
      .write_request (write_request[tile]),
      .write_last    (write_last[tile]),
      .write_word    (write_word[tile]),
      .write_place   (write_place[tile])
    );
  end

  // READ-OUT
  // Block o is on tile o mod NUM_TILES, in slot (o div NUM_TILES) mod 4.
  logic       reading;
  logic       read_phase;
  logic [3:0] read_word;
  logic [3:0] out_tile;
  logic [1:0] out_lap;
  logic       read_now;
  logic       read_end;
  logic [1:0] read_bank;
  logic [7:0] read_address;
  logic [2:0] blocks_ready [NUM_TILES];

  assign read_now     = reading && !read_phase;
  assign read_end     = read_now && read_word == 4'd15;
  assign read_bank    = out_tile[1:0];
  assign read_address = {out_tile[3:2], out_lap, read_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_phase <= 1'b0;
      read_word  <= 4'd0;
      out_tile   <= 4'd0;
      out_lap    <= 2'd0;
    end else if (!reading) begin
      if (blocks_ready[out_tile] != 3'd0) begin
        reading    <= 1'b1;
        read_phase <= 1'b0;
      end
    end else begin
      read_phase <= !read_phase;
      if (read_now)
        read_word <= read_word + 4'd1;
      if (read_end) begin
        reading <= 1'b0;
        if (out_tile == 4'(NUM_TILES - 1)) begin
          out_tile <= 4'd0;
          out_lap  <= out_lap + 2'd1;
        end else begin
          out_tile <= out_tile + 4'd1;
        end
      end
    end
  end

  // A block is read out only once its last word is written, so the output never stalls inside it.
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_ready
    logic block_in;
    logic block_out;

    assign block_in  = write_grant[tile] && write_last[tile];
    assign block_out = read_end && out_tile == 4'(tile);

    always_ff @(posedge clk) begin
      if (!rst_n)
        blocks_ready[tile] <= 3'd0;
      else if (block_in && !block_out)
        blocks_ready[tile] <= blocks_ready[tile] + 3'd1;
      else if (block_out && !block_in)
        blocks_ready[tile] <= blocks_ready[tile] - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      block_read_out <= 1'b0;
    else
      block_read_out <= read_end;
  end

  // BANKS
  // Bank tile mod 4 serves up to four tiles. A read wins, and of the
  // waiting words the lowest tile's goes first.
  logic [63:0] bank_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        bank_read;
    logic        bank_write;
    logic [63:0] bank_word;
    logic [7:0]  bank_address;

    assign bank_read = read_now && read_bank == 2'(bank);

    always_comb begin
      bank_write   = 1'b0;
      bank_word    = write_word[bank];
      bank_address = read_address;
      for (int tile = NUM_TILES - 1; tile >= 0; tile--) begin
        if (tile % BANKS == bank && write_request[tile] && !bank_read) begin
          bank_write   = 1'b1;
          bank_word    = write_word[tile];
          bank_address = {2'(tile / BANKS), write_place[tile]};
        end
      end
    end

    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_read | bank_write),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_word),
      .read_data  (bank_data[bank])
    );
  end

  // GRANTS
  always_comb begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      write_grant[tile] = write_request[tile] && !(read_now && read_bank == 2'(tile % BANKS));
      for (int lower = tile % BANKS; lower < tile; lower += BANKS) begin
        if (write_request[lower])
          write_grant[tile] = 1'b0;
      end
    end
  end

  // OUTPUT
  logic        read_valid_q;
  logic [1:0]  read_bank_q;
  logic        second_beat;
  logic [31:0] upper_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_bank_q  <= 2'd0;
    end else begin
      read_valid_q <= read_now;
      read_bank_q  <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid   <= 1'b0;
      dec_data    <= 32'd0;
      second_beat <= 1'b0;
    end else if (read_valid_q) begin
      dec_valid   <= 1'b1;
      dec_data    <= bank_data[read_bank_q][31:0];
      second_beat <= 1'b1;
    end else if (second_beat) begin
      dec_valid   <= 1'b1;
      dec_data    <= upper_half;
      second_beat <= 1'b0;
    end else begin
      dec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    upper_half <= bank_data[read_bank_q][63:32];
  end

endmodule
