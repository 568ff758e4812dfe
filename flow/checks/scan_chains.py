#!/usr/bin/env python3
"""Scan chains traced in a gate netlist from each scan_out bit back to its scan_in bit."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<punct>.)
""", re.S | re.X)
DIRECTIONS = {"input", "output", "inout"}
DECLARATIONS = DIRECTIONS | {"wire", "tri", "supply0", "supply1", "reg", "logic"}
CHAIN_IN = "scan_in"
CHAIN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.kind = "netlist"

    def bits_of_port(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [(name, None)]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def tokens_of(text):
    for match in TOKEN.finditer(text):
        if match.lastgroup == "space":
            continue
        if match.lastgroup == "escaped":
            yield ("name", match.group("escaped"))
        else:
            yield (match.lastgroup, match.group(match.lastgroup))


class Parser:
    """Structural Verilog as netlisters write it: declarations, assigns and named connections."""

    def __init__(self, text, path):
        self.tokens = list(tokens_of(text))
        self.at = 0
        self.path = path

    def peek(self, offset=0):
        index = self.at + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token[1]}' (token {self.at})")
        self.at += 1
        return token

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token[0] == "end":
                raise NetlistError(f"{self.path}: unbalanced '{opening}'")
            if token[1] == opening:
                depth += 1
            elif token[1] == closing:
                depth -= 1
                if depth == 0:
                    return

    def range_here(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            direction, bounds = None, None
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] in DIRECTIONS:
                    direction, bounds = token[1], None
                elif token[1] in ("logic", "wire", "reg"):
                    continue
                elif token[1] == "[":
                    self.at -= 1
                    bounds = self.range_here()
                elif token[1] == ",":
                    continue
                else:
                    module.port_order.append(token[1])
                    if direction:
                        module.ports[token[1]] = direction
                        if bounds:
                            module.ranges[token[1]] = bounds
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[0] == "end":
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if token[1] == "endmodule":
                self.take()
                return module
            self.statement(module)

    def statement(self, module):
        keyword = self.take()[1]
        if keyword in DECLARATIONS:
            bounds = self.range_here()
            names = []
            while self.peek()[1] != ";":
                token = self.take()
                if token[1] == ",":
                    continue
                if token[1] == "=":
                    raise NetlistError(f"{self.path}: declaration with assignment in {module.name}")
                names.append(token[1])
            self.take(";")
            for name in names:
                if keyword in DIRECTIONS:
                    module.ports[name] = keyword
                if bounds:
                    module.ranges[name] = bounds
            return
        if keyword == "assign":
            while True:
                left = self.expression()
                self.take("=")
                right = self.expression()
                module.assigns.append((left, right))
                if self.take()[1] == ";":
                    return
        master = keyword
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        name = self.take()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            connections[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))

    def expression(self):
        """Bits of an expression, most significant first; a bit is (name, index) or ('', value)."""
        token = self.take()
        if token[1] == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: unexpected '{separator}' in a concatenation")
        if token[0] == "constant":
            width, _, value = token[1].partition("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value[1:] if value[0] not in "sS" else value[2:]
            count = int(width) if width else 32
            if base == "b":
                text = digits.replace("_", "").rjust(count, "0")[-count:]
            elif base == "h":
                text = bin(int(digits.replace("_", ""), 16))[2:].rjust(count, "0")[-count:]
            else:
                text = bin(int(digits.replace("_", ""), 8 if base == "o" else 10))[2:].rjust(count, "0")[-count:]
            return [("", character) for character in text]
        if token[0] == "number":
            return [("", character) for character in bin(int(token[1]))[2:]]
        if token[0] != "name":
            raise NetlistError(f"{self.path}: unexpected '{token[1]}' in an expression")
        name = token[1]
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take()[1])
                self.take("]")
                step = -1 if first >= second else 1
                return [(name, index) for index in range(first, second + step, step)]
            self.take("]")
            return [(name, first)]
        return [(name, "*")]


def expand(module, bits):
    """Whole-bus references replaced by their bits."""
    result = []
    for bit in bits:
        if bit[1] == "*":
            result.extend(module.bits_of_port(bit[0]))
        else:
            result.append(bit)
    return result


class Cell:
    def __init__(self, name, inputs, outputs, sequential, function):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.sequential = sequential
        self.function = function

    @property
    def is_scan(self):
        return self.sequential and "SI" in self.inputs and "SE" in self.inputs


def read_cell_models(path):
    """Cell models as written from the Liberty: pin directions, and buffers and inverters by their function."""
    cells = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(3)
        inputs = re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", body, re.M)
        outputs = re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", body, re.M)
        sequential = "always" in body
        function = None
        if len(inputs) == 1 and len(outputs) == 1 and not sequential:
            assigns = dict(re.findall(r"^\s*assign\s+(\w+)\s*=\s*([^;]+);", body, re.M))
            net, inverted = outputs[0], False
            for _ in range(8):
                value = assigns.get(net, "").strip()
                step = re.match(r"^(~)?\s*(\w+)$", value)
                if not step:
                    break
                inverted ^= bool(step.group(1))
                net = step.group(2)
                if net == inputs[0]:
                    function = "inverter" if inverted else "buffer"
                    break
        cells[name] = Cell(name, inputs, outputs, sequential, function)
    if not cells:
        raise NetlistError(f"{path}: no cell model")
    return cells


class Block:
    """A module with its chains already traced, as seen from the level above."""

    def __init__(self, module, chains):
        self.module = module
        self.chains = chains


class Chain:
    def __init__(self, index):
        self.index = index
        self.stages = 0
        self.inversions = 0
        self.members = []
        self.blocks = []
        self.path = []
        self.clocks = set()
        self.fault = None
        self.start = None
        self.start_bit = None

    def broken(self, text):
        """The first fault found from scan_out stands; a later one only follows from it."""
        if self.fault is None:
            self.fault = text


class Level:
    def __init__(self, module, cells, blocks, headers):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.headers = headers
        self.drivers = {}
        self.connections = []
        self.clock_roots = {}
        self.build_drivers()

    def pin_direction(self, master, pin):
        if master in self.cells:
            cell = self.cells[master]
            return "output" if pin in cell.outputs else "input" if pin in cell.inputs else None
        if master in self.blocks:
            return self.blocks[master].module.ports.get(pin)
        if master in self.headers:
            return self.headers[master].ports.get(pin)
        return None

    def master_pin_bits(self, master, pin, count):
        source = self.blocks[master].module if master in self.blocks else self.headers.get(master)
        if source is None or pin not in source.ranges:
            return [None] if count == 1 else list(range(count - 1, -1, -1))
        return [index for _, index in source.bits_of_port(pin)]

    def build_drivers(self):
        module = self.module
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits_of_port(name):
                    self.drivers[bit] = ("port", bit)
        for number, (master, name, connections) in enumerate(module.instances):
            bits_by_pin = {}
            for pin, bits in connections.items():
                bits = expand(module, bits)
                indexes = self.master_pin_bits(master, pin, len(bits))
                bits_by_pin[pin] = dict(zip(indexes, bits))
                if self.pin_direction(master, pin) == "output":
                    for index, bit in zip(indexes, bits):
                        if bit[0]:
                            self.drivers[bit] = ("instance", number, pin, index)
            self.connections.append(bits_by_pin)
        for left, right in module.assigns:
            left, right = expand(module, left), expand(module, right)
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.drivers[target] = ("alias", source)

    def bit_text(self, bit):
        name, index = bit
        if not name:
            return f"constant {index}"
        return name if index is None else f"{name}[{index}]"

    def through_buffers(self, bit):
        """The first driver that is not a buffer, an inverter or an assign, and the inversions on the way."""
        inversions = 0
        for _ in range(256):
            driver = self.drivers.get(bit)
            if driver is None:
                return None, inversions, bit
            if driver[0] == "alias":
                bit = driver[1]
                if not bit[0]:
                    return ("constant", bit[1]), inversions, bit
                continue
            if driver[0] == "instance":
                master = self.module.instances[driver[1]][0]
                cell = self.cells.get(master)
                if cell is not None and cell.function is not None:
                    inversions += cell.function == "inverter"
                    source = self.connections[driver[1]].get(cell.inputs[0], {}).get(None)
                    if source is None:
                        return None, inversions, bit
                    bit = source
                    continue
            return driver, inversions, bit
        return ("loop",), inversions, bit

    def clock_root(self, bit):
        if bit in self.clock_roots:
            return self.clock_roots[bit]
        driver, _, last = self.through_buffers(bit)
        if driver is not None and driver[0] == "port":
            root = driver[1][0]
        else:
            root = f"unresolved at {self.bit_text(last)}"
        self.clock_roots[bit] = root
        return root

    def trace(self, index):
        chain = Chain(index)
        bit = (CHAIN_OUT, index) if CHAIN_OUT in self.module.ranges else (CHAIN_OUT, None)
        visited = set()
        while True:
            driver, inversions, last = self.through_buffers(bit)
            chain.inversions += inversions
            where = self.bit_text(last)
            if driver is None:
                chain.broken(f"net {where} has no driver")
                return chain
            if driver[0] == "loop":
                chain.broken(f"buffers close a loop at net {where}")
                return chain
            if driver[0] == "constant":
                chain.broken(f"net {where} is tied to {driver[1]}")
                return chain
            if driver[0] == "port":
                chain.start = self.bit_text(driver[1])
                chain.start_bit = driver[1]
                expected = (CHAIN_IN, index) if CHAIN_IN in self.module.ranges else (CHAIN_IN, None)
                if driver[1] != expected:
                    chain.broken(f"starts at port {chain.start}, not {self.bit_text(expected)}")
                return chain
            _, number, pin, pin_index = driver
            master, name, _ = self.module.instances[number]
            if number in visited:
                chain.broken(f"closes a loop at {name}")
                return chain
            visited.add(number)
            cell = self.cells.get(master)
            connections = self.connections[number]
            if cell is not None and cell.is_scan and pin in cell.outputs:
                chain.stages += 1
                chain.inversions += pin == "QN"
                chain.members.append(name)
                chain.path.append(name)
                clock = connections.get("CLK", {}).get(None)
                chain.clocks.add(self.clock_root(clock) if clock else f"{name}/CLK open")
                bit = connections.get("SI", {}).get(None)
                if bit is None:
                    chain.broken(f"{name}/SI is open")
                    return chain
                continue
            if master in self.blocks and pin == CHAIN_OUT:
                inner = self.blocks[master].chains[pin_index if pin_index is not None else 0]
                # a broken block chain is followed from wherever it starts, so that the flush still
                # runs over its real length
                if inner.fault:
                    chain.broken(f"passes {name} chain {inner.index}, which is broken")
                    if inner.start_bit is None:
                        return chain
                chain.stages += inner.stages
                chain.inversions += inner.inversions
                chain.blocks.append((name, inner.index))
                chain.path.append(f"{name} chain {inner.index}")
                for clock in inner.clocks:
                    outer = connections.get(clock, {}).get(None)
                    chain.clocks.add(self.clock_root(outer) if outer else f"{name}/{clock} unconnected")
                entry = inner.start_bit if inner.start_bit else (CHAIN_IN, pin_index)
                bit = connections.get(entry[0], {}).get(entry[1])
                if bit is None:
                    chain.broken(f"{name}/{self.bit_text(entry)} is open")
                    return chain
                continue
            chain.broken(f"net {where} is driven by {name}/{pin} ({master}), not by a scan flip-flop")
            return chain


def chain_count(module):
    if CHAIN_OUT not in module.ports or CHAIN_IN not in module.ports:
        raise NetlistError(f"{module.name} has no {CHAIN_IN} and {CHAIN_OUT} ports")
    return len(module.bits_of_port(CHAIN_OUT))


def judge(level, chains, label):
    """Verdict lines of one level: every chain whole, every flip-flop on exactly one chain."""
    failures = 0
    module = level.module
    for chain in chains:
        clocks = ", ".join(sorted(chain.clocks)) or "none"
        through = f", through {len(chain.blocks)} block chains" if chain.blocks else ""
        parity = "inverted" if chain.inversions % 2 else "true"
        if chain.fault:
            print(f"FAIL scan chain {label} {chain.index}: {chain.fault}, {chain.stages} stages traced back from "
                  f"{CHAIN_OUT}")
            failures += 1
        elif len(chain.clocks) != 1 or not next(iter(chain.clocks)).isidentifier():
            print(f"FAIL scan chain {label} {chain.index}: clocked by {clocks}")
            failures += 1
        else:
            print(f"info  scan chain {label} {chain.index}: {chain.stages} stages{through}, clock {clocks}, "
                  f"comes out {parity}")

    owners = {}
    for chain in chains:
        for member in chain.members:
            owners.setdefault(member, []).append(chain.index)
    scan_cells, plain_registers = [], []
    for master, name, _ in module.instances:
        cell = level.cells.get(master)
        if cell is None or not cell.sequential:
            continue
        (scan_cells if cell.is_scan else plain_registers).append(name)
    missing = [name for name in scan_cells if name not in owners]
    doubled = [name for name, indexes in owners.items() if len(indexes) > 1]
    if missing:
        print(f"FAIL scan coverage {label}: {len(missing)} of {len(scan_cells)} scan flip-flops on no chain, "
              f"such as {', '.join(missing[:3])}")
        failures += 1
    if doubled:
        print(f"FAIL scan coverage {label}: {len(doubled)} scan flip-flops on two chains, such as {', '.join(doubled[:3])}")
        failures += 1
    if plain_registers:
        print(f"FAIL scan coverage {label}: {len(plain_registers)} registers without scan, "
              f"such as {', '.join(plain_registers[:3])}")
        failures += 1

    used = {}
    for chain in chains:
        for block in chain.blocks:
            used.setdefault(block, []).append(chain.index)
    for master, name, _ in module.instances:
        if master not in level.blocks:
            continue
        for inner in level.blocks[master].chains:
            uses = used.get((name, inner.index), [])
            if len(uses) != 1:
                print(f"FAIL scan coverage {label}: {name} chain {inner.index} is on {len(uses)} chains of the level")
                failures += 1
    if not failures:
        blocks = sum(len(chain.blocks) for chain in chains)
        print(f"info  scan coverage {label}: all {len(scan_cells)} scan flip-flops of the level on one chain each"
              + (f", and {blocks} block chains" if blocks else ""))
    return failures


def simulation_copy(path, modules, folder, number):
    """The netlist with every instance that shares its name with a net renamed, which Verilator refuses."""
    clashes = set()
    for module in modules.values():
        nets = set(module.ranges) | set(module.ports)
        for _, bits in (connection for instance in module.instances for connection in instance[2].items()):
            nets.update(bit[0] for bit in bits)
        clashes.update(name for _, name, _ in module.instances if name in nets)
    statement = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)

    def rename(match):
        name = match.group(4).lstrip("\\")
        if match.group(2) == "module" or name not in clashes:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)}{match.group(3)}\\{name}_cell {match.group(5).lstrip()}"

    target = Path(folder) / f"{number}_{Path(path).name}"
    target.write_text(statement.sub(rename, Path(path).read_text()))
    return len(clashes)


def port_width(module, name):
    return len(module.bits_of_port(name))


def write_bench(module, chains, clocks, parameters_path, instance_path):
    count = len(chains)
    lengths = ", ".join(str(chain.stages) for chain in chains)
    inverts = ", ".join(str(chain.inversions % 2) for chain in chains)
    with open(parameters_path, "w") as stream:
        stream.write(f"localparam int CHAIN_COUNT = {count};\n")
        stream.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        stream.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n")
    lines = []
    for name in module.port_order:
        direction = module.ports.get(name)
        width = port_width(module, name)
        if name in clocks:
            value = "clk"
        elif name == SCAN_ENABLE:
            value = "scan_en"
        elif name in (CHAIN_IN, CHAIN_OUT):
            value = name
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        lines.append(f"    .{name}({value})")
    with open(instance_path, "w") as stream:
        stream.write(f"  {module.name} dut (\n" + ",\n".join(lines) + "\n  );\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell models written from the Liberty")
    parser.add_argument("--headers", nargs="*", default=[], help="macro models, read for their ports only")
    parser.add_argument("--netlist", action="append", required=True, help="gate netlists, blocks first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameters", help="chain lengths and parities for the bench")
    parser.add_argument("--instance", help="the bench's instance of the top")
    parser.add_argument("--members", help="every chain's stages from scan_in, one a line")
    parser.add_argument("--copies", help="folder for copies of the netlists that Verilator accepts")
    arguments = parser.parse_args()

    try:
        cells = read_cell_models(arguments.cells)
        headers = {}
        for path in arguments.headers:
            text = Path(path).read_text()
            for match in re.finditer(r"\bmodule\b.*?\);", text, re.S):
                headers.update(Parser(match.group(0) + " endmodule", path).modules())
        modules = {}
        for number, path in enumerate(arguments.netlist):
            found = Parser(Path(path).read_text(), path).modules()
            if arguments.copies:
                simulation_copy(path, found, arguments.copies, number)
            modules.update(found)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
    except (OSError, NetlistError, ValueError) as error:
        print(f"FAIL scan chains: cannot run, {error}")
        return 1

    failures = 0
    blocks = {}
    top = modules[arguments.top]
    for name, module in modules.items():
        if name == arguments.top:
            continue
        if not any(instance[0] == name for instance in top.instances):
            continue
        try:
            level = Level(module, cells, {}, headers)
            chains = [level.trace(index) for index in range(chain_count(module))]
        except NetlistError as error:
            print(f"FAIL scan chains: cannot run, {error}")
            return 1
        failures += judge(level, chains, name)
        blocks[name] = Block(module, chains)

    try:
        level = Level(top, cells, blocks, headers)
        chains = [level.trace(index) for index in range(chain_count(top))]
    except NetlistError as error:
        print(f"FAIL scan chains: cannot run, {error}")
        return 1
    failures += judge(level, chains, top.name)

    clocks = set()
    for chain in chains:
        clocks.update(clock for clock in chain.clocks if clock in top.ports)
    if arguments.parameters and arguments.instance:
        write_bench(top, chains, clocks, arguments.parameters, arguments.instance)
    if arguments.members:
        with open(arguments.members, "w") as stream:
            for chain in chains:
                for position, stage in enumerate(reversed(chain.path)):
                    stream.write(f"{chain.index}\t{position}\t{stage}\n")
    longest = max(chain.stages for chain in chains)
    print(f"scan chains: {len(chains)} chains of {top.name}, longest {longest} stages, {failures} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
