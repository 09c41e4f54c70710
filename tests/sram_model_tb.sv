`timescale 1ns/1ps

module sram_model_tb;

  // CLOCK

  real period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // MACROS

  sram_check #(.BITS(128)) check_128 (.clk(clk));
  sram_check #(.BITS(64)) check_64 (.clk(clk));

  // RUN

  // rd_out after a cycle with ce_in low is X, which only a four-state
  // simulator can show, so a two-state run fails rather than skip the check.
  logic unknown = 1'bx;

  initial begin
    int errors;

    if (!$isunknown(unknown)) begin
      $display("BENCH FAIL: rd_out X after ce_in low needs a four-state simulator");
      $finish;
    end
    check_128.run();
    check_64.run();
    errors = check_128.errors + check_64.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

module sram_check #(
  parameter int BITS = 128
) (
  input logic clk
);

  logic [BITS-1:0] rd_out;
  logic [7:0] addr_in = '0;
  logic we_in = 1'b0;
  logic [BITS-1:0] wd_in = '0;
  logic ce_in = 1'b0;

  if (BITS == 128) begin : macro
    fakeram_256x128 memory (
      .rd_out  (rd_out),
      .addr_in (addr_in),
      .we_in   (we_in),
      .wd_in   (wd_in),
      .clk     (clk),
      .ce_in   (ce_in)
    );
  end
  else begin : macro
    fakeram_256x64 memory (
      .rd_out  (rd_out),
      .addr_in (addr_in),
      .we_in   (we_in),
      .wd_in   (wd_in),
      .clk     (clk),
      .ce_in   (ce_in)
    );
  end

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL: fakeram_256x%0d: %s", BITS, message);
  endfunction

  function automatic logic [BITS-1:0] random_word();
    logic [BITS-1:0] word;

    for (int i = 0; i < BITS; i += 32)
      word[i +: 32] = $urandom;
    return word;
  endfunction

  // One clock cycle, driven at the falling edge. Returns rd_out as it stands
  // after the rising edge.
  task automatic access(input logic ce, input logic we, input logic [7:0] address, input logic [BITS-1:0] data,
                        output logic [BITS-1:0] read);
    @(negedge clk);
    ce_in <= ce;
    we_in <= we;
    addr_in <= address;
    wd_in <= data;
    @(negedge clk);
    read = rd_out;
    ce_in <= 1'b0;
    we_in <= 1'b0;
  endtask

  task automatic write(input logic [7:0] address, input logic [BITS-1:0] data, output logic [BITS-1:0] read);
    access(1'b1, 1'b1, address, data, read);
  endtask

  task automatic expect_word(input logic [7:0] address, input logic [BITS-1:0] expected, input string what);
    logic [BITS-1:0] read;

    access(1'b1, 1'b0, address, random_word(), read);
    if (read !== expected)
      fail($sformatf("%s: address %0d reads %h, expected %h", what, address, read, expected));
  endtask

  task automatic run();
    logic [BITS-1:0] first;
    logic [BITS-1:0] second;
    logic [BITS-1:0] third;
    logic [BITS-1:0] read;
    logic [BITS-1:0] table_words [0:255];
    logic [7:0] address;

    // All ones and then all zeros read back as zeros whatever the start
    // contents, so this shows a merging write even from an unknown array.
    write(8'h5A, {BITS{1'b1}}, read);
    write(8'h5A, {BITS{1'b0}}, read);
    if (read !== {BITS{1'b1}})
      fail($sformatf("write cycle at address 90 returned %h, expected all ones", read));
    expect_word(8'h5A, {BITS{1'b0}}, "ones, then zeros");

    for (int trial = 0; trial < 18; trial++) begin
      address = (trial == 0) ? 8'd0 : (trial == 1) ? 8'd255 : 8'($urandom);

      // A word written twice reads back the second, so no write merges
      // with the old word. The first write has ones where the second has
      // zeros.
      first = random_word();
      second = random_word() & ~first;
      write(address, first, read);
      write(address, second, read);
      if (read !== first)
        fail($sformatf("write cycle at address %0d returned %h, expected the old word %h", address, read, first));
      expect_word(address, second, "written twice");

      // A cycle with ce_in low leaves rd_out unknown and the word unchanged,
      // even with we_in high.
      third = ~second;
      access(1'b0, 1'b1, address, third, read);
      if (read !== {BITS{1'bx}})
        fail($sformatf("rd_out after a cycle with ce_in low is %h, expected all X", read));
      expect_word(address, second, "after a cycle with ce_in low");
    end

    // Every address holds its own word.
    for (int i = 0; i < 256; i++) begin
      table_words[i] = random_word();
      write(8'(i), table_words[i], read);
    end
    for (int i = 0; i < 256; i++)
      expect_word(8'(i), table_words[i], "address table");
  endtask

endmodule
