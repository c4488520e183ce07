// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  // assert at once, release after two clean edges
  (* async_reg = "true" *) logic [1:0] chain;

  always_ff @(posedge clk or posedge reset_in) begin
    if (reset_in) chain <= 2'b11;
    else          chain <= {chain[0], 1'b0};
  end

  assign reset_out = chain[1];

endmodule
