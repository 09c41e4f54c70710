{
  "module": "eco3_patch",
  "inputs": {
    "ring_mu_next[1:0]": "u_control_regs.config_ring[1:0]/D",
    "ring_reset": "u_ring_reset.rst_out_n/QN",
    "core_mu_next[1:0]": "u_control_regs.config_core[1:0]/D",
    "core_reset": "u_core_reset.rst_out_n/QN"
  },
  "outputs": {
    "ring_mu_d[1:0]": "u_control_regs.config_ring[1:0]/D",
    "core_mu_d[1:0]": "u_control_regs.config_core[1:0]/D"
  }
}
