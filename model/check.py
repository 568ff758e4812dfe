import argparse
import os
import random
import sys

import brotli

from model import rfc7932
from model.brotli_model import CORRUPT, OK, KnownTextMismatch, decode

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import make_vectors  # noqa: E402
import streamwriter  # noqa: E402


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, label):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL", label)
        return condition


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_vector(directory, name):
    base = os.path.join(directory, name)
    words = read_hex(base + ".dict.hex")
    table = {}
    for entry in range(0, len(words), 7):
        count = words[entry] >> 32
        data = b"".join(word.to_bytes(8, "little") for word in words[entry + 1:entry + 7])
        table[words[entry] & 0xFFFFFFFF] = data[:count]
    return {
        "stream": bytes(read_hex(base + ".in.hex")),
        "output": bytes(read_hex(base + ".out.hex")),
        "info": read_hex(base + ".info.hex"),
        "dictionary": table,
        "dict_words": words,
    }


def check_cases(checker, directory):
    """Rebuild every case: the model against the known text and the stock decoder, and the files on disk."""
    for case in make_vectors.build_cases():
        result = decode(case.stream, case.known)
        problems = make_vectors.check_case(case, result)
        checker.expect(not problems, "%s: %s" % (case.name, "; ".join(problems)))
        for name, text in make_vectors.vector_files(case, result).items():
            path = os.path.join(directory, name)
            on_disk = open(path).read() if os.path.exists(path) else None
            checker.expect(on_disk == text, "%s differs from its generator" % name)


def check_vector_files(checker, directory):
    """Decode each committed input alone, with its own dictionary file, as the testbench sees it."""
    names = sorted(name[:-len(".info.hex")] for name in os.listdir(directory) if name.endswith(".info.hex"))
    for name in names:
        vector = load_vector(directory, name)
        info = vector["info"]
        try:
            result = decode(vector["stream"], vector["output"], vector["dictionary"], full=False)
        except KnownTextMismatch as error:
            checker.expect(False, "%s: %s" % (name, error))
            continue
        entries = result.dictionary_entries
        checker.expect(len(info) == 5 and info[0] == len(vector["stream"]), name + ": input length word")
        checker.expect(info[1:] == [len(vector["output"]), result.status, len(entries), result.meta_blocks_started],
                       name + ": info words")
        checker.expect(result.output == vector["output"], name + ": output bytes")
        checker.expect(entries == vector["dictionary"] and len(vector["dict_words"]) == 7 * len(entries),
                       name + ": dictionary entries")


def check_cut_metadata(checker):
    """A last metadata block of 100 bytes with 10 present ends with OK and no bytes."""
    writer = streamwriter.BitWriter()
    streamwriter.write_wbits(writer, 10)
    streamwriter.write_metadata(writer, bytes(100), islast=True)
    stream = writer.getvalue()[:-90]
    result = decode(stream)
    checker.expect(result.status == OK and not result.output,
                   "last metadata block cut after 10 of 100 bytes: model %s with %d bytes, %s" % (
                       result.status_name, len(result.output), result.reason or "no reason"))


def check_mutations(checker, count, seed=7):
    """Single-bit faults in small streams: the model's CORRUPT must match the stock decoder's refusal."""
    cases = [case for case in make_vectors.build_cases()
             if case.name in ("random", "repeat", "long_codes", "far_copy", "context_wait", "flat_code",
                              "overlap_context", "shared_table", "metadata", "small_q5")]
    rng = random.Random(seed)
    agreed = 0
    for trial in range(count):
        case = cases[trial % len(cases)]
        damaged = bytearray(case.stream)
        position = rng.randrange(len(damaged)) if rng.random() < 0.5 else rng.randrange(min(len(damaged), 100))
        damaged[position] ^= 1 << rng.randrange(8)
        damaged = bytes(damaged)
        try:
            result = decode(damaged, case.known)
        except KnownTextMismatch:
            continue
        if result.references:
            continue
        # the stock decoder refuses bytes after the stream end, which the lane discards
        try:
            reference = brotli.decompress(damaged if result.status == CORRUPT else damaged[:result.stream_bytes])
        except brotli.error:
            reference = None
        if result.status == CORRUPT:
            good = reference is None
        elif reference is None:
            # a FALLBACK met before a later fault stands, and the stock decoder needs the bytes of a last
            # metadata block that the lane leaves unread
            good = result.status == 1 or result.meta_blocks[-1].metadata_cut
        else:
            good = reference == result.decoded
        agreed += good
        checker.expect(good, "%s with bit fault at byte %d: model %s, stock decoder %s" % (
            case.name, position, result.status_name, "refuses" if reference is None else "accepts"))
    print("mutations: %d compared" % agreed)


def main():
    parser = argparse.ArgumentParser(description="Check the reference model and the test vectors.")
    parser.add_argument("--vectors", default=make_vectors.VECTOR_DIR, help="vector folder to check")
    parser.add_argument("--mutations", type=int, default=2000, help="single-bit fault trials")
    arguments = parser.parse_args()

    checker = Checker()
    for problem in rfc7932.self_test():
        checker.expect(False, "typed table %s fails its RFC check value" % problem)
    checker.expect(True, "typed tables")
    checker.expect(brotli.__version__ == make_vectors.BROTLI_VERSION,
                   "brotli %s installed, vectors made with %s" % (brotli.__version__, make_vectors.BROTLI_VERSION))

    check_cases(checker, arguments.vectors)
    check_vector_files(checker, arguments.vectors)
    check_cut_metadata(checker)
    check_mutations(checker, arguments.mutations)

    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
