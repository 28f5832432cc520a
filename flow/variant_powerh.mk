# VARIANT POWERH
# The base flow with the tree builder's delay chains rebuilt from small
# buffers (flow/post_cts.tcl, DELAY CHAINS): release 1.1's second run kept
# 26 BUFx24 delay buffers, 0.35 mW of its 20.41 mW of standard cells at TT.
# Synthesis, floorplan and placement are the base flow's. The base flow
# holds the same settings from the commit after 4d35189 on; this file keeps
# the variant's own build folder (runs/power.rst) reproducible by name.

# CLOCK TREE
# Cells for the delay chains, weakest first; BUFx24 (the tree's own) last,
# for a stage that only it keeps under the slew limit.
export DELAY_CHAIN_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export DELAY_CHAIN_MAX_SLEW = 30
export DELAY_CHAIN_TOLERANCE = 3
