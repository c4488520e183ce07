// Link receiver
module link_rx (
  input  logic                           rx_clk,
  input  logic                           rx_reset,
  input  logic [4*lzo_pkg::LANES-1:0]    rx_nibbles,
  output logic [lzo_pkg::LANES-1:0]      delay_load_n,
  output logic [lzo_pkg::LANES-1:0]      delay_move,
  output logic [lzo_pkg::LANES-1:0]      delay_direction,
  output logic [lzo_pkg::LANES-1:0][6:0] lane_tap,
  output logic                           rx_trained,
  output logic                           host_trained,
  output logic                           link_up,
  output logic                           host_xon,
  output logic                           framing_loss,
  output logic                           control_crc_error,
  output logic                           dispatch_error,
  input  logic [lzo_pkg::STREAMS-1:0]    claim_ready,
  input  logic [lzo_pkg::STREAMS-1:0]    engine_idle,
  input  logic [lzo_pkg::STREAMS-1:0]    next_slot,
  output logic [lzo_pkg::STREAMS-1:0]    claim,
  output logic [31:0]                    claim_page_id,
  output logic [7:0]                     claim_opcode,
  input  logic [lzo_pkg::STREAMS-1:0]    complete_ready,
  output logic [lzo_pkg::STREAMS-1:0]    complete,
  output logic                           complete_slot,
  output logic [31:0]                    complete_crc,
  output logic [7:0]                     complete_status,
  output logic [lzo_pkg::STREAMS-1:0]    complete_owed,
  output logic [lzo_pkg::STREAMS-1:0]    page_write_enable,
  output logic                           page_write_slot,
  output logic [8:0]                     page_write_address,
  output logic [63:0]                    page_write_data
);

  logic                      check_clear;
  logic [lzo_pkg::LANES-1:0][3:0]     check_stable;
  logic [lzo_pkg::LANES-1:0][3:0]     aligned_nibble;
  logic [lzo_pkg::LANES-1:0][3:0]     delayed_nibble;
  logic [lzo_pkg::LANES-1:0][1:0]     bit_offset;
  logic [lzo_pkg::LANES-1:0][2:0]     word_delay;

  // align each lane
  for (genvar lane = 0; lane < lzo_pkg::LANES; lane++) begin : lanes
    rx_lane lane_align (
      .rx_clk         (rx_clk),
      .rx_reset       (rx_reset),
      .raw_nibble     (rx_nibbles[4*lane +: 4]),
      .bit_offset     (bit_offset[lane]),
      .word_delay     (word_delay[lane]),
      .check_clear    (check_clear),
      .check_stable   (check_stable[lane]),
      .aligned_nibble (aligned_nibble[lane]),
      .delayed_nibble (delayed_nibble[lane])
    );
  end

  // find the eyes, slips and skews
  rx_training training (
    .rx_clk          (rx_clk),
    .rx_reset        (rx_reset),
    .restart         (framing_loss),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .lane_tap        (lane_tap),
    .check_clear     (check_clear),
    .check_stable    (check_stable),
    .aligned_nibble  (aligned_nibble),
    .bit_offset      (bit_offset),
    .word_delay      (word_delay),
    .word            (delayed_nibble),
    .trained         (rx_trained)
  );

  // frame, check and dispatch pages
  rx_framer framer (
    .rx_clk             (rx_clk),
    .rx_reset           (rx_reset),
    .trained            (rx_trained),
    .word               (delayed_nibble),
    .framing_loss       (framing_loss),
    .link_up            (link_up),
    .host_trained        (host_trained),
    .host_xon           (host_xon),
    .control_crc_error  (control_crc_error),
    .dispatch_error     (dispatch_error),
    .claim_ready        (claim_ready),
    .engine_idle        (engine_idle),
    .next_slot          (next_slot),
    .claim              (claim),
    .claim_page_id      (claim_page_id),
    .claim_opcode       (claim_opcode),
    .complete_ready     (complete_ready),
    .complete           (complete),
    .complete_slot      (complete_slot),
    .complete_crc       (complete_crc),
    .complete_status    (complete_status),
    .complete_owed      (complete_owed),
    .page_write_enable  (page_write_enable),
    .page_write_slot    (page_write_slot),
    .page_write_address (page_write_address),
    .page_write_data    (page_write_data)
  );

endmodule
