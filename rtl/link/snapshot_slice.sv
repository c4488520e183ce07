// Resync snapshot slice
module snapshot_slice (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             capture_early,
  input  logic [1:0][31:0] input_page_id,
  input  logic [1:0][31:0] output_page_id,

  input  logic             tx_clk,
  input  logic [1:0]       tx_slot_select,
  input  logic             tx_engine_select,
  output logic [31:0]      tx_page_id
);

  logic             capture;
  logic [3:0][31:0] page_id;

  // Capture a cycle after the strobe, as the snapshot does. The local copy
  // keeps the wide load enable inside the slice.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      capture <= 1'b0;
      page_id <= '0;
    end else begin
      capture <= capture_early;
      if (capture) page_id <= {output_page_id, input_page_id};
    end
  end

  // Register the selected word beside the engine, so that the index and the
  // word each cross the device in a tx_clk cycle of their own. A slice not
  // selected clears its word through the flops' synchronous reset. The word
  // has no reset of its own and samples the held identifiers even while they
  // change, because it is reloaded every cycle and read only after the
  // acknowledge.
  always_ff @(posedge tx_clk) begin
    if (!tx_engine_select) tx_page_id <= '0;
    else                   tx_page_id <= page_id[tx_slot_select];
  end

endmodule
