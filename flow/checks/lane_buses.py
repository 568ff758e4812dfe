import collections
import gzip
import re

BUSES = [
    ("stg", "stg_"),
    ("tbl", "tbl_"),
    ("mb", "mb_"),
    ("dict", "dict_"),
    ("win", "win_"),
    ("out", "out_"),
    ("clock", "clk"),
    ("reset", "rst"),
    ("scan", "scan_"),
]
CORNERS = {"slow": "SS", "fast": "FF"}
REPEATER = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


class BusError(Exception):
    pass


def bus_of(pin):
    name = pin.split("[")[0]
    for bus, prefix in BUSES:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return bus
    raise BusError(f"lane pin {pin} belongs to no bus")


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


def read_lef_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not directions:
        raise BusError("no pin directions in " + " ".join(paths))
    return directions


class Def:
    """Components, nets and the layers of each net's routes."""

    def __init__(self, path):
        self.masters = {}
        self.nets = {}
        self.pin_net = {}
        section = None
        net = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                    section = words[0]
                    continue
                if words[0] == "END":
                    section = None
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    if not words[2].startswith(("FILLER", "TAPCELL", "DECAP")):
                        self.masters[unescape(words[1])] = words[2]
                elif section == "NETS":
                    if words[0] == "-":
                        net = unescape(words[1])
                        self.nets[net] = {"pins": [], "layers": set()}
                    if net is None:
                        raise BusError(f"unparsed net line in {path}: {line.strip()}")
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        if inst == "*" or pin == "*" or re.match(r"^-?\d+$", inst):
                            continue
                        inst, pin = unescape(inst), unescape(pin)
                        self.nets[net]["pins"].append((inst, pin))
                        self.pin_net[(inst, pin)] = net
                    for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", line):
                        self.nets[net]["layers"].add(layer)
                    if line.rstrip().endswith(";"):
                        net = None
        if not self.masters or not self.nets:
            raise BusError(f"{path} has no components or nets")


def unescape(name):
    return name.replace("\\", "")


class Netlist:
    """A flat Verilog netlist of one module: ports, instances and their connections."""

    def __init__(self, path, module):
        with open(path) as source:
            text = source.read()
        start = re.search(r"\bmodule\s+%s\b" % re.escape(module), text)
        if not start:
            raise BusError(f"{path} has no module {module}")
        body = text[start.start():text.index("endmodule", start.start())]
        self.ports = {}
        self.instances = {}
        self.net_pins = collections.defaultdict(list)
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            declared = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declared:
                kind, msb, lsb, names = declared.groups()
                if kind == "wire":
                    continue
                for name in re.split(r"\s*,\s*", names.strip()):
                    for bit in bit_names(unescape(name.strip()), msb, lsb):
                        self.ports[bit] = kind
                continue
            if statement.startswith("assign"):
                raise BusError(f"{path}: assignments are not traced ({statement[:60]})")
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise BusError(f"{path}: unparsed statement {statement[:80]}")
            master, name, connections = instance.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                if net:
                    pins[pin] = unescape(net)
                    self.net_pins[unescape(net)].append((unescape(name), pin))
            self.instances[unescape(name)] = (master, pins)
        if not self.ports:
            raise BusError(f"{path}: module {module} has no ports")


def describe_end(kind, owner):
    return f"{kind} of {owner}" if owner else kind


def module_of(inst, lane_index=None):
    path = inst.split("/")[-1]
    owner = path.split(".", 1)[0] if "." in path else ""
    if lane_index is not None and owner:
        owner = re.sub(r"(?<=[A-Za-z_\[])%d(?!\d)" % lane_index, "N", owner)
    return owner


def station(master, pin, inst, directions, lane_index=None):
    if REGISTER.match(master):
        return describe_end("registers", module_of(inst, lane_index))
    if master.startswith("fakeram"):
        return describe_end("SRAM pins", module_of(inst, lane_index) or "top")
    if master.startswith("TIE"):
        return "tie cells"
    return describe_end("logic", module_of(inst, lane_index))


class TopSide:
    """Traces each lane pin's net in the routed top through repeaters to its far end."""

    def __init__(self, layout, directions):
        self.layout = layout
        self.directions = directions

    def direction(self, inst, pin):
        master = self.layout.masters.get(inst)
        if master is None:
            return "port" if inst == "PIN" else None
        return self.directions.get(master, {}).get(pin)

    def output_net(self, inst):
        master = self.layout.masters[inst]
        for pin, direction in self.directions[master].items():
            if direction == "output" and (inst, pin) in self.layout.pin_net:
                return self.layout.pin_net[(inst, pin)]
        return None

    def input_net(self, inst):
        master = self.layout.masters[inst]
        for pin, direction in self.directions[master].items():
            if direction == "input" and (inst, pin) in self.layout.pin_net:
                return self.layout.pin_net[(inst, pin)]
        return None

    def trace(self, lane, pin, lane_direction, lane_index):
        net = self.layout.pin_net.get((lane, pin))
        repeaters = collections.Counter()
        ends = collections.Counter()
        layers = set()
        lanes = set()
        queue = [net] if net else []
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            layers |= self.layout.nets[net]["layers"]
            for inst, other in self.layout.nets[net]["pins"]:
                if (inst, other) == (lane, pin):
                    continue
                master = self.layout.masters.get(inst)
                if master == "dcmp_lane":
                    lanes.add(inst)
                    continue
                if inst == "PIN":
                    ends[f"top ports {other.split('[')[0]}"] += 1
                    continue
                if master is None:
                    raise BusError(f"{inst} on net {net} is not placed in the routed top")
                direction = self.direction(inst, other)
                wanted = "input" if lane_direction == "output" else "output"
                if direction != wanted:
                    continue
                if REPEATER.match(master):
                    repeaters[master] += 1
                    following = self.output_net(inst) if wanted == "input" else self.input_net(inst)
                    if following:
                        queue.append(following)
                    continue
                ends[station(master, other, inst, self.directions, lane_index)] += 1
        return repeaters, ends, layers, lanes


class LaneSide:
    """Traces each port of the lane's own netlist through repeaters to its register or logic."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions

    def pin_direction(self, inst, pin):
        master = self.netlist.instances[inst][0]
        return self.directions.get(master, {}).get(pin)

    def trace(self, port):
        direction = self.netlist.ports[port]
        ends = collections.Counter()
        feedthrough = []
        queue = [port]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net != port and net in self.netlist.ports:
                feedthrough.append(net)
            for inst, pin in self.netlist.net_pins.get(net, []):
                master, pins = self.netlist.instances[inst]
                wanted = "input" if direction == "input" else "output"
                if self.pin_direction(inst, pin) != wanted:
                    continue
                if REPEATER.match(master):
                    onward = [name for name, kind in self.directions[master].items()
                              if kind == ("output" if wanted == "input" else "input") and name in pins]
                    queue.extend(pins[name] for name in onward)
                    continue
                ends[station(master, pin, inst, self.directions)] += 1
        if not ends and not feedthrough:
            raise BusError(f"lane port {port} reaches no cell in the lane's netlist")
        return ends, feedthrough


PIN_LINE = re.compile(r"^pin (\S+) (\S+) (in|out) far (\d+) lanes (\d+) ports (\d+) "
                      r"setup (\S+) hold (\S+) crossing (\S+) required (\S+)$")


def number(text):
    return None if text == "none" else float(text)


def read_timing(path, corner):
    """Per-pin slack and crossing times of one corner's flat run."""
    pins = {}
    registers = {}
    done = False
    with open(path) as text:
        for count, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if count == 1:
                if line != f"corner {corner}":
                    raise BusError(f"{path} is not corner {corner}: {line}")
                continue
            match = PIN_LINE.match(line)
            if match:
                lane, pin, direction, far, lanes, ports, setup, hold, crossing, required = match.groups()
                pins[(lane, pin)] = {
                    "direction": direction, "far": int(far), "lanes": int(lanes), "ports": int(ports),
                    "setup": number(setup), "hold": number(hold), "crossing": number(crossing),
                    "required": number(required)}
                continue
            match = re.match(r"^registers (\S+) (\d+) (\S+)$", line)
            if match:
                registers[match.group(1)] = number(match.group(3))
                continue
            if line == f"done {corner}":
                done = True
                continue
            raise BusError(f"{path}:{count}: unparsed line: {line}")
    if not done:
        raise BusError(f"{path} stops before its end (no 'done {corner}')")
    if not pins or "top" not in registers:
        raise BusError(f"{path} has no lane pins or no top registers")
    return pins, registers
