// Page engine
module page_engine (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             rx_clk,

  // slots
  input  logic [1:0]       slot_complete,
  input  logic [1:0][31:0] slot_page_id,
  input  logic [1:0][31:0] slot_crc,
  input  logic [1:0][12:0] slot_threshold,
  input  logic [1:0][7:0]  slot_status,

  // page buffer write port
  input  logic             page_write_enable,
  input  logic             page_write_slot,
  input  logic [8:0]       page_write_address,
  input  logic [63:0]      page_write_data,

  // hash unit
  output logic             request_valid,
  output logic             request_zero,
  output logic [11:0]      request_position,
  output logic [10:0]      request_hash,
  output logic [1:0]       request_epoch,
  output logic             skip_valid,
  output logic [11:0]      skip_position,
  output logic             insert_keep,
  output logic             insert_second,
  output logic [11:0]      insert_position,
  output logic             page_end,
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

  // output unit
  output logic             page_start,
  output logic             page_start_slot,
  output logic [31:0]      page_start_id,
  output logic [31:0]      page_start_crc,
  output logic [12:0]      page_start_threshold,
  output logic [7:0]       page_start_status,
  input  logic             abort,
  input  logic             abort_slot,
  output logic             page_error,
  output logic             command_valid,
  input  logic             command_taken,
  output logic             command_last,
  output logic [12:0]      command_literal_start,
  output logic [12:0]      command_literal_length,
  output logic [12:0]      command_match_length,
  output logic [11:0]      command_match_distance,
  input  logic             literal_read_request,
  input  logic             literal_read_slot,
  input  logic [9:0]       literal_read_address,
  output logic [1:0]       literal_read_ready,
  output logic [63:0]      literal_read_data,
  output logic             literal_read_parity_error
);

  // Issue stops while the queue holds more than this, which leaves room for
  // every command that the positions already in flight can still produce.
  localparam int QUEUE_ROOM = 6;

  // A page waits this many cycles after page_end before it trusts table_ready.
  localparam int SETTLE_CYCLES = 3;

  // The hash unit may grant an entry of the old epoch up to two cycles after
  // its arrival register holds the new one, four cycles after the epoch
  // moves here. A second's result of that grant reaches the arrival register
  // RESULT_LATENCY + 1 cycles later.
  localparam int DRAIN_CYCLES = 4 + lzo_pkg::RESULT_LATENCY + 1;

  localparam int CREDITS       = lzo_pkg::CREDITS;
  localparam int CREDIT_BITS   = lzo_pkg::CREDIT_BITS;
  localparam int PENDING_SLOTS = CREDITS + 3;
  localparam int PENDING_BITS  = $clog2(PENDING_SLOTS);
  localparam int PENDING_ROWS  = 1 << PENDING_BITS;

  // A head forwards from the results that arrived in the INSERT_DELAY
  // cycles before its own, a second from one cycle more.
  localparam int HEAD_WINDOW   = lzo_pkg::INSERT_DELAY;
  localparam int SECOND_WINDOW = HEAD_WINDOW + 1;

  function automatic logic parity_fails(input logic [63:0] pair, input logic [7:0] parity);
    parity_fails = 1'b0;
    for (int index = 0; index < 8; index++)
      if (^{parity[index], pair[8 * index +: 8]}) parity_fails = 1'b1;
  endfunction

  // unpack a stored pair, odd word first when swapped
  function automatic logic [63:0] pair_data(input logic [71:0] words, input logic swap);
    logic [63:0] straight;
    for (int index = 0; index < 8; index++)
      straight[8 * index +: 8] = words[36 * (index / 4) + 9 * (index % 4) +: 8];
    pair_data = swap ? {straight[31:0], straight[63:32]} : straight;
  endfunction

  function automatic logic [7:0] pair_parity(input logic [71:0] words, input logic swap);
    logic [7:0] straight;
    for (int index = 0; index < 8; index++)
      straight[index] = words[36 * (index / 4) + 9 * (index % 4) + 8];
    pair_parity = swap ? {straight[3:0], straight[7:4]} : straight;
  endfunction

  // Add two nibbles in gates and recover the carry from the top bits, since
  // a five-bit sum would take a carry chain.
  function automatic logic [4:0] nibble_sum(input logic [3:0] a, input logic [3:0] b, input logic carry);
    logic [3:0] sum;
    sum        = a + b + 4'(carry);
    nibble_sum = {(a[3] && b[3]) || ((a[3] ^ b[3]) && !sum[3]), sum};
  endfunction

  // Test a position against the last lookup with gates, since a compare
  // with a constant would take a carry chain. The last lookup lies in the
  // page's top word.
  function automatic logic past_last(input logic [12:0] position);
    past_last = position[12] || (&position[11:2] && position[1:0] > 2'(lzo_pkg::LAST_LOOKUP));
  endfunction

  //--------------------------------------------------------------------------
  // Declarations shared between the sections

  logic        scan_active;
  logic        scan_slot;
  logic        final_pending;
  logic        stop_page;
  logic        parity_fault;

  logic        flush;
  logic        finish;
  logic        restart;
  logic [11:0] restart_target;
  logic [11:0] restart_offset;
  logic [11:0] restart_literal_start;
  logic        literal_start_update;
  logic [11:0] literal_start_update_value;
  logic        redirect;
  logic [12:0] redirect_target;
  logic [4:0]  redirect_offset;

  logic        request_load;
  logic        epoch_advance;
  logic [CREDIT_BITS-1:0] credits;
  logic [3:0]  drain;

  logic        extend_busy;
  logic        extend_reading;
  logic        extend_read;
  logic        extend_streaming;
  logic        extend_done;
  logic        extend_finishing;
  logic [12:0] extend_end_next;
  logic        extend_read_valid;
  logic [1:0]  extend_read_current_offset;
  logic [1:0]  extend_read_source_offset;
  logic [12:0] extend_current;
  logic [11:0] extend_source;
  logic [12:0] extend_end;

  logic [12:0] expected;
  logic [12:0] expected_next;
  logic [12:0] literal_start_next;
  logic [12:0] literal_start;
  logic        literal_start_moved;

  logic        youngest_valid;
  logic [11:0] youngest;

  logic [4:0]  queue_count;
  logic        queue_not_empty;
  logic        commands_home;

  logic [1:0][71:0] read_a_words;
  logic [1:0]       read_a_swap;
  logic [71:0]      read_b_words;
  logic             read_b_swap;
  logic [71:0]      scan_a_words;
  logic [71:0]      scan_b_words;
  logic [63:0]      scan_a_even_data;

  //--------------------------------------------------------------------------
  // Arrival registers for the hash unit's outputs

  logic [CREDIT_BITS-1:0] arrived_credit_count;
  logic [1:0]  arrived_credit_epoch;
  logic        arrived_valid;
  logic        arrived_second;
  logic        arrived_zero;
  logic        arrived_hit;
  logic [11:0] arrived_position;
  logic [11:0] arrived_candidate;
  logic [1:0]  arrived_epoch;
  logic        arrived_table_ready;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      arrived_credit_count <= '0;
      arrived_credit_epoch <= '0;
      arrived_valid        <= 1'b0;
      arrived_second       <= 1'b0;
      arrived_zero         <= 1'b0;
      arrived_hit          <= 1'b0;
      arrived_position     <= '0;
      arrived_candidate    <= '0;
      arrived_epoch        <= '0;
      arrived_table_ready  <= 1'b0;
    end else begin
      arrived_credit_count <= credit_count;
      arrived_credit_epoch <= credit_epoch;
      arrived_valid        <= result_valid;
      arrived_second       <= result_second;
      arrived_zero         <= result_zero;
      arrived_hit          <= result_hit;
      arrived_position     <= result_position;
      arrived_candidate    <= result_candidate;
      arrived_epoch        <= result_epoch;
      arrived_table_ready  <= table_ready;
    end
  end

  //--------------------------------------------------------------------------
  // Page sequencing

  logic        next_slot;
  logic [1:0]  slot_taken;
  logic [1:0]  settle;
  logic        tracker_empty;
  logic        idle_ready;
  logic        start_candidate;
  logic        start_error;
  logic        start_scan;
  logic        push_final;

  // Take the slot flags through a register. The slot logic sits between the
  // receiver, this engine and the transmitter's snapshot, so the flags come
  // from across the device. The start decision reads only these copies, and
  // a slot's status is settled by the time its complete flag is seen.
  logic [1:0] slot_complete_seen;
  logic [1:0] slot_failed_seen;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      slot_complete_seen <= '0;
      slot_failed_seen   <= '0;
    end else begin
      slot_complete_seen <= slot_complete;
      for (int slot = 0; slot < 2; slot++)
        slot_failed_seen[slot] <= slot_status[slot] != 8'h00;
    end
  end

  // A page starts once the old epoch has drained and every credit is home,
  // the output unit's command credits included, so the output unit has taken
  // every command of the page before and can no longer abort it.
  assign idle_ready      = !scan_active && !queue_not_empty && commands_home && tracker_empty && !extend_busy &&
                           settle == '0 && drain == '0 && credits == CREDIT_BITS'(CREDITS);
  assign start_candidate = idle_ready && slot_complete_seen[next_slot] && !slot_taken[next_slot];
  assign start_error     = start_candidate && slot_failed_seen[next_slot];
  assign start_scan      = start_candidate && !slot_failed_seen[next_slot] && arrived_table_ready;
  assign push_final      = final_pending && !stop_page;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      scan_active          <= 1'b0;
      scan_slot            <= 1'b0;
      next_slot            <= 1'b0;
      slot_taken           <= '0;
      settle               <= '0;
      final_pending        <= 1'b0;
      page_start           <= 1'b0;
      page_start_slot      <= 1'b0;
      page_start_id        <= '0;
      page_start_crc       <= '0;
      page_start_threshold <= '0;
      page_start_status    <= '0;
      page_end             <= 1'b0;
      page_error           <= 1'b0;
    end else begin
      page_start <= start_error || start_scan;
      page_end   <= 1'b0;
      page_error <= 1'b0;

      // forget a slot once its page has left it
      for (int slot = 0; slot < 2; slot++)
        if (!slot_complete_seen[slot]) slot_taken[slot] <= 1'b0;

      if (settle != '0) settle <= settle - 1'b1;

      // Present the next slot's record every cycle. The output unit takes it
      // only with page_start, and the record's flops then need no enable from
      // the start decision, which reaches them across the device.
      page_start_slot      <= next_slot;
      page_start_id        <= slot_page_id[next_slot];
      page_start_crc       <= slot_crc[next_slot];
      page_start_threshold <= slot_threshold[next_slot];
      page_start_status    <= slot_status[next_slot];

      // take the next slot in turn
      if (start_error || start_scan) begin
        slot_taken[next_slot] <= 1'b1;
        next_slot             <= !next_slot;
      end
      if (start_scan) begin
        scan_active <= 1'b1;
        scan_slot   <= next_slot;
      end

      // end the scan
      if (stop_page) begin
        scan_active   <= 1'b0;
        final_pending <= 1'b0;
        page_end      <= 1'b1;
        page_error    <= parity_fault;
        settle        <= 2'(SETTLE_CYCLES);
      end else if (push_final) begin
        scan_active   <= 1'b0;
        final_pending <= 1'b0;
        page_end      <= 1'b1;
        settle        <= 2'(SETTLE_CYCLES);
      end else if (finish) begin
        final_pending <= 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Page buffer and read arbitration

  logic        window_wants_read;
  logic [8:0]  window_read_row;
  logic        window_read_grant;
  logic        literal_here;
  logic        literal_turn;
  logic        literal_read_grant;
  logic        candidate_read;
  logic [9:0]  candidate_word;
  logic [1:0]      read_a_enable;
  logic [1:0][8:0] read_a_even_row;
  logic [1:0][8:0] read_a_odd_row;
  logic [1:0]      read_a_odd_first;
  logic            read_b_enable;

  // Word w is in the even block at row (w + 1) / 2 and in the odd block at
  // row w / 2. The copy A rows are formed before the requester is selected,
  // so the increment stays off the arbitration path. Copy B has no
  // arbitration, so its word is selected first and takes one increment. The
  // window only reads pairs that start on an even word.
  logic [8:0]  literal_even_row;
  logic [8:0]  extend_current_even_row;
  logic [9:0]  copy_b_word;
  logic [8:0]  copy_b_even_row;

  assign literal_even_row        = 9'((literal_read_address + 10'd1) >> 1);
  assign extend_current_even_row = 9'((extend_current[11:2] + 10'd1) >> 1);
  assign copy_b_word             = extend_read ? extend_source[11:2] : candidate_word;
  assign copy_b_even_row         = 9'((copy_b_word + 10'd1) >> 1);

  // The extension owns both copies while it reads. Otherwise the output
  // unit and the window fill take turns on copy A of the scanned slot.
  assign extend_read        = extend_busy && extend_reading && !extend_current[12] && scan_active;
  assign literal_here       = scan_active && literal_read_slot == scan_slot;

  // Send a ready bit for each slot from this engine's state alone. The
  // output unit forms the same grant from its own request, so the grant
  // never makes the round trip across the device.
  for (genvar slot = 0; slot < 2; slot++) begin : literal_ready_bits
    assign literal_read_ready[slot] = !(scan_active && scan_slot == slot[0]) ||
                                      (!extend_read && (!window_wants_read || literal_turn));
  end

  assign literal_read_grant = literal_read_request && literal_read_ready[literal_read_slot];
  assign window_read_grant  = window_wants_read && !extend_read && !(literal_here && literal_read_grant);

  // Enable and address copy A from the requests rather than the grants, so
  // the arbitration stays off the block's address. Wherever the grants
  // enable a read, these select the granted row.
  for (genvar slot = 0; slot < 2; slot++) begin : read_ports
    logic literal_asks;
    logic scan_here;
    logic extend_here;
    logic literal_first;
    logic window_row_used;

    assign literal_asks    = literal_read_request && literal_read_slot == slot[0];
    assign scan_here       = scan_active && scan_slot == slot[0];
    assign extend_here     = scan_here && extend_read;
    assign literal_first   = !scan_here || (literal_asks && literal_turn);
    assign window_row_used = !literal_first && window_wants_read;

    assign read_a_enable[slot]    = literal_asks || (scan_here && (extend_read || window_wants_read));
    assign read_a_even_row[slot]  = extend_here     ? extend_current_even_row :
                                    window_row_used ? window_read_row : literal_even_row;
    assign read_a_odd_row[slot]   = extend_here     ? extend_current[11:3] :
                                    window_row_used ? window_read_row : literal_read_address[9:1];
    assign read_a_odd_first[slot] = extend_here     ? extend_current[2] :
                                    !window_row_used && literal_read_address[0];
  end

  assign read_b_enable = scan_active && (extend_read || candidate_read);

  page_buffer buffer (
    .rx_clk              (rx_clk),
    .write_enable        (page_write_enable),
    .write_slot          (page_write_slot),
    .write_address       (page_write_address),
    .write_data          (page_write_data),
    .core_clk            (core_clk),
    .read_a_enable       (read_a_enable),
    .read_a_even_row     (read_a_even_row),
    .read_a_odd_row      (read_a_odd_row),
    .read_a_odd_first    (read_a_odd_first),
    .read_a_words        (read_a_words),
    .read_a_swap         (read_a_swap),
    .read_b_enable       (read_b_enable),
    .read_b_slot         (scan_slot),
    .read_b_even_row     (copy_b_even_row),
    .read_b_odd_row      (copy_b_word[9:1]),
    .read_b_odd_first    (copy_b_word[0]),
    .read_b_words        (read_b_words),
    .read_b_swap         (read_b_swap)
  );

  // select the scanned slot
  assign scan_a_words     = read_a_words[scan_slot];
  assign scan_a_even_data = pair_data(scan_a_words, 1'b0);
  assign scan_b_words     = read_b_words;

  // return literal data two cycles after the grant
  logic literal_stage;
  logic literal_stage_slot;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      literal_stage      <= 1'b0;
      literal_stage_slot <= 1'b0;
      literal_turn       <= 1'b0;
    end else begin
      literal_stage      <= literal_read_grant;
      literal_stage_slot <= literal_read_slot;
      if (literal_here && literal_read_request && !literal_read_grant) literal_turn <= 1'b1;
      else if (literal_here && literal_read_grant)                      literal_turn <= 1'b0;
    end
  end

  logic [7:0]  literal_parity;
  logic [71:0] literal_words;
  logic        literal_swap;

  assign literal_words = read_a_words[literal_stage_slot];
  assign literal_swap  = read_a_swap[literal_stage_slot];

  always_ff @(posedge core_clk) begin
    if (literal_stage) begin
      literal_read_data <= pair_data(literal_words, literal_swap);
      literal_parity    <= pair_parity(literal_words, literal_swap);
    end
  end

  assign literal_read_parity_error = parity_fails(literal_read_data, literal_parity);

  //--------------------------------------------------------------------------
  // Scan window on copy A

  logic             issue_active;
  logic             issue_live;
  logic [12:0]      issue_position;
  logic [3:0]       window_offset;
  logic             window_far;
  logic [11:0]      restart_pending_offset;
  logic             restart_window_shifted;
  logic             restart_window_jumped;
  logic [3:0]       restart_offset_now;
  logic             restart_far_now;
  logic [4:0]       issue_offset;
  logic [11:0]      issue_literal_start;
  logic [9:0]       window_base;
  logic [8:0]       window_next_row;
  logic [2:0][63:0] window_pair;
  logic [2:0]       window_valid;
  logic [2:0]       window_pending;
  logic [2:0]       fill_target;
  logic             fill_parity;
  logic             fill_check;
  logic [63:0]      fill_data;
  logic [7:0]       fill_parity_bits;
  logic             copy_a_fails;
  logic             copy_b_fails;
  logic             restart_pending;
  logic [11:0]      restart_pending_target;
  logic [11:0]      restart_pending_literal_start;

  logic [6:0]       issue_quotient;
  logic [3:0]       issue_step_low;
  logic             issue_step_wide;
  logic [12:0]      issue_next;
  logic             offset_small;
  logic             upper_half;
  logic             covered;
  logic             jump_now;
  logic             jump_read;
  logic             shift_read;
  logic             shift_now;
  logic [2:0]       fill_need;
  logic [1:0]       fill_index;
  logic [127:0]     source_bytes;
  logic [11:0][7:0] shift_four_bytes;
  logic [9:0][7:0]  shift_two_bytes;
  logic [63:0]      current_bytes;
  logic [7:0]       previous_byte;
  logic             zero_entry;
  logic [10:0]      current_hash;
  logic             issue_room;
  logic             credit_ready;
  logic             issue;
  logic [11:0]      position_before;

  logic             active_now;
  logic [12:0]      position_now;
  logic [3:0]       offset_now;
  logic             far_now;
  logic [11:0]      literal_start_now;

  // A restart target is issued from the registered target in the cycle after
  // the decision. The issue state only takes it a cycle later, so these
  // select it ahead of the registers while the restart is pending.
  assign active_now        = issue_active || restart_pending;
  assign position_now      = restart_pending ? {1'b0, restart_pending_target} : issue_position;
  assign offset_now        = restart_pending ? restart_offset_now : window_offset;
  assign far_now           = restart_pending ? restart_far_now : window_far;
  assign literal_start_now = restart_pending ? restart_pending_literal_start : issue_literal_start;

  // A position past the last lookup is never issued, so the scan simply
  // stops there and the decision finds the end of the page.
  assign issue_live      = active_now && !(restart_pending ? past_last({1'b0, restart_pending_target})
                                                           : past_last(issue_position));
  assign issue_quotient  = 7'((position_now[11:0] - literal_start_now) >> 5);
  assign issue_next      = position_now + 13'(issue_quotient) + 13'd1;
  assign offset_small    = !far_now;
  assign upper_half      = offset_now[3];
  assign covered         = issue_live && offset_small &&
                           (upper_half ? window_valid[1] && window_valid[2]
                                       : window_valid[0] && window_valid[1]);
  assign position_before = position_now[11:0] - 12'd1;

  // The window keeps moving past the last lookup, which costs a few spare
  // reads but keeps the end test off the copy A arbitration.
  assign jump_now  = active_now && !offset_small;
  assign shift_now = active_now && offset_small && upper_half && window_valid[1] && window_valid[2];

  // fill the lowest missing pair first
  assign fill_need         = ~window_valid & ~window_pending;
  assign fill_index        = fill_need[0] ? 2'd0 : fill_need[1] ? 2'd1 : 2'd2;
  // A pending restart always reads the pair before its target, and the
  // window keeps the data only if it jumps. The copy A arbitration then
  // sees registers alone and not the restart's window offset.
  assign jump_read         = issue_active && window_far;
  assign shift_read        = issue_active && !window_far && window_offset[3] && window_valid[1] && window_valid[2];
  assign window_wants_read = scan_active && !final_pending &&
                             (restart_pending || (!shift_read && (jump_read || fill_need != '0)));
  assign window_read_row   = restart_pending || jump_read ? position_before[11:3] : window_next_row;

  // The fill row adder also steps the base when the window slides. No fill
  // is read then, and a pending restart reads from its own target.
  assign window_next_row   = window_base[9:1] + (restart_pending || shift_read ? 9'd1 : 9'(fill_index));

  // pick the nine bytes from p - 1
  assign source_bytes = upper_half ? {window_pair[2], window_pair[1]}
                                   : {window_pair[1], window_pair[0]};

  // shift by the offset in three steps, the largest first
  always_comb begin
    for (int index = 0; index < 12; index++)
      shift_four_bytes[index] = offset_now[2] ? source_bytes[8 * index + 32 +: 8]
                                                 : source_bytes[8 * index +: 8];
    for (int index = 0; index < 10; index++)
      shift_two_bytes[index] = offset_now[1] ? shift_four_bytes[index + 2] : shift_four_bytes[index];
    for (int index = 0; index < 8; index++)
      current_bytes[8 * index +: 8] = offset_now[0] ? shift_two_bytes[index + 2]
                                                       : shift_two_bytes[index + 1];
    previous_byte = offset_now[0] ? shift_two_bytes[1] : shift_two_bytes[0];
  end

  assign zero_entry   = position_now[11:0] != '0 && {current_bytes[31:0], previous_byte} == '0;
  assign current_hash = 11'(current_bytes[31:0] ^ (current_bytes[31:0] >> 11) ^
                            (current_bytes[31:0] >> 21));

  // spend a credit per position, zero-run positions included
  assign issue_room   = queue_count <= 5'(QUEUE_ROOM);
  assign credit_ready = credits != '0 || (arrived_credit_epoch == request_epoch && arrived_credit_count != '0);
  assign issue        = covered && scan_active && !final_pending && !extend_streaming && issue_room && credit_ready;

  // Every copy A read of the scanned slot is registered unswapped here, and
  // the extension checks its own reads with the same tree.
  assign copy_a_fails = parity_fails(fill_data, fill_parity_bits);

  // Keep the fill data out of the reset block. A register left unassigned in
  // a reset branch becomes a flop enabled by the inverted reset, which puts
  // the global reset net on general routing.
  always_ff @(posedge core_clk) begin
    fill_data        <= scan_a_even_data;
    fill_parity_bits <= pair_parity(scan_a_words, 1'b0);
  end

  // hold the window pairs, moving them down a place when the window slides
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      window_base    <= '0;
      window_valid   <= '0;
      window_pending <= '0;
      fill_target    <= '0;
      fill_check     <= 1'b0;
      fill_parity    <= 1'b0;
    end else begin
      fill_target      <= '0;
      fill_check       <= fill_target != '0;
      fill_parity      <= fill_check && copy_a_fails;

      if (!scan_active) begin
        window_base    <= 10'h3FE;
        window_valid   <= '0;
        window_pending <= '0;
      end else if (jump_now) begin
        window_base    <= {position_before[11:3], 1'b0};
        window_valid   <= '0;
        window_pending <= window_read_grant ? 3'b001 : 3'b000;
        fill_target    <= window_read_grant ? 3'b001 : 3'b000;
      end else if (shift_now) begin
        // no fill is asked for while the window slides
        window_base    <= {window_next_row, 1'b0};
        window_valid   <= {1'b0, window_valid[2:1]};
        window_pending <= {1'b0, window_pending[2:1]};
      end else begin
        for (int index = 0; index < 3; index++)
          if (fill_target[index]) begin
            window_valid[index]   <= 1'b1;
            window_pending[index] <= 1'b0;
          end
        if (window_read_grant && !restart_pending) begin
          fill_target[fill_index]    <= 1'b1;
          window_pending[fill_index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (shift_now) begin
      window_pair[0] <= window_pair[1];
      window_pair[1] <= window_pair[2];
    end else begin
      for (int index = 0; index < 3; index++)
        if (fill_target[index]) window_pair[index] <= scan_a_even_data;
    end
  end

  // The window only needs the offset of p - 1 below 16 and a flag for any
  // larger offset, which makes the window jump. An issue from the upper half
  // always slides the window, so the offset past the slide is the step plus
  // the low three bits, and a step is at most 128.
  assign issue_offset = nibble_sum(issue_quotient[3:0], {1'b0, offset_now[2:0]}, 1'b1);

  // A restart's offset target - 1 - 4 * base is formed in the decision cycle
  // against the window of that cycle, and corrected here for a slide in it.
  // After a jump in that cycle the window is refilled anyway, so the target
  // is taken as far.
  assign restart_offset_now = {restart_pending_offset[3] ^ restart_window_shifted, restart_pending_offset[2:0]};
  assign restart_far_now    = restart_window_jumped ||
                              (restart_window_shifted ? restart_pending_offset[11:5] != '0 ||
                                                        restart_pending_offset[4] == restart_pending_offset[3]
                                                      : restart_pending_offset[11:4] != '0);

  // track the issue position and its literal start
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      issue_active                  <= 1'b0;
      issue_position                <= '0;
      window_offset                 <= '0;
      window_far                    <= 1'b0;
      issue_literal_start           <= '0;
      restart_pending               <= 1'b0;
      restart_pending_target        <= '0;
      restart_pending_literal_start <= '0;
      restart_pending_offset        <= '0;
      restart_window_shifted        <= 1'b0;
      restart_window_jumped         <= 1'b0;
    end else begin
      if (start_scan) begin
        issue_active <= 1'b1;
      end else if (!scan_active || stop_page || flush || finish || final_pending) begin
        issue_active <= 1'b0;
      end else if (restart_pending) begin
        issue_active <= 1'b1;
      end

      // Take the restart fields in every cycle. They are read only while
      // restart_pending is set, so the decision stays off their enables.
      restart_pending               <= restart && scan_active && !stop_page;
      restart_pending_target        <= restart_target;
      restart_pending_literal_start <= restart_literal_start;
      restart_pending_offset        <= restart_offset;
      restart_window_shifted        <= shift_now;
      restart_window_jumped         <= jump_now;

      // Reset the issue state through the idle time, which keeps the start
      // decision off these enables. Nothing reads it before the scan starts.
      if (!scan_active) begin
        issue_position      <= '0;
        window_offset       <= 4'd7;
        window_far          <= 1'b0;
        issue_literal_start <= '0;
      end else begin
        if (redirect) begin
          window_offset <= redirect_offset[3:0];
          window_far    <= redirect_offset[4];
        end else if (jump_now) begin
          window_offset <= {1'b0, position_before[2:0]};
          window_far    <= 1'b0;
        end else if (issue) begin
          window_offset <= issue_offset[3:0];
          window_far    <= issue_offset[4] || issue_quotient[6:4] != '0;
        end else if (shift_now) begin
          window_offset <= {1'b0, offset_now[2:0]};
        end else if (restart_pending) begin
          window_offset <= offset_now;
          window_far    <= far_now;
        end
        if (redirect)             issue_position      <= redirect_target;
        else if (issue)           issue_position      <= issue_next;
        else if (restart_pending) issue_position      <= position_now;
        if (literal_start_update) issue_literal_start <= literal_start_update_value;
        else if (restart_pending) issue_literal_start <= literal_start_now;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Request, epoch and credits

  // Every restart, flush and page stop moves to a new epoch, so the hash
  // unit drops the queued requests of the old one and its credits are void.
  assign epoch_advance = stop_page || flush || finish;
  assign request_load  = issue && !epoch_advance;

  // Keep a copy of the request position for the store. The request register
  // itself is placed towards the hash unit's queue, which would stretch the
  // skip compare and the store's write across the device.
  // Both registers are kept, or synthesis merges them back into one.
  logic [11:0] stored_position;

  (* keep *)
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) stored_position <= '0;
    else if (issue) stored_position <= position_now[11:0];
  end

  (* keep *)
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) request_position <= '0;
    else if (issue) request_position <= position_now[11:0];
  end

  // Take the hash and bytes in every cycle for the store, which writes them
  // a cycle after the issue. Without an enable they add no load to issue.
  logic [10:0] stored_hash;
  logic [63:0] stored_bytes;

  always_ff @(posedge core_clk) begin
    stored_hash  <= current_hash;
    stored_bytes <= current_bytes;
  end

  logic [CREDIT_BITS-1:0] credit_returned;

  assign credit_returned = arrived_credit_epoch == request_epoch ? arrived_credit_count : '0;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      request_valid    <= 1'b0;
      request_zero     <= 1'b0;
      request_hash     <= '0;
      request_epoch    <= '0;
      youngest_valid   <= 1'b0;
      youngest         <= '0;
      credits          <= CREDIT_BITS'(CREDITS);
      drain            <= '0;
    end else begin
      request_valid <= request_load;

      // The request fields and the youngest position are written on issue alone
      // and read only under their valid flags, which keeps the flush off their
      // enables.
      if (issue) begin
        request_zero     <= zero_entry;
        request_hash     <= current_hash;
        youngest         <= position_now[11:0];
      end

      if (epoch_advance || !scan_active) youngest_valid <= 1'b0;
      else if (issue)                    youngest_valid <= 1'b1;

      // count credits in the current epoch only
      if (epoch_advance) begin
        request_epoch <= request_epoch + 1'b1;
        credits       <= CREDIT_BITS'(CREDITS);
        drain         <= 4'(DRAIN_CYCLES);
      end else begin
        credits <= credits + credit_returned - CREDIT_BITS'(request_load);
        if (drain != '0) drain <= drain - 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Positions issued and not yet returned

  // Every request is kept here from its issue, with the bytes its decision
  // compares. Results come back in issue order, so an arriving result
  // belongs to the oldest entry. A skip removes the entries below its
  // position, because the hash unit may drop them and their results would
  // be squashed anyway. The removal lands before any later result can
  // arrive, since the first one the drop could affect returns six cycles
  // after the skip reaches the hash unit.
  //
  // The store holds at most two entries more than the credits. A credit is
  // back in the arrival register three cycles after its grant, a head's
  // result five cycles after it and a second's six, and a stream is granted
  // only every second cycle, so at most two granted entries whose credits
  // are back can still wait for their results. A skip that drops a head in
  // its grant cycle returns its credit a cycle early, which the eight-stream
  // cycle model covers with the same bound of ten.
  //
  // The ring has one slot more than that bound, and its slots are the rows
  // of the memories. The write slot is then never one that still waits, and
  // the slot being stored is never below a skip.
  logic [PENDING_SLOTS-1:0]       pending_valid;
  logic [PENDING_SLOTS-1:0][11:0] pending_position;
  logic [74:0]                    pending_memory [PENDING_ROWS];
  logic [PENDING_SLOTS-1:0]       write_select;
  logic [PENDING_BITS-1:0]        pending_write;
  logic [PENDING_BITS-1:0]        write_after;
  logic [PENDING_SLOTS-1:0]       read_select;
  logic [PENDING_BITS-1:0]        pending_read;
  logic [PENDING_BITS-1:0]        read_after;
  logic                           pending_store;
  logic [PENDING_SLOTS-1:0]       prune_mask;
  logic [PENDING_SLOTS-1:0]       pending_pruned;
  logic [PENDING_SLOTS-1:0]       pending_removed;
  logic                           prune_any;
  logic [PENDING_SLOTS-1:0]       prune_end;
  logic [PENDING_BITS-1:0]        prune_end_slot;
  logic                           head_valid;
  logic [11:0]                    head_position;
  logic [63:0]                    head_bytes;
  logic [10:0]                    head_hash;
  logic                           arrival_live;

  // step a slot index round the ring
  function automatic logic [PENDING_BITS-1:0] slot_after(input logic [PENDING_BITS-1:0] slot);
    slot_after = slot == PENDING_BITS'(PENDING_SLOTS - 1) ? '0 : slot + 1'b1;
  endfunction

  // The store is emptied a cycle after the epoch moves, which keeps the
  // decision off its enables. Nothing is issued in that cycle, and a result
  // of the old epoch never matches.
  logic pending_flush;

  // Compare the request and every stored position with the skip in one
  // carry chain, which saves the ends of eleven short ones. Each field
  // subtracts the skip from a position above a top bit that is skip_valid
  // in the position and its inverse in the skip. While a skip is present
  // that bit takes the field's borrow and passes none into the next field.
  // Without a skip the fields run together, and every use of a result is
  // gated by skip_valid.
  localparam int FIELD = 13;

  logic [(PENDING_SLOTS+1)*FIELD-1:0] skip_operand;
  logic [(PENDING_SLOTS+1)*FIELD-1:0] position_operand;
  logic [(PENDING_SLOTS+1)*FIELD-1:0] skip_sum;
  logic [PENDING_SLOTS:0]             below_skip;

  always_comb begin
    position_operand[FIELD-1:0] = {skip_valid, stored_position};
    skip_operand[FIELD-1:0]     = {!skip_valid, skip_position};
    for (int slot = 0; slot < PENDING_SLOTS; slot++) begin
      position_operand[FIELD * (slot + 1) +: FIELD] = {skip_valid, pending_position[slot]};
      skip_operand[FIELD * (slot + 1) +: FIELD]     = {!skip_valid, skip_position};
    end
    skip_sum = position_operand - skip_operand;
    for (int field = 0; field <= PENDING_SLOTS; field++)
      below_skip[field] = !skip_sum[FIELD * field + FIELD - 1];
  end

  assign pending_store = request_valid && !(skip_valid && below_skip[0]);

  // Write the free slot from registers in every cycle. The issue logic then
  // reaches neither the memory's data nor its enable, which pulled the
  // shift and hash across to the memory. A stored request takes the slot in
  // the cycle it is written, and a result reads it no sooner than the cycle
  // after.
  always_ff @(posedge core_clk) begin
    pending_memory[pending_write] <= {stored_hash, stored_bytes};
  end

  // Keep the positions in a memory of their own, three blocks wide, which
  // is placed beside the arrival test rather than spread with the bytes.
  logic [11:0] position_memory [PENDING_ROWS];

  always_ff @(posedge core_clk) begin
    position_memory[pending_write] <= stored_position;
  end

  assign head_valid              = |(pending_valid & read_select);
  assign {head_hash, head_bytes} = pending_memory[pending_read];
  assign head_position           = position_memory[pending_read];

  // A result of another epoch, or of an entry a skip removed, is squashed.
  assign arrival_live = arrived_valid && arrived_epoch == request_epoch && head_valid &&
                        head_position == arrived_position;

  // Positions rise through the ring, so the entries a skip removes run on
  // from the read slot, and the read slot moves to the first slot after
  // them. The ring is never full, so that slot always exists, and it is
  // found from registers alone without counting the entries.
  always_comb begin
    pending_pruned = prune_mask & pending_valid;
    prune_any      = pending_pruned != '0;
    prune_end      = {pending_pruned[PENDING_SLOTS-2:0], pending_pruned[PENDING_SLOTS-1]} & ~pending_pruned;
    prune_end_slot = '0;
    for (int slot = 0; slot < PENDING_SLOTS; slot++)
      if (prune_end[slot]) prune_end_slot = prune_end_slot | PENDING_BITS'(slot);
    pending_removed = pending_pruned | (arrival_live ? read_select : '0);
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      pending_valid    <= '0;
      pending_position <= '0;
      write_select     <= PENDING_SLOTS'(1);
      pending_write    <= '0;
      write_after      <= PENDING_BITS'(1);
      read_select      <= PENDING_SLOTS'(1);
      pending_read     <= '0;
      read_after       <= PENDING_BITS'(1);
      prune_mask       <= '0;
      pending_flush    <= 1'b0;
    end else if (pending_flush) begin
      pending_valid <= '0;
      read_select   <= write_select;
      pending_read  <= pending_write;
      read_after    <= write_after;
      prune_mask    <= '0;
      pending_flush <= epoch_advance;
    end else begin
      pending_flush <= epoch_advance;
      for (int slot = 0; slot < PENDING_SLOTS; slot++)
        prune_mask[slot] <= skip_valid && pending_valid[slot] && below_skip[slot + 1];

      pending_valid <= pending_valid & ~pending_removed;
      if (prune_any) begin
        read_select  <= prune_end;
        pending_read <= prune_end_slot;
        read_after   <= slot_after(prune_end_slot);
      end else if (arrival_live) begin
        read_select  <= {read_select[PENDING_SLOTS-2:0], read_select[PENDING_SLOTS-1]};
        pending_read <= read_after;
        read_after   <= slot_after(read_after);
      end
      if (pending_store) begin
        for (int slot = 0; slot < PENDING_SLOTS; slot++)
          if (write_select[slot]) begin
            pending_valid[slot]    <= 1'b1;
            pending_position[slot] <= stored_position;
          end
        write_select  <= {write_select[PENDING_SLOTS-2:0], write_select[PENDING_SLOTS-1]};
        pending_write <= write_after;
        write_after   <= slot_after(write_after);
      end
    end
  end

  //--------------------------------------------------------------------------
  // Positions in flight, indexed by cycles since the arrival

  // Slot n holds the result that arrived n - 4 cycles ago, which is the age
  // of a head's grant and one less than a second's. Every result is decided
  // in slot 7.
  logic [SECOND_WINDOW+4:5]       flight_valid;
  logic [SECOND_WINDOW+4:5]       flight_lookup;
  logic [SECOND_WINDOW+7:8]       flight_kept;
  logic [SECOND_WINDOW+4:5]       flight_squashed;
  logic [8:5]                     flight_second;
  logic [8:5][11:0]               flight_position;
  logic [SECOND_WINDOW+4:5][10:0] flight_hash;
  logic                           flight_zero5;
  logic [63:0]                    flight_bytes5;
  logic                           entering_squashed;

  logic              decide_keep;
  logic              decide_any;
  logic              squash_young;
  logic              squash_all;

  assign tracker_empty = !request_valid && pending_valid == '0 && flight_valid[11:5] == '0;

  // A flush squashes every position younger than the one being decided.
  assign squash_young      = flush || finish;
  assign squash_all        = stop_page;
  assign entering_squashed = squash_young || squash_all || !scan_active;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      flight_valid    <= '0;
      flight_lookup   <= '0;
      flight_kept     <= '0;
      flight_squashed <= '0;
      insert_keep     <= 1'b0;
      insert_second   <= 1'b0;
      insert_position <= '0;
    end else begin
      flight_valid    <= {flight_valid[SECOND_WINDOW+3:5], arrival_live};
      flight_lookup   <= {flight_lookup[SECOND_WINDOW+3:5], arrival_live && !arrived_zero};
      flight_kept     <= {flight_kept[SECOND_WINDOW+6:8], decide_any && decide_keep};
      flight_squashed <= {flight_squashed[SECOND_WINDOW+3:8],
                          flight_squashed[7] || (decide_any && !decide_keep) || squash_all,
                          flight_squashed[6:5] | {2{squash_young || squash_all}},
                          entering_squashed};

      // name the booking that the decision answers
      insert_keep     <= flight_valid[8] && flight_lookup[8] && flight_kept[8];
      insert_second   <= flight_second[8];
      insert_position <= flight_position[8];
    end
  end

  always_ff @(posedge core_clk) begin
    flight_second   <= {flight_second[7:5], arrived_second};
    flight_position <= {flight_position[7:5], arrived_position};
    flight_hash     <= {flight_hash[SECOND_WINDOW+3:5], head_hash};
    flight_zero5    <= arrived_zero;
    flight_bytes5   <= head_bytes;
  end

  //--------------------------------------------------------------------------
  // Forwarding from the stream's own positions still in flight

  // A lookup reads its bank at the end of the cycle after its grant. The
  // inserts of its stream's grants from twelve cycles before up to its own
  // grant are written at that edge or later, and a read beside a write of
  // the same row is undefined, so all of them are forwarded. A stream is
  // granted on alternate cycles, and a second's result arrives a cycle after
  // its head's, so those are the positions that arrived in the twelve cycles
  // before a head and in the thirteen before a second, its own head
  // included. A forwarded candidate is compared with the bytes its source was
  // issued with, and both are kept with the source position by arrival cycle.
  logic [SECOND_WINDOW-1:0] forward_match;
  logic [2:0]               forward_young;
  logic [SECOND_WINDOW-1:3] forward_old;
  logic [3:0]               forward_near_first;
  logic [3:0]               forward_near_row;
  logic [3:0]               forward_far_first;
  logic [3:0]               forward_far_row;
  logic [3:0]               forward_old_first;
  logic [3:0]               forward_old_row;
  logic [3:0]               forward_first;
  logic [3:0]               forward_row;
  logic                     forward_use5;
  logic [75:0]              history [16];
  logic [3:0]               history_slot;
  logic [3:0]               history_newest;
  logic [3:0]               forward_row6;
  logic                     forward_compare6;
  logic [11:0]              forward_position6;
  logic [63:0]              forward_bytes6;

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < SECOND_WINDOW; index++)
      forward_match[index] <= flight_valid[index + 5] && flight_lookup[index + 5] &&
                              !flight_squashed[index + 5] && flight_hash[index + 5] == head_hash &&
                              (index < HEAD_WINDOW || arrived_second);
  end

  // Let the youngest older position win. Only slots 6 to 8 take new squash
  // flags, so a match registered from slot 8 or above already holds the
  // flag of its source. The older matches are picked from registers alone,
  // and the three youngest, which may still be squashed, are put in front.
  always_comb begin
    forward_young     = forward_match[2:0] & ~flight_squashed[8:6];
    forward_old       = forward_match[SECOND_WINDOW-1:3];
    {forward_near_first, forward_near_row} = '0;
    for (int index = 7; index >= 3; index--)
      if (forward_match[index]) {forward_near_first, forward_near_row} = {4'(index), history_newest - 4'(index)};
    {forward_far_first, forward_far_row} = '0;
    for (int index = SECOND_WINDOW - 1; index >= 8; index--)
      if (forward_match[index]) {forward_far_first, forward_far_row} = {4'(index), history_newest - 4'(index)};
    {forward_old_first, forward_old_row} = forward_match[7:3] != '0 ? {forward_near_first, forward_near_row}
                                                                    : {forward_far_first, forward_far_row};
    if (forward_young[0])      {forward_first, forward_row} = {4'd0, history_newest};
    else if (forward_young[1]) {forward_first, forward_row} = {4'd1, history_newest - 4'd1};
    else if (forward_young[2]) {forward_first, forward_row} = {4'd2, history_newest - 4'd2};
    else                       {forward_first, forward_row} = {forward_old_first, forward_old_row};
  end

  // Each possible row is formed from the slot written in the cycle before,
  // so that the pick selects a row directly and no subtraction follows it.
  // The row is registered and read a cycle later, beside the compare. The
  // two rows written meanwhile are older than any row the window reaches.
  assign forward_use5                        = (forward_young != '0 || forward_old != '0) && !flight_zero5;
  assign {forward_position6, forward_bytes6} = history[forward_row6];

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      history_slot   <= '0;
      history_newest <= 4'hF;
    end else begin
      history_slot   <= history_slot + 1'b1;
      history_newest <= history_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    history[history_slot] <= {flight_position[5], flight_bytes5};
  end

  //--------------------------------------------------------------------------
  // Candidate read on copy B and the short compare

  // The bank candidate is read as the result arrives, and a forwarded
  // candidate replaces it in the compare two cycles later.
  logic        candidate_valid4;
  logic [11:0] candidate_position4;

  logic        candidate_valid5;
  logic [11:0] candidate_position5;
  logic        candidate_blind5;
  logic        candidate_read5;

  logic        candidate_valid6;
  logic [11:0] candidate_bank6;
  logic [11:0] candidate_position6;
  logic [1:0]  candidate_lane6;
  logic        candidate_blind6;
  logic        forward_valid6;
  logic [3:0]  forward_distance6;
  logic [63:0] candidate_data6;
  logic [7:0]  candidate_bits6;
  logic        candidate_check6;
  logic        candidate_parity7;

  logic        decide_match;
  // Declare these ahead of their first use, which Icarus needs.
  logic [2:0]  rotation_next;
  logic        extend_generation;
  logic        extend_compare_valid;
  logic        extend_compare_generation;
  logic [3:0]  extend_compare_lead;
  logic        decide_extend;
  logic [3:0]  decide_length;
  logic        decide_blind;
  logic        decide_forward_valid;
  logic [6:0]  decide_quotient;

  assign candidate_valid4    = arrived_zero || arrived_hit;
  assign candidate_position4 = arrived_zero ? arrived_position - 12'd1 : arrived_candidate;
  // Read copy B for any arriving result, so that its enable does not wait for
  // the store, and check the parity only for a result that belongs here.
  assign candidate_read      = arrived_valid && candidate_valid4 && !extend_read;
  assign candidate_word      = candidate_position4[11:2];

  always_ff @(posedge core_clk) begin
    candidate_valid5    <= candidate_valid4;
    candidate_position5 <= candidate_position4;
    candidate_blind5    <= extend_read;
    candidate_read5     <= candidate_read && arrival_live;

    candidate_valid6    <= candidate_valid5 || forward_use5;
    candidate_bank6     <= candidate_position5;
    candidate_lane6     <= forward_use5 ? 2'd0 : candidate_position5[1:0];
    candidate_blind6    <= candidate_blind5;
    forward_valid6      <= forward_use5;
    forward_compare6    <= forward_use5 && !extend_read_valid;
    forward_distance6   <= forward_first + 4'd1;
    forward_row6        <= forward_row;
    candidate_data6     <= pair_data(scan_b_words, rotation_next[2]);
    candidate_bits6     <= pair_parity(scan_b_words, rotation_next[2]);
    candidate_check6    <= candidate_read5 && !forward_use5;
  end

  assign candidate_position6 = forward_valid6 ? forward_position6 : candidate_bank6;
  assign copy_b_fails        = parity_fails(candidate_data6, candidate_bits6);

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) candidate_parity7 <= 1'b0;
    else            candidate_parity7 <= candidate_check6 && copy_b_fails;
  end

  // The candidate and the extension share one set of byte comparators,
  // because copy B holds only one of their reads and a candidate whose read
  // was taken is never used. Byte i of a stored pair read from offset o with
  // swap s sits in lane (4s + o + i) mod 8, so copy B is rotated by the
  // difference of the two start lanes and the extension turns the equal
  // lanes back into byte order.
  logic [63:0]      compare_current;
  logic [1:0]       compare_rotation;
  logic [2:0]       compare_start;
  logic [2:0]       source_start;
  logic [2:0]       current_start;
  logic [7:0]       rotated_same;
  logic [7:0]       compare_same;

  assign source_start  = {read_b_swap, extend_read_source_offset};
  assign current_start = {read_a_swap[scan_slot], extend_read_current_offset};

  // Copy B is rotated by four lanes as it is registered, which leaves two
  // steps for the compare cycle.
  assign rotation_next = extend_read_valid ? source_start - current_start
                                           : {read_b_swap, candidate_position5[1:0]};

  always_ff @(posedge core_clk) begin
    compare_current  <= extend_read_valid ? scan_a_even_data : flight_bytes5;
    compare_rotation <= rotation_next[1:0];
    compare_start    <= current_start;
  end

  // turn the lanes of an extension read into byte order
  always_comb begin
    for (int index = 0; index < 8; index++)
      compare_same[index] = rotated_same[(32'(compare_start) + index) % 8];
  end

  // compare up to eight bytes, as many as the candidate read holds
  logic        compare_match;
  logic        compare_extend;
  logic [3:0]  compare_lead;
  logic [6:0]  quotient6;

  candidate_compare compare (
    .current       (compare_current),
    .copy_b        (candidate_data6),
    .rotation      (compare_rotation),
    .forwarded     (forward_bytes6),
    .use_forwarded (forward_compare6),
    .candidate     (candidate_valid6 && !candidate_blind6),
    .lane          (candidate_lane6),
    .page_left     (~flight_position[6]),
    .rotated_same  (rotated_same),
    .match         (compare_match),
    .extend        (compare_extend),
    .length        (compare_lead)
  );

  assign quotient6 = 7'((flight_position[6] - literal_start[11:0]) >> 5);

  // Sums and distances for the decision are formed a cycle early. The issue
  // distances take the youngest and the issue position as they stand in the
  // decision cycle. A decision in between that moves issue also squashes the
  // decided position, so they are exact whenever they are used.
  logic [12:0] decide_ahead;
  logic [12:0] youngest_ahead6;
  logic [12:0] issue_ahead6;
  logic [4:0]  issued_ahead6;
  logic        decide_ahead_valid;
  logic [3:0]  decide_issue_ahead;
  logic        decide_issue_far;
  logic [11:0] decide_distance;
  logic [11:0] decide_room;
  logic [12:0] decide_after;
  logic        step_one;
  logic [6:0]  step_quotient;
  logic [6:0]  decide_step;

  // a difference is negative when the position lies behind
  assign youngest_ahead6 = 13'(youngest) - 13'(flight_position[6]);
  assign issue_ahead6    = position_now - 13'(flight_position[6]);
  assign issue_step_low  = issue_quotient[3:0] + 4'd1;
  assign issue_step_wide = issue_quotient[6:4] != '0 || issue_quotient[3:0] == 4'hF;
  assign issued_ahead6   = nibble_sum(issue_ahead6[3:0], issue_step_low, 1'b0);

  always_ff @(posedge core_clk) begin
    decide_match            <= compare_match;
    decide_extend           <= compare_extend;
    decide_length           <= compare_lead;
    decide_blind            <= candidate_valid6 && candidate_blind6;
    decide_forward_valid    <= forward_valid6;
    decide_quotient         <= quotient6;
    decide_ahead            <= issue ? issue_ahead6 : youngest_ahead6;
    decide_ahead_valid      <= issue ? !issue_ahead6[12] : youngest_valid && !youngest_ahead6[12];
    decide_issue_ahead      <= issue ? issued_ahead6[3:0] : issue_ahead6[3:0];
    decide_issue_far        <= issue_ahead6[12:4] != '0 ||
                               (issue && (issued_ahead6[4] || issue_step_wide));
    decide_distance         <= flight_position[6] - candidate_position6;
    decide_room             <= 12'(lzo_pkg::LAST_LOOKUP) - flight_position[6];
  end

  // A miss right after a match or a zero run steps by one. The step is held
  // less one, and the one enters as the adder's carry. The tests on the
  // step select by step_one last, because it follows the decision of the
  // cycle before. A kept match and a kept literal step share one adder
  // selected by decide_match, because each is used only after its own kind
  // of decision. The extra low bit carries the one of a literal step.
  always_comb begin
    step_one           = literal_start_moved || extend_done;
    step_quotient      = step_one ? 7'd0 : decide_quotient;
    decide_step        = decide_match ? 7'(decide_length) : step_quotient;
    decide_after       = 13'(({1'b0, flight_position[7], 1'b1} + {6'd0, decide_step, !decide_match}) >> 1);
  end

  // Form each possible restart offset from registers. The targets that
  // do not follow this cycle's decision share one adder.
  logic [11:0] window_term;
  logic [11:0] offset_held;
  logic [11:0] offset_after;

  assign window_term          = ~{window_base, 2'b00};
  assign offset_held          = (completing ? extend_end[11:0] : expected[11:0]) + window_term;
  assign offset_after = decide_after[11:0] + window_term;

  //--------------------------------------------------------------------------
  // In-order decision

  logic        extend_start;
  logic [11:0] extend_position;
  logic [11:0] extend_distance;
  logic [12:0] run_end;
  logic        push;
  logic [51:0] push_data;
  logic [11:0] decide_position;
  logic        source_kept;
  logic        expected_moved;
  logic        match_settled;

  assign decide_position = flight_position[7];

  // A source one cycle older than the decided position was decided in the
  // cycle before. The flag of any older source is selected a cycle early.
  logic        source_adjacent;
  logic        source_older_kept;

  always_ff @(posedge core_clk) begin
    source_adjacent   <= forward_distance6 == 4'd1;
    source_older_kept <= 1'b0;
    for (int distance = 2; distance <= SECOND_WINDOW; distance++)
      if (forward_distance6 == 4'(distance)) source_older_kept <= flight_kept[6 + distance];
  end

  assign source_kept = source_adjacent ? flight_kept[8] : source_older_kept;

  function automatic logic [51:0] command_word(input logic [12:0] run_start,
                                               input logic [12:0] run_length,
                                               input logic [12:0] length,
                                               input logic [11:0] distance,
                                               input logic last);
    command_word = {last, distance, length, run_length, run_start};
  endfunction

  // settle a finished extension a cycle after its last compare
  logic        completing;
  logic        completion_end;
  logic        completion_ahead;
  logic [12:0] completion_bound;
  logic        keep_short;
  logic        keep_literal;

  // The decided position is compared with the expected position and the
  // extension end a cycle early, against each value they can take, and the
  // flags follow the registers' own updates (see below the decision).
  logic        expected_below;
  logic        expected_equal;
  logic        extend_below;
  logic        extend_equal;

  assign completing       = extend_done && scan_active && !final_pending;
  // Compare the youngest position with the end that the extension's last
  // step formed in the cycle before, where a finished extension settles.
  assign completion_ahead = youngest_valid && 13'(youngest) >= completion_bound;

  always_comb begin : decide
    logic        pending;
    logic        entry;
    logic        bad;
    logic        below_end;
    logic        below;
    logic        equal;
    logic        entry_restart;
    logic        short_end;
    logic        short_ahead;
    logic        literal_end;
    logic        literal_ahead;
    logic        entry_open;
    logic        step_restarts;
    logic        step_ends;

    pending = extend_busy && !extend_done;
    entry   = flight_valid[7] && !flight_squashed[7] && scan_active && !final_pending &&
                !(completing && completion_end);
    bad       = (decide_forward_valid && !source_kept) || decide_blind;
    below_end = extend_below;
    below     = (completing || pending) ? below_end : expected_below;
    equal     = completing ? extend_equal : expected_equal;

    // keep the expected position, squash positions inside a match, restart elsewhere
    decide_any    = entry;
    entry_open    = entry && !pending && !below;
    entry_restart = entry_open && (!equal || bad);
    decide_keep   = entry_open && equal && !bad;
    keep_short    = decide_keep && decide_match && !decide_extend;
    keep_literal  = decide_keep && !decide_match;
    extend_start  = decide_keep && decide_match && decide_extend;

    // Test every outcome of a kept step on registers alone, so that the
    // compare with the expected position is the last input of the result.
    // The end tests compare each step with the room left before the last
    // lookup, which keeps the sums off this path.
    short_end     = decide_room[11:4] == '0 && decide_length > decide_room[3:0];
    short_ahead   = (decide_ahead_valid && (decide_ahead[12:4] != '0 || decide_ahead[3:0] >= decide_length)) ||
                    (!decide_issue_far && decide_issue_ahead <= decide_length);
    literal_end   = step_one ? decide_room == '0 : decide_room[11:8] == '0 && 8'(decide_quotient) >= decide_room[7:0];
    literal_ahead = decide_ahead_valid && (step_one ? decide_ahead != '0
                                                    : decide_ahead[12:8] != '0 || decide_ahead[7:0] > 8'(decide_quotient));
    step_restarts = decide_match ? !decide_extend && !short_end && !short_ahead
                                 : !literal_end && !literal_ahead;
    step_ends     = decide_match ? !decide_extend && short_end : literal_end;

    // Carry issue on to the end of a short match that it has not reached.
    // The test leaves out the checks that restart, because the restart then
    // sets the issue registers again before they are used.
    redirect = entry_open && decide_match && !decide_extend &&
               !decide_issue_far && decide_issue_ahead < decide_length;

    expected_moved = completing || keep_short || keep_literal;
    match_settled  = completing || keep_short;
    expected_next  = keep_short || keep_literal ? decide_after :
                     completing                 ? extend_end : expected;
    literal_start_update       = completing || keep_short;
    literal_start_next         = keep_short       ? decide_after :
                                 extend_finishing ? extend_end_next : literal_start;
    literal_start_update_value = literal_start_next[11:0];

    // End the scan, or resume issue where the parse goes next. An open entry
    // is kept or restarted, and otherwise a finished extension settles.
    finish  = entry_open ? equal && !bad && step_ends
                         : completing && completion_end;
    restart = entry_open ? entry_restart || step_restarts
                         : completing && !completion_end && !completion_ahead;
    flush   = restart || (entry && pending && !below_end);

    restart_target        = expected_next[11:0];
    restart_literal_start = literal_start_next[11:0];
    restart_offset        = keep_short || keep_literal ? offset_after : offset_held;

    // Push one command a cycle: an extension at its last compare, a short
    // match or the final run. The extension pushes and moves the literal
    // start a cycle before it completes, so that a short match decided as it
    // completes finds the push free and its empty literal run in place.
    push = push_final || extend_finishing || keep_short;
  end

  // Compare the position decided next with the value that the expected
  // position and the extension end take in the next cycle. A completing
  // extension has just taken its last step, so its end and issue tests use
  // the end after that step.
  logic [12:0] position_next;
  logic        extend_stepping;

  function automatic logic [1:0] order(input logic [12:0] position, input logic [12:0] bound);
    order = {position < bound, position == bound};
  endfunction

  // Order a position given by its signed distance past a base against base
  // + length. Lengths stay below 16, so the compare is cut to four bits.
  function automatic logic [1:0] order_near(input logic [13:0] past, input logic [3:0] length);
    order_near = {past[13] || (past[12:4] == '0 && past[3:0] < length),
                  !past[13] && past[12:4] == '0 && past[3:0] == length};
  endfunction

  // A value formed by adding a step to the decided position or to the
  // extension end is compared through the distance past that base, so the
  // adders stay off the path. Only the equal test of a literal step takes
  // its sum, which is formed from registers.
  logic [13:0] decided_past;
  logic [13:0] extend_past;

  assign position_next   = 13'(flight_position[6]);
  assign decided_past    = 14'(position_next) - 14'(flight_position[7]);
  assign extend_past     = 14'(position_next) - 14'(extend_end);
  assign extend_stepping = extend_compare_valid && extend_compare_generation == extend_generation && extend_busy;

  always_ff @(posedge core_clk) begin
    if (!scan_active)      {expected_below, expected_equal} <= order(position_next, 13'd0);
    else if (keep_short)   {expected_below, expected_equal} <= order_near(decided_past, decide_length);
    else if (keep_literal) {expected_below, expected_equal} <= {decided_past[13] || (decided_past[12:8] == '0 &&
                                                                 decided_past[7:0] <= 8'(step_quotient)),
                                                                position_next == decide_after};
    else if (completing)   {expected_below, expected_equal} <= order_near(extend_past, 4'd0);
    else                   {expected_below, expected_equal} <= order(position_next, expected);

    if (extend_start)         {extend_below, extend_equal} <= order_near(decided_past, decide_length);
    else if (extend_stepping) {extend_below, extend_equal} <= order_near(extend_past, extend_compare_lead);
    else                      {extend_below, extend_equal} <= order_near(extend_past, 4'd0);

    completion_end    <= past_last(extend_end_next);
    completion_bound  <= extend_end_next;
  end

  // The window offset of the match end, counted from the window as it stands
  // after this cycle's jump or slide. A redirect follows only an issue that
  // lies behind the match end, so its step fits four bits.
  logic [3:0] redirect_step;
  logic [3:0] redirect_base;

  assign redirect_step        = decide_length - decide_issue_ahead;
  assign redirect_base        = {!jump_now && !shift_now && offset_now[3],
                                 jump_now ? position_before[2:0] : offset_now[2:0]};
  assign redirect_offset      = nibble_sum(redirect_base, redirect_step, 1'b0);
  assign redirect_target = decide_after;

  // Select the word from registered state, in the order final run, extension,
  // short match. It is written only with push.
  always_comb begin
    run_end = final_pending ? 13'(lzo_pkg::PAGE_BYTES) :
              extend_busy   ? 13'(extend_position) : 13'(decide_position);
    if (final_pending)
      push_data = command_word(literal_start, run_end - literal_start, 13'd0, 12'd0, 1'b1);
    else if (extend_busy)
      push_data = command_word(literal_start, run_end - literal_start,
                               extend_end_next - 13'(extend_position), extend_distance, 1'b0);
    else
      push_data = command_word(literal_start, run_end - literal_start, 13'(decide_length), decide_distance,
                               1'b0);
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      expected            <= '0;
      literal_start       <= '0;
      literal_start_moved <= 1'b0;
    end else if (!scan_active) begin
      expected            <= '0;
      literal_start       <= '0;
      literal_start_moved <= 1'b0;
    end else begin
      if (expected_moved) expected <= expected_next;
      literal_start_moved <= literal_start_update;
      literal_start       <= literal_start_next;
    end
  end

  // Send the end of a settled match, so the hash unit drops the queued
  // positions inside it.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      skip_valid    <= 1'b0;
      skip_position <= '0;
    end else begin
      skip_valid <= match_settled && !epoch_advance;
      if (match_settled) skip_position <= expected_next[11:0];
    end
  end

  //--------------------------------------------------------------------------
  // Match extension on both copies

  // The first read settles most matches. Only when it shows more equal bytes
  // does the extension stream, and then issue stops until the length is known.
  logic        extend_probe;
  logic [1:0]  extend_current_offset;
  logic [1:0]  extend_source_offset;
  logic [3:0]  extend_chunk;
  logic        extend_near_end;
  logic [3:0]  extend_left;
  logic        extend_last;

  logic        extend_data_valid;
  logic        extend_data_generation;
  logic [3:0]  extend_data_chunk;
  logic [3:0]  extend_data_left;
  logic        extend_data_last;

  logic [7:0]  extend_compare_equal;
  logic [3:0]  extend_compare_usable;
  logic        extend_compare_page_end;

  logic        extend_read_generation;
  logic [3:0]  extend_read_chunk;
  logic [3:0]  extend_read_left;
  logic        extend_read_last;
  logic        extend_parity;

  // The source stays the match distance behind the current position.
  assign extend_source         = extend_current[11:0] - extend_distance;
  assign extend_current_offset = extend_current[1:0];
  assign extend_source_offset  = extend_source[1:0];
  assign extend_chunk          = 4'd8 - 4'((extend_current_offset > extend_source_offset) ?
                                           extend_current_offset : extend_source_offset);

  // An extension reads only below the page end, so only its last eight
  // positions leave fewer than eight bytes.
  assign extend_near_end       = &extend_current[11:3];
  assign extend_left           = extend_near_end ? 4'd8 - 4'(extend_current[2:0]) : 4'd8;
  assign extend_last           = extend_near_end && extend_left <= extend_chunk;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      extend_busy          <= 1'b0;
      extend_probe         <= 1'b0;
      extend_reading       <= 1'b0;
      extend_streaming     <= 1'b0;
      extend_done          <= 1'b0;
      extend_generation    <= 1'b0;
      extend_read_valid    <= 1'b0;
      extend_data_valid    <= 1'b0;
      extend_compare_valid <= 1'b0;
      extend_parity        <= 1'b0;
    end else begin
      extend_done   <= 1'b0;
      extend_parity <= 1'b0;

      // step the read addresses
      extend_read_valid <= extend_read;
      if (extend_read) begin
        extend_current <= extend_current + 13'(extend_chunk);
        if (extend_probe) extend_reading <= 1'b0;
      end

      // check the parity of the data
      extend_data_valid <= extend_read_valid;
      if (extend_data_valid)
        extend_parity <= copy_a_fails || copy_b_fails;

      // move the data on to the compare
      extend_compare_valid <= extend_data_valid;

      // count the equal bytes and stop at the first difference
      if (extend_compare_valid && extend_compare_generation == extend_generation && extend_busy) begin
        extend_end <= extend_end_next;
        if (extend_finishing) begin
          extend_done      <= 1'b1;
          extend_busy      <= 1'b0;
          extend_reading   <= 1'b0;
          extend_streaming <= 1'b0;
        end else if (extend_probe) begin
          extend_probe     <= 1'b0;
          extend_reading   <= 1'b1;
          extend_streaming <= 1'b1;
        end
      end

      if (extend_start) begin
        extend_busy       <= 1'b1;
        extend_probe      <= 1'b1;
        extend_reading    <= 1'b1;
        extend_streaming  <= 1'b0;
        extend_generation <= !extend_generation;
        extend_current    <= 13'(decide_position) + 13'(decide_length);
        extend_end        <= 13'(decide_position) + 13'(decide_length);
        extend_position   <= decide_position;
        extend_distance   <= decide_distance;
      end

      if (stop_page || !scan_active) begin
        extend_busy      <= 1'b0;
        extend_reading   <= 1'b0;
        extend_streaming <= 1'b0;
        extend_done      <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    extend_read_generation     <= extend_generation;
    extend_read_current_offset <= extend_current_offset;
    extend_read_source_offset  <= extend_source_offset;
    extend_read_chunk          <= extend_chunk;
    extend_read_left           <= extend_left;
    extend_read_last           <= extend_last;

    extend_data_generation     <= extend_read_generation;
    extend_data_chunk          <= extend_read_chunk;
    extend_data_left           <= extend_read_left;
    extend_data_last           <= extend_read_last;

    extend_compare_generation <= extend_data_generation;
    extend_compare_usable     <= extend_data_chunk <= extend_data_left ? extend_data_chunk
                                                                        : extend_data_left;
    extend_compare_page_end   <= extend_data_last;
    for (int index = 0; index < 8; index++)
      extend_compare_equal[index] <= 4'(index) < extend_data_chunk && 4'(index) < extend_data_left &&
                                     compare_same[index];
  end

  always_comb begin
    extend_compare_lead = 4'd0;
    for (int index = 7; index >= 0; index--)
      if (!extend_compare_equal[index]) extend_compare_lead = 4'(index);
    if (extend_compare_equal == 8'hFF) extend_compare_lead = 4'd8;
  end

  // end at the first difference or at the page end
  assign extend_end_next  = extend_end + 13'(extend_compare_lead);
  assign extend_finishing = extend_compare_valid && extend_compare_generation == extend_generation &&
                            extend_busy &&
                            (extend_compare_lead < extend_compare_usable || extend_compare_page_end);

  //--------------------------------------------------------------------------
  // Parity and abort

  // Land the abort beside the engine, and act on it only for the slot in scan.
  logic abort_arrived;
  logic abort_slot_arrived;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      abort_arrived      <= 1'b0;
      abort_slot_arrived <= 1'b0;
    end else begin
      abort_arrived      <= abort;
      abort_slot_arrived <= abort_slot;
    end
  end

  assign parity_fault = scan_active && (fill_parity || candidate_parity7 || extend_parity);
  assign stop_page    = scan_active && (parity_fault || (abort_arrived && abort_slot_arrived == scan_slot));

  //--------------------------------------------------------------------------
  // Command queue

  logic [51:0] queue_head;
  logic        queue_pop;

  command_fifo #(.WIDTH(52), .DEPTH_BITS(4)) commands (
    .clk       (core_clk),
    .reset     (core_reset),
    .clear     (stop_page),
    .push      (push && !stop_page),
    .push_data (push_data),
    .pop       (queue_pop),
    .head      (queue_head),
    .not_empty (queue_not_empty),
    .count     (queue_count)
  );

  // Send the head against a credit of the output unit's receive queue. The
  // command leaves from a register here and each credit lands in one, so
  // neither crosses to the output unit in the cycle it is made. A command
  // sent in the cycle the queue is cleared still goes and is dropped there.
  localparam int COMMAND_CREDITS = 8;

  logic [3:0] command_credits;
  logic       command_taken_arrived;

  assign queue_pop     = queue_not_empty && command_credits != '0;
  assign commands_home = command_credits == 4'(COMMAND_CREDITS);

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      command_valid         <= 1'b0;
      command_taken_arrived <= 1'b0;
      command_credits       <= 4'(COMMAND_CREDITS);
    end else begin
      command_valid         <= queue_pop;
      command_taken_arrived <= command_taken;
      command_credits       <= command_credits - 4'(queue_pop) + 4'(command_taken_arrived);
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_pop) begin
      command_literal_start  <= queue_head[12:0];
      command_literal_length <= queue_head[25:13];
      command_match_length   <= queue_head[38:26];
      command_match_distance <= queue_head[50:39];
      command_last           <= queue_head[51];
    end
  end

`ifndef SYNTHESIS
  // The checks of the store slot and the scan state wait for the first
  // reset, because until then the flops hold random start values in
  // simulation.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk or posedge core_reset) begin
    if (core_reset) reset_seen <= 1'b1;
  end

  // flag more entries than the bound, a memory write into a slot that still
  // waits, and a skip that removes other than a run from the read slot
  always_ff @(posedge core_clk) begin
    if ($countones(pending_valid) > CREDITS + 2)
      $error("page_engine: the store of issued positions overflowed");
    if (reset_seen && pending_valid[pending_write])
      $error("page_engine: the store wrote a slot that still waits");
    if (!pending_flush && prune_any && ((pending_pruned & read_select) == '0 || !$onehot(prune_end)))
      $error("page_engine: a skip removed entries that do not run from the read slot");
  end

  // The issue, expected and literal start registers are reset through the
  // idle time, which is exact only while nothing moves them outside a scan.
  always_ff @(posedge core_clk) begin
    if (reset_seen && !scan_active && (issue_active || restart_pending || extend_busy || redirect ||
                                        literal_start_update || expected_moved || extend_finishing))
      $error("page_engine: scan state moved outside a scan");
  end
`endif

endmodule


// Candidate byte compare
//
// Synthesis maps this block apart from the engine, so that its compares are
// mapped at their least depth. Inside the engine they were mapped up to nine
// LUTs deep after the history memory, which grade 7 could not route in one
// cycle.
(* keep_hierarchy *)
module candidate_compare (
  input  logic [63:0] current,
  input  logic [63:0] copy_b,
  input  logic [1:0]  rotation,
  input  logic [63:0] forwarded,
  input  logic        use_forwarded,
  input  logic        candidate,
  input  logic [1:0]  lane,
  input  logic [11:0] page_left,
  output logic [7:0]  rotated_same,
  output logic        match,
  output logic        extend,
  output logic [3:0]  length
);

  logic [7:0][7:0] rotate_four;
  logic [7:0][7:0] rotate_two;
  logic [7:0][7:0] rotate_one;
  logic [7:0]      lane_same;
  logic [7:0]      usable;
  logic [7:0]      reach;
  logic [7:0]      equal;
  logic [3:0]      available;
  logic [3:0]      more;

  // rotate copy B and compare lane by lane, or take the forwarded bytes as they are
  always_comb begin
    for (int index = 0; index < 8; index++)
      rotate_four[index] = copy_b[8 * index +: 8];
    for (int index = 0; index < 8; index++)
      rotate_two[index] = rotation[1] ? rotate_four[(index + 2) % 8] : rotate_four[index];
    for (int index = 0; index < 8; index++)
      rotate_one[index] = rotation[0] ? rotate_two[(index + 1) % 8] : rotate_two[index];
    for (int index = 0; index < 8; index++) begin
      rotated_same[index] = current[8 * index +: 8] == rotate_one[index];
      lane_same[index]    = use_forwarded ? current[8 * index +: 8] == forwarded[8 * index +: 8]
                                          : rotated_same[index];
    end
  end

  // count only the bytes that the read holds and the page has
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      reach[index]  = 32'(lane) + index <= 7;
      usable[index] = reach[index] && (page_left[11:3] != '0 || 3'(index) <= page_left[2:0]);
      equal[index]  = usable[index] && lane_same[index];
    end
    available = 4'd8 - 4'(lane);
  end

  assign match = candidate && equal[3:0] == 4'hF;

  // extend when all usable bytes are equal and the page goes on past them
  assign extend = (lane_same | ~reach) == 8'hFF &&
                  (page_left[11:3] != '0 || 4'(page_left[2:0]) >= available);

  // Count the equal bytes of a match from its first four, which are equal
  // whenever the length is used. The count is written in gates, because a
  // priority select ending in a constant is mapped to the flip-flop's
  // synchronous reset, which is slower than its data input.
  assign more   = equal[7:4];
  assign length = {&more,
                   !(&more),
                   &more[1:0] && !(&more[3:2]),
                   (more[0] && !more[1]) || (&more[2:0] && !more[3])};

endmodule
