# VARIANT POWERE
# Release 1.1's power and area recovery at the same clock, outline and
# function, built beside the base flow until it signs off. Synthesis,
# floorplan and placement are the base flow's. As variant powerd, with x4
# leaf buffers in the tree (-sink_clustering_buffer): powerd's 650 x8 leaf
# buffers spent 1.55 mW of internal power on clusters of about ten flops
# (its routed database, busy window), and x4 leaves took the clock network
# from 4.47 to 3.51 mW at the tree stage (placement estimate, runs/power.rst).

# CLOCK TREE
# Scan chains in order of falling clock arrival once the tree stands
# (flow/scan_order.tcl), so that shift paths need few hold buffers.
export SCAN_ORDER_AFTER_TREE = 1
export SCAN_ORDER_WINDOW = 5
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L -dont_use_dummy_load -sink_clustering_buffer BUFx4f_ASAP7_75t_L

# ECO
# SLVT cells with setup slack to spare go back to LVT in the last swap step
# (flow/eco.tcl), and hold is repaired up to a margin of its own: a hold
# slack under ECO_HOLD_KEEP counts as a miss, and the buffered step repairs
# it to ECO_HOLD_MARGIN on its estimate, which the extraction after its
# route then judges.
export ECO_RECOVER_VT = 1
export ECO_RECOVER_MARGIN = 15
export ECO_RECOVER_CHUNK = 2000
export ECO_HOLD_KEEP = 2
export ECO_HOLD_MARGIN = 5
