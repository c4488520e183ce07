// Page engine lock-step check
module page_engine_lockstep (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             rx_clk,
  input  logic [1:0]       slot_complete,
  input  logic [1:0][31:0] slot_page_id,
  input  logic [1:0][31:0] slot_crc,
  input  logic [1:0][12:0] slot_threshold,
  input  logic [1:0][7:0]  slot_status,
  input  logic             page_write_enable,
  input  logic             page_write_slot,
  input  logic [8:0]       page_write_address,
  input  logic [63:0]      page_write_data,
  input  logic             request_valid,
  input  logic             request_zero,
  input  logic [11:0]      request_position,
  input  logic [10:0]      request_hash,
  input  logic [1:0]       request_epoch,
  input  logic             skip_valid,
  input  logic [11:0]      skip_position,
  input  logic             insert_keep,
  input  logic             insert_second,
  input  logic [11:0]      insert_position,
  input  logic             page_end,
  input  logic [lzo_pkg::CREDIT_BITS-1:0] credit_count,
  input  logic [1:0]       credit_epoch,
  input  logic             result_valid,
  input  logic             result_second,
  input  logic             result_zero,
  input  logic             result_hit,
  input  logic [11:0]      result_position,
  input  logic [11:0]      result_candidate,
  input  logic [1:0]       result_epoch,
  input  logic             table_ready,
  input  logic             page_start,
  input  logic             page_start_slot,
  input  logic [31:0]      page_start_id,
  input  logic [31:0]      page_start_crc,
  input  logic [12:0]      page_start_threshold,
  input  logic [7:0]       page_start_status,
  input  logic             abort,
  input  logic             abort_slot,
  input  logic             page_error,
  input  logic             command_valid,
  input  logic             command_taken,
  input  logic             command_last,
  input  logic [12:0]      command_literal_start,
  input  logic [12:0]      command_literal_length,
  input  logic [12:0]      command_match_length,
  input  logic [11:0]      command_match_distance,
  input  logic             literal_read_request,
  input  logic             literal_read_slot,
  input  logic [9:0]       literal_read_address,
  input  logic [1:0]       literal_read_ready,
  input  logic [63:0]      literal_read_data,
  input  logic             literal_read_parity_error
);

  // Run the reference engine on the same inputs
  logic             reference_request_valid;
  logic             reference_request_zero;
  logic [11:0]      reference_request_position;
  logic [10:0]      reference_request_hash;
  logic [1:0]       reference_request_epoch;
  logic             reference_skip_valid;
  logic [11:0]      reference_skip_position;
  logic             reference_insert_keep;
  logic             reference_insert_second;
  logic [11:0]      reference_insert_position;
  logic             reference_page_end;
  logic             reference_page_start;
  logic             reference_page_start_slot;
  logic [31:0]      reference_page_start_id;
  logic [31:0]      reference_page_start_crc;
  logic [12:0]      reference_page_start_threshold;
  logic [7:0]       reference_page_start_status;
  logic             reference_page_error;
  logic             reference_command_valid;
  logic             reference_command_last;
  logic [12:0]      reference_command_literal_start;
  logic [12:0]      reference_command_literal_length;
  logic [12:0]      reference_command_match_length;
  logic [11:0]      reference_command_match_distance;
  logic             reference_literal_read_grant;
  logic [63:0]      reference_literal_read_data;
  logic             reference_literal_read_parity_error;

  page_engine_reference reference (
    .core_clk                  (core_clk),
    .core_reset                (core_reset),
    .rx_clk                    (rx_clk),
    .slot_complete             (slot_complete),
    .slot_page_id              (slot_page_id),
    .slot_crc                  (slot_crc),
    .slot_threshold            (slot_threshold),
    .slot_status               (slot_status),
    .page_write_enable         (page_write_enable),
    .page_write_slot           (page_write_slot),
    .page_write_address        (page_write_address),
    .page_write_data           (page_write_data),
    .request_valid             (reference_request_valid),
    .request_zero              (reference_request_zero),
    .request_position          (reference_request_position),
    .request_hash              (reference_request_hash),
    .request_epoch             (reference_request_epoch),
    .skip_valid                (reference_skip_valid),
    .skip_position             (reference_skip_position),
    .insert_keep               (reference_insert_keep),
    .insert_second             (reference_insert_second),
    .insert_position           (reference_insert_position),
    .page_end                  (reference_page_end),
    .credit_count              (credit_count),
    .credit_epoch              (credit_epoch),
    .result_valid              (result_valid),
    .result_second             (result_second),
    .result_zero               (result_zero),
    .result_hit                (result_hit),
    .result_position           (result_position),
    .result_candidate          (result_candidate),
    .result_epoch              (result_epoch),
    .table_ready               (table_ready),
    .page_start                (reference_page_start),
    .page_start_slot           (reference_page_start_slot),
    .page_start_id             (reference_page_start_id),
    .page_start_crc            (reference_page_start_crc),
    .page_start_threshold      (reference_page_start_threshold),
    .page_start_status         (reference_page_start_status),
    .abort                     (abort),
    .abort_slot                (abort_slot),
    .page_error                (reference_page_error),
    .command_valid             (reference_command_valid),
    .command_taken             (command_taken),
    .command_last              (reference_command_last),
    .command_literal_start     (reference_command_literal_start),
    .command_literal_length    (reference_command_literal_length),
    .command_match_length      (reference_command_match_length),
    .command_match_distance    (reference_command_match_distance),
    .literal_read_request      (literal_read_request),
    .literal_read_slot         (literal_read_slot),
    .literal_read_address      (literal_read_address),
    .literal_read_grant        (reference_literal_read_grant),
    .literal_read_data         (reference_literal_read_data),
    .literal_read_parity_error (reference_literal_read_parity_error)
  );

  // Form the grant from the ready bits, as the output unit does, to compare
  // it with the reference's grant
  logic formed_literal_read_grant;

  assign formed_literal_read_grant = literal_read_request && literal_read_ready[literal_read_slot];

  // Gather each side's outputs into one word
  localparam int WIDTH = 176;

  logic [WIDTH-1:0] outputs;
  logic [WIDTH-1:0] reference_outputs;

  assign outputs = {request_valid, request_zero, request_position, request_hash, request_epoch,
                    skip_valid, skip_position, insert_keep, insert_second, insert_position,
                    page_end, page_start, page_error, command_valid, command_last,
                    command_literal_start, command_literal_length, command_match_length,
                    command_match_distance, formed_literal_read_grant, literal_read_data,
                    literal_read_parity_error};
  assign reference_outputs = {reference_request_valid, reference_request_zero,
                              reference_request_position, reference_request_hash,
                              reference_request_epoch, reference_skip_valid,
                              reference_skip_position, reference_insert_keep,
                              reference_insert_second, reference_insert_position, reference_page_end,
                              reference_page_start, reference_page_error, reference_command_valid,
                              reference_command_last, reference_command_literal_start,
                              reference_command_literal_length, reference_command_match_length,
                              reference_command_match_distance, reference_literal_read_grant,
                              reference_literal_read_data, reference_literal_read_parity_error};

  // Gather the page start record
  localparam int RECORD_WIDTH = 86;

  logic [RECORD_WIDTH-1:0] record;
  logic [RECORD_WIDTH-1:0] reference_record;
  logic                    record_differs;

  assign record = {page_start_slot, page_start_id, page_start_crc, page_start_threshold,
                   page_start_status};
  assign reference_record = {reference_page_start_slot, reference_page_start_id,
                             reference_page_start_crc, reference_page_start_threshold,
                             reference_page_start_status};

  // The record is defined only with page_start, and the output unit samples
  // it only then, so it is compared in those cycles alone.
  assign record_differs = (page_start || reference_page_start) && record !== reference_record;

  // Compare every port in every cycle out of reset
  longint compared;
  longint mismatches;
  longint requests;
  longint commands;
  longint starts;

  initial begin
    compared   = 0;
    mismatches = 0;
    requests   = 0;
    commands   = 0;
    starts     = 0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      compared <= compared + 1;
      requests <= requests + longint'(request_valid);
      commands <= commands + longint'(command_valid);
      starts   <= starts + longint'(page_start);
      if (outputs !== reference_outputs || record_differs) begin
        mismatches <= mismatches + 1;
        if (mismatches < 10)
          $display("    ERROR lockstep: cycle %0d: ports differ from the reference: request %b/%b %h/%h epoch %h/%h skip %b/%b %h/%h keep %b/%b %b/%b %h/%h start %b/%b %h/%h end %b/%b error %b/%b command %b/%b %h/%h %h/%h %h/%h %h/%h grant %b/%b literal %h/%h",
                   compared, request_valid, reference_request_valid, request_position,
                   reference_request_position, request_epoch, reference_request_epoch,
                   skip_valid, reference_skip_valid, skip_position, reference_skip_position,
                   insert_keep, reference_insert_keep, insert_second, reference_insert_second,
                   insert_position, reference_insert_position, page_start, reference_page_start,
                   record, reference_record,
                   page_end, reference_page_end, page_error, reference_page_error,
                   command_valid, reference_command_valid, command_literal_start,
                   reference_command_literal_start, command_literal_length,
                   reference_command_literal_length, command_match_length,
                   reference_command_match_length, command_match_distance,
                   reference_command_match_distance, formed_literal_read_grant,
                   reference_literal_read_grant, literal_read_data, reference_literal_read_data);
      end
      if (compared % 64'd1000000 == 0 && compared != 0)
        $display("lockstep: %0d cycles compared, %0d with a difference", compared, mismatches);
    end
  end

  // Report at the end, failing on any difference or on no comparison
  final begin
    $display("lockstep: %0d cycles compared, %0d requests, %0d commands, %0d page starts, %0d cycles with a difference",
             compared, requests, commands, starts, mismatches);
    if (mismatches != 0 || compared == 0 || requests == 0 || commands == 0 || starts == 0)
      $display("FAIL: lockstep against the reference engine");
    else
      $display("PASS: lockstep against the reference engine");
  end

endmodule

bind page_engine page_engine_lockstep lockstep (.*);
