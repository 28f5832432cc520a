# PHYSICAL DESIGN
FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
COLUMNS ?= 8
FLOW_SDC ?= constraints/func.sdc
VERILOG_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The platform sets DONT_USE_CELLS with '=', so only the command line reaches it.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow copies its SDC into the results, where the committed file could no
# longer source its neighbours, so the flow gets a one-line wrapper instead.
SDC_WRAPPER := $(BUILD)/constraints/flow.sdc

RESULTS := $(BUILD)/results/asap7/balclutha_npu/$(FLOW_VARIANT)
REPORTS := $(BUILD)/reports/asap7/balclutha_npu/$(FLOW_VARIANT)
LOGS := $(BUILD)/logs/asap7/balclutha_npu/$(FLOW_VARIANT)
STAMPS := $(BUILD)/stamps/$(FLOW_VARIANT)
# A variant's settings, where it has any (flow/config.mk includes them)
VARIANT_FILE := $(wildcard flow/variant_$(FLOW_VARIANT).mk)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  COLUMNS=$(COLUMNS) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) \
  SDC_FILE=$(abspath $(SDC_WRAPPER)) \
  VERILOG_FILES="$(abspath $(VERILOG_FILES))" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: synth floorplan place cts route eco final signoff early trial-synth count-cells check-floorplan image \
  clean-flow FORCE

# INPUT HASHES
# A stage is redone when the content of its inputs changes: its hash covers
# its files, its section of flow/config.mk and the hash of the stage before.
# The hash file is rewritten only when the hash changes, so make sees a new
# date only then.
section = awk '/^\# [A-Z][A-Z ]*$$/ { keep = ($$0 ~ /^\# ($(1))$$/) } keep' flow/config.mk $(VARIANT_FILE)

define stage_hash
	@mkdir -p $(STAMPS)
	@{ cat $(1) /dev/null; $(call section,$(2)); echo '$(3)'; cat $(4) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(@:.hash=)): inputs changed"; fi
endef

$(STAMPS)/synth.hash: FORCE
	$(call stage_hash,,DESIGN|SYNTHESIS,COLUMNS=$(COLUMNS),$(VERILOG_FILES) $(wildcard $(dir $(FLOW_SDC))*.sdc flow/synth.tcl flow/synth_keep.tcl scripts/yosys_abc.sh))

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call stage_hash,$<,FLOORPLAN,,$(wildcard flow/floorplan.tcl flow/band.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl))

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call stage_hash,$<,PLACEMENT,,$(wildcard flow/slices.tcl flow/input_cone.tcl flow/post_global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/post_place.tcl flow/check_place.tcl))

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call stage_hash,$<,CLOCK TREE,,$(wildcard flow/pre_cts.tcl flow/post_cts.tcl flow/clock_nets.tcl flow/scan_order.tcl flow/set_rc.tcl))

$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	$(call stage_hash,$<,ROUTING,,$(wildcard flow/pre_grt.tcl flow/clock_nets.tcl))

$(STAMPS)/eco.hash: $(STAMPS)/route.hash FORCE
	$(call stage_hash,$<,ECO,,$(wildcard flow/eco.tcl flow/eco_route.tcl flow/clock_nets.tcl flow/port_skew.tcl))

$(STAMPS)/final.hash: $(STAMPS)/eco.hash FORCE
	$(call stage_hash,$<,FINISH,,)

# STAGES
# Each stage is run by the flow's own do- target, which ignores file dates,
# and leaves its database in the results folder.
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(if $(wildcard $(RESULTS)/1_synth.odb),,FORCE)
	mkdir -p $(dir $(SDC_WRAPPER))
	echo "source $(abspath $(FLOW_SDC))" > $(SDC_WRAPPER)
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done $(if $(wildcard $(RESULTS)/2_floorplan.odb),,FORCE)
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done $(if $(wildcard $(RESULTS)/3_place.odb),,FORCE)
	$(ORFS) clean_place
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_6_check_place
	touch $@

cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done $(if $(wildcard $(RESULTS)/4_cts.odb),,FORCE)
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done $(if $(wildcard $(RESULTS)/5_route.odb),,FORCE)
	$(ORFS) clean_route
	$(ORFS) do-route
	touch $@

# ECO
# Repairs slew, capacitance, setup and hold on the routed database with
# extracted parasitics: Vt swaps (flow/eco.tcl), then buffers and new sizes
# with a new detailed route where a miss is left (flow/eco_route.tcl), then
# Vt swaps again on the new routes. Where that last swap step still finds a
# miss (5_4_eco.misses), a second buffered step and swap step follow, from
# the guides of the first. The routed database before it stays as
# 5_3_fillcell.odb, and the result takes the name that the flow's finishing
# steps read.
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done $(if $(wildcard $(RESULTS)/5_4_eco.odb),,FORCE)
	rm -f $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco_swap.odb $(RESULTS)/5_4_eco_route.odb $(RESULTS)/5_4_eco_route2.odb \
	  $(RESULTS)/5_4_eco.misses $(RESULTS)/5_4_eco_first.odb $(RESULTS)/5_4_eco_first.spef $(RESULTS)/5_4_eco_first.sdc
	ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_swap $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_swap
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route
	ECO_INPUT=5_4_eco_route.odb ECO_OUTPUT=5_4_eco ECO_LAST=1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	if [ -f $(RESULTS)/5_4_eco.misses ]; then \
	  cat $(RESULTS)/5_4_eco.misses && \
	  for ext in odb spef sdc; do cp $(RESULTS)/5_4_eco.$$ext $(RESULTS)/5_4_eco_first.$$ext || exit 1; done && \
	  ECO_ROUTE_INPUT=5_4_eco_first ECO_ROUTE_OUTPUT=5_4_eco_route2 ECO_ROUTE_GUIDES=5_4_eco_route.guide \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route2 && \
	  ECO_INPUT=5_4_eco_route2.odb ECO_OUTPUT=5_4_eco ECO_LAST=1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco2 \
	  || exit 1; \
	fi
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc
	touch $@

final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/eco.done $(if $(wildcard $(RESULTS)/6_final.odb),,FORCE)
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# The sign-off command and every check of our own side by side, so that one
# miss does not hide the others; the own checks run CHECK_JOBS at a time
# (each at CHECK_THREADS), and the sign-off command's output is printed
# after them from its log. The target fails if either part failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run.
SIGNOFF_ARGS ?=
CHECK_JOBS ?= 4
SIGNOFF_LOG = $(BUILD)/signoff_$(FLOW_VARIANT).log
signoff: final
	status=0; \
	signoff run signoff/balclutha_npu.toml -D variant=$(FLOW_VARIANT) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & \
	signoff_pid=$$!; \
	$(MAKE) --no-print-directory -k -j$(CHECK_JOBS) own-checks clock-report clock-layers xcheck check-floorplan || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(SIGNOFF_LOG); \
	exit $$status

early: place
	signoff run signoff/balclutha_npu.toml -D variant=$(FLOW_VARIANT) --early $(RESULTS)/3_place.odb

# CHECKS
# Floorplan targets on the floorplan database, scan targets on the placed one.
# CHECK_INPUT may name another database or a DEF.
check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_PART=floorplan CHECK_INPUT=$(abspath $(or $(CHECK_INPUT),$(RESULTS)/2_floorplan.odb))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_scan \
	  CHECK_PART=scan CHECK_INPUT=$(abspath $(RESULTS)/3_place.odb)

# TRIAL SYNTHESIS
TRIAL_COLUMNS := 6 8 10
trial-synth:
	for columns in $(TRIAL_COLUMNS); do \
	  $(MAKE) --no-print-directory synth COLUMNS=$$columns FLOW_VARIANT=columns$$columns || exit 1; \
	done
	rm -f $(BUILD)/trial_synth.txt
	for columns in $(TRIAL_COLUMNS); do \
	  $(MAKE) --no-print-directory -s count-cells COLUMNS=$$columns FLOW_VARIANT=columns$$columns \
	    > $(BUILD)/count_cells_$$columns.log || exit 1; \
	  grep '^COLUMNS' $(BUILD)/count_cells_$$columns.log >> $(BUILD)/trial_synth.txt || exit 1; \
	done
	cat $(BUILD)/trial_synth.txt

# LAYOUT PICTURE
# The offscreen OpenROAD GUI writes no image on this host, so KLayout draws
# the stage's DEF with the kit's LEF files.
IMAGE_STAGE ?= 3_place
IMAGE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeram_256x128.lef fakeram_256x64.lef fakeram7_128x64.lef)
image:
	IMAGE_INPUT=$(RESULTS)/$(IMAGE_STAGE).odb IMAGE_DEF=$(REPORTS)/$(IMAGE_STAGE).def \
	  openroad -no_init -no_splash -threads 2 -exit scripts/write_def.tcl
	IMAGE_DEF=$(REPORTS)/$(IMAGE_STAGE).def IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_OUTPUT=$(abspath $(REPORTS)/$(IMAGE_STAGE).png) \
	  klayout -zz -r scripts/layout_image.py

count-cells:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/count_cells.tcl RUN_LOG_NAME_STEM=count_cells

clean-flow:
	rm -rf $(BUILD)
