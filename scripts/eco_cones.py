#!/usr/bin/env python3
"""Fan-in cones of the changed endpoints, copied from a new synthesized netlist into edits of a routed database."""

import argparse
import fnmatch
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class NetlistError(Exception):
    pass


# Cell views

def read_lef_pins(paths):
    """Direction of every pin of every macro, by master name."""
    pins = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return pins


def cell_kind(master):
    if re.match(r"sg13g2_s?dfrbpq?_\d$", master):
        return "register"
    if re.match(r"sg13g2_s?l[ag]cp_\d$", master):
        return "clock_gate"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if not master.startswith("sg13g2_"):
        return "block"
    return "logic"


# Netlist reading

class Netlist:
    def __init__(self, top):
        self.top = top
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.views = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def registers(self):
        """Register cells by their name without the synthesis suffix."""
        found = {}
        for name, (master, _) in self.cells.items():
            if cell_kind(master) == "register":
                found[REGISTER_SUFFIX.sub("", name)] = name
        return found


def constant(text):
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [f"'{(number >> bit) & 1}" for bit in reversed(range(width))]


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Reader:
    def __init__(self, tokens, netlist):
        self.tokens = tokens
        self.at = 0
        self.netlist = netlist

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.netlist.top}: expected {expected or 'more'} at token {self.at}, found {token}")
        self.at += 1
        return token

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if "'" in token:
            return constant(self.take())
        name = plain(self.take())
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{i}]" for i in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return self.netlist.bits(name)


def read_netlist(path, top, views):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        tokens = TOKEN.findall(body)
        if tokens[0] == top:
            return read_module(tokens, top, views)
    raise NetlistError(f"{path}: no module {top}")


def read_module(tokens, top, views):
    netlist = Netlist(top)
    netlist.views = views
    statements = []
    current = []
    for token in tokens[1:]:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)

    assigns = []
    for statement in statements[1:]:
        if not statement:
            continue
        reader = Reader(statement, netlist)
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            reader.take()
            bounds = None
            if reader.peek() == "[":
                reader.take("[")
                msb = int(reader.take())
                reader.take(":")
                lsb = int(reader.take())
                reader.take("]")
                bounds = (msb, lsb)
            while reader.peek() is not None:
                name = plain(reader.take())
                if name == ",":
                    continue
                if bounds:
                    netlist.ranges[name] = bounds
                if keyword != "wire":
                    netlist.ports[name] = keyword
        elif keyword == "assign":
            reader.take()
            left = reader.expression()
            reader.take("=")
            assigns.append((left, reader.expression()))
        else:
            master = reader.take()
            name = plain(reader.take())
            reader.take("(")
            pins = {}
            while reader.peek() == ".":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = reader.expression() if reader.peek() != ")" else []
                reader.take(")")
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            netlist.cells[name] = (master, pins)
    if assigns:
        raise NetlistError(f"{top}: {len(assigns)} assign statements, which the edits do not carry")

    for name, (master, pins) in netlist.cells.items():
        if master not in views:
            raise NetlistError(f"{top}: no view of {master} ({name})")
        for pin, bits in pins.items():
            direction = views[master].get(pin)
            for position, bit in enumerate(bits):
                indexed = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                if direction == "output":
                    netlist.driver[bit] = (name, indexed)
                else:
                    netlist.loads.setdefault(bit, []).append((name, indexed))
    return netlist


# Endpoints

def read_endpoints(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)
    return patterns


def match_endpoints(patterns, netlist):
    """Pins whose fan-in is copied, as (cell, pin), for register names and INSTANCE/PIN patterns."""
    registers = netlist.registers()
    found = []
    unmatched = []
    for pattern in patterns:
        hits = []
        if "/" in pattern:
            cells, pin = pattern.rsplit("/", 1)
            hits = [(name, pin) for name in netlist.cells if fnmatch.fnmatchcase(name, cells)
                    and pin in netlist.cells[name][1]]
        else:
            hits = [(registers[name], "D") for name in registers if fnmatch.fnmatchcase(name, pattern)]
        if not hits:
            unmatched.append(pattern)
        found += [hit for hit in hits if hit not in found]
    return found, unmatched


# Signatures: each net's values under the same random patterns at both netlists' boundaries, and the boundary
# inputs that it reads, so that a net of the new cones that the routed database already computes is taken from there
# instead of copied. A function that differs only in a rare case can pass the patterns, but then reads an input that
# the database's net does not, such as a new register.

PATTERNS = 4096


def read_functions(path):
    """Output functions of the Liberty cells, by master and pin, as Python expressions on bit-parallel ints."""
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = python_function(match.group(1))
    return functions


def python_function(text):
    """A Liberty function (!, *, +, ^ and brackets) as a Python expression; M is the all-ones mask."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*+^()]|\d", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = either()
            position += 1
            return f"({inner})"
        if token in ("0", "1"):
            return "0" if token == "0" else "M"
        return f"v['{token}']"

    def exclusive():
        nonlocal position
        left = primary()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            left = f"({left} ^ {primary()})"
        return left

    def both():
        nonlocal position
        left = exclusive()
        while position < len(tokens) and tokens[position] == "*":
            position += 1
            left = f"({left} & {exclusive()})"
        return left

    def either():
        nonlocal position
        left = both()
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            left = f"({left} | {both()})"
        return left

    return either()


class Signatures:
    """Net values of a netlist, with registers, ports and block pins as free inputs shared by name, and the set of
    free inputs that each net reads, as a bit mask over the inputs' order."""

    def __init__(self, netlist, functions, inputs, width=PATTERNS):
        self.netlist = netlist
        self.functions = functions
        self.inputs = inputs
        self.width = width
        self.values = {}
        self.supports = {}
        self.compiled = {}

    def free(self, key, net):
        if key not in self.inputs:
            self.inputs[key] = (random.getrandbits(self.width), 1 << len(self.inputs))
        value, support = self.inputs[key]
        self.supports[net] = support
        return value

    def signature(self, bit):
        return self.value(bit), self.supports[bit]

    def value(self, bit):
        mask = (1 << self.width) - 1
        stack = [bit]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net.startswith("'"):
                self.values[net] = mask if net == "'1" else 0
                self.supports[net] = 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(net)
            if driver is None:
                self.values[net] = self.free(("port", net), net)
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.netlist.cells[name]
            kind = cell_kind(master)
            if kind == "register":
                word = self.free(("register", REGISTER_SUFFIX.sub("", name)), net)
                self.values[net] = word if pin == "Q" else mask ^ word
                stack.pop()
                continue
            if kind in ("clock_gate", "block") or pin not in self.functions.get(master, {}):
                self.values[net] = self.free(("pin", name, pin), net)
                stack.pop()
                continue
            missing = [bits[0] for other, bits in pins.items() if other != pin and bits
                       and self.netlist.views[master].get(other) != "output" and bits[0] not in self.values]
            if missing:
                stack += missing
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = eval(f"lambda v, M: {self.functions[master][pin]}")
            inputs = [(other, bits[0]) for other, bits in pins.items()
                      if bits and self.netlist.views[master].get(other) != "output"]
            self.values[net] = self.compiled[key]({other: self.values[source] for other, source in inputs}, mask)
            support = 0
            for other, source in inputs:
                support |= self.supports[source]
            self.supports[net] = support
            stack.pop()
        return self.values[bit]


def database_index(signatures, netlist):
    """Nets of the routed database by their values and the inputs that they read, those that logic drives first,
    then buffered and delayed copies."""
    mask = (1 << PATTERNS) - 1
    index = {}
    later = []
    for bit, (name, pin) in netlist.driver.items():
        master = netlist.cells[name][0]
        if cell_kind(master) != "logic" or master in ("sg13g2_tiehi", "sg13g2_tielo"):
            continue
        if re.match(r"sg13g2_(buf|dlygate)", master):
            later.append(bit)
            continue
        value = signatures.value(bit)
        if value not in (0, mask):
            index.setdefault(signatures.signature(bit), bit)
    for bit in later:
        value = signatures.value(bit)
        if value not in (0, mask):
            index.setdefault(signatures.signature(bit), bit)
    return index


def same_function(new, routed, functions, inputs, new_bit, routed_bit, support):
    """Whether two nets with the same signature compute the same function of the inputs that they read: on every
    pattern where they read 16 inputs or fewer, else on three more rounds of random patterns, two of them biased."""
    keys = [key for key, (_, bit) in inputs.items() if support & bit]
    rounds = []
    if len(keys) <= 16:
        width = 1 << len(keys)
        words = []
        for position in range(len(keys)):
            block = ((1 << (1 << position)) - 1) << (1 << position)
            word = 0
            for start in range(0, width, 2 << position):
                word |= block << start
            words.append(word)
        rounds.append((width, words))
    else:
        for bias in (1, 3, -3):
            words = []
            for _ in keys:
                word = random.getrandbits(PATTERNS)
                for _ in range(abs(bias) - 1):
                    other = random.getrandbits(PATTERNS)
                    word = word & other if bias > 0 else word | other
                words.append(word)
            rounds.append((PATTERNS, words))
    for width, words in rounds:
        given = {key: (word, inputs[key][1]) for key, word in zip(keys, words)}
        left = Signatures(new, functions, dict(given), width).value(new_bit)
        right = Signatures(routed, functions, dict(given), width).value(routed_bit)
        if left != right:
            return False
    return True


# Cones

class Cone:
    """Cells copied from the new netlist, with each of their pins' sources."""

    def __init__(self, netlist, base_registers, signatures=None, index=None, routed=None):
        self.netlist = netlist
        self.signatures = signatures
        self.index = index or {}
        self.routed = routed
        self.reused = 0
        self.refused = 0
        self.registers = netlist.registers()
        self.base_registers = base_registers
        self.new_registers = {short: name for short, name in self.registers.items() if short not in base_registers}
        self.cells = {}
        self.sources = {}

    def source(self, bit):
        """Where a net of the new netlist comes from: a copied cell, or the boundary."""
        if bit in self.sources:
            return self.sources[bit]
        if bit.startswith("'"):
            result = ("tie", bit[1])
        elif bit not in self.netlist.driver:
            port = bit.split("[")[0]
            if self.netlist.ports.get(port) != "input":
                raise NetlistError(f"net {bit} has no driver")
            result = ("port", bit)
        else:
            name, pin = self.netlist.driver[bit]
            master = self.netlist.cells[name][0]
            kind = cell_kind(master)
            if kind == "register":
                result = ("register", REGISTER_SUFFIX.sub("", name), pin)
            elif kind in ("clock_gate", "block"):
                result = ("pin", name, pin)
            elif kind == "tie":
                result = ("tie", "1" if master == "sg13g2_tiehi" else "0")
            elif self.signatures and self.taken(bit):
                result = ("database", self.index[self.signatures.signature(bit)])
                self.reused += 1
            else:
                result = ("net", bit)
                self.sources[bit] = result
                self.copy(name)
        self.sources[bit] = result
        return result

    def taken(self, bit):
        signature = self.signatures.signature(bit)
        if signature not in self.index:
            return False
        if same_function(self.netlist, self.routed, self.signatures.functions, self.signatures.inputs, bit,
                         self.index[signature], signature[1]):
            return True
        self.refused += 1
        return False

    def copy(self, name):
        if name in self.cells:
            return
        master, pins = self.netlist.cells[name]
        self.cells[name] = master
        for pin, bits in pins.items():
            if self.netlist.views[master].get(pin) == "output":
                continue
            for bit in bits:
                self.source(bit)


def tcl_word(text):
    return "{" + text + "}"


def cell_name(name):
    return "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def net_name(bit):
    return "eco_net_" + re.sub(r"[^A-Za-z0-9]+", "_", bit).strip("_")


def source_words(source):
    kind = source[0]
    if kind == "net":
        return f"net {net_name(source[1])}"
    if kind == "register":
        return f"register {tcl_word(source[1])} {source[2]}"
    if kind == "pin":
        return f"pin {tcl_word(source[1])} {source[2]}"
    if kind == "port":
        return f"port {tcl_word(source[1])}"
    if kind == "database":
        return f"database {tcl_word(source[1])}"
    return f"tie {source[1]}"


def write_edits(handle, netlist, cone, endpoints):
    new = netlist
    handle.write(f"# Edits of {new.top}: {len(cone.cells)} cells, {len(cone.new_registers)} new registers, "
                 f"{len(endpoints)} endpoints\n\n")

    # A new register takes its clock from a register on the same clock net, its reset from one on the same reset
    # net and its scan enable from any.
    handle.write("# New registers, and the registers on their clock and reset nets\n")
    groups = {}
    for name in sorted(cone.new_registers.values()):
        pins = new.cells[name][1]
        words = [tcl_word(name), new.cells[name][0]]
        for pin in ("CLK", "RESET_B"):
            net = pins[pin][0]
            if (pin, net) not in groups:
                peers = sorted(short for short, other in cone.registers.items() if short in cone.base_registers
                               and new.cells[other][1][pin][0] == net)
                if not peers:
                    raise NetlistError(f"no register of the routed database shares the {pin} net of {name}")
                groups[(pin, net)] = len(groups)
                handle.write(f"eco_peers {groups[(pin, net)]} {{{' '.join(tcl_word(peer) for peer in peers)}}}\n")
            words.append(str(groups[(pin, net)]))
        handle.write(f"eco_register {' '.join(words)}\n")

    handle.write("\n# Cone cells\n")
    for name, master in sorted(cone.cells.items()):
        handle.write(f"eco_cell {cell_name(name)} {master}\n")

    handle.write("\n# Cone pins\n")
    for name in sorted(cone.cells):
        master, pins = new.cells[name]
        for pin, bits in sorted(pins.items()):
            bit = bits[0]
            if new.views[master].get(pin) == "output":
                handle.write(f"eco_output {cell_name(name)} {pin} {net_name(bit)}\n")
            else:
                handle.write(f"eco_input {cell_name(name)} {pin} {{{source_words(cone.source(bit))}}}\n")

    handle.write("\n# Endpoints\n")
    for name, pin in endpoints:
        bits = new.cells[name][1][pin]
        source = cone.source(bits[0])
        target = REGISTER_SUFFIX.sub("", name) if cell_kind(new.cells[name][0]) == "register" else name
        kind = "register" if target != name or name in cone.new_registers.values() else "cell"
        handle.write(f"eco_endpoint {kind} {tcl_word(target)} {pin} {{{source_words(source)}}}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--endpoints", required=True, help="register names or INSTANCE/PIN patterns, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and block")
    parser.add_argument("--database", help="netlist written from the routed database, whose nets the cones may take")
    parser.add_argument("--liberty", help="Liberty file with the cells' functions, for --database")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="Tcl edits")
    args = parser.parse_args()

    try:
        views = read_lef_pins(args.lef)
        base = read_netlist(args.base, args.top, views)
        new = read_netlist(args.new, args.top, views)
        endpoints, unmatched = match_endpoints(read_endpoints(args.endpoints), new)
        if unmatched:
            raise NetlistError(f"no endpoint matches {', '.join(unmatched)}")

        signatures = None
        index = None
        if args.database:
            random.seed(args.seed)
            functions = read_functions(args.liberty)
            routed = read_netlist(args.database, args.top, views)
            inputs = {("port", "scan_en"): (0, 0)}
            index = database_index(Signatures(routed, functions, inputs), routed)
            signatures = Signatures(new, functions, inputs)
        cone = Cone(new, base.registers(), signatures, index, routed if args.database else None)
        new_names = set(cone.new_registers.values())
        for name in sorted(new_names):
            if (name, "D") not in endpoints:
                endpoints.append((name, "D"))
        for name, pin in endpoints:
            for bit in new.cells[name][1][pin]:
                cone.source(bit)

        removed = sorted(short for short in base.registers() if short not in cone.registers)
        if removed:
            raise NetlistError(f"registers of the base netlist missing from the new one: {', '.join(removed[:10])}")
        boundary = {}
        for source in cone.sources.values():
            boundary[source[0]] = boundary.get(source[0], 0) + 1
        masters = {}
        for master in cone.cells.values():
            masters[master] = masters.get(master, 0) + 1

        with open(args.out, "w") as handle:
            write_edits(handle, new, cone, endpoints)
    except (NetlistError, OSError) as error:
        print(f"cones: {error}", file=sys.stderr)
        return 1

    print(f"cones: {len(endpoints)} endpoints, {len(cone.cells)} cells to copy, "
          f"{len(cone.new_registers)} new registers ({', '.join(sorted(cone.new_registers))})")
    if args.database:
        print(f"cones: {cone.reused} nets taken from the routed database, {cone.refused} refused on a second look")
    print("cones: sources " + ", ".join(f"{count} {kind}" for kind, count in sorted(boundary.items())))
    print("cones: cells " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
