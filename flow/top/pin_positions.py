import argparse
import collections
import re

GROUPS = ("s_axis_", "m_axis_", "dict_req_", "dict_rsp_", "s_axil_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    with open(args.def_file) as layout:
        text = layout.read()
    start = text.find("\nPINS ")
    end = text.find("END PINS")
    if start < 0 or end < 0:
        raise SystemExit(f"{args.def_file} has no PINS section")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # pin centres by port group
    groups = collections.defaultdict(list)
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"LAYER (\w+)", block)
        placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not layer or not placed:
            raise SystemExit(f"pin {name} has no layer or position")
        base = name.split("[")[0]
        group = next((prefix for prefix in GROUPS if base.startswith(prefix)), base)
        groups[group].append((layer.group(1), int(placed.group(1)) / units, int(placed.group(2)) / units))

    print(f"{'ports':12s} {'pins':>5s} {'layers':8s} position (um)")
    for group, pins in sorted(groups.items()):
        layers = ",".join(sorted({pin[0] for pin in pins}))
        xs = [pin[1] for pin in pins]
        ys = [pin[2] for pin in pins]
        print(f"{group:12s} {len(pins):5d} {layers:8s} x {min(xs):.2f} to {max(xs):.2f}, y {min(ys):.2f} to {max(ys):.2f}")


if __name__ == "__main__":
    main()
