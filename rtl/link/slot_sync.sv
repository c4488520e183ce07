// Page slot handshake between receiver and engine
module slot_sync (
  // receive side
  input  logic        rx_clk,
  input  logic        rx_reset,
  input  logic        rx_claim,
  input  logic [31:0] rx_claim_page_id,
  input  logic [7:0]  rx_claim_opcode,
  output logic        rx_claim_ready,
  output logic        rx_next_slot,
  output logic        rx_engine_idle,
  input  logic        rx_complete,
  input  logic        rx_complete_slot,
  input  logic [31:0] rx_complete_crc,
  input  logic [7:0]  rx_complete_status,
  output logic        rx_complete_ready,
  input  logic        rx_complete_owed,

  // core side
  input  logic                                                core_clk,
  input  logic                                                core_reset,
  input  logic                                                receive_down,
  input  logic                                                resync,
  input  logic [lzo_pkg::LENGTH_BITS-1:0]                     threshold,
  input  logic [lzo_pkg::SLOTS-1:0]                           slot_start,
  input  logic [lzo_pkg::SLOTS-1:0]                           slot_release,
  output logic [lzo_pkg::SLOTS-1:0]                           slot_complete,
  output logic [lzo_pkg::SLOTS-1:0][31:0]                     slot_page_id,
  output logic [lzo_pkg::SLOTS-1:0][31:0]                     slot_crc,
  output logic [lzo_pkg::SLOTS-1:0][lzo_pkg::LENGTH_BITS-1:0] slot_threshold,
  output logic [lzo_pkg::SLOTS-1:0][7:0]                      slot_status,
  output logic [lzo_pkg::SLOTS-1:0]                           slot_occupied,
  output logic                                                claim_pulse,
  output logic [lzo_pkg::SLOTS-1:0]                           release_pulse,
  output logic                                                events_busy
);

  localparam int SLOTS = lzo_pkg::SLOTS;

  // Gray-ordered slot states, one bit changes on each step
  typedef enum logic [1:0] {
    FREE        = 2'b00,
    CLAIMED     = 2'b01,
    COMPLETE    = 2'b11,
    COMPRESSING = 2'b10
  } slot_state_t;

  slot_state_t [SLOTS-1:0]      state;
  logic                         next_claim;
  logic                         core_up;
  logic [SLOTS-1:0]             slot_free;

  logic                         claim_recorded;
  logic                         claim_request;
  logic                         claim_acknowledge;
  logic                         claim_request_seen;
  logic                         claim_acknowledge_seen;
  logic [31:0]                  claim_page_id_held;
  logic [7:0]                   claim_opcode_held;
  logic                         claim_slot_held;
  logic [SLOTS-1:0]             slot_bad_opcode;

  logic                         complete_waiting;
  logic                         complete_request;
  logic                         complete_acknowledge;
  logic                         complete_request_seen;
  logic                         complete_acknowledge_seen;
  logic                         complete_slot_held;
  logic [31:0]                  complete_crc_held;
  logic [7:0]                   complete_status_held;

  logic                         receive_down_seen;
  logic                         events_pending;
  logic                         events_pending_seen;
  logic                         discard;
  logic [2:0]                   settle_count;
  logic                         claim_event;
  logic                         complete_event;
  logic                         claim_allowed;
  logic [SLOTS-1:0]             complete_taken;
  logic [SLOTS-1:0]             rx_slot_free;
  logic                         rx_core_up;
  logic                         rx_next_claim;

  // receive side

  // see the core's levels through two flops
  sync_bit #(.WIDTH(4)) sync_levels (
    .clk   (rx_clk),
    .reset (rx_reset),
    .in    ({core_up, next_claim, slot_free}),
    .out   ({rx_core_up, rx_next_claim, rx_slot_free})
  );

  // An acknowledge synchronizer resets to 1, so after a receive reset no new
  // request starts until the core has dropped the acknowledge of a cut one.
  sync_bit #(.WIDTH(2), .RESET_VALUE(2'b11)) sync_acknowledges (
    .clk   (rx_clk),
    .reset (rx_reset),
    .in    ({claim_acknowledge, complete_acknowledge}),
    .out   ({claim_acknowledge_seen, complete_acknowledge_seen})
  );

  assign rx_next_slot      = rx_next_claim;
  assign rx_claim_ready    = rx_core_up && !claim_recorded && !claim_request &&
                             !claim_acknowledge_seen && rx_slot_free[rx_next_claim];
  assign rx_engine_idle    = &rx_slot_free;
  assign rx_complete_ready = rx_core_up && !complete_waiting && !complete_request &&
                             !complete_acknowledge_seen;

  // record the claim decision
  // The held claim flops sit beside the engine, far from the ready logic, so
  // they load from this flop alone a cycle after the claim. A receive reset
  // in that cycle drops the claim before any request is raised.
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) claim_recorded <= 1'b0;
    else          claim_recorded <= rx_claim && rx_claim_ready;
  end

  // raise and drop the requests
  // A complete event waits until the claim handshake has closed, so that the
  // core never sees it ahead of, or together with, the claim of its slot.
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      claim_request    <= 1'b0;
      complete_waiting <= 1'b0;
      complete_request <= 1'b0;
    end else begin
      if (claim_recorded)                               claim_request <= 1'b1;
      else if (claim_request && claim_acknowledge_seen) claim_request <= 1'b0;

      if (rx_complete && rx_complete_ready) begin
        complete_waiting <= 1'b1;
      end else if (complete_waiting && !claim_recorded && !claim_request &&
                   !claim_acknowledge_seen) begin
        complete_waiting <= 1'b0;
        complete_request <= 1'b1;
      end else if (complete_request && complete_acknowledge_seen) begin
        complete_request <= 1'b0;
      end
    end
  end

  // Tell the core about events it has not yet taken, a complete event that
  // the receiver still owes included. The strobes and the recorded claim
  // keep the level up across the cycles in which an event becomes a request.
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) events_pending <= 1'b0;
    else          events_pending <= rx_complete_owed || rx_claim || rx_complete ||
                                    claim_recorded || claim_request || complete_waiting ||
                                    complete_request;
  end

  // The held event data has no reset, so it stays stable under a request
  // that a receive reset cuts while the core may still be sampling it.
  always_ff @(posedge rx_clk) begin
    if (claim_recorded) begin
      claim_page_id_held <= rx_claim_page_id;
      claim_opcode_held  <= rx_claim_opcode;
      claim_slot_held    <= rx_next_claim;
    end
    if (rx_complete && rx_complete_ready) begin
      complete_slot_held   <= rx_complete_slot;
      complete_crc_held    <= rx_complete_crc;
      complete_status_held <= rx_complete_status;
    end
  end

`ifndef SYNTHESIS
  // flag claim data that moved between the claim and its load
  // The check waits for the first clock edge, because until then the
  // recorded claim can hold a random start value in simulation.
  logic [31:0] recorded_page_id;
  logic [7:0]  recorded_opcode;
  logic        recorded_slot;
  logic        clocked;

  initial clocked = 1'b0;

  always @(posedge rx_clk) begin
    clocked <= 1'b1;
    if (rx_claim && rx_claim_ready) begin
      recorded_page_id <= rx_claim_page_id;
      recorded_opcode  <= rx_claim_opcode;
      recorded_slot    <= rx_next_claim;
    end
    if (clocked && claim_recorded &&
        (rx_claim_page_id != recorded_page_id || rx_claim_opcode != recorded_opcode ||
         rx_next_claim != recorded_slot))
      $error("slot_sync: claim data changed between the claim and its load");
  end
`endif

  // core side

  sync_bit #(.WIDTH(4)) sync_requests (
    .clk   (core_clk),
    .reset (core_reset),
    .in    ({claim_request, complete_request, receive_down, events_pending}),
    .out   ({claim_request_seen, complete_request_seen, receive_down_seen, events_pending_seen})
  );

  assign claim_event    = claim_request_seen && !claim_acknowledge;
  assign complete_event = complete_request_seen && !complete_acknowledge;
  assign claim_allowed  = !discard && !resync && settle_count == '0 &&
                          state[claim_slot_held] == FREE && claim_slot_held == next_claim;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++)
      complete_taken[slot] = complete_event && !discard && complete_slot_held == 1'(slot) &&
                             state[slot] == CLAIMED;
  end

  // hold the resync snapshot while an event is crossing or owed
  assign events_busy = events_pending_seen || claim_event || complete_event || claim_pulse;

  // own the slot states and answer the requests
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      state                <= {SLOTS{FREE}};
      next_claim           <= 1'b0;
      core_up              <= 1'b0;
      claim_acknowledge    <= 1'b0;
      complete_acknowledge <= 1'b0;
      slot_page_id         <= '0;
      slot_threshold       <= '0;
      slot_bad_opcode      <= '0;
      claim_pulse          <= 1'b0;
      release_pulse        <= '0;
      discard              <= 1'b1;
      settle_count         <= '0;
    end else begin
      core_up       <= 1'b1;
      claim_pulse   <= 1'b0;
      release_pulse <= '0;

      // The receive side is not reset with the core, so events raised before
      // a core reset still arrive after it. Acknowledge and drop every event
      // until the resync snapshot has been taken.
      if (resync) discard <= 1'b0;

      // A header accepted while the snapshot is taken is not listed and its
      // claim may still be crossing, so drop claims for as long as a crossing
      // takes. The host cannot send a new header that soon after LINKUP.
      if (resync)                 settle_count <= '1;
      else if (settle_count != 0) settle_count <= settle_count - 1'b1;

      // claim the next slot in turn
      if (claim_request_seen && !claim_acknowledge) begin
        claim_acknowledge <= 1'b1;
        if (claim_allowed) begin
          next_claim  <= ~next_claim;
          claim_pulse <= 1'b1;
        end
      end else if (!claim_request_seen && claim_acknowledge) begin
        claim_acknowledge <= 1'b0;
      end

      // complete a claimed slot
      if (complete_request_seen && !complete_acknowledge) complete_acknowledge <= 1'b1;
      else if (!complete_request_seen && complete_acknowledge) complete_acknowledge <= 1'b0;

      for (int slot = 0; slot < SLOTS; slot++) begin
        if (claim_event && claim_slot_held == 1'(slot) && claim_allowed) begin
          state[slot]           <= CLAIMED;
          slot_page_id[slot]    <= claim_page_id_held;
          slot_bad_opcode[slot] <= claim_opcode_held != lzo_pkg::OPCODE_COMPRESS;
          slot_threshold[slot]  <= threshold;
        end
        if (complete_taken[slot])
          state[slot] <= COMPLETE;
      end

      // update slot states
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (receive_down_seen && state[slot] == CLAIMED)
          state[slot] <= COMPLETE;
        if (slot_start[slot] && state[slot] == COMPLETE)
          state[slot] <= COMPRESSING;
        if (slot_release[slot] && (state[slot] == COMPLETE || state[slot] == COMPRESSING)) begin
          state[slot]         <= FREE;
          release_pulse[slot] <= 1'b1;
        end
      end
    end
  end

  // Register the free levels for the receive side, because a decode of the
  // state bits can glitch while a slot steps from COMPLETE to FREE. The level
  // lags the state by a cycle, which is far shorter than the claim handshake
  // that a slot's next claim waits for.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) slot_free <= '1;
    else
      for (int slot = 0; slot < SLOTS; slot++)
        slot_free[slot] <= (state[slot] == FREE);
  end

  // The CRC registers clear synchronously, while core_up is low and for a
  // lost link, so that both share the flops' set-reset input instead of a LUT
  // in front of each bit. No slot is claimed in the first cycle after a reset,
  // so the extra clear in that cycle changes nothing.
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!core_up || (receive_down_seen && state[slot] == CLAIMED))
        slot_crc[slot] <= '0;
      else if (complete_taken[slot])
        slot_crc[slot] <= complete_crc_held;
    end
  end

  // A claim sets the status to 0x00, so it clears with the reset through
  // the flops' synchronous reset.
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!core_up || (claim_event && claim_slot_held == 1'(slot) && claim_allowed))
        slot_status[slot] <= lzo_pkg::STATUS_COMPRESSED;
      else if (receive_down_seen && state[slot] == CLAIMED)
        slot_status[slot] <= lzo_pkg::STATUS_LINK_LOST;
      else if (complete_taken[slot]) begin
        if (complete_status_held != lzo_pkg::STATUS_COMPRESSED)
          slot_status[slot] <= complete_status_held;
        else if (slot_bad_opcode[slot])
          slot_status[slot] <= lzo_pkg::STATUS_BAD_OPCODE;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_complete[slot] = (state[slot] == COMPLETE) || (state[slot] == COMPRESSING);
      slot_occupied[slot] = (state[slot] != FREE);
    end
  end

endmodule
