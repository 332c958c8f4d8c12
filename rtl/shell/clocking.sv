module ets_clocking #(
  parameter int SDRAM_READ_PHASE_STEPS = 12,
  parameter int REF_90_STEPS = 8
) (
  input  logic       ref_clk,
  input  logic [3:0] pll_rst,
  output logic [7:0] cap_clk,
  output logic       core_clk,
  output logic       sdram_clk,
  output logic       sdram_read_clk,
  output logic [3:0] pll_lock,
  output logic       adc_encode
);

  localparam int PLL_A = 0;
  localparam int PLL_B = 1;
  localparam int PLL_C = 2;
  localparam int PLL_D = 3;

  // an output is at zero phase with CPHASE = DIV - 1 and FPHASE = 0. one CPHASE step is a VCO period
  // and one FPHASE step an eighth of it, 195.3 ps at the 640 MHz VCO of PLLs A, B and D. every phase
  // is taken relative to the output that closes the loop, which stays at the phase of CLKI.
  localparam int READ_CPHASE = 5 + SDRAM_READ_PHASE_STEPS / 8;
  localparam int READ_FPHASE = SDRAM_READ_PHASE_STEPS % 8;

  // ref_90 sits REF_90_STEPS eighths of the VCO period after PLL D's fed-back output, 8 for 90 degrees.
  // the shell sets fewer steps to take back the fabric routes of PLL D's and PLL B's references,
  // which arrive modulo the 6.25 ns period.
  localparam int REF_90_CPHASE = 3 + REF_90_STEPS / 8;
  localparam int REF_90_FPHASE = REF_90_STEPS % 8;

  if (REF_90_STEPS < 0 || REF_90_STEPS > 31) begin : ref_90_range
    $error("REF_90_STEPS must lie in 0 to 31");
  end

  logic ref_90, feedback_d;
  logic [3:0] pll_a_clock, pll_b_clock;

  // unused PLL outputs are left open
  // verilator lint_off PINCONNECTEMPTY

  // pll a, 25 MHz / 5 x 32, cap_clk[0:3] at 0, 22.5, 45 and 67.5 degrees
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "160" *)
  (* FREQUENCY_PIN_CLKOS = "160" *)
  (* FREQUENCY_PIN_CLKOS2 = "160" *)
  (* FREQUENCY_PIN_CLKOS3 = "160" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (5),
    .CLKFB_DIV     (32),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOP_DIV     (4),
    .CLKOS_DIV     (4),
    .CLKOS2_DIV    (4),
    .CLKOS3_DIV    (4),
    .CLKOP_CPHASE  (3),
    .CLKOS_CPHASE  (3),
    .CLKOS2_CPHASE (3),
    .CLKOS3_CPHASE (3),
    .CLKOP_FPHASE  (0),
    .CLKOS_FPHASE  (2),
    .CLKOS2_FPHASE (4),
    .CLKOS3_FPHASE (6)
  ) pll_a (
    .CLKI         (ref_clk),
    .CLKFB        (pll_a_clock[0]),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (pll_rst[PLL_A]),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b1),
    .CLKOP        (pll_a_clock[0]),
    .CLKOS        (pll_a_clock[1]),
    .CLKOS2       (pll_a_clock[2]),
    .CLKOS3       (pll_a_clock[3]),
    .LOCK         (pll_lock[PLL_A]),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // pll d, ref_90 from cap_clk[0]
  // PLL B cannot take cap_clk[0] itself, because its fed-back output would repeat 0 degrees and
  // leave 157.5 and 337.5 degrees unsampled.
  (* FREQUENCY_PIN_CLKI = "160" *)
  (* FREQUENCY_PIN_CLKOP = "160" *)
  (* FREQUENCY_PIN_CLKOS = "160" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("DISABLED"),
    .CLKOS3_ENABLE ("DISABLED"),
    .CLKOP_DIV     (4),
    .CLKOS_DIV     (4),
    .CLKOP_CPHASE  (3),
    .CLKOS_CPHASE  (REF_90_CPHASE),
    .CLKOP_FPHASE  (0),
    .CLKOS_FPHASE  (REF_90_FPHASE)
  ) pll_d (
    .CLKI         (pll_a_clock[0]),
    .CLKFB        (feedback_d),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (pll_rst[PLL_D]),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (feedback_d),
    .CLKOS        (ref_90),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_lock[PLL_D]),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // pll b, cap_clk[4:7] at 90, 112.5, 135 and 157.5 degrees from ref_90
  (* FREQUENCY_PIN_CLKI = "160" *)
  (* FREQUENCY_PIN_CLKOP = "160" *)
  (* FREQUENCY_PIN_CLKOS = "160" *)
  (* FREQUENCY_PIN_CLKOS2 = "160" *)
  (* FREQUENCY_PIN_CLKOS3 = "160" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOP_DIV     (4),
    .CLKOS_DIV     (4),
    .CLKOS2_DIV    (4),
    .CLKOS3_DIV    (4),
    .CLKOP_CPHASE  (3),
    .CLKOS_CPHASE  (3),
    .CLKOS2_CPHASE (3),
    .CLKOS3_CPHASE (3),
    .CLKOP_FPHASE  (0),
    .CLKOS_FPHASE  (2),
    .CLKOS2_FPHASE (4),
    .CLKOS3_FPHASE (6)
  ) pll_b (
    .CLKI         (ref_90),
    .CLKFB        (pll_b_clock[0]),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (pll_rst[PLL_B]),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b1),
    .CLKOP        (pll_b_clock[0]),
    .CLKOS        (pll_b_clock[1]),
    .CLKOS2       (pll_b_clock[2]),
    .CLKOS3       (pll_b_clock[3]),
    .LOCK         (pll_lock[PLL_B]),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // pll c, 25 MHz / 3 x 16 at an 800 MHz VCO
  // the SDRAM clock closes the loop because 80 MHz is not a multiple of the 8.33 MHz comparison
  // frequency.
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "133.333333" *)
  (* FREQUENCY_PIN_CLKOS = "133.333333" *)
  (* FREQUENCY_PIN_CLKOS2 = "80" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (3),
    .CLKFB_DIV     (16),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS3_ENABLE ("DISABLED"),
    .CLKOP_DIV     (6),
    .CLKOS_DIV     (6),
    .CLKOS2_DIV    (10),
    .CLKOP_CPHASE  (5),
    .CLKOS_CPHASE  (READ_CPHASE),
    .CLKOS2_CPHASE (9),
    .CLKOP_FPHASE  (0),
    .CLKOS_FPHASE  (READ_FPHASE),
    .CLKOS2_FPHASE (0)
  ) pll_c (
    .CLKI         (ref_clk),
    .CLKFB        (sdram_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (pll_rst[PLL_C]),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sdram_clk),
    .CLKOS        (sdram_read_clk),
    .CLKOS2       (core_clk),
    .CLKOS3       (),
    .LOCK         (pll_lock[PLL_C]),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // verilator lint_on PINCONNECTEMPTY

  // capture clock buffers
  // the eight capture clocks get their own DCCA cells so that nextpnr assigns them global
  // networks after the clocks that also drive block RAMs and PLL inputs, which need globals 0 to 7.
  // the feedback and PLL D reference stay on the PLL side of the buffers.
  for (genvar j = 0; j < 4; j++) begin : capture_buffer
    DCCA group_a (.CLKI(pll_a_clock[j]), .CE(1'b1), .CLKO(cap_clk[j]));
    DCCA group_b (.CLKI(pll_b_clock[j]), .CE(1'b1), .CLKO(cap_clk[4 + j]));
  end

  // encode clock, a copy of cap_clk[0] from the output register
  ODDRX1F encode_ddr (
    .SCLK (cap_clk[0]),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (adc_encode)
  );

endmodule
