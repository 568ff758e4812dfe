import argparse
import re
import sys

from lane_buses import CORNERS, BusError, read_timing

# pins that the func budgets do not cover: the clock, the enable held by case analysis and the
# chain ends, whose paths are false in func
UNBUDGETED = ("clk", "scan_en", "scan_out")


def read_budgets(path):
    """Port groups and outside shares of the plan's lane budget table, and the time they share."""
    with open(path) as plan:
        text = plan.read()
    period = re.search(r"period less the setup uncertainty, ([\d,.]+) - ([\d,.]+) = ([\d,.]+) ps", text)
    if not period:
        raise BusError(f"{path} gives no period less the setup uncertainty")
    first, second, shared = (float(value.replace(",", "")) for value in period.groups())
    if abs(first - second - shared) > 0.001:
        raise BusError(f"{path}: {first} - {second} is not {shared}")
    start = text.find(".. list-table:: Lane port budgets in ``func``")
    if start < 0:
        raise BusError(f"{path} has no lane port budget table")
    table = text[start:text.find("\n\n", text.find("\n   * -", start) + 1)]
    groups = []
    rows = table.split("\n   * - ")[1:]
    if not rows:
        raise BusError(f"{path}: the lane port budget table has no rows")
    for row in rows[1:]:
        cells = [cell.strip() for cell in row.split("\n     - ")]
        if len(cells) != 4:
            raise BusError(f"{path}: unparsed budget row {cells[0]}")
        prefixes = re.findall(r"``(\w+)``", cells[0])
        direction = None
        if cells[0].endswith(" inputs"):
            direction = "in"
        elif cells[0].endswith(" outputs"):
            direction = "out"
        outside = float(cells[1].replace(",", ""))
        inside = float(cells[2].replace(",", ""))
        if not prefixes or abs(outside + inside - shared) > 0.05:
            raise BusError(f"{path}: budget row {cells[0]} does not add up to {shared} ps")
        groups.append((cells[0], prefixes, outside, direction))
    return shared, groups


def group_of(pin, direction, groups):
    name = pin.split("[")[0]
    best = None
    for index, (_, prefixes, _, group_direction) in enumerate(groups):
        if group_direction not in (None, direction):
            continue
        for prefix in prefixes:
            if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
                if best is None or len(prefix) > best[1]:
                    best = (index, len(prefix))
    return None if best is None else best[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--timing", nargs="+", required=True, help="CORNER=FILE, slow and fast")
    parser.add_argument("--run", required=True, help="name of the run that made the inputs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    shared, groups = read_budgets(args.plan)
    timing = {}
    for item in args.timing:
        corner, _, path = item.partition("=")
        timing[corner] = read_timing(path, corner)
    for corner in CORNERS:
        if corner not in timing:
            raise BusError(f"no flat timing of corner {corner}")

    used = {}
    over = []
    lanes = None
    for corner, (pins, registers) in timing.items():
        corner_lanes = sorted({lane for lane, _ in pins})
        if lanes is None:
            lanes = corner_lanes
        if corner_lanes != lanes or len(lanes) != 4:
            raise BusError(f"flat timing of {corner} has lanes {corner_lanes}")
        for (lane, pin), row in pins.items():
            index = group_of(pin, row["direction"], groups)
            if index is None:
                if pin.split("[")[0] in UNBUDGETED:
                    continue
                raise BusError(f"lane pin {pin} is in no budget group of the plan")
            if lane not in registers:
                raise BusError(f"flat timing of {corner} has no register mean for {lane}")
            reference = registers[lane]
            if row["direction"] == "in":
                if row["crossing"] is None or row["setup"] is None:
                    continue
                share = row["crossing"] - reference
            else:
                if row["required"] is None:
                    continue
                share = reference + shared - row["required"]
            key = (corner, lane, index)
            if key not in used or share > used[key][0]:
                used[key] = (share, f"{pin}")
        for lane in lanes:
            for index, (label, _, outside, _) in enumerate(groups):
                key = (corner, lane, index)
                if key not in used:
                    raise BusError(f"{lane}, {label}: no timed path at {corner}")
                if used[key][0] > outside:
                    over.append(f"{lane} {label} at {CORNERS[corner]}: {used[key][0]:.1f} ps of {outside:.0f}")

    write(args, shared, groups, lanes, used)
    if over:
        print("FAIL port budgets: over budget: " + "; ".join(over))
        sys.exit(1)
    print(f"PASS port budgets: {len(groups)} groups in {len(lanes)} lanes within their outside shares, "
          f"written to {args.out}")


def write(args, shared, groups, lanes, used):
    lines = []
    add = lines.append
    add("Lane port budgets as used")
    add("=========================")
    add("")
    add(f"Each lane port group's outside share as the routed design uses it, from flat timing of both levels "
        f"with their extracted parasitics (``func``, clocks propagated, the top's sign-off run ``{args.run}``). "
        f"Times count from the mean clock arrival at the lane's own registers, as the budgets do. For an input "
        f"the share runs to the data's latest arrival at the first cell inside the lane, and for an output from "
        f"the lane's driving pin to the capturing register, as {shared:,.3f} ps less the required time there. "
        f"The wire between the lane's pin and its first cell counts outside. Each entry gives the share used, "
        f"the budget's margin and the pin of the worst use. The clock, ``scan_en`` (held by case analysis) and "
        f"``scan_out`` (false in ``func``) have no budget.")
    for corner, process in CORNERS.items():
        add("")
        add(f".. list-table:: Outside shares at {process} (ps)")
        add("   :header-rows: 1")
        add("")
        add("   * - Ports")
        add("     - Budget")
        for lane in lanes:
            add(f"     - ``{lane}``")
        for index, (label, _, outside, _) in enumerate(groups):
            add(f"   * - {label}")
            add(f"     - {outside:,.0f}")
            for lane in lanes:
                share, pin = used[(corner, lane, index)]
                add(f"     - {share:.1f} ({outside - share:+.1f}, ``{pin}``)")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (BusError, OSError, ValueError) as error:
        print(f"FAIL port budgets: {error}")
        sys.exit(1)
