// Transmit gearbox, 64 to 40 bits
module tx_gearbox (
  input  logic        clk,
  input  logic        reset,
  input  logic        load,
  input  logic [63:0] load_low,
  input  logic [63:0] load_high,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  input  logic        out_enable,
  output logic [39:0] out_data
);

  // The window is the current word and the next one. A word is taken each
  // time the current one is used up, and zeros are taken past the end of
  // the stream, which pads the last word of a frame.
  logic [63:0]  low;
  logic [63:0]  high;
  logic [2:0]   offset;
  logic [127:0] window;

  assign window   = {high, low};
  assign out_data = window[8*offset +: 40];
  assign in_ready = out_enable && (offset >= 3'd3);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      low    <= '0;
      high   <= '0;
      offset <= '0;
    end else if (load) begin
      low    <= load_low;
      high   <= load_high;
      offset <= '0;
    end else if (out_enable) begin
      offset <= offset + 3'd5;
      if (in_ready) begin
        low  <= high;
        high <= in_valid ? in_data : 64'd0;
      end
    end
  end

endmodule
