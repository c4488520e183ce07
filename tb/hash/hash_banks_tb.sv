// Hash unit testbench top
import lzo_pkg::STREAMS;
import lzo_pkg::BANKS;
import lzo_pkg::HASH_BITS;
import lzo_pkg::POSITION_BITS;
import lzo_pkg::BANK_ROW_BITS;
import lzo_pkg::EPOCH_BITS;
import lzo_pkg::CREDIT_BITS;
import lzo_pkg::TAG_BITS;
module hash_banks_tb
#(
  parameter bit HAND_BACK = 1'b1
) (
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic [STREAMS-1:0]                    request_valid,
  input  logic [STREAMS-1:0]                    request_zero,
  input  logic [STREAMS-1:0][POSITION_BITS-1:0] request_position,
  input  logic [STREAMS-1:0][HASH_BITS-1:0]     request_hash,
  input  logic [STREAMS-1:0][EPOCH_BITS-1:0]    request_epoch,
  input  logic [STREAMS-1:0]                    skip_valid,
  input  logic [STREAMS-1:0][POSITION_BITS-1:0] skip_position,
  input  logic [STREAMS-1:0]                    insert_keep,
  input  logic [STREAMS-1:0]                    insert_second,
  input  logic [STREAMS-1:0][POSITION_BITS-1:0] insert_position,
  input  logic [STREAMS-1:0]                    page_end,
  output logic [STREAMS-1:0][CREDIT_BITS-1:0]   credit_count,
  output logic [STREAMS-1:0][EPOCH_BITS-1:0]    credit_epoch,
  output logic [STREAMS-1:0]                    result_valid,
  output logic [STREAMS-1:0]                    result_zero,
  output logic [STREAMS-1:0]                    result_second,
  output logic [STREAMS-1:0]                    result_hit,
  output logic [STREAMS-1:0][POSITION_BITS-1:0] result_position,
  output logic [STREAMS-1:0][POSITION_BITS-1:0] result_candidate,
  output logic [STREAMS-1:0][EPOCH_BITS-1:0]    result_epoch,
  output logic [STREAMS-1:0]                    table_ready,
  output logic                                  clear_done,
  output logic [STREAMS-1:0]                    conflict,

  // internal state for the checks
  output logic [3:0]                            debug_result_latency,
  output logic [3:0]                            debug_insert_delay,
  output logic                                  debug_phase,
  output logic [STREAMS-1:0][3:0]               debug_stored,
  output logic [BANKS-1:0][STREAMS-1:0]         debug_request,
  output logic [BANKS-1:0][STREAMS-1:0]         debug_bank_grant,
  output logic [BANKS-1:0][1:0]                 debug_port_free,
  output logic [BANKS-1:0][1:0]                 debug_hand_back,
  input  logic [BANK_ROW_BITS-1:0]              debug_row,
  output logic [BANKS-1:0][17:0]                debug_entry,
  output logic                                  debug_pass_finish,
  output logic [STREAMS-1:0][(2<<TAG_BITS)-1:0]  debug_tag_state,
  output logic [BANKS-1:0][1:0][1:0]            debug_slot_state,
  output logic [BANKS-1:0][1:0][BANK_ROW_BITS-1:0] debug_slot_row,
  output logic [BANKS-1:0][1:0][3:0]            debug_slot_count,
  output logic [BANKS-1:0][1:0][3:0]            debug_slot_age,
  output logic [BANKS-1:0][1:0]                 debug_slot_stale,
  output logic [BANKS-1:0][1:0]                 debug_ram_write,
  output logic [BANKS-1:0][1:0][BANK_ROW_BITS-1:0] debug_ram_address
);

  hash_unit #(
    .HAND_BACK (HAND_BACK)
  ) unit (.*);

`ifdef HASH_LOCKSTEP
  hash_unit_lockstep #(
    .HAND_BACK (HAND_BACK)
  ) lockstep (.*);
`endif

  assign debug_result_latency = 4'(lzo_pkg::HASH_RESULT_LATENCY);
  assign debug_insert_delay   = 4'(lzo_pkg::INSERT_DELAY);
  assign debug_pass_finish    = unit.banks.pass_finish;
  assign debug_phase       = unit.banks.phase;

  for (genvar s = 0; s < STREAMS; s++) begin : queues
    assign debug_stored[s] = unit.queues[s].queue.stored;
  end

  // Rebuild each tag's state from the counts: the waiting tags are the
  // newest below the current tag, the tags in the pass the ones below them
  for (genvar s = 0; s < STREAMS; s++) begin : tags
    for (genvar t = 0; t < (1 << TAG_BITS); t++) begin : tag
      logic [TAG_BITS:0] distance;
      assign distance = (TAG_BITS+1)'(TAG_BITS'(unit.banks.current_tag[s] - TAG_BITS'(t) - 1'b1)) + 1'b1;
      assign debug_tag_state[s][2*t +: 2] = distance <= unit.banks.waiting_count[s] ? 2'd1 :
                                            distance <= unit.banks.dirty_count[s]   ? 2'd2 : 2'd0;
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : peek
    assign debug_entry[k]       = 18'(unit.banks.banks[k].bank.ram.memory[debug_row]);
    assign debug_slot_state[k]  = unit.banks.banks[k].bank.slot_state;
    assign debug_slot_row[k]    = unit.banks.banks[k].bank.slot_row;
    assign debug_slot_count[k]  = unit.banks.banks[k].bank.slot_timer;
    assign debug_slot_age[k]    = unit.banks.banks[k].bank.slot_timer;
    // show a flight's judgement from count 5, the cycle it is used in
    for (genvar i = 0; i < 2; i++) begin : stale
      assign debug_slot_stale[k][i] = unit.banks.banks[k].bank.slot_state[i] == 2'd2 &&
                                      unit.banks.banks[k].bank.slot_timer[i] == 4'd5 ?
                                      unit.banks.banks[k].bank.stale_found : unit.banks.banks[k].bank.slot_stale[i];
    end
    assign debug_ram_write[k]   = unit.banks.banks[k].bank.ram_write_q;
    assign debug_ram_address[k] = unit.banks.banks[k].bank.ram_address;
    assign debug_request[k]     = unit.banks.banks[k].bank.request;
    assign debug_bank_grant[k]  = unit.banks.banks[k].bank.grant;
    assign debug_port_free[k]   = unit.banks.banks[k].bank.arbiter.port_free;
    for (genvar p = 0; p < 2; p++) begin : ports
      assign debug_hand_back[k][p] = unit.banks.banks[k].bank.hand_back[p] &&
                                     |unit.banks.banks[k].bank.arbiter.select[p];
    end
  end

endmodule
