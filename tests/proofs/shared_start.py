#!/usr/bin/env python3
import json
import re
import sys

# flip-flops with an enable or reset keep their own value when held, so dffunmap must run first
FLIP_FLOPS = {"$dff", "$ff", "$anyinit"}


def parameter(value, width=32):
    return format(value, "0{}b".format(width))


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.nets = module["netnames"]
        used = [0]
        for net in self.nets.values():
            used += [bit for bit in net["bits"] if isinstance(bit, int)]
        for cell in self.cells.values():
            for bits in cell["connections"].values():
                used += [bit for bit in bits if isinstance(bit, int)]
        self.next_bit = max(used) + 1
        self.count = 0

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add(self, kind, parameters, connections, directions):
        self.count += 1
        name = "$shared_start${}".format(self.count)
        self.cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }
        return name

    def binary(self, kind, a, b):
        y = self.new_bits(1)
        self.add(kind,
                 {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0), "A_WIDTH": parameter(len(a)),
                  "B_WIDTH": parameter(len(b)), "Y_WIDTH": parameter(1)},
                 {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def unary(self, kind, a):
        y = self.new_bits(1)
        self.add(kind, {"A_SIGNED": parameter(0), "A_WIDTH": parameter(len(a)), "Y_WIDTH": parameter(1)},
                 {"A": a, "Y": y}, {"A": "input", "Y": "output"})
        return y

    def buffer(self, source, target):
        self.add("$pos", {"A_SIGNED": parameter(0), "A_WIDTH": parameter(len(source)),
                          "Y_WIDTH": parameter(len(target))},
                 {"A": source, "Y": target}, {"A": "input", "Y": "output"})

    def mux(self, a, b, select, y):
        self.add("$mux", {"WIDTH": parameter(len(y))}, {"A": a, "B": b, "S": select, "Y": y},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"})

    def check(self, condition, source):
        self.add("$assert", {}, {"A": condition, "EN": ["1"]}, {"A": "input", "EN": "input"})
        self.cells["$shared_start${}".format(self.count)]["attributes"]["src"] = source


def bit_names(nets):
    names = {}
    for name, net in nets.items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))
    return names


def partner_name(name):
    # instances of the mutant start with gate, and memory ports add names such as $\gate.data$rdreg[0]$q
    for prefix in ("gate", "$\\gate"):
        if name.startswith(prefix):
            return prefix.replace("gate", "gold") + name[len(prefix):]
    return None


def gold_bit(nets, names, bit):
    for name, index in names.get(bit, []):
        partner = nets.get(partner_name(name) or "")
        if partner and isinstance(partner["bits"][index], int):
            return partner["bits"][index]
    return None


def main():
    source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
    check_pairs = "--check-pairs" in sys.argv[4:]
    design = json.load(open(source))
    modules = design["modules"]
    netlist = Netlist(modules[top])
    nets, cells = netlist.nets, netlist.cells
    names = bit_names(nets)
    # the wrapper's started flag is low in the first step alone
    first = netlist.unary("$logic_not", nets["started"]["bits"])

    others = sorted({cell["type"] for cell in cells.values()
                     if cell["type"].startswith("$mem") or (cell["type"].startswith("$")
                     and "Q" in cell["connections"] and cell["type"] not in FLIP_FLOPS)})
    if others:
        sys.exit("shared_start: run memory_map and dffunmap first, found " + ", ".join(others))

    # start state: a pair of flip-flops shows one free value in the first step, while both hold
    # zero underneath, so the two copies stay equal from the first step on
    flip_flop_of = {}
    in_gate = set()
    for name, cell in cells.items():
        if cell["type"] in FLIP_FLOPS:
            for position, bit in enumerate(cell["connections"]["Q"]):
                if isinstance(bit, int):
                    flip_flop_of[bit] = (cell, position)
                    if re.search(r"(^|[\\$])gate[._]", name):
                        in_gate.add(bit)

    def hide(bit):
        cell, position = flip_flop_of[bit]
        raw = netlist.new_bits(1)[0]
        cell["connections"]["Q"][position] = raw
        netlist.nets["$shared_start$raw${}".format(raw)] = {
            "hide_name": 1, "bits": [raw], "attributes": {"init": "0"}}
        return raw

    tied = free = 0
    pairs = {}
    for bit in list(flip_flop_of):
        partner = gold_bit(nets, names, bit)
        if partner is None or partner == bit:
            if bit in in_gate or any(partner_name(n) for n, _ in names.get(bit, [])):
                free += 1
            continue
        start = netlist.new_bits(1)
        netlist.nets["$shared_start$value${}".format(start[0])] = {"hide_name": 1, "bits": start, "attributes": {}}
        netlist.mux([hide(bit)], start, first, [bit])
        if partner in flip_flop_of:
            netlist.mux([hide(partner)], start, first, [partner])
        else:
            netlist.buffer([partner], start)
        tied += 1
        name = next((n for n, _ in names.get(bit, []) if partner_name(n)), str(bit))
        gate_bits, gold_bits = pairs.setdefault(name, ([], []))
        gate_bits.append(bit)
        gold_bits.append(partner)

    # with --check-pairs every pair must still hold one value after the first step
    if check_pairs:
        for name, (gate_bits, gold_bits) in sorted(pairs.items()):
            same = netlist.binary("$eq", gate_bits, gold_bits)
            netlist.check(netlist.binary("$logic_or", first, same), "same value " + name)

    # macros
    macros = 0
    for name in [n for n, c in cells.items() if partner_name(n) and c["type"] in modules
                 and modules[c["type"]].get("attributes", {}).get("blackbox")]:
        cell = cells.pop(name)
        partner = cells.get(partner_name(name))
        if partner is None or partner["type"] != cell["type"]:
            sys.exit("shared_start: no original for macro " + name)
        directions = modules[cell["type"]]["ports"]
        pins = cell["connections"]
        gold_pins = partner["connections"]
        for pin, bits in pins.items():
            if directions[pin]["direction"] == "output":
                netlist.buffer(gold_pins[pin], bits)
        same = {pin: netlist.binary("$eq", pins[pin], gold_pins[pin])
                for pin in pins if directions[pin]["direction"] == "input" and pin != "clk"}
        if {"ce_in", "we_in", "addr_in", "wd_in"} <= set(same):
            enable = gold_pins["ce_in"]
            write = netlist.binary("$logic_and", enable, gold_pins["we_in"])
            access = netlist.binary("$logic_and", same["addr_in"], same["we_in"])
            access = netlist.binary("$logic_or", netlist.unary("$logic_not", enable), access)
            data = netlist.binary("$logic_or", netlist.unary("$logic_not", write), same["wd_in"])
            condition = netlist.binary("$logic_and", same["ce_in"],
                                       netlist.binary("$logic_and", access, data))
        else:
            condition = ["1"]
            for bit in same.values():
                condition = netlist.binary("$logic_and", condition, bit)
        netlist.check(condition, "shared macro " + name[len("gate"):].lstrip("._"))
        macros += 1

    # the original macros leave their outputs undriven, for setundef to make free
    for name in [n for n, c in cells.items() if c["type"] in modules
                 and modules[c["type"]].get("attributes", {}).get("blackbox")]:
        del cells[name]
    for name in [n for n, m in modules.items() if m.get("attributes", {}).get("blackbox")]:
        del modules[name]

    print("shared_start: {} flip-flop bits tied, {} left free, {} macros shared, {} pairs checked".format(
        tied, free, macros, len(pairs) if check_pairs else 0))
    if free:
        sys.exit("shared_start: flip-flops of the mutant without a partner in the original")
    json.dump(design, open(target, "w"), indent=1)


if __name__ == "__main__":
    main()
