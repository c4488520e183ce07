// ECP5 edge clock gate model
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);
  reg stopped;

  // configuration state
  initial stopped = 1'b0;

  // change the gate only while the clock is low
  always @(negedge ECLKI)
    stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;
endmodule
