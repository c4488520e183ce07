// SPI register port
module spi_target (
  input  logic        clk,
  input  logic        reset,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  output logic [6:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_valid,
  output logic [6:0]  write_address,
  output logic [31:0] write_data
);

  logic sck_synced;
  logic cs_n_synced;
  logic mosi_synced;
  logic sck_previous;
  logic deselect_seen;
  logic rise;

  // Oversample the pins
  // The synchronizer runs through the reset, so that in the first cycle after
  // it the port knows whether the host had already selected it.
  sync_bit #(.WIDTH(3)) sync_pins (
    .clk   (clk),
    .reset (1'b0),
    .in    ({spi_sck, spi_cs_n, spi_mosi}),
    .out   ({sck_synced, cs_n_synced, mosi_synced})
  );

  // ignore a transfer that began before the reset ended
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      sck_previous  <= 1'b0;
      deselect_seen <= 1'b0;
    end else begin
      sck_previous  <= sck_synced;
      deselect_seen <= deselect_seen || cs_n_synced;
    end
  end

  assign rise = sck_synced && !sck_previous && !cs_n_synced && deselect_seen;

  // Shift the command and data in
  logic [5:0]  bit_count;
  logic [30:0] shift_in;
  logic [7:0]  command;
  logic [31:0] shift_out;
  logic [7:0]  command_next;

  assign command_next = {shift_in[6:0], mosi_synced};
  assign read_address = command_next[6:0];

  // MISO changes just after the rising edge that the host samples on, so a
  // bit is stable for most of the next clock period despite the two-flop
  // delay of the oversampling.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      bit_count     <= '0;
      shift_in      <= '0;
      command       <= '0;
      shift_out     <= '0;
      write_valid   <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_valid <= 1'b0;
      if (cs_n_synced) begin
        bit_count <= '0;
        shift_out <= '0;
      end else if (rise && bit_count != 6'd40) begin
        shift_in  <= {shift_in[29:0], mosi_synced};
        bit_count <= bit_count + 6'd1;
        shift_out <= shift_out << 1;
        if (bit_count == 6'd7) begin
          command <= command_next;
          if (!command_next[7]) shift_out <= read_data;
        end
        if (bit_count == 6'd39 && command[7]) begin
          write_valid   <= 1'b1;
          write_address <= command[6:0];
          write_data    <= {shift_in, mosi_synced};
        end
      end
    end
  end

  assign spi_miso        = shift_out[31];
  assign spi_miso_enable = !spi_cs_n && !reset;

endmodule
