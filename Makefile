# Build and test entry points. Every result is rebuilt from committed files.

BUILD   ?= build
NDATA   ?= 8
SEEDS   ?= 1 2 3 4
KNOWN   := tests/known_misses.txt
LOG     := $(BUILD)/log
export TMPDIR := /tmp
SHELL   := /bin/bash
.SHELLFLAGS := -o pipefail -c

RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

.PHONY: test lint refmodel unit tb synth pack tmr-check depth faults fourstate coverage coverage-unit rates rate-rebuild netsim pnr flash-image model upset results clean

# CI
# The checks are independent apart from the netlist, so they run side by side and each prints its
# output in one piece when it ends. Each also saves its output, and the totals come last.
CHECKS := lint refmodel unit tb synth pack tmr-check depth faults

test:
	rm -rf $(LOG)
	mkdir -p $(LOG)
	$(MAKE) --no-print-directory -j 8 --output-sync=target $(CHECKS)
	python3 scripts/summary.py $(LOG) $(CHECKS)

lint:
	mkdir -p $(LOG)
	scripts/lint.sh $(BUILD)/lint 2>&1 | tee $(LOG)/lint.txt

refmodel:
	mkdir -p $(LOG)
	$(MAKE) -C refmodel test 2>&1 | tee $(LOG)/refmodel.txt

unit:
	mkdir -p $(LOG)
	scripts/run_unit.sh $(BUILD)/unit 2>&1 | tee $(LOG)/unit.txt

tb:
	mkdir -p $(BUILD)/tb $(LOG)
	$(MAKE) -C tb short BUILD=$(abspath $(BUILD))/tb > $(BUILD)/tb/short.txt 2>&1 || true
	{ cat $(BUILD)/tb/short.txt; python3 scripts/known_misses.py $(BUILD)/tb/short.txt $(KNOWN) tb; } 2>&1 | tee $(LOG)/tb.txt

# A combinational loop fails synthesis, because timing analysis cannot see through it.
$(BUILD)/synth/hr_top.json: $(RTL_FILES) flow/synth.tcl rtl/files.f
	mkdir -p $(BUILD)/synth
	NDATA=$(NDATA) OUT=$(BUILD)/synth yosys -c flow/synth.tcl > $(BUILD)/synth/yosys.log 2>&1 || (tail -40 $(BUILD)/synth/yosys.log; exit 1)
	! grep -m5 "found logic loop" $(BUILD)/synth/yosys.log || (rm -f $@; echo "FAIL synth: combinational loop"; exit 1)
	python3 scripts/unit_table.py $(BUILD)/synth/hr_top.json > $(BUILD)/synth/units.txt

synth: $(BUILD)/synth/hr_top.json
	mkdir -p $(LOG)
	{ cat $(BUILD)/synth/units.txt; echo "PASS synth: hr_top written without a combinational loop"; } | tee $(LOG)/synth.txt

pack: $(BUILD)/synth/hr_top.json
	mkdir -p $(BUILD)/pack $(LOG)
	scripts/pack.sh $(BUILD)/synth/hr_top.json $(BUILD)/pack > $(BUILD)/pack/result.txt
	{ cat $(BUILD)/pack/result.txt; python3 scripts/known_misses.py $(BUILD)/pack/result.txt $(KNOWN) flow; } 2>&1 | tee $(LOG)/pack.txt

tmr-check: $(BUILD)/synth/hr_top.json
	mkdir -p $(LOG)
	python3 scripts/check_tmr.py $(BUILD)/synth/hr_top.json 2>&1 | tee $(LOG)/tmr-check.txt

depth: $(BUILD)/synth/hr_top.json
	mkdir -p $(BUILD)/depth $(LOG)
	scripts/depth.sh $(BUILD)/synth/hr_top.json $(BUILD)/depth > $(BUILD)/depth/result.txt
	{ cat $(BUILD)/depth/result.txt; python3 scripts/known_misses.py $(BUILD)/depth/result.txt $(KNOWN) timing; } 2>&1 | tee $(LOG)/depth.txt

faults:
	mkdir -p $(LOG)
	python3 scripts/plant_faults.py run --table tests/cases/planted_faults.csv --known $(KNOWN) --build $(BUILD)/faults 2>&1 | tee $(LOG)/faults.txt

# OUTSIDE CI
fourstate:
	mkdir -p $(LOG)
	tb/fourstate/run.sh $(BUILD)/fourstate 2>&1 | tee $(LOG)/fourstate.txt

# The coverage build runs slower, and a case cut off at its limit writes no data, so the limit is doubled.
COVERAGE_DIR  := $(abspath $(BUILD))/coverage
COVERAGE_JOBS ?= 2

coverage:
	rm -rf $(COVERAGE_DIR)/data $(COVERAGE_DIR)/annotated $(COVERAGE_DIR)/merged.dat
	mkdir -p $(COVERAGE_DIR)/data $(LOG)
	TB_COVERAGE_DIR=$(COVERAGE_DIR)/data $(MAKE) -C tb short COVERAGE=1 NDATA=$(NDATA) JOBS=$(COVERAGE_JOBS) \
	  SHORT_TIMEOUT=1800 BUILD=$(COVERAGE_DIR)/tb > $(COVERAGE_DIR)/short.txt 2>&1 || true
	verilator_coverage --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/data/*.dat > $(COVERAGE_DIR)/merge.txt 2>&1 || true
	verilator_coverage --annotate $(COVERAGE_DIR)/annotated --annotate-min 1 $(COVERAGE_DIR)/merged.dat \
	  > $(COVERAGE_DIR)/annotate.txt 2>&1 || true
	{ cat $(COVERAGE_DIR)/short.txt; status=0; \
	  python3 scripts/known_misses.py $(COVERAGE_DIR)/short.txt $(KNOWN) tb || status=1; \
	  python3 scripts/coverage.py --files $(COVERAGE_DIR)/merged.dat \
	    --built $(COVERAGE_DIR)/tb/obj_$(NDATA)_cov/Vtb_top__ver.d || status=1; exit $$status; } 2>&1 | tee $(LOG)/coverage.txt

coverage-unit:
	mkdir -p $(LOG)
	scripts/coverage_unit.sh $(COVERAGE_DIR)/unit 2>&1 | tee $(LOG)/coverage-unit.txt

# Four rate runs of up to RATE_WALL_S seconds each, side by side on one core each.
RATE_WALL_S ?= 14400

rates:
	mkdir -p $(BUILD)/tb $(LOG)
	$(MAKE) -C tb rates BUILD=$(abspath $(BUILD))/tb RATE_WALL_S=$(RATE_WALL_S) > $(BUILD)/tb/rates.txt 2>&1 || true
	{ cat $(BUILD)/tb/rates.txt; python3 scripts/known_misses.py $(BUILD)/tb/rates.txt $(KNOWN) rates; } 2>&1 | tee $(LOG)/rates.txt

# The rebuild under full host load, on the model of the rate runs, for up to REBUILD_WALL_S seconds.
REBUILD_WALL_S ?= 7200

rate-rebuild:
	mkdir -p $(BUILD)/tb $(LOG)
	$(MAKE) -C tb rate-rebuild BUILD=$(abspath $(BUILD))/tb REBUILD_WALL_S=$(REBUILD_WALL_S) > $(BUILD)/tb/rate_rebuild.txt 2>&1 || true
	{ cat $(BUILD)/tb/rate_rebuild.txt; python3 scripts/known_misses.py $(BUILD)/tb/rate_rebuild.txt $(KNOWN) rate-rebuild; } 2>&1 \
	  | tee $(LOG)/rate-rebuild.txt

# The netlist run builds for about half an hour, so it stays outside CI.
NETSIM_JOBS ?= 6

netsim:
	mkdir -p $(LOG)
	$(MAKE) --no-print-directory -C tb netsim NDATA=$(NDATA) JOBS=$(NETSIM_JOBS) BUILD=$(abspath $(BUILD))/tb 2>&1 | tee $(LOG)/netsim.txt

# The upset campaign takes its copy list from the netlist check, so a failing check stops it.
UPSET_DIR    := $(abspath $(BUILD))/upset
UPSET_JOBS   ?= 4
UPSET_PLANTS := cmd_novote cmd_onecopy port_single lost_single request_single count_every_clock
UPSET_ARGS   ?=

upset: $(BUILD)/synth/hr_top.json
	mkdir -p $(UPSET_DIR) $(LOG)
	python3 scripts/check_tmr.py --sites $(UPSET_DIR)/tmr_sites.txt $(BUILD)/synth/hr_top.json > $(UPSET_DIR)/tmr_check.txt \
	  || { cat $(UPSET_DIR)/tmr_check.txt; exit 1; }
	$(MAKE) -C tb/upset build BUILD=$(UPSET_DIR) NDATA=$(NDATA) JOBS=$(UPSET_JOBS) > $(UPSET_DIR)/build.txt 2>&1 \
	  || { tail -20 $(UPSET_DIR)/build.txt; exit 1; }
	for plant in $(UPSET_PLANTS); do \
	  $(MAKE) -C tb/upset build BUILD=$(UPSET_DIR) NDATA=$(NDATA) JOBS=$(UPSET_JOBS) PLANT=$$plant > $(UPSET_DIR)/build_$$plant.txt 2>&1 \
	    || { tail -20 $(UPSET_DIR)/build_$$plant.txt; exit 1; }; \
	done
	{ python3 tb/upset/campaign.py --binary $(UPSET_DIR)/obj_$(NDATA)/upset --sites $(UPSET_DIR)/tmr_sites.txt \
	    --out $(UPSET_DIR)/logs --jobs $(UPSET_JOBS) $(UPSET_ARGS) \
	    $(foreach plant,$(UPSET_PLANTS),--plant $(plant)=$(UPSET_DIR)/obj_$(NDATA)_$(plant)/upset) || true; \
	  python3 scripts/known_misses.py $(UPSET_DIR)/logs/summary.txt $(KNOWN) upset; } 2>&1 | tee $(LOG)/upset.txt

model:
	$(MAKE) -C model model

pnr: $(BUILD)/synth/hr_top.json
	scripts/pnr_seeds.sh $(BUILD)/pnr "$(SEEDS)"

# Both images are packed from one routed configuration. The golden image boots the update image, and
# the update image boots the golden one again on the next reconfiguration.
FLASH_CONFIG ?= $(BUILD)/pnr/seed1/hr_top.config
FLASH_DIR    := $(BUILD)/flash

flash-image:
	@test -f $(FLASH_CONFIG) || { echo "FAIL flash-image: $(FLASH_CONFIG) not found, run make pnr first"; exit 1; }
	mkdir -p $(FLASH_DIR) $(LOG)
	ecppack --bootaddr 0x400000 $(FLASH_CONFIG) $(FLASH_DIR)/golden.bit
	ecppack --bootaddr 0x000000 $(FLASH_CONFIG) $(FLASH_DIR)/update.bit
	python3 flow/flash_image.py $(FLASH_DIR)/golden.bit $(FLASH_DIR)/update.bit $(FLASH_DIR)/flash.bin
	python3 scripts/check_flash_image.py $(FLASH_DIR)/flash.bin 2>&1 | tee $(LOG)/flash-image.txt

results: test model fourstate coverage rates rate-rebuild netsim pnr upset

clean:
	rm -rf $(BUILD)/*
