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
  output logic [1:0][71:0] read_a_words,
  output logic [1:0]       read_a_swap,
  input  logic             read_b_enable,
  input  logic             read_b_slot,
  input  logic [8:0]       read_b_even_row,
  input  logic [8:0]       read_b_odd_row,
  input  logic             read_b_odd_first,
  output logic [71:0]      read_b_words,
  output logic             read_b_swap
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

  logic [35:0] even_in;
  logic [35:0] odd_in;

  assign even_in = with_parity(write_data[31:0]);
  assign odd_in  = with_parity(write_data[63:32]);

  for (genvar slot = 0; slot < 2; slot++) begin : slots
    logic        write_here;
    logic [35:0] a_even;
    logic [35:0] a_odd;
    logic        a_swap;

    assign write_here = write_enable && write_slot == slot[0];

    // A pair starting on an odd word reads the even block one row further on,
    // and its halves are swapped. The reader forms both rows and does the swap.
    page_buffer_ram copy_a_even (
      .write_clk (rx_clk), .write_enable (write_here), .write_address (write_address),
      .write_data (even_in), .read_clk (core_clk), .read_enable (read_a_enable[slot]),
      .read_address (read_a_even_row[slot]), .read_data (a_even));
    page_buffer_ram copy_a_odd (
      .write_clk (rx_clk), .write_enable (write_here), .write_address (write_address),
      .write_data (odd_in), .read_clk (core_clk), .read_enable (read_a_enable[slot]),
      .read_address (read_a_odd_row[slot]), .read_data (a_odd));

    // remember the pair order of the last read
    always_ff @(posedge core_clk) begin
      if (read_a_enable[slot]) a_swap <= read_a_odd_first[slot];
    end

    // Pairs leave unswapped with their parity bits. The reader selects the
    // slot first, so one swap serves both slots.
    assign read_a_words[slot] = {a_odd, a_even};
    assign read_a_swap[slot]  = a_swap;
  end

  // Only the scanned slot reads copy B, so both slots share one block per
  // half with the slot as the top row bit, and no slot select follows.
  logic [35:0] b_even;
  logic [35:0] b_odd;
  logic        b_swap;

  page_buffer_ram #(.ROW_BITS (10)) copy_b_even (
    .write_clk (rx_clk), .write_enable (write_enable), .write_address ({write_slot, write_address}),
    .write_data (even_in), .read_clk (core_clk), .read_enable (read_b_enable),
    .read_address ({read_b_slot, read_b_even_row}), .read_data (b_even));
  page_buffer_ram #(.ROW_BITS (10)) copy_b_odd (
    .write_clk (rx_clk), .write_enable (write_enable), .write_address ({write_slot, write_address}),
    .write_data (odd_in), .read_clk (core_clk), .read_enable (read_b_enable),
    .read_address ({read_b_slot, read_b_odd_row}), .read_data (b_odd));

  always_ff @(posedge core_clk) begin
    if (read_b_enable) b_swap <= read_b_odd_first;
  end

  assign read_b_words = {b_odd, b_even};
  assign read_b_swap  = b_swap;

endmodule
