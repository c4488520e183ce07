// Two-slot output buffer
module output_buffer (
  input  logic             core_clk,
  input  logic [1:0]       write_enable,
  input  logic [1:0][8:0]  write_address,
  input  logic [1:0][63:0] write_data,

  input  logic             tx_clk,
  input  logic             tx_reset,
  input  logic             read_enable,
  input  logic             read_slot,
  input  logic [8:0]       read_address,
  output logic [63:0]      read_data,
  output logic             read_parity_error
);

  // Each 36-bit entry holds four bytes, each followed by its parity bit.
  function automatic logic [35:0] protect(input logic [31:0] word);
    for (int byte_index = 0; byte_index < 4; byte_index++)
      protect[9*byte_index +: 9] = {^word[8*byte_index +: 8], word[8*byte_index +: 8]};
  endfunction

  function automatic logic [31:0] strip(input logic [35:0] entry);
    for (int byte_index = 0; byte_index < 4; byte_index++)
      strip[8*byte_index +: 8] = entry[9*byte_index +: 8];
  endfunction

  function automatic logic [3:0] check(input logic [35:0] entry);
    for (int byte_index = 0; byte_index < 4; byte_index++)
      check[byte_index] = ^entry[9*byte_index +: 9];
  endfunction

  logic [1:0][35:0] even_entry;
  logic [1:0][35:0] odd_entry;
  logic             read_taken;

  // no read is taken while the transmit side is in reset
  assign read_taken = read_enable && !tx_reset;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    logic [35:0] even_memory [0:511];
    logic [35:0] odd_memory  [0:511];

    // write even and odd words with parity
    always_ff @(posedge core_clk) begin
      if (write_enable[slot]) begin
        even_memory[write_address[slot]] <= protect(write_data[slot][31:0]);
        odd_memory[write_address[slot]]  <= protect(write_data[slot][63:32]);
      end
    end

    // read on the transmit clock
    always_ff @(posedge tx_clk) begin
      if (read_taken && read_slot == slot) begin
        even_entry[slot] <= even_memory[read_address];
        odd_entry[slot]  <= odd_memory[read_address];
      end
    end
  end

  // remember which slot answers
  logic             selected_slot;
  logic             read_done;
  logic             copy_done;
  logic             copied_slot;
  logic [1:0][35:0] copied_even;
  logic [1:0][35:0] copied_odd;
  logic [35:0]      chosen_even;
  logic [35:0]      chosen_odd;

  // The read data comes from the copy flops, two cycles after the enable, so
  // the block RAM's clock-to-output and the slot select fall in separate
  // cycles. Yosys maps no output register into the DP16KD, so the copy sits
  // in fabric flops. Each byte is checked after the slot select, and the
  // parity flag follows its data by a cycle. The flag leaves from a flop,
  // because the transmitter gathers the flags of all engines across the
  // device into one enable.
  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      selected_slot     <= 1'b0;
      read_done         <= 1'b0;
      copy_done         <= 1'b0;
      copied_slot       <= 1'b0;
      read_parity_error <= 1'b0;
    end else begin
      read_done         <= read_taken;
      copy_done         <= read_done;
      copied_slot       <= selected_slot;
      read_parity_error <= copy_done && |{check(chosen_odd), check(chosen_even)};
      if (read_taken) selected_slot <= read_slot;
    end
  end

  // select the slot from the copy
  assign chosen_even = copied_even[copied_slot];
  assign chosen_odd  = copied_odd[copied_slot];
  assign read_data   = {strip(chosen_odd), strip(chosen_even)};

  // copy both slots, so no select sits between the block RAM and the flops
  always_ff @(posedge tx_clk) begin
    copied_even <= even_entry;
    copied_odd  <= odd_entry;
  end

endmodule
