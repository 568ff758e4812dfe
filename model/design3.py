import argparse
import os
import sys
from collections import Counter, defaultdict

from model import rfc7932 as fmt
from model.brotli_model import Decoder

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import make_vectors  # noqa: E402
import textgen  # noqa: E402

# measured in the lane's unit bench, run ctx-lane-2, workload2
WAIT_MEANS = {"read": 16454 / 4199, "dictionary": 5490 / 204, "drain": 3155 / 245, "transform": 451 / 99}
MEASURED_WAITS = 24394

# decoding cycles beyond symbols and context waits (dictionary, switches, queue stalls) and header cycles
OTHER_CYCLES = {2: 2103 + 311 + 953, 3: 1789 + 455 + 819}
HEADER_CYCLES = {0: 1822 + 1191, 1: 1888 + 1226, 2: 3570 + 2990, 3: 4087 + 2949}
MEASURED_DECODING = {2: 80121, 3: 79558}
DICTIONARY_REFERENCE = 4

# integrated workload runs: bytes a cycle against the measured cycles of workload3 with its header
RATE_RUNS = (("ctx-top-3", 4.6353, 79558 + 7036), ("ctx-top-2", 4.40, 79558 + 11655),
             ("ctx-top-base", 3.1954, 115577 + 11655))
TARGET = 6.0

SHADOW_SIZES = (128, 256, 1024)


class TraceDecoder(Decoder):
    """The reference decoder, recording literals, copies and dictionary words in output order."""

    def __init__(self, stream, known):
        super().__init__(stream, known)
        self.events = []
        self.command = None

    def decode_compressed(self, block, start):
        self.waits_seen = 0
        self.literal_trees = 0
        self.literal_map = None
        self.literal_type, self.previous_type = 0, 1
        self.switched = []
        super().decode_compressed(block, start)
        self.finish_copy()
        self.command = None

    def finish_copy(self):
        if self.command is None or self.word:
            return
        length = len(self.output) - self.copy_start
        if length:
            self.events.append(("copy", self.copy_start, length, self.distance))

    def read_context_map(self, block, size, trees):
        values = super().read_context_map(block, size, trees)
        if self.literal_map is None:
            self.literal_map = values
        return values

    def note_code(self, block, code):
        super().note_code(block, code)
        if code.kind == "type":
            category = next(name for name in "LID" if block.nbltypes[name] >= 2 and name not in self.switched)
            self.switched.append(category)
            if category == "L":
                self.trace_type(block, code)

    def note_table_code(self, block, code, table):
        super().note_table_code(block, code, table)
        if code.kind == "L":
            self.trace_literal(block, code, self.literal_trees)
            self.literal_trees += 1
        elif code.kind == "I":
            self.trace_command(code)

    def trace_type(self, block, code):
        decode = code.decode

        def traced(reader):
            symbol, length = decode(reader)
            if symbol == 0:
                new = self.previous_type
            elif symbol == 1:
                new = (self.literal_type + 1) % block.nbltypes["L"]
            else:
                new = symbol - 2
            self.previous_type, self.literal_type = self.literal_type, new
            return symbol, length

        code.decode = traced

    def trace_literal(self, block, code, tree):
        decode = code.decode

        def traced(reader):
            # the model counts the wait just before it decodes the literal
            wait = block.context_waits != self.waits_seen
            self.waits_seen = block.context_waits
            position = len(self.output)
            value, length = decode(reader)
            row = self.literal_map[64 * self.literal_type:64 * self.literal_type + 64]
            self.events.append(("literal", position, tree, self.literal_type, wait, row,
                                block.context_modes[self.literal_type]))
            self.copy_start = position + 1
            return value, length

        code.decode = traced

    def trace_command(self, code):
        decode = code.decode

        def traced(reader):
            self.finish_copy()
            self.command = self.copy_start = len(self.output)
            self.distance = self.distances[0]
            self.word = False
            return decode(reader)

        code.decode = traced

    def decode_distance(self, reader, code, block):
        self.distance = super().decode_distance(reader, code, block)
        return self.distance

    def dictionary_word(self, block, length, distance, max_distance, end):
        position = len(self.output)
        super().dictionary_word(block, length, distance, max_distance, end)
        transform = (distance - max_distance - 1) >> fmt.NDBITS[length]
        self.events.append(("word", position, len(self.output) - position, transform))
        self.word = True


class Workload:
    def __init__(self, number):
        text = textgen.workload_objects()[number]
        self.stream = make_vectors.compress(text, make_vectors.WORKLOAD_QUALITIES[number])
        decoder = TraceDecoder(self.stream, text)
        result = decoder.run()
        if result.decoded != text:
            raise RuntimeError("workload%d does not decode to its text" % number)
        self.number = number
        self.text = text
        self.events = decoder.events
        blocks = [block for block in result.meta_blocks if block.kind == "compressed"]
        self.symbols = sum(block.symbols + block.second_level for block in blocks)
        self.references = sum(block.dictionary_references for block in blocks)
        self.switches = sum(sum(block.block_switches.values()) for block in blocks)
        self.waits = list(self.context_waits())

    def context_waits(self):
        """Each context wait as (source event, first literal, second literal or None, tree used before)."""
        events = self.events
        recent = 0
        for index, event in enumerate(events):
            if event[0] != "literal":
                continue
            if event[4]:
                following = events[index + 1] if index + 1 < len(events) else None
                if following is None or following[0] != "literal" or following[1] != event[1] + 1:
                    following = None
                yield events[index - 1], event, following, recent
            recent = event[2]


def present_source(source):
    if source[0] == "word":
        suffix = len(fmt.TRANSFORMS[source[3]][2])
        if suffix >= 2:
            return "transform"
        return "dictionary" if source[2] >= 2 else "drain"
    _, _, length, distance = source
    return "read" if distance >= 125 and distance >= length else "drain"


def shadow_answers(workload, size):
    """For each context wait, whether a shadow of the last size output bytes holds both context bytes.

    The answer of every wait is written back to the shadow, because later copies may take it as source.
    """
    known = bytearray(len(workload.text))
    answers = {}
    for event in workload.events:
        if event[0] == "literal":
            position = event[1]
            if event[4]:
                answers[position] = known[position - 1], known[position - 2]
                known[position - 2:position] = b"\x01\x01"
            known[position] = 1
        elif event[0] == "word":
            _, position, length, transform = event
            suffix = len(fmt.TRANSFORMS[transform][2])
            known[position + length - suffix:position + length] = b"\x01" * suffix
        else:
            _, position, length, distance = event
            if distance <= size:
                for offset in range(position, position + length):
                    known[offset] = known[offset - distance]
    return answers


class Predictor:
    """Literal tree guess for the literals whose context bytes are still on their way."""

    def __init__(self, kind):
        self.kind = kind
        self.counts = defaultdict(Counter)

    def guess(self, literal_type, slot, candidates, recent):
        if self.kind == "last tree":
            return recent
        counts = self.counts[literal_type, slot]
        return max(sorted(candidates), key=lambda tree: counts[tree])

    def learn(self, literal_type, slot, tree):
        self.counts[literal_type, slot][tree] += 1


def second_candidates(workload, literal):
    """Trees the second literal can take while the copy's last byte is unknown."""
    _, position, _, _, _, row, mode = literal
    first = workload.text[position - 1]
    return {row[fmt.literal_context(mode, first, byte)] for byte in range(256)}


def evaluate(workload, shadow=None, predictor=None, scale=1.0):
    """Context wait cycles and the number of waits answered without the present source."""
    answers = shadow_answers(workload, shadow) if shadow else {}
    hit_cost = 2 if shadow and shadow > 256 else 1
    cycles = 0.0
    early = 0
    for source, first, second, recent in workload.waits:
        wait = WAIT_MEANS[present_source(source)] * scale
        last, before = answers.get(first[1], (0, 0))
        if last and before:
            cycles += hit_cost
            early += 1
        elif predictor:
            right = predictor.guess(first[3], 0, set(first[5]), recent) == first[2]
            if second and not last:
                candidates = second_candidates(workload, second)
                if len(candidates) > 1:
                    right = right and predictor.guess(second[3], 1, candidates, first[2]) == second[2]
            if right:
                early += 1
            else:
                cycles += wait + 1
        else:
            cycles += wait
        if predictor:
            predictor.learn(first[3], 0, first[2])
            if second:
                predictor.learn(second[3], 1, second[2])
    return cycles, early


def shadow_writes(workload, size):
    return sum(min(event[2], size) for event in workload.events if event[0] == "copy" and event[3] <= size)


def engine_cycles(workload):
    """Copy engine cycles at one literal command or 4 copied bytes a cycle, as a queue check."""
    cycles = 0
    run = 0
    for event in workload.events:
        if event[0] == "literal":
            run += 1
            continue
        cycles += (run + 3) // 4 + (event[2] + 3) // 4
        run = 0
    return cycles + (run + 3) // 4


def fast_lane(number):
    """Cycles a compressed byte of a quality-5 lane, which has no context waits."""
    workload = Workload(number)
    cycles = workload.symbols + DICTIONARY_REFERENCE * workload.references + workload.switches
    return (cycles + HEADER_CYCLES[number]) / len(workload.stream)


def main():
    parser = argparse.ArgumentParser(description="Trace-driven cycle estimate of the third design's context waits.")
    parser.parse_args()

    workloads = {number: Workload(number) for number in (2, 3)}
    present = {number: evaluate(workload)[0] for number, workload in workloads.items()}
    scale = MEASURED_WAITS / present[2]
    lane_rate = RATE_RUNS[0][1] * RATE_RUNS[0][2] / len(workloads[3].stream)
    fast_lanes = {number: fast_lane(number) for number in (0, 1)}

    def rate(cycles):
        per_byte = max([cycles[number] / len(workloads[number].stream) for number in cycles] +
                       list(fast_lanes.values()))
        return lane_rate / per_byte

    print("Calibration")
    print()
    for number, workload in workloads.items():
        sources = Counter(present_source(wait[0]) for wait in workload.waits)
        decoding = workload.symbols + present[number] * scale + OTHER_CYCLES[number]
        print("workload%d  waits %d (%s)  decoding %.0f, measured %d (%+.1f%%)" % (
            number, len(workload.waits), ", ".join("%s %d" % item for item in sorted(sources.items())),
            decoding, MEASURED_DECODING[number], 100 * (decoding / MEASURED_DECODING[number] - 1)))
    for run, measured, cycles in RATE_RUNS:
        print("%-12s  measured %.2f, model %.2f bytes a cycle" % (
            run, measured, lane_rate * len(workloads[3].stream) / cycles))
    budget = {number: lane_rate / TARGET * len(workload.stream) for number, workload in workloads.items()}
    print("6 bytes a cycle need workload2 in %.0f and workload3 in %.0f cycles, header included" % (
        budget[2], budget[3]))
    print("quality-5 lanes: %s cycles a compressed byte" % ", ".join("%.3f" % value for value in fast_lanes.values()))
    for number, workload in workloads.items():
        print("workload%d  copy engine about %d cycles" % (number, engine_cycles(workload)))

    designs = [("present", None, None)]
    designs += [("shadow %d" % size, size, None) for size in SHADOW_SIZES]
    designs += [("guess %s" % kind, None, kind) for kind in ("last tree", "favourite tree")]
    designs += [("shadow %d, guess favourite" % size, size, "favourite tree") for size in SHADOW_SIZES]
    designs += [("no context waits", None, None)]

    print()
    print("early: context waits answered by the shadow or a right guess. removed: wait cycles removed. "
          "waits, lane: context wait cycles and lane cycles with the header, workload2 and workload3. "
          "B/c: workload bytes a cycle.")
    print()
    print("%-28s %7s %7s %8s %8s %8s %8s %6s" % (
        "design", "early", "removed", "waits2", "waits3", "lane2", "lane3", "B/c"))
    for name, shadow, kind in designs:
        cycles = {}
        waits = {}
        early = 0
        for number, workload in workloads.items():
            if name == "no context waits":
                waits[number], answered = 0.0, len(workload.waits)
            else:
                predictor = Predictor(kind) if kind else None
                waits[number], answered = evaluate(workload, shadow, predictor, scale)
            early += answered
            cycles[number] = workload.symbols + waits[number] + OTHER_CYCLES[number] + HEADER_CYCLES[number]
        total_waits = sum(len(workload.waits) for workload in workloads.values())
        removed = 1 - sum(waits.values()) / sum(present[number] * scale for number in workloads)
        print("%-28s %6.1f%% %6.1f%% %8.0f %8.0f %8.0f %8.0f %6.2f" % (
            name, 100 * early / total_waits, 100 * removed, waits[2], waits[3], cycles[2], cycles[3],
            rate(cycles)))

    print()
    for size in SHADOW_SIZES:
        print("shadow %d writes %s bytes" % (size, " and ".join(
            str(shadow_writes(workload, size)) for workload in workloads.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
