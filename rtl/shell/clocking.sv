module ets_clocking #(
  parameter int SDRAM_READ_PHASE_STEPS = 19
) (
  input  logic       ref_clk,
  input  logic [3:0] pll_rst,
  input  logic       phase_step_c,
  input  logic [1:0] phase_select_c,
  input  logic       phase_step_d,
  input  logic [1:0] phase_select_d,
  input  logic       phase_direction,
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
  // and one FPHASE step an eighth of it. every phase is taken relative to the output that closes the
  // loop, which stays at the phase of CLKI.
  localparam int READ_CPHASE = 5 + SDRAM_READ_PHASE_STEPS / 8;
  localparam int READ_FPHASE = SDRAM_READ_PHASE_STEPS % 8;

  logic ref_160, ref_90;
  logic feedback_a, feedback_b, feedback_c, feedback_d;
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
    .FEEDBK_PATH   ("INT_OP"),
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
    .CLKFB        (feedback_a),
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
    .CLKINTFB     (feedback_a)
  );

  // pll c, cap_clk[0] / 2 x 10 at an 800 MHz VCO: core and SDRAM clocks, and ref_160 for pll d
  // the input divider may lock on either of two reference edges. that moves core_clk and the SDRAM
  // clocks by a capture period, which nothing synchronous to them can see, and leaves ref_160 in place.
  (* FREQUENCY_PIN_CLKI = "160" *)
  (* FREQUENCY_PIN_CLKOP = "80" *)
  (* FREQUENCY_PIN_CLKOS = "133.333333" *)
  (* FREQUENCY_PIN_CLKOS2 = "133.333333" *)
  (* FREQUENCY_PIN_CLKOS3 = "160" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (2),
    .CLKFB_DIV     (1),
    .FEEDBK_PATH   ("INT_OP"),
    .DPHASE_SOURCE ("ENABLED"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOP_DIV     (10),
    .CLKOS_DIV     (6),
    .CLKOS2_DIV    (6),
    .CLKOS3_DIV    (5),
    .CLKOP_CPHASE  (9),
    .CLKOS_CPHASE  (5),
    .CLKOS2_CPHASE (READ_CPHASE),
    .CLKOS3_CPHASE (4),
    .CLKOP_FPHASE  (0),
    .CLKOS_FPHASE  (0),
    .CLKOS2_FPHASE (READ_FPHASE),
    .CLKOS3_FPHASE (0)
  ) pll_c (
    .CLKI         (pll_a_clock[0]),
    .CLKFB        (feedback_c),
    .PHASESEL1    (phase_select_c[1]),
    .PHASESEL0    (phase_select_c[0]),
    .PHASEDIR     (phase_direction),
    .PHASESTEP    (phase_step_c),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (pll_rst[PLL_C]),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b1),
    .CLKOP        (core_clk),
    .CLKOS        (sdram_clk),
    .CLKOS2       (sdram_read_clk),
    .CLKOS3       (ref_160),
    .LOCK         (pll_lock[PLL_C]),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (feedback_c)
  );

  // pll d, ref_90 eight steps after its fed-back output
  // PLL B cannot take ref_160 itself, because its fed-back output would repeat 0 degrees and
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
    .FEEDBK_PATH   ("INT_OP"),
    .DPHASE_SOURCE ("ENABLED"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("DISABLED"),
    .CLKOS3_ENABLE ("DISABLED"),
    .CLKOP_DIV     (4),
    .CLKOS_DIV     (4),
    .CLKOP_CPHASE  (3),
    .CLKOS_CPHASE  (4),
    .CLKOP_FPHASE  (0),
    .CLKOS_FPHASE  (0)
  ) pll_d (
    .CLKI         (ref_160),
    .CLKFB        (feedback_d),
    .PHASESEL1    (phase_select_d[1]),
    .PHASESEL0    (phase_select_d[0]),
    .PHASEDIR     (phase_direction),
    .PHASESTEP    (phase_step_d),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (pll_rst[PLL_D]),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (),
    .CLKOS        (ref_90),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_lock[PLL_D]),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (feedback_d)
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
    .FEEDBK_PATH   ("INT_OP"),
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
    .CLKFB        (feedback_b),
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
    .CLKINTFB     (feedback_b)
  );

  // verilator lint_on PINCONNECTEMPTY

  // capture clock buffers
  // the eight capture clocks get their own DCCA cells so that nextpnr assigns them global
  // networks after the clocks that also drive block RAMs and PLL inputs, which need globals 0 to 7.
  // the chain references ref_160 and ref_90 and pll c's reference stay on the PLL side of the buffers.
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
