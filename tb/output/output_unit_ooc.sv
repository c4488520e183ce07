// Output unit with transmit-side flops
module output_unit_ooc (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        tx_clk,
  input  logic        tx_reset,

  input  logic        page_start,
  input  logic        page_start_slot,
  input  logic [31:0] page_start_id,
  input  logic [31:0] page_start_crc,
  input  logic [12:0] page_start_threshold,
  input  logic [7:0]  page_start_status,
  input  logic        page_error,
  output logic        engine_abort,
  output logic        abort_slot,

  input  logic        command_valid,
  output logic        command_taken,
  input  logic        command_last,
  input  logic [12:0] command_literal_start,
  input  logic [12:0] command_literal_length,
  input  logic [12:0] command_match_length,
  input  logic [11:0] command_match_distance,

  output logic        literal_read_request,
  output logic        literal_read_slot,
  output logic [9:0]  literal_read_address,
  input  logic [1:0]  literal_read_ready,
  input  logic [63:0] literal_read_data,
  input  logic        literal_read_parity_error,

  output logic [1:0]  slot_release,

  output logic        completion_post,
  input  logic        completion_taken,
  output logic [31:0] completion_page_id,
  output logic [7:0]  completion_status,
  output logic [12:0] completion_length,
  output logic [31:0] completion_crc,
  output logic        completion_slot,
  input  logic [1:0]  output_slot_free,
  input  logic        completion_repost,

  input  logic        read_enable,
  input  logic        read_slot,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data,
  output logic        read_parity_error,

  output logic [1:0]       output_slot_occupied,
  output logic [1:0][31:0] output_slot_page_id,

  output logic        count_page_out,
  output logic        count_raw_fallback,
  output logic        count_parity_error,
  output logic [12:0] count_bytes_out
);

  // The transmitter drives the read port from flops and captures its
  // answer in flops, so the read side is timed the same way here.
  logic        output_read_enable;
  logic        output_read_slot;
  logic [8:0]  output_read_address;
  logic [63:0] output_read_data;
  logic        output_read_parity_error;

  always_ff @(posedge tx_clk) begin
    output_read_enable  <= read_enable;
    output_read_slot    <= read_slot;
    output_read_address <= read_address;
    read_data           <= output_read_data;
    read_parity_error   <= output_read_parity_error;
  end

  output_unit unit (
    .abort (engine_abort),
    .*
  );

endmodule
