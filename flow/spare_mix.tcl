# SPARE MIX
# One cluster's cells, the same at both levels of a base with spares (the plan's Spare cells
# section derives the mix). The kit has no two-input multiplexer: the AO22
# with one of the inverters is one.
set spare_mix {
    INVx2_ASAP7_75t_L 2
    BUFx4_ASAP7_75t_L 1
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    AND2x2_ASAP7_75t_L 2
    OR2x2_ASAP7_75t_L 1
    AOI21x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1
    AOI22x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 1
    XNOR2x1_ASAP7_75t_L 1
    SDFHx1_ASAP7_75t_L 1
}
# The flops' clock and the cell that ties the spares' inputs low.
set spare_clock core_clk
set spare_tie TIELOx1_ASAP7_75t_L
