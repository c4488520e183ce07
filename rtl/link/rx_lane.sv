// Receive lane alignment
module rx_lane (
  input  logic       rx_clk,
  input  logic       rx_reset,
  input  logic [3:0] raw_nibble,
  input  logic [1:0] bit_offset,
  input  logic [2:0] word_delay,
  input  logic       check_clear,
  output logic [3:0] check_stable,
  output logic [3:0] aligned_nibble,
  output logic [3:0] delayed_nibble
);

  logic [3:0]      raw_current;
  logic [3:0]      raw_previous;
  logic [7:0]      history;
  logic [3:0][3:0] candidate;
  logic [3:0][2:0] candidate_sequence;
  logic [3:0][2:0] sequence_previous;
  logic [6:0][3:0] delay_line;
  logic [7:0][3:0] delay_taps;

  // step a training sequence
  // The locked bit of a nibble may change at any word, so only the sequence
  // bits are compared.
  function automatic logic [2:0] advance(input logic [2:0] sequence_bits);
    advance = sequence_bits + 3'd1;
  endfunction

  // register two cell nibbles
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      raw_current  <= '0;
      raw_previous <= '0;
    end else begin
      raw_current  <= raw_nibble;
      raw_previous <= raw_current;
    end
  end

  // form the slipped nibbles
  assign history = {raw_current, raw_previous};

  always_comb begin
    for (int offset = 0; offset < 4; offset++) begin
      candidate[offset]          = history[offset +: 4];
      candidate_sequence[offset] = history[offset +: 3];
    end
  end

  // test each slip
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      sequence_previous <= '0;
      check_stable      <= '0;
    end else begin
      sequence_previous <= candidate_sequence;
      for (int offset = 0; offset < 4; offset++) begin
        if (check_clear)
          check_stable[offset] <= 1'b1;
        else if (candidate_sequence[offset] != advance(sequence_previous[offset]))
          check_stable[offset] <= 1'b0;
      end
    end
  end

  // apply the chosen slip
  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) aligned_nibble <= '0;
    else          aligned_nibble <= candidate[bit_offset];
  end

  // delay by whole words
  assign delay_taps = {delay_line, aligned_nibble};

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      delay_line     <= '0;
      delayed_nibble <= '0;
    end else begin
      delay_line     <= {delay_line[5:0], aligned_nibble};
      delayed_nibble <= delay_taps[word_delay];
    end
  end

endmodule
