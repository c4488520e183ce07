// Transmit path testbench top
module tb_link_tx (
  input  logic          core_clk,
  input  logic          core_reset,
  input  logic          core_crossing_reset,
  input  logic          tx_clk,
  input  logic          tx_crossing_reset,
  input  logic          tx_core_reset,

  input  logic [7:0]    completion_post,
  output logic [7:0]    completion_taken,
  input  logic [255:0]  completion_page_id,
  input  logic [63:0]   completion_status,
  input  logic [103:0]  completion_length,
  input  logic [255:0]  completion_crc,
  input  logic [7:0]    completion_slot,
  output logic [15:0]   output_slot_free,

  input  logic [15:0]   input_occupied,
  input  logic [511:0]  input_page_id,
  input  logic [15:0]   output_occupied,
  input  logic [511:0]  output_page_id,

  input  logic          rx_trained,
  input  logic          host_trained,
  input  logic          host_xon,
  input  logic [11:0]   credit_count,
  input  logic [11:0]   header_count,

  output logic [7:0]    output_read_enable,
  output logic          output_read_slot,
  output logic [8:0]    output_read_address,
  input  logic [511:0]  output_read_data,
  input  logic [7:0]    output_read_parity_error,

  output logic [39:0]   tx_word,
  output logic          link_up,
  output logic          frame_sent,
  output logic [12:0]   frame_sent_length,
  output logic          frame_sent_raw,
  output logic          frame_sent_error
);

  logic        entry_valid;
  logic [2:0]  entry_engine;
  logic        entry_slot;
  logic [31:0] entry_page_id;
  logic [7:0]  entry_status;
  logic [12:0] entry_length;
  logic [31:0] entry_crc;
  logic        entry_done;
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [31:0] snapshot_occupied;
  logic [11:0] snapshot_header_count;
  logic [4:0]  snapshot_index;
  logic [31:0] snapshot_page_id;
  logic        snapshot_capture_early;
  // the capture pulse matters only to the slot handshakes, which this bench leaves out
  /* verilator lint_off UNUSEDSIGNAL */
  logic        snapshot_capture;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  snapshot_slot_select;
  logic [7:0]  snapshot_engine_select;
  logic [7:0][31:0] snapshot_slice_page_id;

  completion_queue queue (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .core_crossing_reset (core_crossing_reset),
    .completion_post     (completion_post),
    .completion_taken    (completion_taken),
    .completion_page_id  (completion_page_id),
    .completion_status   (completion_status),
    .completion_length   (completion_length),
    .completion_crc      (completion_crc),
    .completion_slot     (completion_slot),
    .output_slot_free    (output_slot_free),
    .tx_clk              (tx_clk),
    .tx_crossing_reset   (tx_crossing_reset),
    .tx_core_reset       (tx_core_reset),
    .tx_entry_valid      (entry_valid),
    .tx_entry_engine     (entry_engine),
    .tx_entry_slot       (entry_slot),
    .tx_entry_page_id    (entry_page_id),
    .tx_entry_status     (entry_status),
    .tx_entry_length     (entry_length),
    .tx_entry_crc        (entry_crc),
    .tx_entry_done       (entry_done)
  );

  resync_snapshot snapshot (
    .core_clk         (core_clk),
    .core_reset       (core_crossing_reset),
    .input_occupied   (input_occupied),
    .output_occupied  (output_occupied),
    .header_count     (header_count),
    .events_busy      ('0),
    .capture_early    (snapshot_capture_early),
    .capture          (snapshot_capture),
    .tx_clk           (tx_clk),
    .tx_reset         (tx_crossing_reset),
    .tx_request       (snapshot_request),
    .tx_acknowledge   (snapshot_acknowledge),
    .tx_occupied      (snapshot_occupied),
    .tx_header_count  (snapshot_header_count),
    .tx_index         (snapshot_index),
    .tx_slot_select   (snapshot_slot_select),
    .tx_engine_select (snapshot_engine_select),
    .tx_slice_page_id (snapshot_slice_page_id),
    .tx_page_id       (snapshot_page_id)
  );

  // Slices as the top level places them, one per engine
  for (genvar engine = 0; engine < 8; engine++) begin : slices
    snapshot_slice snapshot_ids (
      .core_clk         (core_clk),
      .core_reset       (core_crossing_reset),
      .capture_early    (snapshot_capture_early),
      .input_page_id    (input_page_id[64*engine +: 64]),
      .output_page_id   (output_page_id[64*engine +: 64]),
      .tx_clk           (tx_clk),
      .tx_slot_select   (snapshot_slot_select),
      .tx_engine_select (snapshot_engine_select[engine]),
      .tx_page_id       (snapshot_slice_page_id[engine])
    );
  end

  link_tx transmitter (
    .tx_clk                   (tx_clk),
    .tx_reset                 (tx_crossing_reset),
    .rx_trained               (rx_trained),
    .host_trained             (host_trained),
    .host_xon                 (host_xon),
    .credit_count             (credit_count),
    .header_count             (snapshot_header_count),
    .queue_valid              (entry_valid),
    .queue_engine             (entry_engine),
    .queue_slot               (entry_slot),
    .queue_page_id            (entry_page_id),
    .queue_status             (entry_status),
    .queue_length             (entry_length),
    .queue_crc                (entry_crc),
    .queue_done               (entry_done),
    .snapshot_request         (snapshot_request),
    .snapshot_acknowledge     (snapshot_acknowledge),
    .snapshot_occupied        (snapshot_occupied),
    .snapshot_index           (snapshot_index),
    .snapshot_page_id         (snapshot_page_id),
    .output_read_enable       (output_read_enable),
    .output_read_slot         (output_read_slot),
    .output_read_address      (output_read_address),
    .output_read_data         (output_read_data),
    .output_read_parity_error (output_read_parity_error),
    .tx_word                  (tx_word),
    .link_up                  (link_up),
    .frame_sent               (frame_sent),
    .frame_sent_length        (frame_sent_length),
    .frame_sent_raw           (frame_sent_raw),
    .frame_sent_error         (frame_sent_error)
  );

endmodule
