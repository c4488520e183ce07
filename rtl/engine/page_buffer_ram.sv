// Page buffer block
module page_buffer_ram #(
  parameter int ROW_BITS = 9
) (
  input  logic                write_clk,
  input  logic                write_enable,
  input  logic [ROW_BITS-1:0] write_address,
  input  logic [35:0]         write_data,
  input  logic                read_clk,
  input  logic                read_enable,
  input  logic [ROW_BITS-1:0] read_address,
  output logic [35:0]         read_data
);

  logic [35:0] memory [0:(1 << ROW_BITS) - 1];

  always_ff @(posedge write_clk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_enable) read_data <= memory[read_address];
  end

endmodule
