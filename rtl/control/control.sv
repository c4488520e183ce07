// Registers, counters and resets
module control (
  input  logic                            osc_clk,
  input  logic                            rst_n,
  input  logic                            spi_sck,
  input  logic                            spi_cs_n,
  input  logic                            spi_mosi,
  output logic                            spi_miso,
  output logic                            spi_miso_enable,
  output logic                            irq_n,

  input  logic                            core_clk,
  input  logic                            tx_clk,
  input  logic                            rx_clk,
  input  logic                            core_pll_lock,
  input  logic                            tx_pll_lock,

  output logic                            osc_reset,
  output logic                            core_reset,
  output logic                            core_crossing_reset,
  output logic                            tx_reset,
  output logic                            tx_core_reset,
  output logic                            tx_eclk_stop,
  output logic                            tx_divider_reset,

  output logic                            link_enable,
  output logic                            soft_rx_reset,
  input  logic                            rx_clock_present,
  input  logic                            clock_loss,
  input  logic                            rx_reset,

  input  logic                            rx_trained,
  input  logic                            host_trained,
  input  logic                            rx_page_accepted,
  input  logic                            rx_link_crc_error,
  input  logic                            rx_framing_loss,
  input  logic                            rx_control_crc_error,
  input  logic [lzo_pkg::LANES-1:0][6:0]  rx_lane_delay,

  input  logic                            clear_done,
  input  logic                            core_conflict,
  output logic [lzo_pkg::LENGTH_BITS-1:0] core_threshold,

  input  logic                            link_up,
  input  logic                            frame_sent,
  input  logic [lzo_pkg::LENGTH_BITS-1:0] frame_sent_length,
  input  logic                            frame_sent_raw,
  input  logic                            frame_sent_error
);

  localparam logic [31:0] IDENTIFICATION = 32'h4C5A4F31;
  localparam logic [lzo_pkg::LENGTH_BITS-1:0] THRESHOLD_LIMIT = lzo_pkg::LENGTH_BITS'(lzo_pkg::PAGE_BYTES);

  // register addresses
  localparam logic [6:0] ADDRESS_ID             = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL        = 7'h01;
  localparam logic [6:0] ADDRESS_THRESHOLD      = 7'h02;
  localparam logic [6:0] ADDRESS_STATUS         = 7'h03;
  localparam logic [6:0] ADDRESS_IRQ_STATUS     = 7'h04;
  localparam logic [6:0] ADDRESS_IRQ_MASK       = 7'h05;
  localparam logic [6:0] ADDRESS_PAGES_IN       = 7'h08;
  localparam logic [6:0] ADDRESS_PAGES_OUT      = 7'h09;
  localparam logic [6:0] ADDRESS_RAW            = 7'h0A;
  localparam logic [6:0] ADDRESS_PARITY         = 7'h0B;
  localparam logic [6:0] ADDRESS_LINK_CRC       = 7'h0C;
  localparam logic [6:0] ADDRESS_FRAMING        = 7'h0D;
  localparam logic [6:0] ADDRESS_CLOCK_LOSS     = 7'h0E;
  localparam logic [6:0] ADDRESS_CONFLICTS      = 7'h0F;
  localparam logic [6:0] ADDRESS_BYTES_IN       = 7'h10;
  localparam logic [6:0] ADDRESS_BYTES_OUT      = 7'h11;
  localparam logic [6:0] ADDRESS_CONTROL_CRC    = 7'h12;
  localparam logic [6:0] ADDRESS_DELAY_FIRST    = 7'h20;

  // interrupt bits
  localparam int IRQ_LINK_DOWN  = 0;
  localparam int IRQ_LINK_UP    = 1;
  localparam int IRQ_PARITY     = 2;
  localparam int IRQ_FRAMING    = 3;
  localparam int IRQ_CLOCK_LOSS = 4;

  logic [3:0]             control_bits;
  logic [lzo_pkg::LENGTH_BITS-1:0] threshold;
  logic [4:0]             irq_status;
  logic [4:0]             irq_mask;

  assign link_enable   = control_bits[0];
  assign soft_rx_reset = control_bits[1];

  // Resets
  logic core_count_reset;
  logic tx_count_reset;
  logic rx_count_reset;
  logic core_pll_locked;
  logic tx_pll_locked;

  reset_supervisor supervisor (
    .osc_clk             (osc_clk),
    .rst_n               (rst_n),
    .core_pll_lock       (core_pll_lock),
    .tx_pll_lock         (tx_pll_lock),
    .soft_core_reset     (control_bits[2]),
    .soft_tx_reset       (control_bits[3]),
    .core_clk            (core_clk),
    .tx_clk              (tx_clk),
    .rx_clk              (rx_clk),
    .osc_reset           (osc_reset),
    .core_reset          (core_reset),
    .core_crossing_reset (core_crossing_reset),
    .tx_reset            (tx_reset),
    .tx_core_reset       (tx_core_reset),
    .core_count_reset    (core_count_reset),
    .tx_count_reset      (tx_count_reset),
    .rx_count_reset      (rx_count_reset),
    .tx_eclk_stop        (tx_eclk_stop),
    .tx_divider_reset    (tx_divider_reset),
    .core_pll_locked     (core_pll_locked),
    .tx_pll_locked       (tx_pll_locked)
  );

  // Status levels
  logic rx_trained_synced;
  logic host_trained_synced;
  logic link_up_synced;
  logic clear_done_synced;
  logic rx_reset_synced;
  logic core_reset_synced;
  logic tx_reset_synced;

  sync_bit #(.WIDTH(7)) sync_status (
    .clk   (osc_clk),
    .reset (osc_reset),
    .in    ({rx_trained, host_trained, link_up, clear_done, rx_reset, core_reset, tx_reset}),
    .out   ({rx_trained_synced, host_trained_synced, link_up_synced, clear_done_synced,
             rx_reset_synced, core_reset_synced, tx_reset_synced})
  );

  // Bring events into osc_clk
  // A 125 MHz source sends at most six events in one osc_clk period, and a
  // sample can lag by one more, so four bits are enough.
  localparam int STEP_BITS = 4;

  logic [STEP_BITS-1:0] page_in_steps;
  logic [STEP_BITS-1:0] link_crc_steps;
  logic [STEP_BITS-1:0] framing_steps;
  logic [STEP_BITS-1:0] control_crc_steps;
  logic [STEP_BITS-1:0] page_out_steps;
  logic [STEP_BITS-1:0] raw_steps;
  logic [STEP_BITS-1:0] parity_steps;

  // Register the receive events under the counters' reset first. The receive
  // reset clears their source flops at any phase of rx_clk, and a counter
  // that took such a clear straight into its enable could load a torn count.
  logic page_in_event;
  logic link_crc_event;
  logic framing_event;
  logic control_crc_event;

  always_ff @(posedge rx_clk or posedge rx_count_reset) begin
    if (rx_count_reset) begin
      page_in_event     <= 1'b0;
      link_crc_event    <= 1'b0;
      framing_event     <= 1'b0;
      control_crc_event <= 1'b0;
    end else begin
      page_in_event     <= rx_page_accepted;
      link_crc_event    <= rx_link_crc_error;
      framing_event     <= rx_framing_loss;
      control_crc_event <= rx_control_crc_error;
    end
  end

  event_step_sync #(.WIDTH(STEP_BITS)) page_in_sync (
    .source_clk (rx_clk), .source_reset (rx_count_reset), .source_event (page_in_event),
    .target_clk (osc_clk), .target_reset (osc_reset), .target_steps (page_in_steps)
  );

  event_step_sync #(.WIDTH(STEP_BITS)) link_crc_sync (
    .source_clk (rx_clk), .source_reset (rx_count_reset), .source_event (link_crc_event),
    .target_clk (osc_clk), .target_reset (osc_reset), .target_steps (link_crc_steps)
  );

  event_step_sync #(.WIDTH(STEP_BITS)) framing_sync (
    .source_clk (rx_clk), .source_reset (rx_count_reset), .source_event (framing_event),
    .target_clk (osc_clk), .target_reset (osc_reset), .target_steps (framing_steps)
  );

  event_step_sync #(.WIDTH(STEP_BITS)) control_crc_sync (
    .source_clk (rx_clk), .source_reset (rx_count_reset), .source_event (control_crc_event),
    .target_clk (osc_clk), .target_reset (osc_reset), .target_steps (control_crc_steps)
  );

  // Register each sent frame beside the counters first. The transmitter sits
  // across the device from the register block, and its wires would otherwise
  // feed the counters' enables and the byte sum's carry chain.
  logic                            sent_pulse;
  logic                            sent_raw;
  logic                            sent_error;
  logic [lzo_pkg::LENGTH_BITS-1:0] sent_length;

  always_ff @(posedge tx_clk or posedge tx_count_reset) begin
    if (tx_count_reset) begin
      sent_pulse  <= 1'b0;
      sent_raw    <= 1'b0;
      sent_error  <= 1'b0;
      sent_length <= '0;
    end else begin
      sent_pulse  <= frame_sent;
      sent_raw    <= frame_sent_raw;
      sent_error  <= frame_sent_error;
      sent_length <= frame_sent_length;
    end
  end

  event_step_sync #(.WIDTH(STEP_BITS)) page_out_sync (
    .source_clk (tx_clk), .source_reset (tx_count_reset), .source_event (sent_pulse),
    .target_clk (osc_clk), .target_reset (osc_reset), .target_steps (page_out_steps)
  );

  event_step_sync #(.WIDTH(STEP_BITS)) raw_sync (
    .source_clk (tx_clk), .source_reset (tx_count_reset), .source_event (sent_pulse && sent_raw),
    .target_clk (osc_clk), .target_reset (osc_reset), .target_steps (raw_steps)
  );

  event_step_sync #(.WIDTH(STEP_BITS)) parity_sync (
    .source_clk (tx_clk), .source_reset (tx_count_reset), .source_event (sent_pulse && sent_error),
    .target_clk (osc_clk), .target_reset (osc_reset), .target_steps (parity_steps)
  );

  // Count conflict cycles in core_clk
  // A soft core reset clears the queues' conflict flops at any phase, so the
  // count takes them through a flop of its own reset.
  logic [31:0] conflict_count;
  logic        conflict_event;

  always_ff @(posedge core_clk or posedge core_count_reset) begin
    if (core_count_reset) conflict_event <= 1'b0;
    else                  conflict_event <= core_conflict;
  end

  gray_count_sync #(.WIDTH(32)) conflict_sync (
    .source_clk       (core_clk),
    .source_reset     (core_count_reset),
    .source_increment (conflict_event),
    .source_count     (),
    .target_clk       (osc_clk),
    .target_reset     (osc_reset),
    .target_count     (conflict_count)
  );

  // Sum payload bytes in tx_clk
  logic [31:0] bytes_out_tx;
  logic [31:0] bytes_out;

  always_ff @(posedge tx_clk or posedge tx_count_reset) begin
    if (tx_count_reset)  bytes_out_tx <= '0;
    else if (sent_pulse) bytes_out_tx <= bytes_out_tx + 32'(sent_length);
  end

  word_sync #(.WIDTH(32)) bytes_out_sync (
    .source_clk   (tx_clk),
    .source_reset (tx_count_reset),
    .source_word  (bytes_out_tx),
    .target_clk   (osc_clk),
    .target_reset (osc_reset),
    .target_word  (bytes_out)
  );

  // Delay taps as one word
  logic [lzo_pkg::LANES-1:0][6:0] lane_delay;

  word_sync #(.WIDTH(lzo_pkg::LANES * 7)) delay_sync (
    .source_clk   (rx_clk),
    .source_reset (rx_count_reset),
    .source_word  (rx_lane_delay),
    .target_clk   (osc_clk),
    .target_reset (osc_reset),
    .target_word  (lane_delay)
  );

  // Event counters
  logic [31:0] pages_in;
  logic [31:0] pages_out;
  logic [31:0] raw_pages;
  logic [31:0] parity_errors;
  logic [31:0] link_crc_errors;
  logic [31:0] framing_losses;
  logic [31:0] clock_losses;
  logic [31:0] bytes_in;
  logic [31:0] control_crc_errors;

  always_ff @(posedge osc_clk or posedge osc_reset) begin
    if (osc_reset) begin
      pages_in           <= '0;
      pages_out          <= '0;
      raw_pages          <= '0;
      parity_errors      <= '0;
      link_crc_errors    <= '0;
      framing_losses     <= '0;
      clock_losses       <= '0;
      control_crc_errors <= '0;
    end else begin
      pages_in           <= pages_in + 32'(page_in_steps);
      pages_out          <= pages_out + 32'(page_out_steps);
      raw_pages          <= raw_pages + 32'(raw_steps);
      parity_errors      <= parity_errors + 32'(parity_steps);
      link_crc_errors    <= link_crc_errors + 32'(link_crc_steps);
      framing_losses     <= framing_losses + 32'(framing_steps);
      clock_losses       <= clock_losses + 32'(clock_loss);
      control_crc_errors <= control_crc_errors + 32'(control_crc_steps);
    end
  end

  // Every accepted page adds a whole page, so the byte count is the page
  // count shifted and needs no adder of its own
  assign bytes_in = pages_in * 32'(lzo_pkg::PAGE_BYTES);

  // SPI port
  logic [6:0]  read_address;
  logic [31:0] read_data;
  logic        write_valid;
  logic [6:0]  write_address;
  logic [31:0] write_data;

  spi_target spi (
    .clk             (osc_clk),
    .reset           (osc_reset),
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_enable (spi_miso_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  // Read multiplexer
  logic [31:0] status_word;
  logic [3:0]  delay_lane;

  assign status_word = {22'd0, tx_pll_locked, core_pll_locked, tx_reset_synced, core_reset_synced,
                        rx_reset_synced, clear_done_synced, link_up_synced, host_trained_synced,
                        rx_trained_synced, rx_clock_present};
  assign delay_lane  = read_address[3:0];

  always_comb begin
    case (read_address)
      ADDRESS_ID:          read_data = IDENTIFICATION;
      ADDRESS_CONTROL:     read_data = {28'd0, control_bits};
      ADDRESS_THRESHOLD:   read_data = 32'(threshold);
      ADDRESS_STATUS:      read_data = status_word;
      ADDRESS_IRQ_STATUS:  read_data = {27'd0, irq_status};
      ADDRESS_IRQ_MASK:    read_data = {27'd0, irq_mask};
      ADDRESS_PAGES_IN:    read_data = pages_in;
      ADDRESS_PAGES_OUT:   read_data = pages_out;
      ADDRESS_RAW:         read_data = raw_pages;
      ADDRESS_PARITY:      read_data = parity_errors;
      ADDRESS_LINK_CRC:    read_data = link_crc_errors;
      ADDRESS_FRAMING:     read_data = framing_losses;
      ADDRESS_CLOCK_LOSS:  read_data = clock_losses;
      ADDRESS_CONFLICTS:   read_data = conflict_count;
      ADDRESS_BYTES_IN:    read_data = bytes_in;
      ADDRESS_BYTES_OUT:   read_data = bytes_out;
      ADDRESS_CONTROL_CRC: read_data = control_crc_errors;
      default:
        if (read_address[6:4] == ADDRESS_DELAY_FIRST[6:4] && delay_lane < 4'(lzo_pkg::LANES))
          read_data = {25'd0, lane_delay[delay_lane]};
        else
          read_data = '0;
    endcase
  end

  // Interrupt events
  logic       link_up_previous;
  logic [4:0] irq_events;

  always_ff @(posedge osc_clk or posedge osc_reset) begin
    if (osc_reset) link_up_previous <= 1'b0;
    else           link_up_previous <= link_up_synced;
  end

  always_comb begin
    irq_events                 = '0;
    irq_events[IRQ_LINK_DOWN]  = link_up_previous && !link_up_synced;
    irq_events[IRQ_LINK_UP]    = !link_up_previous && link_up_synced;
    irq_events[IRQ_PARITY]     = parity_steps != 0;
    irq_events[IRQ_FRAMING]    = framing_steps != 0;
    irq_events[IRQ_CLOCK_LOSS] = clock_loss;
  end

  // Register writes
  always_ff @(posedge osc_clk or posedge osc_reset) begin
    if (osc_reset) begin
      control_bits <= 4'b0001;
      threshold    <= lzo_pkg::THRESHOLD_RESET;
      irq_status   <= '0;
      irq_mask     <= '1;
      irq_n        <= 1'b1;
    end else begin
      irq_status <= irq_status | irq_events;
      irq_n      <= !(|(irq_status & ~irq_mask));
      if (write_valid) begin
        case (write_address)
          ADDRESS_CONTROL:    control_bits <= write_data[3:0];
          ADDRESS_THRESHOLD:  threshold    <= (write_data > 32'(THRESHOLD_LIMIT)) ? THRESHOLD_LIMIT
                                                                               : write_data[lzo_pkg::LENGTH_BITS-1:0];
          ADDRESS_IRQ_STATUS: irq_status   <= (irq_status & ~write_data[4:0]) | irq_events;
          ADDRESS_IRQ_MASK:   irq_mask     <= write_data[4:0];
          default: ;
        endcase
      end
    end
  end

  // Threshold to core_clk
  word_sync #(.WIDTH(lzo_pkg::LENGTH_BITS), .RESET_VALUE(lzo_pkg::THRESHOLD_RESET)) threshold_sync (
    .source_clk   (osc_clk),
    .source_reset (osc_reset),
    .source_word  (threshold),
    .target_clk   (core_clk),
    .target_reset (core_reset),
    .target_word  (core_threshold)
  );

endmodule
