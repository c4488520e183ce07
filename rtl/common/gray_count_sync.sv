// Counter crossing in Gray code
module gray_count_sync #(
  parameter int WIDTH = 12
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             source_increment,
  output logic [WIDTH-1:0] source_count,
  input  logic             target_clk,
  input  logic             target_reset,
  output logic [WIDTH-1:0] target_count
);

  // Start at the reset value in the cycle simulator, as the device's global
  // reset does, because another domain samples this flop before its own
  // clock first runs.
`ifdef VERILATOR
  // verilator lint_off PROCASSINIT
  logic [WIDTH-1:0] gray = '0;
  // verilator lint_on PROCASSINIT
`else
  logic [WIDTH-1:0] gray;
`endif
  logic [WIDTH-1:0] gray_synced;

  // count in binary, register the Gray copy
  always_ff @(posedge source_clk or posedge source_reset) begin
    if (source_reset) begin
      source_count <= '0;
      gray         <= '0;
    end else if (source_increment) begin
      source_count <= source_count + 1'b1;
      gray         <= (source_count + 1'b1) ^ ((source_count + 1'b1) >> 1);
    end
  end

  sync_bit #(.WIDTH(WIDTH)) sync_gray (
    .clk   (target_clk),
    .reset (target_reset),
    .in    (gray),
    .out   (gray_synced)
  );

  // convert back to binary
  always_comb begin
    target_count[WIDTH-1] = gray_synced[WIDTH-1];
    for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--)
      target_count[bit_index] = target_count[bit_index + 1] ^ gray_synced[bit_index];
  end

endmodule
