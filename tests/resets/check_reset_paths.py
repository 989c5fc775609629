#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import pathlib
import re
import sys
import time
from collections import deque

ROOT = pathlib.Path(__file__).resolve().parents[2]
NETLIST = ROOT / "build" / "duisburg_taa" / "synth.v"
TOP = "duisburg_taa"
SYNCHRONIZERS = ["u_core_sync", "u_register_sync"]
RESET_STATION = ["u_reset_station"]
BLACK_BOXES = ["taa_bank_tile", "taa_extract"]
VTS = ["LVT", "RVT", "SLVT"]

# exit codes: 1 for a finding, 2 when the check could not run
FINDING = 1
BROKEN = 2


def stop(message):
    print(f"RESET PATHS FAIL {message}")
    sys.exit(BROKEN)


def default_liberty():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = pathlib.Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    return [str(folder / f"asap7sc7p5t_*_{vt}_SS_*.lib*") for vt in VTS]


# liberty

DATA_ROLES = {"data", "enable", "test enable"}
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}
KEPT_GROUPS = {"pin", "bus", "bundle"} | SEQUENTIAL_GROUPS
BRACE = re.compile(r"[{}]")
COMMENT = re.compile(r"/\*.*?\*/", re.S)
GROUP_HEADER = re.compile(r"(\w+)\s*\((.*)\)")
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n]*?)\s*;')
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")
CELL_HEADER = re.compile(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")


class Cell:
    def __init__(self):
        self.directions = {}
        self.sequential = False
        self.roles = {}

    def role(self, pin):
        return self.roles.get(pin, "data")


def group_names(arguments):
    return [name.strip().strip('"') for name in arguments.split(",") if name.strip()]


def build_cell(name, source, attributes, children):
    cell = Cell()
    if "clock_gating_integrated_cell" in attributes:
        cell.sequential = True
    clock_pins = set()
    asynchronous_pins = set()
    for kind, arguments, group_attributes, group_children in children:
        if kind in ("pin", "bus", "bundle"):
            for pin in group_names(arguments):
                direction = group_attributes.get("direction")
                if direction is None and kind == "bus":
                    inner = [pin_attributes.get("direction") for inner_kind, _, pin_attributes, _ in group_children
                             if inner_kind == "pin"]
                    direction = inner[0] if inner else None
                if direction is None:
                    stop(f"{source}: pin {pin} of {name} has no direction")
                cell.directions[pin] = direction
                if group_attributes.get("clock") == "true" or group_attributes.get("clock_gate_clock_pin") == "true":
                    clock_pins.add(pin)
                if group_attributes.get("clock_gate_enable_pin") == "true":
                    cell.roles[pin] = "enable"
                if group_attributes.get("clock_gate_test_pin") == "true":
                    cell.roles[pin] = "test enable"
        elif kind in SEQUENTIAL_GROUPS:
            cell.sequential = True
            for key in ("clocked_on", "clocked_on_also"):
                clock_pins.update(IDENTIFIER.findall(group_attributes.get(key, "")))
            if kind in ("latch", "latch_bank"):
                clock_pins.update(IDENTIFIER.findall(group_attributes.get("enable", "")))
            for key in ("clear", "preset"):
                asynchronous_pins.update(IDENTIFIER.findall(group_attributes.get(key, "")))
    if not cell.directions:
        stop(f"{source}: cell {name} has no pins")
    if clock_pins & set(cell.directions):
        cell.sequential = True
    for pin in clock_pins:
        cell.roles[pin] = "clock"
    for pin in asynchronous_pins:
        cell.roles[pin] = "asynchronous"
    return cell


def read_liberty_file(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        stop(f"cannot read Liberty {path}: {error}")
    if "/*" in text:
        text = COMMENT.sub(lambda match: " " * len(match.group()), text)

    # The timing tables make up nearly all of the text, so the file is cut at its cell
    # headers and only the wanted cells are read.
    headers = [match for match in CELL_HEADER.finditer(text)
               if match.start() == 0 or text[match.start() - 1] in " \t\n"]
    if not headers:
        stop(f"{path}: no cell in this Liberty file")
    for number, header in enumerate(headers):
        if header.group(1) not in wanted or header.group(1) in cells:
            continue
        end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
        read_cell(path, text, header.start(), end, cells)


def read_cell(path, text, begin, end, cells):
    stack = []
    for match in BRACE.finditer(text, begin, end):
        position = match.start()
        if match.group() == "{":
            line_start = max(text.rfind("\n", 0, position) + 1, begin)
            header = text[line_start:position]
            header = header[max(header.rfind(";"), header.rfind("}")) + 1:].strip().rstrip("\\").strip()
            parsed = GROUP_HEADER.fullmatch(header)
            if not parsed:
                stop(f"{path}:{text.count(chr(10), 0, position) + 1}: unparsed Liberty group '{header}'")
            kind, arguments = parsed.group(1), parsed.group(2)
            kept = not stack or (stack[-1]["kept"] and kind in KEPT_GROUPS)
            stack.append({"kind": kind, "arguments": arguments, "start": position + 1, "kept": kept,
                          "spans": [], "children": []})
            continue
        if not stack:
            if text[position + 1:end].strip(" \t\n}"):
                stop(f"{path}:{text.count(chr(10), 0, position) + 1}: text after the end of a cell")
            break
        group = stack.pop()
        if stack and stack[-1]["kept"]:
            stack[-1]["spans"].append((group["start"] - 1, position + 1))
        if not group["kept"]:
            continue
        pieces = []
        cursor = group["start"]
        for start, stop_at in group["spans"]:
            pieces.append(text[cursor:start])
            cursor = stop_at
        pieces.append(text[cursor:position])
        attributes = {key: value.strip('"') for key, value in ATTRIBUTE.findall("".join(pieces))}
        if stack:
            stack[-1]["children"].append((group["kind"], group["arguments"], attributes, group["children"]))
            continue
        if group["kind"] != "cell":
            stop(f"{path}:{text.count(chr(10), 0, position) + 1}: {group['kind']} group where a cell was expected")
        name = group_names(group["arguments"])[0]
        cells[name] = build_cell(name, path, attributes, group["children"])
    if stack:
        stop(f"{path}:{text.count(chr(10), 0, begin) + 1}: cell {stack[0]['arguments']} is not closed")


def read_liberty(patterns, wanted):
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            stop(f"missing Liberty: nothing matches {pattern}")
        paths += found
    cells = {}
    for path in paths:
        read_liberty_file(path, wanted, cells)
    return cells, paths


# netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire"}
SOURCE = re.compile(r'\bsrc\s*=\s*"([^"]*)"')


def is_constant(bit):
    return bit[0].startswith("1'b")


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.text = path.read_text()
        self.tokens = []
        self.position = 0
        self.ranges = {}
        self.directions = {}
        self.ports = []
        self.instances = []
        self.assigns = []
        self.sources = {}

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, message, index=None):
        if index is None:
            index = self.position
        offset = self.tokens[index][2] if index < len(self.tokens) else len(self.text)
        stop(f"{self.path}:{self.line(offset)}: {message}")

    def tokenize(self):
        source = None
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "attribute":
                found = SOURCE.search(match.group())
                source = found.group(1) if found else source
                continue
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            if source is not None:
                self.sources[len(self.tokens)] = source
                source = None
            self.tokens.append((kind, value, match.start()))

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None, kind=None):
        if self.position >= len(self.tokens):
            self.fail("netlist ends in the middle of a statement")
        token_kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        if kind is not None and token_kind != kind:
            self.fail(f"expected a {kind}, found '{value}'")
        self.position += 1
        return value

    def number(self):
        return int(self.take(kind="number"))

    def parse(self):
        self.tokenize()
        modules = 0
        while self.position < len(self.tokens):
            if self.peek() != "module":
                self.fail(f"unparsed statement starting with '{self.peek()}'")
            modules += 1
            start = self.position
            self.take("module")
            name = self.take(kind="name")
            if name != self.top:
                self.fail(f"module {name} besides the top {self.top}: a flat netlist is needed", start)
            self.parse_header()
            while self.peek() != "endmodule":
                self.parse_statement()
            self.take("endmodule")
        if modules == 0:
            stop(f"{self.path}: no module {self.top}")
        for port in self.ports:
            if port not in self.directions:
                stop(f"{self.path}: port {port} has no direction")

    def parse_header(self):
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.ports.append(self.take(kind="name"))
                if self.peek() == ",":
                    self.take(",")
                elif self.peek() != ")":
                    self.fail("unparsed port list (only a list of names is read)")
            self.take(")")
        self.take(";")

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        left = self.number()
        self.take(":")
        right = self.number()
        self.take("]")
        return left, right

    def declare(self, name, bounds, index):
        if name in self.ranges and self.ranges[name] != bounds:
            self.fail(f"{name} declared again with another range", index)
        self.ranges[name] = bounds

    def parse_statement(self):
        start = self.position
        word = self.peek()
        if word in DECLARATIONS:
            self.take()
            if self.peek() == "wire" and word != "wire":
                self.take()
            if self.peek() == "signed":
                self.take()
            bounds = self.parse_range()
            while True:
                name = self.take(kind="name")
                self.declare(name, bounds, start)
                if word != "wire":
                    self.directions[name] = word
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif word == "assign":
            self.take()
            while True:
                target = self.parse_expression()
                self.take("=")
                source = self.parse_expression()
                if len(target) != len(source):
                    self.fail(f"assign of {len(source)} bits to {len(target)}", start)
                self.assigns.append((target, source, start))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif self.position < len(self.tokens) and self.tokens[self.position][0] == "name" and \
                self.position + 1 < len(self.tokens) and self.tokens[self.position + 1][0] == "name":
            cell_type = self.take()
            instance = self.take()
            self.take("(")
            connections = []
            while self.peek() != ")":
                if self.peek() != ".":
                    self.fail(f"positional connection on {instance}: only named pins are read")
                self.take(".")
                pin = self.take(kind="name")
                self.take("(")
                bits = [] if self.peek() == ")" else self.parse_expression()
                self.take(")")
                connections.append((pin, bits))
                if self.peek() == ",":
                    self.take(",")
                elif self.peek() != ")":
                    self.fail(f"unparsed connection list of {instance}")
            self.take(")")
            self.take(";")
            self.instances.append((cell_type, instance, connections, start))
        else:
            self.fail(f"unparsed statement starting with '{word}'")

    def parse_expression(self):
        token_kind, value, _ = self.tokens[self.position] if self.position < len(self.tokens) else (None, None, 0)
        if value == "{":
            self.take("{")
            if self.tokens[self.position][0] == "number" and self.peek(1) == "{":
                count = self.number()
                inner = self.parse_expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.parse_expression()
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token_kind == "number":
            return self.constant(self.take())
        if token_kind != "name":
            self.fail(f"unparsed expression at '{value}'")
        name = self.take()
        if name not in self.ranges:
            self.fail(f"undeclared net {name}")
        bounds = self.ranges[name]
        if self.peek() == "[":
            self.take("[")
            left = self.number()
            right = left
            if self.peek() == ":":
                self.take(":")
                right = self.number()
            self.take("]")
            if bounds is None:
                self.fail(f"index on the scalar net {name}")
            indices = self.span(left, right)
            low, high = min(bounds), max(bounds)
            if any(index < low or index > high for index in indices):
                self.fail(f"index outside {name}[{bounds[0]}:{bounds[1]}]")
            return [(name, index) for index in indices]
        if bounds is None:
            return [(name, None)]
        return [(name, index) for index in self.span(*bounds)]

    @staticmethod
    def span(left, right):
        step = -1 if left >= right else 1
        return list(range(left, right + step, step))

    def constant(self, text):
        text = text.replace(" ", "").replace("_", "")
        if "'" not in text:
            return [(f"1'b{digit}", None) for digit in format(int(text), "032b")]
        width, value = text.split("'")
        value = value.lstrip("sS")
        base, digits = value[0].lower(), value[1:].lower()
        if base == "b":
            binary = digits
        elif base == "h":
            binary = "".join(digit * 4 if digit in "xz?" else format(int(digit, 16), "04b") for digit in digits)
        elif base == "o":
            binary = "".join(digit * 3 if digit in "xz?" else format(int(digit, 8), "03b") for digit in digits)
        else:
            binary = format(int(digits), "b")
        width = int(width)
        binary = binary[-width:].rjust(width, binary[0] if binary[0] in "xz?" else "0")
        return [(f"1'b{digit}", None) for digit in binary]


# connectivity


class Graph:
    def __init__(self, netlist, cells, black_boxes):
        self.parent = {}
        self.sinks = {}
        self.outputs = {}
        self.instance_type = {}
        self.instance_source = {}
        self.pins = {}
        self.drivers = {}
        for target, source, start in netlist.assigns:
            for left, right in zip(target, source):
                if is_constant(left):
                    netlist.fail("assign to a constant", start)
                if not is_constant(right):
                    self.join(left, right)
        self.aliases = {}
        for bit in list(self.parent):
            self.aliases.setdefault(self.find(bit), set()).add(bit)
        for name in netlist.ports:
            bounds = netlist.ranges[name]
            bits = [(name, None)] if bounds is None else [(name, index) for index in Netlist.span(*bounds)]
            for bit in bits:
                if netlist.directions[name] in ("output", "inout"):
                    self.sinks.setdefault(self.find(bit), []).append(("port", bit_name(bit), None))
                if netlist.directions[name] in ("input", "inout"):
                    self.drive(self.find(bit), f"port {bit_name(bit)}", netlist)
        for cell_type, instance, connections, start in netlist.instances:
            if instance in self.instance_type:
                netlist.fail(f"instance {instance} appears twice", start)
            self.instance_type[instance] = cell_type
            self.instance_source[instance] = netlist.sources.get(start)
            outputs = []
            if cell_type in black_boxes:
                for pin, bits in connections:
                    for bit in bits:
                        if not is_constant(bit):
                            self.sinks.setdefault(self.find(bit), []).append(("black box", instance, pin))
                self.outputs[instance] = outputs
                continue
            cell = cells[cell_type]
            for pin, bits in connections:
                direction = cell.directions.get(pin)
                if direction is None:
                    netlist.fail(f"{instance}: {cell_type} has no pin {pin}", start)
                if direction not in ("input", "output"):
                    netlist.fail(f"{instance}: pin {pin} of {cell_type} is {direction}, which is not handled", start)
                for bit in bits:
                    if is_constant(bit):
                        continue
                    net = self.find(bit)
                    self.pins[(instance, pin)] = net
                    if direction == "input":
                        self.sinks.setdefault(net, []).append(("cell", instance, pin))
                    else:
                        outputs.append((pin, net))
                        self.drive(net, instance, netlist, start)
            self.outputs[instance] = outputs

    def drive(self, net, driver, netlist, start=None):
        if net in self.drivers:
            netlist.fail(f"net {self.net_name(net)} is driven by both {self.drivers[net]} and {driver}", start)
        self.drivers[net] = driver

    def net_name(self, net):
        others = sorted(bit_name(bit) for bit in self.aliases.get(net, ()) if bit != net)
        return " = ".join([bit_name(net)] + others)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # keep a named net as the representative, not one of the generated _123_ names
        if re.fullmatch(r"_\d+_", first[0]) and not re.fullmatch(r"_\d+_", second[0]):
            first, second = second, first
        self.parent[second] = first


# Every input of a combinational cell is taken to reach each of its outputs, which can only
# add paths. A partition pin on a traced net is an input, since the net already has a driver,
# and every partition input is registered inside.
def trace(graph, cells, black_boxes, starts):
    previous = {net: (None, instance, pin) for instance, pin, net in starts}
    queue = deque(net for _, _, net in starts)
    ends = []
    while queue:
        net = queue.popleft()
        for kind, instance, pin in graph.sinks.get(net, []):
            if kind == "port":
                ends.append(("port", instance, None, net))
                continue
            cell_type = graph.instance_type[instance]
            if cell_type in black_boxes:
                ends.append(("black-box input", instance, pin, net))
                continue
            cell = cells[cell_type]
            if cell.sequential:
                ends.append((cell.role(pin), instance, pin, net))
                continue
            for output_pin, output_net in graph.outputs[instance]:
                if output_net not in previous:
                    previous[output_net] = (net, instance, f"{pin} -> {output_pin}")
                    queue.append(output_net)
    return ends, previous


def path_lines(graph, previous, net):
    steps = []
    while True:
        earlier, instance, pins = previous[net]
        if earlier is None:
            steps.append(f"from  {instance}/{pins}  net {graph.net_name(net)}")
            break
        steps.append(f"      {instance} ({graph.instance_type[instance]}) {pins}  net {graph.net_name(net)}")
        net = earlier
    return list(reversed(steps))


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def under(instance, prefixes):
    return any(instance == prefix or instance.startswith(prefix + ".") for prefix in prefixes)


def check_synchronizer(graph, cells, black_boxes, netlist, synchronizer, allowed):
    flops = [instance for cell_type, instance, _, _ in netlist.instances
             if under(instance, [synchronizer]) and cell_type in cells and cells[cell_type].sequential]
    if not flops:
        stop(f"synchronizer {synchronizer} has no register")

    # A flop cleared only by a tie cell is not asserted asynchronously.
    reset_nets = set()
    for instance in flops:
        for pin, role in cells[graph.instance_type[instance]].roles.items():
            net = graph.pins.get((instance, pin))
            if role != "asynchronous" or net is None:
                continue
            driver = graph.drivers.get(net)
            if driver in graph.instance_type and "input" not in cells[graph.instance_type[driver]].directions.values():
                continue
            reset_nets.add(bit_name(net))
    if not reset_nets:
        stop(f"synchronizer {synchronizer} has no flop with a connected asynchronous clear or preset")

    starts = [(instance, pin, net) for instance in flops for pin, net in graph.outputs[instance]]
    if not starts:
        stop(f"synchronizer {synchronizer} drives no net")
    ends, previous = trace(graph, cells, black_boxes, starts)

    # Clear and preset pins are meant to take an asynchronously asserted reset, so they are
    # listed and not judged. Clock pins are judged even on the allowed registers.
    ports, clears, own, faults = [], [], [], []
    for kind, name, pin, net in ends:
        if kind == "port":
            ports.append(name)
        elif kind == "asynchronous":
            clears.append(f"{name}/{pin}")
        elif kind in DATA_ROLES and under(name, allowed + [synchronizer]):
            own.append(f"{name}/{pin}")
        else:
            faults.append((name, pin, kind, net))
    ports.sort(key=natural)
    clears.sort(key=natural)
    own.sort(key=natural)
    faults.sort(key=lambda end: (natural(end[0]), end[1]))

    print(f"\nsynchronizer {synchronizer}: flops {', '.join(flops)}, asserted by {', '.join(sorted(reset_nets))}")
    print(f"  {len(own)} allowed register pins, {len(ports)} output ports, {len(clears)} asynchronous "
          f"clear or preset pins (not data), {len(faults)} offending pins")
    for name in own:
        print(f"  allowed    {name}")
    for name in ports:
        print(f"  port       {name}")
    for name in clears:
        print(f"  clear      {name}")
    for name, pin, kind, net in faults:
        source = graph.instance_source[name]
        print(f"  OFFENDING  {name}/{pin} ({kind}, {graph.instance_type[name]}{', ' + source if source else ''})")
        for line in path_lines(graph, previous, net):
            print(f"    {line}")
        print(f"    to    {name}/{pin}")
    return len(faults)


def main():
    parser = argparse.ArgumentParser(
        description="Lists every register pin that the asynchronously asserted output of a reset synchronizer reaches.")
    parser.add_argument("--netlist", type=pathlib.Path, default=NETLIST)
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--liberty", action="append", help="Liberty file or pattern (repeatable)")
    parser.add_argument("--synchronizer", action="append", help="instance of a reset synchronizer (repeatable)")
    parser.add_argument("--allow", action="append", help="instance whose registers may take the outputs (repeatable)")
    parser.add_argument("--black-box", action="append", help="cell without Liberty, such as a partition (repeatable)")
    arguments = parser.parse_args()
    synchronizers = arguments.synchronizer or SYNCHRONIZERS
    allowed = arguments.allow or RESET_STATION
    black_boxes = set(arguments.black_box or BLACK_BOXES)
    began = time.monotonic()

    if not arguments.netlist.is_file():
        stop(f"missing netlist {arguments.netlist}")
    netlist = Netlist(arguments.netlist, arguments.top)
    netlist.parse()
    for synchronizer in synchronizers:
        if not any(under(instance, [synchronizer]) for _, instance, _, _ in netlist.instances):
            stop(f"no synchronizer {synchronizer} in {arguments.netlist}")

    wanted = {cell_type for cell_type, _, _, _ in netlist.instances} - black_boxes
    cells, liberty_files = read_liberty(arguments.liberty or default_liberty(), wanted)
    unknown = sorted(wanted - set(cells))
    if unknown:
        stop(f"unknown cells, in no Liberty file or black box: {', '.join(unknown)}")
    graph = Graph(netlist, cells, black_boxes)
    types = {cell_type for cell_type, _, _, _ in netlist.instances}
    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances of {len(types)} cells, "
          f"{len(liberty_files)} Liberty files")

    offending = 0
    for synchronizer in synchronizers:
        offending += check_synchronizer(graph, cells, black_boxes, netlist, synchronizer, allowed)

    seconds = time.monotonic() - began
    if offending:
        print(f"\nRESET PATHS FAIL {offending} register or partition pins take a synchronizer output "
              f"({seconds:.1f} s)")
        sys.exit(FINDING)
    print(f"\nRESET PATHS PASS only {', '.join(allowed)} and the synchronizers' own flops take their outputs "
          f"({seconds:.1f} s)")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        stop(f"crashed: {type(error).__name__}: {error}")
