// Two-slot page buffer
module page_buffer (
  input  logic             rx_clk,
  input  logic             write_enable,
  input  logic             write_slot,
  input  logic [8:0]       write_address,
  input  logic [63:0]      write_data,

  input  logic             core_clk,
  input  logic [1:0]       read_a_enable,
  input  logic [1:0][8:0]  read_a_even_row,
  input  logic [1:0][8:0]  read_a_odd_row,
  input  logic [1:0]       read_a_odd_first,
  output logic [1:0][63:0] read_a_data,
  output logic [1:0][7:0]  read_a_parity,
  output logic [1:0][63:0] read_a_even_data,
  input  logic [1:0]       read_b_enable,
  input  logic [1:0][8:0]  read_b_even_row,
  input  logic [1:0][8:0]  read_b_odd_row,
  input  logic [1:0]       read_b_odd_first,
  output logic [1:0][63:0] read_b_data,
  output logic [1:0][7:0]  read_b_parity
);

  // add even parity per byte
  function automatic logic [35:0] with_parity(input logic [31:0] word);
    logic [35:0] stored;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      stored[9 * byte_index +: 8] = word[8 * byte_index +: 8];
      stored[9 * byte_index + 8]  = ^word[8 * byte_index +: 8];
    end
    with_parity = stored;
  endfunction

  function automatic logic [3:0] parity_of(input logic [35:0] stored);
    for (int byte_index = 0; byte_index < 4; byte_index++)
      parity_of[byte_index] = stored[9 * byte_index + 8];
  endfunction

  function automatic logic [31:0] without_parity(input logic [35:0] stored);
    logic [31:0] word;
    for (int byte_index = 0; byte_index < 4; byte_index++)
      word[8 * byte_index +: 8] = stored[9 * byte_index +: 8];
    without_parity = word;
  endfunction

  logic [35:0] even_in;
  logic [35:0] odd_in;

  assign even_in = with_parity(write_data[31:0]);
  assign odd_in  = with_parity(write_data[63:32]);

  for (genvar slot = 0; slot < 2; slot++) begin : slots
    logic        write_here;
    logic [35:0] a_even;
    logic [35:0] a_odd;
    logic [35:0] b_even;
    logic [35:0] b_odd;
    logic        a_swap;
    logic        b_swap;

    assign write_here = write_enable && write_slot == slot[0];

    // A pair starting on an odd word reads the even block one row further on
    // and swaps the halves. The reader forms both rows.
    page_buffer_ram copy_a_even (
      .write_clk (rx_clk), .write_enable (write_here), .write_address (write_address),
      .write_data (even_in), .read_clk (core_clk), .read_enable (read_a_enable[slot]),
      .read_address (read_a_even_row[slot]), .read_data (a_even));
    page_buffer_ram copy_a_odd (
      .write_clk (rx_clk), .write_enable (write_here), .write_address (write_address),
      .write_data (odd_in), .read_clk (core_clk), .read_enable (read_a_enable[slot]),
      .read_address (read_a_odd_row[slot]), .read_data (a_odd));
    page_buffer_ram copy_b_even (
      .write_clk (rx_clk), .write_enable (write_here), .write_address (write_address),
      .write_data (even_in), .read_clk (core_clk), .read_enable (read_b_enable[slot]),
      .read_address (read_b_even_row[slot]), .read_data (b_even));
    page_buffer_ram copy_b_odd (
      .write_clk (rx_clk), .write_enable (write_here), .write_address (write_address),
      .write_data (odd_in), .read_clk (core_clk), .read_enable (read_b_enable[slot]),
      .read_address (read_b_odd_row[slot]), .read_data (b_odd));

    // remember the pair order of the last read
    always_ff @(posedge core_clk) begin
      if (read_a_enable[slot]) a_swap <= read_a_odd_first[slot];
      if (read_b_enable[slot]) b_swap <= read_b_odd_first[slot];
    end

    // the same pair unswapped, for readers that only start on even words
    assign read_a_even_data[slot] = {without_parity(a_odd), without_parity(a_even)};

    assign read_a_data[slot] = a_swap ? {without_parity(a_even), without_parity(a_odd)}
                                      : {without_parity(a_odd), without_parity(a_even)};
    assign read_b_data[slot] = b_swap ? {without_parity(b_even), without_parity(b_odd)}
                                      : {without_parity(b_odd), without_parity(b_even)};
    // Parity is checked by the reader after its register, to keep the
    // block's slow output clear of the XOR tree.
    assign read_a_parity[slot] = a_swap ? {parity_of(a_even), parity_of(a_odd)}
                                        : {parity_of(a_odd), parity_of(a_even)};
    assign read_b_parity[slot] = b_swap ? {parity_of(b_even), parity_of(b_odd)}
                                        : {parity_of(b_odd), parity_of(b_even)};
  end

endmodule
