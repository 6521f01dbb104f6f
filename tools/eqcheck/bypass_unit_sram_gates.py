# Usage: python3 bypass_unit_sram_gates.py NETLIST COPY COUNT
# Writes a copy of a unit's netlist in which each SRAM's clock pin takes the
# clock input of its wrapper's gate. The SRAM is a box to the checker, so its
# clock pin is compared as an output. The bypass holds only where the gate's
# enable is the very net on the macro's chip enable, because the macro does
# nothing at an edge without its chip enable, which is all the gate removes.
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: bypass_unit_sram_gates.py NETLIST COPY COUNT")
source, copy, expected = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()

# CELLS BY NAME
cells = {}
for match in re.finditer(r"\n  (\S+) (\\\S+|\S+)\s+\((.*?)\n  \);", text, re.S):
    cells[match.group(2).lstrip("\\")] = (match.group(1), match.group(3))


def pin(body, name, cell):
    found = re.search(r"\." + name + r"\(([^)]*)\)", body)
    if not found:
        sys.exit(f"{cell}: no pin {name}")
    return found.group(1).strip()


# MACRO CLOCKS
count = 0
for name, (master, body) in cells.items():
    if not master.startswith("fakeram"):
        continue
    gate = re.sub(r"u_ram$", "u_clock_gate.u_icg", name)
    if gate not in cells:
        sys.exit(f"{name}: no gate {gate} beside it")
    gate_master, gate_body = cells[gate]
    if not gate_master.startswith("ICG"):
        sys.exit(f"{gate}: {gate_master} is not a clock gate")
    clock = pin(body, "clk", name)
    chip_enable = pin(body, "ce_in", name)
    gated = pin(gate_body, "GCLK", gate)
    free = pin(gate_body, "CLK", gate)
    enable = pin(gate_body, "ENA", gate)
    if clock != gated:
        sys.exit(f"{name}: clock {clock} is not the GCLK {gated} of {gate}")
    if enable != chip_enable:
        sys.exit(f"{name}: chip enable {chip_enable} is not the ENA {enable} of {gate}")
    text = text.replace(body, body.replace(f".clk({clock})", f".clk({free})", 1), 1)
    count += 1

if count != expected:
    sys.exit(f"{count} SRAM clocks bypassed, {expected} expected")
open(copy, "w").write(text)
print(f"{count} SRAM clock pins moved to their gates' clock inputs")
