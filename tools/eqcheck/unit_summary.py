# Usage: python3 unit_summary.py FOLDER "UNITS" "OPEN UNITS"
# Writes FOLDER/summary.txt from each unit's result.txt and exits 1 when a
# unit outside the open list is not proved against release 1.0, when any
# netlist is not proved against its own RTL, or when a result is missing.
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: unit_summary.py FOLDER UNITS OPEN")
folder = sys.argv[1]
units = sys.argv[2].split()
open_units = sys.argv[3].split()
if not units:
    sys.exit("unit_summary.py: no units")
unknown = [unit for unit in open_units if unit not in units]
if unknown:
    sys.exit(f"unit_summary.py: open units that are not checked: {' '.join(unknown)}")


# REGISTER BITS AND CLOCK GATES OF A REFERENCE
def registers(path):
    try:
        text = open(path).read()
    except OSError:
        return "-"
    bits = 0
    for match in re.finditer(r"\\\$\w*dff\w*\s+#\((.*?)\)\s+\S+\s+\(", text, re.S):
        width = re.search(r"\.WIDTH\(32'd(\d+)\)", match.group(1))
        if not width:
            sys.exit(f"unit_summary.py: a register without a width in {path}")
        bits += int(width.group(1))
    gates = len(re.findall(r"^\s*ICG\w+\s", text, re.M))
    return f"{bits}+{gates}g" if gates else f"{bits}"


# The verdict alone for a proof, with its reason otherwise.
def short(verdict):
    if verdict.startswith("EQUIVALENT"):
        return verdict.split(":", 1)[0]
    return verdict if len(verdict) <= 90 else verdict[:87] + "..."


# RESULTS
rows = []
failures = []
for unit in units:
    path = f"{folder}/{unit}/result.txt"
    fields = {}
    try:
        for line in open(path):
            if "=" not in line:
                sys.exit(f"unit_summary.py: unparsed line in {path}: {line.rstrip()}")
            key, value = line.rstrip("\n").split("=", 1)
            fields[key] = value
    except OSError:
        fields = {"step": "no result"}
    step = fields.get("step", "no step")
    release = fields.get("release_exit", "-")
    netlist = fields.get("netlist_exit", "-")
    expected = "open" if unit in open_units else "proof"
    if step != "done":
        outcome = f"not run ({step} failed)"
        failures.append(unit)
    elif netlist != "0":
        outcome = "netlist not proved against its RTL"
        failures.append(unit)
    elif release == "0":
        outcome = "proved" if expected == "proof" else "proved, though listed as open"
    elif expected == "open":
        outcome = "not proved, listed as open"
    else:
        outcome = "NOT PROVED"
        failures.append(unit)
    rows.append((unit, fields.get("golden", "-"),
                 registers(f"{folder}/{unit}/in/ref.v"), registers(f"{folder}/{unit}/self/in/ref.v"),
                 release, fields.get("release_seconds", "-"), netlist, fields.get("netlist_seconds", "-"),
                 outcome, short(fields.get("release_verdict", "-"))))

header = ("unit", "release 1.0 top", "regs 1.0", "regs 1.2", "1.0 exit", "time s", "RTL exit", "time s",
          "outcome", "verdict against release 1.0")
widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
         for row in [header] + rows]
lines.insert(1, "  ".join("-" * width for width in widths))
lines.append("")
lines.append("regs: register bits of the unit's RTL, and clock gates (g)")
lines.append("1.0 exit: the netlist against release 1.0's RTL; RTL exit: the netlist against its own RTL")
if failures:
    lines.append(f"FAIL: {' '.join(failures)}")
else:
    lines.append(f"PASS: {len(units) - len(open_units)} units proved, {len(open_units)} listed as open")
text = "\n".join(lines) + "\n"
open(f"{folder}/summary.txt", "w").write(text)
print(text, end="")
sys.exit(1 if failures else 0)
