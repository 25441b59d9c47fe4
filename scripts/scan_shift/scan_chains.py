# ---------------------------------------------------------------------------
# scan_chains.py
# Scan chain trace, bench and verdict from netlists
# ---------------------------------------------------------------------------
import argparse
import json
import os
import random
import re
import sys

TOKEN = re.compile(
    r"\\(\S+)\s"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|([()\[\]{},;.:=#])"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SYNCHRONIZER = re.compile(r"(^|[ ./])u_sync[./]")
PATTERN_SEED = 20


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self.driver = {}

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def find(self, bit):
        root = bit
        while root in self.aliases:
            root = self.aliases[root]
        while bit != root:
            following = self.aliases[bit]
            self.aliases[bit] = root
            bit = following
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second.startswith("const"):
                first, second = second, first
            self.aliases[second] = first


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokens(text):
    text = COMMENT.sub(" ", text)
    result = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.search(text, position)
        if match is None:
            break
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"cannot read '{gap.strip()[:40]}'")
        escaped, word, based, number, symbol = match.groups()
        if escaped is not None:
            result.append(("name", escaped))
        elif word is not None:
            result.append(("name", word))
        elif based is not None:
            result.append(("const", based))
        elif number is not None:
            result.append(("number", number))
        else:
            result.append(("symbol", symbol))
        position = match.end()
    return result


def constant_bits(text):
    size, value = text.lower().split("'")
    value = value.lstrip("s")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
    digits = value[1:].replace("_", "")
    if re.search("[xz]", digits):
        raise NetlistError(f"constant {text} is not 0 or 1")
    width = int(size) if size else 32
    number = int(digits, base)
    return [f"const{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError("unexpected end of netlist")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{item[1]}'")
        self.index += 1
        return item

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError(f"expected a number, found '{value}'")
        return int(value)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == "}":
                    self.take("}")
                    return bits
                self.take(",")
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"unexpected '{value}' in a connection")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.take()[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                for target, source in zip(left, right):
                    module.join(source, target)
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"unexpected '{word}' in module {module.name}")

    def declaration(self, module):
        kind = self.take()[1]
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            span = (high, low)
        while True:
            name = self.take()[1]
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.direction[name] = kind
            if self.peek()[1] == ";":
                self.take(";")
                return
            self.take(",")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            raise NetlistError(f"parameters on {cell} are not read")
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    parser = Parser(tokens(text))
    modules = {}
    while parser.peek()[0] != "end":
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules


# ---------------------------------------------------------------------------
# Cell pins
# ---------------------------------------------------------------------------
def read_cell_pins(path):
    pins = {}
    current = None
    for line in open(path):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            current = pins.setdefault(match.group(1), {})
            continue
        match = re.match(r"\s*(input|output)\s+(.*);", line)
        if match and current is not None:
            for name in re.split(r"\s*,\s*", re.sub(r"\[[^]]*\]", "", match.group(2)).strip()):
                current[name] = match.group(1)
    return pins


def connect(modules, cells):
    for module in modules.values():
        for port in module.ports:
            for bit in module.bits(port):
                if module.direction.get(port) == "input":
                    module.driver[module.find(bit)] = ("port", port, bit)
        for instance in module.instances:
            if instance.cell in modules:
                child = modules[instance.cell]
                directions = child.direction
                widths = {port: len(child.bits(port)) for port in child.ports}
            elif instance.cell in cells:
                directions = cells[instance.cell]
                widths = {}
            else:
                directions = {}
                widths = {}
            for pin, bits in instance.pins.items():
                if pin in widths and widths[pin] != len(bits):
                    raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits for a "
                                       f"{widths[pin]}-bit port")
                for offset, bit in enumerate(bits):
                    bit = module.find(bit)
                    index = widths[pin] - 1 - offset if pin in widths else None
                    if directions.get(pin) == "output":
                        if bit in module.driver:
                            raise NetlistError(f"{bit} in {module.name} has two drivers")
                        module.driver[bit] = ("pin", instance, pin, index)


def port_bit(module, port, index):
    bits = module.bits(port)
    name = f"{port}[{index}]"
    if name not in bits:
        raise NetlistError(f"{module.name} has no port bit {name}")
    return module.find(name)


def pin_bit(module, instance, pin, index=None):
    bits = instance.pins.get(pin)
    if not bits:
        raise NetlistError(f"{instance.name}.{pin} is not connected")
    if index is None:
        return module.find(bits[0])
    return module.find(bits[len(bits) - 1 - index])


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate4sd\d)_\d+$", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_\d+$", cell) is not None


def is_clock_gate(cell):
    return re.match(r"sg13g2_s?lgcp_\d+$", cell) is not None


def is_scan_flop(cells, cell):
    return "SCD" in cells.get(cell, {})


def is_flop(cells, cell):
    pins = cells.get(cell, {})
    return "CLK" in pins and "D" in pins and "Q" in pins


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------
# A chain is followed from scan_out back to scan_in, through buffers,
# inverters, scan flops (by SCD), plain flops (by D, as in the stages that
# register a chain end) and block instances. A flop inside a block instance
# is named by the instance and its own name with a space between, since no
# netlist name can hold one.
class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.chain_cache = {}
        self.clock_cache = {}

    def clock(self, module, bit):
        key = (module.name, bit)
        if key in self.clock_cache:
            return self.clock_cache[key]
        start = bit
        for _ in range(256):
            driver = module.driver.get(bit)
            if driver is None:
                raise NetlistError(f"clock net {start} in {module.name} has no driver")
            if driver[0] == "port":
                break
            _, instance, pin, _ = driver
            if is_buffer(instance.cell) or is_inverter(instance.cell):
                bit = pin_bit(module, instance, "A")
            elif is_clock_gate(instance.cell):
                bit = pin_bit(module, instance, "CLK")
            else:
                raise NetlistError(f"clock net {start} in {module.name} is driven by "
                                   f"{instance.name} ({instance.cell})")
        else:
            raise NetlistError(f"clock net {start} in {module.name} does not end")
        self.clock_cache[key] = driver[1]
        return driver[1]

    def chain(self, module, port, index):
        key = (module.name, port, index)
        if key in self.chain_cache:
            return self.chain_cache[key]
        scan_in = module.find(f"scan_in[{index}]")
        bit = port_bit(module, port, index)
        flops = []
        parity = 0
        for _ in range(1000000):
            if bit == scan_in:
                break
            if bit.startswith("const"):
                raise NetlistError(f"tied to {bit[-1]} after {len(flops)} flops from scan_out")
            driver = module.driver.get(bit)
            if driver is None:
                raise NetlistError(f"net {bit} has no driver, {len(flops)} flops from scan_out")
            if driver[0] == "port":
                raise NetlistError(f"reaches port {driver[1]}, not scan_in[{index}]")
            _, instance, pin, pin_index = driver
            cell = instance.cell
            if is_buffer(cell):
                bit = pin_bit(module, instance, "A")
            elif is_inverter(cell):
                bit = pin_bit(module, instance, "A")
                parity ^= 1
            elif is_flop(self.cells, cell) and pin in ("Q", "Q_N"):
                clock = self.clock(module, pin_bit(module, instance, "CLK"))
                flops.append((instance.name, clock))
                parity ^= pin == "Q_N"
                link = "SCD" if is_scan_flop(self.cells, cell) else "D"
                bit = pin_bit(module, instance, link)
            elif cell in self.modules and pin == "scan_out":
                child = self.modules[cell]
                inner, inner_parity = self.chain(child, "scan_out", pin_index)
                for name, clock in inner:
                    outer = self.clock(module, pin_bit(module, instance, clock, None))
                    flops.append((f"{instance.name} {name}", outer))
                parity ^= inner_parity
                bit = pin_bit(module, instance, "scan_in", pin_index)
            else:
                raise NetlistError(f"driven by {instance.name}/{pin} ({cell}), "
                                   f"{len(flops)} flops from scan_out")
        else:
            raise NetlistError("loop in the chain")
        flops.reverse()
        result = (flops, parity)
        self.chain_cache[key] = result
        return result

    def scan_flops(self, module, prefix=""):
        names = []
        for instance in module.instances:
            if is_scan_flop(self.cells, instance.cell):
                names.append(prefix + instance.name)
            elif instance.cell in self.modules:
                names += self.scan_flops(self.modules[instance.cell], f"{prefix}{instance.name} ")
        return names


def trace(modules, cells, top, expected):
    module = modules[top]
    connect(modules, cells)
    tracer = Tracer(modules, cells)
    count = len(module.bits("scan_out"))
    if count != len(module.bits("scan_in")) or "scan_out" not in module.ranges:
        raise NetlistError(f"{top}: scan_in and scan_out are not equal buses")
    if len(expected) != count:
        raise NetlistError(f"{top} has {count} chains, {len(expected)} clocks expected")
    chains = []
    owner = {}
    for index in range(count):
        record = {"chain": index, "length": 0, "clock": "", "parity": 0, "errors": [], "flops": []}
        chains.append(record)
        try:
            flops, parity = tracer.chain(module, "scan_out", index)
        except NetlistError as error:
            record["errors"].append(f"chain broken: {error}")
            continue
        clocks = sorted({clock for _, clock in flops})
        record.update(length=len(flops), clock="+".join(clocks), parity=parity,
                      flops=[name for name, _ in flops])
        if not flops:
            record["errors"].append("no flop on the chain")
        if len(clocks) > 1:
            record["errors"].append(f"crosses clock domains ({', '.join(clocks)})")
        elif clocks and clocks[0] != expected[index]:
            record["errors"].append(f"clocked by {clocks[0]}, not {expected[index]}")
        for name, _ in flops:
            if SYNCHRONIZER.search(name):
                record["errors"].append(f"synchronizer stage {name} on the chain")
            if name in owner:
                record["errors"].append(f"{name} also on chain {owner[name]}")
            owner[name] = index
    missing = [name for name in tracer.scan_flops(module) if name not in owner]
    return chains, missing


# ---------------------------------------------------------------------------
# Shift cone
# ---------------------------------------------------------------------------
# Only the cells that can reach scan_out in shift are simulated: the chains,
# their clocks, scan enables and resets. The data input of every scan flop
# and the enable of every clock gate are tied to X, so that a flop that does
# not take SCD, or a gate that SCE does not open, puts X on the chain.
def cut_pins(cells, cell):
    if is_scan_flop(cells, cell):
        return {"D"}
    if is_clock_gate(cell):
        return {"GATE"}
    return set()


class Cone:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.kept = {}
        self.memo = {}

    def inputs(self, module, start):
        kept = self.kept.setdefault(module.name, set())
        reached = set()
        seen = set()
        stack = [module.find(bit) for bit in start]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = module.driver.get(bit)
            if driver is None:
                continue
            if driver[0] == "port":
                reached.add(driver[2])
                continue
            _, instance, pin, index = driver
            kept.add(id(instance))
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                inner = pin if index is None else f"{pin}[{index}]"
                key = (child.name, inner)
                if key not in self.memo:
                    self.memo[key] = self.inputs(child, [inner])
                for name in self.memo[key]:
                    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
                    if match:
                        stack.append(pin_bit(module, instance, match.group(1), int(match.group(2))))
                    else:
                        stack.append(pin_bit(module, instance, name))
                continue
            directions = self.cells.get(instance.cell, {})
            cut = cut_pins(self.cells, instance.cell)
            for name, bits in instance.pins.items():
                if directions.get(name) == "input" and name not in cut:
                    stack += [module.find(item) for item in bits]
        return reached


def escape(name):
    return "\\" + name + " "


def write_module(module, kept, cells):
    ports = {}
    assigns = []
    inputs_first = sorted(module.ports, key=lambda port: module.direction[port] != "input")
    for port in inputs_first:
        for bit in module.bits(port):
            root = module.find(bit)
            if root in ports:
                assigns.append((bit, ports[root]))
            else:
                ports[root] = bit

    def expression(bit):
        root = module.find(bit)
        if root.startswith("const"):
            return "1'b" + root[-1]
        if root in ports:
            return ports[root]
        wires.add(root)
        return escape(root)

    wires = set()
    body = []
    count = 0
    for instance in module.instances:
        if id(instance) not in kept:
            continue
        count += 1
        cut = cut_pins(cells, instance.cell)
        connections = []
        for name, bits in instance.pins.items():
            if name in cut:
                value = "1'bx"
            elif not bits:
                value = ""
            elif len(bits) == 1:
                value = expression(bits[0])
            else:
                value = "{" + ", ".join(expression(bit) for bit in bits) + "}"
            connections.append(f".{name}({value})")
        body.append(f"  {instance.cell} {escape(instance.name)}({', '.join(connections)});")

    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    for port in module.ports:
        span = module.ranges.get(port)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"  {module.direction[port]}{width} {port};")
    lines += [f"  wire {escape(name)};" for name in sorted(wires)]
    lines += body
    lines += [f"  assign {target} = {source};" for target, source in assigns]
    lines.append("endmodule")
    return "\n".join(lines) + "\n", count


# ---------------------------------------------------------------------------
# Damage
# ---------------------------------------------------------------------------
def damage(path, output, name, pin, cell):
    text = open(path).read()
    raw = "\\" + name + " " if re.search(r"[^A-Za-z0-9_$]", name) else name
    start = text.find(f"{cell} {raw}")
    if start < 0:
        raise NetlistError(f"instance {name} not found in {path}")
    end = text.index(";", start)
    statement = text[start:end]
    changed = re.sub(r"\." + pin + r"\((\\\S+ |[^()]*)\)", f".{pin}(1'b0)", statement, count=1)
    if changed == statement:
        raise NetlistError(f"{name} has no {pin} connection")
    open(output, "w").write(text[:start] + changed + text[end:])


# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------
def bench(module, clocks, cycles, memory):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    width = len(module.bits("scan_in"))
    lines += [f"  reg  [{width - 1}:0] scan_in = {width}'d0;",
              f"  wire [{width - 1}:0] scan_out;",
              f"  reg  [{width - 1}:0] pattern [0:{cycles - 1}];"]
    for clock in clocks:
        lines.append(f"  reg  {clock} = 1'b0;")
    lines.append("  integer step;")
    lines.append("")

    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port in ("scan_in", "scan_out") or port in clocks:
            value = port
        elif direction == "output":
            value = ""
        elif port in ("scan_en", "scan_mode") or port.endswith("rst_n"):
            value = "1'b1"
        else:
            value = f"{len(module.bits(port))}'d0"
        connections.append(f"    .{port} ({value})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # Inputs change and outputs are sampled away from every clock edge, and
    # the clocks rise a quarter period apart.
    edges = []
    for offset, clock in enumerate(clocks):
        edges.append((2 + offset, f"{clock} = 1'b1;"))
        edges.append((5 + offset, f"{clock} = 1'b0;"))
    edges.sort()
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{memory}\", pattern);")
    lines.append(f"    for (step = 0; step <= {cycles}; step = step + 1) begin")
    lines.append("      $display(\"SHIFT %0d %b\", step, scan_out);")
    lines.append(f"      if (step < {cycles}) begin")
    lines.append("        scan_in = pattern[step];")
    now = 0
    for when, action in edges:
        lines.append(f"        #{when - now} {action}")
        now = when
    lines.append(f"        #{8 - now};")
    lines.append("      end")
    lines.append("    end")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def patterns(width, chains, cycles):
    rows = [["0"] * width for _ in range(cycles)]
    for chain in chains:
        generator = random.Random(PATTERN_SEED * 100 + chain)
        for row in rows:
            row[width - 1 - chain] = generator.choice("01")
    return ["".join(row) for row in rows]


# Chains through one block instance form one group, since the block's shift
# cone serves all of them, and every other chain is a group of its own. Small
# groups simulate faster per flop than one large one.
def split(chains):
    groups = {}
    for chain in chains:
        first = chain["flops"][0]
        key = first.split(" ")[0] if " " in first else f"chain {chain['chain']}"
        groups.setdefault(key, []).append(chain)
    return sorted(groups.values(), key=lambda group: -sum(item["length"] for item in group))


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------
def command_models(arguments):
    text = open(arguments.kit).read()
    text = re.sub(r"\n\s*specify\b.*?\bendspecify", "\n", text, flags=re.S)
    text = re.sub(r"\n\s*wire\s+delayed_[^;]*;", "\n", text)
    text = text.replace("delayed_", "")
    if "specify" in text or "delayed_" in text:
        raise NetlistError("kit models not converted")

    # Zero-delay clock buffers let a flop see its neighbour's new Q before its
    # own edge, so every flop output gets a small delay.
    modules = re.split(r"(?=^module )", text, flags=re.M)
    delayed = 0
    for number, body in enumerate(modules):
        if re.search(r"\bihp_dff", body):
            body, count = re.subn(r"^(\s*)(buf|not)\s*\((Q|Q_N),", r"\1\2 #(0.1) (\3,", body,
                                  flags=re.M)
            delayed += count
            modules[number] = body
    if delayed == 0:
        raise NetlistError("no flop output found in the kit models")
    open(arguments.output, "w").write("".join(modules))


def load(arguments):
    cells = read_cell_pins(arguments.cells)
    modules = {}
    for path in arguments.netlist:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise NetlistError(f"module {name} defined twice")
            modules[name] = module
    if arguments.top not in modules:
        raise NetlistError(f"module {arguments.top} not found")
    return cells, modules


def command_trace(arguments):
    cells, modules = load(arguments)
    chains, missing = trace(modules, cells, arguments.top, arguments.clocks.split(","))
    json.dump({"top": arguments.top, "chains": chains, "missing": missing},
              open(arguments.output, "w"), indent=1)
    for record in chains:
        state = "; ".join(record["errors"]) or "ok"
        print(f"chain {record['chain']:2d}  {record['clock'] or '-':10s} {record['length']:5d} "
              f"flops  {state}")
    print(f"scan flops off every chain: {len(missing)}")


def command_damage(arguments):
    record = json.load(open(arguments.trace))
    chain = next((item for item in record["chains"] if item["chain"] == arguments.chain), None)
    if chain is None or not chain["flops"]:
        raise NetlistError(f"chain {arguments.chain} has no flops to damage")
    name = chain["flops"][len(chain["flops"]) // 2]
    if " " in name:
        raise NetlistError(f"{name} is not an instance of {record['top']}")
    cells, modules = load(arguments)
    instance = next(item for item in modules[record["top"]].instances if item.name == name)
    damage(arguments.netlist[0], arguments.output, name, arguments.pin, instance.cell)
    print(f"damaged: {name}.{arguments.pin} tied to 0 (chain {arguments.chain})")


def command_bench(arguments):
    cells, modules = load(arguments)
    connect(modules, cells)
    record = json.load(open(arguments.trace))
    module = modules[arguments.top]
    width = len(module.bits("scan_in"))
    chains = [item for item in record["chains"] if item["flops"]]
    if not chains:
        raise NetlistError("no chain to shift")
    groups = []
    for number, members in enumerate(split(chains) if arguments.cone else [chains]):
        folder = os.path.join(arguments.work, f"group{number}")
        os.makedirs(folder, exist_ok=True)
        indices = sorted(item["chain"] for item in members)
        clocks = sorted({clock for item in members for clock in item["clock"].split("+")})
        cycles = 2 * max(item["length"] for item in members) + 32
        memory = os.path.abspath(os.path.join(folder, "pattern.mem"))
        open(memory, "w").write("\n".join(patterns(width, indices, cycles)) + "\n")
        open(os.path.join(folder, "scan_shift_tb.v"), "w").write(
            bench(module, clocks, cycles, memory))
        print(f"group {number}: chains {', '.join(map(str, indices))}, {cycles} shift cycles, "
              f"clocks {', '.join(clocks)}")
        if arguments.cone:
            cone = Cone(modules, cells)
            cone.inputs(module, [f"scan_out[{index}]" for index in indices])
            text = ""
            for name, kept in cone.kept.items():
                written, count = write_module(modules[name], kept, cells)
                text += written
                print(f"  shift cone of {name}: {count} of {len(modules[name].instances)} instances")
            open(os.path.join(folder, "shift_cone.v"), "w").write(text)
        groups.append({"folder": folder, "chains": indices, "cycles": cycles})
    json.dump(groups, open(os.path.join(arguments.work, "groups.json"), "w"), indent=1)


def read_log(path, cycles):
    shifted = {}
    done = False
    for line in open(path):
        line = line.strip()
        match = re.fullmatch(r"SHIFT (\d+) ([01xXzZ]+)", line)
        if match:
            shifted[int(match.group(1))] = match.group(2)
        elif line == "SHIFT DONE":
            done = True
        elif not re.search(r": \$finish called at \d+", line):
            raise NetlistError(f"unexpected simulator output in {path}: {line}")
    if not done or sorted(shifted) != list(range(cycles + 1)):
        raise NetlistError(f"incomplete simulation log {path}")
    return shifted


def compare(chain, width, pattern, shifted, cycles):
    column = width - 1 - chain["chain"]
    length = chain["length"]
    wrong = 0
    first = None
    for step in range(length, cycles + 1):
        expected = int(pattern[step - length][column]) ^ chain["parity"]
        if shifted[step][column] != str(expected):
            wrong += 1
            first = step if first is None else first
    compared = cycles + 1 - length
    if wrong:
        return f"FAIL ({wrong} of {compared} bits wrong, first at cycle {first})"
    return f"pass ({compared} bits)"


def command_judge(arguments):
    record = json.load(open(arguments.trace))
    width = len(record["chains"])
    results = {}
    if arguments.groups:
        for group in json.load(open(arguments.groups)):
            pattern = open(os.path.join(group["folder"], "pattern.mem")).read().split()
            if len(pattern) != group["cycles"]:
                raise NetlistError(f"pattern of {group['folder']} is not {group['cycles']} cycles")
            shifted = read_log(os.path.join(group["folder"], "run.log"), group["cycles"])
            for chain in record["chains"]:
                if chain["chain"] in group["chains"]:
                    results[chain["chain"]] = compare(chain, width, pattern, shifted,
                                                      group["cycles"])
    failed = False
    for chain in record["chains"]:
        index = chain["chain"]
        result = results.get(index, "not simulated")
        if chain["errors"]:
            result = "FAIL (" + "; ".join(chain["errors"] + [result]) + ")"
        failed |= not result.startswith("pass")
        print(f"{arguments.level:5s}  chain {index:2d}  {chain['clock'] or '-':10s} "
              f"{chain['length']:5d}  {result}")
    missing = record["missing"]
    if missing:
        failed = True
        print(f"{arguments.level:5s}  FAIL: {len(missing)} scan flops on no chain, first {missing[0]}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models")
    models.add_argument("--kit", required=True)
    models.add_argument("--output", required=True)

    for name in ("trace", "damage", "bench"):
        sub = commands.add_parser(name)
        sub.add_argument("--cells", required=True)
        sub.add_argument("--top", required=True)
        sub.add_argument("--netlist", action="append", required=True)
        if name == "trace":
            sub.add_argument("--clocks", required=True)
        else:
            sub.add_argument("--trace", required=True)
        if name == "bench":
            sub.add_argument("--work", required=True)
            sub.add_argument("--cone", action="store_true")
        else:
            sub.add_argument("--output", required=True)
        if name == "damage":
            sub.add_argument("--chain", type=int, required=True)
            sub.add_argument("--pin", choices=("SCD", "SCE"), required=True)

    judge = commands.add_parser("judge")
    judge.add_argument("--level", required=True)
    judge.add_argument("--trace", required=True)
    judge.add_argument("--groups")

    arguments = parser.parse_args()
    try:
        if arguments.command == "judge":
            return command_judge(arguments)
        {"models": command_models, "trace": command_trace, "damage": command_damage,
         "bench": command_bench}[arguments.command](arguments)
    except NetlistError as error:
        print(f"scan shift: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
