import streamwriter
from streamwriter import Command, MetaBlock, StreamBuilder


# Objects of 33 or 34 bytes whose end transfer arrives with the beat's eighth word and more than
# four bytes gathered, so their last byte or two leave in a flush beat after a full one. The copy
# must take at least seven transfers, or the tail literals reach the output stage before the end
# and leave as a transfer of their own. Byte 3 of each lead has nonzero low bits, where a queued
# end transfer holds its status.
SHAPES = {
    "flush_end_2_3": (b"abca", 26, 3),
    "flush_end_3_2": (b"abcb", 27, 2),
    "flush_end_3_3": (b"abcc", 27, 3),
}
COPY_DISTANCE = 3
TAIL = b"xyz"


def flush_end(lead, copy, tail):
    def build():
        commands = [Command(lead, copy, COPY_DISTANCE), Command(TAIL[:tail], 4, None)]
        size = len(lead) + copy + tail
        builder = StreamBuilder()
        builder.compressed(MetaBlock(commands), size, islast=True)
        return builder.writer.getvalue(), bytes(builder.output)
    carried = (len(lead) + copy) % 4
    build.__doc__ = "%d bytes, an end of %d bytes behind %d carried, so the last beat is a flush." % (
        len(lead) + copy + tail, tail, carried)
    return build


CASES = {name: flush_end(*shape) for name, shape in SHAPES.items()}

streamwriter.CASES.update(CASES)
