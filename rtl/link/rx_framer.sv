// Receive framing and page dispatch
module rx_framer (
  input  logic                               rx_clk,
  input  logic                               rx_reset,
  input  logic                               trained,
  input  logic [lzo_pkg::LINK_WORD_BITS-1:0] word,
  output logic                               framing_loss,
  output logic                               link_up,
  output logic                               host_trained,
  output logic                               host_xon,
  output logic                               control_crc_error,
  output logic                               dispatch_error,
  input  logic [lzo_pkg::STREAMS-1:0]        claim_ready,
  input  logic [lzo_pkg::STREAMS-1:0]        engine_idle,
  input  logic [lzo_pkg::STREAMS-1:0]        next_slot,
  output logic [lzo_pkg::STREAMS-1:0]        claim,
  output logic [31:0]                        claim_page_id,
  output logic [7:0]                         claim_opcode,
  input  logic [lzo_pkg::STREAMS-1:0]        complete_ready,
  output logic [lzo_pkg::STREAMS-1:0]        complete,
  output logic                               complete_slot,
  output logic [31:0]                        complete_crc,
  output logic [7:0]                         complete_status,
  output logic [lzo_pkg::STREAMS-1:0]        complete_owed,
  output logic [lzo_pkg::STREAMS-1:0]        page_write_enable,
  output logic                               page_write_slot,
  output logic [8:0]                         page_write_address,
  output logic [63:0]                        page_write_data
);

  localparam logic [9:0]  LAST_DATA_WORD = 10'(lzo_pkg::REQUEST_WORDS - 3);
  localparam logic [9:0]  END_WORD       = 10'(lzo_pkg::REQUEST_WORDS - 2);
  localparam logic [15:0] PAGE_LENGTH    = 16'(lzo_pkg::PAGE_BYTES);
  localparam int          LOCKED_WORDS   = 16;

  typedef enum logic [1:0] {OFF, WAIT_PEER, UP, FRAME} state_t;

  // compute CRC-8 bit by bit, top byte first
  function automatic logic [7:0] crc8_serial(input logic [31:0] data);
    logic [7:0] crc;
    crc = '0;
    for (int bit_index = 31; bit_index >= 0; bit_index--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[bit_index]) ? 8'h07 : 8'h00);
    crc8_serial = crc;
  endfunction

  // compute CRC-16/CCITT-FALSE bit by bit
  function automatic logic [15:0] crc16_serial(input logic [15:0] start, input logic [63:0] data,
                                               input int count);
    logic [15:0] crc;
    crc = start;
    for (int byte_index = 0; byte_index < count; byte_index++)
      for (int bit_index = 7; bit_index >= 0; bit_index--)
        crc = {crc[14:0], 1'b0} ^
              ((crc[15] ^ data[8*byte_index + bit_index]) ? 16'h1021 : 16'h0000);
    crc16_serial = crc;
  endfunction

  // compute CRC-32 bit by bit, byte 0 first
  function automatic logic [31:0] crc32_serial(input logic [31:0] start, input logic [63:0] data);
    logic [31:0] crc;
    crc = start;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      crc = {1'b0, crc[31:1]} ^ ((crc[0] ^ data[bit_index]) ? 32'hEDB88320 : 32'h0);
    crc32_serial = crc;
  endfunction

  // Each CRC is linear, so it is built from masks found by feeding the serial
  // form one input bit at a time. Every output bit is then a balanced XOR
  // tree, where the serial form maps to a chain about fifteen LUTs deep.
  function automatic logic [8*32-1:0] crc8_masks();
    logic [8*32-1:0] masks;
    logic [7:0]       column;
    masks = '0;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = crc8_serial(32'd1 << input_bit);
      for (int output_bit = 0; output_bit < 8; output_bit++)
        masks[32*output_bit + input_bit] = column[output_bit];
    end
    crc8_masks = masks;
  endfunction

  function automatic logic [16*80-1:0] crc16_masks(input int count);
    logic [16*80-1:0] masks;
    logic [79:0]       unit;
    logic [15:0]       column;
    masks = '0;
    for (int input_bit = 0; input_bit < 80; input_bit++) begin
      unit   = 80'd1 << input_bit;
      column = crc16_serial(unit[15:0], unit[79:16], count);
      for (int output_bit = 0; output_bit < 16; output_bit++)
        masks[80*output_bit + input_bit] = column[output_bit];
    end
    crc16_masks = masks;
  endfunction

  function automatic logic [32*96-1:0] crc32_masks();
    logic [32*96-1:0] masks;
    logic [95:0]       unit;
    logic [31:0]       column;
    masks = '0;
    for (int input_bit = 0; input_bit < 96; input_bit++) begin
      unit   = 96'd1 << input_bit;
      column = crc32_serial(unit[31:0], unit[95:32]);
      for (int output_bit = 0; output_bit < 32; output_bit++)
        masks[96*output_bit + input_bit] = column[output_bit];
    end
    crc32_masks = masks;
  endfunction

  localparam logic [8*32-1:0]  CRC8_MASKS        = crc8_masks();
  localparam logic [16*80-1:0] CRC16_PAIR_MASKS  = crc16_masks(8);
  localparam logic [16*80-1:0] CRC16_SHORT_MASKS = crc16_masks(6);
  localparam logic [32*96-1:0] CRC32_MASKS       = crc32_masks();

  function automatic logic [7:0] crc8_word(input logic [31:0] data);
    for (int output_bit = 0; output_bit < 8; output_bit++)
      crc8_word[output_bit] = ^(CRC8_MASKS[32*output_bit +: 32] & data);
  endfunction

  function automatic logic [15:0] crc16_pair(input logic [15:0] start, input logic [63:0] data);
    for (int output_bit = 0; output_bit < 16; output_bit++)
      crc16_pair[output_bit] = ^(CRC16_PAIR_MASKS[80*output_bit +: 80] & {data, start});
  endfunction

  function automatic logic [15:0] crc16_short(input logic [15:0] start, input logic [47:0] data);
    for (int output_bit = 0; output_bit < 16; output_bit++)
      crc16_short[output_bit] = ^(CRC16_SHORT_MASKS[80*output_bit +: 80] & {16'b0, data, start});
  endfunction

  function automatic logic [31:0] crc32_pair(input logic [31:0] start, input logic [63:0] data);
    for (int output_bit = 0; output_bit < 32; output_bit++)
      crc32_pair[output_bit] = ^(CRC32_MASKS[96*output_bit +: 96] & {data, start});
  endfunction

  function automatic logic [2:0] first_set(input logic [7:0] candidates);
    first_set = '0;
    for (int index = 7; index >= 0; index--)
      if (candidates[index]) first_set = 3'(index);
  endfunction

  state_t                    state;
  logic                      trained_previous;
  logic [4:0]                locked_run;

  logic [39:0]               word_held;
  logic                      word_training;
  logic                      word_crc_good;
  logic                      word_advances;
  logic                      word_idle;
  logic                      word_start;
  logic                      word_request;
  logic                      word_end_good;
  logic                      word_end_known;
  logic                      word_is_control;

  logic [9:0]                word_index;
  logic                      pack_valid;
  logic [55:0]               pack_buffer;
  logic [2:0]                pack_count;
  logic [95:0]               pack_combined;
  logic [63:0]               pair_data;
  logic                      pair_valid;
  logic [9:0]                pair_number;
  logic [63:0]               delayed_data;
  logic                      delayed_valid;
  logic [8:0]                delayed_address;
  logic [63:0]               write_data;
  logic                      write_valid;
  logic [8:0]                write_address;

  logic [31:0]               header_page_id;
  logic [7:0]                header_opcode;
  logic                      header_length_good;
  logic [15:0]               header_crc_mismatch;
  logic                      header_stage;
  logic [15:0]               header_crc_partial;
  logic                      header_checked;
  logic                      header_good;
  logic                      accepted;
  logic [2:0]                frame_engine;
  logic                      frame_slot;
  logic [31:0]               payload_crc;
  logic [31:0]               crc_term;
  logic                      crc_term_valid;

  logic                      end_seen;
  logic                      end_stage;
  logic                      end_checked;
  logic [31:0]               end_crc;
  logic                      end_code_good;
  logic                      end_code_known;
  logic                      end_accepted;
  logic [2:0]                end_engine;
  logic                      end_slot;
  logic                      writing;

  logic [2:0]                round_robin;
  logic [2:0]                choice;
  logic                      choice_valid;
  logic [7:0]                rotated_ready;
  logic [7:0]                rotated_idle;
  logic [2:0]                rotation;
  logic [2:0]                any_offset;
  logic [2:0]                idle_offset;
  logic                      any_found;
  logic                      idle_found;
  logic [2:0]                offset_base;

  logic                      pending_valid;
  logic [1:0]                pending_delay;
  logic [2:0]                pending_engine;

  logic                      loss_now;
  logic                      start_frame;
  logic                      end_status_loss;
  logic                      accept_now;
  logic                      framer_up;

  assign link_up = (state == UP) || (state == FRAME);

  // classify the word
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      word_held      <= '0;
      word_training  <= 1'b0;
      word_advances  <= 1'b0;
      word_crc_good  <= 1'b0;
      word_idle      <= 1'b0;
      word_start     <= 1'b0;
      word_request   <= 1'b0;
      word_end_good  <= 1'b0;
      word_end_known <= 1'b0;
    end else begin
      word_held      <= word;
      word_training  <= (word == {lzo_pkg::LANES{word[3:0]}});
      word_advances  <= (word[2:0] == word_held[2:0] + 3'd1);
      word_crc_good  <= (crc8_word(word[39:8]) == word[7:0]);
      word_idle      <= (word[39:32] == lzo_pkg::CODE_IDLE);
      word_start     <= (word[39:32] == lzo_pkg::CODE_START);
      word_request   <= (word[15:8] == lzo_pkg::FRAME_REQUEST);
      word_end_good  <= (word[39:32] == lzo_pkg::CODE_END_OK);
      word_end_known <= (word[39:32] == lzo_pkg::CODE_END_OK) || (word[39:32] == lzo_pkg::CODE_END_ERR);
    end
  end

  assign word_is_control = word_idle || word_start;

  // follow the link state
  always_comb begin
    loss_now    = 1'b0;
    start_frame = 1'b0;
    if (state == WAIT_PEER || state == UP) begin
      if (word_training) begin
        if (state == UP || !word_advances) loss_now = 1'b1;
      end else if (word_is_control) begin
        if (word_crc_good && word_start) begin
          if (word_request) start_frame = 1'b1;
          else              loss_now    = 1'b1;
        end
      end else begin
        loss_now = 1'b1;
      end
    end
    if (state == FRAME && header_checked) begin
      if (!header_good || !choice_valid) loss_now = 1'b1;
    end
    if (end_checked && end_status_loss) loss_now = 1'b1;
  end

  assign end_status_loss = !end_code_known;

  // A header is checked eight cycles after its start word and the previous
  // frame's end three cycles after its end word, so no framing loss can fall
  // in the cycle of an acceptance and the accept term leaves it out.
  assign accept_now = state == FRAME && header_checked && header_good && choice_valid;

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      state             <= OFF;
      trained_previous  <= 1'b0;
      host_trained      <= 1'b0;
      locked_run        <= '0;
      host_xon          <= 1'b0;
      framing_loss      <= 1'b0;
      control_crc_error <= 1'b0;
      dispatch_error    <= 1'b0;
      pack_valid        <= 1'b0;
      end_seen          <= 1'b0;
      end_stage         <= 1'b0;
      end_checked       <= 1'b0;
      end_crc           <= '0;
      end_code_good     <= 1'b0;
      end_code_known    <= 1'b0;
      end_accepted      <= 1'b0;
      end_engine        <= '0;
      end_slot          <= 1'b0;
    end else begin
      trained_previous  <= trained;
      framing_loss      <= loss_now;
      control_crc_error <= 1'b0;
      dispatch_error    <= 1'b0;
      pack_valid        <= 1'b0;
      end_seen          <= 1'b0;
      end_stage         <= end_seen;
      end_checked       <= end_stage;

      case (state)
        OFF: if (trained && !trained_previous) state <= WAIT_PEER;

        WAIT_PEER, UP: begin
          // Count the host as trained after a run of locked training words,
          // because the word carries no round number and the few locked words
          // that the host's previous training left in flight must not count.
          if (word_training) begin
            if (!word_held[3]) begin
              locked_run   <= '0;
              host_trained <= 1'b0;
            end else if (locked_run != 5'(LOCKED_WORDS - 1)) begin
              locked_run <= locked_run + 1'b1;
            end else begin
              host_trained <= 1'b1;
            end
          end else if (word_is_control && !word_crc_good) begin
            control_crc_error <= 1'b1;
          end else if (word_idle) begin
            host_xon     <= word_held[8];
            host_trained <= 1'b1;
            state        <= UP;
          end
          if (start_frame) begin
            state        <= FRAME;
            host_trained <= 1'b1;
          end
        end

        FRAME: begin
          pack_valid <= (word_index <= LAST_DATA_WORD);
          if (word_index == END_WORD) begin
            state          <= UP;
            end_seen       <= 1'b1;
            end_crc        <= word_held[31:0];
            end_code_good  <= word_end_good;
            end_code_known <= word_end_known;
            end_accepted   <= accepted;
            end_engine     <= frame_engine;
            end_slot       <= frame_slot;
          end
        end

        default: state <= OFF;
      endcase

      if (state == FRAME && header_checked && header_good && !choice_valid)
        dispatch_error <= 1'b1;

      if (loss_now) begin
        state        <= OFF;
        host_trained <= 1'b0;
        locked_run   <= '0;
        host_xon     <= 1'b0;
        pack_valid   <= 1'b0;
      end
    end
  end

  // pack words into pairs
  // The first two pairs of a frame are the header, so payload pairs stay
  // aligned to the byte stream and no byte lane shuffling is needed.
  logic [39:0] pack_word;

  always_ff @(posedge rx_clk) pack_word <= word_held;

  // The buffer holds at most seven bytes between pairs, so it is 56 bits wide
  assign pack_combined = {40'b0, pack_buffer} | ({56'b0, pack_word} << {pack_count, 3'b000});

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      pack_count  <= '0;
      pair_data   <= '0;
      pair_valid  <= 1'b0;
    end else begin
      pair_valid <= 1'b0;
      if (start_frame) begin
        pack_count  <= '0;
      end else if (pack_valid) begin
        if (pack_count >= 3'd3) begin
          pair_data   <= pack_combined[63:0];
          pair_valid  <= 1'b1;
          pack_count  <= pack_count - 3'd3;
        end else begin
          pack_count  <= pack_count + 3'd5;
        end
      end
    end
  end

  // The frame counters clear through the flops' synchronous reset, in every
  // cycle of a reset and the one after it, and at each start word
  always_ff @(posedge rx_clk) begin
    if (!framer_up || start_frame) begin
      word_index  <= '0;
      pair_number <= '0;
    end else begin
      if (state == FRAME) word_index  <= word_index + 1'b1;
      if (pair_valid)     pair_number <= pair_number + 1'b1;
    end
  end

  // The buffer is cleared by every start word before a frame packs into it,
  // so it needs no reset, and the clear takes the flops' synchronous reset.
  always_ff @(posedge rx_clk) begin
    if (start_frame)
      pack_buffer <= '0;
    else if (pack_valid && pack_count >= 3'd3)
      pack_buffer <= {24'b0, pack_combined[95:64]};
    else if (pack_valid)
      pack_buffer <= pack_combined[55:0];
  end

  // check the header in two steps
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      header_page_id      <= '0;
      header_opcode       <= '0;
      header_length_good  <= 1'b0;
      header_crc_partial  <= '0;
      header_crc_mismatch <= '0;
      header_stage        <= 1'b0;
      header_checked      <= 1'b0;
      header_good         <= 1'b0;
    end else begin
      header_stage   <= 1'b0;
      header_checked <= header_stage;
      header_good    <= header_crc_mismatch == 0 && header_length_good;
      if (pair_valid && pair_number == 0) begin
        header_page_id     <= pair_data[31:0];
        header_opcode      <= pair_data[39:32];
        header_length_good <= pair_data[63:48] == PAGE_LENGTH;
        header_crc_partial <= crc16_pair(16'hFFFF, pair_data);
      end
      if (pair_valid && pair_number == 1 && state == FRAME) begin
        header_stage        <= 1'b1;
        header_crc_mismatch <= crc16_short(header_crc_partial, pair_data[47:0]) ^ pair_data[63:48];
      end
    end
  end

  // pick an engine
  // An idle engine goes first, otherwise the next ready one in turn. The
  // choice is pipelined over three cycles, which is safe because slot levels
  // change only at claims and releases and claims are a frame apart.
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      rotated_ready <= '0;
      rotated_idle  <= '0;
      rotation      <= '0;
      any_offset    <= '0;
      idle_offset   <= '0;
      any_found     <= 1'b0;
      idle_found    <= 1'b0;
      offset_base   <= '0;
      choice        <= '0;
      choice_valid  <= 1'b0;
    end else begin
      // rotate the turn to bit 0
      rotated_ready <= 8'({claim_ready, claim_ready} >> round_robin);
      rotated_idle  <= 8'({claim_ready & engine_idle, claim_ready & engine_idle} >> round_robin);
      rotation      <= round_robin;

      // find the first candidate of each kind
      any_found   <= |rotated_ready;
      idle_found  <= |rotated_idle;
      any_offset  <= first_set(rotated_ready);
      idle_offset <= first_set(rotated_idle);
      offset_base <= rotation;

      // undo the rotation
      choice       <= offset_base + (idle_found ? idle_offset : any_offset);
      choice_valid <= any_found;
    end
  end

  // claim the slot when the header is good
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      round_robin   <= '0;
      accepted      <= 1'b0;
      frame_engine  <= '0;
      frame_slot    <= 1'b0;
      claim         <= '0;
      claim_page_id <= '0;
      claim_opcode  <= '0;
    end else begin
      claim <= '0;
      if (start_frame || loss_now) accepted <= 1'b0;
      if (accept_now) begin
        accepted      <= 1'b1;
        frame_engine  <= choice;
        frame_slot    <= next_slot[choice];
        round_robin   <= choice + 3'd1;
        claim[choice] <= 1'b1;
        claim_page_id <= header_page_id;
        claim_opcode  <= header_opcode;
      end
    end
  end

  // write payload pairs
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      delayed_data       <= '0;
      delayed_valid      <= 1'b0;
      delayed_address    <= '0;
      write_data         <= '0;
      write_valid        <= 1'b0;
      write_address      <= '0;
      writing            <= 1'b0;
      page_write_enable  <= '0;
      page_write_slot    <= 1'b0;
      page_write_address <= '0;
      page_write_data    <= '0;
    end else begin
      delayed_data       <= pair_data;
      delayed_valid      <= pair_valid && pair_number >= 2;
      delayed_address    <= 9'(pair_number - 10'd2);
      write_data         <= delayed_data;
      write_valid        <= delayed_valid;
      write_address      <= delayed_address;
      page_write_enable  <= '0;
      if (write_valid && writing)
        page_write_enable[frame_engine] <= 1'b1;
      if (write_valid && write_address == 9'd511) writing <= 1'b0;
      if (accept_now) writing <= 1'b1;
      // A loss after the end word leaves the frame's last pairs to finish,
      // because that page completes normally.
      if (loss_now && state == FRAME) writing <= 1'b0;
      page_write_slot    <= frame_slot;
      page_write_address <= write_address;
      page_write_data    <= write_data;
    end
  end

  // accumulate the payload CRC-32
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      crc_term       <= '0;
      crc_term_valid <= 1'b0;
    end else begin
      crc_term       <= crc32_pair('0, pair_data);
      crc_term_valid <= pair_valid && pair_number >= 2;
    end
  end

  // The first payload pair restarts the CRC a cycle before its term is
  // added, through the flops' synchronous set. The previous frame's end is
  // checked at least five cycles earlier, so a frame that follows at once
  // cannot disturb that check, and every use of the CRC follows a restart,
  // so it needs no reset.
  always_ff @(posedge rx_clk) begin
    if (pair_valid && pair_number == 2)
      payload_crc <= '1;
    else if (crc_term_valid)
      payload_crc <= crc32_pair(payload_crc, '0) ^ crc_term;
  end

  // complete the page after its last write
  // The complete event is held back a few cycles so that the last pair is in
  // the page buffer before the engine can see the slot complete.
  logic end_recorded;
  logic loss_recorded;

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      pending_valid  <= 1'b0;
      pending_delay  <= '0;
      pending_engine <= '0;
      end_recorded   <= 1'b0;
      loss_recorded  <= 1'b0;
      complete       <= '0;
      framer_up      <= 1'b0;
    end else begin
      complete      <= '0;
      framer_up     <= 1'b1;
      end_recorded  <= 1'b0;
      loss_recorded <= 1'b0;
      if (pending_valid && pending_delay != 0) pending_delay <= pending_delay - 1'b1;
      if (pending_valid && pending_delay == 0 && complete_ready[pending_engine]) begin
        complete[pending_engine] <= 1'b1;
        pending_valid            <= 1'b0;
      end

      if (end_checked && end_accepted) begin
        pending_valid  <= 1'b1;
        pending_delay  <= 2'd3;
        pending_engine <= end_engine;
        end_recorded   <= 1'b1;
      end else if (loss_now && accepted && state == FRAME) begin
        pending_valid  <= 1'b1;
        pending_delay  <= 2'd3;
        pending_engine <= frame_engine;
        loss_recorded  <= 1'b1;
      end
    end
  end

  // The completion word's flops sit beside the engines' slot handshakes,
  // far from the framing logic, so they load from the two recorded flops a
  // cycle after the decision. The end word's fields and the frame's slot
  // hold for longer than that, and the word is read only with the complete
  // event, which comes three cycles after the load at the earliest.
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      complete_slot   <= 1'b0;
      complete_crc    <= '0;
      complete_status <= '0;
    end else if (end_recorded) begin
      complete_slot <= end_slot;
      complete_crc  <= end_status_loss ? '0 : ~payload_crc;
      if (end_status_loss)
        complete_status <= lzo_pkg::STATUS_LINK_LOST;
      else if (end_code_good && end_crc == ~payload_crc)
        complete_status <= lzo_pkg::STATUS_COMPRESSED;
      else
        complete_status <= lzo_pkg::STATUS_LINK_CRC;
    end else if (loss_recorded) begin
      complete_slot   <= frame_slot;
      complete_crc    <= '0;
      complete_status <= lzo_pkg::STATUS_LINK_LOST;
    end
  end

  // A page owes its complete event from its acceptance until the event is
  // raised, through the end word check and the hold-back.
  always_comb begin
    for (int engine = 0; engine < lzo_pkg::STREAMS; engine++)
      complete_owed[engine] =
        (accepted && state == FRAME && frame_engine == 3'(engine)) ||
        ((end_seen || end_stage || end_checked) && end_accepted && end_engine == 3'(engine)) ||
        (pending_valid && pending_engine == 3'(engine));
  end

endmodule
