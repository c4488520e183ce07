// Bench access to internal signals
`verilator_config

// force a parity error into a page buffer
public_flat_rw -module "page_buffer_ram" -var "memory"

// time a register access to the end of the board reset
public_flat_rd -module "control" -var "osc_reset"

// disturb one training step at a time
public_flat_rd -module "rx_training" -var "state"

// time each engine's pages
public_flat_rd -module "page_engine" -var "page_start"
public_flat_rd -module "page_engine" -var "page_start_id"
public_flat_rd -module "page_engine" -var "page_start_status"
public_flat_rd -module "page_engine" -var "page_end"
public_flat_rd -module "page_engine" -var "page_start_slot"
public_flat_rd -module "page_engine" -var "slot_complete"
public_flat_rd -module "page_engine" -var "table_ready"

// count each stream's presented lookups, lookup results and refused heads
public_flat_rd -module "hash_unit" -var "core_clk"
public_flat_rd -module "hash_unit" -var "head_request"
public_flat_rd -module "hash_unit" -var "second_request"
public_flat_rd -module "hash_unit" -var "result_valid"
public_flat_rd -module "hash_unit" -var "result_zero"
public_flat_rd -module "hash_unit" -var "conflict"

// time the sweep passes of every bank
public_flat_rd -module "hash_banks" -var "pass_start"
public_flat_rd -module "hash_banks" -var "pass_done"
