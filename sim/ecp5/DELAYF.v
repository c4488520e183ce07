// ECP5 input delay model
module DELAYF (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);
  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  // The delay is not applied here. The testbench reads the tap and the pin
  // seen by this cell and drives the pin with the bit the sampling point
  // would capture, so no timing mode is needed in the simulator.
  reg  [6:0] tap     /*verilator public_flat_rd*/;
  wire       pin_seen /*verilator public_flat_rd*/;
  reg        at_limit;

  assign pin_seen = A;
  assign Z = A;
  assign CFLAG = at_limit;

  initial begin
    tap = DEL_VALUE;
    at_limit = 1'b0;
  end

  // step on each rising edge of MOVE, DIRECTION 0 adds delay
  always @(posedge MOVE or negedge LOADN) begin
    if (!LOADN) begin
      tap <= DEL_VALUE;
      at_limit <= 1'b0;
    end else if (!DIRECTION) begin
      if (tap == 7'd127) at_limit <= 1'b1;
      else begin
        tap <= tap + 7'd1;
        at_limit <= (tap == 7'd126);
      end
    end else begin
      if (tap == 7'd0) at_limit <= 1'b1;
      else begin
        tap <= tap - 7'd1;
        at_limit <= (tap == 7'd1);
      end
    end
  end
endmodule
