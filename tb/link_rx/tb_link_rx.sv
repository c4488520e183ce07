// Receive link testbench top
module tb_link_rx (
  input  logic                 osc_clk,
  input  logic                 core_clk,
  input  logic                 rx_clk,
  input  logic                 tx_clk,
  input  logic                 osc_reset,
  input  logic                 core_reset,
  input  logic                 soft_receive_reset,
  input  logic [39:0]          rx_nibbles,
  output logic [9:0]           delay_load_n,
  output logic [9:0]           delay_move,
  output logic [9:0]           delay_direction,
  output logic [69:0]          lane_tap,
  output logic                 rx_reset,
  output logic                 eclk_stop,
  output logic                 divider_reset,
  output logic                 receive_down,
  output logic                 rx_trained,
  output logic                 host_trained,
  output logic                 link_up,
  output logic                 host_xon,
  output logic                 receive_trained,
  output logic                 clock_present,
  output logic [15:0]          clock_losses,
  output logic [15:0]          framing_losses,
  output logic [15:0]          control_crc_errors,
  output logic [15:0]          dispatch_errors,
  output logic [7:0]           page_write_enable,
  output logic                 page_write_slot,
  output logic [8:0]           page_write_address,
  output logic [63:0]          page_write_data,
  input  logic [12:0]          threshold,
  input  logic [15:0]          slot_start,
  input  logic [15:0]          slot_release,
  output logic [15:0]          slot_complete,
  output logic [511:0]         slot_page_id,
  output logic [511:0]         slot_crc,
  output logic [207:0]         slot_threshold,
  output logic [127:0]         slot_status,
  output logic [15:0]          slot_occupied,
  output logic [7:0]           claim_pulse,
  output logic [15:0]          release_pulse,
  output logic [7:0]           claim_strobe,
  output logic [11:0]          header_count,
  output logic                 snapshot_capture,
  input  logic                 snapshot_request,
  output logic                 snapshot_acknowledge,
  output logic [31:0]          snapshot_occupied,
  output logic [11:0]          snapshot_header_count
);

  logic        framing_loss;
  logic        control_crc_error;
  logic        dispatch_error;
  logic [7:0]  claim_ready;
  logic [7:0]  engine_idle;
  logic [7:0]  next_slot;
  logic [7:0]  claim;
  logic [31:0] claim_page_id;
  logic [7:0]  claim_opcode;
  logic [7:0]  complete_ready;
  logic [7:0]  complete;
  logic        complete_slot;
  logic [31:0] complete_crc;
  logic [7:0]  complete_status;
  logic [7:0]  complete_owed;
  logic [7:0]  events_busy;

  link_rx receiver (
    .rx_clk             (rx_clk),
    .rx_reset           (rx_reset),
    .rx_nibbles         (rx_nibbles),
    .delay_load_n       (delay_load_n),
    .delay_move         (delay_move),
    .delay_direction    (delay_direction),
    .lane_tap           (lane_tap),
    .rx_trained         (rx_trained),
    .host_trained       (host_trained),
    .link_up            (link_up),
    .host_xon           (host_xon),
    .framing_loss       (framing_loss),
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

  for (genvar engine = 0; engine < 8; engine++) begin : engines
    slot_sync slots (
      .rx_clk             (rx_clk),
      .rx_reset           (rx_reset),
      .rx_claim           (claim[engine]),
      .rx_claim_page_id   (claim_page_id),
      .rx_claim_opcode    (claim_opcode),
      .rx_claim_ready     (claim_ready[engine]),
      .rx_next_slot       (next_slot[engine]),
      .rx_engine_idle     (engine_idle[engine]),
      .rx_complete        (complete[engine]),
      .rx_complete_slot   (complete_slot),
      .rx_complete_crc    (complete_crc),
      .rx_complete_status (complete_status),
      .rx_complete_ready  (complete_ready[engine]),
      .rx_complete_owed   (complete_owed[engine]),
      .core_clk           (core_clk),
      .core_reset         (core_reset),
      .receive_down       (receive_down),
      .resync             (snapshot_capture),
      .threshold          (threshold),
      .slot_start         (slot_start[2*engine +: 2]),
      .slot_release       (slot_release[2*engine +: 2]),
      .slot_complete      (slot_complete[2*engine +: 2]),
      .slot_page_id       (slot_page_id[64*engine +: 64]),
      .slot_crc           (slot_crc[64*engine +: 64]),
      .slot_threshold     (slot_threshold[26*engine +: 26]),
      .slot_status        (slot_status[16*engine +: 16]),
      .slot_occupied      (slot_occupied[2*engine +: 2]),
      .claim_pulse        (claim_pulse[engine]),
      .release_pulse      (release_pulse[2*engine +: 2]),
      .events_busy        (events_busy[engine])
    );
  end

  assign claim_strobe = claim;

  // count accepted headers as the top level does
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) header_count <= '0;
    else            header_count <= header_count + 12'($countones(claim_pulse));
  end

  resync_snapshot snapshot (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .input_occupied   (slot_occupied),
    .output_occupied  (16'd0),
    .header_count     (header_count),
    .events_busy      (events_busy),
    .capture_early    (),
    .capture          (snapshot_capture),
    .tx_clk           (tx_clk),
    .tx_reset         (core_reset),
    .tx_request       (snapshot_request),
    .tx_acknowledge   (snapshot_acknowledge),
    .tx_occupied      (snapshot_occupied),
    .tx_header_count  (snapshot_header_count),
    .tx_index         (5'd0),
    .tx_slot_select   (),
    .tx_engine_select (),
    .tx_slice_page_id ('0),
    .tx_page_id       ()
  );

  link_supervisor supervisor (
    .osc_clk              (osc_clk),
    .osc_reset            (osc_reset),
    .soft_receive_reset   (soft_receive_reset),
    .rx_clk               (rx_clk),
    .core_clk             (core_clk),
    .slot_claimed         (slot_occupied & ~slot_complete),
    .rx_reset             (rx_reset),
    .eclk_stop            (eclk_stop),
    .divider_reset        (divider_reset),
    .receive_down         (receive_down),
    .rx_trained           (rx_trained),
    .rx_framing_loss      (framing_loss),
    .rx_control_crc_error (control_crc_error),
    .rx_dispatch_error    (dispatch_error),
    .receive_trained      (receive_trained),
    .clock_present        (clock_present),
    .clock_losses         (clock_losses),
    .framing_losses       (framing_losses),
    .control_crc_errors   (control_crc_errors),
    .dispatch_errors      (dispatch_errors)
  );

endmodule
