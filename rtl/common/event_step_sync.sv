// Event count crossing by steps
module event_step_sync #(
  parameter int WIDTH = 4
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             source_event,
  input  logic             target_clk,
  input  logic             target_reset,
  output logic [WIDTH-1:0] target_steps
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_seen;

  // The source counts its events in Gray code, so events closer together
  // than a target period add up instead of cancelling. The width must hold
  // every event of one target period and one more.
  gray_count_sync #(.WIDTH(WIDTH)) count_sync (
    .source_clk       (source_clk),
    .source_reset     (source_reset),
    .source_increment (source_event),
    .source_count     (),
    .target_clk       (target_clk),
    .target_reset     (target_reset),
    .target_count     (count)
  );

  // hand on the events since the last cycle
  always_ff @(posedge target_clk or posedge target_reset) begin
    if (target_reset) count_seen <= '0;
    else              count_seen <= count;
  end

  assign target_steps = count - count_seen;

endmodule
