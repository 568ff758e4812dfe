import random

import streamwriter
from streamwriter import Command, MetaBlock, StreamBuilder, sample_text


def metadata_across():
    """An uncompressed block, then a metadata block whose header crosses a ring word, cut inside its data."""
    rng = random.Random(31)
    for filler in range(1, 40):
        builder = StreamBuilder()
        builder.uncompressed(bytes(rng.randrange(256) for _ in range(filler)))
        start = len(builder.writer.bits)
        builder.metadata(bytes([0x03]) * 300)
        # the header is 22 bits, and its data starts in the next ring word
        if start // 128 != (start + 22) // 128:
            stream = builder.writer.getvalue()
            return stream[:64], bytes(builder.output)
    raise ValueError("no filler puts the metadata header across a ring word")


def short_block(rng):
    return MetaBlock([Command(sample_text(rng, 3, b"xyz"), 4, 1)]), 7


def long_then_short():
    """A meta-block of 600 bytes, then a last one of 7."""
    rng = random.Random(32)
    builder = StreamBuilder()
    text = sample_text(rng, 400, b"abcdefghijklmnopqrstuvwxyz ")
    builder.compressed(MetaBlock([Command(text, 200, 300)]), 600)
    block, size = short_block(rng)
    builder.compressed(block, size, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def short_then_long():
    """A first meta-block of 7 bytes, then a last one of 600."""
    rng = random.Random(33)
    builder = StreamBuilder()
    block, size = short_block(rng)
    builder.compressed(block, size)
    text = sample_text(rng, 400, b"abcdefghijklmnopqrstuvwxyz ")
    builder.compressed(MetaBlock([Command(text, 200, 300)]), 600, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


CASES = {
    "metadata_across": metadata_across,
    "long_then_short": long_then_short,
    "short_then_long": short_then_long,
}

# the stream writer's cases, so that make_vectors.py builds these with the others
streamwriter.CASES.update(CASES)
