# every clock of the design, matched on the end of its net name. nextpnr derives the pll outputs
# from the pll parameters and the LPF frequency of ref_clk, and the full check compares them with this table

# capture clocks, PLL A and PLL B
CAPTURE = {f"cap_clk[{n}]": 160.0 for n in range(8)}

# the self-calibration holds the PLL B group within this of its nominal phase against the PLL A group
GROUP_BUDGET_PS = 40.0

# PLL D reference for PLL B
REFERENCE = {"ref_90": 160.0}

# core and memory domains
DOMAINS = {
    "core_clk": 80.0,
    "sdram_clk": 133.33,
    "sdram_clock": 133.33,
    "sdram_read_clk": 133.33,
    "sdram_read_clock": 133.33,
}

# board clocks, constrained in the LPF
BOARD = {"ref_clk": 25.0, "usb_clk": 60.0, "adc_bit_clk[0]": 160.0}

CLOCKS = {**CAPTURE, **REFERENCE, **DOMAINS, **BOARD}
