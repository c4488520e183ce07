// Shared hash banks
module hash_banks
#(
  parameter int SWEEP_SLOTS = 2,
  parameter bit HAND_BACK   = 1'b1
) (
  input  logic                                core_clk,
  input  logic                                core_reset,

  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::BANKS-1:0]       lookup_request,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::HASH_BITS-1:0]   lookup_hash,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] lookup_position,
  output logic [lzo_pkg::STREAMS-1:0]                  lookup_grant,

  output logic [lzo_pkg::STREAMS-1:0]                  result_hit,
  output logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] result_candidate,
  output logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] result_position,

  input  logic [lzo_pkg::STREAMS-1:0]                  insert_keep,
  input  logic [lzo_pkg::STREAMS-1:0]                  page_end,
  output logic [lzo_pkg::STREAMS-1:0]                  table_ready,
  output logic                                clear_done,
  output logic [lzo_pkg::STREAMS-1:0]                  conflict
);

  localparam int CLEAR_ROW_BITS = lzo_pkg::BANK_ROW_BITS - 1;
  localparam int TAGS           = 1 << lzo_pkg::TAG_BITS;
  localparam int HOLD_CYCLES    = lzo_pkg::INSERT_DELAY + 1;

  // Follow the banks' own clear for clear_done and the first sweep pass
  logic                      clearing;
  logic [CLEAR_ROW_BITS-1:0] clear_row;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      clearing   <= 1'b1;
      clear_row  <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (&clear_row) begin
        clearing   <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // Delay each stream's position to its insert slot. The banks carry the
  // tag taken at the grant with their bookings.
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::TAG_BITS-1:0]                      current_tag;
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::TAG_BITS-1:0]                      granted_tag;
  logic [lzo_pkg::INSERT_DELAY:1][lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] position_line;

  always_ff @(posedge core_clk) begin
    granted_tag      <= current_tag;
    position_line[1] <= lookup_position;
    for (int d = 2; d <= lzo_pkg::INSERT_DELAY; d++)
      position_line[d] <= position_line[d-1];
  end

  // Keep each request's row for the banks' second cycle
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::HASH_BITS-5:0] granted_hash;

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < lzo_pkg::STREAMS; s++)
      granted_hash[s] <= lookup_hash[s][lzo_pkg::HASH_BITS-1:4];
  end

  // Banks
  logic                                      pass_start;
  logic                                      pass_finish;
  logic [lzo_pkg::BANKS-1:0]                          pass_done;
  logic [lzo_pkg::BANKS-1:0][lzo_pkg::STREAMS-1:0]             bank_grant;
  logic [lzo_pkg::BANKS-1:0][lzo_pkg::STREAMS-1:0]             bank_refused;
  logic [lzo_pkg::BANKS-1:0][lzo_pkg::STREAMS-1:0]             stream_hit;
  logic [lzo_pkg::BANKS-1:0][lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0] stream_position;

  for (genvar k = 0; k < lzo_pkg::BANKS; k++) begin : banks
    logic [lzo_pkg::STREAMS-1:0] bank_request;

    for (genvar s = 0; s < lzo_pkg::STREAMS; s++) begin : pick
      assign bank_request[s] = lookup_request[s][k];
    end

    hash_bank #(
      .BANK        (k),
      .SWEEP_SLOTS (SWEEP_SLOTS),
      .HAND_BACK   (HAND_BACK)
    ) bank (
      .core_clk      (core_clk),
      .core_reset    (core_reset),
      .lookup_request (bank_request),
      .lookup_hash   (lookup_hash),
      .granted_hash  (granted_hash),
      .granted_tag   (granted_tag),
      .current_tag   (current_tag),
      .grant         (bank_grant[k]),
      .refused       (bank_refused[k]),
      .tag_ready     (table_ready),
      .insert_keep   (insert_keep),
      .insert_position (position_line[lzo_pkg::INSERT_DELAY]),
      .stream_hit      (stream_hit[k]),
      .stream_position (stream_position[k]),
      .pass_start    (pass_start),
      .pass_done     (pass_done[k])
    );
  end

  // Collect grants and refusals. Each request goes to one bank, so the
  // refusals are gathered like the grants instead of following them.
  always_comb begin
    for (int s = 0; s < lzo_pkg::STREAMS; s++) begin
      logic [lzo_pkg::BANKS-1:0] granted;
      logic [lzo_pkg::BANKS-1:0] refused;
      for (int k = 0; k < lzo_pkg::BANKS; k++) begin
        granted[k] = bank_grant[k][s];
        refused[k] = bank_refused[k][s];
      end
      lookup_grant[s] = |granted;
      conflict[s]     = |refused;
    end
  end

  // Route port results back to their streams, beside the requested position
  assign result_position = position_line[lzo_pkg::HASH_RESULT_LATENCY];

  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::BANKS-1:0]                     hit_by_bank;
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::POSITION_BITS-1:0][lzo_pkg::BANKS-1:0]  position_by_bank;

  always_comb begin
    for (int s = 0; s < lzo_pkg::STREAMS; s++)
      for (int k = 0; k < lzo_pkg::BANKS; k++) begin
        hit_by_bank[s][k] = stream_hit[k][s];
        for (int b = 0; b < lzo_pkg::POSITION_BITS; b++)
          position_by_bank[s][b][k] = stream_position[k][s][b];
      end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      result_hit       <= '0;
      result_candidate <= '0;
    end else begin
      for (int s = 0; s < lzo_pkg::STREAMS; s++) begin
        result_hit[s] <= |hit_by_bank[s];
        for (int b = 0; b < lzo_pkg::POSITION_BITS; b++)
          result_candidate[s][b] <= |position_by_bank[s][b];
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
      pass_start <= (clearing && &clear_row) || pass_finish;
    end
  end

  always_comb pass_finish = clear_done && all_done && pass_guard == '0 && !pass_start;

  // Track each stream's tags by two counts. The dirty tags are the ones
  // just below the current tag, the newest of them waiting for a pass and
  // the older ones in the running pass. A tag becomes clean after a
  // pass that started at least HOLD_CYCLES after its page ended, so inserts
  // still in flight at the page end are written before that pass begins.
  logic [lzo_pkg::STREAMS-1:0][3:0] dirty_count;
  logic [lzo_pkg::STREAMS-1:0][3:0] waiting_count;
  logic [lzo_pkg::STREAMS-1:0][3:0] dirty_next;
  logic [lzo_pkg::STREAMS-1:0][3:0] waiting_next;
  logic [lzo_pkg::STREAMS-1:0]      ready_next;
  logic [lzo_pkg::STREAMS-1:0][3:0] hold_count;

  always_comb begin
    for (int s = 0; s < lzo_pkg::STREAMS; s++) begin
      dirty_next[s]   = pass_finish ? waiting_count[s] : dirty_count[s];
      waiting_next[s] = pass_start && hold_count[s] == '0 ? '0 : waiting_count[s];

      // add the ended page's tag, which is already counted once all are dirty
      if (page_end[s]) begin
        if (dirty_next[s] != 4'(TAGS))
          dirty_next[s] = dirty_next[s] + 1'b1;
        if (waiting_next[s] != 4'(TAGS))
          waiting_next[s] = waiting_next[s] + 1'b1;
      end

      ready_next[s] = dirty_next[s] != 4'(TAGS);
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
      table_ready   <= ready_next & {lzo_pkg::STREAMS{clear_done || (clearing && &clear_row)}};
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
