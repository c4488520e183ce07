// Output byte packer
module output_packer (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        clear,

  input  logic        item_valid,
  input  logic [63:0] item_data,
  input  logic [1:0]  item_offset,
  input  logic [3:0]  item_count,
  input  logic        item_final,

  output logic        write_enable,
  output logic [63:0] write_data,
  output logic        done
);

  // Sixteen-byte ring, written a byte lane at a time and emitted a half at a
  // time, so the item only needs a rotation instead of a full shift.
  logic [15:0][7:0] ring;
  logic [3:0]       head;
  logic             flush_pending;

  logic [2:0]       rotation;
  logic [7:0][7:0]  rotated;
  logic [7:0][7:0]  rotate_one;
  logic [7:0][7:0]  rotate_two;
  logic [15:0]      byte_enable;
  logic [3:0]       total;

  // Rotate the item so its first byte lands on the head, in three steps.
  // Lane indices wrap with a plain modulo, because Yosys ignores a size cast
  // inside a constant index.
  assign rotation = head[2:0] - {1'b0, item_offset};

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      rotate_one[lane] = rotation[0] ? item_data[8 * ((lane + 7) % 8) +: 8] : item_data[8 * lane +: 8];
    for (int lane = 0; lane < 8; lane++)
      rotate_two[lane] = rotation[1] ? rotate_one[(lane + 6) % 8] : rotate_one[lane];
    for (int lane = 0; lane < 8; lane++)
      rotated[lane] = rotation[2] ? rotate_two[(lane + 4) % 8] : rotate_two[lane];
  end

  // write the lanes from the head on
  always_comb begin
    for (int position = 0; position < 16; position++)
      byte_enable[position] = item_valid && !clear && 4'(position - head) < item_count;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      ring <= '0;
    end else begin
      for (int position = 0; position < 16; position++)
        if (byte_enable[position]) ring[position] <= rotated[position % 8];
    end
  end

  // The unsent bytes all sit in the half that holds the head.
  assign total = {1'b0, head[2:0]} + item_count;

  logic       emit;
  logic       emit_half;
  logic [3:0] emit_count;
  logic       emit_final;

  // A half is written in the cycle after it fills, from the ring itself. Any
  // byte that wraps into it in that cycle lands only after the write.
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      flush_pending <= 1'b0;
      emit          <= 1'b0;
      emit_half     <= 1'b0;
      emit_count    <= '0;
      emit_final    <= 1'b0;
    end else begin
      emit       <= 1'b0;
      emit_final <= 1'b0;

      if (clear) begin
        flush_pending <= 1'b0;
      end else if (flush_pending) begin
        emit          <= 1'b1;
        emit_half     <= head[3];
        emit_count    <= {1'b0, head[2:0]};
        emit_final    <= 1'b1;
        flush_pending <= 1'b0;
      end else if (item_valid) begin
        if (total >= 4'd8) begin
          emit          <= 1'b1;
          emit_half     <= head[3];
          emit_count    <= 4'd8;
          emit_final    <= item_final && total == 4'd8;
          flush_pending <= item_final && total != 4'd8;
        end else if (item_final) begin
          emit       <= 1'b1;
          emit_half  <= head[3];
          emit_count <= total;
          emit_final <= 1'b1;
        end
      end
    end
  end

  // Every page clears the head before its first item, so it needs no reset
  // and the clear maps to the flops' own reset.
  always_ff @(posedge core_clk) begin
    if (clear)                             head <= '0;
    else if (item_valid && !flush_pending) head <= head + item_count;
  end

  // Bytes past the end of the stream are written as zeros, so the last word
  // has a defined value and parity.
  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++)
      write_data[8*byte_index +: 8] = byte_index < emit_count ?
                                      ring[8 * emit_half + byte_index] : 8'h00;
  end

  assign write_enable = emit;
  assign done         = emit && emit_final;

endmodule
