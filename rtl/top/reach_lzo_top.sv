// reach-lzo top level
module reach_lzo_top (
  input  logic       osc_clk,
  input  logic       rst_n,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq_n,

  input  logic       rx_lane_clk,
  input  logic [9:0] rx_lane,
  output logic       tx_lane_clk,
  output logic [9:0] tx_lane
);

  localparam int ENGINES = lzo_pkg::STREAMS;
  localparam int SLOTS   = lzo_pkg::SLOTS;
  localparam int LANES   = lzo_pkg::LANES;

  // Clocks
  logic core_clk;
  logic core_pll_lock;
  logic tx_pll_clk;
  logic tx_pll_lock;
  logic tx_clk;
  logic rx_clk;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "75" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (3),
    .CLKOP_DIV    (8),
    .CLKOP_CPHASE (4),
    .CLKOP_FPHASE (0),
    .CLKOP_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) core_pll (
    .CLKI         (osc_clk),
    .CLKFB        (core_clk),
    .CLKOP        (core_clk),
    .LOCK         (core_pll_lock),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKINTFB     (),
    .INTLOCK      (),
    .REFCLK       ()
  );

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "250" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (10),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (0),
    .CLKOP_FPHASE (0),
    .CLKOP_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) tx_pll (
    .CLKI         (osc_clk),
    .CLKFB        (tx_pll_clk),
    .CLKOP        (tx_pll_clk),
    .LOCK         (tx_pll_lock),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKINTFB     (),
    .INTLOCK      (),
    .REFCLK       ()
  );

  // Registers and resets
  logic osc_reset_local;
  logic core_reset_local;
  logic core_crossing_reset_local;
  logic tx_reset_local;
  logic rx_reset_local;
  logic osc_reset;
  logic core_reset;
  logic core_crossing_reset;
  logic tx_reset;
  logic tx_core_reset;
  logic tx_eclk_stop;
  logic tx_divider_reset;
  logic soft_rx_reset;
  logic link_enable;
  logic spi_miso_data;
  logic spi_miso_enable;
  logic [lzo_pkg::LENGTH_BITS-1:0] core_threshold;

  logic rx_reset;
  logic rx_eclk_stop;
  logic rx_divider_reset;
  logic receive_down;
  logic rx_clock_present;
  logic rx_trained;
  logic host_trained;
  logic host_xon;
  logic rx_framing_loss;
  logic rx_control_crc_error;
  logic rx_link_crc_error;
  logic rx_dispatch_error;
  logic [LANES-1:0][6:0] lane_tap;
  logic [15:0] clock_losses;
  logic        clock_loss_event;
  logic [15:0] clock_losses_seen;
  logic [ENGINES*SLOTS-1:0] slot_claimed;

  logic clear_done;
  logic [ENGINES-1:0] conflict;
  logic tx_link_up;
  logic frame_sent;
  logic [lzo_pkg::LENGTH_BITS-1:0] frame_sent_length;
  logic frame_sent_raw;
  logic frame_sent_error;
  logic [ENGINES-1:0] claim;

  control registers (
    .osc_clk              (osc_clk),
    .rst_n                (rst_n),
    .spi_sck              (spi_sck),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso_data),
    .spi_miso_enable      (spi_miso_enable),
    .irq_n                (irq_n),
    .core_clk             (core_clk),
    .tx_clk               (tx_clk),
    .rx_clk               (rx_clk),
    .core_pll_lock        (core_pll_lock),
    .tx_pll_lock          (tx_pll_lock),
    .osc_reset            (osc_reset_local),
    .core_reset           (core_reset_local),
    .core_crossing_reset  (core_crossing_reset_local),
    .tx_reset             (tx_reset_local),
    .tx_core_reset        (tx_core_reset),
    .tx_eclk_stop         (tx_eclk_stop),
    .tx_divider_reset     (tx_divider_reset),
    .link_enable          (link_enable),
    .soft_rx_reset        (soft_rx_reset),
    .rx_clock_present     (rx_clock_present),
    .clock_loss           (clock_loss_event),
    .rx_reset             (rx_reset),
    .rx_trained           (rx_trained),
    .host_trained         (host_trained),
    .rx_page_accepted     (|claim),
    .rx_link_crc_error    (rx_link_crc_error),
    .rx_framing_loss      (rx_framing_loss),
    .rx_control_crc_error (rx_control_crc_error),
    .rx_lane_delay        (lane_tap),
    .clear_done           (clear_done),
    .core_conflict        (|conflict),
    .core_threshold       (core_threshold),
    .link_up              (tx_link_up),
    .frame_sent           (frame_sent),
    .frame_sent_length    (frame_sent_length),
    .frame_sent_raw       (frame_sent_raw),
    .frame_sent_error     (frame_sent_error)
  );

  assign spi_miso = spi_miso_enable ? spi_miso_data : 1'bz;

  // Drive the large domain resets on global networks. The core reset alone
  // reaches about 15,000 flip-flops, far too many for general routing.
  DCCA osc_reset_global           (.CLKI(osc_reset_local),           .CE(1'b1), .CLKO(osc_reset));
  DCCA core_reset_global          (.CLKI(core_reset_local),          .CE(1'b1), .CLKO(core_reset));
  DCCA core_crossing_reset_global (.CLKI(core_crossing_reset_local), .CE(1'b1), .CLKO(core_crossing_reset));
  DCCA tx_reset_global            (.CLKI(tx_reset_local),            .CE(1'b1), .CLKO(tx_reset));
  DCCA rx_reset_global            (.CLKI(rx_reset_local),            .CE(1'b1), .CLKO(rx_reset));

  // turn the supervisor's loss count into one pulse a loss
  always_ff @(posedge osc_clk or posedge osc_reset) begin
    if (osc_reset) clock_losses_seen <= '0;
    else           clock_losses_seen <= clock_losses;
  end

  assign clock_loss_event = clock_losses != clock_losses_seen;

  // Receive link
  logic [4*LANES-1:0] rx_nibbles;
  logic [LANES-1:0]   delay_load_n;
  logic [LANES-1:0]   delay_move;
  logic [LANES-1:0]   delay_direction;

  link_supervisor supervisor (
    .osc_clk              (osc_clk),
    .osc_reset            (osc_reset),
    .soft_receive_reset   (soft_rx_reset || !link_enable),
    .rx_clk               (rx_clk),
    .core_clk             (core_clk),
    .slot_claimed         (slot_claimed),
    .rx_reset             (rx_reset_local),
    .eclk_stop            (rx_eclk_stop),
    .divider_reset        (rx_divider_reset),
    .receive_down         (receive_down),
    .rx_trained           (rx_trained),
    .rx_framing_loss      (rx_framing_loss),
    .rx_control_crc_error (rx_control_crc_error),
    .rx_dispatch_error    (rx_dispatch_error),
    .receive_trained      (),
    .clock_present        (rx_clock_present),
    .clock_losses         (clock_losses),
    .framing_losses       (),
    .control_crc_errors   (),
    .dispatch_errors      ()
  );

  rx_phy receive_cells (
    .rx_lane_clk     (rx_lane_clk),
    .rx_lane         (rx_lane),
    .eclk_stop       (rx_eclk_stop),
    .divider_reset   (rx_divider_reset),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_limit     (),
    .rx_clk          (rx_clk),
    .rx_nibbles      (rx_nibbles)
  );

  logic [ENGINES-1:0] claim_ready;
  logic [ENGINES-1:0] engine_idle;
  logic [ENGINES-1:0] next_slot;
  logic [ENGINES-1:0] complete_ready;
  logic [ENGINES-1:0] complete;
  logic [31:0]        claim_page_id;
  logic [7:0]         claim_opcode;
  logic               complete_slot;
  logic [31:0]        complete_crc;
  logic [7:0]         complete_status;
  logic [ENGINES-1:0] complete_owed;
  logic [ENGINES-1:0] page_write_enable;
  logic               page_write_slot;
  logic [8:0]         page_write_address;
  logic [63:0]        page_write_data;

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
    .link_up            (),
    .host_xon           (host_xon),
    .framing_loss       (rx_framing_loss),
    .control_crc_error  (rx_control_crc_error),
    .dispatch_error     (rx_dispatch_error),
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

  assign rx_link_crc_error = |complete && complete_status == lzo_pkg::STATUS_LINK_CRC;

  // Engines
  logic [ENGINES-1:0]                             request_valid;
  logic [ENGINES-1:0]                             request_zero;
  logic [ENGINES-1:0][lzo_pkg::POSITION_BITS-1:0] request_position;
  logic [ENGINES-1:0][lzo_pkg::HASH_BITS-1:0]     request_hash;
  logic [ENGINES-1:0][lzo_pkg::EPOCH_BITS-1:0]    request_epoch;
  logic [ENGINES-1:0]                             skip_valid;
  logic [ENGINES-1:0][lzo_pkg::POSITION_BITS-1:0] skip_position;
  logic [ENGINES-1:0]                             insert_keep;
  logic [ENGINES-1:0]                             insert_second;
  logic [ENGINES-1:0][lzo_pkg::POSITION_BITS-1:0] insert_position;
  logic [ENGINES-1:0]                             page_end;
  logic [ENGINES-1:0][lzo_pkg::CREDIT_BITS-1:0]   lookup_credit_count;
  logic [ENGINES-1:0][lzo_pkg::EPOCH_BITS-1:0]    lookup_credit_epoch;
  logic [ENGINES-1:0]                             result_valid;
  logic [ENGINES-1:0]                             result_zero;
  logic [ENGINES-1:0]                             result_hit;
  logic [ENGINES-1:0]                             result_second;
  logic [ENGINES-1:0][lzo_pkg::POSITION_BITS-1:0] result_position;
  logic [ENGINES-1:0][lzo_pkg::POSITION_BITS-1:0] result_candidate;
  logic [ENGINES-1:0][lzo_pkg::EPOCH_BITS-1:0]    result_epoch;
  logic [ENGINES-1:0]                             table_ready;

  logic [ENGINES-1:0]                        completion_post;
  logic [ENGINES-1:0]                        completion_taken;
  logic [ENGINES-1:0][31:0]                  completion_page_id;
  logic [ENGINES-1:0][7:0]                   completion_status;
  logic [ENGINES-1:0][lzo_pkg::LENGTH_BITS-1:0] completion_length;
  logic [ENGINES-1:0][31:0]                  completion_crc;
  logic [ENGINES-1:0]                        completion_slot;
  logic [ENGINES-1:0][SLOTS-1:0]             output_slot_free;

  logic [ENGINES-1:0]                        output_read_enable;
  logic                                      output_read_slot;
  logic [8:0]                                output_read_address;
  logic [ENGINES-1:0][63:0]                  output_read_data;
  logic [ENGINES-1:0]                        output_read_parity_error;

  logic [ENGINES-1:0]                        claim_pulse;
  logic [ENGINES-1:0][SLOTS-1:0]             release_pulse;

  logic [ENGINES-1:0][SLOTS-1:0] engine_slot_complete;
  logic [ENGINES-1:0][SLOTS-1:0][31:0] engine_slot_page_id;
  logic [ENGINES-1:0][SLOTS-1:0][31:0] engine_slot_crc;
  logic [ENGINES-1:0][SLOTS-1:0][lzo_pkg::LENGTH_BITS-1:0] engine_slot_threshold;
  logic [ENGINES-1:0][SLOTS-1:0][7:0] engine_slot_status;
  logic [ENGINES-1:0][SLOTS-1:0] engine_slot_occupied;
  logic [ENGINES-1:0][SLOTS-1:0] engine_slot_release;
  logic [ENGINES-1:0] events_busy;
  logic snapshot_capture;
  logic [ENGINES-1:0][SLOTS-1:0] engine_output_slot_occupied;
  logic [ENGINES-1:0][SLOTS-1:0][31:0] engine_output_slot_page_id;
  logic [ENGINES-1:0] engine_page_start;
  logic [ENGINES-1:0] engine_page_start_slot;
  logic [ENGINES-1:0][31:0] engine_page_start_id;
  logic [ENGINES-1:0][31:0] engine_page_start_crc;
  logic [ENGINES-1:0][12:0] engine_page_start_threshold;
  logic [ENGINES-1:0][7:0] engine_page_start_status;
  logic [ENGINES-1:0] engine_abort;
  logic [ENGINES-1:0] engine_abort_slot;
  logic [ENGINES-1:0] engine_page_error;
  logic [ENGINES-1:0] engine_command_valid;
  logic [ENGINES-1:0] engine_command_taken;
  logic [ENGINES-1:0] engine_command_last;
  logic [ENGINES-1:0][12:0] engine_command_literal_start;
  logic [ENGINES-1:0][12:0] engine_command_literal_length;
  logic [ENGINES-1:0][12:0] engine_command_match_length;
  logic [ENGINES-1:0][11:0] engine_command_match_distance;
  logic [ENGINES-1:0] engine_literal_read_request;
  logic [ENGINES-1:0] engine_literal_read_slot;
  logic [ENGINES-1:0][9:0] engine_literal_read_address;
  logic [ENGINES-1:0][1:0] engine_literal_read_ready;
  logic [ENGINES-1:0][63:0] engine_literal_read_data;
  logic [ENGINES-1:0] engine_literal_read_parity_error;

  assign slot_claimed = engine_slot_occupied & ~engine_slot_complete;

  // Snapshot slices, one beside each engine
  logic                     snapshot_capture_early;
  logic [1:0]               snapshot_slot_select;
  logic [ENGINES-1:0]       snapshot_engine_select;
  logic [ENGINES-1:0][31:0] snapshot_slice_page_id;

  for (genvar stream = 0; stream < ENGINES; stream++) begin : engines
    logic        buffer_write_enable;
    logic        buffer_write_slot;
    logic [8:0]  buffer_write_address;
    logic [63:0] buffer_write_data;

    // register the page writes beside the engine
    // The extra cycle is safe, because a page's complete request rises 3
    // rx_clk edges after its last pair is written from here and reaches the
    // engine only through two core_clk flops.
    always_ff @(posedge rx_clk or posedge rx_reset) begin
      if (rx_reset) buffer_write_enable <= 1'b0;
      else          buffer_write_enable <= page_write_enable[stream];
    end

    // Keep the block, or synthesis merges the eight engines' copies back
    // into one register that again drives every page buffer.
    (* keep *)
    always_ff @(posedge rx_clk) begin
      buffer_write_slot    <= page_write_slot;
      buffer_write_address <= page_write_address;
      buffer_write_data    <= page_write_data;
    end

    slot_sync slots (
      .rx_clk             (rx_clk),
      .rx_reset           (rx_reset),
      .rx_claim           (claim[stream]),
      .rx_claim_page_id   (claim_page_id),
      .rx_claim_opcode    (claim_opcode),
      .rx_claim_ready     (claim_ready[stream]),
      .rx_next_slot       (next_slot[stream]),
      .rx_engine_idle     (engine_idle[stream]),
      .rx_complete        (complete[stream]),
      .rx_complete_slot   (complete_slot),
      .rx_complete_crc    (complete_crc),
      .rx_complete_status (complete_status),
      .rx_complete_ready  (complete_ready[stream]),
      .rx_complete_owed   (complete_owed[stream]),
      .core_clk           (core_clk),
      .core_reset         (core_reset),
      .receive_down       (receive_down),
      .resync             (snapshot_capture),
      .threshold          (core_threshold),
      .slot_start         ('0),
      .slot_release       (engine_slot_release[stream]),
      .slot_complete      (engine_slot_complete[stream]),
      .slot_page_id       (engine_slot_page_id[stream]),
      .slot_crc           (engine_slot_crc[stream]),
      .slot_threshold     (engine_slot_threshold[stream]),
      .slot_status        (engine_slot_status[stream]),
      .slot_occupied      (engine_slot_occupied[stream]),
      .claim_pulse        (claim_pulse[stream]),
      .release_pulse      (release_pulse[stream]),
      .events_busy        (events_busy[stream])
    );

    page_engine engine (
      .core_clk                  (core_clk),
      .core_reset                (core_reset),
      .rx_clk                    (rx_clk),
      .slot_complete             (engine_slot_complete[stream]),
      .slot_page_id              (engine_slot_page_id[stream]),
      .slot_crc                  (engine_slot_crc[stream]),
      .slot_threshold            (engine_slot_threshold[stream]),
      .slot_status               (engine_slot_status[stream]),
      .page_write_enable         (buffer_write_enable),
      .page_write_slot           (buffer_write_slot),
      .page_write_address        (buffer_write_address),
      .page_write_data           (buffer_write_data),
      .request_valid             (request_valid[stream]),
      .request_zero              (request_zero[stream]),
      .request_position          (request_position[stream]),
      .request_hash              (request_hash[stream]),
      .request_epoch             (request_epoch[stream]),
      .skip_valid                (skip_valid[stream]),
      .skip_position             (skip_position[stream]),
      .insert_keep               (insert_keep[stream]),
      .insert_second             (insert_second[stream]),
      .insert_position           (insert_position[stream]),
      .page_end                  (page_end[stream]),
      .credit_count              (lookup_credit_count[stream]),
      .credit_epoch              (lookup_credit_epoch[stream]),
      .result_valid              (result_valid[stream]),
      .result_zero               (result_zero[stream]),
      .result_hit                (result_hit[stream]),
      .result_second             (result_second[stream]),
      .result_position           (result_position[stream]),
      .result_candidate          (result_candidate[stream]),
      .result_epoch              (result_epoch[stream]),
      .table_ready               (table_ready[stream]),
      .page_start                (engine_page_start[stream]),
      .page_start_slot           (engine_page_start_slot[stream]),
      .page_start_id             (engine_page_start_id[stream]),
      .page_start_crc            (engine_page_start_crc[stream]),
      .page_start_threshold      (engine_page_start_threshold[stream]),
      .page_start_status         (engine_page_start_status[stream]),
      .abort                     (engine_abort[stream]),
      .abort_slot                (engine_abort_slot[stream]),
      .page_error                (engine_page_error[stream]),
      .command_valid             (engine_command_valid[stream]),
      .command_taken             (engine_command_taken[stream]),
      .command_last              (engine_command_last[stream]),
      .command_literal_start     (engine_command_literal_start[stream]),
      .command_literal_length    (engine_command_literal_length[stream]),
      .command_match_length      (engine_command_match_length[stream]),
      .command_match_distance    (engine_command_match_distance[stream]),
      .literal_read_request      (engine_literal_read_request[stream]),
      .literal_read_slot         (engine_literal_read_slot[stream]),
      .literal_read_address      (engine_literal_read_address[stream]),
      .literal_read_ready        (engine_literal_read_ready[stream]),
      .literal_read_data         (engine_literal_read_data[stream]),
      .literal_read_parity_error (engine_literal_read_parity_error[stream])
    );

    output_unit packer (
      .core_clk                  (core_clk),
      .core_reset                (core_reset),
      .tx_clk                    (tx_clk),
      .tx_reset                  (tx_reset),
      .page_start                (engine_page_start[stream]),
      .page_start_slot           (engine_page_start_slot[stream]),
      .page_start_id             (engine_page_start_id[stream]),
      .page_start_crc            (engine_page_start_crc[stream]),
      .page_start_threshold      (engine_page_start_threshold[stream]),
      .page_start_status         (engine_page_start_status[stream]),
      .page_error                (engine_page_error[stream]),
      .abort                     (engine_abort[stream]),
      .abort_slot                (engine_abort_slot[stream]),
      .command_valid             (engine_command_valid[stream]),
      .command_taken             (engine_command_taken[stream]),
      .command_last              (engine_command_last[stream]),
      .command_literal_start     (engine_command_literal_start[stream]),
      .command_literal_length    (engine_command_literal_length[stream]),
      .command_match_length      (engine_command_match_length[stream]),
      .command_match_distance    (engine_command_match_distance[stream]),
      .literal_read_request      (engine_literal_read_request[stream]),
      .literal_read_slot         (engine_literal_read_slot[stream]),
      .literal_read_address      (engine_literal_read_address[stream]),
      .literal_read_ready        (engine_literal_read_ready[stream]),
      .literal_read_data         (engine_literal_read_data[stream]),
      .literal_read_parity_error (engine_literal_read_parity_error[stream]),
      .slot_release              (engine_slot_release[stream]),
      .completion_post           (completion_post[stream]),
      .completion_taken          (completion_taken[stream]),
      .completion_page_id        (completion_page_id[stream]),
      .completion_status         (completion_status[stream]),
      .completion_length         (completion_length[stream]),
      .completion_crc            (completion_crc[stream]),
      .completion_slot           (completion_slot[stream]),
      .output_slot_free          (output_slot_free[stream]),
      // the completion queue keeps its own records and posts them again
      .completion_repost         (1'b0),
      .output_read_enable        (output_read_enable[stream]),
      .output_read_slot          (output_read_slot),
      .output_read_address       (output_read_address),
      .output_read_data          (output_read_data[stream]),
      .output_read_parity_error  (output_read_parity_error[stream]),
      .output_slot_occupied      (engine_output_slot_occupied[stream]),
      .output_slot_page_id       (engine_output_slot_page_id[stream]),
      .count_page_out            (),
      .count_raw_fallback        (),
      .count_parity_error        (),
      .count_bytes_out           ()
    );

    snapshot_slice snapshot_ids (
      .core_clk         (core_clk),
      .core_reset       (core_crossing_reset),
      .capture_early    (snapshot_capture_early),
      .input_page_id    (engine_slot_page_id[stream]),
      .output_page_id   (engine_output_slot_page_id[stream]),
      .tx_clk           (tx_clk),
      .tx_slot_select   (snapshot_slot_select),
      .tx_engine_select (snapshot_engine_select[stream]),
      .tx_page_id       (snapshot_slice_page_id[stream])
    );
  end

  // Shared hash unit
  hash_unit table_unit (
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
    .credit_count     (lookup_credit_count),
    .credit_epoch     (lookup_credit_epoch),
    .result_valid     (result_valid),
    .result_zero      (result_zero),
    .result_hit       (result_hit),
    .result_second    (result_second),
    .result_position  (result_position),
    .result_candidate (result_candidate),
    .result_epoch     (result_epoch),
    .table_ready      (table_ready),
    .clear_done       (clear_done),
    .conflict         (conflict)
  );

  // Credit and accepted header counts
  logic        clear_seen;
  logic [11:0] credit_count;
  logic [11:0] header_count;
  logic [11:0] header_count_tx;

  // The sixteen slots free after a reset count as credits only once the
  // table is clear, so the host sends nothing into an uncleared table.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset)          clear_seen <= 1'b0;
    else if (clear_done)     clear_seen <= 1'b1;
  end

  event_count_sync #(.WIDTH(12), .EVENTS(ENGINES*SLOTS)) credit_sync (
    .source_clk    (core_clk),
    .source_reset  (core_reset),
    .source_events (release_pulse),
    .source_bulk   (clear_done && !clear_seen ? 5'(ENGINES*SLOTS) : 5'd0),
    .target_clk    (tx_clk),
    .target_reset  (tx_reset),
    .target_count  (credit_count)
  );

  // count accepted headers in core_clk; the snapshot carries the count across
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) header_count <= '0;
    else            header_count <= header_count + 12'($countones(claim_pulse));
  end

  // Completion queue and resync snapshot
  logic               queue_valid;
  logic [2:0]         queue_engine;
  logic               queue_slot;
  logic [31:0]        queue_page_id;
  logic [7:0]         queue_status;
  logic [lzo_pkg::LENGTH_BITS-1:0] queue_length;
  logic [31:0]        queue_crc;
  logic               queue_done;
  logic               snapshot_request;
  logic               snapshot_acknowledge;
  logic [31:0]        snapshot_occupied;
  logic [4:0]         snapshot_index;
  logic [31:0]        snapshot_page_id;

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
    .tx_crossing_reset   (tx_reset),
    .tx_core_reset       (tx_core_reset),
    .tx_entry_valid      (queue_valid),
    .tx_entry_engine     (queue_engine),
    .tx_entry_slot       (queue_slot),
    .tx_entry_page_id    (queue_page_id),
    .tx_entry_status     (queue_status),
    .tx_entry_length     (queue_length),
    .tx_entry_crc        (queue_crc),
    .tx_entry_done       (queue_done)
  );

  resync_snapshot snapshot (
    .core_clk        (core_clk),
    .core_reset      (core_crossing_reset),
    .input_occupied   (engine_slot_occupied),
    .output_occupied  (engine_output_slot_occupied),
    .header_count     (header_count),
    .events_busy      (events_busy),
    .capture_early    (snapshot_capture_early),
    .capture          (snapshot_capture),
    .tx_clk           (tx_clk),
    .tx_reset         (tx_core_reset),
    .tx_request       (snapshot_request),
    .tx_acknowledge   (snapshot_acknowledge),
    .tx_occupied      (snapshot_occupied),
    .tx_header_count  (header_count_tx),
    .tx_index         (snapshot_index),
    .tx_slot_select   (snapshot_slot_select),
    .tx_engine_select (snapshot_engine_select),
    .tx_slice_page_id (snapshot_slice_page_id),
    .tx_page_id       (snapshot_page_id)
  );

  // Transmit link
  logic rx_trained_tx;
  logic host_trained_tx;
  logic host_xon_tx;
  logic [lzo_pkg::LINK_WORD_BITS-1:0] tx_word;

  sync_bit #(.WIDTH(3)) receive_state_sync (
    .clk   (tx_clk),
    .reset (tx_reset),
    .in    ({rx_trained, host_trained, host_xon}),
    .out   ({rx_trained_tx, host_trained_tx, host_xon_tx})
  );

  link_tx transmitter (
    .tx_clk                   (tx_clk),
    .tx_reset                 (tx_reset),
    .rx_trained               (rx_trained_tx),
    .host_trained             (host_trained_tx),
    .host_xon                 (host_xon_tx),
    .credit_count             (credit_count),
    .header_count             (header_count_tx),
    .queue_valid              (queue_valid),
    .queue_engine             (queue_engine),
    .queue_slot               (queue_slot),
    .queue_page_id            (queue_page_id),
    .queue_status             (queue_status),
    .queue_length             (queue_length),
    .queue_crc                (queue_crc),
    .queue_done               (queue_done),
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
    .link_up                  (tx_link_up),
    .frame_sent               (frame_sent),
    .frame_sent_length        (frame_sent_length),
    .frame_sent_raw           (frame_sent_raw),
    .frame_sent_error         (frame_sent_error)
  );

  tx_phy transmit_cells (
    .tx_pll_clk    (tx_pll_clk),
    .eclk_stop     (tx_eclk_stop),
    .divider_reset (tx_divider_reset),
    .tx_clk        (tx_clk),
    .tx_word       (tx_word),
    .tx_lane       (tx_lane),
    .tx_lane_clk   (tx_lane_clk)
  );

endmodule
