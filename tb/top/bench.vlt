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

// compare the literal read grant formed on each side
public_flat_rd -module "page_engine" -var "literal_read_grant"
public_flat_rd -module "output_unit" -var "literal_read_grant"

// break each page's cycles down by what held its issue (--breakdown, --trace-page)
public_flat_rd -module "page_engine" -var "issue"
public_flat_rd -module "page_engine" -var "covered"
public_flat_rd -module "page_engine" -var "scan_active"
public_flat_rd -module "page_engine" -var "final_pending"
public_flat_rd -module "page_engine" -var "extend_streaming"
public_flat_rd -module "page_engine" -var "issue_room"
public_flat_rd -module "page_engine" -var "credit_ready"
public_flat_rd -module "page_engine" -var "restart_pending"
public_flat_rd -module "page_engine" -var "issue_active"
public_flat_rd -module "page_engine" -var "issue_live"
public_flat_rd -module "page_engine" -var "restart"
public_flat_rd -module "page_engine" -var "flush"
public_flat_rd -module "page_engine" -var "skip_valid"
public_flat_rd -module "page_engine" -var "queue_count"
public_flat_rd -module "page_engine" -var "credits"
public_flat_rd -module "page_engine" -var "window_wants_read"
public_flat_rd -module "page_engine" -var "window_read_grant"
public_flat_rd -module "page_engine" -var "command_credits"
public_flat_rd -module "page_engine" -var "issue_position"
public_flat_rd -module "lookup_queue" -var "outcome"
public_flat_rd -module "lookup_queue" -var "grant_head_q"
public_flat_rd -module "lookup_queue" -var "grant_second_q"
public_flat_rd -module "hash_banks" -var "phase"
public_flat_rd -module "bank_arbiter" -var "request"
public_flat_rd -module "bank_arbiter" -var "grant"
public_flat_rd -module "bank_arbiter" -var "select"
public_flat_rd -module "bank_arbiter" -var "lookup_enable"
public_flat_rd -module "bank_arbiter" -var "reserved"
public_flat_rd -module "bank_arbiter" -var "booked_valid"
public_flat_rd -module "bank_arbiter" -var "booked_sweep"
public_flat_rd -module "bank_arbiter" -var "booked_keep"
