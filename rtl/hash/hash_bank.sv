// One hash bank with its arbiter and sweep
module hash_bank
#(
  parameter int BANK        = 0,
  parameter int SWEEP_SLOTS = 2,
  parameter bit HAND_BACK   = 1'b1
) (
  input  logic                                 core_clk,
  input  logic                                 core_reset,

  input  logic [lzo_pkg::STREAMS-1:0]                   lookup_request,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::HASH_BITS-1:0]    lookup_hash,
  output logic [lzo_pkg::STREAMS-1:0]                   grant,
  output logic [lzo_pkg::STREAMS-1:0]                   refused,

  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::HASH_BITS-5:0]    granted_hash,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::TAG_BITS-1:0]     granted_tag,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::TAG_BITS-1:0]     current_tag,
  input  logic [lzo_pkg::STREAMS-1:0]                   tag_ready,

  input  logic [lzo_pkg::STREAMS-1:0]                   insert_keep,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] insert_position,

  output logic [lzo_pkg::STREAMS-1:0]                   stream_hit,
  output logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] stream_position,

  input  logic                                 pass_start,
  output logic                                 pass_done
);

  localparam int ROW_BITS    = lzo_pkg::BANK_ROW_BITS;
  localparam int ENTRY_BITS  = 3 + lzo_pkg::TAG_BITS + lzo_pkg::POSITION_BITS;
  localparam int STREAM_BITS = 3;
  localparam int ROWS        = 1 << ROW_BITS;
  localparam int SLOT_BITS   = SWEEP_SLOTS > 1 ? $clog2(SWEEP_SLOTS) : 1;

  localparam logic [1:0] SLOT_IDLE   = 2'd0;
  localparam logic [1:0] SLOT_WATCH  = 2'd1;
  localparam logic [1:0] SLOT_FLIGHT = 2'd2;

  // Clear every row after reset, two rows a cycle. Each bank counts for
  // itself, because one shared counter would reach the address and write
  // logic of all sixteen banks across the device.
  logic                lookup_enable;
  logic                clearing;
  logic [ROW_BITS-2:0] clear_row;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      clearing      <= 1'b1;
      clear_row     <= '0;
      lookup_enable <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (&clear_row) begin
        clearing      <= 1'b0;
        lookup_enable <= 1'b1;
      end
    end
  end

  // Port pipelines. Stage i holds what the port did i cycles ago, and stage
  // lzo_pkg::INSERT_DELAY is the port's booking for this cycle. Stage 1 is rebuilt
  // from the registered grant, so the row multiplexer sits after the register.
  logic [lzo_pkg::INSERT_DELAY:1][1:0]                booked_valid;
  logic [lzo_pkg::INSERT_DELAY:1][1:0]                booked_sweep;
  logic [lzo_pkg::INSERT_DELAY:2][1:0][ROW_BITS-1:0]  booked_row;
  logic [1:0][ROW_BITS-1:0]                  row_1;
  logic [1:0]                                release_booking;
  logic [1:0][lzo_pkg::STREAMS-1:0]                   select_1;
  logic [1:0][lzo_pkg::TAG_BITS-1:0]                  lookup_tag_1;
  logic [lzo_pkg::INSERT_DELAY:2][1:0][lzo_pkg::TAG_BITS-1:0] booked_tag;
  logic [ROW_BITS-1:0]                       sweep_row_1;

  // RAM write side, registered a cycle after its booking
  logic [1:0]                                write_slot_q;
  logic [1:0]                                ram_write_q;
  logic [1:0][ROW_BITS-1:0]                  write_address_q;
  logic [1:0][ENTRY_BITS-1:0]                ram_data_q;
  logic [1:0][ROW_BITS-1:0]                  ram_address;
  logic [1:0][ENTRY_BITS-1:0]                ram_q;
  logic [STREAM_BITS+lzo_pkg::TAG_BITS-1:0]  sweep_entry;
  logic [1:0][lzo_pkg::STREAMS-1:0]                   port_select;
  logic [1:0]                                port_hit;

  // Sweep port reservation
  logic [1:0]                                reserved;
  logic [3:0]                                starve_count;

  // Sweep walker and slots. Each slot's timer counts its watch age, then
  // the cycles since its read.
  logic [ROW_BITS:0]                         walk_row;
  logic [SWEEP_SLOTS-1:0][1:0]               slot_state;
  logic [SWEEP_SLOTS-1:0][ROW_BITS-1:0]      slot_row;
  logic [SWEEP_SLOTS-1:0][3:0]               slot_timer;
  logic [SWEEP_SLOTS-1:0]                    slot_port;
  logic [SWEEP_SLOTS-1:0]                    slot_cancel;
  logic [SWEEP_SLOTS-1:0]                    slot_stale;
  logic [SWEEP_SLOTS-1:0]                    slot_match;

  // Take the queue heads aimed at this bank
  logic [lzo_pkg::STREAMS-1:0] request;
  logic               request_any;

  always_comb request = lookup_request;

  // Arbitrate among the queue heads. The arbiter is its own instance, so
  // the floorplan can place it beside the queues, away from the bank.
  logic [1:0][lzo_pkg::STREAMS-1:0] select;
  logic [1:0][STREAM_BITS-1:0]      booked_stream;
  logic [1:0]                       hand_back;
  logic [1:0]                       write_keep;

  always_comb begin
    for (int p = 0; p < 2; p++)
      booked_stream[p] = booked_row[lzo_pkg::INSERT_DELAY][p][ROW_BITS-1 -: STREAM_BITS];
  end

  bank_arbiter #(
    .HAND_BACK (HAND_BACK)
  ) arbiter (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .request       (request),
    .insert_keep   (insert_keep),
    .lookup_enable (lookup_enable),
    .reserved      (reserved),
    .booked_valid  (booked_valid[lzo_pkg::INSERT_DELAY]),
    .booked_sweep  (booked_sweep[lzo_pkg::INSERT_DELAY]),
    .booked_stream (booked_stream),
    .select        (select),
    .grant         (grant),
    .refused       (refused),
    .request_any   (request_any)
  );

  // Free a port booked for an insert that arrives as not kept
  always_comb begin
    for (int p = 0; p < 2; p++)
      hand_back[p] = HAND_BACK && booked_valid[lzo_pkg::INSERT_DELAY][p] &&
                     !booked_sweep[lzo_pkg::INSERT_DELAY][p] && !write_keep[p];
  end

  // Pick a slot to read. A slot reads only after it has watched its row for
  // lzo_pkg::INSERT_DELAY cycles without a grant, so no insert booked before the read
  // can land between the read and the erase. The watch sees each grant two
  // cycles late, and the grants it has not yet seen at the read are still
  // seen before the erase and cancel it. A grant in the cycle before the
  // erase is seen too late, but its insert lands after the erase.
  logic [SWEEP_SLOTS-1:0]    slot_ready;
  logic                      sweep_ready;
  logic [SLOT_BITS-1:0]      sweep_slot;
  logic [1:0]                sweep_read;

  always_comb begin
    sweep_ready = 1'b0;
    sweep_slot  = '0;
    for (int i = SWEEP_SLOTS - 1; i >= 0; i--) begin
      slot_ready[i] = lookup_enable && slot_state[i] == SLOT_WATCH &&
                      slot_timer[i] >= 4'(lzo_pkg::INSERT_DELAY) && !slot_match[i];
      if (slot_ready[i]) begin
        sweep_ready = 1'b1;
        sweep_slot  = SLOT_BITS'(i);
      end
    end
    sweep_read[0] = sweep_ready && (reserved[0] ||
                    (!request_any && !booked_valid[lzo_pkg::INSERT_DELAY][0]));
    sweep_read[1] = sweep_ready && !sweep_read[0] && (reserved[1] ||
                    (!request_any && !booked_valid[lzo_pkg::INSERT_DELAY][1]));
  end

  // Register the grant
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      booked_valid <= '0;
      booked_sweep <= '0;
      select_1     <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        booked_valid[1][p] <= (|select[p] || sweep_read[p]) && !clearing;
        booked_sweep[1][p] <= sweep_read[p];
      end
      select_1 <= select;
      for (int d = 2; d <= lzo_pkg::INSERT_DELAY; d++) begin
        booked_valid[d] <= booked_valid[d-1];
        booked_sweep[d] <= booked_sweep[d-1];
      end
      booked_valid[5] <= booked_valid[4] & ~release_booking;
    end
  end

  always_ff @(posedge core_clk) sweep_row_1 <= slot_row[sweep_slot];

  // Rebuild the granted rows and tags a cycle after the grant
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [ROW_BITS-1:0] row;
      row             = '0;
      lookup_tag_1[p] = '0;
      for (int s = 0; s < lzo_pkg::STREAMS; s++) begin
        row             = row | ({ROW_BITS{select_1[p][s]}} & {3'(s), granted_hash[s]});
        lookup_tag_1[p] = lookup_tag_1[p] | ({lzo_pkg::TAG_BITS{select_1[p][s]}} & granted_tag[s]);
      end
      row_1[p] = booked_sweep[1][p] ? sweep_row_1 : row;
    end
  end

  always_ff @(posedge core_clk) begin
    booked_row[2] <= row_1;
    for (int d = 3; d <= lzo_pkg::INSERT_DELAY; d++)
      booked_row[d] <= booked_row[d-1];
    booked_tag[2] <= lookup_tag_1;
    for (int d = 3; d <= lzo_pkg::INSERT_DELAY; d++)
      booked_tag[d] <= booked_tag[d-1];
  end

  // Watch each slot's row for the lookups granted two cycles ago
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      slot_match <= '0;
    end else begin
      for (int i = 0; i < SWEEP_SLOTS; i++) begin
        slot_match[i] <= 1'b0;
        for (int p = 0; p < 2; p++)
          if (booked_valid[1][p] && !booked_sweep[1][p] && row_1[p] == slot_row[i])
            slot_match[i] <= 1'b1;
      end
    end
  end

  // Decide the erase due this cycle. A lookup request for the row cancels it,
  // granted or not, because a read of the row would return undefined data.
  // The row is registered a cycle ahead, and its stream's request is picked
  // out before the compare, so that only one compare is needed.
  logic [ROW_BITS-STREAM_BITS-1:0] erase_row;
  logic [lzo_pkg::STREAMS-1:0]     erase_stream;
  logic                   row_requested;
  logic [SWEEP_SLOTS-1:0] slot_writing;
  logic [SWEEP_SLOTS-1:0] slot_erase;
  logic                   erase_now;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < SWEEP_SLOTS; i++)
      if (slot_state[i] == SLOT_FLIGHT && slot_timer[i] == 4'(lzo_pkg::INSERT_DELAY - 1)) begin
        erase_row    <= slot_row[i][ROW_BITS-STREAM_BITS-1:0];
        erase_stream <= lzo_pkg::STREAMS'(1) << slot_row[i][ROW_BITS-1 -: STREAM_BITS];
      end
  end

  always_comb begin
    logic [ROW_BITS-STREAM_BITS-1:0] requested_row;
    logic                            stream_requests;
    requested_row   = '0;
    stream_requests = 1'b0;
    for (int s = 0; s < lzo_pkg::STREAMS; s++) begin
      requested_row   = requested_row |
                        ({(ROW_BITS-STREAM_BITS){erase_stream[s]}} & lookup_hash[s][lzo_pkg::HASH_BITS-1:4]);
      stream_requests = stream_requests || (erase_stream[s] && request[s]);
    end
    row_requested = stream_requests && requested_row == erase_row;
    for (int i = 0; i < SWEEP_SLOTS; i++) begin
      slot_writing[i] = slot_state[i] == SLOT_FLIGHT && slot_timer[i] == 4'(lzo_pkg::INSERT_DELAY);
      slot_erase[i]   = slot_writing[i] && slot_stale[i] && !slot_cancel[i] &&
                        !slot_match[i] && !row_requested;
    end
    erase_now = |slot_erase;
  end

  // Release the booking of a sweep read that found nothing to erase
  always_comb begin
    release_booking = '0;
    for (int i = 0; i < SWEEP_SLOTS; i++)
      if (slot_state[i] == SLOT_FLIGHT && slot_timer[i] == 4'd4 && !slot_stale[i])
        release_booking[slot_port[i]] = 1'b1;
  end

  // Select the booked stream's insert position with a one-hot decode. The
  // decode is held low for clears and erases, so their data comes out zero.
  logic [1:0]                                       write_blank;
  logic [1:0][lzo_pkg::STREAMS-1:0]                 write_select;
  logic [1:0][lzo_pkg::POSITION_BITS-1:0]           write_position;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      write_blank[p]    = clearing || booked_sweep[lzo_pkg::INSERT_DELAY][p];
      write_select[p]   = (lzo_pkg::STREAMS'(1) << booked_row[lzo_pkg::INSERT_DELAY][p][ROW_BITS-1 -: STREAM_BITS]) &
                          {lzo_pkg::STREAMS{!write_blank[p]}};
      write_position[p] = '0;
      for (int s = 0; s < lzo_pkg::STREAMS; s++)
        write_position[p] = write_position[p] | ({lzo_pkg::POSITION_BITS{write_select[p][s]}} & insert_position[s]);
      write_keep[p]     = |(write_select[p] & insert_keep);
    end
  end

  // Register the writes and clears. Reads and writes both reach the RAM a
  // cycle after their grant or booking, so their order is unchanged. A
  // handed-back port reads for its new lookup instead.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      write_slot_q <= '0;
      ram_write_q  <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        write_slot_q[p] <= clearing || (booked_valid[lzo_pkg::INSERT_DELAY][p] && !hand_back[p]);
        ram_write_q[p]  <= clearing ||
                           (booked_valid[lzo_pkg::INSERT_DELAY][p] &&
                            (booked_sweep[lzo_pkg::INSERT_DELAY][p] ? erase_now : write_keep[p]));
      end
    end
  end

  // An erased entry carries the inverse of its row's stream, so it can never
  // match a lookup or look stale to the sweep. An all-zero word would read as
  // a valid entry at position 0 for stream 0 and tag 0.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [ROW_BITS-1:0] address;
      address = clearing ? {clear_row, 1'(p)} : booked_row[lzo_pkg::INSERT_DELAY][p];
      write_address_q[p] <= address;
      ram_data_q[p]      <= {address[ROW_BITS-1 -: STREAM_BITS] ^ {STREAM_BITS{write_blank[p]}},
                             booked_tag[lzo_pkg::INSERT_DELAY][p] & {lzo_pkg::TAG_BITS{!write_blank[p]}},
                             write_position[p]};
    end
  end

  // Read the rows granted last cycle on ports without a write
  always_comb begin
    for (int p = 0; p < 2; p++)
      ram_address[p] = write_slot_q[p] ? write_address_q[p] : row_1[p];
  end

  hash_bank_ram #(
    .ADDRESS_BITS (ROW_BITS),
    .DATA_BITS    (ENTRY_BITS)
  ) ram (
    .core_clk  (core_clk),
    .address_a (ram_address[0]),
    .write_a   (ram_write_q[0]),
    .data_a    (ram_data_q[0]),
    .q_a       (ram_q[0]),
    .address_b (ram_address[1]),
    .write_b   (ram_write_q[1]),
    .data_b    (ram_data_q[1]),
    .q_b       (ram_q[1])
  );

  // Compare the read entry with the lookup's stream and tag
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) port_select <= '0;
    else            port_select <= select_1;
  end

  // Hand each stream the result of the port that served it
  always_comb begin
    for (int p = 0; p < 2; p++)
      port_hit[p] = ram_q[p][ENTRY_BITS-1 -: STREAM_BITS] == booked_row[2][p][ROW_BITS-1 -: STREAM_BITS] &&
                    ram_q[p][lzo_pkg::POSITION_BITS +: lzo_pkg::TAG_BITS] == booked_tag[2][p];
    for (int s = 0; s < lzo_pkg::STREAMS; s++) begin
      stream_hit[s]      = (port_select[0][s] && port_hit[0]) || (port_select[1][s] && port_hit[1]);
      stream_position[s] = ({lzo_pkg::POSITION_BITS{port_select[0][s]}} & ram_q[0][lzo_pkg::POSITION_BITS-1:0]) |
                           ({lzo_pkg::POSITION_BITS{port_select[1][s]}} & ram_q[1][lzo_pkg::POSITION_BITS-1:0]);
    end
  end

  // Keep the stream and tag read by the sweep
  always_ff @(posedge core_clk)
    sweep_entry <= ram_q[booked_sweep[2][1]][ENTRY_BITS-1 -: STREAM_BITS+lzo_pkg::TAG_BITS];

  // Reserve a port for a sweep that has waited too long
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      starve_count <= '0;
      reserved     <= '0;
    end else begin
      if (sweep_ready && sweep_read == 2'b00)
        starve_count <= starve_count == 4'hF ? starve_count : starve_count + 1'b1;
      else
        starve_count <= '0;
      reserved[0] <= starve_count == 4'hF && !booked_valid[lzo_pkg::INSERT_DELAY-1][0];
      reserved[1] <= starve_count == 4'hF && booked_valid[lzo_pkg::INSERT_DELAY-1][0] &&
                     !booked_valid[lzo_pkg::INSERT_DELAY-1][1];
    end
  end

  // Judge whether the entry read by the sweep three cycles ago is stale. An
  // entry with the current tag counts as stale while its stream waits for
  // table_ready, because the tag can come round again during a pass.
  logic                   found_stale;

  always_comb begin
    logic                   port;
    logic [STREAM_BITS-1:0] row_stream;
    logic [STREAM_BITS-1:0] entry_stream;
    logic [lzo_pkg::TAG_BITS-1:0]    entry_tag;
    port         = booked_sweep[3][1];
    row_stream   = booked_row[3][port][ROW_BITS-1 -: STREAM_BITS];
    entry_stream = sweep_entry[lzo_pkg::TAG_BITS +: STREAM_BITS];
    entry_tag    = sweep_entry[lzo_pkg::TAG_BITS-1:0];
    found_stale  = entry_stream == row_stream &&
                   !(entry_tag == current_tag[row_stream] && tag_ready[row_stream]);
  end

  // Hand out rows and step the slots
  logic [SWEEP_SLOTS-1:0] slot_take;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < SWEEP_SLOTS; i++) begin
      slot_take[i] = !taken && lookup_enable && !pass_start && !walk_row[ROW_BITS] &&
                     slot_state[i] == SLOT_IDLE;
      taken = taken || slot_take[i];
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      walk_row    <= (ROW_BITS + 1)'(ROWS);
      slot_state  <= '0;
      slot_row    <= '0;
      slot_timer  <= '0;
      slot_port   <= '0;
      slot_cancel <= '0;
      slot_stale  <= '0;
    end else begin
      if (pass_start)
        walk_row <= '0;
      else if (|slot_take)
        walk_row <= walk_row + 1'b1;

      for (int i = 0; i < SWEEP_SLOTS; i++) begin
        case (slot_state[i])
          SLOT_IDLE: begin
            if (slot_take[i]) begin
              slot_state[i] <= SLOT_WATCH;
              slot_row[i]   <= walk_row[ROW_BITS-1:0];
              slot_timer[i] <= '0;
            end
          end

          SLOT_WATCH: begin
            if (slot_match[i])
              slot_timer[i] <= '0;
            else if (slot_timer[i] != 4'hF)
              slot_timer[i] <= slot_timer[i] + 1'b1;
            if (slot_ready[i] && |sweep_read && sweep_slot == SLOT_BITS'(i)) begin
              slot_state[i]  <= SLOT_FLIGHT;
              slot_timer[i]  <= 4'd1;
              slot_port[i]   <= sweep_read[1];
              slot_cancel[i] <= 1'b0;
              slot_stale[i]  <= 1'b0;
            end
          end

          SLOT_FLIGHT: begin
            slot_timer[i] <= slot_timer[i] + 1'b1;
            if (slot_match[i])
              slot_cancel[i] <= 1'b1;
            if (slot_timer[i] == 4'd3)
              slot_stale[i] <= found_stale;
            // revisit a stale row whose erase was cancelled
            if (slot_writing[i]) begin
              slot_state[i] <= slot_stale[i] && !slot_erase[i] ? SLOT_WATCH : SLOT_IDLE;
              slot_timer[i] <= '0;
            end
          end

          default: slot_state[i] <= SLOT_IDLE;
        endcase
      end
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) pass_done <= 1'b0;
    else            pass_done <= walk_row[ROW_BITS] && slot_state == '0;
  end

endmodule
