# VERIFICATION
# Unit benches, the reference model's tests and the sign-off command's
# function checks. Each bench builds in its own folder under build/unit.
UNIT := build/unit
VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-INITIALDLY
ICG_MODEL := tb/cells/asap7_icg.v
CORE_RTL := rtl/npu_pe.sv rtl/npu_array.sv rtl/npu_requant.sv rtl/npu_gru.sv \
  rtl/npu_fetch.sv rtl/npu_seq.sv rtl/npu_core.sv rtl/npu_clock_gate.sv
TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_MODELS := $(wildcard tb/models/*.sv)

.PHONY: test model-test cases-check unit unit-array unit-requant unit-gru unit-core unit-smoke \
  xcheck bench-signoff frame-start

test: model-test unit frame-start xcheck bench-signoff

model-test:
	python3 -m pytest model -q

unit: unit-array unit-requant unit-gru unit-core unit-smoke

unit-array:
	@mkdir -p $(UNIT)
	$(VERILATOR) -GCOLUMNS=8 --top-module npu_array_tb -Mdir $(UNIT)/array rtl/npu_pe.sv rtl/npu_array.sv tb/unit/npu_array_tb.sv
	$(UNIT)/array/Vnpu_array_tb

unit-requant:
	@mkdir -p $(UNIT)
	$(VERILATOR) --top-module npu_requant_tb -Mdir $(UNIT)/requant rtl/npu_requant.sv tb/unit/npu_requant_tb.sv
	$(UNIT)/requant/Vnpu_requant_tb

unit-gru:
	@mkdir -p $(UNIT)
	$(VERILATOR) --top-module npu_gru_tb -Mdir $(UNIT)/gru rtl/npu_gru.sv tb/unit/npu_gru_tb.sv
	$(UNIT)/gru/Vnpu_gru_tb

# FOUR-STATE RESET CHECK
# Icarus keeps X, so a control output that no reset reaches shows as unknown.
xcheck:
	@mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/xcheck.vvp -s balclutha_npu_xcheck_tb \
	  tb/xcheck/balclutha_npu_xcheck_tb.sv $(ICG_MODEL) $(SRAM_MODELS) $(TOP_RTL) > build/xcheck/build.log 2>&1 \
	  || { cat build/xcheck/build.log; exit 1; }
	vvp -n build/xcheck/xcheck.vvp | tee build/xcheck/xcheck.log
	@grep -qx "XCHECK PASS" build/xcheck/xcheck.log && ! grep -q "XCHECK FAIL" build/xcheck/xcheck.log

SIGNOFF_JOBS ?= 4

bench-signoff:
	signoff run signoff/balclutha_npu.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

unit-core:
	@mkdir -p $(UNIT)
	$(VERILATOR) --assert --top-module npu_core_tb -Mdir $(UNIT)/core tb/unit/npu_core_tb.sv $(CORE_RTL) $(ICG_MODEL)
	$(UNIT)/core/Vnpu_core_tb
	for name in standard clear saturate edges; do $(UNIT)/core/Vnpu_core_tb +case=tests/cases/$$name || exit 1; done

unit-smoke:
	@mkdir -p $(UNIT)
	$(VERILATOR) --top-module balclutha_npu_smoke_tb -Mdir $(UNIT)/smoke tb/unit/balclutha_npu_smoke_tb.sv $(TOP_RTL) $(SRAM_MODELS) $(ICG_MODEL)
	$(UNIT)/smoke/Vbalclutha_npu_smoke_tb | tee $(UNIT)/smoke.log
	@grep -q "^PASS" $(UNIT)/smoke.log

# FRAME START
# Accesses performed at each edge around the last map beat, at eight and six columns.
# FRAME_START_RTL names another copy of the sources to run the bench on.
FRAME_START_RTL ?= rtl
FRAME_START_COLUMNS := 8 6
FRAME_START_FILES := $(patsubst rtl/%,$(FRAME_START_RTL)/%,$(TOP_RTL))

frame-start: $(addprefix frame-start-,$(FRAME_START_COLUMNS))

frame-start-%:
	@mkdir -p build/verif
	$(VERILATOR) -GCOLUMNS=$* +define+FRAME_START_PROBE --top-module balclutha_npu_frame_start_tb -Mdir build/verif/frame_start_$* \
	  verif/balclutha_npu_frame_start_tb.sv $(FRAME_START_FILES) $(SRAM_MODELS) $(ICG_MODEL) \
	  > build/verif/frame_start_$*.build.log 2>&1 || { cat build/verif/frame_start_$*.build.log; exit 1; }
	build/verif/frame_start_$*/Vbalclutha_npu_frame_start_tb | tee build/verif/frame_start_$*.log
	@grep -qx "FRAME START PASS" build/verif/frame_start_$*.log && ! grep -q "^FAIL" build/verif/frame_start_$*.log
