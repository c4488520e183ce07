// ECP5 global buffer with clock enable
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  // The device gates the clock without glitches. The model gates it
  // directly, which is the same with CE tied high.
  assign CLKO = CLKI & CE;

endmodule
