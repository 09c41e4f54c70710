// Decisions of the block's decided samples, with the overlap dropped.
module decision_output (
  input  logic       pipeline_clk,
  input  logic       reset,
  input  logic       metric_valid,     // the loop takes a step
  input  logic [9:0] metric_index,     // sample index of the step's metrics
  input  logic [1:0] decision,         // slot 0's oldest symbol
  output logic       copy_load,        // the step that decides sample 32
  output logic       dec_valid,
  output logic [1:0] dec_data,
  output logic       dec_last,
  output logic       term_first,
  output logic [1:0] decision_before,  // d[n-1] beside dec_data = d[n]
  output logic       busy
);

  // OVERLAP DROP
  // The step that takes the metrics of sample m leaves d[m-32] as the oldest
  // symbol of slot 0, so samples 64 to 575 give d[32] to d[543].
  logic step_window;
  logic step_last;

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      step_window <= 1'b0;
      step_last <= 1'b0;
      copy_load <= 1'b0;
    end else begin
      step_window <= metric_valid && metric_index >= 10'd64 && metric_index <= 10'd575;
      step_last <= metric_valid && metric_index == 10'd575;
      copy_load <= metric_valid && metric_index == 10'd64;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
      dec_last <= 1'b0;
      term_first <= 1'b0;
    end else begin
      dec_valid <= step_window;
      dec_last <= step_last;
      term_first <= copy_load;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    dec_data <= decision;
    decision_before <= dec_data;
  end

  assign busy = step_window | dec_valid;

endmodule
