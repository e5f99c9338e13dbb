BUILD ?= ../../../build/sdram
RTL = ../../../rtl
TIMEOUT ?= 900
SOURCES = $(RTL)/common/hr_pkg.sv $(RTL)/common/tmr_vote.sv $(RTL)/sdram/sdram_pkg.sv \
          $(RTL)/sdram/sdram_ctl.sv $(RTL)/sdram/sdram_tmr.sv $(RTL)/sdram/sdram_top.sv

.PHONY: all lint test ooc mutants clean

all: lint test

lint:
	verilator --lint-only -Wall lint.vlt $(SOURCES) --top-module sdram_top

$(BUILD)/sim/Vsdram_tb: $(SOURCES) sdram_model.sv sdram_tb.sv
	mkdir -p $(BUILD)/sim
	verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style --top-module sdram_tb \
	  --Mdir $(BUILD)/sim -o Vsdram_tb $(SOURCES) sdram_model.sv sdram_tb.sv

# The count line must be present, so a crash or a timeout fails this target.
test: $(BUILD)/sim/Vsdram_tb
	timeout $(TIMEOUT) $< | tee $(BUILD)/test.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/test.log

ooc:
	mkdir -p $(BUILD)/ooc
	yosys -l $(BUILD)/ooc/synth.log -p "read_slang --keep-hierarchy --top sdram_top $(SOURCES); \
	  synth_ecp5 -top sdram_top -nowidelut -json $(BUILD)/ooc/sdram_top.json; tee -o $(BUILD)/ooc/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
	  --json $(BUILD)/ooc/sdram_top.json --pre-pack clocks.py --report $(BUILD)/ooc/report.json \
	  -l $(BUILD)/ooc/pnr.log

clean:
	rm -rf $(BUILD)/sim $(BUILD)/ooc $(BUILD)/test.log

# Faulty copies of the controller, each of which the testbench must catch.
mutants:
	timeout 3600 python3 mutants.py
