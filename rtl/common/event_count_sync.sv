// Event count crossing
module event_count_sync #(
  parameter int WIDTH  = 12,
  parameter int EVENTS = 16
) (
  input  logic              source_clk,
  input  logic              source_reset,
  input  logic [EVENTS-1:0] source_events,
  input  logic [4:0]        source_bulk,
  input  logic              target_clk,
  input  logic              target_reset,
  output logic [WIDTH-1:0]  target_count
);

  // Events are queued and fed to the Gray counter one a cycle, because a
  // Gray count that steps by more than one can be sampled torn.
  logic [7:0] pending;
  logic [7:0] arriving;
  logic       step;

  always_comb begin
    arriving = 8'(source_bulk);
    for (int index = 0; index < EVENTS; index++)
      arriving = arriving + 8'(source_events[index]);
  end

  assign step = pending != 0;

  always_ff @(posedge source_clk or posedge source_reset) begin
    if (source_reset) pending <= '0;
    else              pending <= pending + arriving - 8'(step);
  end

  gray_count_sync #(.WIDTH(WIDTH)) count_sync (
    .source_clk       (source_clk),
    .source_reset     (source_reset),
    .source_increment (step),
    .source_count     (),
    .target_clk       (target_clk),
    .target_reset     (target_reset),
    .target_count     (target_count)
  );

endmodule
