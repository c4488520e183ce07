// Hash unit with its lookup queues
module hash_unit
#(
  parameter int SWEEP_SLOTS = 2,
  parameter bit HAND_BACK   = 1'b1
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
  input  logic [lzo_pkg::STREAMS-1:0]                             page_end,

  output logic [lzo_pkg::STREAMS-1:0][lzo_pkg::CREDIT_BITS-1:0]   credit_count,
  output logic [lzo_pkg::STREAMS-1:0][lzo_pkg::EPOCH_BITS-1:0]    credit_epoch,
  output logic [lzo_pkg::STREAMS-1:0]                             result_valid,
  output logic [lzo_pkg::STREAMS-1:0]                             result_zero,
  output logic [lzo_pkg::STREAMS-1:0]                             result_hit,
  output logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] result_position,
  output logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] result_candidate,
  output logic [lzo_pkg::STREAMS-1:0][lzo_pkg::EPOCH_BITS-1:0]    result_epoch,
  output logic [lzo_pkg::STREAMS-1:0]                             table_ready,
  output logic                                                    clear_done,
  output logic [lzo_pkg::STREAMS-1:0]                             conflict
);

  // Queues
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::BANKS-1:0]         lookup_request;
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::HASH_BITS-1:0]     lookup_hash;
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] lookup_position;
  logic [lzo_pkg::STREAMS-1:0]                             lookup_grant;
  logic [lzo_pkg::STREAMS-1:0]                             keep_arrived;
  logic [lzo_pkg::STREAMS-1:0]                             page_end_arrived;

  for (genvar s = 0; s < lzo_pkg::STREAMS; s++) begin : queues
    lookup_queue #(
      .STREAM (s)
    ) queue (
      .core_clk         (core_clk),
      .core_reset       (core_reset),
      .clear_done       (clear_done),
      .request_valid    (request_valid[s]),
      .request_zero     (request_zero[s]),
      .request_position (request_position[s]),
      .request_hash     (request_hash[s]),
      .request_epoch    (request_epoch[s]),
      .skip_valid       (skip_valid[s]),
      .skip_position    (skip_position[s]),
      .insert_keep      (insert_keep[s]),
      .page_end         (page_end[s]),
      .credit_count     (credit_count[s]),
      .credit_epoch     (credit_epoch[s]),
      .result_valid     (result_valid[s]),
      .result_zero      (result_zero[s]),
      .result_epoch     (result_epoch[s]),
      .lookup_request   (lookup_request[s]),
      .lookup_hash      (lookup_hash[s]),
      .lookup_position  (lookup_position[s]),
      .lookup_grant     (lookup_grant[s]),
      .keep_arrived     (keep_arrived[s]),
      .page_end_arrived (page_end_arrived[s])
    );
  end

  // Banks
  logic [lzo_pkg::STREAMS-1:0] refused;

  hash_banks #(
    .SWEEP_SLOTS (SWEEP_SLOTS),
    .HAND_BACK   (HAND_BACK)
  ) banks (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .lookup_request   (lookup_request),
    .lookup_hash      (lookup_hash),
    .lookup_position  (lookup_position),
    .lookup_grant     (lookup_grant),
    .result_hit       (result_hit),
    .result_candidate (result_candidate),
    .result_position  (result_position),
    .insert_keep      (keep_arrived),
    .page_end         (page_end_arrived),
    .table_ready      (table_ready),
    .clear_done       (clear_done),
    .conflict         (refused)
  );

  // Register the refusals for the counters
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) conflict <= '0;
    else            conflict <= refused;
  end

endmodule
