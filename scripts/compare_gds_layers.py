#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

GROUPS = ("base", "metal")
GEOMETRY_LIMIT = 20000          # changed instances of one cell that --geometry flattens


class InputError(Exception):
    pass


# LAYER NAMES
def read_layer_names(path):
    """(layer, datatype) to name, from a KLayout .lyp, or from a .lyt and the .lyp that it names."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"can't read the layer properties {path}: {error}")
    names = {}
    if root.tag == "technology":
        reference = root.findtext("layer-properties_file")
        if not reference:
            raise InputError(f"{path} names no layer properties file")
        names = read_layer_names(os.path.join(os.path.dirname(path), reference.strip()))

        # The layer maps of the .lyt's reader options name a few layers that
        # the .lyp leaves unnamed, such as the die area.
        for element in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", element.text or ""):
                names.setdefault((int(layer), int(datatype)), name)
        return names
    for entry in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise InputError(f"{path}: no named layer of the form layer/datatype")
    return names


def first_word(name):
    return re.split(r"[\s.]", name.strip())[0] if name else ""


# Vias are numbered by the metal below them, so V1 joins M1 and M2 and is
# the first via that routing draws.
def layer_group(name, first_metal):
    word = re.fullmatch(r"([MV])(\d+)", first_word(name).upper())
    if word:
        number = int(word.group(2))
        if (word.group(1) == "M" and number >= first_metal) or (word.group(1) == "V" and number >= first_metal - 1):
            return "metal"
    return "base"


# LAYOUTS
class Side:
    """One GDS file, read once, with each cell's own layers and the layers of its subtree."""

    def __init__(self, database, path, top_name):
        self.path = path
        self.layout = database.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise InputError(f"can't read {path}: {str(error).strip()}")
        top = self.layout.cell(top_name)
        if top is None:
            raise InputError(f"{path}: no cell {top_name}")
        self.top = top
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        reached = set(top.called_cells()) | {top.cell_index()}
        self.cells = {}
        self.own = {}
        self.subtree = {}
        for index in self.layout.each_cell_bottom_up():
            if index not in reached:
                continue
            cell = self.layout.cell(index)
            own = {key for key, layer in self.layers.items() if not cell.shapes(layer).is_empty()}
            subtree = set(own)
            for child in cell.each_child_cell():
                subtree |= self.subtree[self.layout.cell(child).name]
            self.cells[cell.name] = cell
            self.own[cell.name] = own
            self.subtree[cell.name] = subtree

    # The text of an instance holds its transformation and array after the
    # cell index, which differs between files, so the index is swapped for
    # the master's name.
    def key(self, instance):
        placement = instance.cell_inst
        return self.names[placement.cell_index], str(placement).split(" ", 1)[1]

    def instances(self, cell):
        return Counter(self.key(instance) for instance in cell.each_inst())

    def windows(self, database, cell, keys, windows):
        """Adds the boxes of the instances with these keys to the windows of each layer that they draw."""
        for instance in cell.each_inst():
            key = self.key(instance)
            if key in keys:
                box = instance.bbox()
                for layer in self.subtree[key[0]]:
                    windows.setdefault(layer, database.Region()).insert(box)

    def flat(self, database, name, layer, windows):
        """The cell's shapes and texts on a layer, flattened, inside the windows."""
        if layer not in self.layers:
            return database.Region(), []
        shapes = database.RecursiveShapeIterator(self.layout, self.cells[name], self.layers[layer], windows)
        region = database.Region(shapes) & windows
        texts = database.Texts(shapes.dup()).interacting(windows)
        return region, sorted(str(text) for text in texts.each())


def shapes_differ(database, shapes_a, shapes_b):
    if not (database.Region(shapes_a) ^ database.Region(shapes_b)).is_empty():
        return True
    texts_a = sorted(str(text) for text in database.Texts(shapes_a).each())
    texts_b = sorted(str(text) for text in database.Texts(shapes_b).each())
    return texts_a != texts_b


# COMPARISON
def compare(database, side_a, side_b, geometry):
    """Layers changed, each with the cells where the change was seen, the layers that changed
    instances mark but whose shapes are the same, and the instance changes per cell."""
    changed = {}
    kept = {}
    instance_changes = []
    for name in sorted(set(side_a.cells) | set(side_b.cells)):
        if name not in side_a.cells or name not in side_b.cells:
            continue  # reached through its parent's instance list
        cell_a, cell_b = side_a.cells[name], side_b.cells[name]
        for key in side_a.own[name] | side_b.own[name]:
            if key not in side_a.own[name] or key not in side_b.own[name] or \
               shapes_differ(database, cell_a.shapes(side_a.layers[key]), cell_b.shapes(side_b.layers[key])):
                changed.setdefault(key, set()).add(name)
        keys_a, keys_b = side_a.instances(cell_a), side_b.instances(cell_b)
        if dict.__eq__(keys_a, keys_b):
            continue
        removed, added = keys_a - keys_b, keys_b - keys_a
        masters = Counter()
        marked = set()
        for key, count in removed.items():
            masters[key[0]] += count
            marked |= side_a.subtree[key[0]]
        for key, count in added.items():
            masters[key[0]] += count
            marked |= side_b.subtree[key[0]]

        # Only the changed instances' boxes are flattened, and only up to a
        # limit, because a new placement of the top would flatten most of its
        # 760,000 instances on every layer. Past the limit every marked layer
        # counts as changed.
        checked = geometry and sum(removed.values()) + sum(added.values()) <= GEOMETRY_LIMIT
        instance_changes.append((name, sum(removed.values()), sum(added.values()), masters, geometry and not checked))
        windows = {}
        if checked:
            side_a.windows(database, cell_a, removed, windows)
            side_b.windows(database, cell_b, added, windows)
        for layer in marked:
            if checked:
                windows[layer].merge()
                region_a, texts_a = side_a.flat(database, name, layer, windows[layer])
                region_b, texts_b = side_b.flat(database, name, layer, windows[layer])
                if (region_a ^ region_b).is_empty() and texts_a == texts_b:
                    kept.setdefault(layer, set()).add(name)
                    continue
            changed.setdefault(layer, set()).add(f"{name} instances")
    return changed, kept, instance_changes


def expected_layers(tokens, layers, names, groups):
    """Layers that --expect-unchanged selects: a group, a kit name such as M1, a layer number or layer/datatype."""
    selected = set()
    for token in tokens:
        if token.lower() in GROUPS:
            selected |= {key for key in layers if groups[key] == token.lower()}
            continue
        number = re.fullmatch(r"(\d+)(?:/(\d+))?", token)
        if number:
            matches = {key for key in set(layers) | set(names) if key[0] == int(number.group(1))
                       and (number.group(2) is None or key[1] == int(number.group(2)))}
        else:
            matches = {key for key in set(layers) | set(names)
                       if first_word(names.get(key, "")).upper() == token.upper()}
        if not matches:
            raise InputError(f"--expect-unchanged {token}: no such layer in the layer properties or either file")
        selected |= matches & set(layers)
    return selected


# REPORT
def table(side_a, side_b, names, groups, changed, kept, instance_changes, first_metal, geometry):
    layers = sorted(set().union(*side_a.subtree.values(), *side_b.subtree.values()))
    top_a, top_b = side_a.top.name, side_b.top.name
    lines = [
        f"GDS layers of {top_a}",
        f"A: {side_a.path} ({len(side_a.cells)} cells under {top_a})",
        f"B: {side_b.path} ({len(side_b.cells)} cells under {top_b})",
        f"Metal layers are V{first_metal - 1} and M{first_metal} upward. Every other layer, and every layer that "
        f"the layer properties do not name, is a base layer.",
        "Each cell's own shapes are compared per layer by geometry (XOR) and by text, and its instance list by "
        "master, transformation and array. A changed instance marks every layer that its master's subtree draws"
        + (", and a marked layer counts as changed only where the cell's flattened shapes differ inside the "
           "changed instances' boxes. " if geometry else ". ")
        + "Properties and cells that the top does not reach are not compared.",
        "",
    ]
    width = max([len(names.get(key, "")) for key in layers] + [len("(unnamed)")])
    lines.append(f"{'layer':<8} {'name':<{width}} {'group':<5} {'in A':<4} {'in B':<4} {'result':<9} where")
    for key in layers:
        in_a = key in side_a.subtree[top_a]
        in_b = key in side_b.subtree[top_b]
        where = sorted(changed.get(key, ()))
        shown = ", ".join(where[:3]) + (f" and {len(where) - 3} more" if len(where) > 3 else "")
        if not where and kept.get(key):
            shown = f"same shapes at the changed instances of {', '.join(sorted(kept[key]))}"
        lines.append(f"{f'{key[0]}/{key[1]}':<8} {names.get(key, '(unnamed)'):<{width}} "
                     f"{groups[key]:<5} {'yes' if in_a else 'no':<4} {'yes' if in_b else 'no':<4} "
                     f"{'changed' if where else 'unchanged':<9} {shown}".rstrip())
    lines.append("")
    if instance_changes:
        lines.append("instance lists that changed:")
        for name, removed, added, masters, unchecked in instance_changes:
            shown = ", ".join(f"{master}: {count}" for master, count in masters.most_common(5))
            more = f" and {len(masters) - 5} more masters" if len(masters) > 5 else ""
            lines.append(f"  {name}: {removed} removed, {added} added ({shown}{more})")
            if unchecked:
                lines.append(f"    more than {GEOMETRY_LIMIT} changed instances, so their shapes were not compared "
                             f"and every layer that they draw counts as changed")
    else:
        lines.append("instance lists that changed: none")
    for group in GROUPS:
        members = [key for key in layers if groups[key] == group]
        hits = [key for key in members if changed.get(key)]
        listed = ", ".join(f"{first_word(names.get(key, ''))} {key[0]}/{key[1]}".strip() for key in hits)
        lines.append(f"{group} layers: {len(hits)} of {len(members)} changed" + (f" ({listed})" if hits else ""))
    return lines


def parse():
    parser = argparse.ArgumentParser(
        description="Compares two GDS files layer by layer, cell by cell below a top cell.",
        epilog="Exit status 0 when the comparison ran, 1 when a layer named by --expect-unchanged changed, "
               "2 when an input can't be read or the top cell is missing.")
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--top", required=True, help="top cell, in both files")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout .lyp, or a .lyt that names one")
    parser.add_argument("--first-routed-metal", default="M2", help="lowest metal that routing draws (default M2)")
    parser.add_argument("--expect-unchanged", nargs="+", default=[], metavar="LAYERS",
                        help="base, metal, a kit name such as M1, a layer number or layer/datatype")
    parser.add_argument("--geometry", action="store_true",
                        help="count a layer that changed instances mark as changed only where the cell's flattened "
                             f"shapes differ inside those instances' boxes, in cells with at most {GEOMETRY_LIMIT} "
                             "changed instances")
    parser.add_argument("--report", help="also write the table here")
    return parser.parse_args()


def main(arguments):
    started = time.monotonic()
    try:
        import klayout.db as database
    except ImportError as error:
        raise InputError(f"no klayout Python module in {sys.executable}: {error}")

    first = re.fullmatch(r"[Mm](\d+)", arguments.first_routed_metal)
    if not first or int(first.group(1)) < 1:
        raise InputError(f"--first-routed-metal {arguments.first_routed_metal}: expected a metal such as M2")
    first_metal = int(first.group(1))
    names = read_layer_names(arguments.layer_properties)

    side_a = Side(database, arguments.gds_a, arguments.top)
    side_b = Side(database, arguments.gds_b, arguments.top)
    if abs(side_a.layout.dbu - side_b.layout.dbu) > 1e-12:
        raise InputError(f"database units differ: {side_a.layout.dbu} um in A, {side_b.layout.dbu} um in B")

    changed, kept, instance_changes = compare(database, side_a, side_b, arguments.geometry)
    layers = set().union(*side_a.subtree.values(), *side_b.subtree.values())
    groups = {key: layer_group(names.get(key, ""), first_metal) for key in layers | set(names)}
    expected = expected_layers(arguments.expect_unchanged, layers, names, groups)

    lines = table(side_a, side_b, names, groups, changed, kept, instance_changes, first_metal, arguments.geometry)
    status = 0
    if arguments.expect_unchanged:
        broken = sorted(key for key in expected if changed.get(key))
        if broken:
            status = 1
            lines.append(f"FAIL  expected unchanged ({' '.join(arguments.expect_unchanged)}), changed: "
                         + ", ".join(f"{key[0]}/{key[1]}" for key in broken))
        else:
            lines.append(f"pass  expected unchanged ({' '.join(arguments.expect_unchanged)}): "
                         f"{len(expected)} layers, none changed")
    lines.append(f"compared in {time.monotonic() - started:.1f} s")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    return status


if __name__ == "__main__":
    arguments = parse()
    try:
        sys.exit(main(arguments))
    except InputError as error:
        problem = str(error)
    except (RuntimeError, ValueError, KeyError, OSError) as error:
        problem = f"can't compare: {error!r}"
    print(f"compare_gds_layers: {problem}", file=sys.stderr)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"compare_gds_layers: could not run: {problem}\n")
    sys.exit(2)
