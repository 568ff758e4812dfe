import argparse
import collections
import re
import sys

from lane_buses import BUSES, CORNERS, BusError, Def, LaneSide, Netlist, TopSide, bus_of, read_lef_directions, \
    read_timing

PLAN_ROWS = {"stg": "``stg_``", "tbl": "``tbl_``", "mb": "``mb_``", "dict": "``dict_``", "win": "``win_``",
             "out": "``out_``"}
LUMPED = ("clock", "reset", "scan")
LAYER_ORDER = [f"M{index}" for index in range(1, 10)]


def plan_widths(path):
    """Out and in widths of the plan's bus table, the clock, reset and scan row as one."""
    with open(path) as plan:
        text = plan.read()
    start = text.find(".. list-table:: Lane buses")
    if start < 0:
        raise BusError(f"{path} has no lane bus table")
    widths = {}
    for name, out_width, in_width in re.findall(r"\n   \* - (.+?)\n     - (\d+)\n     - (\d+)\n",
                                                text[start:start + 6000]):
        widths[name.strip()] = (int(out_width), int(in_width))
    return widths


def cells_text(counter):
    parts = [f"{count} {re.sub(r'_ASAP7_75t_', '_', master)}" for master, count in sorted(counter.items())]
    return ", ".join(parts) if parts else "none"


def ends_text(counter):
    return ", ".join(sorted(counter)) if counter else "none"


def slack_text(value):
    return "untimed" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--timing", nargs="+", required=True, help="CORNER=FILE, slow and fast")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--run", required=True, help="name of the run that made the inputs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    timing = {}
    for item in args.timing:
        corner, _, path = item.partition("=")
        timing[corner] = read_timing(path, corner)
    for corner in CORNERS:
        if corner not in timing:
            raise BusError(f"no flat timing of corner {corner}")

    directions = read_lef_directions(args.lef)
    layout = Def(args.top_def)
    lanes = sorted(inst for inst, master in layout.masters.items() if master == "dcmp_lane")
    if len(lanes) != 4:
        raise BusError(f"{len(lanes)} lane instances in {args.top_def}, not 4")
    netlist = Netlist(args.lane_netlist, "dcmp_lane")
    top_side = TopSide(layout, directions)
    lane_side = LaneSide(netlist, directions)

    # widths, lane ends and feedthroughs from the lane's own netlist
    widths = collections.defaultdict(lambda: [0, 0])
    pins_of = collections.defaultdict(list)
    lane_ends = collections.defaultdict(lambda: {"out": collections.Counter(), "in": collections.Counter()})
    feedthroughs = []
    for port, kind in sorted(netlist.ports.items()):
        bus = bus_of(port)
        way = "out" if kind == "output" else "in"
        widths[bus][0 if way == "out" else 1] += 1
        pins_of[bus].append(port)
        ends, through = lane_side.trace(port)
        lane_ends[bus][way].update(ends)
        feedthroughs += [(port, other) for other in through]
    for bus, _ in BUSES:
        if bus not in widths:
            raise BusError(f"bus {bus} has no pin on the lane")

    planned = plan_widths(args.plan)
    for bus, row in PLAN_ROWS.items():
        if row not in planned:
            raise BusError(f"the plan's bus table has no row {row}")
        if planned[row] != tuple(widths[bus]):
            raise BusError(f"{bus}: {tuple(widths[bus])} pins out and in, the plan gives {planned[row]}")
    lumped = [sum(widths[bus][index] for bus in LUMPED) for index in (0, 1)]
    lumped_row = [name for name in planned if name.startswith("``clk``")]
    if not lumped_row or planned[lumped_row[0]] != tuple(lumped):
        raise BusError(f"clock, reset and scan: {lumped} pins out and in, the plan's row differs")

    # top ends, repeaters and layers in the routed top, lane by lane
    top_ends = collections.defaultdict(lambda: {"out": collections.Counter(), "in": collections.Counter()})
    repeaters = collections.defaultdict(collections.Counter)
    layers = collections.defaultdict(set)
    joined = []
    shared = collections.defaultdict(set)
    for index, lane in enumerate(lanes):
        for bus, _ in BUSES:
            for port in pins_of[bus]:
                way = "out" if netlist.ports[port] == "output" else "in"
                found, ends, used, others = top_side.trace(lane, port, netlist.ports[port], index)
                repeaters[(bus, lane)].update(found)
                top_ends[bus][way].update(ends)
                layers[bus] |= used
                if way == "out":
                    joined += [(lane, port, other) for other in others]
                elif others:
                    shared[bus].add(port.split("[")[0])
                if not ends and bus != "clock":
                    top_ends[bus][way][f"unconnected ({port.split('[')[0]})"] += 1

    # worst slack of each bus, lane and corner from the flat runs
    slack = {}
    for corner, (pins, registers) in timing.items():
        for lane in lanes:
            for bus, _ in BUSES:
                rows = []
                for port in pins_of[bus]:
                    if (lane, port) not in pins:
                        raise BusError(f"flat timing of {corner} has no pin {lane}/{port}")
                    rows.append(pins[(lane, port)])
                if bus == "clock":
                    if lane not in registers:
                        raise BusError(f"flat timing of {corner} has no register mean for {lane}")
                    slack[(bus, lane, corner)] = ("clock", registers[lane] - registers["top"])
                    continue
                setups = [row["setup"] for row in rows if row["setup"] is not None]
                holds = [row["hold"] for row in rows if row["hold"] is not None]
                if not setups or not holds:
                    raise BusError(f"{lane} bus {bus} has no timed path at {corner}")
                slack[(bus, lane, corner)] = (min(setups), min(holds))
                joined += [(lane, port, "another lane") for port, row in zip(pins_of[bus], rows)
                           if row["lanes"] and row["direction"] == "out"]

    if feedthroughs or joined:
        raise BusError(f"feedthroughs found: {feedthroughs[:3]} {joined[:3]}")

    write(args, lanes, widths, lane_ends, top_ends, layers, repeaters, slack, shared)
    print(f"PASS bus plan: {len(BUSES)} buses, {len(lanes)} lanes, corners {', '.join(CORNERS)}, "
          f"written to {args.out}")


def write(args, lanes, widths, lane_ends, top_ends, layers, repeaters, slack, shared):
    names = {"stg": "``stg_``", "tbl": "``tbl_``", "mb": "``mb_``", "dict": "``dict_``", "win": "``win_``",
             "out": "``out_``", "clock": "``clk``", "reset": "``rst``", "scan": "``scan_``"}
    lines = []
    add = lines.append
    add("Lane buses")
    add("==========")
    add("")
    add(f"The buses between each lane and the top as routed, from the top's sign-off run ``{args.run}``. "
        "Widths and the lane's ends come from the lane's routed netlist, the layers, the top's ends and the "
        "repeaters from the top's routed layout, and the slack from flat timing of both levels with their "
        "extracted parasitics (``func``, clocks propagated). "
        "A repeater is a buffer or inverter between the lane pin and the top's end, hold buffers included, and one "
        "that serves several lanes is counted in each. The lane's own port buffers are part of the lane end.")
    add("")
    add("No bus has a feedthrough. No port of the lane reaches another of its ports through repeaters alone, and no "
        "lane output reaches another lane, because each lane's buses end at its own bay and at the top's units.")
    if shared:
        names_shared = ", ".join(f"``{name}``" for bus in sorted(shared) for name in sorted(shared[bus]))
        add("")
        add(f"The inputs {names_shared} are driven once for all four lanes, so the repeaters of their trees are "
            "counted in every lane.")
    add("")
    add(".. list-table:: Buses")
    add("   :header-rows: 1")
    add("")
    for cells in (["Bus", "Out", "In", "Layers", "Lane end", "Top end"],):
        add("   * - " + cells[0])
        for cell in cells[1:]:
            add("     - " + cell)
    for bus, _ in BUSES:
        used = sorted(layers[bus], key=LAYER_ORDER.index)
        lane_end = "; ".join(f"{way}: {ends_text(lane_ends[bus][way])}" for way in ("out", "in")
                             if lane_ends[bus][way])
        top_end = "; ".join(f"{way}: {ends_text(top_ends[bus][way])}" for way in ("out", "in")
                            if top_ends[bus][way])
        add(f"   * - {names[bus]}")
        add(f"     - {widths[bus][0]}")
        add(f"     - {widths[bus][1]}")
        add(f"     - {', '.join(used) if used else 'none'}")
        add(f"     - {lane_end or 'none'}")
        add(f"     - {top_end or 'clock feed'}")
    add("")
    add(".. list-table:: Repeaters in the top")
    add("   :header-rows: 1")
    add("")
    add("   * - Bus")
    for lane in lanes:
        add(f"     - ``{lane}``")
    for bus, _ in BUSES:
        add(f"   * - {names[bus]}")
        for lane in lanes:
            counter = repeaters[(bus, lane)]
            add(f"     - {sum(counter.values())}: {cells_text(counter)}" if counter else "     - none")
    add("")
    add("The worst setup and hold slack of each bus over both directions, in ps. The clock row gives the mean "
        "clock arrival at the lane's registers less that at the top's ``clk`` registers.")
    add("")
    add(".. list-table:: Slack across the boundary (setup / hold, ps)")
    add("   :header-rows: 1")
    add("")
    add("   * - Bus")
    for lane in lanes:
        for corner, process in CORNERS.items():
            add(f"     - ``{lane}`` {process}")
    for bus, _ in BUSES:
        add(f"   * - {names[bus]}")
        for lane in lanes:
            for corner in CORNERS:
                first, second = slack[(bus, lane, corner)]
                if first == "clock":
                    add(f"     - clock {second:+.1f}")
                else:
                    add(f"     - {slack_text(first)} / {slack_text(second)}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (BusError, OSError, ValueError) as error:
        print(f"FAIL bus plan: {error}")
        sys.exit(1)
