# PLACEMENT
# Spare cells inserted after global placement, ahead of the scan chains
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
# Spare cells: 40 clusters of the mix below (count after each cell), about
# 1% of the cell area, in bins of 27 x 15 um weighted by cell area, doubled
# where the control units' flops are most (flow/spares.tcl)
export SPARE_CLUSTERS = 40
export SPARE_CELLS = SDFHx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 2 \
  AO21x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 1 \
  BUFx2_ASAP7_75t_L 1 BUFx4f_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1
export SPARE_BIN_UM = 27 15
export SPARE_CLUSTER_UM = 3
export SPARE_SLICE_CLEARANCE = 3
# The rows stop at the macros' 2 um halos (MACRO_ROWS_HALO_X and _Y), which
# the placement stage no longer reads
export SPARE_MACRO_CLEARANCE = 2
export SPARE_CONTROL_UNITS = u_regs u_core.u_seq u_core.u_fetch u_unpack u_bridge

# CLOCK TREE
# Tree cells resized for the clock transition limit, smallest first
export CLOCK_SLEW_MARGIN = 10
export CLOCK_BUFFER_SIZES = BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
export CLOCK_GATE_SIZES = ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC
export CLOCK_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_MAX_WIRE_UM = 70
# Repeaters every CLOCK_MAX_WIRE_UM on the tree builder's branches
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CLOCK_MAX_WIRE_UM) -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L -dont_use_dummy_load -sink_clustering_buffer BUFx4f_ASAP7_75t_L
# The SRAM gates' clock inputs are held to the clock transition limit
export SRAM_GATE_MAX_SLEW = 60

# ROUTING
# Double spacing on the tree's trunk and branch nets (flow/pre_grt.tcl) is
# off: on M4 and M5 alone it overflowed global routing (runs/release_1.2.rst)
export CLOCK_NDR = 0

# ECO
# Signal slew margin of the recovery: 10% under the kit's 320 ps limit
export ECO_RECOVER_MAX_SLEW = 288
