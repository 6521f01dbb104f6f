# Usage: python3 match_boxes_1.0.py NETLIST BOXES GOLDEN_BOXES COPY
# Writes a copy of a netlist whose units are boxes, in which each box takes
# the name that release 1.0's reference gives it in GOLDEN_BOXES, where both
# releases build it with the same parameters. A box pin that release 1.0's
# unit lacks is dropped only where it is scan_en and carries the scan_en port
# itself, which the job holds at 0.
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: match_boxes_1.0.py NETLIST BOXES GOLDEN_BOXES COPY")
source, boxes, golden_boxes, copy = sys.argv[1:]
text = open(source).read()


# BOXES BY MODULE, WITH THEIR PINS AND PARAMETERS
def read_boxes(path):
    found = {}
    content = open(path).read()
    parameters = dict(re.findall(r"^// (\w+): \w+ (.*)$", content, re.M))
    for match in re.finditer(r"module (\w+)\((.*?)\);", content, re.S):
        name = match.group(1)
        pins = [pin.strip() for pin in match.group(2).split(",")]
        found[name.split("__")[0]] = (name, pins, parameters.get(name, ""))
    if not found:
        sys.exit(f"no boxes in {path}")
    return found


golden = read_boxes(golden_boxes)
candidate = {name: parameters for name, _, parameters in read_boxes(boxes).values()}

# INSTANCES
count = 0
dropped = 0


def rename(match):
    global count, dropped
    master, instance, body = match.group(1), match.group(2), match.group(3)
    base = master.split("__")[0]
    if base not in golden:
        return match.group(0)
    name, pins, parameters = golden[base]
    if candidate.get(master) != parameters:
        sys.exit(f"{instance}: {master} is not built with the parameters of release 1.0's {name}")
    used = re.findall(r"\.(\w+)\(", body)
    for pin in used:
        if pin in pins:
            continue
        if pin != "scan_en" or not re.search(r"\.scan_en\(\s*scan_en\s*\)", body):
            sys.exit(f"{instance}: pin {pin} is not on release 1.0's {base}")
        body = re.sub(r",?\s*\.scan_en\(\s*scan_en\s*\)", "", body, count=1)
        dropped += 1
    if body.lstrip().startswith(","):
        body = body.replace(",", "", 1)
    count += 1
    return f"\n  {name} {instance} ({body}\n  );"


text = re.sub(r"\n  (\w+) (\\\S+ |\S+) \((.*?)\n  \);", rename, text, flags=re.S)
if count == 0:
    sys.exit(f"no instance of a box of {boxes} in {source}")
open(copy, "w").write(text)
print(f"{count} boxes named as in release 1.0, {dropped} scan_en pins dropped")
