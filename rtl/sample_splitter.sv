// Sample splitter that takes input beats and puts each word on the overlap write bus.
module sample_splitter #(
  parameter int NUM_TILES = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 smp_valid,
  input  logic [127:0]         smp_data,
  output logic                 smp_ready,
  input  logic [NUM_TILES-1:0] read_ahead,       // SRAM read five cycles later
  input  logic                 read_done_ahead,  // last read of a block five cycles later
  output logic [127:0]         bus_word,
  output logic [4:0]           bus_offset,
  output logic [NUM_TILES-1:0] bus_write,
  output logic                 block_written
);

  localparam int SLOT_BLOCKS = 2 * NUM_TILES;

  function automatic logic [NUM_TILES-1:0] next_sram(input logic [NUM_TILES-1:0] sram);
    next_sram = {sram[NUM_TILES-2:0], sram[NUM_TILES-1]};
  endfunction

  // INPUT REGISTERS
  logic         ready_reg;
  logic         valid_q;
  logic         ready_q;
  logic [127:0] data_q;
  logic         word_valid;

  assign smp_ready = ready_reg & rst_n;

  always_ff @(posedge clk) begin
    data_q <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= smp_valid;
      ready_q <= smp_ready;
    end
  end

  assign word_valid = valid_q & ready_q;

  // WORD POSITION
  logic [4:0]           word_offset;  // offset of the next word to leave data_q
  logic [7:0]           word_block;   // its block, modulo 256
  logic [NUM_TILES-1:0] block_sram;   // one-hot SRAM of that block
  logic [NUM_TILES-1:0] prior_sram;   // one-hot SRAM of the block before
  logic                 has_prior;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_offset <= 5'd0;
      word_block  <= 8'd0;
      block_sram  <= NUM_TILES'(1);
      prior_sram  <= '0;
      has_prior   <= 1'b0;
    end else if (word_valid) begin
      word_offset <= word_offset + 5'd1;
      if (word_offset == 5'd31) begin
        word_block <= word_block + 8'd1;
        block_sram <= next_sram(block_sram);
        prior_sram <= block_sram;
        has_prior  <= 1'b1;
      end
    end
  end

  // READ SCHEDULE
  logic [NUM_TILES-1:0] read_ahead_q;
  logic                 read_done_ahead_q;
  logic [7:0]           blocks_read;
  logic [7:0]           blocks_read_soon;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ahead_q      <= '0;
      read_done_ahead_q <= 1'b0;
      blocks_read       <= 8'd0;
    end else begin
      read_ahead_q      <= read_ahead;
      read_done_ahead_q <= read_done_ahead;
      if (read_done_ahead_q)
        blocks_read <= blocks_read + 8'd1;
    end
  end

  assign blocks_read_soon = blocks_read + {7'd0, read_done_ahead_q};

  // TARGETS OF THE NEXT THREE WORDS
  logic [NUM_TILES-1:0] target [3];
  logic [7:0]           target_block [3];
  logic [2:0]           target_free;

  always_comb begin
    for (int ahead = 0; ahead < 3; ahead++) begin
      if (32'(word_offset) + ahead >= 32) begin
        target[ahead]       = next_sram(block_sram) | block_sram;
        target_block[ahead] = word_block + 8'd1;
      end else if (32'(word_offset) + ahead < 4 && has_prior) begin
        target[ahead]       = block_sram | prior_sram;
        target_block[ahead] = word_block;
      end else begin
        target[ahead]       = block_sram;
        target_block[ahead] = word_block;
      end
      target_free[ahead] = ~|(target[ahead] & read_ahead_q)
                           && 8'(target_block[ahead] - blocks_read_soon) < 8'(SLOT_BLOCKS);
    end
  end

  // READY
  // The beat taken two edges on is either of the next two words, so both are checked.
  // A word taken then reaches its SRAMs in the cycle that read_ahead_q names now.
  logic first_free;
  logic second_free;

  assign first_free  = word_valid ? target_free[1] : target_free[0];
  assign second_free = word_valid ? target_free[2] : target_free[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_reg <= 1'b0;
    else
      ready_reg <= first_free && (!smp_ready || second_free);
  end

  // WRITE BUS ROOT
  assign bus_word   = data_q;
  assign bus_offset = word_offset;
  assign bus_write  = word_valid ? target[0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      block_written <= 1'b0;
    else
      block_written <= word_valid && has_prior && word_offset == 5'd3;
  end

endmodule
