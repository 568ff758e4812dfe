import argparse
import os
import re
import subprocess
import sys
import tempfile

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7")
FREQUENCY = 1e6


def cell_netlist(cdl, cell):
    """The cell's subcircuit from the kit's CDL, with device names as the OSDI model needs them."""
    match = re.search(r"^\.SUBCKT %s (.*?)^\.ENDS" % re.escape(cell), cdl, re.M | re.S | re.I)
    if not match:
        raise ValueError(f"{cell} is not in the kit's CDL")
    lines = [f".subckt {cell} " + match.group(1).splitlines()[0]]
    for line in match.group(1).splitlines()[1:]:
        words = line.split()
        if not words:
            continue
        device = re.match(r"^M(\S+) (\S+) (\S+) (\S+) (\S+) (\S+) .*?l=(\S+) nfin=(\d+)", line)
        if not device:
            raise ValueError(f"{cell}: unparsed device line {line}")
        name, drain, gate, source, bulk, model, length, fins = device.groups()
        lines.append(f"N{name} {drain} {gate} {source} {bulk} {model} l={length} nfin={fins}")
    return "\n".join(lines) + "\n.ends\n"


def capacitance(cell, subcircuit, corner, supply):
    """Small-signal capacitance between VDD and VSS at the supply, from an AC run."""
    deck = f"""{cell} supply capacitance
.include {KIT}/models/ngspice/7nm_{corner}.pm
{subcircuit}
vsupply vdd 0 DC {supply} AC 1
xcell {ports(subcircuit)}
.control
op
ac lin 1 {FREQUENCY} {FREQUENCY}
let farad = imag(-i(vsupply)) / (2 * pi * {FREQUENCY})
print farad
.endc
.end
"""
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, ".spiceinit"), "w") as init:
            init.write(f"osdi {KIT}/models/osdi/bsimcmg.osdi\n")
        with open(os.path.join(folder, "deck.sp"), "w") as out:
            out.write(deck)
        run = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, capture_output=True, text=True,
                             timeout=120)
    found = re.search(r"^farad = (\S+)", run.stdout, re.M)
    if run.returncode or not found:
        raise ValueError(f"{cell}: ngspice gave no capacitance (exit {run.returncode})\n{run.stdout[-600:]}")
    return float(found.group(1))


def ports(subcircuit):
    names = subcircuit.splitlines()[0].split()[1:]
    pins = names[1:]
    wired = {"VDD": "vdd", "VSS": "0"}
    return " ".join(wired[pin] for pin in pins) + " " + names[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--counts", help="file of 'CELL COUNT' lines, such as the fill report")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--supply", type=float, default=0.7)
    args = parser.parse_args()

    counts = {}
    if args.counts:
        with open(args.counts) as text:
            for line in text:
                name, number = line.split()
                counts[name] = int(number)

    total = 0.0
    print(f"{'cell':24} {'fF':>8} {'count':>8} {'pF':>8}")
    for cell in args.cells:
        threshold = cell.rsplit("_", 1)[1]
        with open(os.path.join(KIT, "netlist", f"asap7sc7p5t_28_{threshold}.cdl")) as source:
            cdl = source.read()
        femto = capacitance(cell, cell_netlist(cdl, cell), args.corner, args.supply) * 1e15
        number = counts.get(cell, 0)
        total += femto * number / 1000
        print(f"{cell:24} {femto:8.3f} {number:8d} {femto * number / 1000:8.1f}")
    print(f"total {total:.1f} pF at {args.corner}, {args.supply} V")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL decap capacitance: {error}")
        sys.exit(1)
