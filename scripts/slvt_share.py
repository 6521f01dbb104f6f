#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 32.0
PARTITION = "ttd_partition"
INSTANCES = 8

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fakeram\w*$")
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^{IDENTIFIER}\s+(?:#\s*\(.*?\)\s*)?{IDENTIFIER}\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam)\b")


class InputError(Exception):
    pass


# NETLIST
def read_netlist(path):
    """Instance counts by master for each module of a structural netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"can't read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        if not body.strip():
            continue
        header = re.match(rf"\s*module\s+{IDENTIFIER}", body)
        if not header:
            raise InputError(f"{path}: text outside a module: {body.strip()[:60]!r}")
        counts = Counter()
        statements = body[header.end():].split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement or DECLARATION.match(statement):
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise InputError(f"{path}: can't read the statement {statement[:60]!r}")
            counts[match.group(1)] += 1
        modules[header.group(1)] = counts
    if not modules:
        raise InputError(f"{path}: no module")
    return modules


def flatten(modules, name, seen=()):
    """Leaf masters under module name, counted through its submodules."""
    if name in seen:
        raise InputError(f"module {name} instantiates itself")
    total = Counter()
    for master, count in modules[name].items():
        if master in modules:
            for leaf, inner in flatten(modules, master, seen + (name,)).items():
                total[leaf] += inner * count
        else:
            total[master] += count
    return total


# COUNTS
def classify(masters):
    """Standard cells by threshold voltage, and what was left out."""
    cells = Counter()
    physical = Counter()
    other = Counter()
    for master, count in masters.items():
        match = STANDARD_CELL.match(master)
        if PHYSICAL_ONLY.match(master):
            physical[master] += count
        elif match:
            cells[match.group(1)] += count
        elif MACRO.match(master):
            other[master] += count
        else:
            raise InputError(f"{master} is neither a kit cell, a macro nor the partition")
    return cells, physical, other


def share(cells):
    total = sum(cells.values())
    return (100.0 * cells["SL"] / total if total else None), total


def parse():
    parser = argparse.ArgumentParser(
        description="Share of SLVT cells per level and over the whole design.",
        epilog="Exit status 0 when every share is within the limit, 1 on a miss, 2 when an input can't be read.")
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--partition", required=True, help="the partition's netlist")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def main(arguments):

    top_modules = read_netlist(arguments.top)
    partition_modules = read_netlist(arguments.partition)
    if "palila_ttd" not in top_modules:
        raise InputError(f"{arguments.top} has no module palila_ttd")
    if PARTITION not in partition_modules:
        raise InputError(f"{arguments.partition} has no module {PARTITION}")
    top_masters = flatten(top_modules, "palila_ttd")
    placements = top_masters.pop(PARTITION, 0)
    if placements != INSTANCES:
        raise InputError(f"the top places {placements} partitions, not {INSTANCES}")
    top_cells, top_physical, top_other = classify(top_masters)
    part_cells, part_physical, part_other = classify(flatten(partition_modules, PARTITION))
    whole = Counter(top_cells)
    for vt, count in part_cells.items():
        whole[vt] += INSTANCES * count

    lines = [
        f"SLVT share, limit {LIMIT_PCT:.0f}% of the standard cells",
        f"netlists: {arguments.top}, {arguments.partition}",
        "Fill, decap and tap cells are left out. SRAM macros and the partition are no standard cells.",
        "",
        f"{'level':<28} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}",
    ]
    misses = 0
    for label, cells in (("top's own cells", top_cells),
                         ("ttd_partition", part_cells),
                         (f"whole (top + {INSTANCES} x partition)", whole)):
        percent, total = share(cells)
        if percent is None:
            raise InputError(f"{label}: no standard cell")
        verdict = "pass" if percent <= LIMIT_PCT else "FAIL"
        misses += verdict == "FAIL"
        lines.append(f"{label:<28} {total:>8} {cells['R']:>8} {cells['L']:>8} {cells['SL']:>8} "
                     f"{percent:>6.1f}%  {verdict}")
        if cells["SRAM"]:
            lines.append(f"{'':<28} ({cells['SRAM']} SRAM-flavour cells counted as not SLVT)")
    lines.append("")
    for label, physical in (("top", top_physical), ("ttd_partition", part_physical)):
        left_out = ", ".join(f"{count} {master}" for master, count in sorted(physical.items())) or "none in the netlist"
        lines.append(f"left out of {label}: {left_out}")
    lines.append(f"macros: top {sum(top_other.values())}, partition {sum(part_other.values())}")
    lines.append(f"slvt share: {'every share within the limit' if not misses else f'{misses} misses'}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(arguments.report, "w") as report:
        report.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    arguments = parse()
    try:
        sys.exit(main(arguments))
    except InputError as error:
        problem = str(error)
    except (ValueError, IndexError, KeyError, OSError) as error:
        problem = f"can't read the inputs: {error!r}"
    print(f"slvt_share: {problem}", file=sys.stderr)
    with open(arguments.report, "w") as report:
        report.write(f"slvt_share: could not run: {problem}\n")
    sys.exit(2)
