# VARIANT POWERG
# Release 1.1's power and area recovery at the same clock, outline and
# function, built beside the base flow until it signs off. Synthesis,
# floorplan and placement are the base flow's. As variant powere (x4 leaf
# buffers in the tree, chains in order after the tree, Vt recovery in the
# ECO), with each scan chain's ends chosen among the port registers:
# powere's chain 6 began on a flop that the useful skew at global route had
# delayed, and sign-off read it 95.5 ps after the port registers' mean at SS
# (limit 50 ps).

# CLOCK TREE
# Scan chains in order of falling clock arrival once the tree stands
# (flow/scan_order.tcl), so that shift paths need few hold buffers; each
# chain begins and ends on a functional port register where it holds one,
# else on the members nearest the port registers' mean arrival.
export SCAN_ORDER_AFTER_TREE = 1
export SCAN_ORDER_WINDOW = 5
export SCAN_ENDS_AT_PORTS = 1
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
