import os
import re

TOKEN = re.compile(r"\\\S+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[(){},.;=]")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg"}
RANGE = re.compile(r"\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]")

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_64x256.lef")]


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.assigns = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def join_selects(stream):
    """name tokens absorb the bit select that follows them"""
    held = None
    for token in stream:
        if held is not None and token.startswith("[") and held not in KEYWORDS and re.match(r"[A-Za-z_]", held):
            yield held + re.sub(r"\s", "", token)
            held = None
            continue
        if held is not None:
            yield held
        held = token[1:] if token.startswith("\\") else token
    if held is not None:
        yield held


def statements(path):
    statement = []
    for token in join_selects(tokens(path)):
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule",):
            statement = []
        else:
            statement.append(token)


def expression(words, netlist):
    """the bits of one connection, most significant first"""
    bits = []
    for word in words:
        if word in "{},":
            continue
        if "'" in word:
            size, value = word.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                bits.extend(f"1'b{d}" for d in digits.rjust(int(size or len(digits)), "0"))
            else:
                number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
                width = int(size or 32)
                bits.extend(f"1'b{(number >> i) & 1}" for i in reversed(range(width)))
        else:
            bits.extend(netlist.bits(word))
    return bits


def read_netlist(path, top=None):
    """first module, or the one named top, of a flat structural netlist"""
    netlist = None
    for words in statements(path):
        if not words:
            continue
        if words[0] == "module":
            if netlist is not None and (top is None or netlist.name == top):
                break
            netlist = Netlist(words[1])
            continue
        if netlist is None:
            continue
        kind = words[0]
        if kind in ("input", "output", "inout", "wire"):
            rest = words[1:]
            span = None
            if rest and rest[0].startswith("["):
                match = RANGE.match(rest[0])
                span = (int(match.group(1)), int(match.group(2) or match.group(1)))
                rest = rest[1:]
            for name in rest:
                if name == ",":
                    continue
                if span:
                    netlist.ranges[name] = span
                if kind != "wire":
                    for bit in netlist.bits(name):
                        netlist.ports[bit] = kind
            continue
        if kind == "assign":
            # a port that the writer joins to an inside net, one bit at a time
            if len(words) != 4 or words[2] != "=":
                raise NetlistError(f"{path}: cannot read statement {' '.join(words[:6])}")
            target = expression([words[1]], netlist)
            source = expression([words[3]], netlist)
            if len(target) != 1 or len(source) != 1 or netlist.ports.get(target[0]) != "output":
                raise NetlistError(f"{path}: assign statements other than one output bit from one net are not read ({' '.join(words)})")
            netlist.assigns[target[0]] = source[0]
            continue
        if len(words) < 3 or words[2] != "(":
            raise NetlistError(f"{path}: cannot read statement {' '.join(words[:6])}")
        master, name = words[0], words[1]
        connections = {}
        i = 3
        while i < len(words):
            if words[i] == ".":
                pin = words[i + 1]
                depth = 0
                j = i + 2
                inner = []
                while j < len(words):
                    if words[j] == "(":
                        depth += 1
                        if depth == 1:
                            j += 1
                            continue
                    elif words[j] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    inner.append(words[j])
                    j += 1
                bits = expression(inner, netlist)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for k, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{k}]"] = bit
                i = j + 1
            else:
                i += 1
        netlist.cells[name] = master
        netlist.pins[name] = connections
    if netlist is None or (top is not None and netlist.name != top):
        raise NetlistError(f"{path}: no module {top or ''}".strip())
    return netlist


def read_lef(paths=LEFS):
    """pin directions and sizes of every macro in the given LEF files"""
    directions = {}
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, flags=re.S | re.M):
            master = block.group(1)
            body = block.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[master] = (float(size.group(1)), float(size.group(2)))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, flags=re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1).lower() if direction else "input"
            directions[master] = pins
    return directions, sizes


def pin_direction(directions, master, pin):
    pins = directions.get(master)
    if pins is None:
        raise NetlistError(f"no LEF view of {master}")
    base = pin.split("[")[0]
    if pin in pins:
        return pins[pin]
    if base in pins:
        return pins[base]
    raise NetlistError(f"{master} has no pin {pin}")


class Graph:
    """drivers and loads of every net"""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        for bit, kind in netlist.ports.items():
            if kind == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads.setdefault(bit, []).append(("port", bit))
        for name, connections in netlist.pins.items():
            master = netlist.cells[name]
            for pin, net in connections.items():
                if pin_direction(directions, master, pin) == "output":
                    if net in self.driver and not net.startswith("1'b"):
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in netlist.assigns.items():
            if target in self.driver:
                raise NetlistError(f"net {target} has two drivers")
            if source in self.driver:
                self.driver[target] = self.driver[source]
            self.loads.setdefault(source, []).append(("port", target))

    def master(self, name):
        return self.netlist.cells[name]

    def net(self, name, pin):
        return self.netlist.pins[name].get(pin)
