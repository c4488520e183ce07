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

  // Cross-port collisions are kept out by the design, so tell Yosys not to
  // build bypass logic for them, which would stop the DP16KD mapping.
  /* verilator lint_off MULTIDRIVEN */
  (* no_rw_check *) logic [DATA_BITS-1:0] memory [0:(1 << ADDRESS_BITS) - 1];
  /* verilator lint_on MULTIDRIVEN */

`ifndef SYNTHESIS
  // The block RAM returns undefined data when one port reads the address the
  // other port writes. Return a corrupted word here so that any dependence on
  // such a read shows up in simulation.
  localparam logic [DATA_BITS-1:0] COLLISION_MASK = {3'b000, 3'b111, {(DATA_BITS - 6){1'b1}}};
  logic collide_a;
  logic collide_b;

  assign collide_a = write_b && !write_a && address_a == address_b;
  assign collide_b = write_a && !write_b && address_a == address_b;

  // flag two writes to one address
  always_ff @(posedge core_clk) begin
    if (write_a && write_b && address_a == address_b)
      $error("hash_bank_ram: both ports write address %0d", address_a);
  end
`endif

  // port A, read only when not writing
  always_ff @(posedge core_clk) begin
    if (write_a)
      memory[address_a] <= data_a;
`ifndef SYNTHESIS
    else if (collide_a)
      q_a <= memory[address_a] ^ COLLISION_MASK;
`endif
    else
      q_a <= memory[address_a];
  end

  // port B, read only when not writing
  always_ff @(posedge core_clk) begin
    if (write_b)
      memory[address_b] <= data_b;
`ifndef SYNTHESIS
    else if (collide_b)
      q_b <= memory[address_b] ^ COLLISION_MASK;
`endif
    else
      q_b <= memory[address_b];
  end

endmodule
