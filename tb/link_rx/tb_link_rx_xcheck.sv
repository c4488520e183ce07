// Four-state reset check of the receive link
`timescale 1ns / 1ps
module tb_link_rx_xcheck;

  logic          osc_clk = 1'b0;
  logic          core_clk = 1'b0;
  logic          rx_clk = 1'b0;
  logic          tx_clk = 1'b0;
  logic          snapshot_request = 1'b0;
  logic          osc_reset = 1'b0;
  logic          core_reset = 1'b0;
  logic          soft_receive_reset = 1'b0;
  logic [39:0]   rx_nibbles = '0;
  logic [12:0]   threshold = 13'd3584;
  logic [15:0]   slot_start = '0;
  logic [15:0]   slot_release = '0;

  logic [9:0]    delay_load_n;
  logic [9:0]    delay_move;
  logic [9:0]    delay_direction;
  logic [69:0]   lane_tap;
  logic          rx_reset;
  logic          eclk_stop;
  logic          divider_reset;
  logic          receive_down;
  logic          rx_trained;
  logic          host_trained;
  logic          link_up;
  logic          host_xon;
  logic          receive_trained;
  logic          clock_present;
  logic [15:0]   clock_losses;
  logic [15:0]   framing_losses;
  logic [15:0]   control_crc_errors;
  logic [15:0]   dispatch_errors;
  logic [7:0]    page_write_enable;
  logic          page_write_slot;
  logic [8:0]    page_write_address;
  logic [63:0]   page_write_data;
  logic [15:0]   slot_complete;
  logic [511:0]  slot_page_id;
  logic [511:0]  slot_crc;
  logic [207:0]  slot_threshold;
  logic [127:0]  slot_status;
  logic [15:0]   slot_occupied;
  logic [7:0]    claim_pulse;
  logic [15:0]   release_pulse;
  logic [7:0]    claim_strobe;
  logic [11:0]   header_count;
  logic          snapshot_capture;
  logic          snapshot_acknowledge;
  logic [31:0]   snapshot_occupied;
  logic [11:0]   snapshot_header_count;

  int            failures = 0;
  int            checks = 0;

  tb_link_rx bench (.*);

  // free-running clocks, rx_clk gated by the start-up sequence as the cells do
  always #20.0 osc_clk = ~osc_clk;
  always #6.667 core_clk = ~core_clk;
  always #4.0 tx_clk = ~tx_clk;
  always #4.0 rx_clk = (eclk_stop === 1'b0 && divider_reset === 1'b0) ? ~rx_clk : 1'b0;

  // report any unknown control output
  task automatic check_known(input string when);
    logic [255:0] controls;
    controls = {delay_load_n, delay_move, delay_direction, rx_reset, eclk_stop, divider_reset,
                receive_down, rx_trained, host_trained, link_up, host_xon, receive_trained,
                clock_present, page_write_enable, slot_complete, slot_occupied, claim_pulse,
                release_pulse, clock_losses, framing_losses, control_crc_errors, dispatch_errors,
                claim_strobe, snapshot_capture, snapshot_acknowledge};
    checks++;
    if ($isunknown(controls)) begin
      failures++;
      $display("FAIL: unknown control output %s: %b", when, controls);
    end else begin
      $display("PASS: control outputs known %s", when);
    end
  endtask

  initial begin
    $display("link_rx four-state check: reset, then idle lanes");
    // raise the resets after time 0 so that the asynchronous resets see an edge
    #1;
    osc_reset = 1'b1;
    core_reset = 1'b1;
    #200;
    check_known("during reset");
    osc_reset = 1'b0;
    core_reset = 1'b0;
    #2000;
    check_known("2 us after reset");
    #10000;
    check_known("12 us after reset");
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "unknown control outputs after reset");
    $finish;
  end

endmodule
