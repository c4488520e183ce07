// Paired lookup testbench top
import lzo_pkg::STREAMS;
import lzo_pkg::HASH_BITS;
import lzo_pkg::POSITION_BITS;
import lzo_pkg::EPOCH_BITS;
import lzo_pkg::CREDIT_BITS;
module hash_pair_tb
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
  output logic [STREAMS-1:0]                    result_second,
  output logic [STREAMS-1:0]                    result_zero,
  output logic [STREAMS-1:0]                    result_hit,
  output logic [STREAMS-1:0][POSITION_BITS-1:0] result_position,
  output logic [STREAMS-1:0][POSITION_BITS-1:0] result_candidate,
  output logic [STREAMS-1:0][EPOCH_BITS-1:0]    result_epoch,
  output logic [STREAMS-1:0]                    table_ready,
  output logic                                  clear_done,
  output logic [STREAMS-1:0]                    conflict,

  // package constants, checked by the bench against the timing it assumes
  output logic [7:0]                            constant_hash_result_latency,
  output logic [7:0]                            constant_result_latency,
  output logic [7:0]                            constant_decision_latency,
  output logic [7:0]                            constant_insert_delay,
  output logic [7:0]                            constant_queue_depth,
  output logic [7:0]                            constant_credits,
  output logic [7:0]                            constant_credit_bits
);

  hash_unit #(
    .HAND_BACK (HAND_BACK)
  ) unit (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .request_valid    (request_valid),
    .request_zero     (request_zero),
    .request_position (request_position),
    .request_hash     (request_hash),
    .request_epoch    (request_epoch),
    .skip_valid       (skip_valid),
    .skip_position    (skip_position),
    .insert_keep      (insert_keep),
    .insert_second    (insert_second),
    .insert_position  (insert_position),
    .page_end         (page_end),
    .credit_count     (credit_count),
    .credit_epoch     (credit_epoch),
    .result_valid     (result_valid),
    .result_second    (result_second),
    .result_zero      (result_zero),
    .result_hit       (result_hit),
    .result_position  (result_position),
    .result_candidate (result_candidate),
    .result_epoch     (result_epoch),
    .table_ready      (table_ready),
    .clear_done       (clear_done),
    .conflict         (conflict)
  );

  assign constant_hash_result_latency = 8'(lzo_pkg::HASH_RESULT_LATENCY);
  assign constant_result_latency      = 8'(lzo_pkg::RESULT_LATENCY);
  assign constant_decision_latency    = 8'(lzo_pkg::DECISION_LATENCY);
  assign constant_insert_delay        = 8'(lzo_pkg::INSERT_DELAY);
  assign constant_queue_depth         = 8'(lzo_pkg::QUEUE_DEPTH);
  assign constant_credits             = 8'(lzo_pkg::CREDITS);
  assign constant_credit_bits         = 8'(CREDIT_BITS);

endmodule
