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

  always_ff @(posedge clk) begin
    if (push) entries[write_pointer] <= push_data;
  end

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
      count <= count + (DEPTH_BITS + 1)'(push) - (DEPTH_BITS + 1)'(pop);
    end
  end

  assign head      = entries[read_pointer];
  assign not_empty = count != '0;

endmodule
