`timescale 1ns/1ps

module ring_driver (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [4:0] ring_id,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  // The bench is the previous station on ring_in and the next on ring_out.
  // Bytes are driven and sampled at the falling edge of ring_clk.
  localparam int HISTORY = 64;
  localparam logic [7:0] READ = 8'h01;
  localparam logic [7:0] WRITE = 8'h02;

  int errors = 0;
  int frames = 0;
  int cycle = 0;  // ring edges so far, stable at every negedge

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: ring: %s", message);
  endfunction

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

  // HISTORY

  logic sent_valid [0:HISTORY-1];
  logic [7:0] sent_data [0:HISTORY-1];
  int sent_position [0:HISTORY-1];  // place of the byte in its run of valid bytes
  bit sent_opens [0:HISTORY-1];     // its run opens like a read or write for this station
  bit sent_read [0:HISTORY-1];
  logic seen_valid [0:HISTORY-1];
  logic [7:0] seen_data [0:HISTORY-1];

  initial
    for (int i = 0; i < HISTORY; i++) begin
      sent_valid[i] = 1'b0;
      sent_data[i] = 8'h00;
      sent_position[i] = 0;
      sent_opens[i] = 1'b0;
      sent_read[i] = 1'b0;
      seen_valid[i] = 1'b0;
      seen_data[i] = 8'h00;
    end

  // RESET WINDOWS
  // Edges are counted strictly after the pin changes. A value sampled at a
  // falling edge is the one the next rising edge sees.

  bit in_reset = 1'b1;
  int last_change = 0;  // cycle when ring_rst_n last changed

  always @(posedge ring_rst_n or negedge ring_rst_n) begin
    in_reset = !ring_rst_n;
    last_change = cycle;
  end

  int position = 0;
  logic [7:0] opener [0:1];

  // The input seen at a rising edge was driven at the negedge before it, when
  // cycle held the same count.
  always @(posedge ring_clk) begin
    position = (ring_in_valid === 1'b1) && sent_valid[(cycle + HISTORY - 1) % HISTORY] ? position + 1 : 0;
    if (position < 2)
      opener[position] = ring_in_data;
    sent_valid[cycle % HISTORY] = ring_in_valid;
    sent_data[cycle % HISTORY] = ring_in_data;
    sent_position[cycle % HISTORY] = position;
    sent_opens[cycle % HISTORY] = (position >= 1) && (opener[0] == {3'b000, ring_id})
                                  && ((opener[1] == READ) || (opener[1] == WRITE));
    sent_read[cycle % HISTORY] = (opener[1] == READ);
    cycle <= cycle + 1;
  end

  function automatic int next_edge();
    return cycle - last_change + 1;
  endfunction

  // Output valid is low from the fourth edge after the fall to the fourth after
  // the rise, and forwards the input exactly from the fifth after the rise.
  function automatic bit output_blocked();
    return (in_reset && (next_edge() >= 4)) || (!in_reset && (next_edge() <= 4));
  endfunction

  function automatic bit output_free();
    return !in_reset && (next_edge() >= 5);
  endfunction

  // FORWARDING

  // Every byte leaves two ring cycles after it enters, so the output sampled at
  // negedge n carries the input driven at negedge n-2.
  always @(negedge ring_clk) begin
    seen_valid[cycle % HISTORY] = ring_out_valid;
    seen_data[cycle % HISTORY] = ring_out_data;
    if (output_blocked() && (ring_out_valid !== 1'b0))
      fail($sformatf("ring_out_valid %b at edge %0d after ring_rst_n %s", ring_out_valid, next_edge(), in_reset ? "fell" : "rose"));
    else if (output_free() && (next_edge() >= 7))
      check_forwarded((cycle + HISTORY - 2) % HISTORY);
  end

  // A byte leaves as it entered, except the command of a run that opens like
  // a frame for this station, which may leave with bit 7 set, and the data
  // bytes of such a read, which may carry the register.
  function automatic void check_forwarded(input int entered);
    bit marked;
    bit replaced;

    marked = sent_opens[entered] && (sent_position[entered] == 1) && (ring_out_data === (sent_data[entered] | 8'h80));
    replaced = sent_opens[entered] && sent_read[entered] && (sent_position[entered] >= 3) && (sent_position[entered] <= 6);
    if (ring_out_valid !== sent_valid[entered])
      fail($sformatf("ring_out_valid %b two cycles after input valid %b", ring_out_valid, sent_valid[entered]));
    else if (sent_valid[entered] && (ring_out_data !== sent_data[entered]) && !marked && !replaced)
      fail($sformatf("byte %0d of a run left as %02h, entered as %02h", sent_position[entered], ring_out_data, sent_data[entered]));
  endfunction

  // DRIVING

  logic [7:0] run [0:31];
  logic [7:0] answer [0:31];
  logic answer_valid [0:31];
  bit disturbed = 1'b0;  // a reset came near the last run, so its bytes are not judged

  // Sends run[0:length-1] as valid bytes with an idle cycle before (unless
  // lead is 0) and after, and one more idle cycle before byte split when split
  // is above 0. Collects what leaves the station two cycles after each byte.
  task automatic send_run(input int length, input int split = 0, input bit lead = 1'b1);
    int at [0:31];
    int start;

    start = cycle;
    if (lead) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b0;
    end
    for (int i = 0; i < length; i++) begin
      if ((split > 0) && (i == split)) begin
        @(negedge ring_clk);
        ring_in_valid <= 1'b0;
        end
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= run[i];
      at[i] = cycle;
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'($urandom);
    idle(3);
    for (int i = 0; i < length; i++) begin
      answer_valid[i] = seen_valid[(at[i] + 2) % HISTORY];
      answer[i] = seen_data[(at[i] + 2) % HISTORY];
    end
    disturbed = in_reset || (last_change >= start - 10);
  endtask

  // Idle cycles with random data on the bus.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'($urandom);
    end
  endtask

  // FRAMES

  function automatic logic [31:0] answer_word();
    return {answer[6], answer[5], answer[4], answer[3]};
  endfunction

  // A frame for this station with command read or write must come back with
  // bit 7 of the command set and every other byte but read data unchanged.
  task automatic frame(input logic [7:0] station, input logic [7:0] command, input logic [7:0] address,
                       input logic [31:0] data, output logic [31:0] returned);
    bit answered;
    logic [7:0] expected;

    run[0] = station;
    run[1] = command;
    run[2] = address;
    run[3] = data[7:0];
    run[4] = data[15:8];
    run[5] = data[23:16];
    run[6] = data[31:24];
    send_run(7);
    frames++;
    answered = (station == {3'b000, ring_id}) && ((command == READ) || (command == WRITE));
    for (int i = 0; (i < 7) && !disturbed; i++) begin
      expected = run[i];
      if ((i == 1) && answered)
        expected = command | 8'h80;
      if (answer_valid[i] !== 1'b1)
        fail($sformatf("frame %02h %02h %02h: byte %0d did not leave two cycles after it entered", station, command, address, i));
      else if (((i < 3) || !(answered && (command == READ))) && (answer[i] !== expected))
        fail($sformatf("frame %02h %02h %02h: byte %0d left as %02h, expected %02h", station, command, address, i, answer[i], expected));
    end
    returned = answer_word();
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    frame({3'b000, ring_id}, READ, address, 32'($urandom), value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] returned;

    frame({3'b000, ring_id}, WRITE, address, value, returned);
  endtask

  // A fragment is never acted on. A station cannot know the length of a run
  // when the first bytes leave, so a fragment that opens like a frame for it
  // may leave with the command's bit 7 set and read data in place. Every other
  // byte must leave unchanged.
  task automatic fragment(input int length);
    bit opens_like_frame;
    bit read;

    send_run(length);
    opens_like_frame = (length >= 2) && (run[0] == {3'b000, ring_id}) && ((run[1] == READ) || (run[1] == WRITE));
    read = opens_like_frame && (run[1] == READ);
    for (int i = 0; (i < length) && !disturbed; i++) begin
      if (answer_valid[i] !== 1'b1)
        fail($sformatf("fragment of %0d bytes: byte %0d did not leave two cycles after it entered", length, i));
      else if (answer[i] !== run[i]) begin
        if (!(opens_like_frame && (i == 1) && (answer[i] == (run[1] | 8'h80)))
            && !(read && (i >= 3) && (i <= 6)))
          fail($sformatf("fragment of %0d bytes: byte %0d left as %02h, sent %02h", length, i, answer[i], run[i]));
      end
    end
  endtask

endmodule
