#!/usr/bin/env python3
import argparse
import os
import re
import sys

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_FILES = ("AO_RVT", "INVBUF_RVT", "OA_RVT", "SEQ_RVT", "SIMPLE_RVT")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")


class ChainError(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                    # names in header order
        self.direction = {}                # port name: input, output or inout
        self.width = {}                    # net name: (msb, lsb) for vectors
        self.instances = []                # (cell, name, {pin: [bits]})
        self.assigns = []                  # ([lhs bits], [rhs bits])
        self.index = {}                    # instance name: position in instances

    def bits(self, name):
        if name in self.width:
            msb, lsb = self.width[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, value=None):
        item = self.peek()
        if item[0] is None:
            raise ChainError("netlist ends early")
        if value is not None and item[1] != value:
            raise ChainError("netlist: expected '%s', found '%s'" % (value, item[1]))
        self.position += 1
        return item

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            item = self.take()[1]
            if item == opening:
                depth += 1
            elif item == closing:
                depth -= 1
                if depth == 0:
                    return

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    second = int(self.take()[1])
                    self.take("]")
                    step = -1 if first >= second else 1
                    return ["%s[%d]" % (value, i) for i in range(first, second + step, step)]
                self.take("]")
                return ["%s[%d]" % (value, first)]
            return module.bits(value)
        raise ChainError("netlist: unexpected '%s' in module %s" % (value, module.name))

    def declaration(self, module, kind):
        self.take()
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if width:
                module.width[name] = width
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.peek()[1] == "=":
                self.skip_to(";")
                return
            if self.take()[1] == ";":
                return

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.index[name] = len(module.instances)
        module.instances.append((cell, name, pins))

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take()[1] != "module":
                continue
            module = Module(self.take()[1])
            if self.peek()[1] == "#":
                self.take("#")
                self.skip_balanced("(", ")")
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    kind, value = self.take()
                    if value in ("input", "output", "inout"):
                        direction = value
                        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
                            self.take()
                        width = self.range_() if self.peek()[1] == "[" else None
                        name = self.take()[1]
                        module.direction[name] = direction
                        if width:
                            module.width[name] = width
                        module.ports.append(name)
                    elif kind in ("name", "escaped"):
                        module.ports.append(value)
                self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                kind, value = self.peek()
                if value in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
                    self.declaration(module, value)
                elif value == "assign":
                    self.take()
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    module.assigns.append((left, right))
                elif kind in ("name", "escaped") and self.peek(1)[1] not in (";", "="):
                    self.instance(module)
                else:
                    self.skip_to(";")
            self.take("endmodule")
            found[module.name] = module
        return found


def constant_bits(text):
    if "'" not in text:
        return ["1'b%d" % ((int(text) >> i) & 1) for i in reversed(range(32))]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    number = int(digits, base)
    return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(width))]


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ChainError("netlist %s is missing" % path)
        with open(path) as handle:
            modules.update(Parser(tokens(handle.read())).modules())
    return modules


# CELL DIRECTIONS
def kit_directions(models):
    """Pin directions of every cell model, from its port declarations."""
    directions = {}
    for text in models:
        for match in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+(?:logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = kind
            for kind, pin in re.findall(r"(input|output)\s+(?:logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)):
                pins[pin] = kind
            directions[name] = pins
    return directions


# CHAIN TRACE
class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        self.memo = {}

    def cell_pins(self, cell):
        if cell in self.modules:
            return self.modules[cell].direction
        if cell in self.directions:
            return self.directions[cell]
        base = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if base in self.directions:
            return self.directions[base]
        raise ChainError("no model of cell %s" % cell)

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for cell, name, pins in module.instances:
            directions = self.cell_pins(cell)
            for pin, bits in pins.items():
                if directions.get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    drivers[bit] = (cell, name, pin, index)
        for left, right in module.assigns:
            for bit, source in zip(left, right[-len(left):]):
                drivers[bit] = ("assign", None, source, 0)
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module_name, bit):
        """Flops and inversions from an input port bit to this output port bit."""
        key = (module_name, bit)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        inputs = {b for port, kind in module.direction.items() if kind == "input" for b in module.bits(port)}
        flops = 0
        inversions = 0
        path = []                          # flops of this module and instances passed, from the output back
        visited = set()
        net = bit
        while net not in inputs:
            if net in visited:
                raise ChainError("%s: the chain to %s loops at %s" % (module_name, bit, net))
            visited.add(net)
            if net not in drivers:
                raise ChainError("%s: the chain to %s is cut, net %s has no driver" % (module_name, bit, net))
            cell, name, pin, index = drivers[net]
            if cell == "assign":
                net = pin
                continue
            pins = module.instances[module.index[name]][2]
            if cell in self.modules:
                port = self.modules[cell].bits(pin)[index]
                inner_flops, inner_inversions, source, _ = self.trace(cell, port)
                flops += inner_flops
                path.append("%s %d" % (name, inner_flops))
                inversions += inner_inversions
                source_port = re.sub(r"\[\d+\]$", "", source)
                net = pins[source_port][self.modules[cell].bits(source_port).index(source)]
            elif SCAN_FLOP.match(cell):
                flops += 1
                if path and path[-1].startswith("own "):
                    path[-1] = "own %d" % (int(path[-1].split()[1]) + 1)
                else:
                    path.append("own 1")
                inversions += pin == "QN"
                net = single(pins, "SI", name)
            elif BUFFER.match(cell):
                net = single(pins, "A", name)
            elif INVERTER.match(cell):
                inversions += 1
                net = single(pins, "A", name)
            else:
                raise ChainError("%s: the chain to %s reaches %s (%s) at net %s" % (module_name, bit, name, cell, net))
            if net.startswith("1'b"):
                raise ChainError("%s: the chain to %s is tied to a constant at %s" % (module_name, bit, name))
        self.memo[key] = (flops, inversions % 2, net, list(reversed(path)))
        return self.memo[key]

    def flop_count(self, module_name):
        count = 0
        for cell, _, _ in self.modules[module_name].instances:
            if cell in self.modules:
                count += self.flop_count(cell)
            elif FLOP.match(cell):
                count += 1
        return count


def single(pins, pin, name):
    bits = pins.get(pin, [])
    if len(bits) != 1:
        raise ChainError("%s has no single net on pin %s" % (name, pin))
    return bits[0]


# CELL MODELS
def kit_models():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ChainError("FLOW_HOME is not set, so the kit's cell models can't be found")
    folder = os.path.join(home, KIT_MODELS)
    texts = []
    for key in KIT_FILES:
        names = sorted(n for n in os.listdir(folder) if key in n and n.endswith(".v")) if os.path.isdir(folder) else []
        if not names:
            raise ChainError("no %s cell models in %s" % (key, folder))
        with open(os.path.join(folder, names[0])) as handle:
            texts.append(handle.read())
    return texts


def library(texts, replaced, used, physical):
    """The kit's models without those that our own replace, the other Vt flavours as aliases, and
    empty modules for cells without pins (fill, tap and decap)."""
    parts = []
    for text in texts:
        for name in replaced:
            text = re.sub(r"`celldefine\s*module\s+%s\b.*?endmodule\s*`endcelldefine" % re.escape(name), "", text, flags=re.S)
        parts.append(text)
    directions = kit_directions(texts)
    for cell in sorted(used):
        base = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if base == cell or base not in directions:
            continue
        pins = list(directions[base])
        ports = ", ".join(pins)
        body = ["module %s (%s);" % (cell, ports)]
        body += ["  %s %s;" % (directions[base][pin], pin) for pin in pins]
        body.append("  %s u_cell (%s);" % (base, ", ".join(".%s(%s)" % (pin, pin) for pin in pins)))
        body.append("endmodule")
        parts.append("\n".join(body))
    parts += ["module %s;\nendmodule" % cell for cell in sorted(physical)]
    return "\n".join(parts) + "\n"


# TESTBENCH
def testbench(module, chains, cycles, seed):
    lengths = ", ".join(str(c[0]) for c in chains)
    inverts = "".join(str(c[1]) for c in reversed(chains))
    connections = []
    for port in module.ports:
        kind = module.direction.get(port)
        width = module.width.get(port)
        size = abs(width[0] - width[1]) + 1 if width else 1
        if port == "clk":
            connections.append(".clk(clk)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif kind == "input":
            connections.append(".%s(%d'd0)" % (port, size))
        else:
            connections.append(".%s()" % port)
    count = len(chains)
    return """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = %(count)d;
  localparam int CYCLES = %(cycles)d;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam logic [CHAINS-1:0] INVERT = %(count)d'b%(inverts)s;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES + 1];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int checked [CHAINS];
  int first_bad [CHAINS];
  bit failed;

  %(top)s dut (
    %(connections)s
  );

  // SHIFT
  // Bit e enters at edge e and leaves chain c after edge e + LENGTH[c] - 1.
  initial begin
    void'($urandom(%(seed)d));
    for (int e = 1; e <= CYCLES; e++) begin
      pattern[e] = CHAINS'($urandom);
    end
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      unknown[c] = 0;
      checked[c] = 0;
      first_bad[c] = -1;
    end
    for (int e = 1; e <= CYCLES; e++) begin
      scan_in = pattern[e];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (e >= LENGTH[c]) begin
          checked[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
          end else if (scan_out[c] !== (pattern[e - LENGTH[c] + 1][c] ^ INVERT[c])) begin
            mismatches[c]++;
          end
          if (first_bad[c] < 0 && scan_out[c] !== (pattern[e - LENGTH[c] + 1][c] ^ INVERT[c])) begin
            first_bad[c] = e;
          end
        end
      end
    end

    // RESULT
    failed = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %%0d length %%0d inverting %%0d checked %%0d mismatches %%0d unknown %%0d first_bad_edge %%0d",
               c, LENGTH[c], INVERT[c], checked[c], mismatches[c], unknown[c], first_bad[c]);
      if (mismatches[c] != 0 || unknown[c] != 0 || checked[c] < 64) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
""" % {"count": count, "cycles": cycles, "lengths": lengths, "inverts": inverts, "top": module.name,
       "connections": ",\n    ".join(connections), "seed": seed}


# COMMANDS
def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    for stale in ("chains.txt", "files.f", "scan_shift_tb.sv", "cells.v"):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise ChainError("module %s is not in %s" % (args.top, " ".join(args.netlist)))
    top = modules[args.top]
    for port in ("clk", "scan_en", "scan_in", "scan_out"):
        if port not in top.direction:
            raise ChainError("%s has no port %s" % (args.top, port))
    texts = kit_models()
    model_texts = []
    for path in args.model:
        with open(path) as handle:
            model_texts.append(handle.read())
    own = kit_directions(model_texts)
    directions = kit_directions(texts)
    directions.update(own)
    used = {}
    for module in modules.values():
        for cell, _, pins in module.instances:
            used[cell] = used.get(cell, False) or bool(pins)
    physical = {cell for cell, connected in used.items() if not connected and cell not in modules
                and VT_SUFFIX.sub("_ASAP7_75t_R", cell) not in directions}
    directions.update({cell: {} for cell in physical})
    tracer = Tracer(modules, directions)

    chains = []
    report = []
    on_chains = 0
    for chain in range(args.chains):
        bit = "scan_out[%d]" % chain
        if bit not in top.bits("scan_out"):
            raise ChainError("%s has no %s" % (args.top, bit))
        flops, inversions, source, path = tracer.trace(args.top, bit)
        if source != "scan_in[%d]" % chain:
            raise ChainError("chain %d starts at %s, not at scan_in[%d]" % (chain, source, chain))
        if flops == 0:
            raise ChainError("chain %d holds no flip-flop" % chain)
        chains.append((flops, inversions))
        on_chains += flops
        report.append("chain %d: %d flip-flops, %s (%s)" % (chain, flops, "inverting" if inversions else "not inverting",
                                                          ", then ".join(path)))
    total = tracer.flop_count(args.top)
    report.append("flip-flops: %d on the chains, %d in the netlist" % (on_chains, total))
    if on_chains != total:
        raise ChainError("%d flip-flops are on no chain or on more than one" % abs(total - on_chains))

    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write(library(texts, set(own), set(used) - physical, physical))
    cycles = max(c[0] for c in chains) + args.extra
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as handle:
        handle.write(testbench(top, chains, cycles, args.seed))
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        files = [os.path.join(args.out, "cells.v")] + args.model + args.netlist + [os.path.join(args.out, "scan_shift_tb.sv")]
        handle.write("\n".join(os.path.abspath(f) for f in files) + "\n")
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


def judge(args):
    expected = {}
    with open(os.path.join(args.out, "chains.txt")) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): (\d+) flip-flops, (inverting|not inverting)", line)
            if match:
                expected[int(match.group(1))] = (int(match.group(2)), int(match.group(3) == "inverting"))
    if len(expected) != args.chains:
        raise ChainError("chains.txt lists %d chains, %d expected" % (len(expected), args.chains))
    if not os.path.isfile(args.log):
        raise ChainError("no simulation log %s" % args.log)
    seen = {}
    verdicts = []
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"CHAIN (\d+) length (\d+) inverting (\d) checked (\d+) mismatches (\d+) unknown (\d+) first_bad_edge (-?\d+)", line)
            if match:
                seen[int(match.group(1))] = [int(v) for v in match.groups()[1:]]
            elif line.strip() in ("SCAN PASS", "SCAN FAIL"):
                verdicts.append(line.strip())
    failures = []
    for chain in range(args.chains):
        if chain not in seen:
            failures.append("chain %d: no result in the log" % chain)
            continue
        length, invert, checked, mismatches, unknown, first_bad = seen[chain]
        if (length, invert) != expected[chain]:
            failures.append("chain %d: simulated as %d flops, traced as %d" % (chain, length, expected[chain][0]))
        if mismatches or unknown or checked < 64:
            failures.append("chain %d: %d mismatches and %d unknown in %d bits, the first after edge %d"
                            % (chain, mismatches, unknown, checked, first_bad))
        else:
            print("chain %d: %d flip-flops, %d bits flushed" % (chain, length, checked))
    if verdicts != ["SCAN PASS"]:
        failures.append("the simulation gave %s" % (" ".join(verdicts) or "no verdict"))
    if failures:
        raise ChainError("; ".join(failures))
    print("SCAN SHIFT PASS: %d chains" % args.chains)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    first = sub.add_parser("prepare")
    first.add_argument("--top", required=True)
    first.add_argument("--netlist", nargs="+", required=True)
    first.add_argument("--model", nargs="*", default=[])
    first.add_argument("--chains", type=int, default=8)
    first.add_argument("--extra", type=int, default=200)
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--out", required=True)
    second = sub.add_parser("judge")
    second.add_argument("--chains", type=int, default=8)
    second.add_argument("--log", required=True)
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        prepare(args) if args.command == "prepare" else judge(args)
    except (ChainError, OSError, ValueError, KeyError) as error:
        print("SCAN SHIFT FAIL: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
