import os
import random
import sys
from dataclasses import dataclass

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)

import brotli  # noqa: E402

import streamwriter  # noqa: E402
import switch_cases  # noqa: E402
import textgen  # noqa: E402
import seed_cases  # noqa: E402,F401
import seed3_lane_cases  # noqa: E402,F401
import seed3_top_cases  # noqa: E402,F401
import order_cases  # noqa: E402,F401
import boundary_cases  # noqa: E402,F401
import rate_cases  # noqa: E402,F401
import flush_cases  # noqa: E402,F401
from model.brotli_model import OK, KnownTextMismatch, decode  # noqa: E402

BROTLI_VERSION = "1.2.1"
VECTOR_DIR = os.path.join(HERE, "vectors")
LGWIN = 14
WORKLOAD_QUALITIES = (5, 5, 11, 11)


@dataclass
class Case:
    name: str
    stream: bytes
    known: bytes
    note: str


def compress(data, quality, lgwin=LGWIN):
    return brotli.compress(data, quality=quality, lgwin=lgwin)


def flipped_header(data):
    """Invert the first header byte after the stream header whose change makes the stream CORRUPT."""
    stream = compress(data, 5)
    for position in range(1, 64):
        damaged = bytearray(stream)
        damaged[position] ^= 0xFF
        result = decode(bytes(damaged), data)
        if result.status == 2 and not result.output and "code" in result.reason:
            return bytes(damaged), position
    raise RuntimeError("no header byte gives CORRUPT")


def tail_cuts():
    """sixteen_codes cut 7 bytes into a beat, and the same input with the rest of that beat as zeros.

    The lane reads the bytes past the last valid one as zeros, so the decode of the second case bounds
    what may come out before CORRUPT.
    """
    stream, intended = streamwriter.CASES["sixteen_codes"]()
    for cut in range(len(stream) // 32 * 16 + 7, len(stream) - 16, 16):
        padded = stream[:cut] + bytes(16 - cut % 16)
        short = decode(stream[:cut], intended)
        try:
            long = decode(padded)
        except KnownTextMismatch:
            continue
        if short.status == 2 and long.status == 2 and len(long.output) > len(short.output):
            return [Case("tail_cut", stream[:cut], intended, "first %d of %d bytes" % (cut, len(stream))),
                    Case("tail_cut_zeros", padded, long.decoded, "tail_cut with %d zero bytes" % (16 - cut % 16))]
    raise RuntimeError("no cut decodes further with zeros")


def stock_word(length, index, transform):
    return brotli.decompress(streamwriter.word_stream(length, index, transform))


def build_cases():
    cases = []
    for number, (text, quality) in enumerate(zip(textgen.workload_objects(), WORKLOAD_QUALITIES)):
        cases.append(Case("workload%d" % number, compress(text, quality), text,
                          "seed %d, quality %d" % (textgen.WORKLOAD_SEEDS[number], quality)))

    small = textgen.generate(505, 2048)
    for quality in (0, 1, 5, 11):
        cases.append(Case("small_q%d" % quality, compress(small, quality), small, "2 KiB, quality %d" % quality))

    text = textgen.generate(606, 3072)
    cases.append(Case("window16", compress(text, 5, lgwin=16), text, "lgwin 16"))

    text = textgen.generate(707, 4096)
    stream = compress(text, 5)
    # cut on a 16-byte beat boundary, where the lane sees the end of the input too
    cut = len(stream) // 32 * 16
    cases.append(Case("truncated", stream[:cut], text, "first %d of %d bytes" % (cut, len(stream))))

    text = textgen.generate(808, 4096)
    damaged, position = flipped_header(text)
    cases.append(Case("flipped", damaged, text, "byte %d inverted" % position))

    cases.append(Case("empty", compress(b"", 5), b"", "empty object"))
    rng = random.Random(909)
    noise = bytes(rng.randrange(256) for _ in range(3072))
    cases.append(Case("random", compress(noise, 5), noise, "3 KiB of random bytes"))
    cases.append(Case("repeat", compress(b"a" * 6144, 5), b"a" * 6144, "6 KiB of one byte"))

    for name, build in list(streamwriter.CASES.items()) + list(switch_cases.CASES.items()):
        stream, intended = build()
        cases.append(Case(name, stream, intended, build.__doc__.splitlines()[0]))
        if name == "metadata":
            cases.append(Case("truncated_metadata", stream[:2048], intended, "first 2048 bytes"))
    cases.extend(tail_cuts())
    stream = streamwriter.dictionary_words()
    cases.append(Case("dict_words", stream, brotli.decompress(stream),
                      streamwriter.dictionary_words.__doc__.splitlines()[0]))
    stream = streamwriter.dictionary_end()
    cases.append(Case("dict_end", stream, brotli.decompress(stream),
                      streamwriter.dictionary_end.__doc__.splitlines()[0]))
    stream = streamwriter.dictionary_long()
    cases.append(Case("dict_long", stream, brotli.decompress(stream),
                      streamwriter.dictionary_long.__doc__.splitlines()[0]))
    for name, build in streamwriter.WORD_CASES.items():
        stream, intended = build(stock_word)
        known = brotli.decompress(stream)
        if known != intended:
            raise RuntimeError("%s: the stock decoder gives other bytes than the stream writer" % name)
        cases.append(Case(name, stream, known, build.__doc__.splitlines()[0]))
    return cases


def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


def vector_files(case, result):
    entries = result.dictionary_entries
    info = (len(case.stream), len(result.output), result.status, len(entries), result.meta_blocks_started)
    words = []
    for request, data in entries.items():
        words.append(request | (len(data) << 32))
        padded = data + bytes(48 - len(data))
        for line in range(6):
            words.append(int.from_bytes(padded[8 * line:8 * line + 8], "little"))
    return {
        case.name + ".in.hex": hex_lines(case.stream, 2),
        case.name + ".out.hex": hex_lines(result.output, 2),
        case.name + ".info.hex": hex_lines(info, 8),
        case.name + ".dict.hex": hex_lines(words, 16),
        case.name + ".hazards.hex": hex_lines([len(result.hazards)] + [value for record in result.hazards
                                                                         for value in record], 8),
    }


def check_case(case, result):
    """Problems with one case: the model against the known text and the stock decoder."""
    problems = []
    if result.decoded != case.known[:len(result.decoded)]:
        problems.append("decoded bytes differ from the known text")
    if result.status == OK and result.decoded != case.known:
        problems.append("decoded length differs from the known text")
    if not result.references:
        try:
            reference = brotli.decompress(case.stream)
        except brotli.error:
            reference = None
        if result.status != 2 and reference != result.decoded:
            problems.append("stock decoder gives other bytes")
        if result.status == 2 and reference is not None:
            problems.append("stock decoder accepts a stream the model rejects")
    return problems


def main():
    if brotli.__version__ != BROTLI_VERSION:
        sys.exit("brotli %s is installed, the vectors need %s (tests/requirements.txt)"
                 % (brotli.__version__, BROTLI_VERSION))
    os.makedirs(VECTOR_DIR, exist_ok=True)
    failures = 0
    total = 0
    for case in build_cases():
        result = decode(case.stream, case.known)
        problems = check_case(case, result)
        failures += bool(problems)
        for name, text in vector_files(case, result).items():
            with open(os.path.join(VECTOR_DIR, name), "w") as handle:
                handle.write(text)
            total += len(text)
        print("%-16s %6d -> %6d bytes  %-8s %2d mb  %3d dict  %s%s" % (
            case.name, len(case.stream), len(result.output), result.status_name, result.meta_blocks_started,
            len(result.dictionary_entries), result.reason or case.note,
            "  FAIL: " + "; ".join(problems) if problems else ""))
    print("%d bytes of vectors" % total)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
