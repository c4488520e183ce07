// Lookup request queue of one stream
module lookup_queue
#(
  parameter int STREAM = 0
) (
  input  logic                                 core_clk,
  input  logic                                 core_reset,
  input  logic                                 clear_done,

  input  logic                                 request_valid,
  input  logic                                 request_zero,
  input  logic [lzo_pkg::POSITION_BITS-1:0]    request_position,
  input  logic [lzo_pkg::HASH_BITS-1:0]        request_hash,
  input  logic [lzo_pkg::EPOCH_BITS-1:0]       request_epoch,
  input  logic                                 skip_valid,
  input  logic [lzo_pkg::POSITION_BITS-1:0]    skip_position,
  input  logic                                 page_end,

  output logic [lzo_pkg::CREDIT_BITS-1:0]      credit_count,
  output logic [lzo_pkg::EPOCH_BITS-1:0]       credit_epoch,
  output logic                                 result_valid,
  output logic                                 result_zero,
  output logic                                 result_second,
  output logic [lzo_pkg::POSITION_BITS-1:0]    result_position,
  output logic [lzo_pkg::EPOCH_BITS-1:0]       result_epoch,
  output logic                                 conflict,

  output logic                                 head_request,
  output logic                                 second_request,
  output logic [3:0]                           head_bank,
  output logic [3:0]                           second_bank,
  output logic [lzo_pkg::HASH_BITS-5:0]        head_row,
  output logic [lzo_pkg::HASH_BITS-5:0]        second_row,
  input  logic                                 grant_head,
  input  logic                                 grant_second,
  output logic                                 page_end_arrived
);

  localparam int INDEX_BITS = 3;
  localparam int RING       = 1 << INDEX_BITS;
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam int ENTRY_BITS = 1 + lzo_pkg::POSITION_BITS + lzo_pkg::HASH_BITS;
  localparam bit PHASE      = 1'(STREAM % 2);

  // Arrival registers
  logic                               arrival_valid;
  logic                               arrival_zero;
  logic [lzo_pkg::POSITION_BITS-1:0]  arrival_position;
  logic [lzo_pkg::HASH_BITS-1:0]      arrival_hash;
  logic [lzo_pkg::EPOCH_BITS-1:0]     arrival_epoch;
  logic                               skip_arrived;
  logic [lzo_pkg::POSITION_BITS-1:0]  compare_bound;
  logic                               arrival_below;
  logic                               epoch_changed;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      arrival_valid    <= 1'b0;
      arrival_zero     <= 1'b0;
      arrival_position <= '0;
      arrival_hash     <= '0;
      arrival_epoch    <= '0;
      skip_arrived     <= 1'b0;
      compare_bound    <= '0;
      arrival_below    <= 1'b0;
      epoch_changed    <= 1'b0;
      page_end_arrived <= 1'b0;
    end else begin
      arrival_valid    <= request_valid;
      arrival_zero     <= request_zero;
      arrival_position <= request_position;
      arrival_hash     <= request_hash;
      arrival_epoch    <= request_epoch;
      skip_arrived     <= skip_valid;
      compare_bound    <= bound_next;
      arrival_below    <= request_position < bound_next;
      epoch_changed    <= request_epoch != arrival_epoch;
      page_end_arrived <= page_end;
    end
  end

  // Follow the presentation phase. The flop is kept, or synthesis merges
  // every queue's and bank's copy into one that drives them all.
  logic phase;
  logic present;

  (* keep *)
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) phase <= 1'b0;
    else            phase <= !phase;
  end

  assign present = phase == PHASE;

  // Queue storage. The ring holds every stored entry, the oldest at
  // read_index, and is read at the four oldest places from registered
  // indices. Entries presented in a cycle stay stored until their grants
  // come back two cycles later.
  logic [ENTRY_BITS-1:0]                   ring [RING];
  logic [INDEX_BITS-1:0]                   read_index;
  logic [INDEX_BITS-1:0]                   write_index;
  logic [3:0][INDEX_BITS-1:0]              front_index;
  logic [COUNT_BITS-1:0]                   stored;
  logic [3:0]                              filled;
  logic [1:0]                              in_flight;
  logic                                    outcome_void;
  logic [lzo_pkg::POSITION_BITS-1:0]       tail_position;
  logic [lzo_pkg::EPOCH_BITS-1:0]          queue_epoch;
  logic                                    grant_head_q;
  logic                                    grant_second_q;

  logic [3:0]                              front_zero;
  logic [3:0][lzo_pkg::POSITION_BITS-1:0]  front_position;
  logic [3:0][lzo_pkg::HASH_BITS-1:0]      front_hash;

  always_comb begin
    for (int i = 0; i < 4; i++)
      {front_zero[i], front_position[i], front_hash[i]} = ring[front_index[i]];
  end

  // Take out the entries whose grants arrived. The grant register holds the
  // grants of this stream only in its own phase, and an outcome made void by
  // a flush or a drop in the cycle between is ignored. The entries left are
  // told by the registered flags filled (bit k set when more than k entries
  // are stored), so no subtraction lies between the grant register and the
  // request wires. A flush is told by epoch_changed, which is registered
  // beside the arrival registers from the arriving epoch.
  logic                   outcome;
  logic                   take_head;
  logic                   take_second;
  logic [1:0]             taken;
  logic [2:0]             taken_one;
  logic                   flush;
  logic [COUNT_BITS-1:0]  remaining;
  logic                   live;
  logic                   two_left;
  logic                   one_left;

  always_comb begin
    outcome     = present && !outcome_void;
    take_head   = outcome && grant_head_q;
    take_second = take_head && grant_second_q;
    taken       = 2'(take_head) + 2'(take_second);
    taken_one   = {take_second, take_head && !take_second, !take_head};
    flush       = epoch_changed;
    remaining   = flush ? '0 : stored - COUNT_BITS'(taken);
    live        = !flush && |(taken_one & filled[2:0]);
    two_left    = !flush && |(taken_one & filled[3:1]);
    one_left    = live && !two_left;
  end

  // Drop entries below the skip bound, which is the arriving skip or the
  // last skip of the epoch. Positions rise along the queue, so a dropped tail
  // means every entry goes, and otherwise the head alone goes, one a cycle.
  // Entries waiting for their grants are never dropped one at a time. The
  // compares take the bound without the flush, which leaves no entry live
  // and lets every arrival stay. Every compare is made a cycle ahead into a
  // registered flag (the arrival's beside the arrival registers, the front's
  // and tail's below), so neither a ring read nor a carry chain lies between
  // a register and the request wires.
  logic [lzo_pkg::POSITION_BITS-1:0] bound;
  logic [2:0]                        front_below;
  logic                              head_below;
  logic                              tail_below;
  logic                              all_dropped;
  logic                              head_dropped;
  logic                              arrival_dropped;
  logic                              arrival_store;
  logic                              void_next;

  always_comb begin
    bound = flush && !skip_arrived ? '0 : compare_bound;
    all_dropped     = live && tail_below;
    head_dropped    = live && !all_dropped && head_below && (present || in_flight == '0);
    arrival_dropped = arrival_valid && arrival_below && (skip_arrived || !flush);
    arrival_store   = arrival_valid && !arrival_dropped;
    void_next       = !present && in_flight != '0 && (flush || all_dropped);
  end

  // Present the first two live entries in the stream's phase. The head is
  // the oldest entry left after the grants, or the arriving request when
  // none is left, and the second the entry behind it. The bank number and
  // row are zero outside the stream's phase.
  logic [3:0]                         head_pick;
  logic [3:0]                         second_pick;
  logic                               head_arrival;
  logic                               second_arrival;
  logic                               head_valid;
  logic                               head_zero;
  logic [lzo_pkg::POSITION_BITS-1:0]  head_position;
  logic                               second_valid;
  logic                               second_zero;
  logic [lzo_pkg::POSITION_BITS-1:0]  second_position;

  always_comb begin
    head_pick      = {1'b0, {3{!flush}} & filled[2:0] & taken_one};
    second_pick    = {{3{!flush}} & filled[3:1] & taken_one, 1'b0};
    head_arrival   = !live;
    second_arrival = !two_left;
    head_below     = |(front_below & head_pick[2:0]);
    head_valid     = present && (live ? !head_below && !all_dropped : arrival_store);
    second_valid   = head_valid && (two_left || (one_left && arrival_store));

    head_zero       = head_arrival && arrival_zero;
    head_position   = {lzo_pkg::POSITION_BITS{head_arrival}} & arrival_position;
    second_zero     = second_arrival && arrival_zero;
    second_position = {lzo_pkg::POSITION_BITS{second_arrival}} & arrival_position;
    for (int i = 0; i < 4; i++) begin
      head_zero       = head_zero || (head_pick[i] && front_zero[i]);
      head_position   = head_position | ({lzo_pkg::POSITION_BITS{head_pick[i]}} & front_position[i]);
      second_zero     = second_zero || (second_pick[i] && front_zero[i]);
      second_position = second_position | ({lzo_pkg::POSITION_BITS{second_pick[i]}} & front_position[i]);
    end
  end

  // Form the request wires for each number of entries the grants can take
  // (none, the head, or the head and its second) from registered fields
  // alone, and choose among them by the grant register last. The choices
  // are kept as nets, so that synthesis does not fold the grants back in
  // ahead of the entry selects.
  logic [2:0]                                   live_after;
  logic [2:0]                                   two_left_after;
  logic [2:0]                                   head_valid_after;
  logic [2:0]                                   second_valid_after;
  logic [2:0][lzo_pkg::HASH_BITS-1:0]           head_hash_after;
  logic [2:0][lzo_pkg::HASH_BITS-1:0]           second_hash_after;
  (* keep *) logic [2:0]                        head_request_after;
  (* keep *) logic [2:0]                        second_request_after;
  (* keep *) logic [2:0][3:0]                   head_bank_after;
  (* keep *) logic [2:0][3:0]                   second_bank_after;
  (* keep *) logic [2:0][lzo_pkg::HASH_BITS-5:0] head_row_after;
  (* keep *) logic [2:0][lzo_pkg::HASH_BITS-5:0] second_row_after;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      live_after[t]         = !flush && filled[t];
      two_left_after[t]     = !flush && filled[t+1];
      head_valid_after[t]   = present && (live_after[t] ? !front_below[t] && !tail_below : arrival_store);
      second_valid_after[t] = head_valid_after[t] && (two_left_after[t] || (live_after[t] && arrival_store));
      head_hash_after[t]    = live_after[t] ? front_hash[t] : arrival_hash;
      second_hash_after[t]  = two_left_after[t] ? front_hash[t+1] : arrival_hash;

      head_request_after[t]   = head_valid_after[t] && !(live_after[t] ? front_zero[t] : arrival_zero);
      second_request_after[t] = second_valid_after[t] && !(two_left_after[t] ? front_zero[t+1] : arrival_zero);
      head_bank_after[t]      = (head_hash_after[t][3:0] ^ 4'(2 * STREAM)) & {4{present}};
      second_bank_after[t]    = (second_hash_after[t][3:0] ^ 4'(2 * STREAM)) & {4{present}};
      head_row_after[t]       = head_hash_after[t][lzo_pkg::HASH_BITS-1:4] & {(lzo_pkg::HASH_BITS-4){present}};
      second_row_after[t]     = second_hash_after[t][lzo_pkg::HASH_BITS-1:4] & {(lzo_pkg::HASH_BITS-4){present}};
    end

    if (take_second) begin
      head_request   = head_request_after[2];
      second_request = second_request_after[2];
      head_bank      = head_bank_after[2];
      second_bank    = second_bank_after[2];
      head_row       = head_row_after[2];
      second_row     = second_row_after[2];
    end else if (take_head) begin
      head_request   = head_request_after[1];
      second_request = second_request_after[1];
      head_bank      = head_bank_after[1];
      second_bank    = second_bank_after[1];
      head_row       = head_row_after[1];
      second_row     = second_row_after[1];
    end else begin
      head_request   = head_request_after[0];
      second_request = second_request_after[0];
      head_bank      = head_bank_after[0];
      second_bank    = second_bank_after[0];
      head_row       = head_row_after[0];
      second_row     = second_row_after[0];
    end
  end

  // Step the queue
  logic [INDEX_BITS-1:0] read_next;
  logic [COUNT_BITS-1:0] stored_next;
  logic [1:0]            advance;

  always_comb begin
    advance = taken + 2'(head_dropped);
    if (flush || all_dropped) begin
      read_next   = write_index;
      stored_next = COUNT_BITS'(arrival_store);
    end else begin
      read_next   = read_index + INDEX_BITS'(advance);
      stored_next = remaining - COUNT_BITS'(head_dropped) + COUNT_BITS'(arrival_store);
    end
  end

  // Compare a cycle ahead. Every entry that can be a front entry in the
  // next cycle is compared now against the bound of the next cycle
  // (bound_next, the value compare_bound loads), from the four ring reads,
  // with the arriving entry in place of the slot it is written to. The queue
  // advances by at most one entry in a cycle outside the stream's phase, and
  // the cycle after a presentation uses only the first front entry, so the
  // four reads cover every flag that is used. A flush or a dropped tail
  // leaves the arriving entry alone at the front.
  logic [lzo_pkg::POSITION_BITS-1:0] bound_next;
  logic [3:0]                        ahead_below;
  logic                              arrival_below_next;
  logic [2:0]                        front_below_next;
  logic                              tail_below_next;

  always_comb begin
    bound_next         = skip_valid ? skip_position : bound;
    arrival_below_next = arrival_position < bound_next;
    for (int k = 0; k < 4; k++) begin
      if (arrival_store && write_index == front_index[k])
        ahead_below[k] = arrival_below_next;
      else
        ahead_below[k] = front_position[k] < bound_next;
    end
    if (flush || all_dropped)
      front_below_next = {2'b00, arrival_below_next};
    else
      case (advance)
        2'd0:    front_below_next = ahead_below[2:0];
        2'd1:    front_below_next = ahead_below[3:1];
        2'd2:    front_below_next = {2'b00, ahead_below[2]};
        default: front_below_next = {2'b00, ahead_below[3]};
      endcase
    tail_below_next = arrival_store ? arrival_below_next : tail_position < bound_next;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      read_index    <= '0;
      write_index   <= '0;
      front_index   <= {3'd3, 3'd2, 3'd1, 3'd0};
      stored        <= '0;
      filled        <= '0;
      in_flight     <= '0;
      outcome_void  <= 1'b0;
      tail_position <= '0;
      queue_epoch   <= '0;
      front_below   <= '0;
      tail_below    <= 1'b0;
    end else begin
      read_index  <= read_next;
      write_index <= write_index + INDEX_BITS'(arrival_store);
      for (int i = 0; i < 4; i++)
        front_index[i] <= read_next + INDEX_BITS'(i);
      stored      <= stored_next;
      for (int k = 0; k < 4; k++)
        filled[k] <= stored_next > COUNT_BITS'(k);
      if (present)
        in_flight <= 2'(head_valid) + 2'(second_valid);
      else if (void_next)
        in_flight <= '0;
      outcome_void <= void_next;
      if (arrival_store)
        tail_position <= arrival_position;
      queue_epoch <= arrival_epoch;
      front_below <= front_below_next;
      tail_below  <= tail_below_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (arrival_store)
      ring[write_index] <= {arrival_zero, arrival_position, arrival_hash};
  end

  // Register the grants beside the queue. A zero-run head is taken whenever
  // it is presented after the clear, and a zero-run second with its head.
  // The zero-run terms are delayed on their own and joined after the grant
  // register, so the banks' grants reach it through no further LUT.
  logic zero_head_presented;
  logic zero_second_presented;
  logic zero_head_taken;
  logic zero_second_taken;
  logic bank_grant_head;
  logic bank_grant_second;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      zero_head_presented   <= 1'b0;
      zero_second_presented <= 1'b0;
      zero_head_taken       <= 1'b0;
      zero_second_taken     <= 1'b0;
      bank_grant_head       <= 1'b0;
      bank_grant_second     <= 1'b0;
    end else begin
      zero_head_presented   <= head_valid && head_zero && clear_done;
      zero_second_presented <= second_valid && second_zero;
      zero_head_taken       <= zero_head_presented;
      zero_second_taken     <= zero_second_presented;
      bank_grant_head       <= grant_head;
      bank_grant_second     <= grant_second;
    end
  end

  assign grant_head_q   = bank_grant_head || zero_head_taken;
  assign grant_second_q = bank_grant_second || zero_second_taken;

  // Keep what was presented until its outcome
  logic                               presented_lookup;
  logic                               presented_head_zero;
  logic [lzo_pkg::POSITION_BITS-1:0]  presented_head_position;
  logic                               presented_second_zero;
  logic [lzo_pkg::POSITION_BITS-1:0]  presented_second_position;
  logic [lzo_pkg::EPOCH_BITS-1:0]     presented_epoch;
  logic                               clear_seen;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      presented_lookup          <= 1'b0;
      presented_head_zero       <= 1'b0;
      presented_head_position   <= '0;
      presented_second_zero     <= 1'b0;
      presented_second_position <= '0;
      presented_epoch           <= '0;
      clear_seen                <= 1'b0;
    end else begin
      clear_seen <= clear_done;
      if (present) begin
        presented_lookup          <= head_valid && !head_zero;
        presented_head_zero       <= head_zero;
        presented_head_position   <= head_position;
        presented_second_zero     <= second_zero;
        presented_second_position <= second_position;
        presented_epoch           <= arrival_epoch;
      end
    end
  end

  // Return a credit for every entry that left by a grant or a skip. Entries
  // taken from an old epoch are flushed and return none.
  logic [lzo_pkg::CREDIT_BITS-1:0] dropped_count;

  always_comb begin
    if (all_dropped)
      dropped_count = lzo_pkg::CREDIT_BITS'(remaining);
    else
      dropped_count = lzo_pkg::CREDIT_BITS'(head_dropped);
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      credit_count <= '0;
      credit_epoch <= '0;
      conflict     <= 1'b0;
    end else begin
      credit_count <= lzo_pkg::CREDIT_BITS'(flush ? 2'd0 : taken) + dropped_count +
                      lzo_pkg::CREDIT_BITS'(arrival_dropped);
      credit_epoch <= arrival_epoch;
      conflict     <= present && presented_lookup && !grant_head_q && clear_seen;
    end
  end

`ifndef SYNTHESIS
  // flag a queue holding more entries than its credits allow
  always_ff @(posedge core_clk) begin
    if (stored_next > COUNT_BITS'(lzo_pkg::QUEUE_DEPTH))
      $error("lookup_queue %0d: more than %0d entries", STREAM, lzo_pkg::QUEUE_DEPTH);
  end

  // check every flag that can be used against the direct compare
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 3; i++)
      if (filled[i] && (i == 0 || present) && front_below[i] != (front_position[i] < compare_bound))
        $error("lookup_queue %0d: front entry %0d flag differs from its compare", STREAM, i);
    if (tail_below != (tail_position < compare_bound))
      $error("lookup_queue %0d: tail flag differs from its compare", STREAM);
    if (arrival_below != (arrival_position < compare_bound))
      $error("lookup_queue %0d: arrival flag differs from its compare", STREAM);
    if (epoch_changed != (arrival_epoch != queue_epoch))
      $error("lookup_queue %0d: epoch change flag differs from its compare", STREAM);
  end
`endif

  // Carry the taken entries to the result registers, the second a cycle
  // after its head. The second is held here, because the next presentation
  // replaces what was presented. The line has two stages, to wait for the
  // block RAM's output register.
  logic                               second_due;
  logic                               second_zero_held;
  logic [lzo_pkg::POSITION_BITS-1:0]  second_position_held;
  logic [lzo_pkg::EPOCH_BITS-1:0]     second_epoch_held;
  logic                               line_valid;
  logic                               line_zero;
  logic                               line_second;
  logic [lzo_pkg::POSITION_BITS-1:0]  line_position;
  logic [lzo_pkg::EPOCH_BITS-1:0]     line_epoch;
  logic                               late_valid;
  logic                               late_zero;
  logic                               late_second;
  logic [lzo_pkg::POSITION_BITS-1:0]  late_position;
  logic [lzo_pkg::EPOCH_BITS-1:0]     late_epoch;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      second_due           <= 1'b0;
      second_zero_held     <= 1'b0;
      second_position_held <= '0;
      second_epoch_held    <= '0;
      line_valid           <= 1'b0;
      line_zero            <= 1'b0;
      line_second          <= 1'b0;
      line_position        <= '0;
      line_epoch           <= '0;
      late_valid           <= 1'b0;
      late_zero            <= 1'b0;
      late_second          <= 1'b0;
      late_position        <= '0;
      late_epoch           <= '0;
      result_valid         <= 1'b0;
      result_zero          <= 1'b0;
      result_second        <= 1'b0;
      result_position      <= '0;
      result_epoch         <= '0;
    end else begin
      second_due           <= take_second;
      second_zero_held     <= presented_second_zero;
      second_position_held <= presented_second_position;
      second_epoch_held    <= presented_epoch;
      line_valid           <= take_head || second_due;
      line_zero            <= second_due ? second_zero_held : presented_head_zero;
      line_second          <= second_due;
      line_position        <= second_due ? second_position_held : presented_head_position;
      line_epoch           <= second_due ? second_epoch_held : presented_epoch;
      late_valid           <= line_valid;
      late_zero            <= line_zero;
      late_second          <= line_second;
      late_position        <= line_position;
      late_epoch           <= line_epoch;
      result_valid         <= late_valid;
      result_zero          <= late_zero;
      result_second        <= late_second;
      result_position      <= late_position;
      result_epoch         <= late_epoch;
    end
  end

endmodule
