"""Simulation copies of the kit's cell and SRAM models with a clock-to-output delay."""
import os
import re
import sys

# With zero delay a flop behind a clock gate or clock buffer is clocked a few
# delta cycles late and takes its neighbour's new value, so Icarus loses scan
# bits after the clock tree. Every flop, latch and SRAM output gets 0.1 ns.
CLOCK_TO_OUTPUT = "0.1"
kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
if not os.path.isdir(kit):
    sys.exit(f"cell_models: no kit models under {kit}")
out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)


def write(name, text):
    with open(os.path.join(out_dir, name), "w") as handle:
        handle.write(text)


# Standard cells
cells = open(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")).read()
sequential = re.compile(r"(module (sg13g2_(?:s?df|dl[hl])\w*) .*?endmodule)", re.S)
patched = 0
modules = 0


def delay_outputs(match):
    global patched, modules
    modules += 1
    body, count = re.subn(r"\bbuf \((Q|Q_N),", rf"buf #({CLOCK_TO_OUTPUT}) (\1,", match.group(1))
    if count == 0:
        sys.exit(f"cell_models: no output buffer found in {match.group(2)}")
    patched += count
    return body


cells = sequential.sub(delay_outputs, cells)
if modules < 10:
    sys.exit(f"cell_models: only {modules} sequential cells found in the kit models")
write("sg13g2_stdcell.v", cells)

# SRAM cores
for name, outputs in (("RM_IHPSG13_1P_core_behavioral_bm_bist.v", ("A",)),
                      ("RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", ("A", "B"))):
    text = open(os.path.join(kit, "sg13g2_sram", "verilog", name)).read()
    for port in outputs:
        text, count = re.subn(rf"assign\s+{port}_DOUT\s*=", f"assign #({CLOCK_TO_OUTPUT}) {port}_DOUT =", text)
        if count != 1:
            sys.exit(f"cell_models: {port}_DOUT assignment not found in {name}")
    write(name, "`timescale 1ns/10ps\n" + text)

print(f"cell_models: {patched} flop and latch outputs in {modules} cells, SRAM outputs delayed by {CLOCK_TO_OUTPUT} ns")
