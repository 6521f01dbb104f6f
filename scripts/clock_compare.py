#!/usr/bin/env python3
import argparse
import os
import re
import sys

PARTITIONS = [f"u_part{index}" for index in range(8)]
OWNERS = ["top"] + PARTITIONS

HEADER = re.compile(r"^clock report of palila_ttd, corner (\S+), mode (\S+)$")
VERDICT = re.compile(r"^clock report (\S+) (\S+): (every limit met|\d+ misses)$")
NETLISTS = re.compile(r"^netlists: (\S+), (\S+)$")
PARASITICS = re.compile(r"^parasitics: (\S+), (\S+) under each u_part<i>$")
ROW = re.compile(r"^(top|u_part\d)\s+(\d+)\s+(-|-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)$")
SIGNOFF_SPEF = re.compile(r"(^|/)parasitics/SS\.spef$")


class InputError(Exception):
    pass


# REPORTS
def read_report(path, corner, mode):
    """Clock pin arrival of each partition, and flops and mean arrival of each owner."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    if not lines:
        raise InputError(f"{path} is empty")
    header = HEADER.match(lines[0])
    if not header or header.groups() != (corner, mode):
        raise InputError(f"{path}: first line is not the header of {corner} {mode}: {lines[0]}")
    verdict = VERDICT.match(lines[-1])
    if not verdict or verdict.groups()[:2] != (corner, mode):
        raise InputError(f"{path}: the session did not end on its verdict line: {lines[-1]}")

    report = {"path": path, "rows": {}}
    for line in lines[1:-1]:
        found = NETLISTS.match(line)
        if found:
            report["netlists"] = found.groups()
            continue
        found = PARASITICS.match(line)
        if found:
            report["parasitics"] = found.groups()
            continue
        found = ROW.match(line)
        if found:
            owner, flops, pin, _, mean, _ = found.groups()
            if owner in report["rows"]:
                raise InputError(f"{path}: two rows for {owner}")
            if (pin == "-") != (owner == "top"):
                raise InputError(f"{path}: clock pin arrival of {owner} not understood: {line}")
            report["rows"][owner] = (int(flops), None if pin == "-" else float(pin), float(mean))
        elif line.split()[0] in OWNERS:
            raise InputError(f"{path}: row not understood: {line}")
    for key in ("netlists", "parasitics"):
        if key not in report:
            raise InputError(f"{path}: no line naming the {key}")
    missing = [owner for owner in OWNERS if owner not in report["rows"]]
    if missing:
        raise InputError(f"{path}: no row for {', '.join(missing)}")
    return report


def check_inputs(report):
    """The inputs that a report names must exist and be older than it."""
    for name in report["netlists"] + report["parasitics"]:
        if not os.path.isfile(name):
            raise InputError(f"{report['path']} names {name}, which is missing")
        if os.path.getmtime(name) > os.path.getmtime(report["path"]):
            raise InputError(f"{report['path']} is older than {name}, run the clock report again")
    for name in report["parasitics"]:
        if not SIGNOFF_SPEF.search(name):
            raise InputError(f"{report['path']} was made with {name}, not with sign-off parasitics")


# COMPARISON
def main():
    parser = argparse.ArgumentParser(
        description="Compares the clock arrivals of an ECO's top with those of the release it was made from.",
        epilog="Exit status 0 when every arrival is within the limit, 1 on a move over it, 2 when a report can't be read.")
    parser.add_argument("--release", required=True, help="clock report of the released top")
    parser.add_argument("--eco", required=True, help="clock report of the ECO's top")
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        release = read_report(arguments.release, arguments.corner, arguments.mode)
        eco = read_report(arguments.eco, arguments.corner, arguments.mode)
        check_inputs(release)
        check_inputs(eco)
        partition = [os.path.realpath(report[key][1]) for report in (release, eco) for key in ("netlists", "parasitics")]
        if partition[:2] != partition[2:]:
            raise InputError("the reports were made with different partition netlists or parasitics: "
                             f"{release['netlists'][1]} and {release['parasitics'][1]} against "
                             f"{eco['netlists'][1]} and {eco['parasitics'][1]}")
    except (InputError, OSError, ValueError) as error:
        message = f"clock compare: could not run: {error}"
        with open(arguments.report, "w") as stream:
            stream.write(message + "\n")
        print(message)
        return 2

    lines = [f"clock arrivals of the ECO's top against the release, corner {arguments.corner}, mode {arguments.mode}",
             f"release: {arguments.release} ({release['netlists'][0]}, {release['parasitics'][0]})",
             f"ECO: {arguments.eco} ({eco['netlists'][0]}, {eco['parasitics'][0]})",
             f"partition: {eco['netlists'][1]}, {eco['parasitics'][1]}",
             "",
             f"{'arrival':<20} {'release ps':>11} {'ECO ps':>8} {'move ps':>8}"]
    misses = 0
    items = [(f"{owner}/clk pin", release["rows"][owner][1], eco["rows"][owner][1]) for owner in PARTITIONS]
    items.append(("top flops, mean", release["rows"]["top"][2], eco["rows"]["top"][2]))
    for item, before, after in items:
        move = round(after - before, 1)
        verdict = "FAIL" if abs(move) > arguments.limit_ps else "pass"
        misses += verdict == "FAIL"
        lines.append(f"{item:<20} {before:>11.1f} {after:>8.1f} {move:>+8.1f}  {verdict}")
    lines.append("")
    lines.append(f"top flops: {release['rows']['top'][0]} in the release, {eco['rows']['top'][0]} in the ECO (not judged)")
    lines.append(f"limit: {arguments.limit_ps:g} ps either way")
    lines.append(f"clock compare: {misses} arrivals moved over the limit" if misses else
                 "clock compare: every arrival within the limit")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
