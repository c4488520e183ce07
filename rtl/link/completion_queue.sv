// Completion queue
module completion_queue (
  input  logic                                                  core_clk,
  input  logic                                                  core_reset,
  input  logic                                                  core_crossing_reset,
  input  logic [lzo_pkg::STREAMS-1:0]                           completion_post,
  output logic [lzo_pkg::STREAMS-1:0]                           completion_taken,
  input  logic [lzo_pkg::STREAMS-1:0][31:0]                     completion_page_id,
  input  logic [lzo_pkg::STREAMS-1:0][7:0]                      completion_status,
  input  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::LENGTH_BITS-1:0] completion_length,
  input  logic [lzo_pkg::STREAMS-1:0][31:0]                     completion_crc,
  input  logic [lzo_pkg::STREAMS-1:0]                           completion_slot,
  output logic [lzo_pkg::STREAMS-1:0][lzo_pkg::SLOTS-1:0]       output_slot_free,

  input  logic                                                  tx_clk,
  input  logic                                                  tx_crossing_reset,
  input  logic                                                  tx_core_reset,
  output logic                                                  tx_entry_valid,
  output logic [2:0]                                            tx_entry_engine,
  output logic                                                  tx_entry_slot,
  output logic [31:0]                                           tx_entry_page_id,
  output logic [7:0]                                            tx_entry_status,
  output logic [lzo_pkg::LENGTH_BITS-1:0]                       tx_entry_length,
  output logic [31:0]                                           tx_entry_crc,
  input  logic                                                  tx_entry_done
);

  localparam int ENTRIES     = lzo_pkg::STREAMS * lzo_pkg::SLOTS;
  localparam int RECORD_BITS = 32 + 8 + lzo_pkg::LENGTH_BITS + 32;

  localparam int LENGTH_BITS = lzo_pkg::LENGTH_BITS;
  localparam int FIELD_BITS  = RECORD_BITS - LENGTH_BITS;

  // Records are indexed by {engine, slot} and written in core_clk. The
  // transmit side reads them without a synchronizer, because a record is
  // stable from the write pointer update that announces it until its slot
  // is freed. The length has a memory of its own, because it is read at two
  // indices and the other fields at one.
  logic [FIELD_BITS-1:0]  records [ENTRIES];
  logic [LENGTH_BITS-1:0] lengths [ENTRIES];
  logic [3:0]             order   [ENTRIES];

  logic [ENTRIES-1:0] held;
  logic [ENTRIES-1:0] queued;
  logic [ENTRIES-1:0] freed;
  logic [4:0]         write_pointer;
  logic [4:0]         write_gray;
  logic [4:0]         read_gray_synced;
  logic [4:0]         read_pointer_synced;
  logic               transmit_alive;
  logic               transmit_alive_synced;
  logic [2:0]         priority_start;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    gray_to_binary = binary;
  endfunction

  // Step a pointer in gates, because a carry chain this short costs more
  // cells than its LUTs.
  function automatic logic [4:0] step_pointer(input logic [4:0] pointer, input logic step);
    logic carry;
    carry = step;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      step_pointer[bit_index] = pointer[bit_index] ^ carry;
      carry                   = carry & pointer[bit_index];
    end
  endfunction

  always_ff @(posedge core_clk or posedge core_crossing_reset) begin
    if (core_crossing_reset) read_pointer_synced <= '0;
    else                     read_pointer_synced <= gray_to_binary(read_gray_synced);
  end

  // Land the posts. An output unit holds its word from a post until the
  // taken pulse has come back, so the word registers here are stable from
  // the cycle the post pulse lands until the entry is written.
  logic [lzo_pkg::STREAMS-1:0]                           post_arrived;
  logic [lzo_pkg::STREAMS-1:0]                           waiting;
  logic [lzo_pkg::STREAMS-1:0][31:0]                     arrived_page_id;
  logic [lzo_pkg::STREAMS-1:0][7:0]                      arrived_status;
  logic [lzo_pkg::STREAMS-1:0][lzo_pkg::LENGTH_BITS-1:0] arrived_length;
  logic [lzo_pkg::STREAMS-1:0][31:0]                     arrived_crc;
  logic [lzo_pkg::STREAMS-1:0]                           arrived_slot;

  always_ff @(posedge core_clk) begin
    arrived_page_id <= completion_page_id;
    arrived_status  <= completion_status;
    arrived_length  <= completion_length;
    arrived_crc     <= completion_crc;
    arrived_slot    <= completion_slot;
  end

  // Pick the work of this cycle
  logic                        open;
  logic [ENTRIES-1:0]          pending;
  logic                        repost;
  logic [3:0]                  repost_index;
  logic                        repost_now;
  logic [lzo_pkg::STREAMS-1:0] grant;
  logic [lzo_pkg::STREAMS-1:0] grant_after_post;
  logic [lzo_pkg::STREAMS-1:0] grant_held;
  logic [2:0]                  grant_engine;
  logic [2:0]                  engine_after_post;
  logic [2:0]                  engine_held;
  logic                        post;
  logic [2:0]                  post_engine;
  logic [4:0]                  write_pointer_next;

  // Round-robin pick from a start engine, the lowest request at or above
  // the start if there is one and the lowest request otherwise
  function automatic logic [lzo_pkg::STREAMS+2:0] pick(input logic [lzo_pkg::STREAMS-1:0] request,
                                                      input logic [2:0] start);
    logic [lzo_pkg::STREAMS-1:0] upper;
    logic [lzo_pkg::STREAMS-1:0] chosen;
    logic [lzo_pkg::STREAMS-1:0] single;
    upper  = request & (lzo_pkg::STREAMS'('1) << start);
    chosen = (|upper) ? upper : request;
    pick   = '0;

    // Set the grant bit by index. Yosys folds a sized constant shifted by the
    // loop index to 32 bits, which pushed the engine number out of the result.
    for (int index = lzo_pkg::STREAMS - 1; index >= 0; index--)
      if (chosen[index]) begin
        single        = '0;
        single[index] = 1'b1;
        pick          = {3'(index), single};
      end
  endfunction

  // Grant, open flag and repost choice are registered, so the post and the
  // record multiplexer start from flops. Both possible next grants are
  // picked in parallel and the post only selects between them. A grant
  // always names a waiting engine, because the engine just posted is left
  // out of the next pick.
  assign repost_now  = open && repost;
  assign post        = open && !repost && |(grant & waiting);
  assign post_engine = grant_engine;

  assign {engine_after_post, grant_after_post} = pick(waiting & ~grant, grant_engine + 3'd1);
  assign {engine_held, grant_held}             = pick(waiting, priority_start);

  assign pending = held & ~queued & ~freed;
  assign write_pointer_next = step_pointer(write_pointer, post || repost_now);

  always_ff @(posedge core_clk or posedge core_crossing_reset) begin
    if (core_crossing_reset) begin
      open         <= 1'b0;
      grant        <= '0;
      grant_engine <= '0;
      repost       <= 1'b0;
      repost_index <= '0;
    end else begin
      // The read pointer seen here only lags, so the room test is safe.
      open         <= transmit_alive_synced &&
                      !((write_pointer_next[4] != read_pointer_synced[4]) &&
                        (write_pointer_next[3:0] == read_pointer_synced[3:0]));
      grant        <= post ? grant_after_post : grant_held;
      grant_engine <= post ? engine_after_post : engine_held;
      // pause a cycle after each repost, so that pending sees it queued
      repost       <= !repost_now && |pending;
      for (int index = ENTRIES - 1; index >= 0; index--)
        if (pending[index]) repost_index <= 4'(index);
    end
  end

  // Write records and the posting order
  logic [3:0]             post_index;
  logic                   post_slot;
  logic [RECORD_BITS-1:0] post_record;

  // Select the posted record with the one-hot grant, which takes about two
  // thirds of the LUTs of an 8:1 multiplexer on the engine number.
  always_comb begin
    post_slot   = 1'b0;
    post_record = '0;
    for (int engine = 0; engine < lzo_pkg::STREAMS; engine++) begin
      post_slot   = post_slot | (grant[engine] & arrived_slot[engine]);
      post_record = post_record | ({RECORD_BITS{grant[engine]}} &
                                   {arrived_crc[engine], arrived_length[engine],
                                    arrived_status[engine], arrived_page_id[engine]});
    end
  end

  assign post_index = {post_engine, post_slot};

  always_ff @(posedge core_clk) begin
    if (post) begin
      records[post_index] <= {post_record[RECORD_BITS-1 -: 32], post_record[39:0]};
      lengths[post_index] <= post_record[40 +: LENGTH_BITS];
    end
    if (post)
      order[write_pointer[3:0]] <= post_index;
    else if (repost_now)
      order[write_pointer[3:0]] <= repost_index;
  end

  // Track records until their slot is freed. A post waits here across a
  // transmit reset, and its taken pulse goes back once it is queued.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      held             <= '0;
      priority_start   <= '0;
      post_arrived     <= '0;
      waiting          <= '0;
      completion_taken <= '0;
    end else begin
      held <= held & ~freed;
      if (post) begin
        held[post_index] <= 1'b1;
        priority_start   <= grant_engine + 3'd1;
      end

      post_arrived     <= completion_post;
      waiting          <= (waiting & ~(post ? grant : '0)) | post_arrived;
      completion_taken <= post ? grant : '0;
    end
  end

  // A transmit reset empties the queue but keeps the records, so every
  // record not yet freed is queued again in index order.
  always_ff @(posedge core_clk or posedge core_crossing_reset) begin
    if (core_crossing_reset) begin
      queued        <= '0;
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      queued <= queued & ~freed;
      if (post)       queued[post_index]   <= 1'b1;
      if (repost_now) queued[repost_index] <= 1'b1;
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Cross the pointers
  logic [4:0] read_pointer;
  logic [4:0] read_gray;
  logic [4:0] write_gray_synced;
  logic [4:0] write_pointer_synced;

  sync_bit #(.WIDTH(5)) sync_read_gray (
    .clk   (core_clk),
    .reset (core_crossing_reset),
    .in    (read_gray),
    .out   (read_gray_synced)
  );

  sync_bit sync_transmit_alive (
    .clk   (core_clk),
    .reset (core_crossing_reset),
    .in    (transmit_alive),
    .out   (transmit_alive_synced)
  );

  sync_bit #(.WIDTH(5)) sync_write_gray (
    .clk   (tx_clk),
    .reset (tx_crossing_reset),
    .in    (write_gray),
    .out   (write_gray_synced)
  );

  always_ff @(posedge tx_clk or posedge tx_crossing_reset) begin
    if (tx_crossing_reset) write_pointer_synced <= '0;
    else                   write_pointer_synced <= gray_to_binary(write_gray_synced);
  end

  // Pop the head once its end word is sent. The valid flag is registered
  // from the next read pointer, so it is never stale after a pop. Both
  // outcomes are compared from flops, and the end strobe, which arrives late
  // from the transmitter, only selects between them. The kept nets stop
  // synthesis from folding the strobe into the compares, which had put
  // three LUT levels behind it.
  (* keep *) logic pop;
  logic [4:0] read_pointer_step;
  logic [3:0] read_pointer_skip;
  (* keep *) logic valid_after_hold;
  (* keep *) logic valid_after_pop;

  assign pop               = tx_entry_done && tx_entry_valid;
  assign read_pointer_step = read_pointer + 5'd1;
  assign read_pointer_skip = read_pointer[3:0] + 4'd2;
  assign valid_after_hold  = read_pointer != write_pointer_synced;
  assign valid_after_pop   = read_pointer_step != write_pointer_synced;

  always_ff @(posedge tx_clk or posedge tx_crossing_reset) begin
    if (tx_crossing_reset) begin
      read_pointer   <= '0;
      read_gray      <= '0;
      transmit_alive <= 1'b0;
      tx_entry_valid <= 1'b0;
    end else begin
      transmit_alive <= 1'b1;
      if (pop) begin
        read_pointer <= read_pointer_step;
        read_gray    <= read_pointer_step ^ (read_pointer_step >> 1);
      end else begin
        read_gray    <= read_pointer ^ (read_pointer >> 1);
      end
      tx_entry_valid <= transmit_alive && (pop ? valid_after_pop : valid_after_hold);
    end
  end

  // Present the head record. The head's index and length are registered a
  // cycle ahead, beside the index after the head, so the pop only selects
  // between flops and single memory reads. An entry is written at least two
  // tx_clk edges before the valid flag that announces it, because its write
  // pointer passes three flops first, so the copies are exact whenever the
  // valid flag is high. They may lag the memories by a cycle while it is low.
  logic [3:0]             head_index;
  logic [3:0]             following_index;
  logic [LENGTH_BITS-1:0] head_length;
  logic [FIELD_BITS-1:0]  head_record;

  // Read every candidate on its own port and select with the pop in gates.
  // Yosys turns a multiplexer between two reads of one memory into a single
  // read with a multiplexed address, which put the late pop ahead of a
  // LUT-RAM read on tx_clk.
  (* keep *) logic [3:0]             order_at_step;
  (* keep *) logic [3:0]             order_at_skip;
  (* keep *) logic [LENGTH_BITS-1:0] length_at_head;
  (* keep *) logic [LENGTH_BITS-1:0] length_at_following;

  assign order_at_step       = order[read_pointer_step[3:0]];
  assign order_at_skip       = order[read_pointer_skip];
  assign length_at_head      = lengths[head_index];
  assign length_at_following = lengths[following_index];

  always_ff @(posedge tx_clk) begin
    head_index      <= pop ? following_index : order[read_pointer[3:0]];
    following_index <= ({4{pop}} & order_at_skip) | ({4{!pop}} & order_at_step);
    head_length     <= ({LENGTH_BITS{pop}} & length_at_following) | ({LENGTH_BITS{!pop}} & length_at_head);
  end

  assign head_record      = records[head_index];
  assign tx_entry_engine  = head_index[3:1];
  assign tx_entry_slot    = head_index[0];
  assign tx_entry_page_id = head_record[31:0];
  assign tx_entry_status  = head_record[39:32];
  assign tx_entry_length  = head_length;
  assign tx_entry_crc     = head_record[FIELD_BITS-1 -: 32];

  // The slot-free toggles are reset only with the core, so a free already
  // sent when a transmit reset arrives still reaches its output unit.
  logic [ENTRIES-1:0] free_toggle;
  logic [ENTRIES-1:0] free_toggle_synced;
  logic [ENTRIES-1:0] free_toggle_seen;

  always_ff @(posedge tx_clk or posedge tx_core_reset) begin
    if (tx_core_reset)
      free_toggle <= '0;
    else if (pop)
      free_toggle[head_index] <= ~free_toggle[head_index];
  end

  sync_bit #(.WIDTH(ENTRIES)) sync_free_toggle (
    .clk   (core_clk),
    .reset (core_reset),
    .in    (free_toggle),
    .out   (free_toggle_synced)
  );

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) free_toggle_seen <= '0;
    else            free_toggle_seen <= free_toggle_synced;
  end

  assign freed            = free_toggle_synced ^ free_toggle_seen;
  assign output_slot_free = freed;

`ifndef SYNTHESIS
  // Flag a post into a record still held, which breaks the rule the
  // registered head relies on, and a valid head that differs from the
  // memories. Each check waits for the first reset of its side, because the
  // top-level bench starts every flop at a random value.
  bit core_side_reset;
  bit transmit_side_reset;

  always @(posedge core_reset)        core_side_reset     <= 1'b1;
  always @(posedge tx_crossing_reset) transmit_side_reset <= 1'b1;

  always @(posedge core_clk) begin
    if (core_side_reset && post && held[post_index] && !freed[post_index])
      $error("completion_queue: record %0d posted again while still held", post_index);
  end

  always @(posedge tx_clk) begin
    if (transmit_side_reset && tx_entry_valid) begin
      if (head_index != order[read_pointer[3:0]])
        $error("completion_queue: the registered head index differs from the order");
      if (head_length != lengths[order[read_pointer[3:0]]])
        $error("completion_queue: the registered head length differs from the record");
    end
  end
`endif

endmodule
