// Two-flop reset synchronizer whose output asserts and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // These two flops take the pin as data and stay plain flops, outside every scan chain.
  logic stage_n;

  always_ff @(posedge clk) begin
    stage_n   <= rst_in_n;
    rst_out_n <= stage_n;
  end

endmodule
