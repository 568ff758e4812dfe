import random

import streamwriter
from model import rfc7932 as fmt
from streamwriter import Command, MetaBlock, StreamBuilder, sample_text

LETTERS = b"abcdefghijklmnopqrstuvwxyz "

# ring words are 128 stream bits, and the lane's bit reader stops below 70 bits in hand
RING_BITS = 128
READER_FLOOR = 70


def word_end_wait(words):
    """A meta-block that ends on a transformed word behind a word that waits for a far copy, then a last one.

    The first meta-block ends in the last bit of a ring word, so the decoder's read-ahead past it
    enters the next ring word while the last word waits for its request.
    """
    for filler in range(300, 600):
        rng = random.Random(40)
        builder = StreamBuilder(words=words)
        first = [
            Command(sample_text(rng, filler, LETTERS), 1200, 250),
            Command(b"", 6, dictionary=(33, 0)),
            Command(b"", 5, dictionary=(10, 1)),
        ]
        size = filler + 1200 + 6 + fmt.transformed_length(5, 1)
        builder.compressed(MetaBlock(first), size)
        if len(builder.writer.bits) % RING_BITS != RING_BITS - 1:
            continue
        second = [Command(sample_text(rng, 120, LETTERS), 40, 60), Command(sample_text(rng, 80, LETTERS), 4, None)]
        builder.compressed(MetaBlock(second), 240, islast=True)
        return builder.writer.getvalue(), bytes(builder.output)
    raise ValueError("no filler ends the first meta-block in the last bit of a ring word")


class CountMarks:
    """Stream bit positions after each block count code, with the code that was used.

    The stream writer writes block counts through its module's write_block_count, so that function is
    replaced while one meta-block is written and put back after.
    """

    def __init__(self):
        self.marks = []
        self.original = streamwriter.write_block_count

    def __enter__(self):
        def marked(writer, code, count):
            symbol, extra = streamwriter.count_symbol(count)
            code.write_symbol(writer, symbol)
            self.marks.append((len(writer.bits), code))
            writer.write(extra, fmt.BLOCK_COUNT_EXTRA[symbol])
        streamwriter.write_block_count = marked
        return self

    def __exit__(self, *exc):
        streamwriter.write_block_count = self.original


def switch_stall_stream(seed):
    """Two literal and two command block types, with a command count code that ends at bit 58 of a ring word."""
    rng = random.Random(seed)
    commands = []
    produced = 0
    while produced < 1200:
        literals = sample_text(rng, rng.randrange(2, 7), LETTERS)
        produced += len(literals)
        distance = rng.randrange(1, min(produced, 32) + 1)
        length = rng.randrange(4, 9)
        commands.append(Command(literals, length, distance))
        produced += length
    commands.append(Command(b"end.", 4, None))
    produced += 4
    literal_total = sum(len(command.literals) for command in commands)
    command_blocks = [(index % 2, 1 if index % 3 else 5) for index in range(len(commands))]
    runs, left = [], len(commands)
    for kind, count in command_blocks:
        if left == 0:
            break
        runs.append((kind, min(count, left)))
        left -= runs[-1][1]
    block = MetaBlock(commands, types={"L": 2, "I": 2}, modes=[fmt.CONTEXT_LSB6, fmt.CONTEXT_LSB6],
                      literal_map=[0] * 64 + [1] * 64,
                      blocks={"L": [(0, 400), (1, literal_total - 400)], "I": runs})
    builder = StreamBuilder()
    with CountMarks() as marks:
        builder.compressed(block, produced, islast=True)
    # the switch before run r + 1 comes after the literals of the commands in runs 0 to r
    command_code = marks.marks[1][1]
    switches = [position for position, code in marks.marks[2:] if code is command_code]
    taken = 0
    for run, position in zip(runs, switches):
        taken += run[1]
        literals_before = sum(len(command.literals) for command in commands[:taken])
        # the literal count keeps bit 8 while 144 or fewer of the first block's 400 literals are out
        if position % RING_BITS == RING_BITS - READER_FLOOR + 1 and literals_before < 140 \
                and position > builder.header_end + 4 * RING_BITS:
            before = sum(len(command.literals) + command.copy_length for command in commands[:taken])
            return builder.writer.getvalue(), bytes(builder.output), position // RING_BITS + 1, before
    return None


def switch_stall():
    """Command block switches under a literal block count of 400, one of whose count codes ends at bit 58 of a ring word.

    The bench holds the input after that ring word, so the decoder waits for the count's extra bits
    with fewer than 70 bits in hand.
    """
    for seed in range(50, 400):
        found = switch_stall_stream(seed)
        if found:
            return found[0], found[1]
    raise ValueError("no seed ends a command count code at bit 58")


def switch_stall_hold():
    """Input beats of switch_stall up to the ring word of the count code, and its output bytes before that switch.

    The bench's SWITCH_STALL_BEATS and SWITCH_STALL_OUT come from these.
    """
    for seed in range(50, 400):
        found = switch_stall_stream(seed)
        if found:
            return found[2], found[3]
    raise ValueError("no seed ends a command count code at bit 58")


def corrupt_carry():
    """502 bytes, then three literals and a copy past MLEN, so the CORRUPT end carries the literals."""
    rng = random.Random(41)
    commands = [Command(sample_text(rng, 102, LETTERS), 400, 50), Command(b"xyz", 40, 10)]
    builder = StreamBuilder()
    builder.compressed(MetaBlock(commands), 102 + 400 + 3 + 10, islast=True, strict=False)
    return builder.writer.getvalue(), bytes(builder.output)


CASES = {
    "switch_stall": switch_stall,
    "corrupt_carry": corrupt_carry,
}

WORD_CASES = {
    "word_end_wait": word_end_wait,
}

streamwriter.CASES.update(CASES)
streamwriter.WORD_CASES.update(WORD_CASES)
