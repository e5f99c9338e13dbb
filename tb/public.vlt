`verilator_config

// Ring words that the short cases plant errors in
public_flat_rw -module "emmc_ring" -var "mem"
