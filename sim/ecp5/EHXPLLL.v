// ECP5 PLL model
module EHXPLLL (
  input  CLKI,
  /* verilator lint_off UNUSEDSIGNAL */
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  /* verilator lint_on UNUSEDSIGNAL */
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";

  // Output clocks and lock are driven from outside the model. Under Verilator
  // the testbench toggles these registers at the frequencies set by the
  // dividers below. Phase settings, dynamic phase shift, the ENCLK enables, standby and the
  // feedback input are not modelled.
  reg clkop_drive  /*verilator public_flat_rw*/;
  reg clkos_drive  /*verilator public_flat_rw*/;
  reg clkos2_drive /*verilator public_flat_rw*/;
  reg clkos3_drive /*verilator public_flat_rw*/;
  reg lock_drive   /*verilator public_flat_rw*/;

  // divider settings for the testbench
  reg [7:0] clki_divider   /*verilator public_flat_rd*/;
  reg [7:0] feedback_divider /*verilator public_flat_rd*/;
  reg [7:0] op_divider     /*verilator public_flat_rd*/;
  reg [7:0] os_divider     /*verilator public_flat_rd*/;
  reg [7:0] os2_divider    /*verilator public_flat_rd*/;
  reg [7:0] os3_divider    /*verilator public_flat_rd*/;
  reg [3:0] output_enables /*verilator public_flat_rd*/;
  reg [1:0] feedback_output /*verilator public_flat_rd*/;
  wire      reset_seen     /*verilator public_flat_rd*/;
  wire      input_seen     /*verilator public_flat_rd*/;

  assign reset_seen = RST;
  assign input_seen = CLKI;

  /* verilator lint_off WIDTHEXPAND */
  initial begin
    clkop_drive = 1'b0;
    clkos_drive = 1'b0;
    clkos2_drive = 1'b0;
    clkos3_drive = 1'b0;
    lock_drive = 1'b0;
    clki_divider = CLKI_DIV;
    feedback_divider = CLKFB_DIV;
    op_divider = CLKOP_DIV;
    os_divider = CLKOS_DIV;
    os2_divider = CLKOS2_DIV;
    os3_divider = CLKOS3_DIV;
    output_enables = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                      CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") feedback_output = 2'd1;
    else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") feedback_output = 2'd2;
    else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") feedback_output = 2'd3;
    else feedback_output = 2'd0;
  end
  /* verilator lint_on WIDTHEXPAND */

`ifndef VERILATOR
  // Event simulators measure CLKI and run the outputs themselves, locking
  // after 64 input cycles. Give them a default time precision of 1 ps or
  // finer (+timescale+1ns/1ps in an Icarus command file), because the
  // measured periods are fractional.
  real clki_period;
  real vco_period;
  real last_edge;
  integer input_edges;

  initial begin
    clki_period = 0.0;
    last_edge = -1.0;
    input_edges = 0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      input_edges <= 0;
      lock_drive <= 1'b0;
    end else begin
      if (last_edge >= 0.0) clki_period = $realtime - last_edge;
      last_edge = $realtime;
      input_edges <= input_edges + 1;
      if (input_edges == 64) lock_drive <= 1'b1;
    end
  end

  always @(posedge lock_drive) begin
    case (feedback_output)
      2'd1: vco_period = clki_period * CLKI_DIV / CLKFB_DIV / CLKOS_DIV;
      2'd2: vco_period = clki_period * CLKI_DIV / CLKFB_DIV / CLKOS2_DIV;
      2'd3: vco_period = clki_period * CLKI_DIV / CLKFB_DIV / CLKOS3_DIV;
      default: vco_period = clki_period * CLKI_DIV / CLKFB_DIV / CLKOP_DIV;
    endcase
  end

  always begin
    wait (lock_drive);
    #(vco_period * CLKOP_DIV / 2.0) clkop_drive = ~clkop_drive;
  end
  always begin
    wait (lock_drive);
    #(vco_period * CLKOS_DIV / 2.0) clkos_drive = ~clkos_drive;
  end
  always begin
    wait (lock_drive);
    #(vco_period * CLKOS2_DIV / 2.0) clkos2_drive = ~clkos2_drive;
  end
  always begin
    wait (lock_drive);
    #(vco_period * CLKOS3_DIV / 2.0) clkos3_drive = ~clkos3_drive;
  end
`endif

  assign CLKOP = clkop_drive & output_enables[0];
  assign CLKOS = clkos_drive & output_enables[1];
  assign CLKOS2 = clkos2_drive & output_enables[2];
  assign CLKOS3 = clkos3_drive & output_enables[3];
  assign LOCK = lock_drive;
  assign INTLOCK = lock_drive;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;
endmodule
