// Bench access to internal signals
`verilator_config

// force a parity error into a page buffer
public_flat_rw -module "page_buffer_ram" -var "memory"

// time a register access to the end of the board reset
public_flat_rd -module "control" -var "osc_reset"

// disturb one training step at a time
public_flat_rd -module "rx_training" -var "state"
