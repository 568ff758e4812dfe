#!/usr/bin/env python3
"""SLVT cells as a share of all cells over the flat design, from each level's DEF or netlist."""

import argparse
import re
import sys

LIMIT_PERCENT = 28.0
LANE_MASTER = "dcmp_lane"
MACRO_PATTERN = re.compile(r"^fakeram")
# physical cells without function, as in the plan's cell counts
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD_PATTERN = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class ParseError(Exception):
    pass


def def_components(path):
    with open(path) as stream:
        text = stream.read()
    found = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not found:
        raise ParseError(f"{path}: no COMPONENTS section")
    declared = int(found.group(1))
    pairs = []
    for entry in found.group(2).split(";"):
        if not entry.strip():
            continue
        tokens = entry.split()
        if len(tokens) < 3 or tokens[0] != "-":
            raise ParseError(f"{path}: unparsed component entry '{entry.strip()[:80]}'")
        pairs.append((tokens[1], tokens[2]))
    if len(pairs) != declared:
        raise ParseError(f"{path}: {len(pairs)} components read, {declared} declared")
    return pairs


def verilog_instances(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if not modules:
        raise ParseError(f"{path}: no module")
    pairs = []
    for body in modules:
        statements = body.split(";")
        # the first statement is the module's name and port list
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in VERILOG_KEYWORDS:
                continue
            instance = re.match(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
            if not instance:
                raise ParseError(f"{path}: unparsed statement '{statement[:80]}'")
            pairs.append((instance.group(2), instance.group(1)))
    return pairs


def level_counts(path):
    pairs = def_components(path) if path.endswith(".def") else verilog_instances(path)
    counts = {"cells": 0, "slvt": 0, "lanes": 0, "macros": 0, "physical": 0}
    for name, master in pairs:
        if master == LANE_MASTER:
            counts["lanes"] += 1
        elif MACRO_PATTERN.match(master):
            counts["macros"] += 1
        elif PHYSICAL_PATTERN.match(master):
            counts["physical"] += 1
        else:
            threshold = THRESHOLD_PATTERN.search(master)
            if not threshold:
                raise ParseError(f"{path}: {name} is of {master}, with no ASAP7 threshold suffix")
            counts["cells"] += 1
            counts["slvt"] += threshold.group(1) == "SL"
    if counts["cells"] == 0:
        raise ParseError(f"{path}: no standard cell")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's DEF or netlist, lanes as cells")
    parser.add_argument("--lane", required=True, help="the lane's DEF or netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    arguments = parser.parse_args()

    try:
        top = level_counts(arguments.top)
        lane = level_counts(arguments.lane)
    except (OSError, ParseError) as error:
        print(f"FAIL slvt share: cannot run, {error}")
        return 1

    failures = 0
    copies = top["lanes"]
    if copies == 0:
        print(f"FAIL slvt share: {arguments.top} places no {LANE_MASTER}")
        return 1

    for name, counts in (("top", top), ("lane", lane)):
        share = 100.0 * counts["slvt"] / counts["cells"]
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} slvt share {name}: {share:.1f}% ({counts['slvt']} of {counts['cells']} cells, "
              f"limit {arguments.limit:g}%)")

    cells = top["cells"] + copies * lane["cells"]
    slvt = top["slvt"] + copies * lane["slvt"]
    share = 100.0 * slvt / cells
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} slvt share flat: {share:.1f}% ({slvt} of {cells} cells, top and {copies} lanes, "
          f"limit {arguments.limit:g}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
