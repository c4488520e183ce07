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
  logic [16:0]            timer;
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
  logic [LANES-1:0][6:0]  moves_left;
  logic [LANES-1:0]       move_due;
  logic [LANES-1:0][2:0]  lead_now;
  logic [LANES-1:0][2:0]  lane_lead;
  logic [LANES-1:0][2:0]  lead_queue;
  logic signed [2:0]      least_lead;
  logic [3:0]             previous_nibble;
  logic                   word_uniform;
  logic                   word_good;

  assign delay_direction = '0;
  assign trained         = (state == TRAINED);

  // The timer counts down to -1, so its top bit alone says that it expired.
  assign timer_done = timer[16];

  // judge each lane after a test window
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lane_good[lane] = |check_stable[lane];
  end

  // summarize lanes a cycle early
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
        run_beats_best[lane] <= run_length[lane] >= best_length[lane];
        move_due[lane]       <= moves_left[lane] != 0;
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
      previous_nibble <= '0;
      word_good       <= 1'b0;
    end else begin
      previous_nibble <= word[0];
      word_good       <= word_uniform && word[0] == {previous_nibble[3], previous_nibble[2:0] + 3'd1};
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

  // record eyes and move taps
  for (genvar lane = 0; lane < LANES; lane++) begin : eyes
    always_ff @(posedge rx_clk or posedge rx_reset) begin
      if (rx_reset) begin
        run_start[lane]   <= '0;
        run_length[lane]  <= '0;
        best_start[lane]  <= '0;
        best_length[lane] <= '0;
        moves_left[lane]  <= '0;
        lane_tap[lane]    <= '0;
        delay_move[lane]  <= 1'b0;
      end else begin
        delay_move[lane] <= 1'b0;

        // track runs of good taps
        if (scan_tick) begin
          run_length[lane]  <= '0;
          best_length[lane] <= '0;
          best_start[lane]  <= '0;
        end else if (test_tick) begin
          if (lane_good[lane]) begin
            run_length[lane] <= run_length[lane] + 1'b1;
            if (run_length[lane] == 0) run_start[lane] <= scan_tap;
            if (run_beats_best[lane]) begin
              best_length[lane] <= run_length[lane] + 1'b1;
              best_start[lane]  <= (run_length[lane] == 0) ? scan_tap : run_start[lane];
            end
          end else begin
            run_length[lane] <= '0;
          end
        end

        // step the delay cells
        if (scan_tick || centre_load_tick) begin
          lane_tap[lane] <= '0;
        end else if (step_tick && !scan_last) begin
          lane_tap[lane]   <= scan_tap + 1'b1;
          delay_move[lane] <= 1'b1;
        end else if (centre_tick && move_due[lane]) begin
          lane_tap[lane]   <= lane_tap[lane] + 1'b1;
          delay_move[lane] <= 1'b1;
        end

        if (centre_load_tick)
          moves_left[lane] <= best_start[lane] + best_length[lane][7:1];
        else if (centre_tick && move_due[lane])
          moves_left[lane] <= moves_left[lane] - 1'b1;
      end
    end
  end

  // sequence the search
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      state        <= WAIT_HOST;
      timer        <= 17'(WAIT_CYCLES - 1);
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
      bit_offset   <= '0;
      word_delay   <= '0;
    end else begin
      delay_load_n <= '1;
      check_clear  <= 1'b0;
      if (!timer_done) timer <= timer - 1'b1;

      if (restart) begin
        state      <= WAIT_HOST;
        timer      <= 17'(WAIT_CYCLES - 1);
        bit_offset <= '0;
        word_delay <= '0;
      end else begin
        case (state)
          // wait for host training words
          WAIT_HOST: if (timer_done) begin
            state        <= LOAD_ZERO;
            timer        <= 17'd1;
            delay_load_n <= '0;
            scan_tap     <= '0;
          end

          LOAD_ZERO: begin
            delay_load_n <= '0;
            if (timer_done) begin
              state <= SETTLE;
              timer <= 17'(SETTLE_CYCLES - 1);
            end
          end

          // test one tap on every lane
          SETTLE: if (timer_done) begin
            state       <= TEST;
            timer       <= 17'(WINDOW_WORDS - 1);
            check_clear <= 1'b1;
          end

          TEST: if (timer_done) state <= STEP;

          STEP: if (scan_last) begin
            state <= CENTRE_LOAD;
          end else begin
            state    <= SETTLE;
            timer    <= 17'(SETTLE_CYCLES - 1);
            scan_tap <= scan_tap + 1'b1;
          end

          // centre each lane in its widest eye
          CENTRE_LOAD: if (any_eye_narrow) begin
            state <= WAIT_HOST;
            timer <= 17'(WAIT_CYCLES - 1);
          end else begin
            state        <= CENTRE_MOVE;
            timer        <= 17'(MOVE_SPACING - 1);
            centre_step  <= '0;
            delay_load_n <= '0;
          end

          CENTRE_MOVE: if (timer_done) begin
            if (centre_step == 7'(LAST_TAP)) begin
              state <= SLIP_SETTLE;
              timer <= 17'(SETTLE_CYCLES - 1);
            end else begin
              timer       <= 17'(MOVE_SPACING - 1);
              centre_step <= centre_step + 1'b1;
            end
          end

          // find each lane's bit slip
          SLIP_SETTLE: if (timer_done) begin
            state       <= SLIP_TEST;
            timer       <= 17'(WINDOW_WORDS - 1);
            check_clear <= 1'b1;
          end

          SLIP_TEST: if (timer_done) begin
            if (!all_lanes_good) begin
              state <= WAIT_HOST;
              timer <= 17'(WAIT_CYCLES - 1);
            end else begin
              state      <= SKEW_CAPTURE;
              timer      <= 17'd3;
              bit_offset <= slip_choice;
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
            timer        <= 17'd12;
            good_count   <= '0;
            verify_count <= '0;
            for (int lane = 0; lane < LANES; lane++)
              word_delay[lane] <= lane_lead[lane] - least_lead;
          end

          // require consecutive good training words
          VERIFY: if (timer_done) begin
            verify_count <= verify_count + 1'b1;
            if (word_good) good_count <= good_count + 1'b1;
            else           good_count <= '0;
            if (word_good && good_count == 5'(GOOD_WORDS - 1)) begin
              state <= TRAINED;
            end else if (verify_count == 9'(VERIFY_LIMIT - 1)) begin
              state <= WAIT_HOST;
              timer <= 17'(WAIT_CYCLES - 1);
            end
          end

          TRAINED: ;

          default: begin
            state <= WAIT_HOST;
            timer <= 17'(WAIT_CYCLES - 1);
          end
        endcase
      end
    end
  end

endmodule
