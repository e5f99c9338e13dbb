ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/cache
TIMEOUT ?= 900
NDATA   ?= 8

COMMON  := $(addprefix $(ROOT)/rtl/common/,hr_pkg.sv tmr_vote.sv ram_scrub_ctl.sv ram_scrub_tmr.sv ecc_ram_tdp.sv ecc_ram_sdp.sv held_copy.sv held_reg.sv)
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

# TWO FLUSHES IN FLIGHT
# Each case prints its own PASS or FAIL line, which is held against the known misses. The count line
# must be present, so a crash or a time-out fails the target.
test: flush
.PHONY: flush flush-mutant

FLUSH_LOG = $(BUILD)/flush$(NDATA)/test.log

flush:
	mkdir -p $(BUILD)/flush$(NDATA)
	verilator $(VFLAGS) -DNDATA_VALUE=$(NDATA) --top-module cache_flush_tb --Mdir $(BUILD)/flush$(NDATA) \
	  -o Vtb $(COMMON) $(CACHE) cache_flush_tb.sv > $(BUILD)/flush$(NDATA)/build.log 2>&1 || (tail -n 30 $(BUILD)/flush$(NDATA)/build.log; exit 1)
	timeout $(TIMEOUT) $(BUILD)/flush$(NDATA)/Vtb | tee $(FLUSH_LOG)
	grep -Eq 'cache_flush_tb NDATA=$(NDATA): [0-9]+ passed, [0-9]+ failed, [0-9]+ cases failed$$' $(FLUSH_LOG)
	python3 $(ROOT)/scripts/known_misses.py $(FLUSH_LOG) $(ROOT)/tests/known_misses.txt cache_flush

# Each line of the planted-fault list is file@original@replacement@case, and the named case must fail
# on the copy of the RTL with the fault.
FLUSH_MUTANTS := flush_mutants.txt

flush-mutant:
	@set -e; n=0; while IFS='@' read -r file from to name; do \
	  [ -z "$$file" ] && continue; n=$$((n+1)); dir=$(BUILD)/flush_mutant$$n; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp $(COMMON) $(CACHE) $$dir/rtl/; \
	  grep -qF "$$from" $$dir/rtl/$$file || { echo "mutant $$n: pattern not found in $$file"; exit 1; }; \
	  python3 -c "import sys; p=sys.argv[1]; s=open(p).read(); open(p,'w').write(s.replace(sys.argv[2], sys.argv[3], 1))" $$dir/rtl/$$file "$$from" "$$to"; \
	  verilator $(VFLAGS) -DNDATA_VALUE=$(NDATA) --top-module cache_flush_tb --Mdir $$dir/obj -o Vtb \
	    $(addprefix $$dir/rtl/,$(notdir $(COMMON) $(CACHE))) cache_flush_tb.sv > $$dir/build.log 2>&1 || { echo "mutant $$n: build failed"; exit 1; }; \
	  timeout $(TIMEOUT) $$dir/obj/Vtb +case=$$name > $$dir/run.log 2>&1 || true; \
	  if grep -q "^FAIL $$name:" $$dir/run.log; then \
	    echo "mutant $$n ($$name) detected: $$(grep -m1 'check failed' $$dir/run.log | sed 's/^ *//')"; \
	  else echo "mutant $$n ($$name) NOT detected"; exit 1; fi; \
	done < $(FLUSH_MUTANTS)

clean: clean-flush
.PHONY: clean-flush
clean-flush:
	rm -rf $(BUILD)/flush8 $(BUILD)/flush9 $(BUILD)/flush_mutant*
