// Link transmitter
module link_tx (
  input  logic                               tx_clk,
  input  logic                               tx_reset,

  input  logic                               rx_trained,
  input  logic                               host_trained,
  input  logic                               host_xon,

  input  logic [11:0]                        credit_count,
  input  logic [11:0]                        header_count,

  input  logic                               queue_valid,
  input  logic [2:0]                         queue_engine,
  input  logic                               queue_slot,
  input  logic [31:0]                        queue_page_id,
  input  logic [7:0]                         queue_status,
  input  logic [lzo_pkg::LENGTH_BITS-1:0]    queue_length,
  input  logic [31:0]                        queue_crc,
  output logic                               queue_done,

  output logic                               snapshot_request,
  input  logic                               snapshot_acknowledge,
  input  logic [31:0]                        snapshot_occupied,
  output logic [4:0]                         snapshot_index,
  input  logic [31:0]                        snapshot_page_id,

  output logic [lzo_pkg::STREAMS-1:0]        output_read_enable,
  output logic                               output_read_slot,
  output logic [8:0]                         output_read_address,
  input  logic [lzo_pkg::STREAMS-1:0][63:0]  output_read_data,
  input  logic [lzo_pkg::STREAMS-1:0]        output_read_parity_error,

  output logic [lzo_pkg::LINK_WORD_BITS-1:0] tx_word,

  output logic                               link_up,
  output logic                               frame_sent,
  output logic [lzo_pkg::LENGTH_BITS-1:0]    frame_sent_length,
  output logic                               frame_sent_raw,
  output logic                               frame_sent_error
);

  // CRC-32, reflected, over the first count bytes of data
  function automatic logic [31:0] crc32_serial(input logic [31:0] state, input logic [63:0] data,
                                               input int count);
    logic [31:0] result;
    result = state;
    for (int bit_index = 0; bit_index < 8 * count; bit_index++)
      result = {1'b0, result[31:1]} ^ ((result[0] ^ data[bit_index]) ? 32'hEDB88320 : 32'd0);
    crc32_serial = result;
  endfunction

  // CRC-16/CCITT-FALSE over two bytes, byte 0 in bits 7:0
  function automatic logic [15:0] crc16_serial(input logic [15:0] state, input logic [15:0] data);
    logic [15:0] result;
    result = state;
    for (int byte_index = 0; byte_index < 2; byte_index++)
      for (int bit_index = 7; bit_index >= 0; bit_index--)
        result = {result[14:0], 1'b0} ^ ((result[15] ^ data[8*byte_index + bit_index]) ? 16'h1021 : 16'd0);
    crc16_serial = result;
  endfunction

  // CRC-8 of a control word's code and payload, most significant bit first
  function automatic logic [7:0] crc8_serial(input logic [31:0] data);
    logic [7:0] result;
    result = '0;
    for (int bit_index = 31; bit_index >= 0; bit_index--)
      result = {result[6:0], 1'b0} ^ ((result[7] ^ data[bit_index]) ? 8'h07 : 8'd0);
    crc8_serial = result;
  endfunction

  // Every CRC here is linear, so each output bit is the parity of a masked
  // input vector. Masks come from the serial forms fed one input bit at a
  // time, which maps to balanced XOR trees instead of long step chains.
  function automatic logic [32*96-1:0] crc32_masks(input int count);
    logic [32*96-1:0] masks;
    logic [95:0]      unit;
    logic [31:0]      column;
    masks = '0;
    for (int input_bit = 0; input_bit < 96; input_bit++) begin
      unit   = 96'd1 << input_bit;
      column = crc32_serial(unit[31:0], unit[95:32], count);
      for (int output_bit = 0; output_bit < 32; output_bit++)
        masks[96*output_bit + input_bit] = column[output_bit];
    end
    crc32_masks = masks;
  endfunction

  function automatic logic [16*32-1:0] crc16_masks();
    logic [16*32-1:0] masks;
    logic [31:0]      unit;
    logic [15:0]      column;
    masks = '0;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      unit   = 32'd1 << input_bit;
      column = crc16_serial(unit[15:0], unit[31:16]);
      for (int output_bit = 0; output_bit < 16; output_bit++)
        masks[32*output_bit + input_bit] = column[output_bit];
    end
    crc16_masks = masks;
  endfunction

  function automatic logic [8*32-1:0] crc8_masks();
    logic [8*32-1:0] masks;
    logic [7:0]      column;
    masks = '0;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = crc8_serial(32'd1 << input_bit);
      for (int output_bit = 0; output_bit < 8; output_bit++)
        masks[32*output_bit + input_bit] = column[output_bit];
    end
    crc8_masks = masks;
  endfunction

  localparam logic [32*96-1:0] CRC32_WORD_MASKS = crc32_masks(8);
  localparam logic [32*96-1:0] CRC32_BYTE_MASKS = crc32_masks(1);
  localparam logic [16*32-1:0] CRC16_PAIR_MASKS = crc16_masks();
  localparam logic [8*32-1:0]  CRC8_MASKS       = crc8_masks();

  // The word update is split into its data term and its state term, so
  // that the data term can be registered a cycle ahead.
  function automatic logic [31:0] crc32_word_data(input logic [63:0] data);
    for (int output_bit = 0; output_bit < 32; output_bit++)
      crc32_word_data[output_bit] = ^({data, 32'd0} & CRC32_WORD_MASKS[96*output_bit +: 96]);
  endfunction

  function automatic logic [31:0] crc32_word_state(input logic [31:0] state);
    for (int output_bit = 0; output_bit < 32; output_bit++)
      crc32_word_state[output_bit] = ^({64'd0, state} & CRC32_WORD_MASKS[96*output_bit +: 96]);
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] state, input logic [7:0] data);
    for (int output_bit = 0; output_bit < 32; output_bit++)
      crc32_byte[output_bit] = ^({56'd0, data, state} & CRC32_BYTE_MASKS[96*output_bit +: 96]);
  endfunction

  function automatic logic [15:0] crc16_pair(input logic [15:0] state, input logic [15:0] data);
    for (int output_bit = 0; output_bit < 16; output_bit++)
      crc16_pair[output_bit] = ^({data, state} & CRC16_PAIR_MASKS[32*output_bit +: 32]);
  endfunction

  function automatic logic [7:0] crc8_control(input logic [31:0] data);
    for (int output_bit = 0; output_bit < 8; output_bit++)
      crc8_control[output_bit] = ^(data & CRC8_MASKS[32*output_bit +: 32]);
  endfunction

  // Add one in gates, because a carry chain this short costs more cells
  // than its LUTs.
  function automatic logic [9:0] increment(input logic [9:0] value);
    logic carry;
    carry = 1'b1;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      increment[bit_index] = value[bit_index] ^ carry;
      carry                = carry & value[bit_index];
    end
  endfunction

  function automatic logic [39:0] control_word(input logic [7:0] code, input logic [23:0] payload);
    control_word = {code, payload, crc8_control({code, payload})};
  endfunction

  typedef enum logic [3:0] {
    TRAIN, SNAPSHOT, LINKUP, RESYNC_START, RESYNC_ENTRY,
    IDLE, FRAME_START, FRAME_DATA, FRAME_END
  } state_t;

  typedef enum logic [2:0] {
    SNAP_REQUEST, SNAP_VISIT, SNAP_FETCH, SNAP_LOAD, SNAP_BYTES, SNAP_DONE
  } snap_step_t;

  state_t     state;
  snap_step_t snap_step;

  // Synchronize the receive-side levels
  logic rx_trained_synced;
  logic host_trained_synced;
  logic host_xon_synced;
  logic link_good;

  sync_bit #(.WIDTH(3)) sync_receive (
    .clk   (tx_clk),
    .reset (tx_reset),
    .in    ({rx_trained, host_trained, host_xon}),
    .out   ({rx_trained_synced, host_trained_synced, host_xon_synced})
  );

  // Form the link level in a pipeline of its own beside the synchronizer, in
  // step with its output, so that the level leaves a flop that can be placed
  // beside the gearbox and the FIFO rather than a LUT behind the far
  // synchronizer flops. The inputs are tx_clk flops at the top level.
  logic link_good_early;

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      link_good_early <= 1'b0;
      link_good       <= 1'b0;
    end else begin
      link_good_early <= rx_trained && host_trained;
      link_good       <= link_good_early;
    end
  end

  // Visit every snapshot entry in index order before LINKUP, add each
  // occupied one to the CRC and copy it to a list, so that the resync frame
  // reads the list back one entry a cycle. The snapshot registers the entry
  // at its engine and returns it a cycle after the index, so the index of an
  // occupied entry is held for one more cycle (SNAP_FETCH) before fetch_id
  // is loaded.
  logic [4:0]  visit_index;
  logic [4:0]  visit_next;
  logic [31:0] fetch_id;
  logic [31:0] entry_list [32];
  logic [5:0]  entry_count;
  logic [5:0]  entry_fetch;
  logic [31:0] entry_id;
  logic        entries_left;
  logic        snap_start;

  assign snap_start     = state == SNAPSHOT && snap_step == SNAP_REQUEST &&
                          snapshot_request && snapshot_acknowledge;

  // Keep the entries-left test in a flop, because the compare sits in front
  // of the resync word and the state's wide enables. The flop is exact only
  // in RESYNC_ENTRY, the one state that reads it. The list is read from entry
  // 0 after RESYNC_START and steps by one a cycle, and entry_count holds still
  // from SNAP_DONE on.
  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset)                    entries_left <= 1'b0;
    else if (state == RESYNC_ENTRY)  entries_left <= entries_left && entry_fetch != entry_count;
    else                             entries_left <= entry_count != '0;
  end

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) fetch_id <= '0;
    else          fetch_id <= snapshot_page_id;
  end

  always_ff @(posedge tx_clk) begin
    if (state == SNAPSHOT && snap_step == SNAP_LOAD) entry_list[entry_count[4:0]] <= fetch_id;
  end

  // Read the list one entry ahead of the resync word, so that the word takes
  // the entry from a flop instead of through the list's read port. The list
  // is not written in the resync states.
  always_ff @(posedge tx_clk) begin
    entry_id <= entry_list[entry_fetch[4:0]];
  end

  // Frame record and its header check
  logic [2:0]                      frame_engine;
  logic                            frame_slot;
  logic [31:0]                     frame_page_id;
  logic [7:0]                      frame_status;
  logic [lzo_pkg::LENGTH_BITS-1:0] frame_length;
  logic [31:0]                     frame_page_crc;
  logic [9:0]                      words_last;
  logic [3:0]                      last_count;
  logic                            prepared;
  logic [111:0]                    header_fields;
  logic [15:0]                     header_pair;
  logic [15:0]                     header_pair_next;
  logic [15:0]                     header_crc;
  logic [2:0]                      header_steps;
  logic                            header_done;
  logic                            prepare;
  logic                            abort;
  logic                            queue_done_seen;
  logic                            frame_clear;

  assign header_done   = header_steps == 3'd7;
  assign header_fields = {16'd0, frame_page_crc, 3'd0, frame_length, 5'd0, frame_engine, frame_status,
                          frame_page_id};

  // Pick the header pair of the next step from the held record. The pair is
  // registered a step ahead, so that the select and the CRC fall in separate
  // cycles, and the first pair is taken from the queue with the record.
  always_comb begin
    header_pair_next = '0;
    for (int step = 0; step < 6; step++)
      if (header_steps == 3'(step)) header_pair_next = header_fields[16*(step + 1) +: 16];
  end

  // Payload reader
  logic [9:0]  words_issued;
  logic        returns_done;
  logic [9:0]  words_fed;
  logic        read_enable;
  logic        read_enable_last;
  logic        read_staged;
  logic        read_staged_last;
  logic        read_return;
  logic        read_return_last;
  logic        issue;
  logic        issue_last;
  logic        payload_error;
  logic        return_valid;
  logic        return_last;
  logic [63:0] return_data;
  logic [63:0] crc_data;
  logic [63:0] read_data;
  logic [63:0] last_mask;

  // Count FIFO words and reads in flight, so that a read is issued only
  // when its word is sure to find room
  logic [4:0] occupancy;
  logic       transmit_up;
  logic       issue_done;

  // Select the read data with a one-hot copy of the frame's engine, which
  // takes fewer LUTs than an 8:1 multiplexer on the engine number
  logic [lzo_pkg::STREAMS-1:0] frame_select;

  assign issue      = prepared && !issue_done && (occupancy < 5'd14);
  assign issue_last = words_issued == words_last;

  // The read data crosses the device from the far engines' buffers, so the
  // select is held to two LUT levels: each kept pair term takes two engines'
  // selects and bits, and the last level ORs the four terms. Left to itself,
  // ABC maps most bits three levels deep.
  (* keep *) logic [lzo_pkg::STREAMS/2-1:0][63:0] read_pair;

  always_comb begin
    for (int pair = 0; pair < lzo_pkg::STREAMS / 2; pair++)
      read_pair[pair] = ({64{frame_select[2*pair]}} & output_read_data[2*pair]) |
                        ({64{frame_select[2*pair+1]}} & output_read_data[2*pair+1]);
    read_data = '0;
    for (int pair = 0; pair < lzo_pkg::STREAMS / 2; pair++)
      read_data = read_data | read_pair[pair];
  end

  // Payload FIFO
  logic [63:0] payload_fifo [16];
  logic [3:0]  fifo_write;
  logic [3:0]  fifo_read;
  logic [4:0]  fifo_count;
  logic        fifo_pop;
  logic        feed_done;

  // Payload CRC
  logic [31:0] payload_crc;
  logic [31:0] word_term;
  logic        word_term_valid;
  logic [63:0] tail_data;
  logic [3:0]  tail_count;
  logic        tail_busy;
  logic        crc_done;

  assign crc_done = returns_done && (tail_count == 4'd0) && !word_term_valid;

  // Load the header words at the start word, then feed the payload
  logic        gear_load;
  logic        gear_in_valid;
  logic        gear_in_ready;
  logic        gear_out_enable;
  logic        sending_data;
  logic [39:0] gear_out_data;

  assign gear_load     = state == FRAME_START;
  assign gear_in_valid = (fifo_count != 5'd0) && !feed_done;
  assign fifo_pop      = gear_in_valid && gear_in_ready;

  tx_gearbox gearbox (
    .clk        (tx_clk),
    .reset      (tx_reset),
    .load       (gear_load),
    .load_low   ({3'd0, frame_length, 5'd0, frame_engine, frame_status, frame_page_id}),
    .load_high  ({header_crc, 16'd0, frame_page_crc}),
    .in_valid   (gear_in_valid),
    .in_data    (payload_fifo[fifo_read]),
    .in_ready   (gear_in_ready),
    .out_enable (gear_out_enable),
    .out_data   (gear_out_data)
  );

  // Build the count words a cycle ahead
  logic [39:0] idle_word;
  logic [39:0] linkup_word;

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      idle_word   <= '0;
      linkup_word <= '0;
    end else begin
      idle_word   <= control_word(lzo_pkg::CODE_IDLE, {12'd0, credit_count});
      linkup_word <= control_word(lzo_pkg::CODE_LINKUP, {header_count, credit_count});
    end
  end

  // Choose the state and the word of this cycle
  logic [12:0] payload_left;
  logic        data_last;
  logic        frame_ready;
  logic        frame_ready_early;
  state_t      state_next;
  logic        at_frame_end;
  logic [39:0] word_next;
  logic [2:0]  sequence_number;
  logic        locked;
  logic        training;

  assign locked          = rx_trained_synced;
  assign training        = !link_good || (state == TRAIN) || (state == SNAPSHOT);
  assign frame_ready     = prepared && frame_ready_early;
  assign gear_out_enable = sending_data && link_good;
  assign queue_done      = at_frame_end && link_good;
  assign frame_clear     = abort || queue_done_seen;

  // Decode the state first and apply the link level last, because the
  // synchronized level arrives late in the cycle
  state_t      state_decoded;
  logic [39:0] word_decoded;
  logic [39:0] training_word;

  assign training_word = {10{locked, sequence_number}};
  assign state_next    = state_t'(link_good ? state_decoded : TRAIN);
  assign word_next     = link_good ? word_decoded : training_word;

  always_comb begin
    state_decoded = state;
    word_decoded  = training_word;
    case (state)
      TRAIN:
        state_decoded = SNAPSHOT;
      SNAPSHOT:
        if (snap_step == SNAP_DONE) state_decoded = LINKUP;
      LINKUP: begin
        word_decoded  = linkup_word;
        state_decoded = RESYNC_START;
      end
      RESYNC_START: begin
        word_decoded  = control_word(lzo_pkg::CODE_START, {16'd0, lzo_pkg::FRAME_RESYNC});
        state_decoded = RESYNC_ENTRY;
      end
      RESYNC_ENTRY: begin
        if (entries_left) begin
          word_decoded = {lzo_pkg::CODE_ENTRY, entry_id};
        end else begin
          word_decoded  = {lzo_pkg::CODE_END_OK, ~payload_crc};
          state_decoded = IDLE;
        end
      end
      IDLE: begin
        word_decoded = idle_word;
        if (frame_ready) state_decoded = FRAME_START;
      end
      FRAME_START: begin
        word_decoded  = control_word(lzo_pkg::CODE_START, {16'd0, lzo_pkg::FRAME_COMPLETION});
        state_decoded = FRAME_DATA;
      end
      FRAME_DATA: begin
        word_decoded = gear_out_data;
        if (data_last) state_decoded = FRAME_END;
      end
      FRAME_END: begin
        word_decoded  = {payload_error ? lzo_pkg::CODE_END_ERR : lzo_pkg::CODE_END_OK, ~payload_crc};
        state_decoded = IDLE;
      end
      default:
        state_decoded = TRAIN;
    endcase
  end

  // The snapshot's occupancy word is held in core_clk from the acknowledge
  // until the request drops, and its flops sit beside the engines. A tx_clk
  // copy here takes the far wires. The copy is taken every cycle, so it holds
  // the word from one cycle after the synchronized acknowledge, before the
  // visit's shift register last loads it.
  logic [31:0] occupied_held;

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) occupied_held <= '0;
    else          occupied_held <= snapshot_occupied;
  end

  // Step the visit index. The index also selects an entry in every snapshot
  // slice across the device, so the slices take a copy of their own, kept
  // apart in synthesis, and the state machine's copy stays beside it.
  // The visit reads the occupancy of the indexed entry from occupied_left, a
  // shift register loaded with the copy while the snapshot is requested and
  // shifted by one for each step of the index, so no 32-way select sits
  // between the index and its next value.
  logic        snap_active;
  logic        visit_step;
  logic        visit_load;
  logic        visit_stepped;
  logic        visit_occupied;
  logic [31:0] occupied_left;

  // The copy's far wires pull the shift register and the copy together
  // towards the engines, away from the state machine. Both controls of the
  // shift register are therefore flops (visit_load mirrors the request step,
  // visit_stepped is the last step), and the shift lags the index by a cycle,
  // so the entry just stepped to is read from bit 1.
  assign visit_occupied = visit_stepped ? occupied_left[1] : occupied_left[0];

  always_comb begin
    snap_active = link_good && state == SNAPSHOT;
    visit_step  = 1'b0;
    if (snap_active)
      case (snap_step)
        SNAP_VISIT: visit_step = !visit_occupied && visit_index != 5'd31;
        SNAP_BYTES: visit_step = tail_count == 4'd1 && visit_index != 5'd31;
        default: ;
      endcase
    if (snap_active && snap_step == SNAP_REQUEST) visit_next = '0;
    else if (visit_step)                          visit_next = visit_index + 5'd1;
    else                                          visit_next = visit_index;
  end

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) visit_stepped <= 1'b0;
    else          visit_stepped <= visit_step;
  end

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset)           occupied_left <= '0;
    else if (visit_load)    occupied_left <= occupied_held;
    else if (visit_stepped) occupied_left <= {1'b0, occupied_left[31:1]};
  end

  (* keep *)
  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) visit_index <= '0;
    else          visit_index <= visit_next;
  end

  (* keep *)
  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) snapshot_index <= '0;
    else          snapshot_index <= visit_next;
  end

  // Advance the state and send the word. The reset word is the training
  // word with sequence 0, so the count starts at 1.
  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      state             <= TRAIN;
      snap_step         <= SNAP_REQUEST;
      visit_load        <= 1'b1;
      snapshot_request  <= 1'b0;
      sequence_number   <= 3'd1;
      tx_word           <= '0;
      entry_count       <= '0;
      entry_fetch       <= '0;
      payload_left      <= '0;
      data_last         <= 1'b0;
      frame_ready_early <= 1'b0;
      abort             <= 1'b0;
      queue_done_seen   <= 1'b0;
      prepare           <= 1'b0;
      sending_data      <= 1'b0;
      at_frame_end      <= 1'b0;
    end else begin
      // clear the frame machinery a cycle after the link drops or the end
      // word goes out, which keeps these wide clears off the state logic
      abort           <= !link_good && (state != TRAIN);
      queue_done_seen <= queue_done;

      // take the head record a cycle after it is seen in IDLE
      prepare <= (state == IDLE) && link_good && !prepared && !prepare && queue_valid;

      state        <= state_next;
      tx_word      <= word_next;
      sending_data <= state_next == FRAME_DATA;
      at_frame_end <= state_next == FRAME_END;
      if (training)
        sequence_number <= sequence_number + 3'd1;

      // request the snapshot once the previous handshake has closed
      if (!link_good || state == TRAIN || state == IDLE ||
          (state == RESYNC_ENTRY && !entries_left)) begin
        snapshot_request <= 1'b0;
        snap_step        <= SNAP_REQUEST;
        visit_load       <= 1'b1;
      end else if (state == SNAPSHOT) begin
        case (snap_step)
          SNAP_REQUEST: begin
            if (!snapshot_request && !snapshot_acknowledge) snapshot_request <= 1'b1;
            if (snap_start) begin
              snap_step  <= SNAP_VISIT;
              visit_load <= 1'b0;
            end
          end
          SNAP_VISIT:
            if (visit_occupied)            snap_step <= SNAP_FETCH;
            else if (visit_index == 5'd31) snap_step <= SNAP_DONE;
          SNAP_FETCH:
            snap_step <= SNAP_LOAD;
          SNAP_LOAD:
            snap_step <= SNAP_BYTES;
          SNAP_BYTES:
            if (tail_count == 4'd1) begin
              if (visit_index == 5'd31) snap_step <= SNAP_DONE;
              else                      snap_step <= SNAP_VISIT;
            end
          default: ;
        endcase
      end

      // count the listed entries apart from the request chain above, which
      // is false in every linked SNAPSHOT cycle
      if (link_good && state == SNAPSHOT && snap_step == SNAP_REQUEST)
        entry_count <= '0;
      else if (link_good && state == SNAPSHOT && snap_step == SNAP_LOAD)
        entry_count <= 6'(increment(10'(entry_count)));

      // step the list's read index from RESYNC_START on
      if (state == LINKUP)
        entry_fetch <= '0;
      else if (state == RESYNC_START || (state == RESYNC_ENTRY && entries_left))
        entry_fetch <= 6'(increment(10'(entry_fetch)));

      // Start a frame once six payload words are buffered or the whole
      // payload is read. Reads then stay far enough ahead of the gearbox
      // that the bytewise CRC of a partial last word (up to seven cycles)
      // ends before the end word.
      frame_ready_early <= prepared && !prepare && !queue_done && !abort && header_done &&
                           (crc_done || fifo_count >= 5'd6) && host_xon_synced;

      // Count the bytes of a completion frame less its 16 header bytes.
      // The frame has at most 10 bytes left when this count, taken modulo
      // 8,192, lies from -16 to -6, which is a test of the top nine bits
      // and a nibble instead of an adder for the header and a compare.
      if (state == FRAME_START) begin
        payload_left <= 13'(frame_length);
        data_last    <= 1'b0;
      end else if (state == FRAME_DATA) begin
        payload_left <= payload_left - 13'd5;
        data_last    <= &payload_left[12:4] && payload_left[3:0] <= 4'd10;
      end
    end
  end

  // Latch the head record and check its header
  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      prepared       <= 1'b0;
      frame_engine   <= '0;
      frame_select   <= lzo_pkg::STREAMS'(1);
      frame_slot     <= 1'b0;
      frame_page_id  <= '0;
      frame_status   <= '0;
      frame_length   <= '0;
      frame_page_crc <= '0;
      words_last     <= '1;
      last_count     <= '0;
      last_mask      <= '0;
      header_crc     <= 16'hFFFF;
      header_steps   <= '0;
      header_pair    <= '0;
    end else if (abort || queue_done) begin
      prepared <= 1'b0;
    end else if (prepare) begin
      prepared       <= 1'b1;
      frame_engine   <= queue_engine;
      frame_select   <= lzo_pkg::STREAMS'(1) << queue_engine;
      frame_slot     <= queue_slot;
      frame_page_id  <= queue_page_id;
      frame_status   <= queue_status;
      frame_length   <= queue_length;
      frame_page_crc <= queue_crc;
      // last word index (length - 1) / 8, with the decrement in gates
      words_last     <= queue_length[2:0] == 3'd0 ? ~increment(~queue_length[12:3]) : queue_length[12:3];
      last_count     <= (queue_length[2:0] == 3'd0) ? 4'd8 : {1'b0, queue_length[2:0]};
      last_mask      <= (queue_length[2:0] == 3'd0) ? '1 : ~(64'hFFFFFFFFFFFFFFFF << (8 * queue_length[2:0]));
      header_crc     <= 16'hFFFF;
      header_steps   <= '0;
      header_pair    <= queue_page_id[15:0];
    end else if (prepared && !header_done) begin
      header_crc   <= crc16_pair(header_crc, header_pair);
      header_steps <= header_steps + 3'd1;
      header_pair  <= header_pair_next;
    end
  end

  // Read the output buffer ahead of the gearbox
  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      read_enable         <= 1'b0;
      read_enable_last    <= 1'b0;
      read_staged         <= 1'b0;
      read_staged_last    <= 1'b0;
      read_return         <= 1'b0;
      read_return_last    <= 1'b0;
      return_valid        <= 1'b0;
      return_last         <= 1'b0;
      output_read_enable  <= '0;
      output_read_slot    <= 1'b0;
      feed_done           <= 1'b0;
      returns_done        <= 1'b0;
      issue_done          <= 1'b0;
      payload_error       <= 1'b0;
      transmit_up         <= 1'b0;
    end else if (frame_clear || prepare) begin
      read_enable         <= 1'b0;
      read_staged         <= 1'b0;
      read_return         <= 1'b0;
      return_valid        <= 1'b0;
      output_read_enable  <= '0;
      feed_done           <= prepare && queue_length == '0;
      returns_done        <= prepare && queue_length == '0;
      issue_done          <= prepare && queue_length == '0;
      payload_error       <= 1'b0;
      transmit_up         <= 1'b1;
    end else begin
      transmit_up         <= 1'b1;
      read_enable         <= issue;
      read_enable_last    <= issue_last;
      read_staged         <= read_enable;
      read_staged_last    <= read_enable_last;
      read_return         <= read_staged;
      read_return_last    <= read_staged_last;
      return_valid        <= read_return;
      return_last         <= read_return_last;
      output_read_enable  <= {lzo_pkg::STREAMS{issue}} & frame_select;
      output_read_slot    <= frame_slot;
      if (issue) issue_done <= issue_last;
      if (return_valid) returns_done <= return_last;
      if (fifo_pop) feed_done <= words_fed == words_last;

      // The parity flag of a word arrives with the word's return register.
      if (return_valid && |(output_read_parity_error & frame_select)) payload_error <= 1'b1;
    end
  end

  // The read counters clear through the flops' synchronous reset, in every
  // cycle of a reset and the one after it, and at each frame clear.
  logic counters_clear;
  logic [4:0] occupancy_up;
  logic [4:0] occupancy_down;
  logic [4:0] fifo_count_up;
  logic [4:0] fifo_count_down;

  assign counters_clear = !transmit_up || frame_clear || prepare;

  // Step the counts from registers and select with the issue, return and
  // pop last, because the pop follows the synchronized link level late in
  // the cycle.
  assign occupancy_up    = occupancy + 5'd1;
  assign occupancy_down  = occupancy - 5'd1;
  assign fifo_count_up   = fifo_count + 5'd1;
  assign fifo_count_down = fifo_count - 5'd1;

  always_ff @(posedge tx_clk) begin
    if (counters_clear) begin
      output_read_address <= '0;
      words_issued        <= '0;
      words_fed           <= '0;
      occupancy           <= '0;
      fifo_write          <= '0;
      fifo_read           <= '0;
      fifo_count          <= '0;
    end else begin
      if (issue) begin
        output_read_address <= words_issued[8:0];
        words_issued        <= increment(words_issued);
      end
      if (issue && !fifo_pop)      occupancy <= occupancy_up;
      else if (fifo_pop && !issue) occupancy <= occupancy_down;
      if (return_valid) fifo_write <= fifo_write + 4'd1;
      if (fifo_pop) begin
        fifo_read <= fifo_read + 4'd1;
        words_fed <= increment(words_fed);
      end
      if (return_valid && !fifo_pop)      fifo_count <= fifo_count_up;
      else if (fifo_pop && !return_valid) fifo_count <= fifo_count_down;
    end
  end

  // Zero the bytes past the payload with the flops' synchronous reset. The
  // returned word has no reset of its own, because it is used only under
  // return_valid. The FIFO and the CRC each take their own copy, kept apart
  // in synthesis, so that each copy can be placed beside its own loads.
  (* keep *)
  always_ff @(posedge tx_clk) begin
    for (int byte_index = 0; byte_index < 8; byte_index++)
      if (!(frame_clear || prepare) && read_return_last && !last_mask[8*byte_index])
        return_data[8*byte_index +: 8] <= '0;
      else if (!(frame_clear || prepare))
        return_data[8*byte_index +: 8] <= read_data[8*byte_index +: 8];
  end

  (* keep *)
  always_ff @(posedge tx_clk) begin
    for (int byte_index = 0; byte_index < 8; byte_index++)
      if (!(frame_clear || prepare) && read_return_last && !last_mask[8*byte_index])
        crc_data[8*byte_index +: 8] <= '0;
      else if (!(frame_clear || prepare))
        crc_data[8*byte_index +: 8] <= read_data[8*byte_index +: 8];
  end

  always_ff @(posedge tx_clk) begin
    if (return_valid) payload_fifo[fifo_write] <= return_data;
  end

  // Add whole words to the CRC at once and a partial last word by bytes.
  // The resync entries use the byte path too, before LINKUP is sent. A
  // word's data term is applied a cycle after it returns, which is also
  // the first cycle a tail loaded behind it can start, so they never meet.
  // The resync CRC restarts in every cycle of the request step, not only at
  // the handshake, which keeps the acknowledge off the CRC's enables. Nothing
  // reads the CRC or the tail before the step ends.
  logic crc_restart;
  logic tail_load;
  logic tail_entry;

  assign crc_restart = frame_clear || prepare || (state == SNAPSHOT && visit_load);
  assign tail_entry  = state == SNAPSHOT && snap_step == SNAP_LOAD;
  assign tail_load   = return_valid && return_last && last_count != 4'd8;

  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      tail_data       <= '0;
      tail_count      <= '0;
      tail_busy       <= 1'b0;
      word_term       <= '0;
      word_term_valid <= 1'b0;
    end else if (crc_restart) begin
      tail_count      <= '0;
      tail_busy       <= 1'b0;
      word_term_valid <= 1'b0;
    end else begin
      word_term       <= crc32_word_data(crc_data);
      word_term_valid <= return_valid && !(return_last && last_count != 4'd8);
      if (tail_entry) begin
        tail_data  <= {24'd0, lzo_pkg::CODE_ENTRY, fetch_id};
        tail_count <= 4'd5;
        tail_busy  <= 1'b1;
      end else if (tail_busy) begin
        tail_data   <= tail_data >> 8;
        tail_count  <= tail_count - 4'd1;
        tail_busy   <= tail_count != 4'd1;
      end
      if (tail_load) begin
        tail_data  <= crc_data;
        tail_count <= last_count;
        tail_busy  <= last_count != 4'd0;
      end
    end
  end

  // The CRC has no reset, because every use follows a restart. The restart
  // is synchronous, so it takes the flops' set input instead of a LUT level
  // in front of every bit. The steps are chosen from flops alone. A resync
  // entry is loaded only after the tail before it has ended, and no word
  // returns while the snapshot is visited, so the load cycle needs no term
  // of its own.
  always_ff @(posedge tx_clk) begin
    if (crc_restart)
      payload_crc <= 32'hFFFFFFFF;
    else if (tail_busy)
      payload_crc <= crc32_byte(payload_crc, tail_data[7:0]);
    else if (word_term_valid)
      payload_crc <= crc32_word_state(payload_crc) ^ word_term;
  end

  // Keep the link level in a flop that follows the state into and out of
  // IDLE, FRAME_START, FRAME_DATA and FRAME_END, because the register block
  // synchronizes it and a decode of the state can glitch between frames.
  // Those four states are entered only from RESYNC_ENTRY and left only to TRAIN.
  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) link_up <= 1'b0;
    else          link_up <= link_good && (link_up || (state == RESYNC_ENTRY && !entries_left));
  end

  // Report sent frames
  assign frame_sent        = queue_done;
  assign frame_sent_length = frame_length;
  assign frame_sent_raw    = frame_status == lzo_pkg::STATUS_RAW && !payload_error;
  assign frame_sent_error  = frame_status == lzo_pkg::STATUS_PARITY || payload_error;

`ifndef SYNTHESIS
  // The visit reads the occupancy copy, one cycle behind the held word,
  // through the shift register, and flops stand in for the decodes of the
  // end state, the link levels, the request step, the entries left, the resync
  // entry and the tail count. Flag any cycle where one differs from what it
  // stands for.
  // The check waits for the first clock edge, because until then the flops
  // can hold random start values in simulation.
  logic clocked;

  initial clocked = 1'b0;

  always @(posedge tx_clk) begin
    clocked <= 1'b1;
    if (clocked && state == SNAPSHOT && snap_step == SNAP_VISIT && occupied_held != snapshot_occupied)
      $error("link_tx: snapshot occupancy changed during the visit");
    if (clocked && state == SNAPSHOT && snap_step == SNAP_VISIT && visit_occupied != occupied_held[visit_index])
      $error("link_tx: the shifted occupancy differs from the indexed entry");
    if (clocked && visit_load != (snap_step == SNAP_REQUEST))
      $error("link_tx: the visit load flag differs from the step");
    if (clocked && at_frame_end != (state == FRAME_END))
      $error("link_tx: end-state flag differs from the state");
    if (clocked && link_good != (rx_trained_synced && host_trained_synced))
      $error("link_tx: link level differs from the synchronized levels");
    if (clocked && link_up != (state == IDLE || state == FRAME_START || state == FRAME_DATA || state == FRAME_END))
      $error("link_tx: link level differs from the state");
    if (clocked && state == RESYNC_ENTRY && entries_left != (entry_fetch != 6'(entry_count + 6'd1)))
      $error("link_tx: entries-left flag differs from the list counts");
    if (clocked && state == RESYNC_ENTRY && entries_left && entry_id != entry_list[5'(entry_fetch - 6'd1)])
      $error("link_tx: the registered entry differs from the list");
    if (clocked && tail_busy != (tail_count != 4'd0))
      $error("link_tx: tail-busy flag differs from the tail count");
    if (clocked && tail_entry && (tail_busy || word_term_valid))
      $error("link_tx: a resync entry is loaded while the CRC is still stepping");
  end
`endif

endmodule
