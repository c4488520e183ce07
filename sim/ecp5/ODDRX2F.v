// ECP5 4:1 output gearing model
module ODDRX2F (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);
  parameter GSR = "ENABLED";

  reg [3:0] hold;
  reg [2:0] shift;
  reg       out;

  // configuration state
  initial begin
    hold = 4'd0;
    shift = 3'd0;
    out = 1'b0;
  end

  // latch the fabric word
  always @(posedge SCLK or posedge RST)
    if (RST) hold <= 4'd0;
    else hold <= {D3, D2, D1, D0};

  // Serialize D0 first. The word starts on the ECLK rising edge that raises
  // SCLK, found from SCLK still being low at that edge, so SCLK must come
  // from a CLKDIVF of the same ECLK.
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      out <= 1'b0;
      shift <= 3'd0;
    end else if (ECLK && !SCLK) begin
      out <= hold[0];
      shift <= hold[3:1];
    end else begin
      out <= shift[0];
      shift <= {1'b0, shift[2:1]};
    end
  end

  assign Q = out;
endmodule
