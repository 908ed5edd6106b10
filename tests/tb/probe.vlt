`verilator_config
// boundary signals read by the harness through VPI
public_flat_rd -module "*_top" -var "core_clk"
public_flat_rd -module "*_top" -var "core_rst"
public_flat_rd -module "*_top" -var "reg_req"
public_flat_rd -module "*_top" -var "reg_ack"
public_flat_rd -module "*_top" -var "ab_run"
public_flat_rd -module "*_top" -var "ba_run"
public_flat_rd -module "*_top" -var "ab_rec_valid"
public_flat_rd -module "*_top" -var "ba_rec_valid"
// transmit restart alignment, read by the harness
public_flat_rd -module "tx_timebase" -var "tx_sclk"
public_flat_rd -module "tx_timebase" -var "tx_rst"
public_flat_rd -module "tx_timebase" -var "phase_ready"
public_flat_rd -module "tx_timebase" -var "phase_alt"
public_flat_rd -module "tx_timebase" -var "strobe_seen"
public_flat_rd -module "tx_timebase" -var "fallback"
