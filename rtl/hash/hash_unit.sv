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
  input  logic [lzo_pkg::STREAMS-1:0]                             insert_second,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] insert_position,
  input  logic [lzo_pkg::STREAMS-1:0]                             page_end,

  output logic [lzo_pkg::STREAMS-1:0][lzo_pkg::CREDIT_BITS-1:0]   credit_count,
  output logic [lzo_pkg::STREAMS-1:0][lzo_pkg::EPOCH_BITS-1:0]    credit_epoch,
  output logic [lzo_pkg::STREAMS-1:0]                             result_valid,
  output logic [lzo_pkg::STREAMS-1:0]                             result_zero,
  output logic [lzo_pkg::STREAMS-1:0]                             result_second,
  output logic [lzo_pkg::STREAMS-1:0]                             result_hit,
  output logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] result_position,
  output logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] result_candidate,
  output logic [lzo_pkg::STREAMS-1:0][lzo_pkg::EPOCH_BITS-1:0]    result_epoch,
  output logic [lzo_pkg::STREAMS-1:0]                             table_ready,
  output logic                                                    clear_done,
  output logic [lzo_pkg::STREAMS-1:0]                             conflict
);

  localparam int PAIRS = lzo_pkg::STREAMS / 2;

  // Queues
  logic [lzo_pkg::STREAMS-1:0]                         head_request;
  logic [lzo_pkg::STREAMS-1:0]                         second_request;
  logic [lzo_pkg::STREAMS-1:0][3:0]                    head_bank;
  logic [lzo_pkg::STREAMS-1:0][3:0]                    second_bank;
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::HASH_BITS-5:0] head_row;
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::HASH_BITS-5:0] second_row;
  logic [PAIRS-1:0]                                    head_grant;
  logic [PAIRS-1:0]                                    second_grant;
  logic [lzo_pkg::STREAMS-1:0]                         page_end_arrived;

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
      .page_end         (page_end[s]),
      .credit_count     (credit_count[s]),
      .credit_epoch     (credit_epoch[s]),
      .result_valid     (result_valid[s]),
      .result_zero      (result_zero[s]),
      .result_second    (result_second[s]),
      .result_position  (result_position[s]),
      .result_epoch     (result_epoch[s]),
      .conflict         (conflict[s]),
      .head_request     (head_request[s]),
      .second_request   (second_request[s]),
      .head_bank        (head_bank[s]),
      .second_bank      (second_bank[s]),
      .head_row         (head_row[s]),
      .second_row       (second_row[s]),
      .grant_head       (head_grant[s/2]),
      .grant_second     (second_grant[s/2]),
      .page_end_arrived (page_end_arrived[s])
    );
  end

  // Send each pair's requests on one set of wires. Only the stream of the
  // phase presents, and the other one drives zeros, so the pair's bank is
  // decoded once from the OR of the two bank numbers. The decoded banks are
  // kept as nets, so that the late request flags pass a single LUT on their
  // way to the arbiters.
  logic [PAIRS-1:0][lzo_pkg::BANKS-1:0]     pair_head_request;
  logic [PAIRS-1:0][lzo_pkg::BANKS-1:0]     pair_second_request;
  logic [PAIRS-1:0][lzo_pkg::HASH_BITS-5:0] pair_head_row;
  logic [PAIRS-1:0][lzo_pkg::HASH_BITS-5:0] pair_second_row;
  (* keep *) logic [PAIRS-1:0][lzo_pkg::BANKS-1:0] pair_head_bank;
  (* keep *) logic [PAIRS-1:0][lzo_pkg::BANKS-1:0] pair_second_bank;

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      for (int b = 0; b < lzo_pkg::BANKS; b++) begin
        pair_head_bank[j][b]      = (head_bank[2*j] | head_bank[2*j+1]) == 4'(b);
        pair_second_bank[j][b]    = (second_bank[2*j] | second_bank[2*j+1]) == 4'(b);
        pair_head_request[j][b]   = (head_request[2*j] || head_request[2*j+1]) && pair_head_bank[j][b];
        pair_second_request[j][b] = (second_request[2*j] || second_request[2*j+1]) && pair_second_bank[j][b];
      end
      pair_head_row[j]   = head_row[2*j] | head_row[2*j+1];
      pair_second_row[j] = second_row[2*j] | second_row[2*j+1];
    end
  end

  // Banks
  hash_banks #(
    .SWEEP_SLOTS (SWEEP_SLOTS),
    .HAND_BACK   (HAND_BACK)
  ) banks (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .head_request     (pair_head_request),
    .second_request   (pair_second_request),
    .head_row         (pair_head_row),
    .second_row       (pair_second_row),
    .head_grant       (head_grant),
    .second_grant     (second_grant),
    .result_hit       (result_hit),
    .result_candidate (result_candidate),
    .insert_keep      (insert_keep),
    .insert_second    (insert_second),
    .insert_position  (insert_position),
    .page_end         (page_end_arrived),
    .table_ready      (table_ready),
    .clear_done       (clear_done)
  );

endmodule
