// Pulse crossing by toggle
module pulse_sync (
  input  logic source_clk,
  input  logic source_reset,
  input  logic source_pulse,
  input  logic target_clk,
  input  logic target_reset,
  output logic target_pulse
);

  // Start at the reset value in the cycle simulator, as the device's global
  // reset does, because another domain samples this flop before its own
  // clock first runs.
`ifdef VERILATOR
  // verilator lint_off PROCASSINIT
  logic toggle = 1'b0;
  // verilator lint_on PROCASSINIT
`else
  logic toggle;
`endif
  logic toggle_synced;
  logic toggle_seen;

  // turn each pulse into an edge
  always_ff @(posedge source_clk or posedge source_reset) begin
    if (source_reset)      toggle <= 1'b0;
    else if (source_pulse) toggle <= ~toggle;
  end

  sync_bit sync_toggle (
    .clk   (target_clk),
    .reset (target_reset),
    .in    (toggle),
    .out   (toggle_synced)
  );

  // turn each edge back into a pulse
  always_ff @(posedge target_clk or posedge target_reset) begin
    if (target_reset) toggle_seen <= 1'b0;
    else              toggle_seen <= toggle_synced;
  end

  assign target_pulse = toggle_synced ^ toggle_seen;

endmodule
