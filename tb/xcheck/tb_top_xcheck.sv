// Four-state reset check of the top level
`timescale 1ns / 1ps
module tb_top_xcheck;

  localparam int SIGNALS = 48;
  localparam logic [31:0] IDENTIFICATION_VALUE = 32'h4C5A4F31;

  logic       osc_clk = 1'b0;
  logic       rst_n;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       rx_lane_clk = 1'b0;
  logic [9:0] rx_lane = '0;
  wire        spi_miso;
  wire        irq_n;
  wire        tx_lane_clk;
  wire  [9:0] tx_lane;

  reach_lzo_top dut (.*);

  // drive the board clocks
  always #20.0 osc_clk = ~osc_clk;
  always #2.0 rx_lane_clk = ~rx_lane_clk;

  string signal_name [SIGNALS];
  time   first_unknown [SIGNALS];
  bit    watching = 1'b0;
  int    passed = 0;
  int    failed = 0;

  // note the first unknown value of each signal
  task automatic watch(input int index, input string name, input logic [31:0] value);
    signal_name[index] = name;
    if (watching && first_unknown[index] == 0 && $isunknown(value)) begin
      first_unknown[index] = $time;
      $display("t=%0.3f us FAIL: %s is unknown (%b)", $realtime / 1000.0, name, value);
    end
  endtask

  // check every watched signal
  task automatic sample();
    // pins
    watch(0, "irq_n", irq_n);
    watch(1, "tx_lane", tx_lane);
    watch(2, "tx_lane_clk", tx_lane_clk);
    watch(3, "spi_miso_enable", dut.spi_miso_enable);
    watch(4, "spi_miso while driven", dut.spi_miso_enable === 1'b0 ? 1'b0 : spi_miso);
    watch(5, "osc_reset_local", dut.osc_reset_local);

    // clocks and domain resets
    watch(6, "core_pll_lock", dut.core_pll_lock);
    watch(7, "tx_pll_lock", dut.tx_pll_lock);
    watch(8, "osc_reset", dut.osc_reset);
    watch(9, "core_reset", dut.core_reset);
    watch(10, "core_crossing_reset", dut.core_crossing_reset);
    watch(11, "tx_reset", dut.tx_reset);
    watch(12, "tx_core_reset", dut.tx_core_reset);
    watch(13, "rx_reset", dut.rx_reset);
    watch(14, "tx_eclk_stop", dut.tx_eclk_stop);
    watch(15, "tx_divider_reset", dut.tx_divider_reset);
    watch(16, "rx_eclk_stop", dut.rx_eclk_stop);
    watch(17, "rx_divider_reset", dut.rx_divider_reset);
    watch(18, "link_enable", dut.link_enable);
    watch(19, "soft_rx_reset", dut.soft_rx_reset);
    watch(20, "core_clk", dut.core_clk);
    watch(21, "tx_clk", dut.tx_clk);
    watch(22, "rx_clk", dut.rx_clk);

    // table clear and link state
    watch(23, "clear_done", dut.clear_done);
    watch(24, "table_ready", dut.table_ready);
    watch(25, "receive_down", dut.receive_down);
    watch(26, "rx_clock_present", dut.rx_clock_present);
    watch(27, "rx_trained", dut.rx_trained);
    watch(28, "host_trained", dut.host_trained);
    watch(29, "host_xon", dut.host_xon);
    watch(30, "rx_framing_loss", dut.rx_framing_loss);
    watch(31, "tx_link_up", dut.tx_link_up);
    watch(32, "clock_loss_event", dut.clock_loss_event);

    // slot, engine and table handshakes
    watch(33, "claim", dut.claim);
    watch(34, "complete", dut.complete);
    watch(35, "page_write_enable", dut.page_write_enable);
    watch(36, "claim_pulse", dut.claim_pulse);
    watch(37, "release_pulse", dut.release_pulse);
    watch(38, "request_valid", dut.request_valid);
    watch(39, "insert_keep", dut.insert_keep);
    watch(40, "result_valid", dut.result_valid);
    watch(41, "engine_command_valid", dut.engine_command_valid);
    watch(42, "engine_page_start", dut.engine_page_start);

    // completions and transmit
    watch(43, "completion_post", dut.completion_post);
    watch(44, "queue_valid", dut.queue_valid);
    watch(45, "output_read_enable", dut.output_read_enable);
    watch(46, "snapshot_request", dut.snapshot_request);
    watch(47, "frame_sent", dut.frame_sent);
  endtask

  // sample each nanosecond
  always #1.0 sample();

  // run one mode 0 register transfer, MOSI set on the falling edge
  task automatic spi_transfer(input bit write, input logic [6:0] address, input logic [31:0] data,
                              output logic [31:0] result);
    logic [39:0] frame;
    frame = {write, address, data};
    result = '0;
    spi_cs_n = 1'b0;
    spi_mosi = frame[39];
    for (int bit_index = 39; bit_index >= 0; bit_index--) begin
      #100;
      spi_sck = 1'b1;
      if (bit_index < 32) result = {result[30:0], spi_miso};
      #100;
      spi_sck = 1'b0;
      if (bit_index > 0) spi_mosi = frame[bit_index - 1];
    end
    #100;
    spi_mosi = 1'b0;
    spi_cs_n = 1'b1;
    #200;
  endtask

  // count one check
  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("t=%0.3f us PASS: %s", $realtime / 1000.0, what);
    end else begin
      failed++;
      $display("t=%0.3f us FAIL: %s", $realtime / 1000.0, what);
    end
  endtask

  // report the resets and the table clear
  task automatic progress();
    $display("t=%0.3f us resets osc %b core %b tx %b rx %b, locks %b%b, clear_done %b, link up %b",
             $realtime / 1000.0, dut.osc_reset, dut.core_reset, dut.tx_reset, dut.rx_reset,
             dut.core_pll_lock, dut.tx_pll_lock, dut.clear_done, dut.tx_link_up);
  endtask

  int          known = 0;
  logic [31:0] identification;

  initial begin
    for (int index = 0; index < SIGNALS; index++) first_unknown[index] = 0;
    $display("four-state check: board reset, idle SPI, idle receive lanes");

    // Drive rst_n low after time 0, so that every asynchronous reset sees
    // an edge out of the unknown power-up value.
    #1;
    rst_n = 1'b0;
    #999;
    rst_n = 1'b1;
    watching = 1'b1;
    $display("t=%0.3f us rst_n released, watching %0d signals", $realtime / 1000.0, SIGNALS);

    // wait while the clocks start and the table clears
    repeat (4) begin
      #5000;
      progress();
    end
    check(dut.core_reset === 1'b0 && dut.tx_reset === 1'b0 && dut.core_crossing_reset === 1'b0,
          "core and transmit resets released");
    check(dut.rx_reset === 1'b0, "receive reset released");
    check(dut.clear_done === 1'b1, "hash table clear finished");

    // read the identification register to drive spi_miso
    spi_transfer(1'b0, 7'h00, 32'h0, identification);
    check(identification === IDENTIFICATION_VALUE,
          $sformatf("identification register reads 0x%08x", identification));

    // wait again while the receiver trains
    repeat (3) begin
      #5000;
      progress();
    end

    // count one result per watched signal
    watching = 1'b0;
    for (int index = 0; index < SIGNALS; index++)
      if (first_unknown[index] == 0) begin
        passed++;
        known++;
      end else begin
        failed++;
        $display("FAIL: %s unknown from t=%0.3f us", signal_name[index], first_unknown[index] / 1000.0);
      end
    $display("%0d of %0d signals never unknown from rst_n release to t=%0.3f us", known, SIGNALS,
             $realtime / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "four-state check failed");
    $finish;
  end

endmodule
