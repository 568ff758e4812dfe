import collections
import os
import re
import sys

import pya

env = os.environ
failures = 0


def report_check(name, failed, detail):
    global failures
    if failed:
        print(f"check {name}: FAIL, {detail}")
        failures += 1
    else:
        print(f"check {name}: pass")


def own_shapes(layout, cell):
    counts = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] = cell.shapes(index).size()
    return +counts


def children(cell):
    counts = collections.Counter()
    for instance in cell.each_inst():
        counts[instance.cell.name] += instance.size()
    return counts


layout = pya.Layout()
layout.read(env["CHECK_GDS"])
tops = [cell.name for cell in layout.top_cells()]
print(f"{env['CHECK_GDS']}: top cells {' '.join(tops)}, {layout.cells()} cells, dbu {layout.dbu}")
report_check("top cell", tops != [env["CHECK_TOP"]], f"top cells {tops}")
top = layout.cell(env["CHECK_TOP"])

# the block placed the expected number of times, with the same layout as its own GDS
block_name = env.get("CHECK_BLOCK")
if block_name:
    placed = children(top)[block_name]
    print(f"{placed} instances of {block_name}")
    report_check("block instances", placed != int(env["CHECK_BLOCK_COUNT"]), f"{placed} instances of {block_name}")
    block = layout.cell(block_name)
    alone = pya.Layout()
    alone.read(env["CHECK_BLOCK_GDS"])
    reference = alone.cell(block_name)
    same_shapes = block is not None and reference is not None and \
        own_shapes(layout, block) == own_shapes(alone, reference)
    same_children = block is not None and reference is not None and children(block) == children(reference)
    report_check("block shapes", not same_shapes, f"{block_name} differs from {env['CHECK_BLOCK_GDS']} in its shapes")
    report_check("block cells", not same_children, f"{block_name} differs from {env['CHECK_BLOCK_GDS']} in its cells")

# placed cells against the DEF the layout was streamed from, by count and by master
def_path = env.get("CHECK_DEF")
if def_path:
    masters = collections.Counter()
    declared = None
    with open(def_path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        for line in source:
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                masters[words[2]] += 1
    # the stream writes each via as a cell of its own, named VIA_ or TOP_VIA_
    via = re.compile(rf"^({re.escape(env['CHECK_TOP'])}_)?VIA_")
    placed = children(top)
    vias = sum(count for name, count in placed.items() if via.match(name))
    placed = collections.Counter({name: count for name, count in placed.items() if not via.match(name)})
    print(f"{sum(placed.values())} cell instances and {vias} vias in the GDS, {sum(masters.values())} components "
          f"of {len(masters)} masters in {def_path}")
    report_check("cell count", declared is None or sum(masters.values()) != declared or placed != masters,
                 f"GDS {sum(placed.values())} instances, DEF {sum(masters.values())} of {declared} declared, "
                 f"{len(set(placed) ^ set(masters))} masters in one only")

# empty cells beyond the SRAMs, which have no layout in the platform
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
report_check("empty cells", len(empty), f"{len(empty)} empty cells: {' '.join(empty[:10])}")

sys.exit(1 if failures else 0)
