// Level and event crossings
module sync_sources #(
  parameter bit DECODED_LEVEL        = 1'b0,
  parameter bit EVENT_ON_OTHER_RESET = 1'b0
) (
  input  logic       source_clk,
  input  logic       source_reset,
  input  logic       count_reset,
  input  logic [2:0] next_state,
  input  logic       error,
  input  logic       target_clk,
  input  logic       target_reset,
  output logic       running,
  output logic [3:0] errors,
  output logic [3:0] error_total
);

  logic [2:0] state;
  logic       state_running;
  logic       running_level;
  logic       error_event;
  logic       error_counted;

  // state and events in the source domain
  always_ff @(posedge source_clk or posedge source_reset) begin
    if (source_reset) begin
      state         <= '0;
      state_running <= 1'b0;
      error_event   <= 1'b0;
    end else begin
      state         <= next_state;
      state_running <= (state == 3'd2) || (state == 3'd5);
      error_event   <= error;
    end
  end

  // re-register the event beside the counter
  always_ff @(posedge source_clk or posedge count_reset) begin
    if (count_reset) error_counted <= 1'b0;
    else             error_counted <= error_event;
  end

  assign running_level = DECODED_LEVEL ? (state == 3'd2) || (state == 3'd5) : state_running;

  sync_bit sync_running (
    .clk   (target_clk),
    .reset (target_reset),
    .in    (running_level),
    .out   (running)
  );

  gray_count_sync #(.WIDTH(4)) error_count (
    .source_clk       (source_clk),
    .source_reset     (count_reset),
    .source_increment (EVENT_ON_OTHER_RESET ? error_event : error_counted),
    .source_count     (),
    .target_clk       (target_clk),
    .target_reset     (target_reset),
    .target_count     (errors)
  );

  event_count_sync #(.WIDTH(4), .EVENTS(1)) error_total_count (
    .source_clk    (source_clk),
    .source_reset  (count_reset),
    .source_events (error_counted),
    .source_bulk   (5'd0),
    .target_clk    (target_clk),
    .target_reset  (target_reset),
    .target_count  (error_total)
  );

endmodule
