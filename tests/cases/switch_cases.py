import random
from contextlib import contextmanager

import streamwriter
from streamwriter import Command, MetaBlock, StreamBuilder, fmt

CATEGORIES = ("L", "I", "D")
TYPE_ALPHABET = {"L": 34, "I": 6, "D": 34}


@contextmanager
def switch_lengths(codes):
    """Hand the meta-block writer the given type and count code lengths, in the order it builds them.

    The writer derives every code from symbol frequencies, which gives deep or uniform switch codes only
    for thousands of switches. The other codes keep their optimal lengths, and so do the code length
    codes, which the writer builds with a limit of 5 bits.
    """
    original = streamwriter.limited_lengths
    queue = list(codes)

    def chosen(frequencies, limit):
        if queue and limit == 15:
            lengths = queue.pop(0)
            missing = set(frequencies) - set(lengths)
            if missing:
                raise ValueError("switch code lacks the used symbols %s" % sorted(missing))
            return dict(lengths)
        return original(frequencies, limit)

    streamwriter.limited_lengths = chosen
    try:
        yield
    finally:
        streamwriter.limited_lengths = original
    if queue:
        raise ValueError("%d switch codes left unused" % len(queue))


def deep_code(symbols):
    """Lengths 1 to n - 1 and a second n - 1, so n = 16 reaches 15 bits."""
    return streamwriter.deep_lengths(list(symbols))


def uniform_code(symbols):
    bits = (len(symbols) - 1).bit_length()
    if len(symbols) != 1 << bits:
        raise ValueError("a uniform code needs a power of two symbols")
    return dict.fromkeys(symbols, bits)


def varied_code(rng, symbols):
    """A complete code whose lengths hold different numbers of codewords, from log-uniform weights."""
    weights = {symbol: int(2 ** rng.uniform(0, 13)) for symbol in symbols}
    return streamwriter.limited_lengths(weights, 15)


def count_of(rng, code):
    base = fmt.BLOCK_COUNT_BASE[code]
    return base + rng.randrange(min(4, 1 << fmt.BLOCK_COUNT_EXTRA[code]))


def switch_runs(rng, types, type_symbols, count_symbols, rounds=1):
    """Runs of (type, count) whose switches send every listed type symbol and count code at least once."""
    wanted = list(type_symbols) * rounds
    rng.shuffle(wanted)
    counts = list(count_symbols)
    rng.shuffle(counts)
    while len(counts) < len(wanted):
        counts.append(rng.choice(count_symbols))
    runs = [(0, count_of(rng, counts.pop()))]
    current, previous = 0, 1
    while wanted:
        symbol = wanted[0]
        if symbol == 0:
            new = previous
        elif symbol == 1:
            new = (current + 1) % types
        else:
            new = symbol - 2
            if new == previous or new == (current + 1) % types:
                symbol = None
        if symbol is None:
            # the type would be sent as 0 or 1: step past it with a switch to the next type first
            if 1 not in type_symbols:
                wanted.append(wanted.pop(0))
                rng.shuffle(wanted)
                continue
            new = (current + 1) % types
        else:
            wanted.pop(0)
        code = counts.pop() if counts else rng.choice(count_symbols)
        runs.append((new, count_of(rng, code)))
        previous, current = current, new
    return runs


def mixed_literals(rng, size):
    """Bytes from every range of the context lookups, with 251 and 255 ahead of others for the signed mode.

    The set stays small, so that four literal codes fit one table's pool.
    """
    pools = (b"\xfb\xff", b"\xf0\xf4\xfa\xfe", b"\x80\xbf\xc0\xc5\xef\x9a", b"\"'%(<[{=,.;", b"etaoin ",
             b"EAZ", b"059", b"\x00\x01\x0a\x1f\x7f")
    return bytes(rng.choice(rng.choice(pools)) for _ in range(size))


def last_count(remaining, count_symbols):
    """A count for the last run, at least remaining, from one of the code's symbols."""
    for code in sorted(count_symbols):
        top = fmt.BLOCK_COUNT_BASE[code] + (1 << fmt.BLOCK_COUNT_EXTRA[code]) - 1
        if top >= remaining:
            return max(remaining, fmt.BLOCK_COUNT_BASE[code])
    raise ValueError("no count code reaches %d" % remaining)


def switch_block(rng, builder, types, codes, literal_extra=6, rounds=None):
    """One meta-block with the given block types, whose switch codes are codes[category] = (type, count).

    Each code lists its symbols with their lengths. The commands are sized so that every run but the last
    of each category is used up, and the last run lasts to the end of the meta-block.
    """
    runs = {}
    for category in CATEGORIES:
        if types[category] > 1:
            type_code, count_code = codes[category]
            runs[category] = switch_runs(rng, types[category], sorted(type_code), sorted(count_code),
                                         (rounds or {}).get(category, 1))

    def used(category):
        return sum(count for _, count in runs[category][:-1]) if category in runs else 0

    # insert-and-copy symbols must cover the distance runs, so add switches while they fall short
    if "I" in runs:
        count_code = codes["I"][1]
        while used("I") < used("D") + 1:
            kind = runs["I"][-1][0]
            runs["I"].append(((kind + 1) % types["I"], count_of(rng, rng.choice(sorted(count_code)))))
    commands_total = max(used("I"), used("D") + 1) + 1
    explicit_total = used("D") + 1
    literals_total = used("L") + literal_extra

    # fix the last runs so that they outlast the meta-block
    for category, total in (("L", literals_total), ("I", commands_total), ("D", explicit_total)):
        if category in runs:
            kind, _ = runs[category][-1]
            remaining = total - used(category)
            runs[category][-1] = (kind, last_count(remaining, codes[category][1]))

    # literals spread over the commands, explicit distances first, implicit ones after
    # implicit cells take 9 literals at most, so the literals go to the others, and the last command needs
    # one, because a meta-block that a copy fills ends there
    shares = [0] * commands_total
    shares[0] = 1
    shares[-1] = 1
    takers = list(range(explicit_total - 1)) + [commands_total - 1]
    for _ in range(literals_total - 2):
        shares[rng.choice(takers)] += 1
    output = bytearray(builder.output)
    start = len(output)
    last_distance = builder.last_distance
    commands = []
    for number in range(commands_total):
        literals = mixed_literals(rng, shares[number])
        output += literals
        if number == commands_total - 1:
            commands.append(Command(literals, 4, None))
            break
        length = rng.randrange(2, 7)
        if number < explicit_total - 1:
            last_distance = rng.randrange(1, min(len(output), 200) + 1)
            commands.append(Command(literals, length, last_distance))
        else:
            commands.append(Command(literals, length, implicit=True))
        for _ in range(length):
            output.append(output[-last_distance])
    return commands, runs, len(output) - start


def modes_and_maps(types):
    """Every mode among the types 8 to 15 and on every fourth type.

    Only their rows and the signed ones vary, and those hold mostly zeros, because the header is parsed for
    one lane at a time and a row of 64 distinct entries costs about 100 bits. The nonzero entries include
    every context whose byte before last is 255 in the signed mode (7 in the low three bits).
    """
    modes = [(fmt.CONTEXT_SIGNED, fmt.CONTEXT_UTF8, fmt.CONTEXT_MSB6, fmt.CONTEXT_LSB6)[(kind + kind // 4) % 4]
             for kind in range(types["L"])]
    literal_map = []
    for kind in range(types["L"]):
        varied = 8 <= kind < 16 or modes[kind] == fmt.CONTEXT_SIGNED
        literal_map += [1 + (context + kind) % 3 if varied and (context % 8 == 7 or context % 5 == kind % 5)
                        else 0 if varied else kind % 4 for context in range(64)]
    distance_map = [(context + kind) % 2 for kind in range(types["D"]) for context in range(4)]
    return modes, literal_map, distance_map


def write_block(builder, rng, types, codes, islast=False, literal_extra=6, rounds=None):
    commands, runs, mlen = switch_block(rng, builder, types, codes, literal_extra, rounds)
    modes, literal_map, distance_map = modes_and_maps(types)
    block = MetaBlock(commands, modes=modes, types=types, blocks=runs, literal_map=literal_map,
                      distance_map=distance_map, rle=6)
    order = [length for category in CATEGORIES if category in runs for length in codes[category]]
    with switch_lengths(order):
        builder.compressed(block, mlen, islast=islast)


def switch_deep():
    """Block switches of 32 literal, 4 insert-and-copy and 32 distance types under deep and varied codes.

    Meta-block one has switch codes of 1 to 15 bits, two has varied lengths over every type symbol, three
    has long literal runs (241 to 500), and four has a first distance block count of 8,200, which outlasts it.
    """
    rng = random.Random(21)
    builder = StreamBuilder()
    types = {"L": 32, "I": 4, "D": 32}
    type_symbols = {category: range(TYPE_ALPHABET[category]) for category in CATEGORIES}
    sixteen = range(16)

    # 1 to 15 bits
    deep_types = {category: [0, 1] + rng.sample(range(2, TYPE_ALPHABET[category]), 14) for category in ("L", "D")}
    codes = {
        "L": (deep_code(deep_types["L"]), deep_code(rng.sample(sixteen, 16))),
        "I": (deep_code(rng.sample(range(6), 6)), deep_code(rng.sample(sixteen, 16))),
        "D": (deep_code(deep_types["D"]), deep_code(rng.sample(sixteen, 16))),
    }
    write_block(builder, rng, types, codes)

    # every type symbol, lengths with unequal counts
    codes = {category: (varied_code(rng, type_symbols[category]), varied_code(rng, range(size)))
             for category, size in (("L", 16), ("I", 10), ("D", 10))}
    write_block(builder, rng, types, codes)

    # literal runs of 241 to 500 that run out inside the meta-block, with short command and distance runs,
    # so that many of their switches fall inside a literal run whose count has bit 8 set
    codes = {
        "L": (uniform_code(range(4)), uniform_code(range(16, 20))),
        "I": (uniform_code(range(4)), uniform_code(range(4))),
        "D": (uniform_code(range(4)), uniform_code(range(4))),
    }
    write_block(builder, rng, {"L": 2, "I": 2, "D": 2}, codes, literal_extra=40, rounds={"I": 8, "D": 8})

    # a first distance count with bit 13 set
    runs = {"D": [(0, 8200)]}
    commands = []
    output = bytearray(builder.output)
    start = len(output)
    for _ in range(24):
        literals = mixed_literals(rng, rng.randrange(1, 5))
        output += literals
        distance = rng.randrange(1, len(output) - start + 1)
        commands.append(Command(literals, 4, distance))
        for _ in range(4):
            output.append(output[-distance])
    commands.append(Command(b"end.", 4, None))
    mlen = len(output) - start + 4
    types = {"L": 1, "I": 1, "D": 2}
    block = MetaBlock(commands, types=types, blocks=runs, distance_map=[0, 1, 0, 1, 1, 0, 1, 0])
    builder.compressed(block, mlen, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


CASES = {
    "switch_deep": switch_deep,
}
