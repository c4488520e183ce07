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

  logic             read_taken;
  logic [1:0][35:0] held_even;
  logic [1:0][35:0] held_odd;

  // no read is taken while the transmit side is in reset
  assign read_taken = read_enable && !tx_reset;

  // The read data comes from the block RAM's output register, two cycles after
  // the enable, so its clock-to-output and the slot select fall in separate
  // cycles. Yosys maps no output register into the DP16KD, so the block RAMs
  // are instantiated. The register loads in every cycle and is never reset,
  // so a word stays in it until the next read of its slot.
  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
`ifdef SYNTHESIS
    logic [13:0] write_word;
    logic [13:0] read_word;
    logic        slot_read;

    // The 36-bit mode writes on port A with the byte enables on address bits
    // 3 to 0 and reads on port B, whose controls run the output register.
    // Both output enables are tied high all the same, so the register loads
    // in every cycle whichever enable the device takes for the low half.
    assign write_word = {write_address[slot], 5'b01111};
    assign read_word  = {read_address, 5'b00000};
    assign slot_read  = read_taken && read_slot == slot;

    for (genvar half = 0; half < 2; half++) begin : gen_half
      logic [35:0] write_entry;
      logic [35:0] read_entry;

      assign write_entry = protect(write_data[slot][32*half +: 32]);
      if (half == 0) begin : gen_even
        assign held_even[slot] = read_entry;
      end else begin : gen_odd
        assign held_odd[slot] = read_entry;
      end

      DP16KD #(
        .DATA_WIDTH_A        (36),
        .DATA_WIDTH_B        (36),
        .REGMODE_A           ("OUTREG"),
        .REGMODE_B           ("OUTREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .WRITEMODE_A         ("NORMAL"),
        .WRITEMODE_B         ("NORMAL"),
        .GSR                 ("AUTO")
      ) block (
        .CLKA (core_clk), .CEA (write_enable[slot]), .OCEA (1'b1), .WEA (1'b1), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .ADA13 (write_word[13]), .ADA12 (write_word[12]), .ADA11 (write_word[11]),
        .ADA10 (write_word[10]), .ADA9 (write_word[9]), .ADA8 (write_word[8]), .ADA7 (write_word[7]),
        .ADA6 (write_word[6]), .ADA5 (write_word[5]), .ADA4 (write_word[4]), .ADA3 (write_word[3]),
        .ADA2 (write_word[2]), .ADA1 (write_word[1]), .ADA0 (write_word[0]),
        .DIA17 (write_entry[17]), .DIA16 (write_entry[16]), .DIA15 (write_entry[15]),
        .DIA14 (write_entry[14]), .DIA13 (write_entry[13]), .DIA12 (write_entry[12]),
        .DIA11 (write_entry[11]), .DIA10 (write_entry[10]), .DIA9 (write_entry[9]),
        .DIA8 (write_entry[8]), .DIA7 (write_entry[7]), .DIA6 (write_entry[6]),
        .DIA5 (write_entry[5]), .DIA4 (write_entry[4]), .DIA3 (write_entry[3]),
        .DIA2 (write_entry[2]), .DIA1 (write_entry[1]), .DIA0 (write_entry[0]),
        .DIB17 (write_entry[35]), .DIB16 (write_entry[34]), .DIB15 (write_entry[33]),
        .DIB14 (write_entry[32]), .DIB13 (write_entry[31]), .DIB12 (write_entry[30]),
        .DIB11 (write_entry[29]), .DIB10 (write_entry[28]), .DIB9 (write_entry[27]),
        .DIB8 (write_entry[26]), .DIB7 (write_entry[25]), .DIB6 (write_entry[24]),
        .DIB5 (write_entry[23]), .DIB4 (write_entry[22]), .DIB3 (write_entry[21]),
        .DIB2 (write_entry[20]), .DIB1 (write_entry[19]), .DIB0 (write_entry[18]),
        .CLKB (tx_clk), .CEB (slot_read), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .ADB13 (read_word[13]), .ADB12 (read_word[12]), .ADB11 (read_word[11]),
        .ADB10 (read_word[10]), .ADB9 (read_word[9]), .ADB8 (read_word[8]), .ADB7 (read_word[7]),
        .ADB6 (read_word[6]), .ADB5 (read_word[5]), .ADB4 (read_word[4]), .ADB3 (read_word[3]),
        .ADB2 (read_word[2]), .ADB1 (read_word[1]), .ADB0 (read_word[0]),
        .DOA17 (read_entry[17]), .DOA16 (read_entry[16]), .DOA15 (read_entry[15]),
        .DOA14 (read_entry[14]), .DOA13 (read_entry[13]), .DOA12 (read_entry[12]),
        .DOA11 (read_entry[11]), .DOA10 (read_entry[10]), .DOA9 (read_entry[9]),
        .DOA8 (read_entry[8]), .DOA7 (read_entry[7]), .DOA6 (read_entry[6]),
        .DOA5 (read_entry[5]), .DOA4 (read_entry[4]), .DOA3 (read_entry[3]),
        .DOA2 (read_entry[2]), .DOA1 (read_entry[1]), .DOA0 (read_entry[0]),
        .DOB17 (read_entry[35]), .DOB16 (read_entry[34]), .DOB15 (read_entry[33]),
        .DOB14 (read_entry[32]), .DOB13 (read_entry[31]), .DOB12 (read_entry[30]),
        .DOB11 (read_entry[29]), .DOB10 (read_entry[28]), .DOB9 (read_entry[27]),
        .DOB8 (read_entry[26]), .DOB7 (read_entry[25]), .DOB6 (read_entry[24]),
        .DOB5 (read_entry[23]), .DOB4 (read_entry[22]), .DOB3 (read_entry[21]),
        .DOB2 (read_entry[20]), .DOB1 (read_entry[19]), .DOB0 (read_entry[18])
      );
    end
`else
    // Simulate the block RAMs as arrays, which the testbenches reach into.
    logic [35:0] even_memory [0:511];
    logic [35:0] odd_memory  [0:511];
    logic [35:0] even_entry;
    logic [35:0] odd_entry;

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
        even_entry <= even_memory[read_address];
        odd_entry  <= odd_memory[read_address];
      end
    end

    // model the output register
    always_ff @(posedge tx_clk) begin
      held_even[slot] <= even_entry;
      held_odd[slot]  <= odd_entry;
    end
`endif
  end

  // remember which slot answers
  logic             selected_slot;
  logic             read_done;
  logic             held_slot;
  logic [1:0]       check_slot;
  (* keep *) logic [3:0] group_error;

  // The parity flag follows its data by a cycle and leaves from a flop,
  // because the transmitter gathers the flags of all engines across the
  // device into one enable. Each slot's bytes are checked straight from its
  // block RAM and masked by a flop that marks the answering slot, so no slot
  // select sits in the check.
  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      selected_slot     <= 1'b0;
      read_done         <= 1'b0;
      held_slot       <= 1'b0;
      check_slot        <= 2'b00;
      read_parity_error <= 1'b0;
    end else begin
      read_done         <= read_taken;
      held_slot       <= selected_slot;
      check_slot        <= {read_done && selected_slot, read_done && !selected_slot};
      read_parity_error <= |group_error;
      if (read_taken) selected_slot <= read_slot;
    end
  end

  // Check each byte of both slots in four LUT levels: two 4-bit parities, the
  // byte's error masked by its slot, and two levels of OR. The levels are held
  // with keep attributes, because ABC otherwise maps the check six levels deep.
  for (genvar slot = 0; slot < 2; slot++) begin : gen_check
    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : gen_byte
      logic [8:0]            entry_byte;
      (* keep *) logic       low_parity;
      (* keep *) logic       high_parity;
      (* keep *) logic       byte_error;

      if (byte_index < 4) begin : gen_even
        assign entry_byte = held_even[slot][9*byte_index +: 9];
      end else begin : gen_odd
        assign entry_byte = held_odd[slot][9*(byte_index-4) +: 9];
      end

      assign low_parity  = ^entry_byte[3:0];
      assign high_parity = ^entry_byte[7:4];
      assign byte_error  = check_slot[slot] && (low_parity ^ high_parity ^ entry_byte[8]);
    end
  end

  // gather the bytes
  for (genvar group = 0; group < 4; group++) begin : gen_group
    assign group_error[group] = |{gen_check[group / 2].gen_byte[4 * (group % 2) + 3].byte_error,
                                  gen_check[group / 2].gen_byte[4 * (group % 2) + 2].byte_error,
                                  gen_check[group / 2].gen_byte[4 * (group % 2) + 1].byte_error,
                                  gen_check[group / 2].gen_byte[4 * (group % 2)].byte_error};
  end

  // select the slot
  assign read_data = {strip(held_odd[held_slot]), strip(held_even[held_slot])};

endmodule
