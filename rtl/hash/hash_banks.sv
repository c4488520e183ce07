// Shared hash banks
module hash_banks
#(
  parameter int SWEEP_SLOTS = 2,
  parameter bit HAND_BACK   = 1'b1
) (
  input  logic                                core_clk,
  input  logic                                core_reset,

  input  logic [lzo_pkg::STREAMS/2-1:0][lzo_pkg::BANKS-1:0]     head_request,
  input  logic [lzo_pkg::STREAMS/2-1:0][lzo_pkg::BANKS-1:0]     second_request,
  input  logic [lzo_pkg::STREAMS/2-1:0][lzo_pkg::HASH_BITS-5:0] head_row,
  input  logic [lzo_pkg::STREAMS/2-1:0][lzo_pkg::HASH_BITS-5:0] second_row,
  output logic [lzo_pkg::STREAMS/2-1:0]                         head_grant,
  output logic [lzo_pkg::STREAMS/2-1:0]                         second_grant,

  output logic [lzo_pkg::STREAMS-1:0]                  result_hit,
  output logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] result_candidate,

  input  logic [lzo_pkg::STREAMS-1:0]                  insert_keep,
  input  logic [lzo_pkg::STREAMS-1:0]                  insert_second,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] insert_position,
  input  logic [lzo_pkg::STREAMS-1:0]                  page_end,
  output logic [lzo_pkg::STREAMS-1:0]                  table_ready,
  output logic                                clear_done
);

  localparam int CLEAR_ROW_BITS = lzo_pkg::BANK_ROW_BITS - 1;
  localparam int HOLD_CYCLES    = lzo_pkg::INSERT_DELAY + 1;
  localparam int PAIRS          = lzo_pkg::STREAMS / 2;

  // Follow the banks' own clear for clear_done and the first sweep pass,
  // with the same row sequence
  logic                      clearing;
  logic [CLEAR_ROW_BITS-1:0] clear_row;
  logic                      clear_low_zero;
  logic                      clear_last;

  assign clear_low_zero = clear_row[CLEAR_ROW_BITS-2:0] == '0;
  assign clear_last     = clear_row[CLEAR_ROW_BITS-1] && clear_low_zero;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      clearing   <= 1'b1;
      clear_row  <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_row <= {clear_row[CLEAR_ROW_BITS-2:0], clear_row[CLEAR_ROW_BITS-1] ^ clear_row[4] ^ clear_low_zero};
      if (clear_last) begin
        clearing   <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // Follow the presentation phase. Pair j carries stream 2j in phase 0 and
  // stream 2j+1 in phase 1, and everything handed to the banks by pair is
  // taken from the stream whose grant, booking or result falls in the cycle.
  logic phase;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) phase <= 1'b0;
    else            phase <= !phase;
  end

  // Take each pair's tag for the grants of this cycle, which the banks
  // rebuild in the next one, when the granted stream's phase is current
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::TAG_BITS-1:0] current_tag;
  logic [PAIRS-1:0][lzo_pkg::TAG_BITS-1:0]            pair_tag;

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < PAIRS; j++)
      pair_tag[j] <= phase ? current_tag[2*j] : current_tag[2*j+1];
  end

  // Land the insert positions and hold each head's for a cycle. The
  // bookings due in a cycle belong to the streams granted INSERT_DELAY
  // cycles before, whose heads' positions arrived in the cycle before and
  // whose seconds' arrive now. The odd streams book in the phase below.
  localparam bit ODD_BOOKING_PHASE = 1'(lzo_pkg::INSERT_DELAY % 2);

  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] position_arrived;
  logic [PAIRS-1:0][lzo_pkg::POSITION_BITS-1:0]            head_position;
  logic [PAIRS-1:0][lzo_pkg::POSITION_BITS-1:0]            second_position;

  always_ff @(posedge core_clk) begin
    position_arrived <= insert_position;
    for (int j = 0; j < PAIRS; j++)
      head_position[j] <= phase == ODD_BOOKING_PHASE ? position_arrived[2*j] : position_arrived[2*j+1];
  end

  always_comb begin
    for (int j = 0; j < PAIRS; j++)
      second_position[j] = phase == ODD_BOOKING_PHASE ? position_arrived[2*j+1] : position_arrived[2*j];
  end

  // Banks
  logic                                      pass_start;
  logic                                      pass_finish;
  logic [lzo_pkg::BANKS-1:0]                          pass_done;
  logic [lzo_pkg::BANKS-1:0][PAIRS-1:0]               bank_head_grant;
  logic [lzo_pkg::BANKS-1:0][PAIRS-1:0]               bank_second_grant;
  logic [lzo_pkg::BANKS-1:0][PAIRS-1:0]               bank_head_hit;
  logic [lzo_pkg::BANKS-1:0][PAIRS-1:0]               bank_second_hit;
  logic [lzo_pkg::BANKS-1:0][PAIRS-1:0][lzo_pkg::POSITION_BITS-1:0] bank_head_candidate;
  logic [lzo_pkg::BANKS-1:0][PAIRS-1:0][lzo_pkg::POSITION_BITS-1:0] bank_second_candidate;

  // Register the request rows once for every group of four banks, which
  // share them. The copies are kept apart, so that each stays with its
  // group.
  localparam int GROUPS = lzo_pkg::BANKS / 4;

  logic [GROUPS-1:0][lzo_pkg::STREAMS-1:0][lzo_pkg::HASH_BITS-5:0] request_row;

  for (genvar g = 0; g < GROUPS; g++) begin : rows
    (* keep *)
    always_ff @(posedge core_clk) begin
      for (int j = 0; j < PAIRS; j++) begin
        request_row[g][2*j]   <= head_row[j];
        request_row[g][2*j+1] <= second_row[j];
      end
    end
  end

  for (genvar k = 0; k < lzo_pkg::BANKS; k++) begin : banks
    logic [PAIRS-1:0] bank_head_request;
    logic [PAIRS-1:0] bank_second_request;

    for (genvar j = 0; j < PAIRS; j++) begin : pick
      assign bank_head_request[j]   = head_request[j][k];
      assign bank_second_request[j] = second_request[j][k];
    end

    hash_bank #(
      .BANK        (k),
      .SWEEP_SLOTS (SWEEP_SLOTS),
      .HAND_BACK   (HAND_BACK)
    ) bank (
      .core_clk         (core_clk),
      .core_reset       (core_reset),
      .head_request     (bank_head_request),
      .second_request   (bank_second_request),
      .request_row      (request_row[k/4]),
      .head_grant       (bank_head_grant[k]),
      .second_grant     (bank_second_grant[k]),
      .pair_tag         (pair_tag),
      .current_tag      (current_tag),
      .tag_ready        (table_ready),
      .insert_keep      (insert_keep),
      .insert_second    (insert_second),
      .head_position    (head_position),
      .second_position  (second_position),
      .head_hit         (bank_head_hit[k]),
      .head_candidate   (bank_head_candidate[k]),
      .second_hit       (bank_second_hit[k]),
      .second_candidate (bank_second_candidate[k]),
      .pass_start       (pass_start),
      .pass_done        (pass_done[k])
    );
  end

  // Gather the grants for the queues' grant registers. Each request goes to
  // one bank.
  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      head_grant[j]   = 1'b0;
      second_grant[j] = 1'b0;
      for (int k = 0; k < lzo_pkg::BANKS; k++) begin
        head_grant[j]   = head_grant[j] || bank_head_grant[k][j];
        second_grant[j] = second_grant[j] || bank_second_grant[k][j];
      end
    end
  end

  // Gather the port results by pair and hand them to the stream of the pair
  // whose result is due. A head's result is on the wires HASH_RESULT_LATENCY
  // - 1 cycles after its grant and a second's a cycle later, so a pair's
  // head and second wires always carry its two streams in turn. The even
  // streams' heads come in the phase below.
  localparam bit EVEN_HEAD_PHASE = 1'(lzo_pkg::HASH_RESULT_LATENCY % 2);

  logic [GROUPS-1:0][PAIRS-1:0]                             group_head_hit;
  logic [GROUPS-1:0][PAIRS-1:0]                             group_second_hit;
  logic [GROUPS-1:0][PAIRS-1:0][lzo_pkg::POSITION_BITS-1:0] group_head_candidate;
  logic [GROUPS-1:0][PAIRS-1:0][lzo_pkg::POSITION_BITS-1:0] group_second_candidate;

  // Merge the results of every four banks first. Each group is its own
  // block, so its OR is placed with its banks and only the group results
  // cross to the output register.
  for (genvar g = 0; g < GROUPS; g++) begin : groups
    bank_group_results gather (
      .bank_head_hit         (bank_head_hit[4*g +: 4]),
      .bank_second_hit       (bank_second_hit[4*g +: 4]),
      .bank_head_candidate   (bank_head_candidate[4*g +: 4]),
      .bank_second_candidate (bank_second_candidate[4*g +: 4]),
      .head_hit              (group_head_hit[g]),
      .second_hit            (group_second_hit[g]),
      .head_candidate        (group_head_candidate[g]),
      .second_candidate      (group_second_candidate[g])
    );
  end

  logic [PAIRS-1:0]                             head_hit;
  logic [PAIRS-1:0]                             second_hit;
  logic [PAIRS-1:0][lzo_pkg::POSITION_BITS-1:0] head_candidate;
  logic [PAIRS-1:0][lzo_pkg::POSITION_BITS-1:0] second_candidate;

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      head_hit[j]         = 1'b0;
      second_hit[j]       = 1'b0;
      head_candidate[j]   = '0;
      second_candidate[j] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        head_hit[j]         = head_hit[j] || group_head_hit[g][j];
        second_hit[j]       = second_hit[j] || group_second_hit[g][j];
        head_candidate[j]   = head_candidate[j] | group_head_candidate[g][j];
        second_candidate[j] = second_candidate[j] | group_second_candidate[g][j];
      end
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      result_hit       <= '0;
      result_candidate <= '0;
    end else begin
      for (int j = 0; j < PAIRS; j++) begin
        result_hit[2*j]         <= phase == EVEN_HEAD_PHASE ? head_hit[j] : second_hit[j];
        result_hit[2*j+1]       <= phase == EVEN_HEAD_PHASE ? second_hit[j] : head_hit[j];
        result_candidate[2*j]   <= phase == EVEN_HEAD_PHASE ? head_candidate[j] : second_candidate[j];
        result_candidate[2*j+1] <= phase == EVEN_HEAD_PHASE ? second_candidate[j] : head_candidate[j];
      end
    end
  end

  // Start a new sweep pass as soon as the last one finishes. The banks'
  // done flags are registered twice on the way, so a guard ignores them for
  // the first cycles of a pass, while they still show the pass before.
  logic       all_done;
  logic [1:0] pass_guard;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      all_done   <= 1'b0;
      pass_guard <= '0;
      pass_start <= 1'b0;
    end else begin
      all_done   <= &pass_done;
      pass_guard <= pass_start ? 2'd3 : pass_guard - (pass_guard != '0);
      pass_start <= (clearing && clear_last) || pass_finish;
    end
  end

  always_comb pass_finish = clear_done && all_done && pass_guard == '0 && !pass_start;

  // Track each stream's tags by two counts. The dirty tags are the ones
  // just below the current tag, the newest of them waiting for a pass and
  // the older ones in the running pass. A tag becomes clean after a
  // pass that started at least HOLD_CYCLES after its page ended, so inserts
  // still in flight at the page end are written before that pass begins.
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::TAG_BITS:0] dirty_count;
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::TAG_BITS:0] waiting_count;
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::TAG_BITS:0] dirty_next;
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::TAG_BITS:0] waiting_next;
  logic [lzo_pkg::STREAMS-1:0]                      ready_next;
  logic [lzo_pkg::STREAMS-1:0][3:0]                 hold_count;

  // Count a tag in, stopping at all of them. The top bit is set at all tags
  // and only then, so the low bits count without a carry into it. Written
  // this way the counts stay in LUTs, where a plain 5-bit add is put on a
  // carry chain.
  function automatic logic [lzo_pkg::TAG_BITS:0] count_in(input logic [lzo_pkg::TAG_BITS:0] count);
    count_in = count[lzo_pkg::TAG_BITS] ? count :
               {&count[lzo_pkg::TAG_BITS-1:0], count[lzo_pkg::TAG_BITS-1:0] + 1'b1};
  endfunction

  always_comb begin
    for (int s = 0; s < lzo_pkg::STREAMS; s++) begin
      dirty_next[s]   = pass_finish ? waiting_count[s] : dirty_count[s];
      waiting_next[s] = pass_start && hold_count[s] == '0 ? '0 : waiting_count[s];

      // add the ended page's tag, which is already counted once all are dirty
      if (page_end[s]) begin
        dirty_next[s]   = count_in(dirty_next[s]);
        waiting_next[s] = count_in(waiting_next[s]);
      end

      ready_next[s] = !dirty_next[s][lzo_pkg::TAG_BITS];
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      current_tag   <= '0;
      dirty_count   <= '0;
      waiting_count <= '0;
      hold_count    <= '0;
      table_ready   <= '0;
    end else begin
      dirty_count   <= dirty_next;
      waiting_count <= waiting_next;
      table_ready   <= ready_next & {lzo_pkg::STREAMS{clear_done || (clearing && clear_last)}};
      for (int s = 0; s < lzo_pkg::STREAMS; s++) begin
        if (page_end[s]) begin
          current_tag[s] <= current_tag[s] + 1'b1;
          hold_count[s]  <= 4'(HOLD_CYCLES);
        end else if (hold_count[s] != '0) begin
          hold_count[s] <= hold_count[s] - 1'b1;
        end
      end
    end
  end

endmodule

// Result gathering of four banks
//
// Synthesis maps this block apart from the hash unit. Flattened into the OR
// across all sixteen banks, the gathering was mapped as one block of about
// 2,600 LUTs, which the placer put beside one bank, and the read data of
// every other bank crossed the bank area to reach it.
(* keep_hierarchy *)
module bank_group_results (
  input  logic [3:0][lzo_pkg::STREAMS/2-1:0]                             bank_head_hit,
  input  logic [3:0][lzo_pkg::STREAMS/2-1:0]                             bank_second_hit,
  input  logic [3:0][lzo_pkg::STREAMS/2-1:0][lzo_pkg::POSITION_BITS-1:0] bank_head_candidate,
  input  logic [3:0][lzo_pkg::STREAMS/2-1:0][lzo_pkg::POSITION_BITS-1:0] bank_second_candidate,
  output logic [lzo_pkg::STREAMS/2-1:0]                                  head_hit,
  output logic [lzo_pkg::STREAMS/2-1:0]                                  second_hit,
  output logic [lzo_pkg::STREAMS/2-1:0][lzo_pkg::POSITION_BITS-1:0]      head_candidate,
  output logic [lzo_pkg::STREAMS/2-1:0][lzo_pkg::POSITION_BITS-1:0]      second_candidate
);

  always_comb begin
    head_hit         = '0;
    second_hit       = '0;
    head_candidate   = '0;
    second_candidate = '0;
    for (int k = 0; k < 4; k++) begin
      head_hit         = head_hit | bank_head_hit[k];
      second_hit       = second_hit | bank_second_hit[k];
      head_candidate   = head_candidate | bank_head_candidate[k];
      second_candidate = second_candidate | bank_second_candidate[k];
    end
  end

endmodule
