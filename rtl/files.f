rtl/common/hr_pkg.sv
rtl/cache/cache_pkg.sv
rtl/emmc/emmc_pkg.sv
rtl/link/link_pkg.sv
rtl/sdram/sdram_pkg.sv
rtl/cache/cache_manager.sv
rtl/cache/cache_manager_ctl.sv
rtl/cache/lock_table.sv
rtl/cache/lock_table_ctl.sv
rtl/cache/stripe_directory.sv
rtl/cache/stripe_directory_ctl.sv
rtl/common/ecc_ram_sdp.sv
rtl/common/held_copy.sv
rtl/common/held_reg.sv
rtl/common/ecc_ram_tdp.sv
rtl/common/ram_scrub_ctl.sv
rtl/common/ram_scrub_tmr.sv
rtl/common/reset_sync_tmr.sv
rtl/common/sync_copy.sv
rtl/common/sync_tmr.sv
rtl/common/tmr_vote.sv
rtl/emmc/emmc_bus_ctl.sv
rtl/emmc/emmc_bus_tmr.sv
rtl/emmc/emmc_channel.sv
rtl/emmc/emmc_datapath.sv
rtl/emmc/emmc_port_ctl.sv
rtl/emmc/emmc_port_tmr.sv
rtl/emmc/emmc_ring.sv
rtl/link/link_clkmon.sv
rtl/link/link_clkmon_ctl.sv
rtl/link/link_cmd.sv
rtl/link/link_cmd_ctl.sv
rtl/link/link_scrub_ctl.sv
rtl/link/link_scrub.sv
rtl/link/link_ram_sdp.sv
rtl/link/link_rx.sv
rtl/link/link_rx_ctl.sv
rtl/link/link_rx_fifo.sv
rtl/link/link_top.sv
rtl/link/link_tx.sv
rtl/link/link_tx_ctl.sv
rtl/parity/parity_engine.sv
rtl/parity/stripe_engine.sv
rtl/parity/stripe_engine_ctl.sv
rtl/parity/stripe_engine_tmr.sv
rtl/regs/cfg_flash_ctl.sv
rtl/regs/regs_ctl.sv
rtl/regs/regs_top.sv
rtl/sdram/sdram_ctl.sv
rtl/sdram/sdram_tmr.sv
rtl/sdram/sdram_top.sv
rtl/top/event_merge.sv
rtl/top/event_merge_ctl.sv
rtl/top/hr_core.sv
rtl/top/hr_io.sv
rtl/top/lost_keep_ctl.sv
rtl/top/hr_top.sv
rtl/top/reset_ctl.sv
rtl/top/reset_pulse_ctl.sv
