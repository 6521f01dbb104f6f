#!/usr/bin/env python3
import argparse
import os
import re
import sys

REFRESH_WORDS = 2048            # refresh budget is 2048 / LANES + 64 cycles
REFRESH_FILL = 64
STROBE_LIMIT = 6

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")
FAILED = re.compile(r"BENCH FAIL|MISMATCH|%Error|Assertion failed|error:")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError(f"can't read {path}: {error}")


# LANES
# The top instantiates the partition without an override, so the default of
# the partition's parameter is the built value.
def built_lanes(partition):
    text = re.sub(r"//[^\n]*", "", read_text(partition))
    defaults = re.findall(r"\bparameter\s+(?:int\s+)?LANES\s*=\s*(\d+)", text)
    if len(defaults) != 1:
        raise InputError(f"{partition}: found {len(defaults)} defaults of LANES, expected one")
    return int(defaults[0])


def check_no_override(top):
    if re.search(r"\bttd_partition\s*#", re.sub(r"//[^\n]*", "", read_text(top))):
        raise InputError(f"{top}: ttd_partition is instantiated with a parameter override")


# LOGS
def read_log(path):
    """Figures of a workload run whose bench passed, and the lanes it was told."""
    figures = {}
    lanes = None
    own_lines = []
    for line in read_text(path).splitlines():
        if FAILED.search(line):
            raise InputError(f"{path}: the run failed: {line.strip()}")
        told = re.search(r"refresh limit \d+ cycles at (\d+) lanes", line)
        if told:
            lanes = int(told.group(1))
        match = FIGURE.match(line)
        if match:
            name, value = match.group(1), int(match.group(2))
            if name in figures and figures[name] != value:
                raise InputError(f"{path}: FIGURE {name} given twice, {figures[name]} and {value}")
            figures[name] = value
        # Verilator's closing report starts with "- ".
        if line.strip() and not line.startswith("- "):
            own_lines.append(line.strip())
    if not own_lines or own_lines[-1] != "BENCH PASS":
        raise InputError(f"{path}: no closing BENCH PASS")
    for name in ("refresh_cycles", "strobe_cycles"):
        if name not in figures:
            raise InputError(f"{path}: no FIGURE {name}")
    if lanes is None:
        raise InputError(f"{path}: the run does not say its lane count")
    return figures, lanes


def parse():
    parser = argparse.ArgumentParser(
        description="Holds the workload runs' refresh and strobe figures to the specification's limits.",
        epilog="Exit status 0 when every figure is met, 1 on a miss, 2 when an input can't be read.")
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LOG", "PARTITION_RTL"),
                        help="a workload run's log and the partition RTL it was built from")
    parser.add_argument("--top-rtl", required=True)
    parser.add_argument("--source", action="append", default=[], help="an RTL or bench file the runs must be newer than")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def main(arguments):

    check_no_override(arguments.top_rtl)

    # A log older than a source no longer tells of the design.
    for path, _ in arguments.run:
        if not os.path.isfile(path):
            raise InputError(f"no log {path}; make test and make test-lanes4 write them")
        for source in arguments.source:
            if os.path.getmtime(source) > os.path.getmtime(path):
                raise InputError(f"{path} is older than {source}; run the bench again")

    lines = [
        f"bench figures of the workload runs, limits: refresh_cycles at most 2048 / LANES + {REFRESH_FILL}, "
        f"strobe_cycles at most {STROBE_LIMIT}",
        "LANES is the default in the partition RTL that each run was built from.",
        "The bench itself fails a run where the eight rdo<i>_bank do not change in the same cycle.",
        "",
    ]
    width = max(len(path) for path, _ in arguments.run)
    lines.append(f"{'log':<{width}} {'LANES':>5} {'refresh':>8} {'limit':>6} {'strobe':>7}")
    misses = 0
    for path, partition in arguments.run:
        lanes = built_lanes(partition)
        figures, told = read_log(path)
        if told != lanes:
            raise InputError(f"{path}: the run was told {told} lanes, {partition} builds {lanes}")
        refresh_limit = REFRESH_WORDS / lanes + REFRESH_FILL
        refresh, strobe = figures["refresh_cycles"], figures["strobe_cycles"]
        verdict = "pass" if refresh <= refresh_limit and strobe <= STROBE_LIMIT else "FAIL"
        misses += verdict == "FAIL"
        lines.append(f"{path:<{width}} {lanes:>5} {refresh:>8} {int(refresh_limit):>6} {strobe:>7}  {verdict}")
    lines.append(f"bench figures: {'every limit met' if not misses else f'{misses} misses'}")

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
    print(f"bench_figures: {problem}", file=sys.stderr)
    with open(arguments.report, "w") as report:
        report.write(f"bench_figures: could not run: {problem}\n")
    sys.exit(2)
