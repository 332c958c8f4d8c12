#!/usr/bin/env python3
# writes the pad timing cases of flow/check_io.py in this folder: a small routed design that passes and
# copies of it with one fault planted each. run it from anywhere and commit what it writes.
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
RELATIVE = "tests/cases/io"

COMMAND = ["sdram_ras_n", "sdram_cas_n", "sdram_we_n"] + [f"sdram_ba[{n}]" for n in range(2)] + \
    [f"sdram_a[{n}]" for n in range(13)]
DQ = [f"sdram_dq[{n}]" for n in range(16)]
USB_DATA = [f"usb_data[{n}]" for n in range(8)]

PLL = "shell.clocking.pll_c"
SDRAM_CLOCK = "$gbuf$shell.sdram_clock"
READ_CLOCK = "$gbuf$shell.sdram_read_clock"
USB_CLOCK = "$gbuf$usb_clk$TRELLIS_IO_IN"


def escape(name):
    return "".join("\\" + c if c in "[]$" else c for c in name)


def delay(low, high=None):
    high = low if high is None else high
    return f"({low}:{(low + high) // 2}:{high})"


class Sdf:
    def __init__(self):
        self.wires = []
        self.cells = []

    def wire(self, source, target, low, high=None):
        self.wires.append(f"(INTERCONNECT {escape(source)} {escape(target)} {delay(low, high)} {delay(low, high)})")

    def cell(self, kind, name, arcs=(), checks=()):
        self.cells.append((kind, name, list(arcs), list(checks)))

    def flop(self, name, clock, data="M"):
        self.cell("TRELLIS_FF", name, [("CLK", "Q", 329, 395)], [(data, "CLK", 0, 231)])
        self.wire(f"{clock}/CLKO", f"{name}/CLK", 0)

    def text(self):
        lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', '  (DESIGN "ets_top")', '  (VENDOR "make_io_cases.py")',
                 '  (PROGRAM "make_io_cases.py")', "  (DIVIDER /)", "  (TIMESCALE 1ps)", "  (CELL",
                 '    (CELLTYPE "top")',
                 "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
        lines += [f"        {wire}" for wire in self.wires]
        lines += ["      )", "    )", "  )"]
        for kind, name, arcs, checks in self.cells:
            lines += ["  (CELL", f'    (CELLTYPE "{kind}")', f"    (INSTANCE {escape(name)})"]
            if arcs:
                lines += ["    (DELAY", "      (ABSOLUTE"]
                lines += [f"        (IOPATH {a} {b} {delay(low, high)} {delay(low, high)})" for a, b, low, high in arcs]
                lines += ["      )", "    )"]
            if checks:
                lines += ["    (TIMINGCHECK"]
                for pin, clock, setup, hold in checks:
                    for edge in ("posedge", "negedge"):
                        lines.append(f"      (SETUPHOLD ({edge} {pin}) (posedge {clock}) {delay(setup)} {delay(hold)})")
                lines += ["    )"]
            lines += ["  )"]
        lines.append(")")
        return "\n".join(lines) + "\n"


def design(read_route=(1000, 1200), enable="register", usb_route=(1500, 1700), line=None):
    sdf = Sdf()
    sdf.cell("EHXPLLL", PLL)
    sdf.cell("TRELLIS_COMB", "$PACKER_GND")
    sdf.cell("TRELLIS_COMB", "$PACKER_VCC")
    for buffer in (SDRAM_CLOCK, READ_CLOCK, USB_CLOCK):
        sdf.cell("DCCA", buffer, [("CLKI", "CLKO", 0, 0)])
    sdf.wire(f"{PLL}/CLKOS", f"{SDRAM_CLOCK}/CLKI", 150)
    sdf.wire(f"{PLL}/CLKOS2", f"{READ_CLOCK}/CLKI", 150)

    # forwarded clock
    sdf.cell("TRELLIS_IO", "sdram_clk$tr_io")
    sdf.cell("SIOLOGIC", "sdram_clk$tr_io$IOL")
    sdf.wire(f"{SDRAM_CLOCK}/CLKO", "sdram_clk$tr_io$IOL/CLK", 0)
    sdf.wire("$PACKER_GND/F", "sdram_clk$tr_io$IOL/TXDATA0", 4412, 5007)
    sdf.wire("$PACKER_VCC/F", "sdram_clk$tr_io$IOL/TXDATA1", 3833, 4401)
    sdf.wire("sdram_clk$tr_io$IOL/IOLDO", "sdram_clk$tr_io/IOLDO", 100)

    # sdram commands and data, output registers in the i/o cells
    for port in COMMAND + DQ:
        pad, logic, stage = f"{port}$tr_io", f"{port}$tr_io$IOL", f"shell.sdram.stage.{port}"
        sdf.cell("TRELLIS_IO", pad)
        sdf.cell("SIOLOGIC", logic, checks=[("TXDATA0", "CLK", 100, 0)])
        sdf.flop(stage, SDRAM_CLOCK)
        sdf.wire(f"{SDRAM_CLOCK}/CLKO", f"{logic}/CLK", 0)
        sdf.wire(f"{stage}/Q", f"{logic}/TXDATA0", 1376, 1635)
        sdf.wire(f"{logic}/IOLDO", f"{pad}/IOLDO", 100)

    # enables and read capture
    for index, port in enumerate(DQ):
        pad, logic = f"{port}$tr_io", f"{port}$tr_io$IOL"
        if enable == "register":
            sdf.flop(f"shell.sdram.enable_stage.{port}", SDRAM_CLOCK)
            sdf.wire(f"shell.sdram.enable_stage.{port}/Q", f"{logic}/TSDATA0", 1400, 1600)
            sdf.wire(f"{logic}/IOLTO", f"{pad}/IOLTO", 100)
        else:
            if index == 0:
                sdf.flop("shell.sdram.dq_enable_q_TRELLIS_FF_Q", SDRAM_CLOCK)
            sdf.cell("TRELLIS_COMB", f"{pad}$invert_T", [("A", "F", 153, 180)])
            sdf.wire("shell.sdram.dq_enable_q_TRELLIS_FF_Q/Q", f"{pad}$invert_T/A", 1631, 1925)
            sdf.wire(f"{pad}$invert_T/F", f"{pad}/T", 1551, 1830)
        capture = f"shell.sdram.dq_capture_TRELLIS_FF_Q_{index}"
        sdf.flop(capture, READ_CLOCK)
        sdf.wire(f"{pad}/O", f"{capture}/M", *read_route)

    # usb bridge
    sdf.cell("TRELLIS_IO", "usb_clk$tr_io")
    sdf.wire("usb_clk$tr_io/O", f"{USB_CLOCK}/CLKI", 250)
    for port in USB_DATA + ["usb_rxf_n", "usb_txe_n"]:
        register = f"shell.usb.taken.{port}"
        sdf.flop(register, USB_CLOCK, data="DI")
        if port in USB_DATA:
            sdf.cell("TRELLIS_IO", f"{port}$tr_io")
            sdf.wire(f"{port}$tr_io/O", f"{register}/DI", *usb_route)
        else:
            sdf.cell("TRELLIS_IO", f"{port}$tr_io")
            sdf.cell("TRELLIS_COMB", f"shell.usb.next.{port}", [("B", "F", 153, 180)])
            sdf.wire(f"{port}$tr_io/O", f"shell.usb.next.{port}/B", *usb_route)
            sdf.wire(f"shell.usb.next.{port}/F", f"{register}/DI", 300, 400)
    sdf.flop("shell.usb.drive_TRELLIS_FF_Q", USB_CLOCK)
    for port in USB_DATA + ["usb_rd_n", "usb_wr_n", "usb_oe_n"]:
        launch = f"shell.usb.out.{port}"
        sdf.flop(launch, USB_CLOCK)
        if port not in USB_DATA:
            sdf.cell("TRELLIS_IO", f"{port}$tr_io")
        sdf.wire(f"{launch}/Q", f"{port}$tr_io/I", 1000, 1300)
        if port in USB_DATA:
            sdf.cell("TRELLIS_COMB", f"{port}$tr_io$invert_T", [("A", "F", 153, 180)])
            sdf.wire("shell.usb.drive_TRELLIS_FF_Q/Q", f"{port}$tr_io$invert_T/A", 600, 700)
            sdf.wire(f"{port}$tr_io$invert_T/F", f"{port}$tr_io/T", 500, 600)
    text = sdf.text()
    if line:
        text = text.replace("  (TIMESCALE 1ps)\n", f"  (TIMESCALE 1ps)\n{line}\n")
    return text


PLL_C = {"type": "EHXPLLL", "parameters": {"CLKOS_DIV": 6, "CLKOS_CPHASE": 5, "CLKOS_FPHASE": 0, "CLKOS2_DIV": 6,
                                           "CLKOS2_CPHASE": 6, "CLKOS2_FPHASE": 4}}
NETLIST = {"generator": "make_io_cases.py", "modules": {"ets_shell": {"cells": {"clocking.pll_c": PLL_C}}}}

CASES = {
    "late_read": (design(read_route=(2900, 3300)), "FAIL sdram setup fails by 0.981 ns: sdram_dq[0] into"),
    "fabric_enable": (design(enable="fabric"), "FAIL sdram setup fails by 2.064 ns: sdram_dq[0] enable"),
    "usb_hold": (design(usb_route=(300, 400)), "FAIL usb hold fails by 0.510 ns: usb_data[0] into"),
    "unparsed": (design(line="  (INCREMENT 1)"), "unparsed SDF line"),
}


def main():
    with open(os.path.join(HERE, "good.sdf"), "w") as handle:
        handle.write(design())
    with open(os.path.join(HERE, "netlist.json"), "w") as handle:
        json.dump(NETLIST, handle, indent=1)
        handle.write("\n")
    for name, (text, expect) in CASES.items():
        with open(os.path.join(HERE, f"{name}.sdf"), "w") as handle:
            handle.write(text)
        with open(os.path.join(HERE, f"io_{name}.json"), "w") as handle:
            arguments = ["--sdf", f"{RELATIVE}/{name}.sdf", "--netlist", f"{RELATIVE}/netlist.json"]
            json.dump({"generator": "make_io_cases.py", "expect": expect, "arguments": arguments}, handle, indent=1)
            handle.write("\n")
    with open(os.path.join(HERE, "io_missing_sdf.json"), "w") as handle:
        arguments = ["--sdf", f"{RELATIVE}/none.sdf", "--netlist", f"{RELATIVE}/netlist.json"]
        json.dump({"generator": "make_io_cases.py", "expect": "none.sdf: missing", "arguments": arguments}, handle,
                  indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
