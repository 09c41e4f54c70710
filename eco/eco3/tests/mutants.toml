# Mutants of the line that ECO 3 changes (eco/eco3/rtl.patch), for
# scripts/eco_mutants.py. Each one makes a single textual change to the
# patched copy of the RTL, and the bench named must fail on it. The ring reset
# test reads MU at its reset value and then runs blocks on the defaults.

design = "designs/b/eco3/msd_top.json"
config = "signoff/b/eco3/msd_top.toml"

# MU'S RESET VALUE

[[mutant]]
name = "mu_16"
file = "rtl/control_regs.sv"
from = "    mu:       5'h13"
to = "    mu:       5'h10"
bench = "msd_top_tb"
plusargs = ["+test=ring_reset"]

[[mutant]]
name = "mu_17"
file = "rtl/control_regs.sv"
from = "    mu:       5'h13"
to = "    mu:       5'h11"
bench = "msd_top_tb"
plusargs = ["+test=ring_reset"]

[[mutant]]
name = "mu_18"
file = "rtl/control_regs.sv"
from = "    mu:       5'h13"
to = "    mu:       5'h12"
bench = "msd_top_tb"
plusargs = ["+test=ring_reset"]

[[mutant]]
name = "mu_bit2"
file = "rtl/control_regs.sv"
from = "    mu:       5'h13"
to = "    mu:       5'h17"
bench = "msd_top_tb"
plusargs = ["+test=ring_reset"]

[[mutant]]
name = "mu_bit4"
file = "rtl/control_regs.sv"
from = "    mu:       5'h13"
to = "    mu:       5'h03"
bench = "msd_top_tb"
plusargs = ["+test=ring_reset"]
