# Build and test entry points. Every result is rebuilt from committed files.

BUILD   ?= build
NDATA   ?= 8
SEEDS   ?= 1 2 3 4
export TMPDIR := /tmp

RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

.PHONY: test lint refmodel unit tb synth pack tmr-check faults pnr model results clean

# CI
test: lint refmodel unit tb synth pack tmr-check faults

lint:
	scripts/lint.sh $(BUILD)/lint

refmodel:
	$(MAKE) -C refmodel test

unit:
	scripts/run_unit.sh $(BUILD)/unit

tb:
	$(MAKE) -C tb short BUILD=$(abspath $(BUILD))/tb

synth: $(BUILD)/synth/hr_top.json

$(BUILD)/synth/hr_top.json: $(RTL_FILES) flow/synth.tcl rtl/files.f
	mkdir -p $(BUILD)/synth
	NDATA=$(NDATA) OUT=$(BUILD)/synth yosys -c flow/synth.tcl > $(BUILD)/synth/yosys.log 2>&1 || (tail -40 $(BUILD)/synth/yosys.log; exit 1)
	python3 scripts/unit_table.py $(BUILD)/synth/hr_top.json > $(BUILD)/synth/units.txt
	cat $(BUILD)/synth/units.txt

pack: $(BUILD)/synth/hr_top.json
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/hr_top.lpf \
	  --json $(BUILD)/synth/hr_top.json --pack-only --log $(BUILD)/pack/nextpnr.log > /dev/null 2>&1 \
	  || (tail -40 $(BUILD)/pack/nextpnr.log; exit 1)
	grep -A30 "Device utilisation" $(BUILD)/pack/nextpnr.log | head -40

tmr-check: $(BUILD)/synth/hr_top.json
	python3 scripts/check_tmr.py $(BUILD)/synth/hr_top.json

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
