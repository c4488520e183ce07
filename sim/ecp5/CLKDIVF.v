// ECP5 edge clock divider model
module CLKDIVF (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);
  parameter GSR = "DISABLED";
  parameter DIV = "2.0";

  reg out;
  reg align_last;

  // configuration state
  initial begin
    out = 1'b0;
    align_last = 1'b0;
  end

  // Only DIV "2.0" is modelled. An ALIGNWD rising edge holds the output for
  // one extra input cycle, which slips the divided clock by one ECLK period.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      out <= 1'b0;
      align_last <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (!(ALIGNWD && !align_last)) out <= ~out;
    end
  end

  assign CDIVX = out;
endmodule
