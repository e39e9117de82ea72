# ------------------------------------------------------------------
# gate_netlist.py    Liberty, LEF and gate-level netlist readers
# ------------------------------------------------------------------

import gzip
import re
from dataclasses import dataclass, field
from pathlib import Path

PORT = "PORT"
CONSTANTS = {"1'b0", "1'b1", "1'bx", "1'bz"}


class InputError(Exception):
    pass


def opener(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


# ------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------

# Expressions are trees of ("var", name), ("const", 0 or 1), ("not", x)
# and ("and" | "or" | "xor", x, y). Juxtaposition means AND.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"unreadable function: {text}")
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = either()
            if take() != ("op", ")"):
                raise InputError(f"unbalanced function: {text}")
        elif kind in ("var", "const"):
            node = (kind, value)
        else:
            raise InputError(f"unreadable function: {text}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in ("*", "&"):
                take()
                node = ("and", node, primary())
            elif kind in ("var", "const") or (kind == "op" and value in ("!", "(")):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = product()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek()[0] == "op" and peek()[1] in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise InputError(f"unreadable function: {text}")
    return tree


def function_verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{function_verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({function_verilog(tree[1])} {operator} {function_verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

@dataclass
class Pin:
    direction: str = ""
    function: str = ""
    clock: bool = False
    gate_role: str = ""


@dataclass
class Cell:
    name: str
    pins: dict = field(default_factory=dict)
    buses: set = field(default_factory=set)
    ff: dict = None
    latch: dict = None
    gating: str = ""
    memory: bool = False

    @property
    def kind(self):
        if self.gating:
            return "icg"
        if self.memory:
            return "macro"
        if self.ff is not None:
            return "flop"
        if self.latch is not None:
            return "latch"
        return "logic"

    def pin(self, name):
        found = self.pins.get(name)
        if found is None and "[" in name:
            found = self.pins.get(name.split("[")[0])
        return found

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "output"]

    def clock_pins(self):
        return [name for name, pin in self.pins.items() if pin.clock or pin.gate_role == "clock"]

    def follower(self):
        """For a buffer or inverter: (input, output, inverts), else None."""
        inputs, outputs = self.inputs(), self.outputs()
        if self.kind != "logic" or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.pins[outputs[0]].function
        if not function:
            return None
        tree = parse_function(function)
        table = [evaluate(tree, {inputs[0]: value}) for value in (0, 1)]
        if table == [0, 1]:
            return inputs[0], outputs[0], False
        if table == [1, 0]:
            return inputs[0], outputs[0], True
        return None


LIBERTY_GROUP = re.compile(r"^(\w+)\s*\(\s*(.*?)\s*\)\s*\{$")
LIBERTY_ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
PIN_KEYS = {"direction", "function", "clock", "clock_gate_clock_pin",
            "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"}
STATE_KEYS = {"clocked_on", "next_state", "clear", "preset", "enable", "data_in"}


class LibertyReader:
    def __init__(self, cells):
        self.cells = cells
        self.stack = []
        self.cell = None
        self.pin = None
        self.state = None

    def open_group(self, kind, argument):
        stack = self.stack
        stack.append(kind)
        if kind == "cell" and len(stack) == 2:
            self.cell = self.cells[argument] = Cell(argument)
        elif self.cell is None:
            return
        elif kind in ("pin", "bus") and stack[-2] == "cell":
            self.pin = self.cell.pins[argument] = Pin()
            if kind == "bus":
                self.cell.buses.add(argument)
        elif kind in ("ff", "latch") and len(stack) == 3:
            self.state = {"names": [name.strip() for name in argument.split(",")]}
            setattr(self.cell, kind, self.state)
        elif kind == "memory" and len(stack) == 3:
            self.cell.memory = True

    def close_group(self):
        kind = self.stack.pop()
        if kind == "cell" and len(self.stack) == 1:
            self.cell = None
        elif kind in ("pin", "bus") and self.stack[-1] == "cell":
            self.pin = None
        elif kind in ("ff", "latch"):
            self.state = None

    def attribute(self, key, value):
        top = self.stack[-1]
        if top == "cell" and key == "clock_gating_integrated_cell":
            self.cell.gating = value
        elif top in ("pin", "bus") and self.pin is not None and key in PIN_KEYS:
            if key == "clock":
                self.pin.clock = value == "true"
            elif key.startswith("clock_gate_"):
                if value == "true":
                    self.pin.gate_role = key[len("clock_gate_"):-len("_pin")]
            else:
                setattr(self.pin, key, value)
        elif top in ("ff", "latch") and self.state is not None and key in STATE_KEYS:
            self.state[key] = value

    def read(self, path):
        with opener(path) as handle:
            for line in handle:
                text = line.strip().rstrip("\\").strip()
                if not text:
                    continue
                opened = LIBERTY_GROUP.match(text)
                if opened:
                    self.open_group(opened.group(1), opened.group(2).strip('"'))
                    continue
                # Braces never stand inside strings in the kit's files, and
                # the last line of a table may also close its group.
                bare = text[text.rfind('"') + 1:]
                if "{" in bare:
                    self.stack.append("")
                    continue
                attribute = LIBERTY_ATTRIBUTE.match(text.rstrip("}").strip())
                if attribute and self.cell is not None and not text.startswith("}"):
                    self.attribute(attribute.group(1), attribute.group(2).strip().strip('"'))
                for _ in range(bare.count("}")):
                    if not self.stack:
                        raise InputError(f"{path}: a group closes that never opened")
                    self.close_group()
        if self.stack:
            raise InputError(f"{path}: unbalanced groups at the end")


def read_liberty(paths, cells=None):
    cells = {} if cells is None else cells
    for path in paths:
        LibertyReader(cells).read(path)
    return cells


LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def kit_liberty(platform, corner="SS", flavours=("R", "L", "SL")):
    folder = Path(platform) / "lib" / "NLDM"
    paths = []
    for flavour in flavours:
        for group in LIBERTY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_{corner}_nldm_2*.lib*"))
            if len(found) != 1:
                raise InputError(f"expected one {group} {FLAVOURS[flavour]} {corner} Liberty file in {folder}, "
                                 f"found {len(found)}")
            paths.append(found[0])
    return paths


def library(platform, macros=("fakeram_256x128",), corner="SS"):
    folder = Path(platform) / "lib" / "NLDM"
    return read_liberty(kit_liberty(platform, corner) + [folder / f"{macro}.lib" for macro in macros])


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

def kit_lef(platform, macros=("fakeram_256x128",)):
    folder = Path(platform) / "lef"
    return ([folder / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS]
            + [folder / f"{macro}.lef" for macro in macros])


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in opener(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

@dataclass
class Netlist:
    path: str
    top: str = ""
    ports: dict = field(default_factory=dict)
    port_order: list = field(default_factory=list)
    buses: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)

    def connect(self, instance, pin, net):
        self.pins.setdefault(instance, {})[pin] = net

    def drivers(self, cells):
        """Maps each net to its one driver, (instance, pin) or (PORT, name)."""
        driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                driver[port] = (PORT, port)
        for instance, connections in self.pins.items():
            cell = cells.get(self.instances[instance])
            if cell is None:
                continue
            for pin, net in connections.items():
                found = cell.pin(pin)
                if found is None:
                    raise InputError(f"{instance} ({cell.name}) has no pin {pin} in Liberty")
                if found.direction == "output" and net not in CONSTANTS:
                    if net in driver:
                        raise InputError(f"net {net} has two drivers, {driver[net]} and {instance}/{pin}")
                    driver[net] = (instance, pin)
        return driver


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


VERILOG_TOKEN = re.compile(r"""
    (\\\S+)                                          # escaped name
  | (\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)    # based number
  | (\d+)                                            # plain number
  | ([A-Za-z_][A-Za-z0-9_$]*)                        # name
  | ([()\[\]{},;:.#=])                               # punctuation
  | (\S)                                             # anything else
""", re.X)


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    tokens = []
    for escaped, based, number, name, punct, other in VERILOG_TOKEN.findall(text):
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif based:
            tokens.append(("based", based.replace(" ", "")))
        elif number:
            tokens.append(("number", int(number)))
        elif name:
            tokens.append(("name", name))
        elif punct:
            tokens.append(("punct", punct))
        else:
            tokens.append(("other", other))
    return tokens


def based_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if base == 0:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * base if digit in "xz?" else format(int(digit, 16), f"0{base}b")
                       for digit in digits)
    bits = bits.replace("?", "z")
    pad = bits[0] if bits[0] in "xz" else "0"
    bits = (pad * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class VerilogReader:
    def __init__(self, path):
        self.path = path
        self.tokens = verilog_tokens(opener(path).read())
        self.position = 0
        self.ranges = {}

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise InputError(f"{self.path}: ends inside a statement")
        if expected is not None and token[1] != expected:
            raise InputError(f"{self.path}: expected '{expected}', found '{token[1]}' "
                             f"(token {self.position})")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = self.take()[1]
        self.take(":")
        lsb = self.take()[1]
        self.take("]")
        if not isinstance(msb, int) or not isinstance(lsb, int):
            raise InputError(f"{self.path}: a range bound is not a number")
        return msb, lsb

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        kind, value = self.take()
        if kind == "punct" and value == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "based":
            return based_bits(value)
        if kind == "name":
            if self.peek()[1] == "[":
                self.take("[")
                msb = self.take()[1]
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = self.take()[1]
                    self.take("]")
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
                self.take("]")
                return [f"{value}[{msb}]"]
            return self.bits(value)
        raise InputError(f"{self.path}: unreadable connection near '{value}'")

    def read(self):
        netlist = Netlist(str(self.path))
        aliases = []
        while self.peek()[0] != "end":
            kind, word = self.take()
            if word != "module":
                raise InputError(f"{self.path}: expected a module, found '{word}'")
            if netlist.top:
                raise InputError(f"{self.path}: more than one module; a flat netlist is expected")
            netlist.top = self.take()[1]
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    token = self.take()
                    if token[0] == "name" and token[1] not in ("input", "output", "inout", "wire"):
                        netlist.port_order.append(token[1])
                    elif token[1] in ("input", "output", "inout", "wire", "[", ":", "]") or token[0] == "number":
                        raise InputError(f"{self.path}: ports declared in the header are not read")
                self.take(")")
            self.take(";")
            while True:
                kind, word = self.peek()
                if word == "endmodule":
                    self.take()
                    break
                if kind == "end":
                    raise InputError(f"{self.path}: no endmodule")
                if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                    self.take()
                    span = self.range() if self.peek()[1] == "[" else None
                    while True:
                        name = self.take()[1]
                        if span:
                            self.ranges[name] = span
                        if word in ("input", "output", "inout"):
                            if span:
                                netlist.buses[name] = span
                            for bit in self.bits(name):
                                netlist.ports[bit] = word
                        if self.take()[1] == ";":
                            break
                elif word == "assign":
                    self.take()
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    self.take(";")
                    if len(left) != len(right):
                        raise InputError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                    aliases.extend(zip(left, right))
                elif kind == "name":
                    self.instance(netlist)
                else:
                    raise InputError(f"{self.path}: unexpected '{word}'")
        if not netlist.top:
            raise InputError(f"{self.path}: no module")
        resolve_aliases(netlist, aliases)
        return netlist

    def instance(self, netlist):
        master = self.take()[1]
        if self.peek()[1] == "#":
            raise InputError(f"{self.path}: parameters on instance of {master}")
        name = self.take()[1]
        if self.peek()[1] == "[":
            raise InputError(f"{self.path}: instance array {name}")
        netlist.instances[name] = master
        netlist.pins.setdefault(name, {})
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise InputError(f"{self.path}: {name} is connected by position")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if len(bits) == 1:
                netlist.connect(name, pin, bits[0])
            else:
                for index, bit in enumerate(reversed(bits)):
                    netlist.connect(name, f"{pin}[{index}]", bit)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")


def resolve_aliases(netlist, pairs):
    if not pairs:
        return
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in pairs:
        a, b = find(left), find(right)
        if a == b:
            continue
        # ports and constants name the merged net
        if a in netlist.ports and b in netlist.ports:
            raise InputError(f"{netlist.path}: ports {a} and {b} are joined; the models need a buffer")
        if b in CONSTANTS or b in netlist.ports:
            parent[a] = b
        else:
            parent[b] = a
    for connections in netlist.pins.values():
        for pin, net in connections.items():
            if net in parent:
                connections[pin] = find(net)


def read_verilog(path):
    return VerilogReader(path).read()


def read_def(path):
    text = opener(path).read()
    netlist = Netlist(str(path))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design:
        raise InputError(f"{path}: no DESIGN statement")
    netlist.top = design.group(1)

    def section(name):
        found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not found:
            raise InputError(f"{path}: no {name} section")
        items = [item.strip() for item in found.group(2).split(";") if item.strip()]
        if len(items) != int(found.group(1)):
            raise InputError(f"{path}: {name} holds {len(items)} items, its header says {found.group(1)}")
        return items

    for item in section("COMPONENTS"):
        found = re.match(r"- (\S+) (\S+)", item)
        if not found:
            raise InputError(f"{path}: unreadable component: {item[:80]}")
        name = unescape(found.group(1))
        netlist.instances[name] = found.group(2)
        netlist.pins.setdefault(name, {})

    for item in section("PINS"):
        found = re.match(r"- (\S+) \+ NET (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        if not found or not direction:
            raise InputError(f"{path}: unreadable pin: {item[:80]}")
        if re.search(r"\+ USE (POWER|GROUND)", item):
            continue
        name = unescape(found.group(1))
        if unescape(found.group(2)) != name:
            raise InputError(f"{path}: pin {name} is on net {found.group(2)}; the port must name its net")
        netlist.ports[name] = direction.group(1).lower()
        netlist.port_order.append(name)

    for item in section("NETS"):
        found = re.match(r"- (\S+)(.*)", item, re.S)
        if not found:
            raise InputError(f"{path}: unreadable net: {item[:80]}")
        net = unescape(found.group(1))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2).split("+")[0]):
            if instance == "PIN":
                continue
            instance = unescape(instance)
            if instance not in netlist.instances:
                raise InputError(f"{path}: net {net} names unknown component {instance}")
            netlist.connect(instance, unescape(pin), net)

    for name in list(netlist.ports):
        base = re.match(r"(.*)\[(\d+)\]$", name)
        if base:
            index = int(base.group(2))
            high, low = netlist.buses.get(base.group(1), (index, index))
            netlist.buses[base.group(1)] = (max(high, index), min(low, index))
    return netlist


def read_netlist(path):
    name = str(path)
    if name.endswith(".def") or name.endswith(".def.gz"):
        return read_def(path)
    if name.endswith(".v") or name.endswith(".v.gz"):
        return read_verilog(path)
    raise InputError(f"{path}: neither a Verilog netlist (.v) nor a DEF (.def)")


def check_masters(netlist, cells, physical):
    """Every instance has Liberty, or is a physical cell that LEF knows."""
    unknown = sorted({master for master in netlist.instances.values()
                      if master not in cells and master not in physical})
    if unknown:
        raise InputError(f"{netlist.path}: masters with no Liberty view: {', '.join(unknown[:5])}")


# ------------------------------------------------------------------
# Clock tracing
# ------------------------------------------------------------------

@dataclass
class ClockPath:
    gates: list
    root: tuple
    sources: set
    inversions: int
    depth: int = 0


def trace_clock(net, netlist, cells, driver, roots=None):
    """Follows a clock net back through buffers, inverters and ICGs."""
    roots = {} if roots is None else roots
    gates = []
    inversions = 0
    depth = 0
    seen = set()
    while True:
        if net in seen:
            raise InputError(f"clock net {net} lies on a loop")
        seen.add(net)
        if net in CONSTANTS:
            return ClockPath(gates, ("constant", net), set(), inversions, depth)
        found = driver.get(net)
        if found is None:
            raise InputError(f"clock net {net} has no driver")
        instance, pin = found
        if instance == PORT:
            return ClockPath(gates, (PORT, pin), {pin}, inversions, depth)
        cell = cells[netlist.instances[instance]]
        if cell.kind == "icg":
            gates.append(instance)
            clock_pins = cell.clock_pins()
            if len(clock_pins) != 1:
                raise InputError(f"{cell.name} has {len(clock_pins)} clock pins")
            net = netlist.pins[instance].get(clock_pins[0])
            continue
        if cell.kind == "logic" and not cell.inputs():
            return ClockPath(gates, ("constant", instance), set(), inversions, depth)
        follower = cell.follower()
        if follower is not None:
            inversions += follower[2]
            depth += 1
            net = netlist.pins[instance].get(follower[0])
            if net is None:
                raise InputError(f"{instance} has no input net")
            continue
        if instance not in roots:
            sources = set()
            for input_pin in cell.inputs():
                input_net = netlist.pins[instance].get(input_pin)
                if input_net is not None:
                    sources |= trace_clock(input_net, netlist, cells, driver, roots).sources
            roots[instance] = sources
        return ClockPath(gates, ("cell", instance), roots[instance], inversions, depth)


def register_clocks(netlist, cells):
    """Yields (instance, cell, pin, net) for every flop, latch and macro clock pin."""
    for instance, master in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or cell.kind not in ("flop", "latch", "macro"):
            continue
        for pin in cell.clock_pins():
            net = netlist.pins[instance].get(pin)
            if net is None:
                raise InputError(f"{instance} ({master}) has no net on its clock pin {pin}")
            yield instance, cell, pin, net


@dataclass
class Register:
    instance: str
    pin: str
    kind: str
    clock: str
    region: str
    path: ClockPath
    unit_gates: list = field(default_factory=list)


REGIONAL_GATE = r"^u_(\w+?)_gate[./]"


def clock_regions(netlist, cells, clocks, gate_pattern=REGIONAL_GATE):
    """Each register's clock, of those given, and its region: the name in
    its regional gate's instance, ungated, or other_gate where only
    unit gates lie on its clock path. Unit gates below the regional
    gate are listed, nearest first."""
    driver = netlist.drivers(cells)
    pattern = re.compile(gate_pattern)
    roots = {}
    registers = []
    for instance, cell, pin, net in register_clocks(netlist, cells):
        path = trace_clock(net, netlist, cells, driver, roots)

        # A spare flop's clock is tied, so it belongs to no clock
        if path.root[0] == "constant":
            registers.append(Register(instance, pin, cell.kind, "tied", "tied", path))
            continue
        reached = [clock for clock in clocks if clock in path.sources]
        if len(reached) != 1:
            raise InputError(f"{instance} is clocked from {path.root[1]}, which "
                             f"{'no clock port' if not reached else ' and '.join(reached)} reaches")

        # The path lists its gates from the register towards the root
        regional = [(index, found.group(1)) for index, found in
                    enumerate(pattern.search(gate + ".") for gate in path.gates) if found]
        if len(regional) > 1:
            raise InputError(f"{instance} lies behind {len(regional)} regional gates: "
                             + ", ".join(path.gates[index] for index, _ in regional))
        if regional:
            index, region = regional[0]
            if index != len(path.gates) - 1:
                raise InputError(f"{instance}: unit gate {path.gates[-1]} lies above "
                                 f"regional gate {path.gates[index]}")
            units = path.gates[:index]
        else:
            region = "other_gate" if path.gates else "ungated"
            units = list(path.gates)
        registers.append(Register(instance, pin, cell.kind, reached[0], region, path, units))
    return registers


def gate_group(name):
    """A gate's instance without its ICG cell and generate indices, so
    that g_entry[3].u_entry_gate.u_icg joins g_entry.u_entry_gate."""
    name = re.sub(r"[./]u_icg$", "", name)
    return re.sub(r"\[\d+\]", "", name)
