// Decision collector that packs one tile's decisions into 64-bit reorder words.
module decision_collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dec_valid,
  input  logic [1:0]  dec_data,
  input  logic        dec_last,
  input  logic        write_grant,
  output logic        write_request,
  output logic        write_last,
  output logic [63:0] write_word,
  output logic [5:0]  write_place     // slot and word of the held word
);

  // CAPTURE
  logic       valid_q;
  logic [1:0] data_q;
  logic       last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q  <= 1'b0;
    end else begin
      valid_q <= dec_valid;
      last_q  <= dec_valid & dec_last;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= dec_data;
  end

  // COLLECT
  logic        collect_clk;
  logic [61:0] collect;  // the 32nd decision joins the word from data_q
  logic [4:0]  count;
  logic        complete;

  clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect <= {data_q, collect[61:2]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 5'd0;
    else if (valid_q)
      count <= count + 5'd1;
  end

  assign complete = valid_q && count == 5'd31;

  // HOLD
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (complete | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_word <= {data_q, collect};
  end

  logic [3:0] word;
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      write_last    <= 1'b0;
      word          <= 4'd0;
      slot          <= 2'd0;
    end else begin
      if (complete) begin
        write_request <= 1'b1;
        write_last    <= last_q;
      end else if (write_grant) begin
        write_request <= 1'b0;
      end
      if (write_grant) begin
        word <= word + 4'd1;
        if (write_last)
          slot <= slot + 2'd1;
      end
    end
  end

  assign write_place = {slot, word};

  // Checks start at the first reset, so a random start state cannot trip them.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // A block is 16 words, and a word waits at most a few cycles for its bank.
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(complete && write_request && !write_grant));
      assert (!last_q || count == 5'd31);
      assert (!(write_grant && write_last) || word == 4'd15);
    end
  end

endmodule
