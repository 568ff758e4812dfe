#!/usr/bin/env python3
"""Static IR drop of the top and the lane added per rail, from each level's sign-off report."""

import argparse
import json
import re
import sys

LIMIT_PERCENT = 3.0
ANY_RAIL = "every rail"


class MissingFigure(Exception):
    pass


def rail_drops(path):
    """Drop in percent by supply net, or the level's worst figure for every rail."""
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise MissingFigure(f"{path} has no ir figure, the ir check was not run")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"^\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not value:
            raise MissingFigure(f"{path}: {name} gives no drop ({item.get('text', '')[:80]})")
        drops[name[len("drop/"):]] = float(value.group(1))
    if drops:
        return drops
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise MissingFigure(f"{path} has neither per-net drops nor ir_drop_pct (ir check {check.get('status')})")
    return {ANY_RAIL: float(figure)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/signoff/dcmp_top/report.json")
    parser.add_argument("--lane", default="build/signoff/dcmp_lane/report.json")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    arguments = parser.parse_args()

    try:
        top = rail_drops(arguments.top)
        lane = rail_drops(arguments.lane)
    except (OSError, ValueError, MissingFigure) as error:
        print(f"FAIL ir sum: cannot run, {error}")
        return 1

    # a level with only its worst figure counts that figure on every rail of the other
    if ANY_RAIL in top and ANY_RAIL not in lane:
        top = {net: top[ANY_RAIL] for net in lane}
    if ANY_RAIL in lane and ANY_RAIL not in top:
        lane = {net: lane[ANY_RAIL] for net in top}

    failures = 0
    for net in sorted(set(top) | set(lane)):
        if net not in top or net not in lane:
            level = "top" if net not in top else "lane"
            print(f"FAIL ir sum {net}: no figure in the {level}'s report")
            failures += 1
            continue
        total = top[net] + lane[net]
        verdict = "PASS" if total <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} ir sum {net}: {total:.2f}% (top {top[net]:.2f}% and lane {lane[net]:.2f}%, "
              f"limit {arguments.limit:g}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
