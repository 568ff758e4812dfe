import random

import streamwriter
from streamwriter import StreamBuilder

NEXT_TEXT = b"an object behind a metadata block that runs past its own end. "


def overrun_next():
    """An uncompressed meta-block whose first data byte reads as an empty last meta-block (0x03)."""
    builder = StreamBuilder()
    builder.uncompressed(bytes([0x03]) + NEXT_TEXT)
    return builder.finish(), bytes(builder.output)


def next_offset():
    stream, _ = overrun_next()
    return stream.index(bytes([0x03]) + NEXT_TEXT)


def metadata_overrun():
    """An uncompressed block, then metadata whose header ends a ring word early and whose data runs past the object's last word.

    The data runs exactly as many bytes into the next ring word as overrun_next has before its 0x03,
    so a dispatch that lost a ring word while skipping would take that byte as this object's end.
    """
    rng = random.Random(41)
    past = next_offset()
    for filler in range(1, 40):
        for size in range(16, 400):
            builder = StreamBuilder()
            builder.uncompressed(bytes(rng.randrange(256) for _ in range(filler)))
            start = len(builder.writer.bits)
            builder.metadata(bytes([0x5A]) * size)
            stream = builder.writer.getvalue()
            data = len(stream) - size
            # the data starts in the ring word after the header's first bit, three words before the cut
            cut = 16 * (data // 16 + 3)
            if start // 128 != data // 16 and data + size == cut + past:
                return stream[:cut], bytes(builder.output)
    raise ValueError("no filler and size put the metadata data past the cut")


def replay_block(coded):
    block = streamwriter.long_header_block(coded)
    (used,) = StreamBuilder().symbols_used(block)["distance"][0]
    block.distance_code = {used: 1, used + 1: 1}
    return block


def header_256_replay():
    """As header_256, with a distance code of two symbols, whose second pass starts the window at ring word 255.

    The distance code is the header's last complex code and its lengths take a few bits, so the
    parser starts the window again at the header's last ring word and waits for that word's read.
    """
    values = {length: value for value, length in streamwriter.HEADER_MAP_LENGTHS.items()}
    size = 2048 - 16
    bits = 256 * 128

    def build(coded):
        builder = StreamBuilder()
        builder.compressed(replay_block(coded), 65, islast=True)
        return builder

    # spare bits spread over the map entries, as in header_256
    coded = list(range(16)) + [0] * size
    extra, odd = divmod(bits - build(coded).header_end, size)
    for entry in range(size):
        longer = (entry + 1) * odd // size - entry * odd // size
        coded[16 + entry] = values[1 + extra + longer]
    builder = build(coded)
    if builder.header_end != bits:
        raise ValueError("header of %d bits, %d intended" % (builder.header_end, bits))
    return builder.writer.getvalue(), bytes(builder.output)


CASES = {
    "metadata_overrun": metadata_overrun,
    "overrun_next": overrun_next,
    "header_256_replay": header_256_replay,
}

streamwriter.CASES.update(CASES)
