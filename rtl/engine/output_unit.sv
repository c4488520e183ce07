// Output unit
module output_unit (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  tx_clk,
  input  logic                  tx_reset,

  input  logic                  page_start,
  input  logic                  page_start_slot,
  input  logic [31:0]           page_start_id,
  input  logic [31:0]           page_start_crc,
  input  logic [12:0]           page_start_threshold,
  input  logic [7:0]            page_start_status,
  input  logic                  page_error,
  // verilator lint_off SYMRSVDWORD
  output logic                  abort,
  // verilator lint_on SYMRSVDWORD
  output logic                  abort_slot,

  input  logic                  command_valid,
  output logic                  command_taken,
  input  logic                  command_last,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [12:0]           command_literal_start,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [12:0]           command_literal_length,
  input  logic [12:0]           command_match_length,
  input  logic [11:0]           command_match_distance,

  output logic                  literal_read_request,
  output logic                  literal_read_slot,
  output logic [9:0]            literal_read_address,
  input  logic [1:0]            literal_read_ready,
  input  logic [63:0]           literal_read_data,
  input  logic                  literal_read_parity_error,

  output logic [1:0]            slot_release,

  output logic                  completion_post,
  input  logic                  completion_taken,
  output logic [31:0]           completion_page_id,
  output logic [7:0]            completion_status,
  output logic [12:0]           completion_length,
  output logic [31:0]           completion_crc,
  output logic                  completion_slot,
  input  logic [1:0]            output_slot_free,
  input  logic                  completion_repost,

  input  logic                  output_read_enable,
  input  logic                  output_read_slot,
  input  logic [8:0]            output_read_address,
  output logic [63:0]           output_read_data,
  output logic                  output_read_parity_error,

  output logic [1:0]            output_slot_occupied,
  output logic [1:0][31:0]      output_slot_page_id,

  output logic                  count_page_out,
  output logic                  count_raw_fallback,
  output logic                  count_parity_error,
  output logic [12:0]           count_bytes_out
);

  // Land the engine's page start, its record and page_error beside the unit.
  // The engine keeps the record with its own start logic, and these flops
  // take the hop. Every page signal is delayed alike, so their order holds,
  // and a page's first command follows its start by far more than a cycle.
  logic        landed_page_start;
  logic        landed_page_start_slot;
  logic [31:0] landed_page_start_id;
  logic [31:0] landed_page_start_crc;
  logic [12:0] landed_page_start_threshold;
  logic [7:0]  landed_page_start_status;
  logic        landed_page_error;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      landed_page_start <= 1'b0;
      landed_page_error <= 1'b0;
    end else begin
      landed_page_start <= page_start;
      landed_page_error <= page_error;
    end
  end

  always_ff @(posedge core_clk) begin
    landed_page_start_slot      <= page_start_slot;
    landed_page_start_id        <= page_start_id;
    landed_page_start_crc       <= page_start_crc;
    landed_page_start_threshold <= page_start_threshold;
    landed_page_start_status    <= page_start_status;
  end


  // Code of one length or match token: a lead byte, a run of zero bytes and
  // up to three tail bytes.
  typedef struct packed {
    logic [4:0] length;
    logic [7:0] lead;
    logic [3:0] zeros;
    logic [1:0] tail_count;
    logic [7:0] tail0;
    logic [7:0] tail1;
    logic [7:0] tail2;
  } code_t;

  // end marker 17 0 0
  localparam code_t END_CODE = {5'd3, 8'd17, 4'd0, 2'd2, 24'd0};

  // Compare with a constant a nibble at a time. Yosys maps a wide compare
  // to a carry chain, and each nibble compare folds into one LUT.
  function automatic logic at_most(input logic [15:0] value, input logic [15:0] limit);
    at_most = value[15:12] < limit[15:12] ||
              (value[15:12] == limit[15:12] && (value[11:8] < limit[11:8] ||
              (value[11:8] == limit[11:8] && (value[7:4] < limit[7:4] ||
              (value[7:4] == limit[7:4] && value[3:0] <= limit[3:0])))));
  endfunction

  // Split count - base into zero bytes and a last byte. With count =
  // high * 256 + low, count - base is high * 255 + (high + low - base), so
  // the quotient by 255 is high, or high - 1 when high + low falls short of
  // base, and the last byte is the rest plus one, taken in eight bits.
  function automatic logic [11:0] split_long(input logic [12:0] count, input logic [8:0] base);
    logic [8:0] sum;
    logic       borrow;
    sum        = {1'b0, count[7:0]} + {4'b0, count[12:8]};
    borrow     = at_most({7'b0, sum}, {7'b0, base - 9'd1});
    split_long = {count[11:8] - {3'b0, borrow},
                  sum[7:0] + (borrow ? 8'(9'd256 - base) : 8'(9'd257 - base))};
  endfunction

  // Bytes past the tail count are never sent, so they are left unmasked. A
  // short run is below 256, where the split's sum equals the count, so the
  // split's adder forms the short code too.
  function automatic code_t literal_code(input logic [12:0] count, input logic first);
    code_t      result;
    logic [8:0] sum;
    logic       borrow;
    logic       short_run;
    logic [7:0] last;
    result       = '0;
    short_run    = first ? at_most({3'b0, count}, 16'd238) : at_most({3'b0, count}, 16'd18);
    sum          = {1'b0, count[7:0]} + {4'b0, count[12:8]};
    borrow       = at_most({7'b0, sum}, 16'd18);
    last         = sum[7:0] + (short_run ? (first ? 8'd17 : 8'd253) : borrow ? 8'd237 : 8'd238);
    result.tail0 = last;
    if (count == 13'd0 || (!first && count[12:2] == 11'd0)) begin
      result.length = 5'd0;
    end else if (short_run) begin
      result.length = 5'd1;
      result.lead   = last;
    end else begin
      result.zeros      = count[11:8] - {3'b0, borrow};
      result.tail_count = 2'd1;
      result.length     = 5'd2 + {1'b0, result.zeros};
    end
    literal_code = result;
  endfunction

  // A match lies 1 to 4,095 bytes back, so a distance up to 2,048 is an
  // offset below 2,048.
  function automatic code_t match_code(input logic [12:0] length, input logic [11:0] distance);
    code_t       result;
    logic [11:0] offset;
    logic [11:0] split;
    result       = '0;
    offset       = distance - 12'd1;
    split        = split_long(length, 9'd34);
    result.tail1 = {2'b00, offset[11:6]};
    result.tail2 = {2'b00, offset[11:6]};
    if (at_most({3'b0, length}, 16'd8) && !offset[11]) begin
      result.lead       = {length[2:0] - 3'd1, offset[2:0], 2'b00};
      result.tail0      = offset[10:3];
      result.tail_count = 2'd1;
      result.length     = 5'd2;
    end else if (at_most({3'b0, length}, 16'd33)) begin
      result.lead       = {3'b001, length[4:0] - 5'd2};
      result.tail0      = {offset[5:0], 2'b00};
      result.tail_count = 2'd2;
      result.length     = 5'd3;
    end else begin
      result.lead       = 8'd32;
      result.zeros      = split[11:8];
      result.tail0      = split[7:0];
      result.tail1      = {offset[5:0], 2'b00};
      result.tail_count = 2'd3;
      result.length     = 5'd4 + {1'b0, split[11:8]};
    end
    match_code = result;
  endfunction

  // A run of one to three literals after a match goes into the low bits of
  // the byte two back, which is the first distance byte of the match.
  function automatic code_t merge_run(input code_t token, input logic [1:0] count);
    code_t result;
    result = token;
    case (token.tail_count)
      2'd1:    result.lead  = token.lead  | {6'b0, count};
      2'd2:    result.tail0 = token.tail0 | {6'b0, count};
      default: result.tail1 = token.tail1 | {6'b0, count};
    endcase
    merge_run = result;
  endfunction

  // Output slot states
  localparam logic [2:0] SLOT_FREE     = 3'd0;
  localparam logic [2:0] SLOT_COMPRESS = 3'd1;
  localparam logic [2:0] SLOT_RAW_WAIT = 3'd2;
  localparam logic [2:0] SLOT_RAW      = 3'd3;
  localparam logic [2:0] SLOT_DONE     = 3'd4;
  localparam logic [2:0] SLOT_POSTED   = 3'd5;

  // Job phases, one bit each in the pending mask
  localparam int PHASE_HEAD    = 0;
  localparam int PHASE_LENGTH  = 1;
  localparam int PHASE_LITERAL = 2;
  localparam int PHASE_END     = 3;

  //--------------------------------------------------------------------------
  // Page queue

  // At most two pages wait here, because a page holds its input slot until
  // it owns an output slot and the engine has only two input slots. Pages
  // take the two entries in turn, as they take the output slots, so the head
  // is the entry of the next output slot and nothing shifts.
  logic [1:0]       queue_valid;
  logic [1:0]       queue_slot;
  logic [1:0][31:0] queue_id;
  logic [1:0][31:0] queue_crc;
  logic [1:0][12:0] queue_threshold;
  logic [1:0][7:0]  queue_status;
  logic [1:0]       queue_error;
  logic             queue_pop;
  logic             queue_entry;
  logic             queue_youngest;
  logic             assign_pointer;

  logic             head_slot;
  logic [12:0]      head_threshold;
  logic [7:0]       head_status;
  logic             head_error;

  // A page that finds both entries taken replaces the younger one.
  assign queue_entry    = assign_pointer ^ queue_valid[assign_pointer] ^
                          (queue_valid[!assign_pointer] && queue_pop);
  assign queue_youngest = assign_pointer ^ queue_valid[!assign_pointer];

  assign head_slot      = queue_slot[assign_pointer];
  assign head_threshold = queue_threshold[assign_pointer];
  assign head_status    = queue_status[assign_pointer];
  assign head_error     = queue_error[assign_pointer];

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      queue_valid     <= '0;
      queue_slot      <= '0;
      queue_id        <= '0;
      queue_crc       <= '0;
      queue_threshold <= '0;
      queue_status    <= '0;
      queue_error     <= '0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        // mark the youngest waiting page
        if (landed_page_error && queue_youngest == 1'(entry) && queue_valid[entry])
          queue_error[entry] <= 1'b1;

        // release the head
        if (queue_pop && assign_pointer == 1'(entry))
          queue_valid[entry] <= 1'b0;

        // append a new page behind the survivors
        if (landed_page_start && queue_entry == 1'(entry)) begin
          queue_valid[entry]     <= 1'b1;
          queue_slot[entry]      <= landed_page_start_slot;
          queue_id[entry]        <= landed_page_start_id;
          queue_crc[entry]       <= landed_page_start_crc;
          queue_threshold[entry] <= landed_page_start_threshold;
          queue_status[entry]    <= landed_page_start_status;
          queue_error[entry]     <= 1'b0;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Output slot records

  logic [1:0][2:0]  slot_state;
  logic [1:0][31:0] slot_id;
  logic [1:0][31:0] slot_crc;
  logic [1:0][7:0]  slot_status;
  logic [1:0][12:0] slot_length;
  logic [1:0]       slot_input;
  logic [1:0]       slot_counted;
  logic             post_pointer;

  //--------------------------------------------------------------------------
  // Command pipeline registers

  logic        p0_valid;
  logic        p0_first;
  logic        p0_last;
  logic [11:0] p0_start;
  logic [12:0] p0_literal;
  logic [12:0] p0_match_length;
  logic [11:0] p0_distance;

  logic        p1_valid;
  logic        p1_last;
  logic [11:0] p1_start;
  logic [12:0] p1_literal;
  code_t       p1_length_code;
  code_t       p1_token;
  logic [13:0] p1_bound;
  logic        p1_summed;
  logic        p1_checked;
  logic        p1_exceed;

  logic        held_valid;
  code_t       held_token;
  logic [13:0] base;
  logic [5:0]  code_bytes;
  // verilator lint_off UNUSEDSIGNAL
  logic [14:0] margin;
  // verilator lint_on UNUSEDSIGNAL
  logic [13:0] bound;
  logic        exceed;
  logic        p1_load;

  //--------------------------------------------------------------------------
  // Command receive queue

  // The engine sends a command only against a credit and every take here
  // returns one, so the queue cannot overflow. Eight entries cover the loop
  // from a take through both hops and back, six cycles, so a command can
  // still be taken every cycle.
  localparam int RECEIVE_BITS = 3;

  // Entries are plain vectors, because Yosys reads an array of structs as
  // a single register.
  logic                    command_arrived_valid;
  logic [50:0]             command_arrived;
  logic [50:0]             receive_entries [0:(1 << RECEIVE_BITS) - 1];
  logic [RECEIVE_BITS:0]   receive_write;
  logic [RECEIVE_BITS:0]   receive_read;
  logic [50:0]             receive_head;
  logic                    receive_valid;
  logic                    receive_last;
  logic [11:0]             receive_distance;
  logic [12:0]             receive_match_length;
  logic [12:0]             receive_literal_length;
  logic [11:0]             receive_literal_start;
  logic                    command_ready;
  logic                    command_take;

  // land the engine's command register
  always_ff @(posedge core_clk) begin
    command_arrived <= {command_last, command_match_distance, command_match_length,
                        command_literal_length, command_literal_start[11:0]};
    if (command_arrived_valid) receive_entries[receive_write[RECEIVE_BITS-1:0]] <= command_arrived;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      command_arrived_valid <= 1'b0;
      command_taken         <= 1'b0;
      receive_write         <= '0;
      receive_read          <= '0;
    end else begin
      command_arrived_valid <= command_valid;
      command_taken         <= command_take;
      if (command_arrived_valid) receive_write <= receive_write + 1'b1;
      if (command_take)          receive_read  <= receive_read + 1'b1;
    end
  end

  // The pointers carry a wrap bit, so equal pointers mean an empty queue.
  assign receive_head  = receive_entries[receive_read[RECEIVE_BITS-1:0]];
  assign receive_valid = receive_write != receive_read;

  assign {receive_last, receive_distance, receive_match_length, receive_literal_length,
          receive_literal_start} = receive_head;

  //--------------------------------------------------------------------------
  // Compressor control

  logic        active;
  logic        active_output;
  logic        active_input;
  logic [12:0] active_threshold;
  logic        last_accepted;
  logic        first_command;
  logic        engine_open;
  logic        discard;

  logic        activate;
  logic        activate_raw;
  logic        activate_error;
  logic        compress_abort;
  logic        compress_error;
  logic        compress_done;
  logic        kill;
  logic        last_taken;
  logic        engine_abort;

  // start the next page once its output slot is free
  assign activate = !active && |queue_valid && !landed_page_error &&
                    slot_state[assign_pointer] == SLOT_FREE;
  assign queue_pop = activate;
  assign activate_error  = head_status != 8'h00 || head_error;
  assign activate_raw    = !activate_error && at_most({3'b0, head_threshold}, 16'd2);

  assign command_ready = discard || (active && !last_accepted && !p0_valid);
  assign command_take  = receive_valid && command_ready;
  assign last_taken    = command_take && receive_last;

  // Tell the engine only while it still works on this page, so an abort can
  // never reach the page after it.
  assign engine_abort = engine_open && !last_taken && !landed_page_error &&
                        (activate ? (activate_raw && !(&queue_valid))
                                  : ((compress_abort || compress_error) && !(|queue_valid)));

  assign kill = compress_abort || compress_error;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      active           <= 1'b0;
      active_output    <= 1'b0;
      active_input     <= 1'b0;
      last_accepted    <= 1'b0;
      first_command    <= 1'b0;
      engine_open      <= 1'b0;
      discard          <= 1'b0;
      abort            <= 1'b0;
      abort_slot       <= 1'b0;
    end else begin
      abort      <= engine_abort;
      abort_slot <= activate ? head_slot : active_input;

      // follow the engine's current page
      if (landed_page_start)                                    engine_open <= 1'b1;
      else if (last_taken || engine_abort || landed_page_error) engine_open <= 1'b0;

      // Drop what the engine sent between an abort or a page error and its
      // next page. The engine starts that page only once every command has
      // come back as a credit, so none of the old page is left behind it.
      if (landed_page_start)                      discard <= 1'b0;
      else if (engine_abort || landed_page_error) discard <= 1'b1;

      if (command_take && !discard) begin
        first_command <= 1'b0;
        if (receive_last) last_accepted <= 1'b1;
      end

      if (activate && !activate_error && !activate_raw) begin
        active           <= 1'b1;
        active_output    <= assign_pointer;
        active_input     <= head_slot;
        last_accepted    <= 1'b0;
        first_command    <= 1'b1;
      end else if (kill || compress_done) begin
        active <= 1'b0;
      end
    end
  end

  // A threshold above 4,096 counts as 4,096, as the register stores it, so a
  // compressed stream always fits its slot. It is read only while a page is
  // active and needs no reset, so the clamp maps to the flops' own reset.
  always_ff @(posedge core_clk) begin
    if (activate && !activate_error && !activate_raw)
      active_threshold <= head_threshold[12] ? 13'd4096 : head_threshold;
  end

  //--------------------------------------------------------------------------
  // Command pipeline: capture, code, check and hold

  code_t       p0_length_code;
  code_t       p0_token;
  code_t       p0_match;

  assign p0_length_code = literal_code(p0_literal, p0_first);
  assign code_bytes     = {1'b0, p1_length_code.length} + {1'b0, p1_token.length};
  assign p0_match       = match_code(p0_match_length, p0_distance);

  // The last run has no match, and only its length is read.
  assign p0_token = {p0_last ? 5'd0 : p0_match.length, p0_match[37:0]};

  // The bound only grows, so passing the threshold early gives the same
  // answer as the finished stream. The codes, their sum and the test each
  // take a cycle, so the abort that follows starts from a register.
  assign bound  = base + {1'b0, p1_literal} + {8'b0, code_bytes};
  assign margin = {2'b0, active_threshold} - {1'b0, p1_bound};

  assign exceed = margin[14];
  assign compress_abort = active && p1_valid && p1_checked && p1_exceed;

  logic [3:0] job_pending;

  assign p1_load = p1_valid && p1_checked && !p1_exceed && !compress_error &&
                   job_pending == 4'b0000;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      p0_valid        <= 1'b0;
      p0_first        <= 1'b0;
      p0_last         <= 1'b0;
      p0_start        <= '0;
      p0_literal      <= '0;
      p0_match_length <= '0;
      p0_distance     <= '0;
      p1_valid        <= 1'b0;
      p1_last         <= 1'b0;
      p1_start        <= '0;
      p1_literal      <= '0;
      p1_bound        <= '0;
      p1_summed       <= 1'b0;
      p1_checked      <= 1'b0;
      p1_exceed       <= 1'b0;
      held_valid      <= 1'b0;
      held_token      <= '0;
    end else begin
      // capture a command
      if (command_take && !discard) begin
        p0_valid        <= 1'b1;
        p0_first        <= first_command;
        p0_last         <= receive_last;
        p0_start        <= receive_literal_start;
        p0_literal      <= receive_literal_length;
        p0_match_length <= receive_match_length;
        p0_distance     <= receive_distance;
      end else if (p0_valid && (!p1_valid || p1_load)) begin
        p0_valid <= 1'b0;
      end

      // code its literal run and match
      if (p0_valid && (!p1_valid || p1_load)) begin
        p1_valid       <= 1'b1;
        p1_summed      <= 1'b0;
        p1_checked     <= 1'b0;
        p1_last        <= p0_last;
        p1_start       <= p0_start;
        p1_literal     <= p0_literal;
      end else if (p1_load) begin
        p1_valid <= 1'b0;
      end else if (p1_valid && !p1_summed) begin
        p1_summed <= 1'b1;
        p1_bound  <= bound;
      end else if (p1_valid) begin
        p1_checked <= 1'b1;
        p1_exceed  <= exceed;
      end

      // hold the match until the next run is known
      if (p1_load) begin
        held_valid <= !p1_last;
        held_token <= p1_token;
      end

      if (kill) begin
        p0_valid <= 1'b0;
        p1_valid <= 1'b0;
      end

      if (activate) held_valid <= 1'b0;
    end
  end

  // The codes are read only with their command, so they need no reset, and
  // the fields that a code leaves zero map to the flops' own reset.
  always_ff @(posedge core_clk) begin
    if (p0_valid && (!p1_valid || p1_load)) begin
      p1_length_code <= p0_length_code;
      p1_token       <= p0_token;
    end
  end

  // Every page start sets the base before it is read, so it has no reset
  // and the start value maps to the flops' own synchronous set and reset.
  always_ff @(posedge core_clk) begin
    if (activate)     base <= 14'd3;
    else if (p1_load) base <= p1_bound;
  end

  //--------------------------------------------------------------------------
  // Job sequencer: head token, length code, literals, end marker

  code_t       job_head;
  code_t       job_length_code;
  logic [1:0]  job_stage;
  logic [3:0]  job_zeros;
  logic [9:0]  job_word;
  logic [9:0]  next_pair;
  logic [1:0]  job_offset;
  logic [12:0] job_remaining;
  logic        run_merged;
  logic [1:0]  merge_count;

  logic        phase_head;
  logic        phase_length;
  logic        phase_literal;
  logic        phase_end;
  // verilator lint_off UNUSEDSIGNAL
  code_t       current_code;
  // verilator lint_on UNUSEDSIGNAL
  logic        literal_finished;
  logic [3:0]  literal_room;
  logic [3:0]  literal_count;
  logic        literal_want;
  logic        literal_taken;
  logic        emit_code;
  logic        phase_finished;

  // Code stages. A code without zero bytes goes out as one item. A longer
  // one goes out as its lead with up to seven zeros, then eight zeros at a
  // time, then its tail.
  localparam logic [1:0] STAGE_LEAD  = 2'd0;
  localparam logic [1:0] STAGE_ZEROS = 2'd1;
  localparam logic [1:0] STAGE_TAIL  = 2'd2;

  logic        code_short;
  logic [3:0]  first_zeros;
  logic        code_finished;
  logic [31:0] code_data;
  logic [1:0]  code_keep;
  logic [3:0]  code_count;
  logic [1:0]  code_offset;

  assign phase_head    = job_pending[PHASE_HEAD];
  assign phase_length  = !phase_head && job_pending[PHASE_LENGTH];
  assign phase_literal = !phase_head && !job_pending[PHASE_LENGTH] && job_pending[PHASE_LITERAL];
  assign phase_end     = job_pending == 4'b1000;

  assign current_code = phase_head ? job_head : phase_length ? job_length_code : END_CODE;
  assign code_short   = current_code.zeros == 4'd0;
  assign first_zeros  = current_code.zeros[3] ? 4'd7 : current_code.zeros;

  // The code goes out as lead and tails in one word. The lead stage keeps
  // only the lead, the zero stage keeps nothing, and the tail stage starts
  // the item at byte 1. The bytes are masked at the packer, where the mask
  // folds into the literal select.
  assign code_data = {current_code.tail2, current_code.tail1, current_code.tail0, current_code.lead};
  assign code_keep = {code_short || job_stage == STAGE_TAIL, job_stage != STAGE_ZEROS};
  assign code_offset = {1'b0, job_stage == STAGE_TAIL};

  always_comb begin
    code_finished = 1'b0;
    if (code_short) begin
      code_count    = {2'b00, current_code.tail_count} + 4'd1;
      code_finished = 1'b1;
    end else if (job_stage == STAGE_LEAD) begin
      code_count = first_zeros + 4'd1;
    end else if (job_stage == STAGE_ZEROS) begin
      code_count = job_zeros;
    end else begin
      code_count    = {2'b00, current_code.tail_count};
      code_finished = 1'b1;
    end
  end

  assign literal_room     = 4'd8 - {2'b00, job_offset};
  assign literal_finished = job_remaining[12:4] == 9'd0 && job_remaining[3:0] <= literal_room;
  assign literal_count    = literal_finished ? job_remaining[3:0] : literal_room;

  assign literal_want   = active && phase_literal;
  assign emit_code      = active && (phase_head || phase_length || phase_end);
  assign phase_finished = (emit_code && code_finished) || (literal_taken && literal_finished);

  // A run without its own length code is empty or one to three literals
  // after a match, so its code length tells both.
  assign run_merged  = p1_length_code.length == 5'd0;
  assign merge_count = run_merged ? p1_literal[1:0] : 2'd0;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      job_pending     <= '0;
      job_head        <= '0;
      job_length_code <= '0;
      job_stage       <= STAGE_LEAD;
      job_zeros       <= '0;
      job_word        <= '0;
      job_offset      <= '0;
      job_remaining   <= '0;
    end else if (kill) begin
      job_pending <= '0;
    end else if (p1_load) begin
      job_pending     <= {p1_last, !run_merged || p1_literal[1:0] != 2'd0, !run_merged, held_valid};
      job_head        <= merge_run(held_token, merge_count);
      job_length_code <= p1_length_code;
      job_stage       <= STAGE_LEAD;
      job_word        <= p1_start[11:2];
      job_offset      <= p1_start[1:0];
      job_remaining   <= p1_literal;
    end else begin
      // Step through the current code. At most fifteen zeros follow the
      // lead and seven go with it, so the zero stage takes one cycle.
      if (emit_code) begin
        if (job_stage == STAGE_LEAD) job_zeros <= current_code.zeros - 4'd7;
        if (code_finished)
          job_stage <= STAGE_LEAD;
        else if (job_stage == STAGE_LEAD)
          job_stage <= current_code.zeros[3] ? STAGE_ZEROS : STAGE_TAIL;
        else
          job_stage <= STAGE_TAIL;
      end

      // step through the literal run
      if (literal_taken) begin
        job_word      <= {next_pair[8:0], job_word[0]};
        job_offset    <= 2'd0;
        job_remaining <= job_remaining - {9'b0, literal_count};
      end

      // retire the phase
      if (phase_finished) begin
        if (phase_head)         job_pending[PHASE_HEAD]    <= 1'b0;
        else if (phase_length)  job_pending[PHASE_LENGTH]  <= 1'b0;
        else if (phase_literal) job_pending[PHASE_LITERAL] <= 1'b0;
        else                    job_pending[PHASE_END]     <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Item pipeline, two cycles to match the literal read latency

  logic        s1_valid, s2_valid, s3_valid;
  logic        s1_literal, s2_literal;
  logic        s1_final, s2_final, s3_final;
  logic [31:0] s1_data, s2_data;
  logic [1:0]  s1_keep, s2_keep;
  logic [63:0] literal_data;
  logic [63:0] item_data;
  logic [1:0]  s1_offset, s2_offset, s3_offset;
  logic [3:0]  s1_count, s2_count, s3_count;
  logic        s3_parity_error;
  logic        r1_valid, r2_valid;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      s1_valid        <= 1'b0;
      s2_valid        <= 1'b0;
      s3_valid        <= 1'b0;
      s1_literal      <= 1'b0;
      s2_literal      <= 1'b0;
      s1_final        <= 1'b0;
      s2_final        <= 1'b0;
      s3_final        <= 1'b0;
      s1_keep         <= '0;
      s2_keep         <= '0;
      s1_offset       <= '0;
      s2_offset       <= '0;
      s3_offset       <= '0;
      s1_count        <= '0;
      s2_count        <= '0;
      s3_count        <= '0;
      s3_parity_error <= 1'b0;
    end else begin
      // issue a code item or a granted literal read
      s1_valid   <= !kill && (emit_code || literal_taken);
      s1_literal <= phase_literal;
      s1_final   <= phase_end;
      s1_keep    <= code_keep;
      s1_offset  <= phase_literal ? job_offset : code_offset;
      s1_count   <= phase_literal ? literal_count : code_count;

      s2_valid   <= !kill && s1_valid;
      s2_literal <= s1_literal;
      s2_final   <= s1_final;
      s2_keep    <= s1_keep;
      s2_offset  <= s1_offset;
      s2_count   <= s1_count;

      // pass the code word along the literal read latency
      s3_valid        <= !kill && s2_valid;
      s3_final        <= s2_final;
      s3_offset       <= s2_offset;
      s3_count        <= s2_count;
      s3_parity_error <= s2_literal && literal_read_parity_error;
    end
  end

  // The code word needs no reset, because only valid items reach the ring.
  // Its unused tail bytes then clear through the flops' own reset.
  always_ff @(posedge core_clk) begin
    s1_data <= code_data;
    s2_data <= s1_data;
  end

  // capture the literal data for the raw copy
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) literal_data <= '0;
    else            literal_data <= literal_read_data;
  end

  // Capture the packer's item, a literal word or the code word with its
  // unkept bytes cleared. These flops have no reset, so the clearing maps to
  // their synchronous reset instead of a LUT per bit. The packer writes no
  // byte of an item that is not valid.
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!s2_literal && (lane > 3 || !s2_keep[lane == 0 ? 0 : 1]))
        item_data[8*lane +: 8] <= 8'h00;
      else if (s2_literal)
        item_data[8*lane +: 8] <= literal_read_data[8*lane +: 8];
      else
        item_data[8*lane +: 8] <= s2_data[8*(lane % 4) +: 8];
    end
  end

  assign compress_error = active && ((s3_valid && s3_parity_error) ||
                                     (landed_page_error && !(|queue_valid)));

  //--------------------------------------------------------------------------
  // Packer

  logic        packer_write_enable;
  logic [63:0] packer_write_data;

  output_packer packer (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .clear         (activate || kill),
    .item_valid    (s3_valid && !s3_parity_error),
    .item_data     (item_data),
    .item_offset   (s3_offset),
    .item_count    (s3_count),
    .item_final    (s3_final),
    .write_enable  (packer_write_enable),
    .write_data    (packer_write_data),
    .done          (compress_done)
  );

  //--------------------------------------------------------------------------
  // Raw copy

  logic        raw_busy;
  logic        raw_output;
  logic        raw_input;
  logic [9:0]  raw_issued;
  logic        raw_error;
  logic        raw_returned;
  logic        raw_write_enable;
  logic        raw_want;
  logic        raw_taken;
  logic        raw_start;
  logic        raw_pick;
  logic        raw_done;

  assign raw_pick  = slot_state[0] != SLOT_RAW_WAIT;
  assign raw_start = !raw_busy && (slot_state[0] == SLOT_RAW_WAIT || slot_state[1] == SLOT_RAW_WAIT);
  assign raw_want  = raw_busy && !raw_issued[9] && !raw_error;
  assign raw_done  = raw_busy && (raw_issued[9] || raw_error) && !r1_valid && !r2_valid &&
                     !raw_write_enable;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      raw_busy          <= 1'b0;
      raw_output        <= 1'b0;
      raw_input         <= 1'b0;
      raw_error         <= 1'b0;
      r1_valid          <= 1'b0;
      r2_valid          <= 1'b0;
      raw_returned      <= 1'b0;
      raw_write_enable  <= 1'b0;
    end else begin
      // take the waiting page
      if (raw_start) begin
        raw_busy   <= 1'b1;
        raw_output <= raw_pick;
        raw_input  <= slot_input[raw_pick];
        raw_error  <= 1'b0;
      end else if (raw_done) begin
        raw_busy <= 1'b0;
      end

      // read eight bytes a cycle
      r1_valid <= raw_taken;
      r2_valid <= r1_valid;

      // write them into the same word of the output slot
      raw_returned     <= r2_valid;
      raw_write_enable <= r2_valid && !literal_read_parity_error;
      if (r2_valid && literal_read_parity_error) raw_error <= 1'b1;
    end
  end

  // Step the read address. It counts only while the copy is busy, and every
  // copy starts it at zero, so it needs no reset.
  always_ff @(posedge core_clk) begin
    if (raw_start)      raw_issued <= '0;
    else if (raw_taken) raw_issued <= next_pair;
  end

  //--------------------------------------------------------------------------
  // Literal read port shared by the compressor and the raw copy

  logic prefer_raw;
  logic select_raw;
  logic literal_read_grant;

  // Alternate while both ask, so a compressor read that the engine holds
  // back never stops the raw copy.
  assign select_raw           = raw_want && (!literal_want || prefer_raw);
  assign literal_read_request = literal_want || raw_want;
  assign literal_read_slot    = select_raw ? raw_input : active_input;
  assign literal_read_address = select_raw ? {raw_issued[8:0], 1'b0} : job_word;

  // Only one of the two reads is granted in a cycle, so both step their
  // pair address from the one on the port. The step is written in gates,
  // because a carry chain this short costs more cells than its LUTs.
  always_comb begin : step_pair
    logic carry;
    carry = 1'b1;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      next_pair[bit_index] = literal_read_address[bit_index + 1] ^ carry;
      carry                = carry & literal_read_address[bit_index + 1];
    end
    next_pair[9] = carry;
  end

  // Grant here from the engine's ready bits, exactly as the engine grants
  // its own copy, so the request does not wait on a reply from the engine.
  assign literal_read_grant   = literal_read_request && literal_read_ready[literal_read_slot];
  assign raw_taken            = select_raw && literal_read_grant;
  assign literal_taken        = !select_raw && literal_want && literal_read_grant;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset)                     prefer_raw <= 1'b0;
    else if (raw_want && literal_want) prefer_raw <= !prefer_raw;
  end

  //--------------------------------------------------------------------------
  // Output buffer

  logic [1:0]       buffer_write_enable;
  logic [1:0][8:0]  buffer_write_address;
  logic [1:0][63:0] buffer_write_data;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (raw_write_enable && raw_output == 1'(slot)) begin
        buffer_write_enable[slot] = 1'b1;
        buffer_write_data[slot]   = literal_data;
      end else begin
        buffer_write_enable[slot] = packer_write_enable && active_output == 1'(slot);
        buffer_write_data[slot]   = packer_write_data;
      end
    end
  end

  // Keep one write address per output slot. The packer and the raw copy
  // never own a slot at once, so the slot's address serves whichever does.
  // The raw copy steps it on every returned read, written or not, as its
  // read addresses step. The incrementer is written out in gates, because a
  // carry chain this short costs more cells than its LUTs.
  function automatic logic [8:0] next_address(input logic [8:0] address);
    logic carry;
    carry = 1'b1;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      next_address[bit_index] = address[bit_index] ^ carry;
      carry                   = carry & address[bit_index];
    end
  endfunction

  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < 2; slot++)
      if ((activate && assign_pointer == 1'(slot)) || (raw_start && raw_pick == 1'(slot)))
        buffer_write_address[slot] <= '0;
      else if ((packer_write_enable && active_output == 1'(slot)) ||
               (raw_returned && raw_output == 1'(slot)))
        buffer_write_address[slot] <= next_address(buffer_write_address[slot]);
  end

  output_buffer buffer (
    .core_clk          (core_clk),
    .write_enable      (buffer_write_enable),
    .write_address     (buffer_write_address),
    .write_data        (buffer_write_data),
    .tx_clk            (tx_clk),
    .tx_reset          (tx_reset),
    .read_enable       (output_read_enable),
    .read_slot         (output_read_slot),
    .read_address      (output_read_address),
    .read_data         (output_read_data),
    .read_parity_error (output_read_parity_error)
  );

  //--------------------------------------------------------------------------
  // Output slot records, completions and input slot release

  logic posting;
  logic counting;
  logic repost;
  logic post_waiting;
  logic taken_arrived;

  // The repost request is a reset of the transmit crossing, asserted without
  // regard to this clock, so it is synchronized before use.
  sync_bit sync_repost (
    .clk   (core_clk),
    .reset (core_reset),
    .in    (completion_repost),
    .out   (repost)
  );

  logic       record_status_write;
  logic       record_length_write;
  logic       record_empty;
  logic [1:0] raw_record;
  logic [1:0] own_record;
  logic [1:0][7:0] start_status;

  localparam logic [7:0] FIXED_STATUS_BITS = lzo_pkg::STATUS_COMPRESSED | lzo_pkg::STATUS_RAW |
                                             lzo_pkg::STATUS_PARITY;

  // The compressor side never finishes a page in the cycle a page starts,
  // so it writes one status and length at a time. The raw copy writes its
  // own slot beside it. The last load sets the base to the stream length,
  // and no page starts before the done, so the base still holds it.
  assign record_status_write = (activate && activate_error) || compress_error ||
                               (compress_done && !compress_abort);
  assign record_length_write = activate || compress_error || (compress_done && !compress_abort);
  assign record_empty        = activate || compress_error;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      raw_record[slot] = raw_done && raw_output == 1'(slot);
      own_record[slot] = !raw_record[slot] && (activate ? assign_pointer : active_output) == 1'(slot);
      start_status[slot] = queue_status[slot] != 8'h00 ? queue_status[slot] : lzo_pkg::STATUS_PARITY;
    end
  end

  // A slot's status and length are read only once its page has written
  // them, so they need no reset. Each zero written is the flops' own
  // synchronous reset. A page that starts in error records the status of
  // its queue entry, whose index is the slot's.
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      // length: zero, 4,096 for a raw page or the stream length
      if (raw_record[slot] || (own_record[slot] && record_empty))
        slot_length[slot][11:0] <= '0;
      else if (own_record[slot] && record_length_write)
        slot_length[slot][11:0] <= base[11:0];

      if (raw_record[slot])
        slot_length[slot][12] <= !raw_error;
      else if (own_record[slot] && record_length_write)
        slot_length[slot][12] <= !record_empty && base[12];

      // Status: the start status, parity error, raw or compressed. A bit
      // that no fixed status sets is the start status's own or zero.
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (!FIXED_STATUS_BITS[bit_index]) begin
          if (raw_record[slot] || (own_record[slot] && record_status_write && !activate))
            slot_status[slot][bit_index] <= 1'b0;
          else if (own_record[slot] && record_status_write)
            slot_status[slot][bit_index] <= queue_status[slot][bit_index];
        end else if (raw_record[slot]) begin
          slot_status[slot][bit_index] <= raw_error ? lzo_pkg::STATUS_PARITY[bit_index]
                                                    : lzo_pkg::STATUS_RAW[bit_index];
        end else if (own_record[slot] && record_status_write) begin
          slot_status[slot][bit_index] <= activate       ? start_status[slot][bit_index] :
                                          compress_error ? lzo_pkg::STATUS_PARITY[bit_index]
                                                         : lzo_pkg::STATUS_COMPRESSED[bit_index];
        end
    end
  end

  // Post a finished page as a one-cycle pulse, its word held in registers
  // until the next post. A post is always answered by one taken pulse, and
  // the next waits for it, so no page reaches the queue twice. No page is
  // posted while the transmit side is being reset.
  assign posting  = slot_state[post_pointer] == SLOT_DONE && !post_waiting && !repost && !completion_repost;
  assign counting = posting && !slot_counted[post_pointer];

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      completion_post    <= 1'b0;
      completion_page_id <= '0;
      completion_status  <= '0;
      completion_length  <= '0;
      completion_crc     <= '0;
      completion_slot    <= 1'b0;
      taken_arrived      <= 1'b0;
      post_waiting       <= 1'b0;
    end else begin
      completion_post <= posting;
      taken_arrived   <= completion_taken;
      if (posting) begin
        completion_page_id <= slot_id[post_pointer];
        completion_status  <= slot_status[post_pointer];
        completion_length  <= slot_length[post_pointer];
        completion_crc     <= slot_crc[post_pointer];
        completion_slot    <= post_pointer;
      end

      if (posting)            post_waiting <= 1'b1;
      else if (taken_arrived) post_waiting <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      slot_state         <= '0;
      slot_id            <= '0;
      slot_crc           <= '0;
      slot_input         <= '0;
      slot_counted       <= '0;
      assign_pointer     <= 1'b0;
      post_pointer       <= 1'b0;
      slot_release       <= '0;
      count_page_out     <= 1'b0;
      count_raw_fallback <= 1'b0;
      count_parity_error <= 1'b0;
      count_bytes_out    <= '0;
    end else begin
      slot_release <= '0;

      // release the input slot of a finished page
      if (activate && activate_error) slot_release[head_slot]  <= 1'b1;
      if (compress_error || (compress_done && !compress_abort)) slot_release[active_input] <= 1'b1;
      if (raw_done) slot_release[raw_input] <= 1'b1;

      // hand out the output slots in turn
      if (activate) assign_pointer <= !assign_pointer;

      for (int slot = 0; slot < 2; slot++) begin
        // claim a free slot for the next page
        if (activate && assign_pointer == 1'(slot)) begin
          slot_id[slot]      <= queue_id[slot];
          slot_crc[slot]     <= queue_crc[slot];
          slot_input[slot]   <= queue_slot[slot];
          slot_counted[slot] <= 1'b0;
          if (activate_error) begin
            slot_state[slot]  <= SLOT_DONE;
          end else if (activate_raw) begin
            slot_state[slot] <= SLOT_RAW_WAIT;
          end else begin
            slot_state[slot] <= SLOT_COMPRESS;
          end
        end

        // finish a compressed page
        if (active_output == 1'(slot)) begin
          if (compress_error || (compress_done && !compress_abort))
            slot_state[slot] <= SLOT_DONE;
          else if (compress_abort)
            slot_state[slot] <= SLOT_RAW_WAIT;
        end

        // raw copy start and finish
        if (raw_start && raw_pick == 1'(slot)) slot_state[slot] <= SLOT_RAW;
        if (raw_done && raw_output == 1'(slot)) slot_state[slot] <= SLOT_DONE;
      end

      // post completions in page order, counting each page once
      count_page_out     <= counting;
      count_raw_fallback <= counting && slot_status[post_pointer] == lzo_pkg::STATUS_RAW;
      count_parity_error <= counting && slot_status[post_pointer] == lzo_pkg::STATUS_PARITY;
      count_bytes_out    <= counting ? slot_length[post_pointer] : 13'd0;
      if (posting) begin
        slot_state[post_pointer]   <= SLOT_POSTED;
        slot_counted[post_pointer] <= 1'b1;
        post_pointer               <= !post_pointer;
      end

      // The transmit side lost its queue, so post the unsent pages again,
      // oldest first.
      if (repost) begin
        for (int slot = 0; slot < 2; slot++)
          if (slot_state[slot] == SLOT_POSTED) slot_state[slot] <= SLOT_DONE;
        post_pointer <= slot_state[assign_pointer] != SLOT_FREE || slot_state[!assign_pointer] == SLOT_FREE
                        ? assign_pointer : !assign_pointer;
      end

      // reuse a slot once the transmitter has sent it
      for (int slot = 0; slot < 2; slot++)
        if (output_slot_free[slot] && slot_state[slot] == SLOT_POSTED)
          slot_state[slot] <= SLOT_FREE;
    end
  end

  // snapshot for the resync frame
  always_comb begin
    for (int slot = 0; slot < 2; slot++)
      output_slot_occupied[slot] = slot_state[slot] == SLOT_DONE || slot_state[slot] == SLOT_POSTED;
  end
  assign output_slot_page_id = slot_id;

endmodule
