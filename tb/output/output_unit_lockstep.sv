// Output unit lock-step check
module output_unit_lockstep (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  tx_clk,
  input  logic                  tx_reset,
  input  logic                  page_start,
  input  logic                  page_start_slot,
  input  logic [31:0]           page_start_id,
  input  logic [31:0]           page_start_crc,
  input  logic [12:0]           page_start_threshold,
  input  logic [7:0]            page_start_status,
  input  logic                  page_error,
  input  logic                  abort,
  input  logic                  abort_slot,
  input  logic                  command_valid,
  input  logic                  command_taken,
  input  logic                  command_last,
  input  logic [12:0]           command_literal_start,
  input  logic [12:0]           command_literal_length,
  input  logic [12:0]           command_match_length,
  input  logic [11:0]           command_match_distance,
  input  logic                  literal_read_request,
  input  logic                  literal_read_slot,
  input  logic [9:0]            literal_read_address,
  input  logic [1:0]            literal_read_ready,
  input  logic [63:0]           literal_read_data,
  input  logic                  literal_read_parity_error,
  input  logic [1:0]            slot_release,
  input  logic                  completion_post,
  input  logic                  completion_taken,
  input  logic [31:0]           completion_page_id,
  input  logic [7:0]            completion_status,
  input  logic [12:0]           completion_length,
  input  logic [31:0]           completion_crc,
  input  logic                  completion_slot,
  input  logic [1:0]            output_slot_free,
  input  logic                  completion_repost,
  input  logic                  output_read_enable,
  input  logic                  output_read_slot,
  input  logic [8:0]            output_read_address,
  input  logic [63:0]           output_read_data,
  input  logic                  output_read_parity_error,
  input  logic [1:0]            output_slot_occupied,
  input  logic [1:0][31:0]      output_slot_page_id,
  input  logic                  count_page_out,
  input  logic                  count_raw_fallback,
  input  logic                  count_parity_error,
  input  logic [12:0]           count_bytes_out
);

  // Run the reference unit on the same inputs
  logic                  reference_abort;
  logic                  reference_abort_slot;
  logic                  reference_command_taken;
  logic                  reference_literal_read_request;
  logic                  reference_literal_read_slot;
  logic [9:0]            reference_literal_read_address;
  logic                  reference_literal_read_grant;
  logic [1:0]            reference_slot_release;
  logic                  reference_completion_post;
  logic [31:0]           reference_completion_page_id;
  logic [7:0]            reference_completion_status;
  logic [12:0]           reference_completion_length;
  logic [31:0]           reference_completion_crc;
  logic                  reference_completion_slot;
  logic [63:0]           reference_output_read_data;
  logic                  reference_output_read_parity_error;
  logic [1:0]            reference_output_slot_occupied;
  logic [1:0][31:0]      reference_output_slot_page_id;
  logic                  reference_count_page_out;
  logic                  reference_count_raw_fallback;
  logic                  reference_count_parity_error;
  logic [12:0]           reference_count_bytes_out;

  output_unit_reference reference (
    .core_clk                  (core_clk),
    .core_reset                (core_reset),
    .tx_clk                    (tx_clk),
    .tx_reset                  (tx_reset),
    .page_start                (page_start),
    .page_start_slot           (page_start_slot),
    .page_start_id             (page_start_id),
    .page_start_crc            (page_start_crc),
    .page_start_threshold      (page_start_threshold),
    .page_start_status         (page_start_status),
    .page_error                (page_error),
    .abort                     (reference_abort),
    .abort_slot                (reference_abort_slot),
    .command_valid             (command_valid),
    .command_taken             (reference_command_taken),
    .command_last              (command_last),
    .command_literal_start     (command_literal_start),
    .command_literal_length    (command_literal_length),
    .command_match_length      (command_match_length),
    .command_match_distance    (command_match_distance),
    .literal_read_request      (reference_literal_read_request),
    .literal_read_slot         (reference_literal_read_slot),
    .literal_read_address      (reference_literal_read_address),
    .literal_read_grant        (reference_literal_read_grant),
    .literal_read_data         (literal_read_data),
    .literal_read_parity_error (literal_read_parity_error),
    .slot_release              (reference_slot_release),
    .completion_post           (reference_completion_post),
    .completion_taken          (completion_taken),
    .completion_page_id        (reference_completion_page_id),
    .completion_status         (reference_completion_status),
    .completion_length         (reference_completion_length),
    .completion_crc            (reference_completion_crc),
    .completion_slot           (reference_completion_slot),
    .output_slot_free          (output_slot_free),
    .completion_repost         (completion_repost),
    .output_read_enable        (output_read_enable),
    .output_read_slot          (output_read_slot),
    .output_read_address       (output_read_address),
    .output_read_data          (reference_output_read_data),
    .output_read_parity_error  (reference_output_read_parity_error),
    .output_slot_occupied      (reference_output_slot_occupied),
    .output_slot_page_id       (reference_output_slot_page_id),
    .count_page_out            (reference_count_page_out),
    .count_raw_fallback        (reference_count_raw_fallback),
    .count_parity_error        (reference_count_parity_error),
    .count_bytes_out           (reference_count_bytes_out)
  );

  // Grant the reference from its own request and the engine's ready bits,
  // as the engine does, since the reference takes a grant and not the bits.
  assign reference_literal_read_grant = reference_literal_read_request &&
                                        literal_read_ready[reference_literal_read_slot];

  // Gather each side's outputs into one word
  localparam int WIDTH = 251;

  logic [WIDTH-1:0] outputs;
  logic [WIDTH-1:0] reference_outputs;

  assign outputs = {abort, abort_slot, command_taken, literal_read_request, literal_read_slot,
                    literal_read_address, slot_release, completion_post, completion_page_id,
                    completion_status, completion_length, completion_crc, completion_slot,
                    output_read_data, output_read_parity_error, output_slot_occupied,
                    output_slot_page_id, count_page_out, count_raw_fallback, count_parity_error,
                    count_bytes_out};
  assign reference_outputs = {reference_abort, reference_abort_slot, reference_command_taken,
                              reference_literal_read_request, reference_literal_read_slot,
                              reference_literal_read_address, reference_slot_release,
                              reference_completion_post, reference_completion_page_id,
                              reference_completion_status, reference_completion_length,
                              reference_completion_crc, reference_completion_slot,
                              reference_output_read_data, reference_output_read_parity_error,
                              reference_output_slot_occupied, reference_output_slot_page_id,
                              reference_count_page_out, reference_count_raw_fallback,
                              reference_count_parity_error, reference_count_bytes_out};

  // Compare every port at every edge of both clocks
  longint core_compared;
  longint tx_compared;
  longint core_mismatches;
  longint tx_mismatches;
  longint commands;
  longint reads;
  longint completions;

  initial begin
    core_compared = 0;
    tx_compared   = 0;
    core_mismatches = 0;
    tx_mismatches   = 0;
    commands      = 0;
    reads         = 0;
    completions   = 0;
  end

  function automatic void report(input string clock, input longint cycle);
    if (core_mismatches + tx_mismatches < 10)
      $display("    ERROR lockstep: %s cycle %0d: ports differ from the reference: abort %b/%b %b/%b taken %b/%b read %b/%b %b/%b %h/%h release %b/%b completion %b/%b %h/%h %h/%h %h/%h %h/%h %b/%b data %h/%h parity %b/%b occupied %b/%b ids %h/%h counts %b%b%b/%b%b%b %h/%h",
               clock, cycle, abort, reference_abort, abort_slot, reference_abort_slot, command_taken,
               reference_command_taken,
               literal_read_request, reference_literal_read_request, literal_read_slot,
               reference_literal_read_slot, literal_read_address, reference_literal_read_address,
               slot_release, reference_slot_release, completion_post, reference_completion_post,
               completion_page_id, reference_completion_page_id, completion_status,
               reference_completion_status, completion_length, reference_completion_length,
               completion_crc, reference_completion_crc, completion_slot, reference_completion_slot,
               output_read_data, reference_output_read_data, output_read_parity_error,
               reference_output_read_parity_error, output_slot_occupied,
               reference_output_slot_occupied, output_slot_page_id, reference_output_slot_page_id,
               count_page_out, count_raw_fallback, count_parity_error, reference_count_page_out,
               reference_count_raw_fallback, reference_count_parity_error, count_bytes_out,
               reference_count_bytes_out);
  endfunction

  always_ff @(posedge core_clk) begin
    core_compared <= core_compared + 1;
    commands      <= commands + longint'(command_taken);
    completions   <= completions + longint'(completion_post);
    if (outputs !== reference_outputs) begin
      core_mismatches <= core_mismatches + 1;
      report("core", core_compared);
    end
    if (core_compared % 64'd1000000 == 0 && core_compared != 0)
      $display("lockstep: %0d core cycles compared, %0d with a difference", core_compared, core_mismatches);
  end

  always_ff @(posedge tx_clk) begin
    tx_compared <= tx_compared + 1;
    reads       <= reads + longint'(output_read_enable && !tx_reset);
    if (outputs !== reference_outputs) begin
      tx_mismatches <= tx_mismatches + 1;
      report("tx", tx_compared);
    end
  end

  // Report at the end, failing on any difference or on no traffic
  final begin
    $display("lockstep: %0d core and %0d tx cycles compared, %0d commands, %0d completions, %0d reads, %0d core and %0d tx edges with a difference",
             core_compared, tx_compared, commands, completions, reads, core_mismatches, tx_mismatches);
    if (core_mismatches != 0 || tx_mismatches != 0 || core_compared == 0 || tx_compared == 0 || commands == 0 ||
        completions == 0 || reads == 0)
      $display("FAIL: lockstep against the reference output unit");
    else
      $display("PASS: lockstep against the reference output unit");
  end

endmodule

bind output_unit output_unit_lockstep lockstep (.*);
