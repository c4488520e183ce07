// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  // The device's global reset starts each flop at its reset value, but the
  // cycle simulator starts flops at random values. Start the chain asserted
  // there, so the first edge of a clock that starts late cannot release its
  // domain.
`ifdef VERILATOR
  // verilator lint_off PROCASSINIT
  (* async_reg = "true" *) logic [1:0] chain = 2'b11;
  // verilator lint_on PROCASSINIT
`else
  (* async_reg = "true" *) logic [1:0] chain;
`endif

  // assert at once, release after two clean edges
  always_ff @(posedge clk or posedge reset_in) begin
    if (reset_in) chain <= 2'b11;
    else          chain <= {chain[0], 1'b0};
  end

  assign reset_out = chain[1];

endmodule
