// Resync snapshot
module resync_snapshot (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic [15:0]      input_occupied,
  input  logic [15:0]      output_occupied,
  input  logic [11:0]      header_count,
  input  logic [7:0]       events_busy,
  output logic             capture_early,
  output logic             capture,

  input  logic             tx_clk,
  input  logic             tx_reset,
  input  logic             tx_request,
  output logic             tx_acknowledge,
  output logic [31:0]      tx_occupied,
  output logic [11:0]      tx_header_count,
  input  logic [4:0]       tx_index,
  output logic [1:0]       tx_slot_select,
  output logic [7:0]       tx_engine_select,
  input  logic [7:0][31:0] tx_slice_page_id,
  output logic [31:0]      tx_page_id
);

  logic        request_synced;
  logic        taken;
  logic        acknowledge;
  logic [31:0] occupied;
  logic [11:0] header_count_held;

  sync_bit sync_request (
    .clk   (core_clk),
    .reset (core_reset),
    .in    (tx_request),
    .out   (request_synced)
  );

  // Capture the slices, the slots and the header count in one cycle, the one
  // that raises the acknowledge, so that LINKUP and the resync frame describe
  // the same moment. The slices register the strobe as this module does.
  // Wait until no engine has a claim or complete event crossing or owed, or
  // a claim that lands after the snapshot adds a page that is not listed.
  assign capture_early = request_synced && !taken && events_busy == '0;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      taken             <= 1'b0;
      capture           <= 1'b0;
      acknowledge       <= 1'b0;
      occupied          <= '0;
      header_count_held <= '0;
    end else begin
      taken        <= request_synced && (taken || capture_early);
      capture      <= capture_early;
      acknowledge  <= request_synced && (acknowledge || capture);
      if (capture) begin
        occupied          <= {output_occupied, input_occupied};
        header_count_held <= header_count;
      end
    end
  end

  sync_bit sync_acknowledge (
    .clk   (tx_clk),
    .reset (tx_reset),
    .in    (acknowledge),
    .out   (tx_acknowledge)
  );

  // The held entries cross to tx_clk without synchronizers. They last change
  // in the cycle that raises the acknowledge, the transmitter reads them only
  // after the synchronized acknowledge, and they hold until the request drops.
  assign tx_occupied     = occupied;
  assign tx_header_count = header_count_held;

  // Decode the slot and engine selects
  assign tx_slot_select = {tx_index[4], tx_index[0]};

  always_comb begin
    for (int engine = 0; engine < 8; engine++)
      tx_engine_select[engine] = tx_index[3:1] == 3'(engine);
  end

  // Merge the slice words
  always_comb begin
    tx_page_id = '0;
    for (int engine = 0; engine < 8; engine++)
      tx_page_id = tx_page_id | tx_slice_page_id[engine];
  end

endmodule
