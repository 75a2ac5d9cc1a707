#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import Counter, defaultdict

# CELL NAMES
STANDARD_CELL = re.compile(r"_ASAP7_75t_(?:L|R|SL)$")
# Fill, tap and decap cells hold no logic, and the flow writes its netlists
# without the fill and tap cells, so none of the three counts as placed.
LEFT_OUT_CELL = re.compile(r"^(?:FILLER|TAPCELL|DECAP)")
FLOP_CELL = re.compile(r"^(?:ASYNC_)?DFF|^SDF")
SCAN_FLOP_CELL = re.compile(r"^SDF")
HOLD_BUFFER = re.compile(r"^hold\d+$")
BUFFER_PINS = ("A", "Y")

CLASSES = ("scan SI", "flop D", "hold buffer", "macro pin", "output port", "logic", "mixed", "no load")
DETAILED_CLASSES = ("macro pin", "output port", "logic", "mixed")

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
SIZED_NUMBER = re.compile(r"^(\d+)'")


class NetlistError(Exception):
    def __init__(self, position, message):
        super().__init__(message)
        self.position = position


# TOKENS
def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(position, "unexpected character")
        kind = match.lastgroup
        if kind == "escaped":
            body = match.group()[1:]
            tokens.append(("name", body if SIMPLE_NAME.match(body) else "\\" + body, position))
        elif kind not in ("space", "comment"):
            tokens.append((kind, match.group(), position))
        position = match.end()
    tokens.append(("end", "", len(text.rstrip())))
    return tokens


# STATEMENTS
class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index]

    def take(self, kind=None, text=None):
        token = self.tokens[self.index]
        if (kind and token[0] != kind) or (text and token[1] != text):
            expected = f"'{text}'" if text else f"a {kind}"
            found = f"'{token[1]}'" if token[0] != "end" else "the end of the file"
            raise NetlistError(token[2], f"expected {expected}, found {found}")
        self.index += 1
        return token

    def accept(self, text):
        if self.tokens[self.index][1] == text and self.tokens[self.index][0] == "symbol":
            self.index += 1
            return True
        return False

    def modules(self):
        modules = []
        while self.peek()[0] != "end":
            modules.append(self.module())
        return modules

    def module(self):
        self.take("name", "module")
        module = {"name": self.take("name")[1], "ports": [], "declarations": [], "assigns": [], "instances": []}
        if self.accept("("):
            if not self.accept(")"):
                while True:
                    module["ports"].append(self.take("name")[1])
                    if self.accept(")"):
                        break
                    self.take("symbol", ",")
        self.take("symbol", ";")

        while True:
            kind, word, position = self.peek()
            if kind != "name":
                raise NetlistError(position, "expected a declaration, assignment or instance")
            if word == "endmodule":
                self.index += 1
                return module
            if word in ("input", "output", "inout", "wire"):
                self.index += 1
                module["declarations"].append(self.declaration(word))
            elif word == "assign":
                self.index += 1
                module["assigns"].extend(self.assigns())
            elif word in ("module", "reg", "tri", "supply0", "supply1", "always", "initial", "parameter", "defparam"):
                raise NetlistError(position, f"'{word}' has no place in a structural netlist")
            else:
                module["instances"].extend(self.instances())

    def declaration(self, kind):
        if kind != "wire" and self.peek()[1] == "wire":
            self.index += 1
        bounds = self.bounds() if self.peek()[1] == "[" else None
        names = [self.take("name")[1]]
        while self.accept(","):
            names.append(self.take("name")[1])
        self.take("symbol", ";")
        return kind, bounds, names

    def bounds(self):
        self.take("symbol", "[")
        most = int(self.take("number")[1])
        self.take("symbol", ":")
        least = int(self.take("number")[1])
        self.take("symbol", "]")
        return most, least

    def assigns(self):
        pairs = []
        while True:
            position = self.peek()[2]
            left = self.expression()
            self.take("symbol", "=")
            right = self.expression()
            pairs.append((left, right, position))
            if self.accept(";"):
                return pairs
            self.take("symbol", ",")

    def instances(self):
        cell = self.take("name")[1]
        if self.accept("#"):
            self.skip_parameters()
        instances = []
        while True:
            kind, name, position = self.take("name")
            self.take("symbol", "(")
            connections = {}
            if not self.accept(")"):
                while True:
                    if self.peek()[0] in ("name", "number"):
                        raise NetlistError(self.peek()[2], "connections by order are not read, only .PIN(net)")
                    self.take("symbol", ".")
                    pin = self.take("name")[1]
                    self.take("symbol", "(")
                    connections[pin] = None if self.peek()[1] == ")" else self.expression()
                    self.take("symbol", ")")
                    if self.accept(")"):
                        break
                    self.take("symbol", ",")
            instances.append({"cell": cell, "name": name, "connections": connections, "position": position})
            if self.accept(";"):
                return instances
            self.take("symbol", ",")

    def skip_parameters(self):
        self.take("symbol", "(")
        depth = 1
        while depth:
            kind, text, position = self.take()
            if kind == "end":
                raise NetlistError(position, "parameter list without its closing parenthesis")
            if kind == "symbol" and text in "()":
                depth += 1 if text == "(" else -1

    def expression(self):
        kind, text, position = self.peek()
        if kind == "symbol" and text == "{":
            self.index += 1
            if self.peek()[0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = int(self.take("number")[1])
                inner = self.expression()
                self.take("symbol", "}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.accept(","):
                parts.append(self.expression())
            self.take("symbol", "}")
            return ("concat", parts)
        if kind == "number":
            self.index += 1
            sized = SIZED_NUMBER.match(text)
            if not sized:
                raise NetlistError(position, f"constant {text} has no width")
            return ("constant", int(sized.group(1)))
        name = self.take("name")[1]
        if self.accept("["):
            most = int(self.take("number")[1])
            least = int(self.take("number")[1]) if self.accept(":") else most
            self.take("symbol", "]")
            return ("bits", name, most, least)
        return ("net", name)


# NETS
def bit_range(most, least):
    step = -1 if most >= least else 1
    return range(most, least + step, step)


def net_bits(expression, vectors):
    kind = expression[0]
    if kind == "net":
        name = expression[1]
        if name in vectors:
            return [f"{name}[{index}]" for index in bit_range(*vectors[name])]
        return [name]
    if kind == "bits":
        return [f"{expression[1]}[{index}]" for index in bit_range(expression[2], expression[3])]
    if kind == "constant":
        return [None] * expression[1]
    if kind == "concat":
        return [bit for part in expression[1] for bit in net_bits(part, vectors)]
    return net_bits(expression[2], vectors) * expression[1]


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


# LOADS
def load_class(cell, instance, pin):
    if HOLD_BUFFER.match(instance):
        return "hold buffer", None
    base_pin = pin.split("[")[0]
    if not STANDARD_CELL.search(cell):
        return "macro pin", f"{cell} {base_pin}"
    base_cell = STANDARD_CELL.sub("", cell)
    if FLOP_CELL.match(base_cell):
        if pin == "SI" and SCAN_FLOP_CELL.match(base_cell):
            return "scan SI", None
        if pin == "D":
            return "flop D", None
    return "logic", f"{cell} {pin}"


def single_class(classes):
    if not classes:
        return "no load"
    return next(iter(classes)) if len(classes) == 1 else "mixed"


def read_netlist(path):
    with open(path) as netlist_file:
        text = netlist_file.read()
    modules = Parser(tokenize(text)).modules()
    if len(modules) != 1:
        raise NetlistError(0, f"{len(modules)} modules, where only a flat netlist of one module is read")
    return modules[0]


def classify(module):
    vectors = {}
    directions = {}
    for kind, bounds, names in module["declarations"]:
        for name in names:
            if bounds:
                vectors[name] = bounds
            if kind != "wire":
                directions[name] = kind

    # CONNECTIVITY
    nets = Nets()
    for left, right, position in module["assigns"]:
        left_bits, right_bits = net_bits(left, vectors), net_bits(right, vectors)
        if len(left_bits) != len(right_bits):
            raise NetlistError(position, f"assignment of {len(right_bits)} bits to {len(left_bits)}")
        for left_bit, right_bit in zip(left_bits, right_bits):
            if left_bit and right_bit:
                nets.join(left_bit, right_bit)

    pins_on_net = defaultdict(list)
    for index, instance in enumerate(module["instances"]):
        for pin, expression in instance["connections"].items():
            if expression is None:
                continue
            pin_bits = net_bits(expression, vectors)
            for offset, bit in enumerate(pin_bits):
                if bit:
                    label = pin if len(pin_bits) == 1 else f"{pin}[{len(pin_bits) - 1 - offset}]"
                    pins_on_net[nets.find(bit)].append((index, label))

    output_ports = defaultdict(list)
    for name, direction in directions.items():
        if direction in ("output", "inout"):
            for bit in net_bits(("net", name), vectors):
                output_ports[nets.find(bit)].append(name)

    # HOLD BUFFERS
    found = {}
    details = {}
    next_buffers = defaultdict(list)
    inputs = {}
    driven_by = {}
    for index, instance in enumerate(module["instances"]):
        if not HOLD_BUFFER.match(instance["name"]):
            continue
        connections = instance["connections"]
        if tuple(sorted(connections)) != BUFFER_PINS or connections["Y"] is None:
            raise NetlistError(instance["position"], f"hold buffer {instance['name']} ({instance['cell']}) "
                               f"has pins {', '.join(sorted(connections)) or 'none'}, not a connected A and Y")
        output_bits = net_bits(connections["Y"], vectors)
        if len(output_bits) != 1 or output_bits[0] is None:
            raise NetlistError(instance["position"], f"hold buffer {instance['name']} drives no single net")
        root = nets.find(output_bits[0])
        input_bits = net_bits(connections["A"], vectors) if connections["A"] is not None else [None]
        inputs[index] = nets.find(input_bits[0]) if len(input_bits) == 1 and input_bits[0] else None
        driven_by[root] = index

        found[index] = set()
        details[index] = []
        for load_index, pin in pins_on_net[root]:
            if load_index == index:
                continue
            load = module["instances"][load_index]
            kind, detail = load_class(load["cell"], load["name"], pin)
            found[index].add(kind)
            if kind == "hold buffer":
                next_buffers[index].append(load_index)
            if detail:
                details[index].append(detail)
        for port in output_ports[root]:
            found[index].add("output port")
            details[index].append(port)

    # CHAINS
    # A chain ends where its last buffer drives anything but another hold
    # buffer. A buffer's place counts the buffers from the first one, whose
    # input no hold buffer drives.
    ends = {}

    def chain_ends(index, seen):
        if index not in ends:
            reached = found[index] - {"hold buffer"}
            for load_index in next_buffers[index]:
                if load_index not in seen:
                    reached = reached | chain_ends(load_index, seen | {load_index})
            ends[index] = reached
        return ends[index]

    buffers = []
    for index in found:
        cell = module["instances"][index]["cell"]
        kind = single_class(found[index])
        end = single_class(chain_ends(index, {index}))
        if kind == "mixed":
            details[index] = [" and ".join(sorted(found[index]))]
        buffers.append((cell, kind, end, details[index]))

    counts = Counter()
    places = []
    for index in inputs:
        place, driver, seen = 1, driven_by.get(inputs[index]), {index}
        while driver is not None and driver not in seen:
            seen.add(driver)
            place, driver = place + 1, driven_by.get(inputs[driver])
        places.append(place)
    counts["chains"] = places.count(1)
    counts["longest chain"] = max(places, default=0)

    # PLACED CELLS
    for instance in module["instances"]:
        cell = instance["cell"]
        if not STANDARD_CELL.search(cell):
            counts["macros"] += 1
        elif LEFT_OUT_CELL.match(cell):
            counts["left out"] += 1
        else:
            counts["cells"] += 1
    return buffers, counts


# REPORT
def print_tables(path, buffers, counts):
    cells = sorted({cell for cell, kind, end, details in buffers})
    by_class = Counter((kind, cell) for cell, kind, end, details in buffers)
    by_end = Counter(end for cell, kind, end, details in buffers)
    width = max([len(cell) for cell in cells] + [9])
    columns = cells + ["total", "chain end"]

    print(f"Hold buffers in {path} by what their output drives, and by where their chain ends")
    print(f"{'class':<12}" + "".join(f" {column:>{width}}" for column in columns))
    for kind in CLASSES + ("total",):
        if kind == "total":
            row = [sum(by_class[(each, cell)] for each in CLASSES) for cell in cells]
            row += [sum(row), sum(by_end.values())]
        else:
            row = [by_class[(kind, cell)] for cell in cells]
            row += [sum(row), by_end[kind]]
        print(f"{kind:<12}" + "".join(f" {count:>{width}}" for count in row))

    details = Counter()
    for cell, kind, end, found in buffers:
        if kind in DETAILED_CLASSES:
            for detail in sorted(set(found)):
                details[(kind, detail)] += 1
    if details:
        print("")
        print("Loads of the other classes (buffers, then class and load)")
        for (kind, detail), count in sorted(details.items(), key=lambda item: (CLASSES.index(item[0][0]), -item[1])):
            print(f"{count:8d}  {kind:<12} {detail}")

    print("")
    print(f"hold_buffers {len(buffers)}")
    print(f"placed_cells {counts['cells']}")
    print(f"macros {counts['macros']}")
    print(f"The hold buffers form {counts['chains']} chains of up to {counts['longest chain']} in series.")
    print(f"The placed cells leave out {counts['left out']} fill, tap and decap cells.")


def main():
    parser = argparse.ArgumentParser(description="Count and classify the hold buffers of a routed netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=int, required=True, help="most hold buffers allowed")
    arguments = parser.parse_args()

    try:
        buffers, counts = classify(read_netlist(arguments.netlist))
    except NetlistError as error:
        with open(arguments.netlist) as netlist_file:
            text = netlist_file.read()
        starts = [0] + [match.end() for match in re.finditer("\n", text)]
        line = bisect.bisect_right(starts, error.position)
        content = text[starts[line - 1]:].split("\n", 1)[0].strip()
        print(f"FAIL hold buffers: cannot parse line {line} of {arguments.netlist}: {error} ({content[:100]})")
        return 1
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL hold buffers: cannot read {arguments.netlist}: {error}")
        return 1
    if counts["cells"] == 0:
        print(f"FAIL hold buffers: {arguments.netlist} holds no standard cells")
        return 1

    print_tables(arguments.netlist, buffers, counts)
    figure = f"{len(buffers)} in {counts['cells']} placed cells"
    if len(buffers) > arguments.limit:
        print(f"FAIL hold buffers: {figure}, above the limit of {arguments.limit}")
        return 1
    print(f"PASS hold buffers: {figure}, within the limit of {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
