#!/usr/bin/env python3
import argparse
import re


def read_vcd(path):
    names, values, time = {}, {}, 0
    scope = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
        elif words[0].startswith("#"):
            time = int(words[0][1:])
        elif words[0][0] in "bB" and len(words) == 2:
            for name in names.get(words[1], []):
                values.setdefault(name, {})[time] = words[0][1:]
        elif words[0][0] in "01xz":
            for name in names.get(words[0][1:], []):
                values.setdefault(name, {})[time] = words[0][0]
    return values


def at(changes, time):
    value = None
    for moment in sorted(changes):
        if moment > time:
            break
        value = changes[moment]
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--show", default="", help="regular expression of internal signals to print")
    arguments = parser.parse_args()

    values = read_vcd(arguments.vcd)
    clock = values["clk"]
    edges = sorted(moment for moment, value in clock.items() if value == "1")
    inputs = sorted(name for name in values if "." not in name and not name.startswith(("gold_", "gate_"))
                    and name not in ("clk", "started", "smt_clock", "smt_step") and "_witness_" not in name)
    outputs = sorted(name[len("gold_"):] for name in values if name.startswith("gold_"))
    shown = sorted(name for name in values if arguments.show and re.search(arguments.show, name))

    for step, moment in enumerate(edges):
        line = ["step {}".format(step)]
        line += ["{}={}".format(name, int(at(values[name], moment), 2) if set(at(values[name], moment)) <= set("01")
                                else at(values[name], moment)) for name in inputs]
        print(" ".join(line))
        for name in shown:
            print("    {} = {}".format(name, at(values[name], moment)))
        for name in outputs:
            gold = at(values["gold_" + name], moment)
            gate = at(values.get("gate_" + name, {}), moment)
            if gold != gate:
                print("    differs: {} gold {} mutant {}".format(name, gold, gate))


if __name__ == "__main__":
    main()
