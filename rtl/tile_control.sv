// Valid pipeline, block counter and clock gate enables of one tile.
module tile_control (
  input  logic       clk,
  input  logic       pipeline_clk,
  input  logic       core_rst_n,
  input  logic       smp_valid,
  input  logic       smp_first,
  input  logic       tap_load,
  input  logic       decision_busy,
  input  logic       gradient_busy,
  input  logic       copy_load,
  input  logic       accumulate,
  output logic       reset,
  output logic       sample_first,
  output logic       metric_valid,
  output logic       metric_first,
  output logic [9:0] metric_index,
  output logic       pipeline_enable,
  output logic       loop_enable,
  output logic       next_taps_enable,
  output logic       block_enable,
  output logic       references_enable,
  output logic       copy_enable,
  output logic       accumulator_enable
);

  // INPUT REGISTERS
  logic sample_valid;
  logic tap_write;

  always_ff @(posedge clk) begin
    reset <= ~core_rst_n;
    sample_first <= smp_first;
  end

  // The input valids take the pin itself, so that a transfer in the first
  // cycle after the reset is taken; the rest of the tile follows one cycle later.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
      tap_write <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      tap_write <= tap_load;
    end
  end

  // VALID PIPELINE
  // Stages: pair, products, filter output, differences, metrics.
  localparam int Stages = 5;

  logic [Stages-1:0] stage_valid;
  logic [Stages-1:0] stage_first;

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[Stages-2:0], sample_valid};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage_first <= {stage_first[Stages-2:0], sample_first};
  end

  assign metric_valid = stage_valid[Stages-1];
  assign metric_first = stage_first[Stages-1];

  // BLOCK COUNTER
  // The index follows the metrics register. It starts at 1023 after a reset and
  // stops there, so samples that follow no sample 0 are never decided.
  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      metric_index <= 10'd1023;
    end else if (stage_valid[Stages-2]) begin
      if (stage_first[Stages-2]) begin
        metric_index <= 10'd0;
      end else if (metric_index != 10'd1023) begin
        metric_index <= metric_index + 10'd1;
      end
    end
  end

  // GATE ENABLES
  // Each enable is ORed with the reset so that the flops behind the gate see it.
  assign pipeline_enable = reset | sample_valid | (|stage_valid) | decision_busy | gradient_busy;
  assign loop_enable = reset | metric_valid;
  assign next_taps_enable = reset | tap_write;
  assign block_enable = reset | (sample_valid & sample_first);
  assign references_enable = reset | (stage_valid[1] & stage_first[1]);
  assign copy_enable = reset | copy_load;
  assign accumulator_enable = reset | accumulate;

endmodule
