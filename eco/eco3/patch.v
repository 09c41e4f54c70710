// MU's reset value of 19 as a patch on revision 03's netlist, at the data inputs of MU bits 1:0.
module eco3_patch (
  input  logic [1:0] ring_mu_next,  // revision 03's next state of u_control_regs.config_ring[1:0]
  input  logic       ring_reset,    // u_ring_reset.rst_out_n, inverted
  output logic [1:0] ring_mu_d,

  input  logic [1:0] core_mu_next,  // and of u_control_regs.config_core[1:0]
  input  logic       core_reset,    // u_core_reset.rst_out_n, inverted
  output logic [1:0] core_mu_d
);

  // BITS 1:0 SET IN RESET
  // The base clears both bits in reset, so each reset is ORed in.
  assign ring_mu_d = ring_mu_next | {2{ring_reset}};
  assign core_mu_d = core_mu_next | {2{core_reset}};

endmodule
