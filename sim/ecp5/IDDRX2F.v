// ECP5 4:1 input gearing model
module IDDRX2F (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);
  parameter GSR = "ENABLED";

  reg [6:0] history;
  reg [1:0] slip;
  reg       align_last;
  reg [3:0] word;

  // configuration state
  initial begin
    history = 7'd0;
    slip = 2'd0;
    align_last = 1'b0;
    word = 4'd0;
  end

  // capture on both edges, newest bit in bit 0
  always @(posedge ECLK or negedge ECLK)
    history <= {history[5:0], D};

  // Hand the four newest bits to SCLK, Q0 earliest in time. The word is taken
  // at the SCLK edge that follows the ECLK edge, without the gearbox latency
  // of the real cell. Each ALIGNWD pulse moves the word boundary one bit later.
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      word <= 4'd0;
      slip <= 2'd0;
      align_last <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (ALIGNWD && !align_last) slip <= slip + 2'd1;
      case (slip)
        2'd0: word <= {history[0], history[1], history[2], history[3]};
        2'd1: word <= {history[1], history[2], history[3], history[4]};
        2'd2: word <= {history[2], history[3], history[4], history[5]};
        default: word <= {history[3], history[4], history[5], history[6]};
      endcase
    end
  end

  assign Q0 = word[0];
  assign Q1 = word[1];
  assign Q2 = word[2];
  assign Q3 = word[3];
endmodule
