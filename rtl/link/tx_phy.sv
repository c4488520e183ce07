// Transmit I/O cells and clocks
module tx_phy (
  input  logic                               tx_pll_clk,
  input  logic                               eclk_stop,
  input  logic                               divider_reset,
  output logic                               tx_clk,
  input  logic [lzo_pkg::LINK_WORD_BITS-1:0] tx_word,
  output logic [lzo_pkg::LANES-1:0]          tx_lane,
  output logic                               tx_lane_clk
);

  logic tx_eclk;

  // Edge clock and word clock
  ECLKSYNCB edge_sync (
    .ECLKI (tx_pll_clk),
    .STOP  (eclk_stop),
    .ECLKO (tx_eclk)
  );

  CLKDIVF #(.DIV("2.0")) word_divider (
    .CLKI    (tx_eclk),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (tx_clk)
  );

  // One DDR cell per lane, bit 4i first
  for (genvar lane = 0; lane < lzo_pkg::LANES; lane++) begin : g_lane
    ODDRX2F lane_cell (
      .SCLK (tx_clk),
      .ECLK (tx_eclk),
      .RST  (divider_reset),
      .D0   (tx_word[4*lane]),
      .D1   (tx_word[4*lane + 1]),
      .D2   (tx_word[4*lane + 2]),
      .D3   (tx_word[4*lane + 3]),
      .Q    (tx_lane[lane])
    );
  end

  // Forwarded clock as the pattern 1010
  ODDRX2F clock_cell (
    .SCLK (tx_clk),
    .ECLK (tx_eclk),
    .RST  (divider_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (tx_lane_clk)
  );

endmodule
