// Two-flop synchronizer
module sync_bit #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;
  (* async_reg = "true" *) logic [WIDTH-1:0] stable;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      meta   <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      meta   <= in;
      stable <= meta;
    end
  end

  assign out = stable;

endmodule
