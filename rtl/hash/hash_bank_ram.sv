// Hash bank block RAM
module hash_bank_ram #(
  parameter int ADDRESS_BITS = 10,
  parameter int DATA_BITS    = 18
) (
  input  logic                    core_clk,

  input  logic [ADDRESS_BITS-1:0] address_a,
  input  logic                    write_a,
  input  logic [DATA_BITS-1:0]    data_a,
  output logic [DATA_BITS-1:0]    q_a,

  input  logic [ADDRESS_BITS-1:0] address_b,
  input  logic                    write_b,
  input  logic [DATA_BITS-1:0]    data_b,
  output logic [DATA_BITS-1:0]    q_b
);

  // A read is in q two cycles after its address, through the block RAM's
  // own output register.
`ifdef SYNTHESIS
  // Instantiate the DP16KD directly, because Yosys maps no output register
  // into it. The 18-bit ports take the row on address bits 13 to 4 and the
  // byte enables on bits 1 and 0.
  logic [13:0] word_a;
  logic [13:0] word_b;
  logic [17:0] read_a;
  logic [17:0] read_b;
  logic [17:0] write_data_a;
  logic [17:0] write_data_b;

  assign word_a       = {address_a, 4'b0011};
  assign word_b       = {address_b, 4'b0011};
  assign write_data_a = 18'(data_a);
  assign write_data_b = 18'(data_b);
  assign q_a          = read_a[DATA_BITS-1:0];
  assign q_b          = read_b[DATA_BITS-1:0];

  DP16KD #(
    .DATA_WIDTH_A        (18),
    .DATA_WIDTH_B        (18),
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
    .CLKA (core_clk), .CEA (1'b1), .OCEA (1'b1), .WEA (write_a), .RSTA (1'b0),
    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
    .ADA13 (word_a[13]), .ADA12 (word_a[12]), .ADA11 (word_a[11]), .ADA10 (word_a[10]),
    .ADA9 (word_a[9]), .ADA8 (word_a[8]), .ADA7 (word_a[7]), .ADA6 (word_a[6]), .ADA5 (word_a[5]),
    .ADA4 (word_a[4]), .ADA3 (word_a[3]), .ADA2 (word_a[2]), .ADA1 (word_a[1]), .ADA0 (word_a[0]),
    .DIA17 (write_data_a[17]), .DIA16 (write_data_a[16]), .DIA15 (write_data_a[15]),
    .DIA14 (write_data_a[14]), .DIA13 (write_data_a[13]), .DIA12 (write_data_a[12]),
    .DIA11 (write_data_a[11]), .DIA10 (write_data_a[10]), .DIA9 (write_data_a[9]),
    .DIA8 (write_data_a[8]), .DIA7 (write_data_a[7]), .DIA6 (write_data_a[6]),
    .DIA5 (write_data_a[5]), .DIA4 (write_data_a[4]), .DIA3 (write_data_a[3]),
    .DIA2 (write_data_a[2]), .DIA1 (write_data_a[1]), .DIA0 (write_data_a[0]),
    .DOA17 (read_a[17]), .DOA16 (read_a[16]), .DOA15 (read_a[15]), .DOA14 (read_a[14]),
    .DOA13 (read_a[13]), .DOA12 (read_a[12]), .DOA11 (read_a[11]), .DOA10 (read_a[10]),
    .DOA9 (read_a[9]), .DOA8 (read_a[8]), .DOA7 (read_a[7]), .DOA6 (read_a[6]), .DOA5 (read_a[5]),
    .DOA4 (read_a[4]), .DOA3 (read_a[3]), .DOA2 (read_a[2]), .DOA1 (read_a[1]), .DOA0 (read_a[0]),
    .CLKB (core_clk), .CEB (1'b1), .OCEB (1'b1), .WEB (write_b), .RSTB (1'b0),
    .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
    .ADB13 (word_b[13]), .ADB12 (word_b[12]), .ADB11 (word_b[11]), .ADB10 (word_b[10]),
    .ADB9 (word_b[9]), .ADB8 (word_b[8]), .ADB7 (word_b[7]), .ADB6 (word_b[6]), .ADB5 (word_b[5]),
    .ADB4 (word_b[4]), .ADB3 (word_b[3]), .ADB2 (word_b[2]), .ADB1 (word_b[1]), .ADB0 (word_b[0]),
    .DIB17 (write_data_b[17]), .DIB16 (write_data_b[16]), .DIB15 (write_data_b[15]),
    .DIB14 (write_data_b[14]), .DIB13 (write_data_b[13]), .DIB12 (write_data_b[12]),
    .DIB11 (write_data_b[11]), .DIB10 (write_data_b[10]), .DIB9 (write_data_b[9]),
    .DIB8 (write_data_b[8]), .DIB7 (write_data_b[7]), .DIB6 (write_data_b[6]),
    .DIB5 (write_data_b[5]), .DIB4 (write_data_b[4]), .DIB3 (write_data_b[3]),
    .DIB2 (write_data_b[2]), .DIB1 (write_data_b[1]), .DIB0 (write_data_b[0]),
    .DOB17 (read_b[17]), .DOB16 (read_b[16]), .DOB15 (read_b[15]), .DOB14 (read_b[14]),
    .DOB13 (read_b[13]), .DOB12 (read_b[12]), .DOB11 (read_b[11]), .DOB10 (read_b[10]),
    .DOB9 (read_b[9]), .DOB8 (read_b[8]), .DOB7 (read_b[7]), .DOB6 (read_b[6]), .DOB5 (read_b[5]),
    .DOB4 (read_b[4]), .DOB3 (read_b[3]), .DOB2 (read_b[2]), .DOB1 (read_b[1]), .DOB0 (read_b[0])
  );
`else
  /* verilator lint_off MULTIDRIVEN */
  logic [DATA_BITS-1:0] memory [0:(1 << ADDRESS_BITS) - 1];
  /* verilator lint_on MULTIDRIVEN */
  logic [DATA_BITS-1:0] read_a;
  logic [DATA_BITS-1:0] read_b;

  // The block RAM returns undefined data when one port reads the address the
  // other port writes. Return a corrupted word here so that any dependence on
  // such a read shows up in simulation. The top bit is kept, so a valid
  // entry still reads as one with a wrong tag and position.
  localparam logic [DATA_BITS-1:0] COLLISION_MASK = {1'b0, {(DATA_BITS - 1){1'b1}}};
  logic collide_a;
  logic collide_b;

  assign collide_a = write_b && !write_a && address_a == address_b;
  assign collide_b = write_a && !write_b && address_a == address_b;

  // flag two writes to one address
  always_ff @(posedge core_clk) begin
    if (write_a && write_b && address_a == address_b)
      $error("hash_bank_ram: both ports write address %0d", address_a);
  end

  // port A, read only when not writing
  always_ff @(posedge core_clk) begin
    if (write_a)
      memory[address_a] <= data_a;
    else if (collide_a)
      read_a <= memory[address_a] ^ COLLISION_MASK;
    else
      read_a <= memory[address_a];
  end

  // port B, read only when not writing
  always_ff @(posedge core_clk) begin
    if (write_b)
      memory[address_b] <= data_b;
    else if (collide_b)
      read_b <= memory[address_b] ^ COLLISION_MASK;
    else
      read_b <= memory[address_b];
  end

  // output registers
  always_ff @(posedge core_clk) begin
    q_a <= read_a;
    q_b <= read_b;
  end
`endif

endmodule
