// Entry done port rules
module entry_done_check #(
  // A completion frame is at least its START word, four words of its 16-byte
  // header and its end word, so no frame ends before its sixth cycle.
  parameter int FRAME_WORDS = 6
) (
  input  logic tx_clk,
  input  logic tx_crossing_reset,
  input  logic tx_entry_valid,
  input  logic tx_entry_done,
  output int   violations
);

  logic done_before = 1'b0;
  int   head_cycles = 0;

  initial violations = 0;

  task automatic flag(input string rule);
    violations++;
    if (violations <= 10)
      $display("t=%0t FAIL: completion port rule: tx_entry_done %0s", $time, rule);
  endtask

  // Check the pulse at every tx_clk edge. A transmit reset also resets the
  // transmitter, which then ends no frame.
  always @(posedge tx_clk) begin
    if (tx_crossing_reset) begin
      if (tx_entry_done) flag("pulses during a transmit reset");
      done_before = 1'b0;
      head_cycles = 0;
    end else begin
      if (tx_entry_done && !tx_entry_valid)
        flag("pulses while tx_entry_valid is low");
      if (tx_entry_done && done_before)
        flag("is held for more than one cycle");

      // count the head entry's cycles, from the rise of the valid flag or
      // the cycle after the last pulse
      head_cycles = tx_entry_valid ? head_cycles + 1 : 0;
      if (tx_entry_done && tx_entry_valid && head_cycles < FRAME_WORDS)
        flag($sformatf("pulses in cycle %0d of its head entry, before a frame's %0d words",
                       head_cycles, FRAME_WORDS));
      if (tx_entry_done) head_cycles = 0;
      done_before = tx_entry_done;
    end
  end

endmodule
