BUILD ?= ../../../build/emmc_opt
RTL = ../../../rtl
TIMEOUT ?= 600

SOURCES = $(RTL)/common/hr_pkg.sv $(RTL)/emmc/emmc_pkg.sv $(RTL)/common/tmr_vote.sv \
  $(RTL)/common/sync_copy.sv $(RTL)/common/sync_tmr.sv $(RTL)/common/ram_scrub_ctl.sv \
  $(RTL)/common/ram_scrub_tmr.sv $(RTL)/emmc/emmc_ring.sv $(RTL)/emmc/emmc_bus_ctl.sv \
  $(RTL)/emmc/emmc_bus_tmr.sv $(RTL)/emmc/emmc_datapath.sv $(RTL)/emmc/emmc_port_ctl.sv \
  $(RTL)/emmc/emmc_port_tmr.sv $(RTL)/emmc/emmc_channel.sv

.PHONY: lint test run mutant clean

lint:
	verilator --lint-only -Wall lint.vlt $(SOURCES) --top-module emmc_channel

SIM = $(BUILD)/sim$(SAMPLE_DELAY)/Vemmc_channel_tb
SAMPLE_DELAY ?= 4

# Sample delay 4 is the device top with board and device delays (8 ns to the answer); 3 is the same
# top with an answer that arrives at once, as the top-level testbench models it.
DEVICE_DELAY = $(if $(filter 3,$(1)),0,8)

$(BUILD)/sim%/Vemmc_channel_tb: $(SOURCES) emmc_device_model.sv emmc_channel_tb.sv
	mkdir -p $(BUILD)/sim$*
	verilator --binary --timing --timescale 1ns/1ps -O2 --Mdir $(BUILD)/sim$* -o Vemmc_channel_tb \
	  -GSAMPLE_DELAY=$* -GDEVICE_DELAY=$(call DEVICE_DELAY,$*) lint.vlt $(SOURCES) emmc_device_model.sv emmc_channel_tb.sv --top-module emmc_channel_tb

# Both input alignments are run. A crash or timeout fails too: the count line must be there
# and show no failure.
test:
	$(MAKE) --no-print-directory run SAMPLE_DELAY=4
	$(MAKE) --no-print-directory run SAMPLE_DELAY=3

run: $(SIM)
	@timeout $(TIMEOUT) $< > $(BUILD)/sim$(SAMPLE_DELAY).out; status=$$?; tail -n 20 $(BUILD)/sim$(SAMPLE_DELAY).out; \
	if [ $$status -eq 0 ] && grep -Eq '^emmc_channel_tb: [0-9]+ passed, 0 failed$$' $(BUILD)/sim$(SAMPLE_DELAY).out; then \
		echo "emmc unit test passed, sample delay $(SAMPLE_DELAY)"; \
	else \
		echo "emmc unit test FAILED, sample delay $(SAMPLE_DELAY) (exit $$status)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)/sim3 $(BUILD)/sim4 $(BUILD)/sim*.out $(BUILD)/mutant $(BUILD)/mutant.out

# A channel that stores read bytes in the wrong lane order must fail the test.
mutant:
	rm -rf $(BUILD)/mutant && mkdir -p $(BUILD)/mutant/rtl
	cp -r $(RTL)/common $(RTL)/emmc $(BUILD)/mutant/rtl/
	sed -i 's/rx_full <= {dat_q, rx_word};/rx_full <= {rx_word, dat_q};/' $(BUILD)/mutant/rtl/emmc/emmc_datapath.sv
	! cmp -s $(RTL)/emmc/emmc_datapath.sv $(BUILD)/mutant/rtl/emmc/emmc_datapath.sv
	@if $(MAKE) --no-print-directory run RTL=$(abspath $(BUILD)/mutant/rtl) BUILD=$(abspath $(BUILD)/mutant) > $(BUILD)/mutant.out 2>&1; then \
		echo "mutant NOT detected"; exit 1; \
	else \
		grep -E 'passed, [1-9][0-9]* failed' $(BUILD)/mutant.out && echo "mutant detected"; \
	fi
