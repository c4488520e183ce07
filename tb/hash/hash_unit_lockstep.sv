// Hash unit lock-step check
module hash_unit_lockstep
#(
  parameter bit HAND_BACK = 1'b1
) (
  input  logic                                                    core_clk,
  input  logic                                                    core_reset,
  input  logic [lzo_pkg::STREAMS-1:0]                             request_valid,
  input  logic [lzo_pkg::STREAMS-1:0]                             request_zero,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] request_position,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::HASH_BITS-1:0]     request_hash,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::EPOCH_BITS-1:0]    request_epoch,
  input  logic [lzo_pkg::STREAMS-1:0]                             skip_valid,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] skip_position,
  input  logic [lzo_pkg::STREAMS-1:0]                             insert_keep,
  input  logic [lzo_pkg::STREAMS-1:0]                             insert_second,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] insert_position,
  input  logic [lzo_pkg::STREAMS-1:0]                             page_end,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::CREDIT_BITS-1:0]   credit_count,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::EPOCH_BITS-1:0]    credit_epoch,
  input  logic [lzo_pkg::STREAMS-1:0]                             result_valid,
  input  logic [lzo_pkg::STREAMS-1:0]                             result_zero,
  input  logic [lzo_pkg::STREAMS-1:0]                             result_second,
  input  logic [lzo_pkg::STREAMS-1:0]                             result_hit,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] result_position,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] result_candidate,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::EPOCH_BITS-1:0]    result_epoch,
  input  logic [lzo_pkg::STREAMS-1:0]                             table_ready,
  input  logic                                                    clear_done,
  input  logic [lzo_pkg::STREAMS-1:0]                             conflict
);

  // Run the reference unit on the same inputs
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::CREDIT_BITS-1:0]   reference_credit_count;
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::EPOCH_BITS-1:0]    reference_credit_epoch;
  logic [lzo_pkg::STREAMS-1:0]                             reference_result_valid;
  logic [lzo_pkg::STREAMS-1:0]                             reference_result_zero;
  logic [lzo_pkg::STREAMS-1:0]                             reference_result_second;
  logic [lzo_pkg::STREAMS-1:0]                             reference_result_hit;
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] reference_result_position;
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] reference_result_candidate;
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::EPOCH_BITS-1:0]    reference_result_epoch;
  logic [lzo_pkg::STREAMS-1:0]                             reference_table_ready;
  logic                                                    reference_clear_done;
  logic [lzo_pkg::STREAMS-1:0]                             reference_conflict;

  hash_unit_reference #(
    .HAND_BACK (HAND_BACK)
  ) reference (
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
    .credit_count     (reference_credit_count),
    .credit_epoch     (reference_credit_epoch),
    .result_valid     (reference_result_valid),
    .result_zero      (reference_result_zero),
    .result_second    (reference_result_second),
    .result_hit       (reference_result_hit),
    .result_position  (reference_result_position),
    .result_candidate (reference_result_candidate),
    .result_epoch     (reference_result_epoch),
    .table_ready      (reference_table_ready),
    .clear_done       (reference_clear_done),
    .conflict         (reference_conflict)
  );

  // Gather both sides' outputs into one word each
  localparam int WIDTH = $bits(credit_count) + $bits(credit_epoch) + $bits(result_valid) +
                         $bits(result_zero) + $bits(result_second) + $bits(result_hit) + $bits(result_position) +
                         $bits(result_candidate) + $bits(result_epoch) + $bits(table_ready) +
                         $bits(clear_done) + $bits(conflict);

  logic [WIDTH-1:0] outputs;
  logic [WIDTH-1:0] reference_outputs;

  assign outputs = {credit_count, credit_epoch, result_valid, result_zero, result_second, result_hit,
                    result_position, result_candidate, result_epoch, table_ready, clear_done,
                    conflict};
  assign reference_outputs = {reference_credit_count, reference_credit_epoch,
                              reference_result_valid, reference_result_zero,
                              reference_result_second, reference_result_hit, reference_result_position,
                              reference_result_candidate, reference_result_epoch,
                              reference_table_ready, reference_clear_done, reference_conflict};

  // Compare every port in every cycle out of reset
  longint compared;
  longint mismatches;
  longint grants;

  initial begin
    compared   = 0;
    mismatches = 0;
    grants     = 0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      compared <= compared + 1;
      grants   <= grants + longint'($countones(result_valid));
      if (outputs !== reference_outputs) begin
        mismatches <= mismatches + 1;
        if (mismatches < 10)
          $display("    ERROR lockstep: ports differ from the reference: credit %h/%h result_valid %h/%h second %h/%h hit %h/%h candidate %h/%h position %h/%h conflict %h/%h ready %h/%h",
                   credit_count, reference_credit_count, result_valid, reference_result_valid,
                   result_second, reference_result_second,
                   result_hit, reference_result_hit, result_candidate, reference_result_candidate,
                   result_position, reference_result_position, conflict, reference_conflict,
                   table_ready, reference_table_ready);
      end
    end
  end

  // Report at the end, failing on any difference or on no comparison
  final begin
    $display("lockstep: %0d cycles compared, %0d results, %0d cycles with a difference",
             compared, grants, mismatches);
    if (mismatches != 0 || compared == 0 || grants == 0)
      $display("FAIL: lockstep against the reference unit");
    else
      $display("PASS: lockstep against the reference unit");
  end

endmodule
