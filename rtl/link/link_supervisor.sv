// Receive clock monitor and link supervisor
module link_supervisor #(
  parameter int STEP_CYCLES  = 8,
  parameter int PROBE_CYCLES = 64,
  parameter int PROBE_EDGES  = 12,
  parameter int LOSS_CYCLES  = 12,
  parameter int COUNT_BITS   = 16
) (
  input  logic                  osc_clk,
  input  logic                  osc_reset,
  input  logic                  soft_receive_reset,
  input  logic                  rx_clk,
  input  logic                  core_clk,
  input  logic [15:0]           slot_claimed,
  output logic                  rx_reset,
  output logic                  eclk_stop,
  output logic                  divider_reset,
  output logic                  receive_down,
  input  logic                  rx_trained,
  input  logic                  rx_framing_loss,
  input  logic                  rx_control_crc_error,
  input  logic                  rx_dispatch_error,
  output logic                  receive_trained,
  output logic                  clock_present,
  output logic [COUNT_BITS-1:0] clock_losses,
  output logic [COUNT_BITS-1:0] framing_losses,
  output logic [COUNT_BITS-1:0] control_crc_errors,
  output logic [COUNT_BITS-1:0] dispatch_errors
);

  typedef enum logic [2:0] {
    DOWN,
    RELEASE_RESET,
    RELEASE_STOP,
    PROBE,
    STOP_AGAIN,
    RESET_AGAIN,
    WAIT_SLOTS,
    RUN
  } state_t;

  state_t      state;
  logic        clean_start;
  logic [7:0]  timer;
  logic [7:0]  edge_count;
  logic [7:0]  gap;
  logic        monitor_reset;
  logic [4:0]  activity_count;
  logic        activity_seen;
  logic        activity_previous;
  logic        activity_edge;
  logic        trained_seen;
  logic        slot_reset;
  logic        claimed_any;
  logic        claimed_seen;

  // divide rx_clk for the monitor
  reset_sync monitor_reset_sync (
    .clk       (rx_clk),
    .reset_in  (osc_reset),
    .reset_out (monitor_reset)
  );

  always_ff @(posedge rx_clk or posedge monitor_reset) begin
    if (monitor_reset) activity_count <= '0;
    else               activity_count <= activity_count + 1'b1;
  end

  sync_bit sync_activity (
    .clk   (osc_clk),
    .reset (osc_reset),
    .in    (activity_count[4]),
    .out   (activity_seen)
  );

  // time the activity gaps
  always_ff @(posedge osc_clk or posedge osc_reset) begin
    if (osc_reset) begin
      activity_previous <= 1'b0;
      gap               <= 8'hFF;
    end else begin
      activity_previous <= activity_seen;
      if (activity_edge)  gap <= '0;
      else if (gap != '1) gap <= gap + 1'b1;
    end
  end

  assign activity_edge = activity_seen ^ activity_previous;
  assign clock_present = gap < 8'(LOSS_CYCLES);

  // see whether any slot is still claimed
  reset_sync slot_reset_sync (
    .clk       (core_clk),
    .reset_in  (osc_reset),
    .reset_out (slot_reset)
  );

  always_ff @(posedge core_clk or posedge slot_reset) begin
    if (slot_reset) claimed_any <= 1'b0;
    else            claimed_any <= |slot_claimed;
  end

  sync_bit sync_claimed (
    .clk   (osc_clk),
    .reset (osc_reset),
    .in    (claimed_any),
    .out   (claimed_seen)
  );

  // sequence the edge clock start-up
  // A stopped forwarded clock also stops rx_clk, so a missing clock is found
  // by releasing the divider and probing, then the sequence is run once more
  // on the running clock before the receive reset is released.
  always_ff @(posedge osc_clk or posedge osc_reset) begin
    if (osc_reset) begin
      state        <= DOWN;
      clean_start  <= 1'b0;
      timer        <= 8'(STEP_CYCLES);
      edge_count   <= '0;
      clock_losses <= '0;
    end else begin
      if (timer != 0) timer <= timer - 1'b1;

      case (state)
        DOWN: if (timer == 0) begin
          state <= RELEASE_RESET;
          timer <= 8'(STEP_CYCLES);
        end

        RELEASE_RESET: if (timer == 0) begin
          state <= RELEASE_STOP;
          timer <= 8'(STEP_CYCLES);
        end

        RELEASE_STOP: if (timer == 0) begin
          state      <= PROBE;
          timer      <= 8'(PROBE_CYCLES);
          edge_count <= '0;
        end

        PROBE: begin
          if (activity_edge && edge_count != '1) edge_count <= edge_count + 1'b1;
          if (timer == 0) begin
            if (edge_count >= 8'(PROBE_EDGES) && clock_present) begin
              if (!clean_start)      state <= STOP_AGAIN;
              else if (claimed_seen) state <= WAIT_SLOTS;
              else                   state <= RUN;
              timer <= 8'(STEP_CYCLES);
            end else begin
              state       <= DOWN;
              clean_start <= 1'b0;
              timer       <= 8'(STEP_CYCLES);
            end
          end
        end

        STOP_AGAIN: if (timer == 0) begin
          state <= RESET_AGAIN;
          timer <= 8'(STEP_CYCLES);
        end

        RESET_AGAIN: if (timer == 0) begin
          state       <= RELEASE_RESET;
          clean_start <= 1'b1;
          timer       <= 8'(STEP_CYCLES);
        end

        // A slot claimed before the loss must first complete with status
        // 0x12, or its page would wait for a complete event that never comes.
        WAIT_SLOTS:
          if (!clock_present) begin
            state       <= DOWN;
            clean_start <= 1'b0;
            timer       <= 8'(STEP_CYCLES);
          end else if (!claimed_seen) begin
            state <= RUN;
          end

        RUN: if (!clock_present) begin
          state        <= DOWN;
          clean_start  <= 1'b0;
          timer        <= 8'(STEP_CYCLES);
          clock_losses <= clock_losses + 1'b1;
        end

        default: state <= DOWN;
      endcase

      if (soft_receive_reset) begin
        state       <= DOWN;
        clean_start <= 1'b0;
        timer       <= 8'(STEP_CYCLES);
      end
    end
  end

  // drive the I/O cells from registers
  always_ff @(posedge osc_clk or posedge osc_reset) begin
    if (osc_reset) begin
      eclk_stop     <= 1'b1;
      divider_reset <= 1'b1;
      receive_down  <= 1'b1;
    end else begin
      eclk_stop     <= (state == DOWN) || (state == RELEASE_RESET) ||
                       (state == STOP_AGAIN) || (state == RESET_AGAIN);
      divider_reset <= (state == DOWN) || (state == RESET_AGAIN);
      receive_down  <= (state != RUN) || soft_receive_reset;
    end
  end

  reset_sync receive_reset_sync (
    .clk       (rx_clk),
    .reset_in  (receive_down),
    .reset_out (rx_reset)
  );

  // report training and errors
  sync_bit sync_trained (
    .clk   (osc_clk),
    .reset (osc_reset),
    .in    (rx_trained),
    .out   (trained_seen)
  );

  assign receive_trained = trained_seen && !receive_down;

  // Register the receive events under the monitor's reset first, because the
  // receive reset clears their source flops at any phase of rx_clk.
  logic framing_event;
  logic control_crc_event;
  logic dispatch_event;

  always_ff @(posedge rx_clk or posedge monitor_reset) begin
    if (monitor_reset) begin
      framing_event     <= 1'b0;
      control_crc_event <= 1'b0;
      dispatch_event    <= 1'b0;
    end else begin
      framing_event     <= rx_framing_loss;
      control_crc_event <= rx_control_crc_error;
      dispatch_event    <= rx_dispatch_error;
    end
  end

  gray_count_sync #(.WIDTH(COUNT_BITS)) framing_loss_count (
    .source_clk       (rx_clk),
    .source_reset     (monitor_reset),
    .source_increment (framing_event),
    .source_count     (),
    .target_clk       (osc_clk),
    .target_reset     (osc_reset),
    .target_count     (framing_losses)
  );

  gray_count_sync #(.WIDTH(COUNT_BITS)) control_crc_count (
    .source_clk       (rx_clk),
    .source_reset     (monitor_reset),
    .source_increment (control_crc_event),
    .source_count     (),
    .target_clk       (osc_clk),
    .target_reset     (osc_reset),
    .target_count     (control_crc_errors)
  );

  gray_count_sync #(.WIDTH(COUNT_BITS)) dispatch_error_count (
    .source_clk       (rx_clk),
    .source_reset     (monitor_reset),
    .source_increment (dispatch_event),
    .source_count     (),
    .target_clk       (osc_clk),
    .target_reset     (osc_reset),
    .target_count     (dispatch_errors)
  );

endmodule
