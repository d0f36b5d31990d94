"""Structural Verilog netlists of the layout flow, read for tracing and made
ready for gate-level simulation with the kit's cell models."""
import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
PHYSICAL_CELL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$", re.M)

# The kit ships behavioural models for its RVT cells only. LVT and SLVT cells
# have the same function and pins, so a simulation copy names the RVT twin.
THRESHOLD_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")


def kit_models(folder):
    """The kit's cell models: every cell file and the empty physical cells,
    but not the plain flop stand-ins, which would define a flop twice."""
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    files.append(os.path.join(folder, "empty.v"))
    missing = [f for f in files if not os.path.isfile(f)]
    if len(files) < 6 or missing:
        raise FileNotFoundError(f"cell models incomplete in {folder}")
    return files


def simulation_copy(source, target):
    """Writes the netlist with RVT cell names and without fill, tap and decap
    instances, which have no pins."""
    text = open(source).read()
    text = PHYSICAL_CELL.sub("", text)
    text = THRESHOLD_SUFFIX.sub("_ASAP7_75t_R", text)
    with open(target, "w") as out:
        out.write(text)


def _name(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if PLAIN_NAME.match(body) else token
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction for bit in self.bits(port)]


def _constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])\s*(\S+)", token)
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join("x" * 4 if d == "x" else "z" * 4 if d == "z" else f"{int(d, 16):04b}" for d in digits)
    elif base == "o":
        text = "".join(f"{int(d, 8):03b}" for d in digits)
    else:
        text = f"{int(digits):b}"
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{c}" for c in text]


def _expression(tokens, position, module):
    """Reads one connection expression; returns its bits, most significant
    first, and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = _expression(tokens, position, module)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return _constant_bits(token), position + 1
    if token.isdigit():
        return _constant_bits(f"32'd{token}"), position + 1
    name = _name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            second = int(tokens[position + 3])
            step = -1 if first >= second else 1
            return [f"{name}[{i}]" for i in range(first, second + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    return module.bits(name), position


def read(path):
    """Every module of a netlist file, by name."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(_name(tokens[position + 1]))
        modules[module.name] = module
        position += 2
        if tokens[position] == "(":
            while tokens[position] != ")":
                if tokens[position] not in "(,":
                    module.ports.append(_name(tokens[position]))
                position += 1
        position += 2
        statements = []
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statements.append(tokens[position:end])
            position = end + 1
        position += 1

        # Declarations first, so that buses are known wherever they are used
        for words in statements:
            if words[0] in ("input", "output", "inout", "wire"):
                rest = words[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for word in rest:
                    if word == ",":
                        continue
                    name = _name(word)
                    if width:
                        module.ranges[name] = width
                    if words[0] != "wire":
                        module.direction[name] = words[0]
        for words in statements:
            if words[0] in ("input", "output", "inout", "wire"):
                continue
            if words[0] == "assign":
                equals = words.index("=")
                left, _ = _expression(words[1:equals] + [";"], 0, module)
                right, _ = _expression(words[equals + 1:] + [";"], 0, module)
                module.assigns += list(zip(left, right))
                continue
            master, instance = _name(words[0]), _name(words[1])
            pins = {}
            at = 3
            while at < len(words) - 1:
                if words[at] == ".":
                    pin = _name(words[at + 1])
                    if words[at + 3] == ")":
                        pins[pin] = []
                        at += 4
                    else:
                        bits, at = _expression(words, at + 3, module)
                        pins[pin] = bits
                        at += 1
                else:
                    at += 1
            module.instances.append((master, instance, pins))
    return modules


def pin_bits(pin, connected, child=None):
    """Names the pin bits of one connection: a port range of a module that was
    read, else pin[width-1] down to pin[0], or the bare pin for one bit."""
    if child is not None and pin in child.ranges:
        return list(zip(child.bits(pin), connected))
    if len(connected) == 1:
        return [(pin, connected[0])]
    width = len(connected)
    return [(f"{pin}[{width - 1 - i}]", bit) for i, bit in enumerate(connected)]
