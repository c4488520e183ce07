// Register left out of its reset branch
module reset_as_enable (
  input  logic       clk,
  input  logic       core_reset,
  input  logic [3:0] data,
  output logic [3:0] held,
  output logic [3:0] cleared
);

  always_ff @(posedge clk or posedge core_reset) begin
    if (core_reset) begin
      cleared <= '0;
    end else begin
      cleared <= data;
      held    <= data;
    end
  end

endmodule
