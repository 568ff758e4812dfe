import argparse
import os
import sys

from model.brotli_model import CORRUPT, decode

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import make_vectors  # noqa: E402

MODE_NAMES = ("LSB6", "MSB6", "UTF8", "SIGNED")


def longest(block, kind):
    return block.longest.get(kind, 0)


def bounds_rows(name, result):
    rows = []
    for block in result.meta_blocks:
        verdict = "fits" if block.within_bounds else "beyond: " + "; ".join(block.bound_faults)
        if result.status == CORRUPT and block is result.meta_blocks[-1]:
            verdict = "corrupt: " + result.reason
        if block.kind != "compressed":
            detail = "MLEN %d" % block.mlen if block.kind == "uncompressed" else (
                "%d bytes" % block.metadata_bytes if block.kind == "metadata" else "")
            rows.append("%-16s %2d  %-12s %s" % (name, block.index, block.kind, detail))
            continue
        rows.append("%-16s %2d  %-12s %6d  %2d/%d/%-2d  %3d %3d  %2d %2d %2d  %2d %2d %2d  %-23s  %s" % (
            name, block.index, block.kind, block.mlen,
            block.nbltypes["L"], block.nbltypes["I"], block.nbltypes["D"], block.ntreesl, block.ntreesd,
            longest(block, "L"), longest(block, "I"), longest(block, "D"),
            longest(block, "type"), longest(block, "count"), longest(block, "map"),
            "/".join(str(entries) for entries in block.pool), verdict))
    return rows


BOUNDS_HEADING = ("%-16s %2s  %-12s %6s  %-7s  %3s %3s  %2s %2s %2s  %2s %2s %2s  %-23s  %s" % (
    "case", "mb", "kind", "MLEN", "NBLT", "TRL", "TRD", "L", "I", "D", "bt", "bc", "cm",
    "pool per table 0..5", "bounds"))

BOUNDS_KEY = (
    "NBLT: NBLTYPES L/I/D. TRL, TRD: NTREESL, NTREESD. L, I, D: longest literal, insert-and-copy and distance "
    "code in bits. bt, bc, cm: longest block-type, block-count and context-map code. Pool: second-level "
    "entries each table needs (limit 512).")


def statistics_rows(name, result):
    rows = []
    for block in result.meta_blocks:
        if block.kind != "compressed":
            continue
        modes = ",".join(MODE_NAMES[mode] for mode in sorted(set(block.context_modes)))
        rows.append("%-16s %2d  %6d %6d %6d %6d %5d %5d %5d  %4d/%d/%-4d %5d %6d %6d %6d  %5d  %s" % (
            name, block.index, block.literals, block.commands, block.distance_symbols,
            block.copies_near, block.copies_far, block.dictionary_references, block.context_waits,
            block.block_switches["L"], block.block_switches["I"], block.block_switches["D"],
            block.second_level, block.code_lengths, block.table_writes, block.context_map_writes,
            block.header_bits, modes))
    return rows


STATISTICS_HEADING = ("%-16s %2s  %6s %6s %6s %6s %5s %5s %5s  %-11s %5s %6s %6s %6s  %5s  %s" % (
    "case", "mb", "lits", "cmds", "dsyms", "cp<=64", "cp>64", "dict", "waits", "switch L/I/D",
    "2nd", "clens", "twrite", "cmap", "hbits", "modes"))

STATISTICS_KEY = (
    "lits, cmds, dsyms: literals, insert-and-copy symbols, distance symbols. cp: copies by distance. dict: "
    "dictionary references. waits: literals after a copy or dictionary word whose block type has unequal "
    "context-map entries. 2nd: symbols longer than 7 bits. clens: code lengths read by the header. twrite: "
    "table writes sent (a fill for each code of 7 bits or less, a pointer for each long prefix, pool entries, "
    "context map). cmap: context-map writes among them. "
    "hbits: header bits (the stream header counts with meta-block 0).")


def rate_rows(name, result):
    blocks = [block for block in result.meta_blocks if block.kind == "compressed"]
    size = max(len(result.decoded), 1)
    symbols = sum(block.symbols for block in blocks)
    second = sum(block.second_level for block in blocks)
    waits = sum(block.context_waits for block in blocks)
    references = sum(block.dictionary_references for block in blocks)
    switches = sum(sum(block.block_switches.values()) for block in blocks)
    header = [block.code_lengths + block.table_cycles for block in blocks]
    return "%-10s %6d  %6.3f  %6.4f  %6.4f  %5d  %5d  %s" % (
        name, len(result.decoded), symbols / size, second / size, waits / size, references, switches,
        " + ".join(str(work) for work in header))


RATE_HEADING = "%-10s %6s  %6s  %6s  %6s  %5s  %5s  %s" % (
    "object", "bytes", "sym/B", "2nd/B", "wait/B", "dict", "swit", "header work per meta-block")


def report(cases):
    results = [(case, decode(case.stream, case.known)) for case in cases]
    lines = ["Bounds", "", BOUNDS_KEY, "", BOUNDS_HEADING]
    for case, result in results:
        lines += bounds_rows(case.name, result)
    lines += ["", "Statistics", "", STATISTICS_KEY, "", STATISTICS_HEADING]
    for case, result in results:
        lines += statistics_rows(case.name, result)
    lines += ["", "Status", ""]
    for case, result in results:
        lines.append("%-16s %-8s %6d of %6d bytes  %s" % (
            case.name, result.status_name, len(result.output), len(case.known), result.reason))
    lines += ["", "Workload rates", "",
              "sym/B: literal, insert-and-copy and distance symbols per output byte. 2nd/B: second-level "
              "lookups per byte. wait/B: context waits per byte. dict: dictionary round trips. swit: block "
              "switches. Header work: code lengths read plus the home tables' busy cycles (two for each word of "
              "the code's first-level share and each pool entry, two for each context-map write).", "", RATE_HEADING]
    for case, result in results:
        if case.name.startswith("workload"):
            lines.append(rate_rows(case.name, result))
    return lines, results


def bounds_file(results):
    lines = ["Workload bounds, from model/report.py", "", BOUNDS_KEY, "", BOUNDS_HEADING]
    for case, result in results:
        if case.name.startswith("workload"):
            lines.append("%s: %s, %d to %d bytes, WBITS %d, %s" % (
                case.name, case.note, len(case.known), len(case.stream), result.wbits, result.status_name))
            lines += bounds_rows(case.name, result)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Per meta-block bounds and statistics of the test streams.")
    parser.add_argument("--bounds", help="also write the workload bounds to this file")
    arguments = parser.parse_args()
    lines, results = report(make_vectors.build_cases())
    print("\n".join(lines))
    if arguments.bounds:
        with open(arguments.bounds, "w") as handle:
            handle.write("\n".join(bounds_file(results)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
