`verilator_config

// TMR COPIES AND SYNCHRONIZERS
public_flat_rw -module "*_ctl" -var "state_q"
public_flat_rw -module "*_ctl" -var "derived"
public_flat_rw -module "sync_copy" -var "meta"
public_flat_rw -module "sync_copy" -var "q"
public_flat_rw -module "reset_sync_copy" -var "chain"

// THREE-REGISTER FIELDS
public_flat_rw -module "held_copy" -var "value"

// RAM WORDS AND SWEEP STATUS
public_flat_rw -module "ecc_ram_sdp" -var "mem"
public_flat_rw -module "ecc_ram_tdp" -var "mem"
public_flat_rw -module "link_ram_sdp" -var "mem"
public_flat_rw -module "emmc_ring" -var "mem"
public_flat_rw -module "link_tx" -var "header_mem"
public_flat_rd -module "ecc_ram_sdp" -var "scrub_*"
public_flat_rd -module "ecc_ram_tdp" -var "scrub_*"
public_flat_rd -module "link_ram_sdp" -var "scrub_*"
public_flat_rd -module "link_ram_sdp" -var "clk_r"
public_flat_rd -module "emmc_ring" -var "scrub_*"

// SINGLE DATAPATH REGISTERS
public_flat_rw -module "sdram_top" -var "read_raw"
public_flat_rw -module "sdram_top" -var "read_word"
public_flat_rw -module "sdram_top" -var "sdram_dq_out"
public_flat_rw -module "parity_engine" -var "s1_word"
public_flat_rw -module "parity_engine" -var "s1_syndrome"
public_flat_rw -module "stripe_engine" -var "word"
public_flat_rw -module "stripe_engine" -var "feed_word"
public_flat_rw -module "stripe_engine" -var "staged"
public_flat_rw -module "stripe_engine" -var "source"
public_flat_rw -module "stripe_engine" -var "request_addr"
public_flat_rw -module "stripe_engine" -var "request_bursts"
public_flat_rw -module "stripe_engine" -var "bus_en"
public_flat_rw -module "stripe_engine" -var "bus_addr"
public_flat_rw -module "stripe_engine" -var "bus_data"
public_flat_rw -module "stripe_engine" -var "done_lost"
public_flat_rw -module "emmc_datapath" -var "tx_word"
public_flat_rw -module "emmc_datapath" -var "crc"
public_flat_rw -module "regs_top" -var "request_addr"
public_flat_rw -module "regs_top" -var "request_wdata"

// TRIGGERS
public_flat_rd -module "stripe_engine" -var "sd_rd_valid"
public_flat_rd -module "stripe_engine" -var "sd_req_valid"
public_flat_rd -module "stripe_engine" -var "sd_req_ready"
public_flat_rd -module "emmc_ring" -var "a_en"
public_flat_rd -module "emmc_ring" -var "a_we"
public_flat_rd -module "emmc_ring" -var "a_addr"
public_flat_rd -module "emmc_ring" -var "b_en"
public_flat_rd -module "emmc_ring" -var "b_we"
public_flat_rd -module "emmc_ring" -var "b_addr"
public_flat_rd -module "regs_top" -var "reg_req_valid"
public_flat_rd -module "stripe_engine" -var "se_done_valid"
public_flat_rd -module "stripe_engine" -var "ev_valid"
public_flat_rd -module "stripe_engine" -var "ring_rd_en"
