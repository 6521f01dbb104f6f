#!/usr/bin/env python3
"""Spare cells of a routed level: counts, spread and connections, from its DEF."""
import argparse
import math
import re
import sys

MIX = {
    "inv0": "INVx1", "inv1": "INVx1", "nand0": "NAND2x1", "nand1": "NAND2x1",
    "nor0": "NOR2x1", "nor1": "NOR2x1", "and": "AND2x2", "or": "OR2x2",
    "aoi22": "AOI22x1", "oai22": "OAI22x1", "xor": "XOR2x2", "buf": "BUFx4",
    "flop": "SDFHx1", "tie": "TIELOx1",
}
INPUTS = {
    "INVx1": ["A"], "NAND2x1": ["A", "B"], "NOR2x1": ["A", "B"], "AND2x2": ["A", "B"],
    "OR2x2": ["A", "B"], "AOI22x1": ["A1", "A2", "B1", "B2"], "OAI22x1": ["A1", "A2", "B1", "B2"],
    "XOR2x2": ["A", "B"], "BUFx4": ["A"],
}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")


class Failure(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not (units and die and components and nets):
        raise Failure(f"{path}: no units, die area, components or nets")
    scale = float(units.group(1))
    cells = {}
    for record in components.group(1).split(";"):
        record = " ".join(record.split())
        if not record:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", record)
        if not match:
            raise Failure(f"{path}: unparsed component '{record[:80]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", rest)
        status, x, y = (place.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale) if place \
            else ("UNPLACED", None, None)
        cells[name.replace("\\", "")] = {"master": master, "status": status, "x": x, "y": y}
    pins = {}
    for record in nets.group(1).split(";"):
        record = " ".join(record.split())
        match = re.match(r"- (\S+)(.*)", record)
        if not match:
            continue
        net, rest = match.groups()
        connections = re.findall(r"\( (\S+) (\S+) \)", rest.split(" + ")[0])
        for instance, pin in connections:
            pins[(instance.replace("\\", ""), pin)] = net.replace("\\", "")
    box = [int(value) / scale for value in die.groups()]
    return cells, pins, box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--tile-um", type=float, default=30.0, help="partition floor tile")
    parser.add_argument("--spine-um", type=float, default=60.0, help="top floor segment")
    parser.add_argument("--flop-um", type=float, default=50.0, help="clock sink radius of a spare flop")
    parser.add_argument("--halo-um", type=float, default=0.54, help="top: halo west of the first partition")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        cells, pins, die = read_def(args.def_path)
    except Failure as failure:
        print(f"FAIL  {failure}")
        return 2

    failures = []
    groups = {}
    logic = []
    level_cells = 0
    sinks = []
    partitions = []
    for name, cell in cells.items():
        master = cell["master"]
        spare = SPARE.match(name)
        if spare:
            groups.setdefault(int(spare.group(1)), {})[spare.group(2)] = name
            continue
        if master == "ttd_partition":
            partitions.append(cell)
            continue
        if PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        level_cells += 1
        logic.append((cell["x"], cell["y"], name))
        if re.match(r"^(SDF|DFF|ICG|DHL|DLL)", master):
            sinks.append((cell["x"], cell["y"]))
    if not groups:
        print("FAIL  no spare cells in the DEF")
        return 1

    # MIX, NAMES, PLACEMENT AND TIES
    by_instance = {}
    for (instance, pin), net in pins.items():
        if SPARE.match(instance):
            by_instance.setdefault(instance, {})[pin] = net
    centres = {}
    spare_count = 0
    for group, members in sorted(groups.items()):
        for cell_name, instance in members.items():
            wanted = MIX.get(cell_name)
            master = cells[instance]["master"]
            if wanted is None:
                failures.append(f"{instance}: no cell of the mix is named {cell_name}")
            elif not master.startswith(wanted + "_ASAP7_75t_R"):
                failures.append(f"{instance}: {master}, wanted {wanted} RVT")
            if cells[instance]["status"] not in ("FIXED", "FIRM"):
                failures.append(f"{instance}: {cells[instance]['status']}, wanted fixed")
        missing = [cell for cell in MIX if cell != "flop" and cell not in members]
        if missing:
            failures.append(f"spare_{group}: missing {' '.join(missing)}")
            continue
        spare_count += len(members)
        low = pins.get((members["tie"], "L"))
        if low is None:
            failures.append(f"spare_{group}: the tie drives no net")
        for cell_name, instance in members.items():
            if cell_name in ("tie", "flop"):
                continue
            for pin in INPUTS.get(MIX[cell_name], []) if cell_name in MIX else []:
                net = by_instance.get(instance, {}).get(pin)
                if net != low:
                    failures.append(f"{instance}/{pin}: on {net or 'no net'}, not tied low")
        xs = [cells[instance]["x"] for instance in members.values()]
        ys = [cells[instance]["y"] for instance in members.values()]
        centres[group] = (sum(xs) / len(xs), sum(ys) / len(ys))
        if "flop" in members:
            flop = members["flop"]
            if pins.get((flop, "D")) != low:
                failures.append(f"{flop}/D: not tied low")
            for pin in ("CLK", "SE", "SI", "QN"):
                if (flop, pin) not in pins:
                    failures.append(f"{flop}/{pin}: not connected")
        else:
            x, y = centres[group]
            near = [sink for sink in sinks if math.hypot(sink[0] - x, sink[1] - y) <= args.flop_um]
            if near:
                failures.append(f"spare_{group}: no flop, with {len(near)} clock sinks within {args.flop_um:g} um")

    # SHARE
    share = 100.0 * spare_count / (level_cells + spare_count)
    lines = [f"level {args.level}: {len(groups)} groups, {spare_count} spare cells, "
             f"{level_cells} other cells, {share:.2f}% of the level's cells",
             f"flops: {sum('flop' in members for members in groups.values())}"]
    if share < 1.0:
        failures.append(f"spares are {share:.2f}% of the level's cells, under 1%")

    # REGIONS AND FLOORS
    if args.level == "top":
        if len(partitions) != 8:
            failures.append(f"{len(partitions)} partitions in the DEF, expected 8")
            west_edge = spine_top = 0.0
        else:
            west_edge = min(cell["x"] for cell in partitions) - args.halo_um
            spine_top = min(cell["y"] for cell in partitions) - args.halo_um
        regions = {"west": 0, "spine": 0, "elsewhere": 0}
        for x, y in centres.values():
            if x < west_edge:
                regions["west"] += 1
            elif y < spine_top:
                regions["spine"] += 1
            else:
                regions["elsewhere"] += 1
        lines.append("groups by region: " + ", ".join(f"{name} {count}" for name, count in regions.items()))
        if regions["elsewhere"]:
            failures.append(f"{regions['elsewhere']} groups outside the west region and the spine")
        start = west_edge
        while start < die[2] - 1e-6:
            end = min(start + args.spine_um, die[2])
            if not any(start <= x < end and y < spine_top for x, y in centres.values()):
                failures.append(f"spine {start:.1f} to {end:.1f} um: no group")
            start = end
    else:
        lines.append(f"groups by region: partition {len(groups)}")
        x = die[0]
        while x < die[2]:
            y = die[1]
            while y < die[3]:
                inside = [cell for cell in logic if x <= cell[0] < x + args.tile_um and y <= cell[1] < y + args.tile_um]
                covered = any(x <= cx < x + args.tile_um and y <= cy < y + args.tile_um for cx, cy in centres.values())
                if inside and not covered:
                    failures.append(f"tile ({x:.0f}, {y:.0f}) um: {len(inside)} logic cells and no group")
                y += args.tile_um
            x += args.tile_um

    # DISTANCE
    # At the top, the north port buffers stand in rows that hold no spares,
    # so the distance is given without them too.
    farthest = 0.0
    farthest_below = 0.0
    for x, y, name in logic:
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        farthest = max(farthest, nearest)
        if not name.startswith("port_rdo"):
            farthest_below = max(farthest_below, nearest)
    lines.append(f"farthest logic cell from its nearest group: {farthest:.1f} um")
    if args.level == "top":
        lines.append(f"farthest logic cell from its nearest group, north port buffers aside: {farthest_below:.1f} um")

    for failure in failures:
        lines.append(f"FAIL  {failure}")
    lines.append("spares: FAIL" if failures else "spares: PASS")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
