// Receive eye search and lane training
module rx_training #(
  parameter int WAIT_CYCLES   = 2048,
  parameter int SETTLE_CYCLES = 8,
  parameter int WINDOW_WORDS  = 64,
  parameter int MOVE_SPACING  = 4,
  parameter int MIN_EYE_TAPS  = 16,
  parameter int GOOD_WORDS    = 16,
  parameter int VERIFY_LIMIT  = 256
) (
  input  logic                           rx_clk,
  input  logic                           rx_reset,
  input  logic                           restart,
  output logic [lzo_pkg::LANES-1:0]      delay_load_n,
  output logic [lzo_pkg::LANES-1:0]      delay_move,
  output logic [lzo_pkg::LANES-1:0]      delay_direction,
  output logic [lzo_pkg::LANES-1:0][6:0] lane_tap,
  output logic                           check_clear,
  input  logic [lzo_pkg::LANES-1:0][3:0] check_stable,
  input  logic [lzo_pkg::LANES-1:0][3:0] aligned_nibble,
  output logic [lzo_pkg::LANES-1:0][1:0] bit_offset,
  output logic [lzo_pkg::LANES-1:0][2:0] word_delay,
  input  logic [lzo_pkg::LANES-1:0][3:0] word,
  output logic                           trained
);

  localparam int LAST_TAP = 127;
  localparam int LANES    = lzo_pkg::LANES;

  // size the timer for its longest load plus the expiry bit
  localparam int TIMER_WAITS   = (WAIT_CYCLES > WINDOW_WORDS) ? WAIT_CYCLES : WINDOW_WORDS;
  localparam int TIMER_STEPS   = (SETTLE_CYCLES > MOVE_SPACING) ? SETTLE_CYCLES : MOVE_SPACING;
  localparam int TIMER_LONGEST = (TIMER_WAITS > TIMER_STEPS) ? TIMER_WAITS : TIMER_STEPS;
  localparam int TIMER_BITS    = $clog2(TIMER_LONGEST > 16 ? TIMER_LONGEST : 16) + 1;

  typedef enum logic [3:0] {
    WAIT_HOST,
    LOAD_ZERO,
    SETTLE,
    TEST,
    STEP,
    CENTRE_LOAD,
    CENTRE_MOVE,
    SLIP_SETTLE,
    SLIP_TEST,
    SKEW_CAPTURE,
    SKEW_MIN,
    SKEW_SET,
    VERIFY,
    TRAINED
  } state_t;

  state_t                 state;
  logic [TIMER_BITS-1:0]  timer;
  logic                   timer_done;
  logic [6:0]             scan_tap;
  logic                   scan_last;
  logic [6:0]             centre_step;
  logic [3:0]             lane_index;
  logic [4:0]             good_count;
  logic [8:0]             verify_count;

  logic                   scan_tick;
  logic                   test_tick;
  logic                   step_tick;
  logic                   centre_load_tick;
  logic                   centre_tick;

  logic [LANES-1:0]       lane_good;
  logic                   all_lanes_good;
  logic                   any_eye_narrow;
  logic [LANES-1:0]       eye_narrow;
  logic [LANES-1:0][1:0]  slip_choice;
  logic [LANES-1:0][6:0]  run_start;
  logic [LANES-1:0][7:0]  run_length;
  logic [LANES-1:0][6:0]  best_start;
  logic [LANES-1:0][7:0]  best_length;
  logic [LANES-1:0]       run_beats_best;
  logic [LANES-1:0][6:0]  centre_tap;
  logic [6:0]             tap_next;
  logic                   training_up;
  logic [LANES-1:0]       move_due;
  logic [LANES-1:0][2:0]  lead_now;
  logic [LANES-1:0][2:0]  lane_lead;
  logic [LANES-1:0][2:0]  lead_queue;
  logic signed [2:0]      least_lead;
  logic [2:0]             previous_sequence;
  logic                   word_uniform;
  logic                   word_good;

  assign delay_direction = '0;

  // The timer counts down to -1, so its top bit alone says that it expired.
  assign timer_done = timer[TIMER_BITS-1];

  // judge each lane after a test window
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lane_good[lane] = |check_stable[lane];
  end

  // Summarize lanes a cycle early. A run never grows past the best run,
  // because the best follows a run that reaches it, so a run beats the best
  // exactly when the two are equal.
  for (genvar lane = 0; lane < LANES; lane++) begin : summaries
    always_ff @(posedge rx_clk or posedge rx_reset) begin
      if (rx_reset) begin
        eye_narrow[lane]     <= 1'b1;
        slip_choice[lane]    <= '0;
        run_beats_best[lane] <= 1'b0;
        move_due[lane]       <= 1'b0;
      end else begin
        eye_narrow[lane]     <= best_length[lane] < 8'(MIN_EYE_TAPS);
        slip_choice[lane]    <= check_stable[lane][0] ? 2'd0 :
                                check_stable[lane][1] ? 2'd1 :
                                check_stable[lane][2] ? 2'd2 : 2'd3;
        run_beats_best[lane] <= run_length[lane] == best_length[lane];
        move_due[lane]       <= lane_tap[lane] != centre_tap[lane];
      end
    end

    assign lead_now[lane] = aligned_nibble[lane][2:0] - aligned_nibble[0][2:0];
  end

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      all_lanes_good <= 1'b0;
      any_eye_narrow <= 1'b1;
      scan_last      <= 1'b0;
    end else begin
      all_lanes_good <= &lane_good;
      any_eye_narrow <= |eye_narrow;
      scan_last      <= scan_tap == 7'(LAST_TAP);
    end
  end

  // check each deskewed word
  always_comb begin
    word_uniform = 1'b1;
    for (int lane = 1; lane < LANES; lane++)
      if (word[lane] != word[0]) word_uniform = 1'b0;
  end

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      previous_sequence <= '0;
      word_good         <= 1'b0;
    end else begin
      previous_sequence <= word[0][2:0];
      word_good         <= word_uniform && word[0][2:0] == previous_sequence + 3'd1;
    end
  end

  // Per-lane work is started by ticks registered one cycle ahead of the
  // controller step that they go with, which keeps the wide lane logic off
  // the controller's decode paths.
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      scan_tick        <= 1'b0;
      test_tick        <= 1'b0;
      step_tick        <= 1'b0;
      centre_load_tick <= 1'b0;
      centre_tick      <= 1'b0;
    end else begin
      scan_tick        <= state == WAIT_HOST && timer == 0 && !restart;
      test_tick        <= state == TEST && timer == 0 && !restart;
      step_tick        <= test_tick && !restart;
      centre_load_tick <= step_tick && scan_last && !restart;
      centre_tick      <= state == CENTRE_MOVE && timer == 0 && centre_step != 7'(LAST_TAP) &&
                          !restart;
    end
  end

  // Every lane steps to the same next tap. A scan step follows the scan
  // tap, and a centring lane has moved on every earlier centre tick, so its
  // tap equals the count of those ticks in centre_step.
  assign tap_next = (step_tick ? scan_tap : centre_step) + 1'b1;

  // Record eyes and move taps. Run and eye records have no reset, because
  // the scan tick clears them before any test uses them. The clears use the
  // flops' synchronous reset instead of a LUT in front of each bit.
  for (genvar lane = 0; lane < LANES; lane++) begin : eyes
    always_ff @(posedge rx_clk or posedge rx_reset) begin
      if (rx_reset) begin
        run_start[lane]   <= '0;
        centre_tap[lane]  <= '0;
        delay_move[lane]  <= 1'b0;
      end else begin
        delay_move[lane] <= !scan_tick && !centre_load_tick &&
                            ((step_tick && !scan_last) || (centre_tick && move_due[lane]));

        if (!scan_tick && test_tick && lane_good[lane] && run_length[lane] == 0)
          run_start[lane] <= scan_tap;

        if (centre_load_tick)
          centre_tap[lane] <= best_start[lane] + best_length[lane][7:1];
      end
    end

    // track runs of good taps
    always_ff @(posedge rx_clk) begin
      if (scan_tick || (test_tick && !lane_good[lane]))
        run_length[lane] <= '0;
      else if (test_tick)
        run_length[lane] <= run_length[lane] + 1'b1;

      if (scan_tick) begin
        best_length[lane] <= '0;
        best_start[lane]  <= '0;
      end else if (test_tick && lane_good[lane] && run_beats_best[lane]) begin
        best_length[lane] <= run_length[lane] + 1'b1;
        best_start[lane]  <= (run_length[lane] == 0) ? scan_tap : run_start[lane];
      end
    end

    // step the delay cells, cleared in every cycle of a reset and the one after
    always_ff @(posedge rx_clk) begin
      if (!training_up || scan_tick || centre_load_tick)
        lane_tap[lane] <= '0;
      else if ((step_tick && !scan_last) || (centre_tick && move_due[lane]))
        lane_tap[lane] <= tap_next;
    end
  end

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) training_up <= 1'b0;
    else          training_up <= 1'b1;
  end

  // Set the slips and word delays, cleared through the flops' synchronous
  // reset in every cycle of a reset and the one after it, and on a restart
  always_ff @(posedge rx_clk) begin
    if (!training_up || restart) begin
      bit_offset <= '0;
      word_delay <= '0;
    end else begin
      if (state == SLIP_TEST && timer_done && all_lanes_good)
        bit_offset <= slip_choice;
      if (state == SKEW_SET)
        for (int lane = 0; lane < LANES; lane++)
          word_delay[lane] <= lane_lead[lane] - least_lead;
    end
  end

  // sequence the search
  // The trained level has a flop of its own, set and cleared with the state,
  // because other domains synchronize it and a decode of the state can glitch
  // while several state bits change.
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      state        <= WAIT_HOST;
      trained      <= 1'b0;
      timer        <= TIMER_BITS'(WAIT_CYCLES - 1);
      scan_tap     <= '0;
      centre_step  <= '0;
      lane_index   <= '0;
      good_count   <= '0;
      verify_count <= '0;
      delay_load_n <= '1;
      check_clear  <= 1'b0;
      lane_lead    <= '0;
      lead_queue   <= '0;
      least_lead   <= '0;
    end else begin
      delay_load_n <= '1;
      check_clear  <= 1'b0;
      if (!timer_done) timer <= timer - 1'b1;

      if (restart) begin
        state      <= WAIT_HOST;
        trained    <= 1'b0;
        timer      <= TIMER_BITS'(WAIT_CYCLES - 1);
      end else begin
        case (state)
          // wait for host training words
          WAIT_HOST: if (timer_done) begin
            state        <= LOAD_ZERO;
            timer        <= TIMER_BITS'(1);
            delay_load_n <= '0;
            scan_tap     <= '0;
          end

          LOAD_ZERO: begin
            delay_load_n <= '0;
            if (timer_done) begin
              state <= SETTLE;
              timer <= TIMER_BITS'(SETTLE_CYCLES - 1);
            end
          end

          // test one tap on every lane
          SETTLE: if (timer_done) begin
            state       <= TEST;
            timer       <= TIMER_BITS'(WINDOW_WORDS - 1);
            check_clear <= 1'b1;
          end

          TEST: if (timer_done) state <= STEP;

          STEP: if (scan_last) begin
            state <= CENTRE_LOAD;
          end else begin
            state    <= SETTLE;
            timer    <= TIMER_BITS'(SETTLE_CYCLES - 1);
            scan_tap <= scan_tap + 1'b1;
          end

          // centre each lane in its widest eye
          CENTRE_LOAD: if (any_eye_narrow) begin
            state <= WAIT_HOST;
            timer <= TIMER_BITS'(WAIT_CYCLES - 1);
          end else begin
            state        <= CENTRE_MOVE;
            timer        <= TIMER_BITS'(MOVE_SPACING - 1);
            centre_step  <= '0;
            delay_load_n <= '0;
          end

          CENTRE_MOVE: if (timer_done) begin
            if (centre_step == 7'(LAST_TAP)) begin
              state <= SLIP_SETTLE;
              timer <= TIMER_BITS'(SETTLE_CYCLES - 1);
            end else begin
              timer       <= TIMER_BITS'(MOVE_SPACING - 1);
              centre_step <= centre_step + 1'b1;
            end
          end

          // find each lane's bit slip
          SLIP_SETTLE: if (timer_done) begin
            state       <= SLIP_TEST;
            timer       <= TIMER_BITS'(WINDOW_WORDS - 1);
            check_clear <= 1'b1;
          end

          SLIP_TEST: if (timer_done) begin
            if (!all_lanes_good) begin
              state <= WAIT_HOST;
              timer <= TIMER_BITS'(WAIT_CYCLES - 1);
            end else begin
              state      <= SKEW_CAPTURE;
              timer      <= TIMER_BITS'(3);
            end
          end

          // measure lane leads over lane 0
          SKEW_CAPTURE: if (timer_done) begin
            state      <= SKEW_MIN;
            lane_index <= '0;
            least_lead <= '0;
            lane_lead  <= lead_now;
            lead_queue <= lead_now;
          end

          SKEW_MIN: begin
            if ($signed(lead_queue[0]) < least_lead) least_lead <= $signed(lead_queue[0]);
            lead_queue <= lead_queue >> 3;
            if (lane_index == 4'(LANES - 1)) state <= SKEW_SET;
            else                             lane_index <= lane_index + 1'b1;
          end

          // delay lanes to the latest one
          SKEW_SET: begin
            state        <= VERIFY;
            timer        <= TIMER_BITS'(12);
            good_count   <= '0;
            verify_count <= '0;
          end

          // require consecutive good training words
          VERIFY: if (timer_done) begin
            verify_count <= verify_count + 1'b1;
            if (word_good) good_count <= good_count + 1'b1;
            else           good_count <= '0;
            if (word_good && good_count == 5'(GOOD_WORDS - 1)) begin
              state   <= TRAINED;
              trained <= 1'b1;
            end else if (verify_count == 9'(VERIFY_LIMIT - 1)) begin
              state <= WAIT_HOST;
              timer <= TIMER_BITS'(WAIT_CYCLES - 1);
            end
          end

          TRAINED: ;

          default: begin
            state <= WAIT_HOST;
            timer <= TIMER_BITS'(WAIT_CYCLES - 1);
          end
        endcase
      end
    end
  end

`ifndef SYNTHESIS
  // flag a trained level that differs from the state, once clocked
  logic clocked;

  initial clocked = 1'b0;

  always @(posedge rx_clk) begin
    clocked <= 1'b1;
    if (clocked && trained != (state == TRAINED))
      $error("rx_training: trained level differs from the state");
  end
`endif

endmodule
