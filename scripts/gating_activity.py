#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import ChainError, kit_directions, kit_models, library, read_netlists  # noqa: E402

CLOCK = "clk"
GATE_CELL = re.compile(r"^ICG")
FLOP_CELL = re.compile(r"^(SDF|DFF)")
MACRO_CELL = re.compile(r"^fakeram")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")
BENCH_FAULT = re.compile(r"BENCH FAIL|MISMATCH|%Error|Assertion failed|error:")


class InputError(Exception):
    """The check can't run."""


class CheckFailure(Exception):
    """The check ran and found a fault."""


# EXPRESSIONS
# Conditions are written in Verilog's operators and precedence. A path names
# a term, a bound index or a signal of the netlist, and may carry index
# expressions in brackets, such as g_lane[k] or index[4*i+3:4*i].
OPERATORS = ("==", "!=", "<=", ">=", "<", ">", "~", "&", "|", "^", "?", ":", "(", ")")
LEVELS = (("|",), ("^",), ("&",), ("==", "!="), ("<", "<=", ">", ">="))


def lex(text):
    items = []
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
        elif char.isdigit():
            end = position
            while end < len(text) and text[end].isdigit():
                end += 1
            items.append(("number", int(text[position:end])))
            position = end
        elif char.isalpha() or char == "_":
            end = position
            while end < len(text):
                if text[end].isalnum() or text[end] in "_.":
                    end += 1
                elif text[end] == "[":
                    depth = 0
                    while end < len(text):
                        depth += {"[": 1, "]": -1}.get(text[end], 0)
                        end += 1
                        if depth == 0:
                            break
                    if depth:
                        raise InputError("unbalanced brackets in %r" % text)
                else:
                    break
            word = text[position:end]
            items.append(("any", word) if word == "any" else ("path", word))
            position = end
        else:
            for operator in OPERATORS:
                if text.startswith(operator, position):
                    items.append(("op", operator))
                    position += len(operator)
                    break
            else:
                raise InputError("unexpected %r in %r" % (char, text))
    return items


class ExpressionParser:
    def __init__(self, text):
        self.text = text
        self.items = lex(text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, value=None):
        item = self.peek()
        if item[0] is None or (value is not None and item[1] != value):
            raise InputError("expected %s in %r" % (value or "more", self.text))
        self.position += 1
        return item

    def parse(self):
        tree = self.conditional()
        if self.peek()[0] is not None:
            raise InputError("unexpected %r in %r" % (self.peek()[1], self.text))
        return tree

    def conditional(self):
        condition = self.binary(0)
        if self.peek() == ("op", "?"):
            self.take("?")
            first = self.conditional()
            self.take(":")
            second = self.conditional()
            return ["?", condition, first, second]
        return condition

    def binary(self, level):
        if level == len(LEVELS):
            return self.unary()
        tree = self.binary(level + 1)
        while self.peek()[0] == "op" and self.peek()[1] in LEVELS[level]:
            operator = self.take()[1]
            tree = [operator, tree, self.binary(level + 1)]
        return tree

    def unary(self):
        kind, value = self.peek()
        if (kind, value) == ("op", "~"):
            self.take()
            return ["~", self.unary()]
        if (kind, value) == ("op", "("):
            self.take()
            tree = self.conditional()
            self.take(")")
            return tree
        if kind == "number":
            self.take()
            return ["number", value]
        if kind == "any":
            self.take()
            variable = self.take()[1]
            self.take("(")
            tree = self.conditional()
            self.take(")")
            return ["any", variable, tree]
        if kind == "path":
            self.take()
            return ["path", value]
        raise InputError("unexpected %r in %r" % (value, self.text))


def parse_expression(text):
    return ExpressionParser(text).parse()


def split_path(path):
    """Identifier runs and bracket contents of a path, in order."""
    parts = []
    position = 0
    while position < len(path):
        if path[position] == "[":
            depth = 0
            end = position
            while True:
                depth += {"[": 1, "]": -1}.get(path[end], 0)
                end += 1
                if depth == 0:
                    break
            parts.append(("index", path[position + 1:end - 1]))
            position = end
        else:
            end = position
            while end < len(path) and path[end] != "[":
                end += 1
            parts.append(("name", path[position:end]))
            position = end
    return parts


def arithmetic(text, bindings):
    if not re.fullmatch(r"[\w\s+\-*%()]+", text):
        raise InputError("index %r is not plain arithmetic" % text)
    try:
        return int(eval(text, {"__builtins__": {}}, dict(bindings)))
    except Exception as error:
        raise InputError("index %r: %s" % (text, error))


def render(path, bindings):
    """The path with every index evaluated; a final range comes back apart."""
    parts = split_path(path)
    text = ""
    selection = None
    for number, (kind, value) in enumerate(parts):
        if kind == "name":
            text += value
            continue
        if ":" in value:
            if number != len(parts) - 1:
                raise InputError("a range may only end the path %r" % path)
            high, low = value.split(":")
            selection = (arithmetic(high, bindings), arithmetic(low, bindings))
        else:
            text += "[%d]" % arithmetic(value, bindings)
    return text, selection


# INTENT TABLE
def read_intent(path):
    if not os.path.isfile(path):
        raise InputError("intent table %s is missing" % path)
    terms = {}
    rows = []
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text in ("# TERMS", "# GATES"):
                section = text[2:]
                continue
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 1)
            if len(fields) != 2:
                raise InputError("%s:%d: a row needs a name and a condition" % (path, number))
            name, condition = fields
            tree = parse_expression(condition)
            if section == "TERMS":
                match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[([a-z])\])?", name)
                if not match:
                    raise InputError("%s:%d: term name %r" % (path, number, name))
                terms[match.group(1)] = (match.group(2), tree, condition)
            elif section == "GATES":
                rows.append((name, tree, condition))
            else:
                raise InputError("%s:%d: row outside # TERMS and # GATES" % (path, number))
    if not rows:
        raise InputError("%s holds no gate rows" % path)
    return terms, rows


def row_pattern(name):
    """Regular expression of a gate row and the index variables it binds."""
    variables = []
    pattern = ""
    for kind, value in split_path(name):
        if kind == "name":
            pattern += re.escape(value)
        elif re.fullmatch(r"[a-z]", value):
            variables.append(value)
            pattern += r"\[(\d+)\]"
        else:
            pattern += re.escape("[%s]" % value)
    return re.compile(pattern + "$"), variables


# NETLIST
class Netlist:
    def __init__(self, path, top, models):
        try:
            modules = read_netlists([path])
        except (ChainError, OSError, ValueError) as error:
            raise InputError(str(error))
        if top not in modules:
            raise InputError("module %s is not in %s" % (top, path))
        self.module = modules[top]
        self.directions = kit_directions(models)
        self.gates = {}                    # RTL path: instance
        self.flops = {}                    # register bit: (instance, output pin)
        self.vectors = {}                  # register name: {bit index: register bit}
        self.macros = {}                   # instance: cell
        self.sinks = {}                    # net: [(cell, instance, pin)]
        self.pins = {}
        for cell, name, pins in self.module.instances:
            self.pins[name] = (cell, pins)
            if GATE_CELL.match(cell):
                self.gates[re.sub(r"\.u_icg$", "", name)] = name
            elif FLOP_CELL.match(cell):
                bit = name.split("$")[0]
                pin = "Q" if "Q" in pins else "QN"
                if bit in self.flops:
                    raise InputError("register bit %s has two flops" % bit)
                self.flops[bit] = (name, pin)
                match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
                if match:
                    self.vectors.setdefault(match.group(1), {})[int(match.group(2))] = bit
            elif MACRO_CELL.match(cell):
                self.macros[name] = cell
            directions = self.cell_directions(cell)
            for pin, bits in pins.items():
                if directions.get(pin) == "input":
                    for bit in bits:
                        self.sinks.setdefault(bit, []).append((cell, name, pin))
        if not self.gates:
            raise InputError("%s holds no clock-gate cell" % path)

    def cell_directions(self, cell):
        if cell in self.directions:
            return self.directions[cell]
        base = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if base in self.directions:
            return self.directions[base]
        if MACRO_CELL.match(cell) or GATE_CELL.match(cell):
            raise InputError("no model of cell %s" % cell)
        return {}

    def net(self, instance, pin):
        bits = self.pins[instance][1].get(pin, [])
        if len(bits) != 1:
            raise InputError("%s has no single net on %s" % (instance, pin))
        return bits[0]

    def clock_loads(self, net):
        """Flops, macros, gates and other loads that a clock net reaches through buffers."""
        loads = {"flops": 0, "macros": [], "gates": [], "other": []}
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, name, pin in self.sinks.get(net, []):
                if PASS_CELL.match(cell) and pin == "A":
                    if INVERTING_CELL.match(cell):
                        loads["other"].append(name)
                    queue.append(self.net(name, "Y"))
                elif FLOP_CELL.match(cell) and pin == "CLK":
                    loads["flops"] += 1
                elif MACRO_CELL.match(cell) and pin == "clk":
                    loads["macros"].append(name)
                elif GATE_CELL.match(cell) and pin == "CLK":
                    loads["gates"].append(name)
                else:
                    loads["other"].append(name)
        return loads


# SIGNAL COLUMNS
# Each column of the record is one bit of the partition, written by the
# monitor as 0, 1, x or z at the falling clock edge. A flop's column holds
# its output pin, which the evaluation inverts for QN.
class Columns:
    def __init__(self):
        self.keys = []
        self.index = {}

    def add(self, key):
        key = tuple(key)
        if key not in self.index:
            self.index[key] = len(self.keys)
            self.keys.append(key)
        return self.index[key]


class Resolver:
    def __init__(self, netlist, terms, domains, columns, constants):
        self.netlist = netlist
        self.constants = constants
        self.terms = terms
        self.domains = domains
        self.columns = columns
        self.ports = {}
        for port in netlist.module.ports:
            for number, bit in enumerate(reversed(netlist.module.bits(port))):
                self.ports[bit] = (port, number)

    def signal_bits(self, text, selection):
        """Columns of a netlist signal, least significant bit first, or None."""
        match = re.fullmatch(r"(.*)\[(\d+)\]", text)
        if text in self.netlist.flops:
            bits = [self.flop_column(text)]
        elif text in self.netlist.vectors:
            vector = self.netlist.vectors[text]
            if sorted(vector) != list(range(len(vector))):
                raise InputError("register %s has only bits %s in the netlist" % (text, sorted(vector)))
            bits = [self.flop_column(vector[b]) for b in range(len(vector))]
        elif text in self.ports or text + "[0]" in self.ports:
            names = [text] if text in self.ports else sorted(
                (b for b in self.ports if b.startswith(text + "[")), key=lambda b: self.ports[b][1])
            bits = [self.columns.add(("port", name, "")) for name in names]
        elif match and match.group(1) in self.netlist.vectors:
            vector = self.netlist.vectors[match.group(1)]
            if int(match.group(2)) not in vector:
                raise InputError("register bit %s is not in the netlist" % text)
            bits = [self.flop_column(vector[int(match.group(2))])]
        elif "." in text and text.rsplit(".", 1)[0] in self.netlist.macros:
            instance, pin = text.rsplit(".", 1)
            self.netlist.net(instance, pin)
            bits = [self.columns.add(("pin", instance, pin))]
        else:
            return None
        if selection:
            high, low = selection
            if not 0 <= low <= high < len(bits):
                raise InputError("range [%d:%d] is outside %s" % (high, low, text))
            bits = bits[low:high + 1]
        return bits

    def flop_column(self, bit):
        instance, pin = self.netlist.flops[bit]
        return self.columns.add(("flop", instance, pin))

    def compile(self, tree, bindings, scope, stack=()):
        kind = tree[0]
        if kind == "number":
            return tree
        if kind == "any":
            variable = tree[1]
            if variable not in self.domains:
                raise InputError("any %s: no gate row binds %s" % (variable, variable))
            return ["any", [self.compile(tree[2], dict(bindings, **{variable: value}), scope, stack)
                            for value in sorted(self.domains[variable])]]
        if kind == "path":
            return self.path(tree[1], bindings, scope, stack)
        return [kind] + [self.compile(child, bindings, scope, stack) for child in tree[1:]]

    def path(self, path, bindings, scope, stack):
        bindings = dict(self.constants, **bindings)
        text, selection = render(path, bindings)
        if text in bindings and selection is None:
            return ["number", bindings[text]]
        match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", text)
        if match and match.group(1) in self.terms:
            name = match.group(1)
            parameter, tree, _ = self.terms[name]
            if (parameter is None) != (match.group(2) is None) or selection:
                raise InputError("term %s is used as %s" % (name, path))
            if name in stack:
                raise InputError("term %s refers to itself" % name)
            inner = {}
            if parameter:
                inner[parameter] = int(match.group(2))
            return self.compile(tree, inner, "", stack + (name,))
        for candidate in ([scope + "." + text] if scope else []) + [text]:
            bits = self.signal_bits(candidate, selection)
            if bits is not None:
                return ["bits", bits]
        raise InputError("%s names no term, register, port or macro pin of the netlist" % path)


# COMMAND: PREPARE
def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    for stale in os.listdir(args.out):
        if stale.startswith("record_") or stale in ("plan.json", "files.f", "gating_monitor.sv", "cells.v"):
            os.remove(os.path.join(args.out, stale))
    try:
        texts = kit_models()
    except ChainError as error:
        raise InputError(str(error))
    model_texts = []
    for path in args.model:
        if not os.path.isfile(path):
            raise InputError("model %s is missing" % path)
        with open(path) as handle:
            model_texts.append(handle.read())
    netlist = Netlist(args.netlist, args.top, texts + model_texts)
    terms, rows = read_intent(args.intent)

    # GATES AGAINST ROWS
    matches = {}
    domains = {}
    failures = []
    for gate in sorted(netlist.gates):
        found = []
        for row, tree, condition in rows:
            pattern, variables = row_pattern(row)
            match = pattern.match(gate)
            if match:
                found.append((row, tree, condition, dict(zip(variables, map(int, match.groups())))))
        if not found:
            failures.append("gate %s has no stated condition in %s" % (gate, args.intent))
        elif len(found) > 1:
            failures.append("gate %s matches rows %s" % (gate, ", ".join(f[0] for f in found)))
        else:
            matches[gate] = found[0]
            for variable, value in found[0][3].items():
                domains.setdefault(variable, set()).add(value)
    for row, _, _ in rows:
        if not any(m[0] == row for m in matches.values()):
            failures.append("row %s matches no clock gate of the netlist" % row)
    if failures:
        raise CheckFailure("; ".join(failures))

    # CONDITIONS
    columns = Columns()
    lanes = len(domains.get("k", ()))
    resolver = Resolver(netlist, terms, domains, columns, {"lanes": lanes})
    gates = []
    for gate in sorted(netlist.gates):
        row, tree, condition, bindings = matches[gate]
        scope = gate.rsplit(".", 1)[0] if "." in gate else ""
        instance = netlist.gates[gate]
        loads = netlist.clock_loads(netlist.net(instance, "GCLK"))
        if loads["other"] or loads["gates"]:
            raise CheckFailure("gate %s drives %s, not only flops and macros"
                               % (gate, ", ".join(loads["other"] + loads["gates"])))
        gates.append({
            "gate": gate,
            "row": row,
            "condition": condition,
            "plan": resolver.compile(tree, bindings, scope),
            "enable": columns.add(("gate", instance, "ENA")),
            "pulse": columns.add(("pulse", instance, "GCLK")),
            "flops": loads["flops"],
            "macros": [[name, netlist.macros[name]] for name in loads["macros"]],
        })
    reset = resolver.compile(parse_expression(args.reset), {}, "")
    scan = resolver.compile(parse_expression("scan_en"), {}, "")
    macros = []
    for name in sorted(netlist.macros):
        macros.append({"instance": name, "cell": netlist.macros[name],
                       "enable": columns.add(("pin", name, args.macro_enable)),
                       "pulse": columns.add(("pulse", name, args.macro_clock))})
    free = netlist.clock_loads(CLOCK)
    if free["macros"] or free["other"]:
        raise CheckFailure("the free clock reaches %s directly" % ", ".join(free["macros"] + free["other"]))
    gated = sum(g["flops"] for g in gates)
    if free["flops"] + gated != len(netlist.flops):
        raise CheckFailure("%d flops, of which %d on the free clock and %d behind gates"
                           % (len(netlist.flops), free["flops"], gated))

    # MONITOR, CELLS AND FILE LIST
    monitor = monitor_text(args, columns)
    with open(os.path.join(args.out, "gating_monitor.sv"), "w") as handle:
        handle.write(monitor)
    # Cells without pins (fill, tap and decap) become empty modules.
    own = set(kit_directions(model_texts))
    kit = kit_directions(texts)
    used = {cell for cell, _, _ in netlist.module.instances}
    physical = {cell for cell, _, pins in netlist.module.instances
                if not pins and cell not in own and VT_SUFFIX.sub("_ASAP7_75t_R", cell) not in kit}
    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write(library(texts, own, used - physical, physical))
    files = [f for f in read_list(args.rtl_list) if f not in partition_sources(args.partition_design)
             and f not in args.model]
    files += [args.bench, os.path.join(args.out, "gating_monitor.sv"), args.netlist] + args.model
    files.append(os.path.join(args.out, "cells.v"))
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(f) for f in files) + "\n")
    plan = {"netlist": args.netlist, "intent": args.intent, "partitions": args.partitions,
            "columns": [list(k) for k in columns.keys], "gates": gates, "macros": macros,
            "reset": reset, "scan_en": scan, "free_flops": free["flops"], "flops": len(netlist.flops)}
    with open(os.path.join(args.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    print("gating: %d gates with conditions, %d flops (%d on the free clock), %d macros, %d columns, partitions %s"
          % (len(gates), len(netlist.flops), free["flops"], len(macros), len(columns.keys), " ".join(args.partitions)))


def read_list(path):
    if not os.path.isfile(path):
        raise InputError("file list %s is missing" % path)
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def partition_sources(path):
    if not os.path.isfile(path):
        raise InputError("design description %s is missing" % path)
    with open(path) as handle:
        return set(json.load(handle)["files"])


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\%s " % name


def monitor_text(args, columns):
    """A module bound into the bench that writes one line per clock cycle and partition."""
    bench = args.bench_top
    lines = ["// Generated by scripts/gating_activity.py prepare from %s." % args.netlist,
             "module gating_monitor;", "",
             "  real edge_ns = 0.0;", ""]
    pulses = [k for k in columns.keys if k[0] == "pulse"]
    lines.append("  always @(posedge %s.%s) edge_ns = $realtime;" % (bench, CLOCK))
    for number, partition in enumerate(args.partitions):
        scope = "%s.%s" % (bench, partition)
        record = os.path.abspath(os.path.join(args.out, "record_%s.txt" % partition.split(".")[-1]))
        lines += ["", "  // %s" % partition.split(".")[-1].upper(),
                  "  integer record_%d;" % number,
                  "  logic [%d:0] pulse_%d = '0;" % (len(pulses) - 1, number),
                  "  initial record_%d = $fopen(\"%s\", \"w\");" % (number, record)]
        items = []
        for key in columns.keys:
            kind, name, pin = key
            if kind == "pulse":
                position = pulses.index(key)
                reference = "%s.%s.%s" % (scope, escaped(name), pin)
                lines.append("  always @(posedge %s) pulse_%d[%d] = %s;" % (reference, number, position, reference))
                items.append("pulse_%d[%d]" % (number, position))
            elif kind == "port":
                match = re.fullmatch(r"(\w+)(\[\d+\])?", name)
                items.append("%s.%s%s" % (scope, match.group(1), match.group(2) or ""))
            else:
                items.append("%s.%s.%s" % (scope, escaped(name), pin))
        lines += ["  always @(negedge %s.%s) begin" % (bench, CLOCK),
                  "    $fdisplay(record_%d, \"%%0d %%b\", $rtoi(edge_ns * 1000.0 + 0.5), {" % number]
        lines += ["      %s%s" % (item, "," if i < len(items) - 1 else "") for i, item in enumerate(items)]
        lines += ["    });", "    pulse_%d = '0;" % number, "  end"]
    lines += ["", "endmodule", "", "bind %s gating_monitor u_gating_monitor ();" % bench, ""]
    return "\n".join(lines)


# FORCED GATE
def force(args):
    with open(args.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\bICG\w*\s+\\%s\.u_icg\s+\((?:[^;]*?))\.ENA\s*\(\s*[^()]*?\s*\)" % re.escape(args.gate), re.S)
    text, count = pattern.subn(lambda m: m.group(1) + ".ENA(1'b1)", text)
    if count != 1:
        raise InputError("gate %s found %d times in %s" % (args.gate, count, args.netlist))
    with open(args.out, "w") as handle:
        handle.write(text)
    print("gating: %s copied to %s with the enable of %s tied high" % (args.netlist, args.out, args.gate))


# COMMAND: JUDGE
def bench_verdict(path):
    if not os.path.isfile(path):
        raise InputError("no simulation log %s" % path)
    figures = {"cycles": None}
    faults = []
    last = ""
    with open(path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            match = re.match(r"FIGURE (\w+) (-?\d+)$", text)
            if match:
                figures[match.group(1)] = int(match.group(2))
            match = re.match(r"run \w+: (\d+) cycles", text)
            if match:
                figures["cycles"] = int(match.group(1))
            if BENCH_FAULT.search(text) and len(faults) < 5:
                faults.append(text)
            if text.strip() and not text.startswith("- "):
                last = text.strip()
    return figures, faults, last


def read_record(path, width):
    import numpy
    if not os.path.isfile(path):
        raise InputError("record %s is missing" % path)
    times = []
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[1]) != width or not fields[0].isdigit():
                raise InputError("%s:%d: a record line is cut or malformed" % (path, number))
            times.append(int(fields[0]))
            rows.append(fields[1])
    if not rows:
        raise InputError("record %s is empty" % path)
    characters = numpy.frombuffer("".join(rows).encode(), dtype=numpy.uint8).reshape(len(rows), width)
    value = characters == ord("1")
    unknown = (characters != ord("1")) & (characters != ord("0"))
    return numpy.array(times, dtype=numpy.int64), value, unknown


class Evaluator:
    """Four-state evaluation of a compiled condition over every cycle."""

    def __init__(self, value, unknown, columns):
        import numpy
        self.np = numpy
        self.value = value
        self.unknown = unknown
        self.invert = [k[0] == "flop" and k[2] == "QN" for k in columns]
        self.cycles = value.shape[0]

    def bits(self, indices):
        np = self.np
        value = np.zeros(self.cycles, dtype=np.uint64)
        unknown = np.zeros(self.cycles, dtype=np.uint64)
        for position, column in enumerate(indices):
            bit = self.value[:, column] ^ self.invert[column]
            value |= (bit & ~self.unknown[:, column]).astype(np.uint64) << np.uint64(position)
            unknown |= self.unknown[:, column].astype(np.uint64) << np.uint64(position)
        return value, unknown, len(indices)

    def evaluate(self, tree):
        np = self.np
        kind = tree[0]
        if kind == "number":
            return np.full(self.cycles, tree[1], dtype=np.uint64), np.zeros(self.cycles, dtype=np.uint64), 64
        if kind == "bits":
            if len(tree[1]) > 64:
                raise InputError("a signal of %d bits is wider than the evaluation" % len(tree[1]))
            return self.bits(tree[1])
        if kind == "any":
            result = self.evaluate(["number", 0])
            result = (result[0], result[1], 1)
            for child in tree[1]:
                result = self.logic("|", result, self.reduce(self.evaluate(child)))
            return result
        if kind == "~":
            value, unknown, width = self.evaluate(tree[1])
            mask = np.uint64((1 << width) - 1) if width < 64 else np.uint64(2 ** 64 - 1)
            return ~value & ~unknown & mask, unknown, width
        if kind == "?":
            condition = self.reduce(self.evaluate(tree[1]))
            first = self.evaluate(tree[2])
            second = self.evaluate(tree[3])
            choose_first = condition[0].astype(bool)
            open_condition = condition[1].astype(bool)
            value = np.where(choose_first, first[0], second[0])
            unknown = np.where(choose_first, first[1], second[1])
            differ = (first[0] ^ second[0]) | first[1] | second[1]
            value = np.where(open_condition, first[0] & ~differ, value)
            unknown = np.where(open_condition, differ, unknown)
            return value, unknown, max(first[2], second[2])
        left = self.evaluate(tree[1])
        right = self.evaluate(tree[2])
        if kind in ("&", "|", "^"):
            return self.logic(kind, left, right)
        known = (left[1] | right[1]) == 0
        if kind in ("==", "!="):
            differ = ((left[0] ^ right[0]) & ~left[1] & ~right[1]) != 0
            equal = known & ~differ
            if kind == "!=":
                return differ.astype(np.uint64), (~known & ~differ).astype(np.uint64), 1
            return equal.astype(np.uint64), (~known & ~differ).astype(np.uint64), 1
        compare = {"<": np.less, "<=": np.less_equal, ">": np.greater, ">=": np.greater_equal}[kind]
        return (compare(left[0], right[0]) & known).astype(np.uint64), (~known).astype(np.uint64), 1

    def reduce(self, operand):
        np = self.np
        value, unknown, _ = operand
        one = (value & ~unknown) != 0
        return one.astype(np.uint64), (~one & (unknown != 0)).astype(np.uint64), 1

    def logic(self, kind, left, right):
        np = self.np
        width = max(left[2], right[2])
        if kind == "^":
            unknown = left[1] | right[1]
            return (left[0] ^ right[0]) & ~unknown, unknown, width
        left_one, right_one = left[0] & ~left[1], right[0] & ~right[1]
        mask = np.uint64((1 << width) - 1) if width < 64 else np.uint64(2 ** 64 - 1)
        left_zero = ~left[0] & ~left[1] & mask
        right_zero = ~right[0] & ~right[1] & mask
        if kind == "&":
            one, zero = left_one & right_one, left_zero | right_zero
        else:
            one, zero = left_one | right_one, left_zero & right_zero
        return one, ~(one | zero) & mask, width


def percent(count, total):
    return "%5.1f%%" % (100.0 * count / total) if total else "    -"


def judge(args):
    import numpy as np
    plan_path = os.path.join(args.out, "plan.json")
    if not os.path.isfile(plan_path):
        raise InputError("no %s; run prepare first" % plan_path)
    with open(plan_path) as handle:
        plan = json.load(handle)
    if args.sim_status != 0:
        raise InputError("the simulator stopped with exit code %d, see %s" % (args.sim_status, args.log))
    figures, faults, last = bench_verdict(args.log)
    failures = []

    # A failing bench may stop before the power window closes. The intent is
    # then still checked over the cycles that were run, and the shares are
    # left out.
    passed = not faults and last == "BENCH PASS"
    if not passed:
        failures.append("the bench failed on the netlist: %s" % (faults[0] if faults else "no closing BENCH PASS"))
    window = all(name in figures for name in (args.window_from, args.window_to))
    if not window and passed:
        raise InputError("the run printed no FIGURE %s and %s, see %s" % (args.window_from, args.window_to, args.log))
    if figures["cycles"] is None:
        raise InputError("the run gave no cycle count, see %s" % args.log)
    if window:
        start_ps, end_ps = 1000 * figures[args.window_from], 1000 * figures[args.window_to]
        if end_ps <= start_ps:
            raise InputError("the power window %d to %d ns is empty" % (start_ps // 1000, end_ps // 1000))
    else:
        start_ps = end_ps = 0
        failures.append("the run printed no power window, so no shares were taken")

    columns = plan["columns"]
    gates = plan["gates"]
    shares = {}
    intent_rows = []
    records = {}
    for partition in plan["partitions"]:
        times, value, unknown = read_record(os.path.join(args.out, "record_%s.txt" % partition.split(".")[-1]),
                                            len(columns))
        records[partition] = len(times)

        # The run ends at a rising edge, before the monitor writes that cycle.
        if len(times) < figures["cycles"] - 1:
            raise InputError("record of %s holds %d cycles of the run's %d" % (partition, len(times), figures["cycles"]))
        if window and times[-1] < end_ps:
            raise InputError("record of %s ends at %d ps, before the power window closes" % (partition, times[-1]))
        evaluator = Evaluator(value, unknown, columns)

        # CHECKED CYCLES
        # Record j holds the pulses of rising edge j and the state that
        # governs edge j + 1. Checking starts once the partition's reset
        # register has been asserted for a whole cycle, so that the reset has
        # reached every register that it clears.
        reset = evaluator.reduce(evaluator.evaluate(plan["reset"]))
        asserted = np.nonzero(reset[0].astype(bool))[0]
        if not len(asserted):
            raise InputError("the reset of %s is never seen asserted" % partition)
        first = int(asserted[0]) + 1
        scan = evaluator.reduce(evaluator.evaluate(plan["scan_en"]))
        if (scan[0][first:] | scan[1][first:]).any():
            failures.append("%s: scan_en is not held low after reset, so the run is not in functional mode" % partition)
        state = slice(first, len(times) - 1)
        edges = slice(first + 1, len(times))
        inside = (times[edges] >= start_ps) & (times[edges] < end_ps)
        if window and not inside.any():
            raise InputError("no edge of %s lies in the power window" % partition)

        for gate in gates:
            condition = evaluator.reduce(evaluator.evaluate(gate["plan"]))
            access = condition[0][state].astype(bool)
            access_unknown = condition[1][state].astype(bool)
            pulse = value[edges, gate["pulse"]]
            pulse_unknown = unknown[edges, gate["pulse"]]
            enable = value[state, gate["enable"]]
            enable_unknown = unknown[state, gate["enable"]]
            known = ~access_unknown & ~pulse_unknown
            wasted = pulse & ~access & known
            missed = ~pulse & access & known
            unsure = ~known | enable_unknown
            against_enable = (pulse != enable) & ~pulse_unknown & ~enable_unknown
            row = {"partition": partition, "gate": gate["gate"], "edges": int(len(pulse)),
                   "access": int((access & known).sum()), "opened": int((pulse & access & known).sum()),
                   "wasted": int(wasted.sum()),
                   "missed": int(missed.sum()), "unknown": int(unsure.sum()),
                   "against_enable": int(against_enable.sum())}
            for name, flags in (("wasted", wasted), ("missed", missed), ("unknown", unsure)):
                if flags.any():
                    row["first_" + name] = int(times[edges][np.nonzero(flags)[0][0]])
            intent_rows.append(row)
            shares[(partition, gate["gate"])] = {
                "edges": int(inside.sum()),
                "enable": int((enable & ~enable_unknown)[inside].sum()),
                "open": int((pulse & ~pulse_unknown)[inside].sum()),
                "access": int((access & known)[inside].sum()),
            }
        for macro in plan["macros"]:
            shares[(partition, macro["instance"])] = {
                "edges": int(inside.sum()),
                "enable": int((value[state, macro["enable"]] & ~unknown[state, macro["enable"]])[inside].sum()),
                "open": int((value[edges, macro["pulse"]] & ~unknown[edges, macro["pulse"]])[inside].sum()),
            }
    if len(set(records.values())) != 1:
        raise InputError("the partitions' records differ in length: %s" % records)

    # INTENT VERDICT
    for row in intent_rows:
        where = "%s %s" % (row["partition"], row["gate"])
        if row["wasted"]:
            failures.append("%s: open in %d cycles without access or load, first at %d ps"
                            % (where, row["wasted"], row["first_wasted"]))
        if row["missed"]:
            failures.append("%s: closed in %d cycles with an access or load, first at %d ps"
                            % (where, row["missed"], row["first_missed"]))
        if row["unknown"]:
            failures.append("%s: gate or condition unknown in %d cycles, first at %d ps"
                            % (where, row["unknown"], row["first_unknown"]))
        if row["against_enable"]:
            failures.append("%s: the clock pulsed against the gate's enable in %d cycles" % (where, row["against_enable"]))

    write_intent(args.intent_report, plan, intent_rows, failures, figures, args)
    if window:
        write_shares(args.shares_report, plan, shares, figures, args)
    else:
        write(args.shares_report, ["No shares: the run on %s printed no power window." % plan["netlist"]])
    if failures:
        for failure in failures[:20]:
            print("FAIL  %s" % failure)
        if len(failures) > 20:
            print("FAIL  and %d more, see %s" % (len(failures) - 20, args.intent_report))
        raise CheckFailure("%d faults, see %s" % (len(failures), args.intent_report))
    print("gating intent: every gate of %s open exactly in its cycles of access or load, see %s"
          % (" ".join(plan["partitions"]), args.intent_report))
    print("gating shares: %s" % args.shares_report)


def write_intent(path, plan, rows, failures, figures, args):
    lines = ["Gating intent on %s, conditions from %s, workload run of %s"
             % (plan["netlist"], plan["intent"], " ".join(plan["partitions"])), ""]
    header = "%-40s %7s %7s %7s %7s %7s %7s  %s" % ("gate", "edges", "access", "opened", "wasted", "missed",
                                                     "unknown", "access or load")
    lines += [header, "-" * len(header)]
    conditions = {g["gate"]: g["condition"] for g in plan["gates"]}
    keys = ("edges", "access", "opened", "wasted", "missed", "unknown")
    totals = {}
    for row in rows:
        total = totals.setdefault(row["gate"], dict.fromkeys(keys, 0))
        for key in keys:
            total[key] += row[key]
    for gate, total in totals.items():
        lines.append("%-40s %7d %7d %7d %7d %7d %7d  %s" % ((gate,) + tuple(total[k] for k in keys)
                                                           + (conditions[gate],)))
    lines += ["",
              "Edges are summed over the partitions, from the first edge after each partition's reset",
              "register has been asserted for a whole cycle. access: edges whose cycle has an access or",
              "load. opened: access edges at which the gate's clock pulsed. wasted: pulses without an",
              "access or load. missed: access edges without a pulse. unknown: gate or condition not 0 or 1.",
              ""]
    if failures:
        lines += ["FAIL  %s" % f for f in failures]
        lines.append("GATING INTENT FAIL")
    else:
        lines.append("GATING INTENT PASS")
    write(path, lines)


def write_shares(path, plan, shares, figures, args):
    primary = plan["partitions"][0]
    edges = shares[(primary, plan["gates"][0]["gate"])]["edges"]
    lines = ["Gating shares of %s in the workload run, netlist %s" % (primary, plan["netlist"]),
             "Power window: the %d rising edges at or after %d ns and before %d ns" %
             (edges, figures[args.window_from], figures[args.window_to]), ""]

    # SRAMS
    header = "%-30s %-16s %8s %8s  %s" % ("SRAM", "macro", "enabled", "clocked", "clock gate")
    lines += [header, "-" * len(header)]
    owner = {m[0]: g["gate"] for g in plan["gates"] for m in g["macros"]}
    for macro in plan["macros"]:
        share = shares[(primary, macro["instance"])]
        lines.append("%-30s %-16s %8s %8s  %s" % (macro["instance"], macro["cell"], percent(share["enable"], edges),
                                                 percent(share["open"], edges), owner.get(macro["instance"], "none")))
    enabled = sum(shares[(primary, m["instance"])]["enable"] for m in plan["macros"])
    lines += ["%-47s %8s" % ("all SRAMs", percent(enabled, edges * len(plan["macros"]))), ""]

    # REGISTER GATES
    header = "%-40s %6s %8s %8s %8s %8s" % ("gate", "flops", "enabled", "open", "clocked", "spread")
    lines += [header, "-" * len(header)]
    clocked = plan["free_flops"] * edges
    for gate in plan["gates"]:
        if gate["macros"]:
            continue
        share = shares[(primary, gate["gate"])]
        values = [shares[(p, gate["gate"])]["open"] for p in plan["partitions"]]
        spread = "%.1f" % (100.0 * (max(values) - min(values)) / edges) if len(values) > 1 else "-"
        lines.append("%-40s %6d %8s %8s %8.1f %8s" % (gate["gate"], gate["flops"], percent(share["enable"], edges),
                                                     percent(share["open"], edges),
                                                     gate["flops"] * share["open"] / edges, spread))
        clocked += gate["flops"] * share["open"]
    gated = plan["flops"] - plan["free_flops"]
    lines += ["",
              "enabled: the gate's enable pin before the edge. open: its clock pulsed. clocked: flops",
              "clocked per cycle on average. spread: the largest difference of the open share between",
              "the %d partitions, in points." % len(plan["partitions"]), "",
              "%-34s %6d" % ("flops on the free clock", plan["free_flops"]),
              "%-34s %6d" % ("flops behind clock gates", gated),
              "%-34s %6d" % ("flops in all", plan["flops"]),
              "%-34s %8.1f, %s of all flops" % ("flops clocked per cycle", clocked / edges,
                                                percent(clocked, plan["flops"] * edges).strip())]
    write(path, lines)


def write(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# COMMANDS
def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    first = sub.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--top", default="ttd_partition")
    first.add_argument("--intent", required=True)
    first.add_argument("--model", nargs="*", default=[])
    first.add_argument("--rtl-list", required=True)
    first.add_argument("--partition-design", required=True)
    first.add_argument("--bench", required=True)
    first.add_argument("--bench-top", default="palila_ttd_tb")
    first.add_argument("--partitions", nargs="+", default=["dut.u_part%d" % i for i in range(8)])
    first.add_argument("--reset", default="~rst_n_q")
    first.add_argument("--macro-enable", default="ce_in")
    first.add_argument("--macro-clock", default="clk")
    first.add_argument("--out", required=True)
    second = sub.add_parser("judge")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--sim-status", type=int, default=0)
    second.add_argument("--window-from", default="power_from_ns")
    second.add_argument("--window-to", default="power_to_ns")
    second.add_argument("--shares-report", required=True)
    second.add_argument("--intent-report", required=True)
    third = sub.add_parser("force")
    third.add_argument("--netlist", required=True)
    third.add_argument("--gate", required=True)
    third.add_argument("--out", required=True)
    args = parser.parse_args()
    command = {"prepare": prepare, "judge": judge, "force": force}[args.command]
    try:
        command(args)
    except CheckFailure as failure:
        print("GATING FAIL: %s" % failure)
        sys.exit(1)
    except (InputError, OSError, ValueError, KeyError, ImportError) as error:
        print("GATING FAIL, could not run: %s" % error)
        sys.exit(2)


if __name__ == "__main__":
    main()
