# Build and test entry points. Every result is rebuilt from committed files.

BUILD   ?= build
NDATA   ?= 8
SEEDS   ?= 1 2 3 4
KNOWN   := tests/known_misses.txt
export TMPDIR := /tmp

RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

.PHONY: test lint refmodel unit tb synth pack tmr-check depth faults pnr model results clean

# CI
# The checks are independent apart from the netlist, so they run side by side and each prints its
# output in one piece when it ends.
CHECKS := lint refmodel unit tb synth pack tmr-check depth faults

test:
	$(MAKE) --no-print-directory -j 8 --output-sync=target $(CHECKS)

lint:
	scripts/lint.sh $(BUILD)/lint

refmodel:
	$(MAKE) -C refmodel test

unit:
	scripts/run_unit.sh $(BUILD)/unit

tb:
	mkdir -p $(BUILD)/tb
	$(MAKE) -C tb short BUILD=$(abspath $(BUILD))/tb > $(BUILD)/tb/short.txt 2>&1 || true
	cat $(BUILD)/tb/short.txt
	python3 scripts/known_misses.py $(BUILD)/tb/short.txt $(KNOWN) tb

synth: $(BUILD)/synth/hr_top.json

# A combinational loop fails synthesis, because timing analysis cannot see through it.
$(BUILD)/synth/hr_top.json: $(RTL_FILES) flow/synth.tcl rtl/files.f
	mkdir -p $(BUILD)/synth
	NDATA=$(NDATA) OUT=$(BUILD)/synth yosys -c flow/synth.tcl > $(BUILD)/synth/yosys.log 2>&1 || (tail -40 $(BUILD)/synth/yosys.log; exit 1)
	! grep -m5 "found logic loop" $(BUILD)/synth/yosys.log || (rm -f $@; echo "FAIL synth: combinational loop"; exit 1)
	python3 scripts/unit_table.py $(BUILD)/synth/hr_top.json > $(BUILD)/synth/units.txt
	cat $(BUILD)/synth/units.txt

pack: $(BUILD)/synth/hr_top.json
	mkdir -p $(BUILD)/pack
	scripts/pack.sh $(BUILD)/synth/hr_top.json $(BUILD)/pack | tee $(BUILD)/pack/result.txt
	python3 scripts/known_misses.py $(BUILD)/pack/result.txt $(KNOWN) flow

tmr-check: $(BUILD)/synth/hr_top.json
	python3 scripts/check_tmr.py $(BUILD)/synth/hr_top.json

depth: $(BUILD)/synth/hr_top.json
	mkdir -p $(BUILD)/depth
	scripts/depth.sh $(BUILD)/synth/hr_top.json $(BUILD)/depth | tee $(BUILD)/depth/result.txt
	python3 scripts/known_misses.py $(BUILD)/depth/result.txt $(KNOWN) timing

faults:
	python3 scripts/plant_faults.py run --table tests/cases/planted_faults.csv --build $(BUILD)/faults

# OUTSIDE CI
model:
	$(MAKE) -C model model

pnr: $(BUILD)/synth/hr_top.json
	scripts/pnr_seeds.sh $(BUILD)/pnr "$(SEEDS)"

results: test model pnr

clean:
	rm -rf $(BUILD)/*
