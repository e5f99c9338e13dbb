ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/cache
TIMEOUT ?= 900
NDATA   ?= 8

COMMON  := $(addprefix $(ROOT)/rtl/common/,hr_pkg.sv tmr_vote.sv ram_scrub_ctl.sv ram_scrub_tmr.sv ecc_ram_tdp.sv ecc_ram_sdp.sv)
CACHE   := $(addprefix $(ROOT)/rtl/cache/,cache_pkg.sv stripe_directory_ctl.sv stripe_directory.sv \
             lock_table_ctl.sv lock_table.sv cache_manager_ctl.sv cache_manager.sv)
DIR_SRC := $(COMMON) $(addprefix $(ROOT)/rtl/cache/,cache_pkg.sv stripe_directory_ctl.sv stripe_directory.sv)
VFLAGS  := --binary --timing --timescale 1ns/1ps -O2 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all lint test directory manager ooc clean

all: lint test

lint:
	verilator --lint-only -Wall lint.vlt --top-module cache_manager -GNDATA=8 $(COMMON) $(CACHE)
	verilator --lint-only -Wall lint.vlt --top-module cache_manager -GNDATA=9 $(COMMON) $(CACHE)

test: directory manager

# The count line must be present and clean, so a crash or a timeout fails the target.
directory:
	mkdir -p $(BUILD)/dir$(NDATA)
	verilator $(VFLAGS) -DNDATA_VALUE=$(NDATA) --top-module stripe_directory_tb --Mdir $(BUILD)/dir$(NDATA) \
	  -o Vtb $(DIR_SRC) stripe_directory_tb.sv > $(BUILD)/dir$(NDATA)/build.log 2>&1 || (tail -n 30 $(BUILD)/dir$(NDATA)/build.log; exit 1)
	timeout $(TIMEOUT) $(BUILD)/dir$(NDATA)/Vtb | tee $(BUILD)/dir$(NDATA)/test.log
	grep -Eq 'stripe_directory_tb NDATA=$(NDATA): [0-9]+ passed, 0 failed$$' $(BUILD)/dir$(NDATA)/test.log

manager:
	mkdir -p $(BUILD)/cm$(NDATA)
	verilator $(VFLAGS) -DNDATA_VALUE=$(NDATA) -DMODEL_CASES -I. --top-module cache_manager_tb --Mdir $(BUILD)/cm$(NDATA) \
	  -o Vtb $(COMMON) $(CACHE) cache_manager_tb.sv > $(BUILD)/cm$(NDATA)/build.log 2>&1 || (tail -n 30 $(BUILD)/cm$(NDATA)/build.log; exit 1)
	timeout $(TIMEOUT) $(BUILD)/cm$(NDATA)/Vtb | tee $(BUILD)/cm$(NDATA)/test.log
	grep -Eq 'cache_manager_tb NDATA=$(NDATA): [0-9]+ passed, 0 failed$$' $(BUILD)/cm$(NDATA)/test.log

ooc:
	mkdir -p $(BUILD)/ooc$(NDATA)
	yosys -l $(BUILD)/ooc$(NDATA)/synth.log -p "read_slang --keep-hierarchy --top cache_manager -G NDATA=$(NDATA) $(COMMON) $(CACHE); \
	  synth_ecp5 -top cache_manager -nowidelut -json $(BUILD)/ooc$(NDATA)/cache_manager.json; \
	  tee -o $(BUILD)/ooc$(NDATA)/stat.txt stat" > /dev/null
	timeout 1500 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
	  --json $(BUILD)/ooc$(NDATA)/cache_manager.json --pre-pack clocks.py \
	  --report $(BUILD)/ooc$(NDATA)/report.json -l $(BUILD)/ooc$(NDATA)/pnr.log > /dev/null 2>&1

clean:
	rm -rf $(BUILD)/dir8 $(BUILD)/dir9 $(BUILD)/cm8 $(BUILD)/cm9 $(BUILD)/ooc8 $(BUILD)/ooc9
