// Overlap SRAM of one tile and the feeder that reads its blocks out to the tile.
module sample_feeder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bus_write,     // this SRAM, last write bus stage
  input  logic [4:0]   bus_offset,
  input  logic [127:0] bus_word,
  input  logic         read_request,  // read in the next cycle
  output logic         smp_valid,
  output logic         smp_first,
  output logic [7:0]   smp_data
);

  // WRITE ADDRESS
  logic write_slot;
  logic write_tail;  // the next four writes are words 32 to 35 of the block

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      write_tail <= 1'b0;
    end else if (bus_write) begin
      if (write_tail && bus_offset == 5'd3) begin
        write_tail <= 1'b0;
        write_slot <= ~write_slot;
      end else if (!write_tail && bus_offset == 5'd31) begin
        write_tail <= 1'b1;
      end
    end
  end

  // READ ADDRESS
  logic       read_now;
  logic [5:0] read_word;
  logic       read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_now  <= 1'b0;
      read_word <= 6'd0;
      read_slot <= 1'b0;
    end else begin
      read_now <= read_request;
      if (read_now) begin
        if (read_word == 6'd35) begin
          read_word <= 6'd0;
          read_slot <= ~read_slot;
        end else begin
          read_word <= read_word + 6'd1;
        end
      end
    end
  end

  // SRAM
  logic [7:0]   sram_address;
  logic [127:0] sram_read_data;

  always_comb begin
    if (bus_write)
      sram_address = {write_slot, 1'b0, write_tail, bus_offset};
    else
      sram_address = {read_slot, 1'b0, read_word};
  end

  sram_256x128 u_sram (
    .clk        (clk),
    .enable     (read_now | bus_write),
    .write      (bus_write),
    .address    (sram_address),
    .write_data (bus_word),
    .read_data  (sram_read_data)
  );

  // Checks start at the first reset, so a random start state cannot trip them.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // A read is never moved, so a write in a read cycle is a fault of the splitter's schedule.
  always_ff @(posedge clk) begin
    if (checks_on && rst_n)
      assert (!(read_now && bus_write));
  end

  // SERIALIZER
  // Lane 0 goes straight from rd_out to the tile. Lanes 1 to 15 wait in
  // held_word, which loads only in the cycle after a read.
  logic         load_now;
  logic         load_first;
  logic [3:0]   lane;          // next lane from held_word, 0 when none
  logic         held_clk;
  logic [119:0] held_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_now   <= 1'b0;
      load_first <= 1'b0;
      lane       <= 4'd0;
      smp_valid  <= 1'b0;
      smp_first  <= 1'b0;
    end else begin
      load_now   <= read_now;
      load_first <= read_now && read_word == 6'd0;
      smp_first  <= load_now && load_first;
      if (load_now) begin
        lane      <= 4'd1;
        smp_valid <= 1'b1;
      end else if (lane != 4'd0) begin
        lane      <= lane + 4'd1;
        smp_valid <= 1'b1;
      end else begin
        smp_valid <= 1'b0;
      end
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (load_now | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // rd_out is valid only in the cycle after the read, so it is taken then.
  always_ff @(posedge held_clk) begin
    held_word <= sram_read_data[127:8];
  end

  // Lane 0 of this view is zero, so an idle feeder sends zeros.
  logic [127:0] held_lanes;

  assign held_lanes = {held_word, 8'd0};

  always_ff @(posedge clk) begin
    if (load_now)
      smp_data <= sram_read_data[7:0];
    else
      smp_data <= held_lanes[8*lane +: 8];
  end

endmodule
