// Register ring for timing the hash banks
import lzo_pkg::STREAMS;
import lzo_pkg::HASH_BITS;
import lzo_pkg::POSITION_BITS;
module hash_banks_timing
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic [STREAMS-1:0]                    lookup_valid,
  input  logic [STREAMS-1:0][HASH_BITS-1:0]     lookup_hash,
  input  logic [STREAMS-1:0][POSITION_BITS-1:0] lookup_position,
  output logic [STREAMS-1:0]                    lookup_grant,
  output logic [STREAMS-1:0]                    result_valid,
  output logic [STREAMS-1:0]                    result_hit,
  output logic [STREAMS-1:0][POSITION_BITS-1:0] result_position,
  input  logic [STREAMS-1:0]                    insert_keep,
  input  logic [STREAMS-1:0]                    page_end,
  output logic [STREAMS-1:0]                    table_ready,
  output logic                                  clear_done,
  output logic [STREAMS-1:0]                    conflict
);

  // Stand in for the engines' request and capture registers, so that the
  // combinational grant path is timed from register to register.
  logic [STREAMS-1:0]                    valid_q;
  logic [STREAMS-1:0][HASH_BITS-1:0]     hash_q;
  logic [STREAMS-1:0][POSITION_BITS-1:0] position_q;
  logic [STREAMS-1:0]                    keep_q;
  logic [STREAMS-1:0]                    page_end_q;
  logic [STREAMS-1:0]                    grant;
  logic [STREAMS-1:0]                    valid_out;
  logic [STREAMS-1:0]                    hit_out;
  logic [STREAMS-1:0][POSITION_BITS-1:0] position_out;
  logic [STREAMS-1:0]                    ready_out;
  logic                                  done_out;
  logic [STREAMS-1:0]                    conflict_out;

  always_ff @(posedge core_clk) begin
    valid_q         <= lookup_valid;
    hash_q          <= lookup_hash;
    position_q      <= lookup_position;
    keep_q          <= insert_keep;
    page_end_q      <= page_end;
    lookup_grant    <= grant;
    result_valid    <= valid_out;
    result_hit      <= hit_out;
    result_position <= position_out;
    table_ready     <= ready_out;
    clear_done      <= done_out;
    conflict        <= conflict_out;
  end

  hash_banks unit (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .lookup_valid    (valid_q),
    .lookup_hash     (hash_q),
    .lookup_position (position_q),
    .lookup_grant    (grant),
    .result_valid    (valid_out),
    .result_hit      (hit_out),
    .result_position (position_out),
    .insert_keep     (keep_q),
    .page_end        (page_end_q),
    .table_ready     (ready_out),
    .clear_done      (done_out),
    .conflict        (conflict_out)
  );

endmodule
