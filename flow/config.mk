FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = balclutha_npu
export DESIGN_NICKNAME = balclutha_npu
export VERILOG_FILES ?= $(sort $(wildcard $(FLOW_DIR)/../rtl/*.sv))
export COLUMNS ?= 8
export VERILOG_TOP_PARAMS = COLUMNS $(COLUMNS)
export FLOW_SDC
export FREE_TEST_INPUTS = 1
export SCAN_ENABLE_PORT = scan_en

# Slow corner for synthesis and repair, fast corner for hold
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(foreach m,fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# SYNTHESIS
export ASAP7_USE_VT = LVT SLVT
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1000

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export FLOORPLAN_UTILIZATION = 0.53
# Outline frozen with the RTL at d67d459
export DIE_WIDTH_UM = 270.918
export DIE_HEIGHT_UM = 135.540
export DIE_ASPECT_RATIO = 2.0
export CORE_MARGIN_UM = 2.16
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_CHANNEL_UM_PER_PIN = 0.008
# Between the two activation SRAMs: four rows of 0.27 um clear of a 2 um halo
# on each side (flow/band.tcl), for the clock cell of the lower SRAM
export MACRO_STACK_GAP_UM = 5.4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/slices.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
# Global placement leaves some cells over the 84 um tall macro band, which the
# legalizer must be allowed to lift clear of it
export DETAIL_PLACEMENT_ARGS = -max_displacement {40 100}
export SCAN_CHAINS = 8
export SCAN_CHAINS_PCLK = 1
export RESET_PORTS = rst_n presetn

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SRAM_CLOCK_GATE = ICGx5_ASAP7_75t_L
export SRAM_CLOCK_LEAD = 20
export SRAM_GATE_MAX_SLEW = 48
export SRAM_GATE_MAX_DISTANCE = 80
export CLOCK_SINK_MAX_DISTANCE = 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Read by every stage, but it changes only clock wires (ideal until the tree)
# and the M8/M9 mesh, so it belongs to this stage's inputs.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
# Scan chains in order of falling clock arrival once the tree stands
# (flow/scan_order.tcl), so that a shift path mostly joins two flops of one
# leaf and needs no hold buffer (release 1.0's tree: 897 hold buffers on
# scan inputs; release 1.1's: about 200).
export SCAN_ORDER_AFTER_TREE = 1
export SCAN_ORDER_WINDOW = 5
# Each chain begins and ends on a functional port register where it holds
# one, else on the members nearest the port registers' mean arrival, so that
# its ends add no late register to those the sign-off clock check counts.
export SCAN_ENDS_AT_PORTS = 1
# Tree buffers from x4 to x12 below a x24 root, x4 leaf buffers and no dummy
# loads. With no list the tree builder took x24 buffers throughout, x8
# leaves for clusters of about ten flops and 288 dummy loads; release 1.0's
# clock network spent 5.64 mW of 22.66 (runs/power.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L -dont_use_dummy_load -sink_clustering_buffer BUFx4f_ASAP7_75t_L
# Tree slew (flow/post_cts.tcl, TREE SLEW): every pin of the tree within the
# SDC's 60 ps clock transition limit, estimated at SS with a margin of
# CLOCK_SLEW_MARGIN percent (48 ps), since the tree builder sizes its stages
# for the kit's 320 ps and its H-tree leaves one tap buffer driving a star of
# leaf buffers over up to 120 um. Repeaters first on tree wires over
# CLOCK_MAX_WIRE_UM, then the next size for each driver still over
# (CLOCK_BUFFER_SIZES, CLOCK_GATE_SIZES), then a split of its loads behind
# CLOCK_SPLIT_BUFFER; once after the tree builder and once after the
# adjustments below.
export CLOCK_SLEW_MARGIN = 20
export CLOCK_MAX_WIRE_UM = 40
export CLOCK_BUFFER_SIZES = BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
export CLOCK_GATE_SIZES = ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC
export CLOCK_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L
# Legalisation after the tree's timing repair, as DETAIL_PLACEMENT_ARGS at
# placement, which the stage does not read
export TREE_MAX_DISPLACEMENT = 40 100
# Port registers of a leaf more than this many ps after their clock's flop
# mean (placement estimate, SS) lose the repeaters that drive their leaf
# alone (flow/post_cts.tcl, LATE PORT REGISTERS); sign-off allows 50 ps.
export PORT_REGISTER_MAX_LATE = 35
# The tree builder's delay chains (BUFx24, its root buffer) rebuilt from
# small buffers with each chain's delay to its pins kept (flow/post_cts.tcl,
# DELAY CHAINS), weakest first; BUFx24 last, for a stage that only it keeps
# under the slew limit. Variant powerh: 0.25 mW less at the tree stage and
# 20.16 mW of standard cells over the frames, routed (runs/power.rst).
export DELAY_CHAIN_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export DELAY_CHAIN_MAX_SLEW = 30
export DELAY_CHAIN_TOLERANCE = 3

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export GRT_SETUP_MARGIN = 35
export GRT_SLEW_MARGIN = 20
export GRT_CAP_MARGIN = 20
export GRT_MAX_WIRE_LENGTH = 90
export PORT_BUFFER_DISTANCE = 10
# As DETAIL_PLACEMENT_ARGS at placement, which the stage does not read
export GRT_MAX_DISPLACEMENT = 40 100
export GRT_REPAIR_ROUNDS = 3
# Useful skew at global route, in front of a gate whose flops' incoming
# paths miss: the tree's delay buffer (about 26 ps at SS)
export SKEW_BUFFER = BUFx24_ASAP7_75t_L
export SKEW_STEP = 26
export SKEW_TARGET = 10
export SKEW_START_MARGIN = 60
export SKEW_MAX_BUFFERS = 3

# ECO
export ECO_SETUP_MARGIN = 10
# Hold keeps a margin of its own after the last route: a hold slack under
# ECO_HOLD_KEEP ps counts as a miss, and the buffered step repairs it to
# ECO_HOLD_MARGIN on its estimate; the extraction that follows decides.
export ECO_HOLD_KEEP = 2
export ECO_HOLD_MARGIN = 5
# SLVT cells with ECO_RECOVER_MARGIN ps of setup slack go back to LVT in the
# last swap step (flow/eco.tcl), in chunks with the SPEF read again after
# each; a swapped cell whose path then falls under the margin goes back.
export ECO_RECOVER_VT = 1
export ECO_RECOVER_MARGIN = 15
export ECO_RECOVER_CHUNK = 2000
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_ROUNDS = 3
# Tree pins within the clock transition limit less this margin, in percent,
# on the extraction (flow/eco_route.tcl, CLOCK TREE SLEW)
export ECO_CLOCK_SLEW_MARGIN = 10
# Port registers on the extraction (flow/port_skew.tcl): more than
# ECO_PORT_SKEW_LIMIT ps from their clock's mean, the buffered step brings
# them to within ECO_PORT_SKEW_TARGET ps, early ones behind up to
# ECO_PORT_SKEW_BUFFERS delay buffers; more than ECO_PORT_SKEW_MISS ps after
# a swap step is a miss. Sign-off allows 50 ps. The test inputs are held low
# to find the function mode's port registers.
export ECO_PORT_SKEW_LIMIT = 35
export ECO_PORT_SKEW_TARGET = 20
export ECO_PORT_SKEW_MISS = 45
export ECO_PORT_SKEW_BUFFERS = 6
export ECO_PORT_SKEW_BUFFER = BUFx2_ASAP7_75t_L
export ECO_PORT_SKEW_TEST_INPUTS = scan_en scan_mode

# OWN CHECKS
# The typical corner's Liberty, for the clock report's session at TT
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# VARIANT
# A flow variant's own settings (flow/variant_NAME.mk for FLOW_VARIANT=NAME)
# come last and override those above; its sections join the stage hashes as
# the sections here do.
-include $(FLOW_DIR)/variant_$(FLOW_VARIANT).mk
