# RELEASE 1.2.1
# The change is a set of patches in eco/ (RTL, model and bench), applied in
# name order to a copy of the sources under ECO_SRC. The base keeps its RTL,
# bench and scripts, so make still rebuilds the base database. The copy is
# made again when the content of the sources or the patches changes.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := design.json $(shell find rtl tb tests model -type f | sort)
ECO_VARIANT ?= r121
ECO_DESIGN := build/eco/design.json

.PHONY: eco-src eco-test eco-synth eco-bench

eco-src: $(ECO_SRC)/.done

build/eco/src.hash: FORCE
	@mkdir -p $(dir $@)
	@cat $(ECO_SOURCES) $(ECO_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/.done: build/eco/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb tests model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SRC) $(ECO_DESIGN)
	cp $< $@

# Model tests and unit benches on the patched copy
eco-test: eco-src
	cd $(ECO_SRC) && python3 -m pytest model -q
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/mk/verify.mk unit-smoke xcheck UNIT=build/unit

# The patched RTL through the base's synthesis, as flow variant ECO_VARIANT
eco-synth: eco-src
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(ECO_VARIANT) \
	  VERILOG_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")"

# The bench of the patched copy, new tests included
eco-bench: eco-src
	signoff run signoff/balclutha_npu_r121.toml -D variant=$(ECO_VARIANT) -D design=$(ECO_DESIGN) -j $(SIGNOFF_JOBS) \
	  --only design,bench --out build/signoff/eco_function
