// Command queue
module command_fifo #(
  parameter int WIDTH = 52,
  parameter int DEPTH_BITS = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                clear,
  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic [WIDTH-1:0]    head,
  output logic                not_empty,
  output logic [DEPTH_BITS:0] count
);

  logic [WIDTH-1:0]      entries [0:(1 << DEPTH_BITS) - 1];
  logic [DEPTH_BITS-1:0] write_pointer;
  logic [DEPTH_BITS-1:0] read_pointer;
  logic [DEPTH_BITS:0]   count_pushed;
  logic [DEPTH_BITS:0]   count_held;

  // Write the entry at the write pointer in every cycle in which it is free,
  // so push drives no write enable. A full queue frees its head with a pop.
  // The entry is read only after a push has written it.
  always_ff @(posedge clk) begin
    if (!count[DEPTH_BITS] || pop) entries[write_pointer] <= push_data;
  end

  // form both counts from registers and select with the push last
  assign count_pushed = count + 1'b1 - (DEPTH_BITS + 1)'(pop);
  assign count_held   = count - (DEPTH_BITS + 1)'(pop);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop)  read_pointer  <= read_pointer + 1'b1;
      count <= push ? count_pushed : count_held;
    end
  end

  assign head      = entries[read_pointer];
  assign not_empty = count != '0;

`ifndef SYNTHESIS
  // Flag a push into a full queue. The check waits for the first reset,
  // because until then the count can hold a random start value in
  // simulation.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or posedge reset) begin
    if (reset) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && push && !pop && count[DEPTH_BITS])
      $error("command_fifo: a push into a full queue");
  end
`endif

endmodule
