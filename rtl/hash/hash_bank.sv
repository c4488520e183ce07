// One hash bank with its arbiter and sweep
module hash_bank
#(
  parameter int BANK        = 0,
  parameter int SWEEP_SLOTS = 2,
  parameter bit HAND_BACK   = 1'b1
) (
  input  logic                                 core_clk,
  input  logic                                 core_reset,

  input  logic [lzo_pkg::STREAMS/2-1:0]                         head_request,
  input  logic [lzo_pkg::STREAMS/2-1:0]                         second_request,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::HASH_BITS-5:0]   request_row,
  output logic [lzo_pkg::STREAMS/2-1:0]                         head_grant,
  output logic [lzo_pkg::STREAMS/2-1:0]                         second_grant,

  input  logic [lzo_pkg::STREAMS/2-1:0][lzo_pkg::TAG_BITS-1:0]  pair_tag,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::TAG_BITS-1:0]    current_tag,
  input  logic [lzo_pkg::STREAMS-1:0]                           tag_ready,

  input  logic [lzo_pkg::STREAMS-1:0]                              insert_keep,
  input  logic [lzo_pkg::STREAMS-1:0]                              insert_second,
  input  logic [lzo_pkg::STREAMS/2-1:0][lzo_pkg::POSITION_BITS-1:0] head_position,
  input  logic [lzo_pkg::STREAMS/2-1:0][lzo_pkg::POSITION_BITS-1:0] second_position,

  output logic [lzo_pkg::STREAMS/2-1:0]                              head_hit,
  output logic [lzo_pkg::STREAMS/2-1:0][lzo_pkg::POSITION_BITS-1:0] head_candidate,
  output logic [lzo_pkg::STREAMS/2-1:0]                              second_hit,
  output logic [lzo_pkg::STREAMS/2-1:0][lzo_pkg::POSITION_BITS-1:0] second_candidate,

  input  logic                                 pass_start,
  output logic                                 pass_done
);

  localparam int ROW_BITS    = lzo_pkg::BANK_ROW_BITS;
  localparam int ENTRY_BITS  = 1 + lzo_pkg::TAG_BITS + lzo_pkg::POSITION_BITS;
  localparam int STREAM_BITS = 3;
  localparam int ROWS        = 1 << ROW_BITS;
  localparam int SLOT_BITS   = SWEEP_SLOTS > 1 ? $clog2(SWEEP_SLOTS) : 1;

  localparam logic [1:0] SLOT_IDLE   = 2'd0;
  localparam logic [1:0] SLOT_WATCH  = 2'd1;
  localparam logic [1:0] SLOT_FLIGHT = 2'd2;

  // Clear every row after reset, two rows a cycle. Each bank counts for
  // itself, because one shared counter would reach the address and write
  // logic of all sixteen banks across the device. The registers of this
  // kind below are kept, or synthesis merges the sixteen banks' copies
  // back into one.
  logic                lookup_enable;
  logic                enable_next;
  logic                clearing;
  logic [ROW_BITS-2:0] clear_row;
  logic                clear_low_zero;
  logic                clear_last;

  // Step the clear row as a shift register fed back from bits 8 and 4 and
  // from a zero test of the low bits, which visits all 512 rows from row 0
  // to row 256. The order of the clear does not matter, and the shift takes
  // a few LUTs where a counter took a carry chain.
  assign clear_low_zero = clear_row[ROW_BITS-3:0] == '0;
  assign clear_last     = clear_row[ROW_BITS-2] && clear_low_zero;
  assign enable_next    = lookup_enable || (clearing && clear_last);

  (* keep *)
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      clearing      <= 1'b1;
      clear_row     <= '0;
      lookup_enable <= 1'b0;
    end else if (clearing) begin
      clear_row <= {clear_row[ROW_BITS-3:0], clear_row[ROW_BITS-2] ^ clear_row[4] ^ clear_low_zero};
      if (clear_last) begin
        clearing      <= 1'b0;
        lookup_enable <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // flag a row width the clear sequence was not built for
  initial begin
    if (ROW_BITS != 10)
      $fatal(1, "hash_bank: the clear sequence covers 512 rows, not %0d", 1 << (ROW_BITS - 1));
  end
`endif

  // Follow the presentation phase
  logic phase;

  (* keep *)
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) phase <= 1'b0;
    else            phase <= !phase;
  end

  // Register the requests beside the arbiter. Requester 2j is the head and
  // 2j+1 the second of pair j. Their rows arrive registered by the bank's
  // group and are held once more here for the grant.
  localparam int PAIRS      = lzo_pkg::STREAMS / 2;
  localparam int REQUESTERS = lzo_pkg::STREAMS;
  localparam int HASH_ROW   = lzo_pkg::HASH_BITS - 4;

  logic [REQUESTERS-1:0]               request_next;
  logic [REQUESTERS-1:0]               request;
  logic                                request_any;
  logic [REQUESTERS-1:0][HASH_ROW-1:0] granted_row;

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      request_next[2*j]   = head_request[j];
      request_next[2*j+1] = second_request[j];
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) request <= '0;
    else            request <= request_next;
  end

  assign request_any = |request;

  (* keep *)
  always_ff @(posedge core_clk) granted_row <= request_row;

  // Port pipelines. Stage i holds what the port did i cycles ago, and stage
  // lzo_pkg::INSERT_DELAY is the port's booking for this cycle. Stage 1 is
  // rebuilt from the registered grant, so the row multiplexer sits after the
  // register.
  logic [1:0]                                booked_valid_1;
  logic [lzo_pkg::INSERT_DELAY:2][1:0]                booked_valid;
  logic [lzo_pkg::INSERT_DELAY:1][1:0]                booked_sweep;
  logic [1:0]                                booked_second_1;
  logic [lzo_pkg::INSERT_DELAY:2][1:0]                booked_second;
  logic [lzo_pkg::INSERT_DELAY:2][1:0][ROW_BITS-1:0]  booked_row;
  logic [1:0][ROW_BITS-1:0]                  row_1;
  logic [1:0]                                release_booking;
  logic [1:0][REQUESTERS-1:0]                select_1;
  logic [1:0][lzo_pkg::TAG_BITS-1:0]         lookup_tag_1;
  logic [lzo_pkg::INSERT_DELAY:2][1:0][lzo_pkg::TAG_BITS-1:0] booked_tag;
  logic [ROW_BITS-1:0]                       sweep_row_1;

  // RAM write side, registered a cycle after its booking
  logic [1:0]                                write_slot_q;
  logic [1:0]                                ram_write_q;
  logic [1:0][ROW_BITS-1:0]                  write_address_q;
  logic [1:0][ENTRY_BITS-1:0]                ram_data_q;
  logic [1:0][ROW_BITS-1:0]                  ram_address;
  logic [1:0][ENTRY_BITS-1:0]                ram_q;
  logic [lzo_pkg::TAG_BITS:0]                sweep_entry;
  logic [1:0][REQUESTERS-1:0]                port_select;
  logic [1:0]                                port_hit;

  // Sweep port reservation
  logic [1:0]                                reserved;
  logic [1:0]                                reserved_next;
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

  // Land the insert decisions beside the bank. A head's decision arrives a
  // cycle before its booking and is held, a second's arrives in the cycle
  // of its booking. Each booking takes the keep of its own kind only.
  logic [lzo_pkg::STREAMS-1:0] keep_arrived;
  logic [lzo_pkg::STREAMS-1:0] second_arrived;
  logic [1:0]                  head_kept;
  logic [1:0]                  head_kept_next;
  logic [1:0][lzo_pkg::STREAMS-1:0] second_booked;
  logic [1:0][lzo_pkg::STREAMS-1:0] second_booked_next;
  logic [1:0][REQUESTERS-1:0]  write_source;
  logic [1:0]                  booked_keep;

  (* keep *)
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      keep_arrived   <= '0;
      second_arrived <= '0;
    end else begin
      keep_arrived   <= insert_keep;
      second_arrived <= insert_second;
    end
  end

  // Decode the bookings due next cycle. A lookup's row carries the phase of
  // its presentation, and one cycle before the booking the phase register
  // holds that value again (its inverse for an odd INSERT_DELAY). The keep
  // of a head booking is therefore picked per pair by the phase register and
  // then by the row's pair bits.
  localparam bit BOOKING_PHASE_FLIP = 1'((lzo_pkg::INSERT_DELAY - 2) % 2);

  logic [1:0][REQUESTERS-1:0] write_source_next;
  logic [PAIRS-1:0]           pair_head_keep;
  logic                       booking_phase;

  always_comb begin
    booking_phase = phase ^ BOOKING_PHASE_FLIP;
    for (int j = 0; j < PAIRS; j++)
      pair_head_keep[j] = booking_phase ? keep_arrived[2*j+1] && !second_arrived[2*j+1] :
                                          keep_arrived[2*j] && !second_arrived[2*j];
    for (int p = 0; p < 2; p++) begin
      logic                   lookup;
      logic [STREAM_BITS-1:0] stream;
      lookup = booked_valid[lzo_pkg::INSERT_DELAY-1][p] && !booked_sweep[lzo_pkg::INSERT_DELAY-1][p];
      stream = booked_row[lzo_pkg::INSERT_DELAY-1][p][ROW_BITS-1 -: STREAM_BITS];
      head_kept_next[p]     = lookup && !booked_second[lzo_pkg::INSERT_DELAY-1][p] &&
                              pair_head_keep[stream[STREAM_BITS-1:1]];
      second_booked_next[p] = (lzo_pkg::STREAMS'(1) << stream) &
                              {lzo_pkg::STREAMS{lookup && booked_second[lzo_pkg::INSERT_DELAY-1][p]}};
      write_source_next[p]  = (REQUESTERS'(1) << {stream[STREAM_BITS-1:1], booked_second[lzo_pkg::INSERT_DELAY-1][p]}) &
                              {REQUESTERS{lookup}};
    end
  end

`ifndef SYNTHESIS
  // flag a lookup booking whose row carries the other phase
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 2; p++)
      if (booked_valid[lzo_pkg::INSERT_DELAY-1][p] && !booked_sweep[lzo_pkg::INSERT_DELAY-1][p] &&
          booked_row[lzo_pkg::INSERT_DELAY-1][p][HASH_ROW] != booking_phase)
        $error("hash_bank %0d: port %0d books a lookup of the other phase", BANK, p);
  end
`endif

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      head_kept     <= '0;
      second_booked <= '0;
      write_source  <= '0;
    end else begin
      head_kept     <= head_kept_next;
      second_booked <= second_booked_next;
      write_source  <= write_source_next;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++)
      booked_keep[p] = head_kept[p] || |(second_booked[p] & keep_arrived & second_arrived);
  end

  // Arbitrate among the registered requests. The arbiter is its own
  // instance, placed with the lookup queues, and keeps its own registered
  // copy of every input, loaded a stage early from the same sources as the
  // bank's. Its port selects come back to the bank through a register.
  logic [REQUESTERS-1:0]      grant;
  logic [1:0]                 granted_lookup;
  logic [1:0]                 hand_back;
  logic [1:0]                 write_keep;

  bank_arbiter #(
    .HAND_BACK (HAND_BACK)
  ) arbiter (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .request_next       (request_next),
    .enable_next        (enable_next),
    .reserved_next      (reserved_next),
    .booked_valid_next  (booked_valid[lzo_pkg::INSERT_DELAY-1]),
    .booked_sweep_next  (booked_sweep[lzo_pkg::INSERT_DELAY-1]),
    .head_kept_next     (head_kept_next),
    .second_booked_next (second_booked_next),
    .insert_keep        (insert_keep),
    .insert_second      (insert_second),
    .grant              (grant),
    .granted_select     (select_1),
    .granted_lookup     (granted_lookup),
    .granted_second     (booked_second_1)
  );

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      head_grant[j]   = grant[2*j];
      second_grant[j] = grant[2*j+1];
    end
  end

  // Free a port booked for an insert that arrives as not kept
  always_comb begin
    for (int p = 0; p < 2; p++)
      hand_back[p] = HAND_BACK && booked_valid[lzo_pkg::INSERT_DELAY][p] &&
                     !booked_sweep[lzo_pkg::INSERT_DELAY][p] && !booked_keep[p];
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

  // Register the grant. The lookups of stage 1 come from the arbiter's
  // registered selects.
  always_comb begin
    for (int p = 0; p < 2; p++)
      booked_valid_1[p] = (granted_lookup[p] || booked_sweep[1][p]) && !clearing;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      booked_valid  <= '0;
      booked_sweep  <= '0;
      booked_second <= '0;
    end else begin
      booked_sweep[1] <= sweep_read;
      booked_valid[2]  <= booked_valid_1;
      booked_second[2] <= booked_second_1;
      for (int d = 2; d <= lzo_pkg::INSERT_DELAY; d++)
        booked_sweep[d] <= booked_sweep[d-1];
      for (int d = 3; d <= lzo_pkg::INSERT_DELAY; d++) begin
        booked_valid[d]  <= booked_valid[d-1];
        booked_second[d] <= booked_second[d-1];
      end
      booked_valid[6] <= booked_valid[5] & ~release_booking;
    end
  end

  always_ff @(posedge core_clk) sweep_row_1 <= slot_row[sweep_slot];

  // Rebuild the granted rows and tags a cycle after the grant. The granted
  // pair's stream is the one of the phase that presented, which is the
  // phase of this cycle. A port reads for a lookup or for the sweep, never
  // both, so the sweep's row joins the OR. The tag is picked by the row's
  // pair bits, and a port without a lookup never uses it.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [ROW_BITS-1:0] row;
      row = '0;
      for (int r = 0; r < REQUESTERS; r++)
        row = row | ({ROW_BITS{select_1[p][r]}} & {2'(r / 2), 1'b0, granted_row[r]});
      row[HASH_ROW]   = granted_lookup[p] && phase;
      row_1[p]        = row | ({ROW_BITS{booked_sweep[1][p]}} & sweep_row_1);
      lookup_tag_1[p] = pair_tag[row_1[p][ROW_BITS-1 -: STREAM_BITS-1]];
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
          if (booked_valid_1[p] && !booked_sweep[1][p] &&
              {row_1[p][ROW_BITS-1 -: STREAM_BITS-1], phase, row_1[p][HASH_ROW-1:0]} == slot_row[i])
            slot_match[i] <= 1'b1;
      end
    end
  end

  // Decide the erase due this cycle. A registered request for the row, head
  // or second, cancels it, granted or not, because a read of the row would
  // return undefined data. The row is registered a cycle ahead with its
  // pair and whether that pair's stream is the one whose requests the
  // register will hold, so that only two compares are needed.
  logic [HASH_ROW-1:0]    erase_row;
  logic [PAIRS-1:0]       erase_pair;
  logic                   erase_phase;
  logic                   row_requested;
  logic [SWEEP_SLOTS-1:0] slot_writing;
  logic [SWEEP_SLOTS-1:0] slot_erase;
  logic                   erase_now;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < SWEEP_SLOTS; i++)
      if (slot_state[i] == SLOT_FLIGHT && slot_timer[i] == 4'(lzo_pkg::INSERT_DELAY - 1)) begin
        erase_row   <= slot_row[i][HASH_ROW-1:0];
        erase_pair  <= PAIRS'(1) << slot_row[i][ROW_BITS-1 -: STREAM_BITS-1];
        erase_phase <= slot_row[i][HASH_ROW] == phase;
      end
  end

  always_comb begin
    logic [HASH_ROW-1:0] head_pick;
    logic [HASH_ROW-1:0] second_pick;
    logic                head_asks;
    logic                second_asks;
    head_pick   = '0;
    second_pick = '0;
    head_asks   = 1'b0;
    second_asks = 1'b0;
    for (int j = 0; j < PAIRS; j++) begin
      head_pick   = head_pick | ({HASH_ROW{erase_pair[j]}} & request_row[2*j]);
      second_pick = second_pick | ({HASH_ROW{erase_pair[j]}} & request_row[2*j+1]);
      head_asks   = head_asks || (erase_pair[j] && request[2*j]);
      second_asks = second_asks || (erase_pair[j] && request[2*j+1]);
    end
    row_requested = erase_phase && ((head_asks && head_pick == erase_row) ||
                                    (second_asks && second_pick == erase_row));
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
      if (slot_state[i] == SLOT_FLIGHT && slot_timer[i] == 4'd5 && !stale_found)
        release_booking[slot_port[i]] = 1'b1;
  end

  // Select the booked insert's position by its pair and kind. The decode is
  // low for erases, and for clears because no lookup is booked while the
  // bank clears, so their data comes out zero. When a head and its second
  // are booked on one row, which only happens in the same cycle on the two
  // ports, only the second's insert is written if it is kept, because two
  // writes to one address leave the entry undefined.
  logic [1:0]                                       write_blank;
  logic [1:0][lzo_pkg::POSITION_BITS-1:0]           write_position;
  logic                                             same_row;

  always_comb begin
    same_row = &(booked_valid[lzo_pkg::INSERT_DELAY] & ~booked_sweep[lzo_pkg::INSERT_DELAY]) &&
               booked_row[lzo_pkg::INSERT_DELAY][0][ROW_BITS-1 -: STREAM_BITS-1] ==
               booked_row[lzo_pkg::INSERT_DELAY][1][ROW_BITS-1 -: STREAM_BITS-1] &&
               booked_row[lzo_pkg::INSERT_DELAY][0][HASH_ROW-1:0] == booked_row[lzo_pkg::INSERT_DELAY][1][HASH_ROW-1:0];
    for (int p = 0; p < 2; p++) begin
      write_blank[p]    = clearing || booked_sweep[lzo_pkg::INSERT_DELAY][p];
      write_position[p] = '0;
      for (int j = 0; j < PAIRS; j++)
        write_position[p] = write_position[p] |
                            ({lzo_pkg::POSITION_BITS{write_source[p][2*j]}} & head_position[j]) |
                            ({lzo_pkg::POSITION_BITS{write_source[p][2*j+1]}} & second_position[j]);
    end
    for (int p = 0; p < 2; p++)
      write_keep[p] = booked_keep[p] &&
                      !(same_row && !booked_second[lzo_pkg::INSERT_DELAY][p] && booked_keep[1-p]);
  end

  // Register the writes and clears. Reads and writes both reach the RAM a
  // cycle after their grant or booking, so their order is unchanged. A
  // handed-back port reads for its new lookup instead.
  logic [1:0] write_slot;

  always_comb begin
    for (int p = 0; p < 2; p++)
      write_slot[p] = clearing || (booked_valid[lzo_pkg::INSERT_DELAY][p] && !hand_back[p]);
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      write_slot_q <= '0;
      ram_write_q  <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        write_slot_q[p] <= write_slot[p];
        ram_write_q[p]  <= clearing ||
                           (booked_valid[lzo_pkg::INSERT_DELAY][p] &&
                            (booked_sweep[lzo_pkg::INSERT_DELAY][p] ? erase_now : write_keep[p]));
      end
    end
  end

  // Write clears and erases as all zero, valid bit included. The write
  // address is zero on a port without a write.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      write_address_q[p] <= !write_slot[p] ? '0 :
                            clearing ? {clear_row, 1'(p)} : booked_row[lzo_pkg::INSERT_DELAY][p];
      ram_data_q[p]      <= {!write_blank[p],
                             booked_tag[lzo_pkg::INSERT_DELAY][p] & {lzo_pkg::TAG_BITS{!write_blank[p]}},
                             write_position[p]};
    end
  end

  // Read the rows granted last cycle on ports without a write. A port with
  // a write is granted neither a lookup nor a sweep read, so its read row is
  // zero and the two addresses merge by an OR.
  always_comb begin
    for (int p = 0; p < 2; p++)
      ram_address[p] = write_address_q[p] | row_1[p];
  end

`ifndef SYNTHESIS
  // flag a port given a write and a read, or a lookup and a sweep read
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (write_slot_q[p] && (select_1[p] != '0 || booked_sweep[1][p]))
        $error("hash_bank %0d: port %0d reads and writes in one cycle", BANK, p);
      if (booked_sweep[1][p] && select_1[p] != '0)
        $error("hash_bank %0d: port %0d takes a lookup and a sweep read", BANK, p);
    end
  end
`endif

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

  // Compare the read entry with the lookup's tag. The entry
  // leaves the block RAM's output register two cycles after the read's grant
  // register.
  logic [1:0][REQUESTERS-1:0] select_2;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      select_2    <= '0;
      port_select <= '0;
    end else begin
      select_2    <= select_1;
      port_select <= select_2;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++)
      port_hit[p] = ram_q[p][ENTRY_BITS-1] &&
                    ram_q[p][lzo_pkg::POSITION_BITS +: lzo_pkg::TAG_BITS] == booked_tag[3][p];
  end

  // Hold each port's result for a second a cycle, so that it follows its
  // head's result on the same pair wires. A stream's grants are two cycles
  // apart, so its wires are free then.
  logic [1:0][PAIRS-1:0]                  second_select;
  logic [1:0]                             second_port_hit;
  logic [1:0][lzo_pkg::POSITION_BITS-1:0] second_port_position;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      second_select        <= '0;
      second_port_hit      <= '0;
      second_port_position <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < PAIRS; j++)
          second_select[p][j] <= port_select[p][2*j+1];
        second_port_hit[p]      <= port_hit[p];
        second_port_position[p] <= ram_q[p][lzo_pkg::POSITION_BITS-1:0];
      end
    end
  end

  // Hand each pair the result of the port that served it
  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      head_hit[j]         = (port_select[0][2*j] && port_hit[0]) || (port_select[1][2*j] && port_hit[1]);
      head_candidate[j]   = ({lzo_pkg::POSITION_BITS{port_select[0][2*j]}} & ram_q[0][lzo_pkg::POSITION_BITS-1:0]) |
                            ({lzo_pkg::POSITION_BITS{port_select[1][2*j]}} & ram_q[1][lzo_pkg::POSITION_BITS-1:0]);
      second_hit[j]       = (second_select[0][j] && second_port_hit[0]) ||
                            (second_select[1][j] && second_port_hit[1]);
      second_candidate[j] = ({lzo_pkg::POSITION_BITS{second_select[0][j]}} & second_port_position[0]) |
                            ({lzo_pkg::POSITION_BITS{second_select[1][j]}} & second_port_position[1]);
    end
  end

  // Keep the valid bit and tag read by the sweep, with the row's stream
  logic [STREAM_BITS-1:0] sweep_stream;

  always_ff @(posedge core_clk) begin
    sweep_entry  <= ram_q[booked_sweep[3][1]][ENTRY_BITS-1 -: 1+lzo_pkg::TAG_BITS];
    sweep_stream <= booked_row[3][booked_sweep[3][1]][ROW_BITS-1 -: STREAM_BITS];
  end

  // Reserve a port for a sweep that has waited too long
  always_comb begin
    reserved_next[0] = starve_count == 4'hF && !booked_valid[lzo_pkg::INSERT_DELAY-1][0];
    reserved_next[1] = starve_count == 4'hF && booked_valid[lzo_pkg::INSERT_DELAY-1][0] &&
                       !booked_valid[lzo_pkg::INSERT_DELAY-1][1];
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      starve_count <= '0;
      reserved     <= '0;
    end else begin
      if (sweep_ready && sweep_read == 2'b00)
        starve_count <= starve_count == 4'hF ? starve_count : starve_count + 1'b1;
      else
        starve_count <= '0;
      reserved <= reserved_next;
    end
  end

  // Judge whether the entry read by the sweep four cycles ago is stale. An
  // entry with the current tag counts as stale while its stream waits for
  // table_ready, because the tag can come round again during a pass. The
  // judgement is registered and used by the slot a cycle later, so the tag
  // select and compare end at a register of their own.
  logic found_stale;
  logic stale_found;

  always_comb begin
    found_stale = sweep_entry[lzo_pkg::TAG_BITS] &&
                  !(sweep_entry[lzo_pkg::TAG_BITS-1:0] == current_tag[sweep_stream] && tag_ready[sweep_stream]);
  end

  always_ff @(posedge core_clk) stale_found <= found_stale;

  // Hand out rows and step the slots
  logic [SWEEP_SLOTS-1:0] slot_take;

  // Count the walk up in LUTs. An adder would take a carry chain, and the
  // restart at a pass start would need a gate per bit behind it.
  function automatic logic [ROW_BITS:0] walk_step(input logic [ROW_BITS:0] row);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i <= ROW_BITS; i++) begin
      walk_step[i] = row[i] ^ carry;
      carry        = carry && row[i];
    end
  endfunction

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
        walk_row <= walk_step(walk_row);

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
            if (slot_timer[i] == 4'd5)
              slot_stale[i] <= stale_found;

            // free the slot once its row is judged clean
            if (slot_timer[i] == 4'd5 && !stale_found) begin
              slot_state[i] <= SLOT_IDLE;
              slot_timer[i] <= '0;
            end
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
