// Resync snapshot
module resync_snapshot (
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic [15:0]       input_occupied,
  input  logic [15:0][31:0] input_page_id,
  input  logic [15:0]       output_occupied,
  input  logic [15:0][31:0] output_page_id,
  input  logic [11:0]       header_count,

  input  logic              tx_clk,
  input  logic              tx_reset,
  input  logic              tx_request,
  output logic              tx_acknowledge,
  output logic [31:0]       tx_occupied,
  output logic [11:0]       tx_header_count,
  input  logic [4:0]        tx_index,
  output logic [31:0]       tx_page_id
);

  logic              request_synced;
  logic              acknowledge;
  logic [31:0]       occupied;
  logic [31:0][31:0] page_id;
  logic [11:0]       header_count_held;

  sync_bit sync_request (
    .clk   (core_clk),
    .reset (core_reset),
    .in    (tx_request),
    .out   (request_synced)
  );

  // Capture the header count with the slots, so that LINKUP and the resync
  // frame describe the same moment. Hold both until the request drops.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      acknowledge       <= 1'b0;
      occupied          <= '0;
      page_id           <= '0;
      header_count_held <= '0;
    end else begin
      acknowledge <= request_synced;
      if (request_synced && !acknowledge) begin
        occupied          <= {output_occupied, input_occupied};
        page_id           <= {output_page_id, input_page_id};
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

  // Read the held entries from tx_clk. The index is decoded to one-hot in a
  // module of its own, so that the hierarchical synthesis of the design maps
  // the read to an AND-OR of one-hot selects instead of a 32:1 multiplexer
  // tree, which takes about a fifth more LUTs.
  logic [31:0] entry_select;

  assign tx_occupied     = occupied;
  assign tx_header_count = header_count_held;

  snapshot_index_decode index_decode (
    .index  (tx_index),
    .select (entry_select)
  );

  always_comb begin
    tx_page_id = '0;
    for (int entry = 0; entry < 32; entry++)
      tx_page_id = tx_page_id | ({32{entry_select[entry]}} & page_id[entry]);
  end

endmodule

// Snapshot index decode
module snapshot_index_decode (
  input  logic [4:0]  index,
  output logic [31:0] select
);

  always_comb begin
    for (int entry = 0; entry < 32; entry++)
      select[entry] = index == 5'(entry);
  end

endmodule
