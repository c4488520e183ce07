// Word crossing with a four-phase handshake
module word_sync #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_word,
  input  logic             target_clk,
  input  logic             target_reset,
  output logic [WIDTH-1:0] target_word
);

  // The held word is stable from the request edge until the acknowledge
  // returns, so the target may sample it without its own synchronizer.
  // Start at the reset value in the cycle simulator, as the device's global
  // reset does, because another domain samples this flop before its own
  // clock first runs.
`ifdef VERILATOR
  // verilator lint_off PROCASSINIT
  logic [WIDTH-1:0] held = RESET_VALUE;
  logic             request = 1'b0;
  // verilator lint_on PROCASSINIT
`else
  logic [WIDTH-1:0] held;
  logic             request;
`endif
  logic             acknowledge_synced;
  logic             request_synced;
  logic             acknowledge;

  always_ff @(posedge source_clk or posedge source_reset) begin
    if (source_reset) begin
      held    <= RESET_VALUE;
      request <= 1'b0;
    end else if (!request && !acknowledge_synced) begin
      held    <= source_word;
      request <= 1'b1;
    end else if (request && acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  sync_bit sync_request (
    .clk   (target_clk),
    .reset (target_reset),
    .in    (request),
    .out   (request_synced)
  );

  always_ff @(posedge target_clk or posedge target_reset) begin
    if (target_reset) begin
      acknowledge <= 1'b0;
      target_word <= RESET_VALUE;
    end else begin
      acknowledge <= request_synced;
      if (request_synced && !acknowledge) target_word <= held;
    end
  end

  sync_bit sync_acknowledge (
    .clk   (source_clk),
    .reset (source_reset),
    .in    (acknowledge),
    .out   (acknowledge_synced)
  );

endmodule
