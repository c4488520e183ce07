// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  // Start asserted, so a clock that runs before its first reset edge sees
  // the domain in reset. The device sets the flops the same way at start-up.
  (* async_reg = "true" *) logic [1:0] chain = 2'b11;

  // assert at once, release after two clean edges

  always_ff @(posedge clk or posedge reset_in) begin
    if (reset_in) chain <= 2'b11;
    else          chain <= {chain[0], 1'b0};
  end

  assign reset_out = chain[1];

endmodule
