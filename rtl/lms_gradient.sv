// LMS gradient of one block from its final decisions.
module lms_gradient (
  input  logic               pipeline_clk,
  input  logic               copy_clk,
  input  logic               accumulator_clk,
  input  logic               reset,
  input  logic signed  [7:0] sample_now,       // y[n] at the filter input
  input  logic signed  [7:0] filtered,         // z[n] at the filter output
  input  logic       [127:0] references,
  input  logic               term_valid,
  input  logic               term_first,
  input  logic               term_last,
  input  logic         [1:0] decision,         // d[n]
  input  logic         [1:0] decision_before,  // d[n-1]
  output logic               grad_valid,
  output logic signed [25:0] grad_h0,
  output logic signed [25:0] grad_h1,
  output logic               accumulate,
  output logic               busy
);

  // DELAY LINES
  // d[n] arrives 36 cycles after z[n] and 38 after y[n] at the filter's
  // registers. One more stage of y gives y[n-1].
  localparam int FilteredDepth = 36;
  localparam int SampleDepth = 39;

  logic signed [7:0] filtered_delay [FilteredDepth];
  logic signed [7:0] sample_delay [SampleDepth];

  always_ff @(posedge pipeline_clk) begin
    filtered_delay[0] <= filtered;
    sample_delay[0] <= sample_now;
    for (int k = 1; k < FilteredDepth; k++) begin
      filtered_delay[k] <= filtered_delay[k - 1];
    end
    for (int k = 1; k < SampleDepth; k++) begin
      sample_delay[k] <= sample_delay[k - 1];
    end
  end

  // REFERENCE COPY
  // Taken at the block's first term, because the next block loads new
  // references before this block's last term.
  logic [127:0] reference_copy;

  always_ff @(posedge copy_clk) begin
    reference_copy <= references;
  end

  // ERROR
  logic signed [7:0] reference;
  logic signed [8:0] error;
  logic signed [7:0] sample_term;
  logic signed [7:0] sample_term_before;
  logic              error_valid;
  logic              error_first;
  logic              error_last;

  assign reference = reference_copy[{decision_before, decision, 3'b000} +: 8];

  always_ff @(posedge pipeline_clk) begin
    error <= filtered_delay[FilteredDepth - 1] - reference;
    sample_term <= sample_delay[SampleDepth - 2];
    sample_term_before <= sample_delay[SampleDepth - 1];
  end

  // PRODUCTS
  // |e| <= 255 and |y| <= 128, so each product fits 16 signed bits.
  logic signed [15:0] product_now;
  logic signed [15:0] product_before;
  logic               product_valid;
  logic               product_first;
  logic               product_last;

  always_ff @(posedge pipeline_clk) begin
    product_now <= error * sample_term;
    product_before <= error * sample_term_before;
  end

  // TERM FLAGS
  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      error_valid <= 1'b0;
      error_first <= 1'b0;
      error_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      grad_valid <= 1'b0;
    end else begin
      error_valid <= term_valid;
      error_first <= term_first;
      error_last <= term_last;
      product_valid <= error_valid;
      product_first <= error_first;
      product_last <= error_last;
      grad_valid <= product_valid & product_last;
    end
  end

  // ACCUMULATORS
  always_ff @(posedge accumulator_clk) begin
    if (reset) begin
      grad_h0 <= '0;
      grad_h1 <= '0;
    end else if (product_first) begin
      grad_h0 <= 26'(product_now);
      grad_h1 <= 26'(product_before);
    end else begin
      grad_h0 <= grad_h0 + 26'(product_now);
      grad_h1 <= grad_h1 + 26'(product_before);
    end
  end

  assign accumulate = product_valid;
  assign busy = error_valid | product_valid | grad_valid;

endmodule
