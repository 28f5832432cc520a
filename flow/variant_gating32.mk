# VARIANT GATING32
# Release 1.1's power and area recovery at the same clock, outline and
# function, built beside the base flow until it signs off. As variant gating,
# with two changes. A clock gate by enable needs at least 32 flops: variant
# gating's 144 gates (8 flops and up) covered 5,422 flops, and its 76 gates
# under 16 flops only 724 of them, while each gate took a tree of its own
# below a x24 root; the 45 gates of 32 flops and up cover 4,278. And x4 leaf
# buffers in the tree, as in variant powere.

# SYNTHESIS
# Flops that share an enable are clocked through a gate of their own
# (flow/synth.tcl).
export SYNTH_CLOCK_GATING = 1
export SYNTH_CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export SYNTH_CLOCK_GATE_MIN_FLOPS = 32

# CLOCK TREE
# Scan chains in order of falling clock arrival once the tree stands
# (flow/scan_order.tcl), so that shift paths need few hold buffers; tree
# buffers from x4 to x12 below a x24 root, x4 leaf buffers, and no dummy
# loads.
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
