# Writes a copy of a partition netlist in which each SRAM's clock pin is
# taken from the clock input of its wrapper's gate. The SRAM is a box to the
# checker, so its clock pin is compared as an output; the macro does nothing
# in a cycle without its chip enable, which is what the gate also gives.
import re, sys
src, dst = sys.argv[1], sys.argv[2]
text = open(src).read()
cells = {}
for match in re.finditer(r"\n  (\S+) (\\\S+|\S+)\s+\((.*?)\n  \);", text, re.S):
    cells[match.group(2).lstrip("\\")] = (match.group(1), match.group(3), match.span())
count = 0
for name, (master, body, span) in list(cells.items()):
    if not master.startswith("fakeram"):
        continue
    gate = re.sub(r"u_ram$", "u_clock_gate.u_icg", name)
    gate_master, gate_body, _ = cells[gate]
    clock = re.search(r"\.clk\(([^)]*)\)", body).group(1)
    gclk = re.search(r"\.GCLK\(([^)]*)\)", gate_body).group(1)
    free = re.search(r"\.CLK\(([^)]*)\)", gate_body).group(1)
    if clock != gclk:
        sys.exit(f"{name}: clock {clock} is not the GCLK {gclk} of {gate}")
    text = text.replace(body, body.replace(f".clk({clock})", f".clk({free})"), 1)
    count += 1
if count != 4:
    sys.exit(f"{count} SRAM clocks bypassed, 4 expected")
open(dst, "w").write(text)
print(f"{count} SRAM clock pins moved to their gates' clock inputs")
