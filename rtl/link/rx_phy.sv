// Receive link I/O cells
module rx_phy (
  input  logic                        rx_lane_clk,
  input  logic [lzo_pkg::LANES-1:0]   rx_lane,
  input  logic                        eclk_stop,
  input  logic                        divider_reset,
  input  logic [lzo_pkg::LANES-1:0]   delay_load_n,
  input  logic [lzo_pkg::LANES-1:0]   delay_move,
  input  logic [lzo_pkg::LANES-1:0]   delay_direction,
  output logic [lzo_pkg::LANES-1:0]   delay_limit,
  output logic                        rx_clk,
  output logic [4*lzo_pkg::LANES-1:0] rx_nibbles
);

  logic rx_eclk;

  // stop and divide the edge clock
  ECLKSYNCB edge_sync (
    .ECLKI (rx_lane_clk),
    .STOP  (eclk_stop),
    .ECLKO (rx_eclk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (rx_eclk),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (rx_clk)
  );

  // delay and gear each lane
  // Nibble alignment is done in the fabric, so ALIGNWD stays low. Q0 is the
  // earliest bit, which puts the first bit of each lane in nibble bit 0.
  for (genvar lane = 0; lane < lzo_pkg::LANES; lane++) begin : lanes
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A         (rx_lane[lane]),
      .LOADN     (delay_load_n[lane]),
      .MOVE      (delay_move[lane]),
      .DIRECTION (delay_direction[lane]),
      .Z         (delayed),
      .CFLAG     (delay_limit[lane])
    );

    IDDRX2F gearbox (
      .D       (delayed),
      .ECLK    (rx_eclk),
      .SCLK    (rx_clk),
      .RST     (divider_reset),
      .ALIGNWD (1'b0),
      .Q0      (rx_nibbles[4*lane]),
      .Q1      (rx_nibbles[4*lane+1]),
      .Q2      (rx_nibbles[4*lane+2]),
      .Q3      (rx_nibbles[4*lane+3])
    );
  end

endmodule
