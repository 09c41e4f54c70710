# CLOCK TREE
# The tree is built of SLVT buffers, a buffer every 75 um. With LVT buffers
# every 50 um the insertion delay at SS reached 538 ps, half the period, and
# the 5% derate on the branches that launch and capture do not share took
# about 45 ps of every long path. SLVT buffers every 100 um left four tree
# pins over the 60 ps slew limit, and LVT buffers every 100 um eleven.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set clock_buffer_distance 75
