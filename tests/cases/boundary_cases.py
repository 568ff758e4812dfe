import random

import brotli

import streamwriter
from model import rfc7932 as fmt
from model.brotli_model import OK, decode
from model.brotli_model import PrefixCode as ModelCode
from streamwriter import BitWriter, Command, MetaBlock, StreamBuilder, sample_text

LETTERS = b"abcdefghijklmnopqrstuvwxyz "
RING_BITS = 128


def words(length, index, transform):
    return brotli.decompress(streamwriter.word_stream(length, index, transform))


def partial(stream):
    """What the stock decoder gives for a stream that breaks off."""
    return brotli.Decompressor().process(stream)


# fill bits after the last compressed meta-block

def first_only(count):
    return [1] + [0] * (count - 1)


def last_only(count):
    return [0] * (count - 1) + [1]


def fill_pair(commands, fill, seed, word_bytes=None):
    """A last meta-block of a few literals and a copy, then commands, that ends 3 bits or more before a byte boundary.

    Gives the stream with fill(count) as its fill bits, first bit first, the stream with zero fill
    and the output.
    """
    rng = random.Random(seed)
    for _ in range(200):
        lead = sample_text(rng, rng.randrange(4, 12), LETTERS)
        builder = StreamBuilder(words=word_bytes)
        mlen = len(lead) + 4
        for command in commands:
            mlen += len(command.literals)
            if command.dictionary is not None:
                mlen += fmt.transformed_length(command.copy_length, command.dictionary[1])
            elif command.copies:
                mlen += command.copy_length
        builder.compressed(MetaBlock([Command(lead, 4, 3)] + commands), mlen, islast=True)
        count = -len(builder.writer.bits) % 8
        if count < 3:
            continue
        plain = builder.writer.getvalue()
        filled = bytearray(plain)
        for position, value in enumerate(fill(count)):
            filled[-1] |= value << (8 - count + position)
        return bytes(filled), plain, bytes(builder.output)
    raise ValueError("no lead ends the last meta-block 3 bits or more before a byte boundary")


FILL_SHAPES = {
    "literal": ([Command(b"the end", 4, None)], last_only, None, "literals, fill bit 7 alone set"),
    "copy": ([Command(b"abc", 9, 3)], first_only, None, "a copy, first fill bit alone set"),
    "word": ([Command(b" and ", 6, dictionary=(120, 0))], first_only, words, "a dictionary word, first fill bit alone set"),
}

FILL_ONES = bytes.fromhex("c1 d0 00 00 30 a0 1b 4b 55 48 d9 62 69 08 1e 90 60 71 f0 52 21 a8 40 22 e7 85 70 87 e2 d8")


def fill_ones_zero_stream():
    """FILL_ONES with the fewest top bits of its last byte cleared that make it decode."""
    corrupt = decode(FILL_ONES)
    for count in range(1, 8):
        stream = FILL_ONES[:-1] + bytes([FILL_ONES[-1] & (0xFF >> count)])
        plain = decode(stream)
        if plain.status == OK and plain.output == corrupt.decoded:
            return stream
    raise ValueError("no cleared top bits make the stream decode")


def fill_ones():
    """A last compressed meta-block of 27 bytes whose last command ends at bit 239, with its fill bit set."""
    return FILL_ONES, brotli.decompress(fill_ones_zero_stream())


def fill_ones_zero():
    """fill_ones with its fill bit cleared."""
    stream = fill_ones_zero_stream()
    return stream, brotli.decompress(stream)


def fill_case(name, zero):
    commands, fill, word_bytes, note = FILL_SHAPES[name]

    def build():
        filled, plain, output = fill_pair(commands, fill, 60 + list(FILL_SHAPES).index(name), word_bytes)
        return (plain if zero else filled), output
    if zero:
        build.__doc__ = "fill_%s with zero fill bits." % name
    else:
        build.__doc__ = "A last compressed meta-block that ends on %s." % note
    return build


# code lengths whose chained repeat codes run past the alphabet

LENGTH_CODE = {0: 2, 5: 2, 6: 2, 17: 2}


def zero_run(count):
    """Chained repeat codes 17 for a run of count zeros."""
    if count <= 10:
        return [(17, count - 3)]
    return zero_run((count - 3) // 8 + 2) + [(17, (count - 3) % 8)]


def chain_total(chain):
    total = 0
    for _, extra in chain:
        total = (8 * (total - 2) if total else 0) + 3 + extra
    return total


def overrun_items(alphabet):
    """Length 5, zeros, length 6, then chained repeats of zeros whose last step leaves the alphabet.

    The last step starts one symbol short of the alphabet's end, and for the literal code it runs
    past symbol 703 as well.
    """
    chain = [(17, 0)] * 4 if alphabet > 64 else [(17, 0), (17, 7), (17, 7)]
    before = chain_total(chain[:-1])
    start = alphabet - before - 1
    items = [(5, None)] + zero_run(start - 2) + [(6, None)] + chain
    if start + chain_total(chain) <= alphabet:
        raise ValueError("the chain's last step stays inside the alphabet")
    return items


def write_length_items(writer, items):
    """A complex prefix code sent as the given code length symbols, whatever its alphabet."""
    writer.write(0, 2)
    order = fmt.CODE_LENGTH_ORDER
    last = max(order.index(symbol) for symbol in LENGTH_CODE)
    for symbol in order[:last + 1]:
        writer.write(*streamwriter.LENGTH_CODE_BITS[LENGTH_CODE.get(symbol, 0)])
    code = streamwriter.PrefixCode(LENGTH_CODE)
    for symbol, extra in items:
        code.write_symbol(writer, symbol)
        if symbol == 17:
            writer.write(extra, 3)


def overrun_stream(kind):
    writer = BitWriter()
    streamwriter.write_wbits(writer, 14)
    writer.write(1, 1)
    writer.write(0, 1)
    streamwriter.write_length_field(writer, 40)
    for _ in range(3):
        streamwriter.write_count(writer, 1)
    writer.write(0, 6)
    writer.write(fmt.CONTEXT_LSB6, 2)
    streamwriter.write_count(writer, 1)
    streamwriter.write_count(writer, 1)
    if kind == "literal":
        write_length_items(writer, overrun_items(256))
    else:
        streamwriter.write_simple_code(writer, [ord("a")], 256)
        streamwriter.write_simple_code(writer, [streamwriter.command_symbol(4, 4)], 704)
        write_length_items(writer, overrun_items(64))
    # the object goes on past the fault
    rng = random.Random(62)
    writer.write_bytes(bytes(rng.randrange(256) for _ in range(24)))
    return writer.getvalue(), b""


def command_overrun():
    """An insert-and-copy code with lengths 5 and 6 whose chained repeat codes 17 run past symbol 703."""
    return bytes.fromhex("e1 d8 00 00 00 6e 63 eb fa 4e e3 34 5e 90 81 10 05 05 c0 3c 07 62 7e 01 08 a2 3c 89 40 94 "
                         "e6 45 e1 16 fd 8c 05"), b""


def literal_overrun():
    """A literal code of the same shape, whose last repeat step runs from symbol 255 past symbol 703."""
    return overrun_stream("literal")


def distance_overrun():
    """A distance code of the same shape, whose last repeat step runs from symbol 63 to symbol 183."""
    return overrun_stream("distance")


# objects cut where a meta-block ends, at the end of their last beat

def cut_raw_end():
    """A compressed meta-block of MLEN 15, then an uncompressed one of MLEN 1 in byte 31, neither the last."""
    stream = bytes.fromhex("51 38 00 00 30 90 8d 8b f0 88 5f 30 de 60 f5 2d fa fa 50 a8 e8 ad c9 36 a8 87 1f 19 00 00 "
                           "01 4e")
    return stream, partial(stream)


def cut_short():
    """A compressed meta-block of MLEN 3, then an uncompressed one of MLEN 1 in byte 15, neither the last."""
    stream = bytes.fromhex("31 08 00 00 00 19 46 05 12 1a c4 7e 00 00 10 fc")
    return stream, partial(stream)


# a last insert that runs past the object's end

CUT_INSERT_END = bytes.fromhex(
    "b1 88 00 c8 80 1a 16 55 3e 5a 15 e8 42 09 63 b3 05 0e 10 ac 70 84 b3 fe b4 40 4b 86 e2 f0 96 d8 "
    "41 9a 81 ca f9 54 6c e7 b7 05 f1 de 3e 52 0c c4 26 f8 ac 88 1f e7 37 70 ad 1e 6f 2c 8f 6d c7 81 "
    "c3 f9 77 ff 15 eb 17 ff 5e 8d ff f6 3d 9c 7b 5d 88 55 98 58 89 85 45 18 ff b5 8e 6d 80 0e e0 97 "
    "4b a7 18 15 be 70 23 2c c4 38 00 4e 54 0b b1 10 0b 80 80 a8 fe 12 f1 3f fc f0 1f 3e fc 01 fc")


def cut_insert_end():
    """127 bytes of one last compressed meta-block, whose last insert needs a literal from bit 1,024."""
    return CUT_INSERT_END, partial(CUT_INSERT_END)


def cut_insert_end_zeros():
    """cut_insert_end with the zero byte that completes its last beat."""
    stream = CUT_INSERT_END + bytes(-len(CUT_INSERT_END) % 16)
    return stream, partial(stream)


def cut_next():
    """A valid stream of 22 bytes, sent behind the cut objects on their TIDs."""
    stream = bytes.fromhex("c1 40 00 00 36 f1 1f 8e 00 ee 10 cf 64 c7 42 9e 30 fe de fe 8e 12")
    return stream, brotli.decompress(stream)


def write_metadata_header(writer, size):
    writer.write(0, 1)
    writer.write(3, 2)
    writer.write(0, 1)
    skip_bytes = 0 if size == 0 else ((size - 1).bit_length() + 7) // 8
    writer.write(skip_bytes, 2)
    if skip_bytes:
        writer.write(size - 1, 8 * skip_bytes)
    writer.align()


def compressed_to(end, size=None):
    """A compressed meta-block, not the last, and a metadata header when size is given, that end at bit end."""
    rng = random.Random(63 if size is None else 64)
    for _ in range(5000):
        text = sample_text(rng, rng.randrange(5, 40), LETTERS)
        builder = StreamBuilder()
        builder.compressed(MetaBlock([Command(text, 5, 2)]), len(text) + 5)
        if size is not None:
            write_metadata_header(builder.writer, size)
        if len(builder.writer.bits) == end:
            return builder.writer.getvalue(), bytes(builder.output)
    raise ValueError("no text ends the stream at bit %d" % end)


def cut_compressed_end():
    """A compressed meta-block, not the last, whose last data bit is bit 255."""
    return compressed_to(2 * RING_BITS)


def cut_metadata_header():
    """A compressed meta-block, then a metadata header of 20 bytes whose data would start at bit 256."""
    return compressed_to(2 * RING_BITS, 20)


def cut_metadata_empty():
    """An uncompressed meta-block, then a metadata block with MSKIPBYTES 0 whose header ends at bit 256."""
    builder = StreamBuilder()
    builder.uncompressed(sample_text(random.Random(65), 27, LETTERS))
    write_metadata_header(builder.writer, 0)
    if len(builder.writer.bits) != 2 * RING_BITS:
        raise ValueError("the metadata header does not end at bit 256")
    return builder.writer.getvalue(), bytes(builder.output)


# codes read through a pointer near the end of an object that fills its last beat

def chain_lengths(symbols, longest):
    """Lengths 1, 2, ..., longest, longest over the first longest + 1 symbols."""
    return {symbol: min(rank + 1, longest) for rank, symbol in enumerate(symbols[:longest + 1])}


def pool_of(lengths, alphabet):
    return ModelCode(lengths, alphabet, "", True, 0).pool_entries()


def wide_pool_lengths(used, alphabet):
    """A complete code with 504 pool entries, whose short codes go to the used symbols first.

    Codes of 1 to 4 and 6 bits take 122 first-level words, and the other six each hold long codes
    whose longest is 10 to 15 bits.
    """
    counts = {1: 1, 2: 1, 3: 1, 4: 1, 6: 1, 8: 1, 9: 1, 10: 9, 11: 17, 12: 33, 13: 65, 14: 129, 15: 2}
    order = list(used) + [symbol for symbol in range(alphabet) if symbol not in used]
    lengths = {}
    for length, count in sorted(counts.items()):
        for _ in range(count):
            lengths[order[len(lengths)]] = length
    if sum(1 << (15 - length) for length in lengths.values()) != 1 << 15 or pool_of(lengths, alphabet) != 504:
        raise ValueError("the code is not complete with 504 pool entries")
    return lengths


class MarkedBuilder(StreamBuilder):
    """A stream builder that notes the stream bit of every prefix code symbol of its meta-blocks."""

    def compressed(self, block, mlen, islast=False, strict=True):
        self.marks = []
        original = streamwriter.PrefixCode.write_symbol

        def marked(code, writer, symbol):
            self.marks.append((len(writer.bits), code.lengths))
            original(code, writer, symbol)
        streamwriter.PrefixCode.write_symbol = marked
        try:
            super().compressed(block, mlen, islast, strict)
        finally:
            streamwriter.PrefixCode.write_symbol = original


def beat_filled(block, mlen, pointer_code, reach):
    """A metadata block, then block as the last meta-block, with the metadata size that ends the stream on a beat.

    The symbol of pointer_code must start within reach bits of the end.
    """
    for size in range(1, 17):
        builder = MarkedBuilder()
        builder.metadata(bytes([0x5A]) * size)
        builder.compressed(block, mlen, islast=True)
        stream = builder.writer.getvalue()
        if len(stream) % 16 == 0:
            start = next(bit for bit, lengths in builder.marks if lengths == pointer_code)
            if 8 * len(stream) - start > reach:
                raise ValueError("the symbol read through the pointer starts %d bits before the end"
                                 % (8 * len(stream) - start))
            return stream, bytes(builder.output)
    raise ValueError("no metadata size fills the last beat")


def distance_pointer_end():
    """A copy whose distance symbol is read through a pointer at pool base 128, the last command, in a stream of 64 bytes."""
    stream = bytes.fromhex(
        "41 6b 01 5a 5a 5a 5a 5a 5a 5a 5a 5a 5a 5a 5a a1 00 00 01 11 38 e0 6c 11 16 c8 f0 ff ef ef f9 af "
        "aa be ef 9b 47 56 8b a1 21 4d 44 97 38 d9 10 1d ec 9f ff e7 ff ff 2f d5 fa 98 6b df c7 cf f1 0f")
    return stream, brotli.decompress(stream)


def distance_pointer_literals():
    """As distance_pointer_end, with two literals after the copy."""
    distance, _, _ = streamwriter.distance_symbol(1)
    others = [symbol for symbol in range(64) if symbol != distance]
    first = chain_lengths(others, 14)
    second = chain_lengths(others[:9] + [distance], 9)
    if pool_of(first, 64) != 128 or second[distance] != 9:
        raise ValueError("the distance codes do not have the intended pool")
    # copies of 5 bytes or more take distance code 1
    block = MetaBlock([Command(b"abba", 5, 1), Command(b"ab", 4, None)], distance_map=[0, 0, 0, 1],
                      distance_code=[first, second], literal_codes=[{97: 1, 98: 1}])
    return beat_filled(block, 11, second, 24)


def command_pointer_end():
    """A last command whose insert-and-copy symbol is read through a pointer at pool base 504, in the last bytes.

    The first insert-and-copy code takes 504 of table 4's 512 pool entries, and the last command
    switches to the second code, where its symbol has 9 bits.
    """
    lead = streamwriter.command_symbol(4, 4)
    last = streamwriter.command_symbol(2, 4)
    first = wide_pool_lengths([lead], 704)
    second = chain_lengths([symbol for symbol in range(704) if symbol not in (lead, last)][:9] + [last], 9)
    block = MetaBlock([Command(b"abab", 4, 2), Command(b"ba", 4, 2)], types={"I": 2}, blocks={"I": [(0, 1), (1, 1)]},
                      command_code=[first, second], literal_codes=[{97: 1, 98: 1}])
    return beat_filled(block, 10, second, 24)


CASES = {
    "fill_ones": fill_ones,
    "fill_ones_zero": fill_ones_zero,
}
for shape in FILL_SHAPES:
    CASES["fill_" + shape] = fill_case(shape, False)
    CASES["fill_%s_zero" % shape] = fill_case(shape, True)
CASES.update({
    "command_overrun": command_overrun,
    "literal_overrun": literal_overrun,
    "distance_overrun": distance_overrun,
    "cut_raw_end": cut_raw_end,
    "cut_compressed_end": cut_compressed_end,
    "cut_metadata_header": cut_metadata_header,
    "cut_metadata_empty": cut_metadata_empty,
    "cut_short": cut_short,
    "cut_insert_end": cut_insert_end,
    "cut_insert_end_zeros": cut_insert_end_zeros,
    "cut_next": cut_next,
    "distance_pointer_end": distance_pointer_end,
    "distance_pointer_literals": distance_pointer_literals,
    "command_pointer_end": command_pointer_end,
})

streamwriter.CASES.update(CASES)
