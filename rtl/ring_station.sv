// Register ring station that forwards every byte two ring clocks later and answers its own frames in place.
module ring_station (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic [4:0]  ring_id,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data
);

  localparam logic [7:0] COMMAND_READ  = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] ANSWERED      = 8'h80;
  localparam logic [2:0] PAST_FRAME    = 3'd7;

  // INPUT STAGE

  logic       byte_valid;
  logic [7:0] byte_data;
  logic [2:0] byte_index;    // position in the run of valid bytes
  logic       run_eligible;  // the run began after an idle cycle seen since reset
  logic       seen_idle;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      seen_idle  <= 1'b0;
    end else begin
      byte_valid <= ring_in_valid;
      if (!ring_in_valid)
        seen_idle <= 1'b1;
    end
  end

  // A run that was already under way when the reset ended starts here at index 0 but is never eligible.
  always_ff @(posedge ring_clk) begin
    byte_data <= ring_in_data;
    if (ring_in_valid && !byte_valid) begin
      byte_index   <= 3'd0;
      run_eligible <= seen_idle;
    end else if (ring_in_valid && byte_index != PAST_FRAME) begin
      byte_index <= byte_index + 3'd1;
    end
  end

  // FRAME DECODE

  logic        addressed;
  logic        answering;
  logic        reading;
  logic [31:0] frame_word;  // write data, or the upper bytes of the read word

  logic station_match;
  logic command_match;

  assign station_match = run_eligible && byte_data == {3'b000, ring_id};
  assign command_match = addressed && (byte_data == COMMAND_READ || byte_data == COMMAND_WRITE);

  always_ff @(posedge ring_clk) begin
    if (byte_valid) begin
      case (byte_index)
        3'd0: addressed <= station_match;
        3'd1: begin
          answering <= command_match;
          reading   <= byte_data == COMMAND_READ;
        end
        3'd2: begin
          if (answering)
            reg_address <= byte_data;
        end
        3'd3: begin
          if (answering && reading)
            frame_word[31:8] <= reg_read_data[31:8];
          else if (answering)
            frame_word[7:0] <= byte_data;
        end
        3'd4: begin
          if (answering && !reading)
            frame_word[15:8] <= byte_data;
        end
        3'd5: begin
          if (answering && !reading)
            frame_word[23:16] <= byte_data;
        end
        3'd6: begin
          if (answering && !reading)
            frame_word[31:24] <= byte_data;
        end
        default: ;
      endcase
    end
  end

  assign reg_write_data = frame_word;

  // The idle cycle that must follow the seventh byte is read straight from the input pins.
  always_ff @(posedge ring_clk) begin
    if (!rst_n)
      reg_write <= 1'b0;
    else
      reg_write <= byte_valid && byte_index == 3'd6 && answering && !reading && !ring_in_valid;
  end

  // OUTPUT STAGE

  logic [7:0] forward_data;

  always_comb begin
    forward_data = byte_data;
    if (byte_valid && byte_index == 3'd1 && command_match)
      forward_data = byte_data | ANSWERED;
    if (byte_valid && answering && reading) begin
      case (byte_index)
        3'd3:    forward_data = reg_read_data[7:0];
        3'd4:    forward_data = frame_word[15:8];
        3'd5:    forward_data = frame_word[23:16];
        3'd6:    forward_data = frame_word[31:24];
        default: ;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= byte_valid;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= forward_data;
  end

endmodule
