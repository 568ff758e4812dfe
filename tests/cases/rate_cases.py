import random

import streamwriter
from streamwriter import Command, MetaBlock, StreamBuilder, sample_text

COPY_LENGTH = 24000
LEAD = 16


def long_copy(distance):
    def build():
        rng = random.Random(distance)
        lead = sample_text(rng, LEAD, b"abcdefghijklmnopqrstuvwxyz ")
        # a copy at distance 16 first gives a far copy the bytes it reaches back to
        if distance > LEAD:
            commands = [Command(lead, distance - LEAD, LEAD), Command(b"", COPY_LENGTH, distance)]
        else:
            commands = [Command(lead, COPY_LENGTH, distance)]
        size = sum(len(command.literals) + command.copy_length for command in commands)
        builder = StreamBuilder()
        builder.compressed(MetaBlock(commands), size, islast=True)
        return builder.writer.getvalue(), bytes(builder.output)
    build.__doc__ = "%d literals, then %d bytes copied at distance %d, which end the object." % (
        LEAD, COPY_LENGTH, distance)
    return build


CASES = {"copy_rate_%d" % distance: long_copy(distance) for distance in (1, 9, 124, 125, 16000)}

streamwriter.CASES.update(CASES)
