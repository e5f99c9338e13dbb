ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/parity_opt
TIMEOUT ?= 600
NDATA   ?= 8

COMMON := $(addprefix $(ROOT)/rtl/common/,hr_pkg.sv tmr_vote.sv ram_scrub_ctl.sv ram_scrub_tmr.sv ecc_ram_tdp.sv ecc_ram_sdp.sv held_copy.sv held_reg.sv)
PARITY := $(addprefix $(ROOT)/rtl/parity/,parity_engine.sv stripe_engine_ctl.sv stripe_engine_tmr.sv stripe_engine.sv)
VFLAGS := --binary --timing --timescale 1ns/1ps -j 8 -CFLAGS -O1 -Wall -Wno-fatal -I$(ROOT)/rtl/parity

.PHONY: all test engine stripe merge lint ooc tmr mutant clean

all: test

test: engine stripe merge

engine: $(BUILD)/engine/Vparity_engine_tb
	timeout $(TIMEOUT) $<

stripe: $(BUILD)/stripe$(NDATA)/Vstripe_engine_tb $(BUILD)/vectors$(NDATA).hex
	timeout $(TIMEOUT) $< +vectors=$(BUILD)/vectors$(NDATA).hex

merge: $(BUILD)/merge/Vevent_merge_tb
	timeout $(TIMEOUT) $<

$(BUILD)/engine/Vparity_engine_tb: $(COMMON) $(ROOT)/rtl/parity/parity_engine.sv parity_engine_tb.sv
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module parity_engine_tb -Mdir $(BUILD)/engine $^ > $(BUILD)/engine.log 2>&1 || (tail -n 40 $(BUILD)/engine.log; exit 1)

$(BUILD)/stripe$(NDATA)/Vstripe_engine_tb: $(COMMON) $(PARITY) stripe_engine_tb.sv
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -GNDATA=$(NDATA) --top-module stripe_engine_tb -Mdir $(BUILD)/stripe$(NDATA) $^ > $(BUILD)/stripe$(NDATA).log 2>&1 || (tail -n 40 $(BUILD)/stripe$(NDATA).log; exit 1)

# Stripes with P and Q from the reference model, for the solve and rebuild cases.
VECTOR_STRIPES := 4

$(BUILD)/stripe_vectors: stripe_vectors.cpp $(ROOT)/refmodel/hr_ref.cpp $(ROOT)/refmodel/hr_ref.h
	mkdir -p $(BUILD)
	$(CXX) -std=c++17 -O2 -Wall -Wextra -I$(ROOT)/refmodel -o $@ stripe_vectors.cpp $(ROOT)/refmodel/hr_ref.cpp

$(BUILD)/vectors$(NDATA).hex: $(BUILD)/stripe_vectors
	$< $(NDATA) $(VECTOR_STRIPES) $@.tmp && mv $@.tmp $@

# The event merge takes the stripe engine's events in the core, so its test lives here.
MERGE := $(addprefix $(ROOT)/rtl/top/,event_merge_ctl.sv event_merge.sv)

$(BUILD)/merge/Vevent_merge_tb: $(COMMON) $(MERGE) event_merge_tb.sv
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module event_merge_tb -Mdir $(BUILD)/merge $^ > $(BUILD)/merge.log 2>&1 || (tail -n 40 $(BUILD)/merge.log; exit 1)

lint:
	verilator --lint-only -Wall -I$(ROOT)/rtl/parity --top-module stripe_engine lint.vlt $(COMMON) $(PARITY)
	verilator --lint-only -Wall -I$(ROOT)/rtl/parity --top-module stripe_engine -GNDATA=9 lint.vlt $(COMMON) $(PARITY)

clean:
	rm -rf $(BUILD)/engine $(BUILD)/stripe* $(BUILD)/merge

# OUT-OF-CONTEXT SYNTHESIS AND TIMING
# The static placer varies from seed to seed, so SEED=n names a run of its own.
OOC_TOP ?= stripe_engine
SEED    ?=
RUN     := $(OOC_TOP)$(if $(SEED),.seed$(SEED))

ooc: $(BUILD)/ooc/$(RUN).route.json

$(BUILD)/ooc/$(OOC_TOP).json: $(COMMON) $(PARITY)
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/$(OOC_TOP).synth.log -p "read_slang --keep-hierarchy --top $(OOC_TOP) -G NDATA=$(NDATA) $(COMMON) $(PARITY); synth_ecp5 -top $(OOC_TOP) -nowidelut -json $@; tee -q -o $(BUILD)/ooc/$(OOC_TOP).stat.txt stat"

$(BUILD)/ooc/$(RUN).route.json: $(BUILD)/ooc/$(OOC_TOP).json
	echo 'ctx.addClock("$(if $(filter parity_engine,$(OOC_TOP)),clk,clk_core)", 120)' > $(BUILD)/ooc/clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static $(if $(SEED),--seed $(SEED)) \
	  --json $< --pre-pack $(BUILD)/ooc/clocks.py --write $@ --report $(BUILD)/ooc/$(RUN).report.json \
	  -l $(BUILD)/ooc/$(RUN).pnr.log

# TRIPLICATION CHECK OF THE SYNTHESIZED NETLIST
tmr: $(BUILD)/ooc/$(OOC_TOP).json
	python3 $(ROOT)/scripts/check_tmr.py $<

# PLANTED FAULTS
# Each line is file@original@replacement@testbench; the testbench must fail on every copy.
MUTANTS := mutants.txt

mutant: $(BUILD)/vectors$(NDATA).hex
	@set -e; n=0; while IFS='@' read -r file from to bench; do \
	  [ -z "$$file" ] && continue; n=$$((n+1)); dir=$(BUILD)/mutant$$n; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp $(COMMON) $(PARITY) $(ROOT)/rtl/parity/stripe_engine_types.svh $$dir/rtl/; \
	  grep -qF "$$from" $$dir/rtl/$$file || { echo "mutant $$n: pattern not found in $$file"; exit 1; }; \
	  python3 -c "import sys; p=sys.argv[1]; s=open(p).read(); open(p,'w').write(s.replace(sys.argv[2], sys.argv[3], 1))" $$dir/rtl/$$file "$$from" "$$to"; \
	  top=$$(basename $$bench .sv); \
	  verilator $(VFLAGS) -I$$dir/rtl --top-module $$top -Mdir $$dir/obj \
	    $(addprefix $$dir/rtl/,$(notdir $(COMMON) $(PARITY))) $$bench > $$dir/build.log 2>&1 || { echo "mutant $$n: build failed"; exit 1; }; \
	  if timeout $(TIMEOUT) $$dir/obj/V$$top +vectors=$(BUILD)/vectors$(NDATA).hex > $$dir/run.log 2>&1; then \
	    echo "mutant $$n ($$file) NOT detected"; exit 1; \
	  elif grep -Eq 'passed, [1-9][0-9]* failed' $$dir/run.log; then \
	    echo "mutant $$n ($$file) detected: $$(grep -E 'passed, ' $$dir/run.log)"; \
	  else echo "mutant $$n ($$file) ended without a count"; exit 1; fi; \
	done < $(MUTANTS)

# RESULTS IN COMMAND ORDER
test: order
.PHONY: order

order: $(BUILD)/order$(NDATA)/Vstripe_order_tb
	timeout $(TIMEOUT) $<

$(BUILD)/order$(NDATA)/Vstripe_order_tb: $(COMMON) $(PARITY) stripe_order_tb.sv
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -GNDATA=$(NDATA) --top-module stripe_order_tb -Mdir $(BUILD)/order$(NDATA) $^ > $(BUILD)/order$(NDATA).log 2>&1 || (tail -n 40 $(BUILD)/order$(NDATA).log; exit 1)

clean: clean-order
.PHONY: clean-order
clean-order:
	rm -rf $(BUILD)/order8 $(BUILD)/order9 $(BUILD)/order8.log $(BUILD)/order9.log
