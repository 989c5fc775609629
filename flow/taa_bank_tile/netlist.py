"""Gate-level netlists of the tile, as OpenROAD and Yosys write them, and bit-parallel simulation of their logic."""
import gzip
import hashlib
import pathlib
import re

LIBERTY_DIR = pathlib.Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
LIBERTY_FILES = ["asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
                 "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
                 "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz"]
VTS = ["LVT", "RVT", "SLVT"]

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


def register_name(instance):
    """Register name without the cell suffix that Yosys appends ($_DFF_P_, $_SDFFE_PN1P_ and so on)."""
    return instance.split("$")[0]


class Library:
    """Pin directions and output functions of the standard cells."""

    def __init__(self, liberty_dir=LIBERTY_DIR):
        self.inputs = {}
        self.outputs = {}
        self.functions = {}
        for vt in VTS:
            for name in LIBERTY_FILES:
                self.read(liberty_dir / name.format(vt=vt))

    def read(self, path):
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                    self.inputs[cell] = []
                    self.outputs[cell] = []
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    pin_depth = depth
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    (self.inputs if match.group(1) == "input" else self.outputs)[cell].append(pin)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin and pin_depth == depth - 1:
                    self.functions[(cell, pin)] = compile_function(match.group(1))
                depth += line.count("{") - line.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None


def compile_function(text):
    """A Liberty function as a Python function of a pin dictionary and an all-ones mask."""
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    expression = re.sub(r"(?<![\w'])([01])(?![\w'])", lambda match: "mask" if match.group(1) == "1" else "0", expression)
    return eval(f"lambda pins, mask: ({expression}) & mask")


class Netlist:
    """One flat module: instances with their pin connections, ports, and the aliases of assign statements."""

    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.instances = {}
        self.masters = {}
        self.inputs = []
        self.outputs = []
        self.widths = {}
        aliases = {}
        text = re.sub(r"\(\*.*?\*\)", " ", self.path.read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire"):
                width, names = self.declaration(tokens[1:])
                for name in names:
                    if width:
                        self.widths[name] = width
                    if head in ("input", "output"):
                        bits = [f"{name}[{bit}]" for bit in range(width[0], width[1] - 1, -1)] if width else [name]
                        (self.inputs if head == "input" else self.outputs).extend(bits)
            elif head == "assign":
                equal = tokens.index("=")
                left = self.expression(tokens[1:equal])
                right = self.expression(tokens[equal + 1:])
                for target, source in zip(left, right):
                    aliases[target] = source
            else:
                self.instance(tokens)
        self.resolve(aliases)

    @staticmethod
    def name(token):
        """The database's spelling: brackets inside an escaped name are escaped, a bus bit's are not."""
        if token.startswith("\\"):
            return token[1:].replace("[", "\\[").replace("]", "\\]")
        return token

    def declaration(self, tokens):
        width = None
        if tokens and tokens[0] == "[":
            width = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[5:]
        return width, [self.name(token) for token in tokens if token != ","]

    def expression(self, tokens):
        """The bits of a connection, most significant first; constants as '0' and '1'."""
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            match = re.fullmatch(r"(\d+)'([bhdBHD])([0-9a-fA-F_]+)", token)
            if match:
                size = int(match.group(1))
                value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
                bits.extend(str((value >> bit) & 1) for bit in range(size - 1, -1, -1))
                index += 1
                continue
            name = self.name(token)
            if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
                bits.append(f"{name}[{tokens[index + 2]}]")
                index += 4
            elif index + 5 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == ":":
                high, low = int(tokens[index + 2]), int(tokens[index + 4])
                bits.extend(f"{name}[{bit}]" for bit in range(high, low - 1, -1))
                index += 6
            elif name in self.widths:
                high, low = self.widths[name]
                bits.extend(f"{name}[{bit}]" for bit in range(high, low - 1, -1))
                index += 1
            else:
                bits.append(name)
                index += 1
        return bits

    def instance(self, tokens):
        master, name = tokens[0], self.name(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                bits = self.expression(tokens[index + 3:end])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                index = end + 1
            else:
                index += 1
        self.instances[name] = pins
        self.masters[name] = master

    def resolve(self, aliases):
        """Every net named by its root; an output port behind an assign keeps the port's name."""
        ports = set(self.outputs) | set(self.inputs)

        def root(net):
            seen = 0
            while net in aliases and seen < 64:
                net = aliases[net]
                seen += 1
            return net

        rename = {}
        for target in aliases:
            source = root(target)
            if target in ports and source not in ports:
                rename[source] = target
        for pins in self.instances.values():
            for pin, net in pins.items():
                net = root(net)
                pins[pin] = rename.get(net, net)
        self.port_nets = {port: rename.get(root(port), root(port)) for port in self.outputs}

    def kind(self, instance):
        master = self.masters[instance]
        if FLOP.match(master):
            return "flop"
        if CLOCK_GATE.match(master):
            return "gate"
        if MACRO.match(master):
            return "macro"
        return "logic"


def uniform_word(key, width):
    digest = b""
    counter = 0
    while len(digest) * 8 < width:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "little") & ((1 << width) - 1)


def random_word(key, width):
    """Random bits of a cut point. A quarter of the patterns are uniform. The others lean to 0 or
    to 1 (1/16 or 1/256 of the bits set or clear), because a difference that needs two wide
    fields to be equal, or a whole vector to be idle, almost never shows in uniform patterns."""
    words = [uniform_word(f"{key}#{index}", width) for index in range(8)]
    every = (1 << width) - 1
    low4 = words[0] & words[1] & words[2] & words[3]
    low8 = low4 & words[4] & words[5] & words[6] & words[7]
    high4 = words[0] | words[1] | words[2] | words[3]
    high8 = high4 | words[4] | words[5] | words[6] | words[7]
    segments = [(0, 4, words[0]), (4, 6, low4), (6, 8, high4), (8, 12, low8), (12, 16, high8)]
    result = 0
    for start, end, word in segments:
        mask = (every >> (width * start // 16)) & ~(every >> (width * end // 16))
        result |= word & mask
    return result & every


class Logic:
    """The combinational logic between the cut points of a netlist, simulated on random words.

    Cut points are input ports, register states (by register name, QN being the inverse),
    and SRAM outputs. scan_en and scan_mode are held at 0. Endpoints are register D pins,
    clock-gate enables, SRAM inputs other than the clock, and output ports."""

    HELD = {"scan_en": 0, "scan_mode": 0}

    def __init__(self, netlist, library, width):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.driver = {}
        self.loads = {}
        for instance, pins in netlist.instances.items():
            master = netlist.masters[instance]
            outputs = set(library.outputs.get(master, []))
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in outputs or (netlist.kind(instance) == "macro" and base == "rd_out"):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.sources = {}
        for port in netlist.inputs:
            self.sources[port] = ("port", port)
        for instance, pins in netlist.instances.items():
            kind = netlist.kind(instance)
            if kind == "flop":
                self.sources[pins["QN"]] = ("register", register_name(instance))
            elif kind == "macro":
                for pin, net in pins.items():
                    if pin.startswith("rd_out"):
                        self.sources[net] = ("sram", f"{instance}/{pin}")
        self.endpoints = {}
        for instance, pins in netlist.instances.items():
            kind = netlist.kind(instance)
            if kind == "flop":
                self.endpoints[("register", register_name(instance))] = (instance, "D", pins["D"])
            elif kind == "gate":
                self.endpoints[("gate", instance)] = (instance, "ENA", pins["ENA"])
            elif kind == "macro":
                for pin, net in pins.items():
                    if not pin.startswith("rd_out") and pin != "clk":
                        self.endpoints[("sram", f"{instance}/{pin}")] = (instance, pin, net)
        for port in netlist.outputs:
            if not port.startswith("scan_out"):
                self.endpoints[("port", port)] = (None, port, netlist.port_nets[port])
        self.values = {}

    def value(self, net):
        """Simulated word of a net, evaluating its cone on first use."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            word = self.source_word(current)
            if word is not None:
                self.values[current] = word
                stack.pop()
                continue
            if current not in self.driver:
                raise KeyError(f"{self.netlist.path.name}: net {current} has no driver")
            instance, pin = self.driver[current]
            pins = self.netlist.instances[instance]
            master = self.netlist.masters[instance]
            missing = [pins[name] for name in self.library.inputs[master] if name in pins and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {name: self.values[pins[name]] if name in pins else 0 for name in self.library.inputs[master]}
            self.values[current] = self.library.functions[(master, pin)](arguments, self.mask)
            stack.pop()
        return self.values[net]

    def source_word(self, net):
        if net == "0":
            return 0
        if net == "1":
            return self.mask
        if net in self.HELD:
            return self.mask if self.HELD[net] else 0
        if net not in self.sources:
            return None
        kind, key = self.sources[net]
        word = random_word(f"{kind}:{key}", self.width)
        return word ^ self.mask if kind == "register" else word

    def cone(self, net):
        """Logic instances in the fan-in cone of a net, up to the cut points."""
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or self.source_word(current) is not None or current not in self.driver:
                continue
            seen.add(current)
            instance, _ = self.driver[current]
            if self.netlist.kind(instance) != "logic":
                continue
            found.add(instance)
            master = self.netlist.masters[instance]
            pins = self.netlist.instances[instance]
            stack.extend(pins[name] for name in self.library.inputs[master] if name in pins)
        return found
