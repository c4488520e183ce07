// Reset supervisor
module reset_supervisor (
  input  logic  osc_clk,
  input  logic  rst_n,
  input  logic  core_pll_lock,
  input  logic  tx_pll_lock,
  input  logic  soft_core_reset,
  input  logic  soft_tx_reset,

  input  logic  core_clk,
  input  logic  tx_clk,
  input  logic  rx_clk,

  output logic  osc_reset,
  output logic  core_reset,
  output logic  core_crossing_reset,
  output logic  tx_reset,
  output logic  tx_core_reset,
  output logic  core_count_reset,
  output logic  tx_count_reset,
  output logic  rx_count_reset,
  output logic  tx_eclk_stop,
  output logic  tx_divider_reset,
  output logic  core_pll_locked,
  output logic  tx_pll_locked
);

  reset_sync osc_sync (
    .clk       (osc_clk),
    .reset_in  (!rst_n),
    .reset_out (osc_reset)
  );

  sync_bit #(.WIDTH(2)) sync_locks (
    .clk   (osc_clk),
    .reset (osc_reset),
    .in    ({core_pll_lock, tx_pll_lock}),
    .out   ({core_pll_locked, tx_pll_locked})
  );

  // Hold the divider in reset until the PLL locks, then stop the edge clock
  // while the divider is released, so that the divider and every ODDRX2F
  // start on the same edge.
  typedef enum logic [2:0] {PHY_HOLD, PHY_SETTLE, PHY_STOP, PHY_RELEASE, PHY_RUN, PHY_READY} phy_step_t;
  phy_step_t  phy_step;
  logic [3:0] phy_wait;
  logic       tx_phy_ready;

  always_ff @(posedge osc_clk or posedge osc_reset) begin
    if (osc_reset) begin
      phy_step         <= PHY_HOLD;
      phy_wait         <= '0;
      tx_eclk_stop     <= 1'b0;
      tx_divider_reset <= 1'b1;
      tx_phy_ready     <= 1'b0;
    end else if (!tx_pll_locked) begin
      phy_step         <= PHY_HOLD;
      phy_wait         <= '0;
      tx_eclk_stop     <= 1'b0;
      tx_divider_reset <= 1'b1;
      tx_phy_ready     <= 1'b0;
    end else begin
      phy_wait <= phy_wait + 4'd1;
      if (phy_wait == 4'd15) begin
        case (phy_step)
          PHY_HOLD:    phy_step <= PHY_SETTLE;
          PHY_SETTLE: begin
            phy_step     <= PHY_STOP;
            tx_eclk_stop <= 1'b1;
          end
          PHY_STOP: begin
            phy_step         <= PHY_RELEASE;
            tx_divider_reset <= 1'b0;
          end
          PHY_RELEASE: begin
            phy_step     <= PHY_RUN;
            tx_eclk_stop <= 1'b0;
          end
          PHY_RUN: begin
            phy_step     <= PHY_READY;
            tx_phy_ready <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  // Register each request so that no combinational glitch reaches a
  // reset synchronizer.
  logic core_request;
  logic crossing_request;

  always_ff @(posedge osc_clk or posedge osc_reset) begin
    if (osc_reset) begin
      core_request     <= 1'b1;
      crossing_request <= 1'b1;
    end else begin
      core_request     <= !core_pll_locked || soft_core_reset;
      crossing_request <= !core_pll_locked || soft_core_reset || !tx_phy_ready || soft_tx_reset;
    end
  end

  // Release each domain on its own clock
  reset_sync core_sync (
    .clk       (core_clk),
    .reset_in  (core_request),
    .reset_out (core_reset)
  );

  reset_sync core_crossing_sync (
    .clk       (core_clk),
    .reset_in  (crossing_request),
    .reset_out (core_crossing_reset)
  );

  reset_sync tx_sync (
    .clk       (tx_clk),
    .reset_in  (crossing_request),
    .reset_out (tx_reset)
  );

  reset_sync tx_core_sync (
    .clk       (tx_clk),
    .reset_in  (core_request),
    .reset_out (tx_core_reset)
  );

  // Counter crossings follow rst_n alone
  reset_sync core_count_sync (
    .clk       (core_clk),
    .reset_in  (osc_reset),
    .reset_out (core_count_reset)
  );

  reset_sync tx_count_sync (
    .clk       (tx_clk),
    .reset_in  (osc_reset),
    .reset_out (tx_count_reset)
  );

  reset_sync rx_count_sync (
    .clk       (rx_clk),
    .reset_in  (osc_reset),
    .reset_out (rx_count_reset)
  );

endmodule
