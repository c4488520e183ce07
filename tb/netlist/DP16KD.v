// ECP5 block RAM model for netlist simulation
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0;
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0;
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0;
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0;
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0;
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0;
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0;
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0;
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0;
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0;
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0;
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0;
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0;
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0;
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0;
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  localparam WIDE = DATA_WIDTH_A == 36;

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire        clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire        clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

  // rows of 18 bits, two per word in the 36-bit mode
  reg  [17:0] rows [0:1023];
  reg  [17:0] out_a;
  reg  [17:0] out_b;
  reg  [17:0] out_wide;
  reg  [17:0] held_a;
  reg  [17:0] held_b;
  reg  [17:0] held_wide;
  integer     row;

  // Stop on any setting this model does not cover, so a netlist that needs
  // it fails instead of simulating wrongly.
  initial begin
    for (row = 0; row < 1024; row = row + 1) rows[row] = 18'd0;
    out_a = 18'd0;
    out_b = 18'd0;
    out_wide = 18'd0;
    held_a = 18'd0;
    held_b = 18'd0;
    held_wide = 18'd0;
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD %m: output register modes %s and %s not modelled", REGMODE_A, REGMODE_B);
    if (WIDE && REGMODE_A != REGMODE_B)
      $fatal(1, "DP16KD %m: mixed output register modes in the 36-bit mode not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip select not modelled");
    if (WIDE ? DATA_WIDTH_B != 36 : DATA_WIDTH_A != DATA_WIDTH_B)
      $fatal(1, "DP16KD %m: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
         INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
         INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
         INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
         INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
         INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
         INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
         INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F) != 0)
      $fatal(1, "DP16KD %m: initial contents not modelled");
  end

  // Place a word in its row. Widths below 9 skip the parity bits 8 and 17.
  // Both ports share one width, so the layout need not match the device.
  function [17:0] row_mask(input integer width, input [13:0] address);
    integer position;
    begin
      row_mask = 18'd0;
      case (width)
        18: row_mask = {{9{address[1]}}, {9{address[0]}}};
        9:  row_mask = address[3] ? {9'h1FF, 9'h000} : {9'h000, 9'h1FF};
        default: begin
          for (position = 0; position < 16; position = position + 1)
            if (position / width == (address[3:0] >> $clog2(width)) % (16 / width))
              row_mask[position < 8 ? position : position + 1] = 1'b1;
        end
      endcase
    end
  endfunction

  function [17:0] row_spread(input integer width, input [13:0] address, input [17:0] data);
    integer position;
    begin
      row_spread = 18'd0;
      case (width)
        18: row_spread = data;
        9:  row_spread = {data[8:0], data[8:0]};
        default: begin
          for (position = 0; position < 16; position = position + 1)
            row_spread[position < 8 ? position : position + 1] = data[position % width];
        end
      endcase
    end
  endfunction

  function [17:0] row_pick(input integer width, input [13:0] address, input [17:0] value);
    integer position;
    begin
      row_pick = 18'd0;
      case (width)
        18: row_pick = value;
        9:  row_pick = {9'd0, address[3] ? value[17:9] : value[8:0]};
        default: begin
          for (position = 0; position < 16; position = position + 1)
            if (position / width == (address[3:0] >> $clog2(width)) % (16 / width))
              row_pick[position % width] = value[position < 8 ? position : position + 1];
        end
      endcase
    end
  endfunction

  // rows of a 36-bit word
  wire [9:0] wide_write_row = {address_a[13:5], 1'b0};
  wire [9:0] wide_read_row = {address_b[13:5], 1'b0};

  // port A
  wire [9:0]  row_a = address_a[13:4];
  wire [17:0] mask_a = row_mask(DATA_WIDTH_A, address_a);
  wire [17:0] write_a = row_spread(DATA_WIDTH_A, address_a, data_a);

  always @(posedge clock_a) begin
    if (WIDE) begin
      if (CEA && WEA) begin
        rows[wide_write_row] <= (rows[wide_write_row] & ~{{9{address_a[1]}}, {9{address_a[0]}}}) |
                                (data_a & {{9{address_a[1]}}, {9{address_a[0]}}});
        rows[wide_write_row + 10'd1] <= (rows[wide_write_row + 10'd1] & ~{{9{address_a[3]}}, {9{address_a[2]}}}) |
                                        (data_b & {{9{address_a[3]}}, {9{address_a[2]}}});
      end
    end else if (RSTA) begin
      out_a <= 18'd0;
    end else if (CEA) begin
      if (WEA) begin
        rows[row_a] <= (rows[row_a] & ~mask_a) | (write_a & mask_a);
        if (WRITEMODE_A == "WRITETHROUGH") out_a <= row_pick(DATA_WIDTH_A, address_a, (rows[row_a] & ~mask_a) | (write_a & mask_a));
        else if (WRITEMODE_A == "READBEFOREWRITE") out_a <= row_pick(DATA_WIDTH_A, address_a, rows[row_a]);
      end else begin
        out_a <= row_pick(DATA_WIDTH_A, address_a, rows[row_a]);
      end
    end
  end

  // port B, the 36-bit read port in the wide mode
  wire [9:0]  row_b = address_b[13:4];
  wire [17:0] mask_b = row_mask(DATA_WIDTH_B, address_b);
  wire [17:0] write_b = row_spread(DATA_WIDTH_B, address_b, data_b);

  always @(posedge clock_b) begin
    if (RSTB) begin
      out_wide <= 18'd0;
      out_b <= 18'd0;
    end else if (WIDE) begin
      if (CEB) begin
        out_wide <= rows[wide_read_row];
        out_b <= rows[wide_read_row + 10'd1];
      end
    end else if (CEB) begin
      if (WEB) begin
        rows[row_b] <= (rows[row_b] & ~mask_b) | (write_b & mask_b);
        if (WRITEMODE_B == "WRITETHROUGH") out_b <= row_pick(DATA_WIDTH_B, address_b, (rows[row_b] & ~mask_b) | (write_b & mask_b));
        else if (WRITEMODE_B == "READBEFOREWRITE") out_b <= row_pick(DATA_WIDTH_B, address_b, rows[row_b]);
      end else begin
        out_b <= row_pick(DATA_WIDTH_B, address_b, rows[row_b]);
      end
    end
  end

  // Output registers, loaded from the read latches on every enabled clock.
  // The 36-bit word is read on port B, so its register runs on port B.
  always @(posedge clock_a) begin
    if (RSTA) held_a <= 18'd0;
    else if (OCEA) held_a <= out_a;
  end

  always @(posedge clock_b) begin
    if (RSTB) begin
      held_b <= 18'd0;
      held_wide <= 18'd0;
    end else if (OCEB) begin
      held_b <= out_b;
      held_wide <= out_wide;
    end
  end

  wire [17:0] read_a = REGMODE_A == "OUTREG" ? (WIDE ? held_wide : held_a) : (WIDE ? out_wide : out_a);
  wire [17:0] read_b = REGMODE_B == "OUTREG" ? held_b : out_b;

  // An asynchronous reset clears the output at once, and the clocked
  // processes keep it clear until the next read.
  wire clear_a = RESETMODE == "ASYNC" && (WIDE ? RSTB : RSTA);
  wire clear_b = RESETMODE == "ASYNC" && RSTB;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = clear_a ? 18'd0 : read_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = clear_b ? 18'd0 : read_b;
endmodule
