# Clock tree settings of the top
# The pacer's clock gate stays by the pacer, which is most of its load.
set root_gates {}

# Leaf clusters of at most 20 registers. Given only the 25 um diameter, the
# tree builder tries 10, 20 and 30 and took 30 for every tree. The leaf nets
# are routed on M2 and M3, whose resistance per micron is three to four times
# that of M7, on which the clock wires are estimated; run 10's routed top read
# 61.5 ps at TT (limit 60) at the far registers of a 30-register leaf,
# clknet_leaf_5_ring_clk_regs, which the placement estimate put at 33.3 ps
# (run 09: 59.8 ps at the same register).
set_cts_config -sink_clustering_size 20
