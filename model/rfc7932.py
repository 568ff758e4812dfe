import zlib

# insert length codes (section 5)
INSERT_EXTRA = (0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 7, 8, 9, 10, 12, 14, 24)
INSERT_BASE = (0, 1, 2, 3, 4, 5, 6, 8, 10, 14, 18, 26, 34, 50, 66, 98, 130, 194, 322, 578, 1090, 2114, 6210, 22594)

# copy length codes (section 5)
COPY_EXTRA = (0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 7, 8, 9, 10, 24)
COPY_BASE = (2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 14, 18, 22, 30, 38, 54, 70, 102, 134, 198, 326, 582, 1094, 2118)

# insert-and-copy cells of 64 codes: first insert code, first copy code
CELL_INSERT = (0, 0, 0, 0, 8, 8, 0, 16, 8, 16, 16)
CELL_COPY = (0, 8, 0, 8, 0, 8, 16, 0, 16, 8, 16)

# block count codes (section 6)
BLOCK_COUNT_EXTRA = (2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 6, 6, 7, 8, 9, 10, 11, 12, 13, 24)
BLOCK_COUNT_BASE = (1, 5, 9, 13, 17, 25, 33, 41, 49, 65, 81, 97, 113, 145, 177, 209, 241, 305, 369, 497,
                    753, 1265, 2289, 4337, 8433, 16625)

# code length code order (section 3.5)
CODE_LENGTH_ORDER = (1, 2, 3, 4, 0, 5, 17, 6, 16, 7, 8, 9, 10, 11, 12, 13, 14, 15)

# short distance codes: ring slot (0 last, 1 second-to-last, ...) and offset (section 4)
SHORT_DISTANCE_SLOT = (0, 1, 2, 3, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1)
SHORT_DISTANCE_OFFSET = (0, 0, 0, 0, -1, 1, -2, 2, -3, 3, -1, 1, -2, 2, -3, 3)
INITIAL_DISTANCES = (4, 11, 15, 16)

# context lookup (section 7.1)
LUT0 = (
    0, 0, 0, 0, 0, 0, 0, 0, 0, 4, 4, 0, 0, 4, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    8, 12, 16, 12, 12, 20, 12, 16, 24, 28, 12, 12, 32, 12, 36, 12,
    44, 44, 44, 44, 44, 44, 44, 44, 44, 44, 32, 32, 24, 40, 28, 12,
    12, 48, 52, 52, 52, 48, 52, 52, 52, 48, 52, 52, 52, 52, 52, 48,
    52, 52, 52, 52, 52, 48, 52, 52, 52, 52, 52, 24, 12, 28, 12, 12,
    12, 56, 60, 60, 60, 56, 60, 60, 60, 56, 60, 60, 60, 60, 60, 56,
    60, 60, 60, 60, 60, 56, 60, 60, 60, 60, 60, 24, 12, 28, 12, 0,
) + (0, 1) * 32 + (2, 3) * 32

LUT1 = (
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1,
    1, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1,
    1, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3,
    3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 1, 1, 1, 1, 0,
) + (0,) * 96 + (2,) * 32

LUT2 = (0,) + (1,) * 15 + (2,) * 48 + (3,) * 64 + (4,) * 64 + (5,) * 48 + (6,) * 15 + (7,)

CONTEXT_LSB6 = 0
CONTEXT_MSB6 = 1
CONTEXT_UTF8 = 2
CONTEXT_SIGNED = 3


def literal_context(mode, p1, p2):
    if mode == CONTEXT_LSB6:
        return p1 & 0x3F
    if mode == CONTEXT_MSB6:
        return p1 >> 2
    if mode == CONTEXT_UTF8:
        return LUT0[p1] | LUT1[p2]
    return (LUT2[p1] << 3) | LUT2[p2]


# dictionary word counts per length (section 8, appendix A)
NDBITS = (0, 0, 0, 0, 10, 10, 11, 11, 10, 10, 10, 10, 10, 9, 9, 8, 7, 7, 8, 7, 7, 6, 6, 5, 5)

# elementary transforms: 0 identity, 1 ferment first, 2 ferment all,
# 3 to 11 omit first 1 to 9, 12 to 20 omit last 1 to 9 (appendix B numbering)
IDENTITY = 0
FERMENT_FIRST = 1
FERMENT_ALL = 2
OF = {k: 2 + k for k in range(1, 10)}
OL = {k: 11 + k for k in range(1, 10)}

TRANSFORMS = (
    (b"", IDENTITY, b""),
    (b"", IDENTITY, b" "),
    (b" ", IDENTITY, b" "),
    (b"", OF[1], b""),
    (b"", FERMENT_FIRST, b" "),
    (b"", IDENTITY, b" the "),
    (b" ", IDENTITY, b""),
    (b"s ", IDENTITY, b" "),
    (b"", IDENTITY, b" of "),
    (b"", FERMENT_FIRST, b""),
    (b"", IDENTITY, b" and "),
    (b"", OF[2], b""),
    (b"", OL[1], b""),
    (b", ", IDENTITY, b" "),
    (b"", IDENTITY, b", "),
    (b" ", FERMENT_FIRST, b" "),
    (b"", IDENTITY, b" in "),
    (b"", IDENTITY, b" to "),
    (b"e ", IDENTITY, b" "),
    (b"", IDENTITY, b"\""),
    (b"", IDENTITY, b"."),
    (b"", IDENTITY, b"\">"),
    (b"", IDENTITY, b"\n"),
    (b"", OL[3], b""),
    (b"", IDENTITY, b"]"),
    (b"", IDENTITY, b" for "),
    (b"", OF[3], b""),
    (b"", OL[2], b""),
    (b"", IDENTITY, b" a "),
    (b"", IDENTITY, b" that "),
    (b" ", FERMENT_FIRST, b""),
    (b"", IDENTITY, b". "),
    (b".", IDENTITY, b""),
    (b" ", IDENTITY, b", "),
    (b"", OF[4], b""),
    (b"", IDENTITY, b" with "),
    (b"", IDENTITY, b"'"),
    (b"", IDENTITY, b" from "),
    (b"", IDENTITY, b" by "),
    (b"", OF[5], b""),
    (b"", OF[6], b""),
    (b" the ", IDENTITY, b""),
    (b"", OL[4], b""),
    (b"", IDENTITY, b". The "),
    (b"", FERMENT_ALL, b""),
    (b"", IDENTITY, b" on "),
    (b"", IDENTITY, b" as "),
    (b"", IDENTITY, b" is "),
    (b"", OL[7], b""),
    (b"", OL[1], b"ing "),
    (b"", IDENTITY, b"\n\t"),
    (b"", IDENTITY, b":"),
    (b" ", IDENTITY, b". "),
    (b"", IDENTITY, b"ed "),
    (b"", OF[9], b""),
    (b"", OF[7], b""),
    (b"", OL[6], b""),
    (b"", IDENTITY, b"("),
    (b"", FERMENT_FIRST, b", "),
    (b"", OL[8], b""),
    (b"", IDENTITY, b" at "),
    (b"", IDENTITY, b"ly "),
    (b" the ", IDENTITY, b" of "),
    (b"", OL[5], b""),
    (b"", OL[9], b""),
    (b" ", FERMENT_FIRST, b", "),
    (b"", FERMENT_FIRST, b"\""),
    (b".", IDENTITY, b"("),
    (b"", FERMENT_ALL, b" "),
    (b"", FERMENT_FIRST, b"\">"),
    (b"", IDENTITY, b"=\""),
    (b" ", IDENTITY, b"."),
    (b".com/", IDENTITY, b""),
    (b" the ", IDENTITY, b" of the "),
    (b"", FERMENT_FIRST, b"'"),
    (b"", IDENTITY, b". This "),
    (b"", IDENTITY, b","),
    (b".", IDENTITY, b" "),
    (b"", FERMENT_FIRST, b"("),
    (b"", FERMENT_FIRST, b"."),
    (b"", IDENTITY, b" not "),
    (b" ", IDENTITY, b"=\""),
    (b"", IDENTITY, b"er "),
    (b" ", FERMENT_ALL, b" "),
    (b"", IDENTITY, b"al "),
    (b" ", FERMENT_ALL, b""),
    (b"", IDENTITY, b"='"),
    (b"", FERMENT_ALL, b"\""),
    (b"", FERMENT_FIRST, b". "),
    (b" ", IDENTITY, b"("),
    (b"", IDENTITY, b"ful "),
    (b" ", FERMENT_FIRST, b". "),
    (b"", IDENTITY, b"ive "),
    (b"", IDENTITY, b"less "),
    (b"", FERMENT_ALL, b"'"),
    (b"", IDENTITY, b"est "),
    (b" ", FERMENT_FIRST, b"."),
    (b"", FERMENT_ALL, b"\">"),
    (b" ", IDENTITY, b"='"),
    (b"", FERMENT_FIRST, b","),
    (b"", IDENTITY, b"ize "),
    (b"", FERMENT_ALL, b"."),
    (b"\xc2\xa0", IDENTITY, b""),
    (b" ", IDENTITY, b","),
    (b"", FERMENT_FIRST, b"=\""),
    (b"", FERMENT_ALL, b"=\""),
    (b"", IDENTITY, b"ous "),
    (b"", FERMENT_ALL, b", "),
    (b"", FERMENT_FIRST, b"='"),
    (b" ", FERMENT_FIRST, b","),
    (b" ", FERMENT_ALL, b"=\""),
    (b" ", FERMENT_ALL, b", "),
    (b"", FERMENT_ALL, b","),
    (b"", FERMENT_ALL, b"("),
    (b"", FERMENT_ALL, b". "),
    (b" ", FERMENT_ALL, b"."),
    (b"", FERMENT_ALL, b"='"),
    (b" ", FERMENT_ALL, b". "),
    (b" ", FERMENT_FIRST, b"=\""),
    (b" ", FERMENT_ALL, b"='"),
    (b" ", FERMENT_FIRST, b"='"),
)


def omitted_first(kind):
    return kind - 2 if 3 <= kind <= 11 else 0


def omitted_last(kind):
    return kind - 11 if 12 <= kind <= 20 else 0


def transformed_length(word_length, transform):
    prefix, kind, suffix = TRANSFORMS[transform]
    body = word_length - omitted_first(kind) - omitted_last(kind)
    return len(prefix) + max(body, 0) + len(suffix)


def self_test():
    """Check the typed tables against the lengths and CRC-32 values that the RFC gives."""
    problems = []
    for name, table, crc in (("Lut0", LUT0, 0x8E91EFB7), ("Lut1", LUT1, 0xD01A32F4), ("Lut2", LUT2, 0x0DD7A0D6)):
        if len(table) != 256 or zlib.crc32(bytes(table)) != crc:
            problems.append(name)
    packed = b"".join(prefix + b"\0" + bytes([kind]) + suffix + b"\0" for prefix, kind, suffix in TRANSFORMS)
    if len(TRANSFORMS) != 121 or len(packed) != 648 or zlib.crc32(packed) != 0x3D965F81:
        problems.append("transforms")
    for name, base, extra, last in (("insert", INSERT_BASE, INSERT_EXTRA, 16799809),
                                    ("copy", COPY_BASE, COPY_EXTRA, 16779333),
                                    ("block count", BLOCK_COUNT_BASE, BLOCK_COUNT_EXTRA, 16793840)):
        ends = [b + (1 << e) for b, e in zip(base, extra)]
        if list(base[1:]) != ends[:-1] or ends[-1] - 1 != last:
            problems.append(name)
    return problems
