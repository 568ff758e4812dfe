import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import rfc7932 as fmt  # noqa: E402


class BitWriter:
    def __init__(self):
        self.bits = []

    def write(self, value, count):
        for position in range(count):
            self.bits.append((value >> position) & 1)

    def write_code(self, code, length):
        for position in range(length - 1, -1, -1):
            self.bits.append((code >> position) & 1)

    def align(self):
        while len(self.bits) % 8:
            self.bits.append(0)

    def write_bytes(self, data):
        self.align()
        for value in data:
            self.write(value, 8)

    def getvalue(self):
        self.align()
        return bytes(sum(self.bits[i + k] << k for k in range(8)) for i in range(0, len(self.bits), 8))


def canonical_codes(lengths):
    codes = {}
    code = 0
    previous = 0
    for symbol in sorted(lengths, key=lambda s: (lengths[s], s)):
        code <<= lengths[symbol] - previous
        previous = lengths[symbol]
        codes[symbol] = code
        code += 1
    return codes


def limited_lengths(frequencies, limit):
    """Package-merge: optimal code lengths of at most limit bits for the symbols with nonzero frequency."""
    symbols = sorted(s for s, f in frequencies.items() if f > 0)
    if len(symbols) == 1:
        return {symbols[0]: 1}
    leaves = sorted((frequencies[s], [s]) for s in symbols)
    current = list(leaves)
    for _ in range(limit - 1):
        packages = []
        for i in range(0, len(current) - 1, 2):
            packages.append((current[i][0] + current[i + 1][0], current[i][1] + current[i + 1][1]))
        current = sorted(leaves + packages, key=lambda item: item[0])
    lengths = dict.fromkeys(symbols, 0)
    for _, members in current[:2 * len(symbols) - 2]:
        for symbol in members:
            lengths[symbol] += 1
    return lengths


class PrefixCode:
    def __init__(self, lengths):
        self.lengths = dict(lengths)
        self.codes = canonical_codes(self.lengths) if len(self.lengths) > 1 else {next(iter(self.lengths)): 0}

    def write_symbol(self, writer, symbol):
        if len(self.lengths) > 1:
            writer.write_code(self.codes[symbol], self.lengths[symbol])


# code length code lengths as stream integers (section 3.5)
LENGTH_CODE_BITS = {0: (0, 2), 1: (7, 4), 2: (3, 3), 3: (2, 2), 4: (1, 2), 5: (15, 4)}


def write_simple_code(writer, symbols, alphabet_size, tree_select=0):
    writer.write(1, 2)
    writer.write(len(symbols) - 1, 2)
    for symbol in symbols:
        writer.write(symbol, (alphabet_size - 1).bit_length())
    if len(symbols) == 4:
        writer.write(tree_select, 1)
    if len(symbols) == 1:
        return PrefixCode({symbols[0]: 0})
    if len(symbols) == 2:
        lengths = (1, 1)
    elif len(symbols) == 3:
        lengths = (1, 2, 2)
    else:
        lengths = (1, 2, 3, 3) if tree_select else (2, 2, 2, 2)
    return PrefixCode(dict(zip(symbols, lengths)))


def code_length_symbols(lengths, alphabet_size):
    """Plain lengths and runs of zeros (symbol 17), never two 17s in a row."""
    values = [lengths.get(symbol, 0) for symbol in range(alphabet_size)]
    while values and values[-1] == 0:
        values.pop()
    items = []
    position = 0
    while position < len(values):
        if values[position]:
            items.append((values[position], None))
            position += 1
            continue
        run = 0
        while position + run < len(values) and values[position + run] == 0:
            run += 1
        position += run
        while run:
            if run >= 3 and (not items or items[-1][0] != 17):
                chunk = min(run, 10)
                items.append((17, chunk - 3))
            else:
                chunk = 1
                items.append((0, None))
            run -= chunk
    return items


def write_complex_code(writer, lengths, alphabet_size):
    items = code_length_symbols(lengths, alphabet_size)
    frequencies = {}
    for symbol, _ in items:
        frequencies[symbol] = frequencies.get(symbol, 0) + 1
    length_lengths = limited_lengths(frequencies, 5)
    single = len(length_lengths) == 1
    writer.write(0, 2)
    order = fmt.CODE_LENGTH_ORDER
    last = max(order.index(symbol) for symbol in length_lengths)
    for symbol in order[:len(order) if single else last + 1]:
        writer.write(*LENGTH_CODE_BITS[length_lengths.get(symbol, 0)])
    length_code = PrefixCode({s: 0 for s in length_lengths} if single else length_lengths)
    for symbol, extra in items:
        length_code.write_symbol(writer, symbol)
        if symbol == 17:
            writer.write(extra, 3)
    return PrefixCode(lengths)


def write_flat_literal_code(writer):
    """All 256 literals at 8 bits, sent as a code length code whose only symbol is 16."""
    writer.write(0, 2)
    for symbol in fmt.CODE_LENGTH_ORDER:
        writer.write(*LENGTH_CODE_BITS[1 if symbol == 16 else 0])
    # chained repeats of the initial length 8: 5, 17, 65, 256
    for extra in (2, 2, 2, 1):
        writer.write(extra, 2)
    return PrefixCode({symbol: 8 for symbol in range(256)})


def write_prefix_code(writer, lengths, alphabet_size):
    if len(lengths) == 1:
        return write_simple_code(writer, list(lengths), alphabet_size)
    return write_complex_code(writer, lengths, alphabet_size)


def write_count(writer, value):
    if value == 1:
        writer.write(0, 1)
        return
    writer.write(1, 1)
    if value == 2:
        writer.write(0, 3)
        return
    bits = (value - 1).bit_length() - 1
    writer.write(bits, 3)
    writer.write(value - 1 - (1 << bits), bits)


def write_wbits(writer, wbits):
    if wbits == 16:
        writer.write(0, 1)
    elif wbits >= 18:
        writer.write(1, 1)
        writer.write(wbits - 17, 3)
    elif wbits == 17:
        writer.write(1, 7)
    else:
        writer.write(1, 1)
        writer.write(0, 3)
        writer.write(wbits - 8, 3)


def write_length_field(writer, mlen):
    nibbles = 4
    while (mlen - 1) >> (4 * nibbles):
        nibbles += 1
    writer.write(nibbles - 4, 2)
    writer.write(mlen - 1, 4 * nibbles)


def write_metadata(writer, data, islast=False):
    writer.write(int(islast), 1)
    if islast:
        writer.write(0, 1)
    writer.write(3, 2)
    writer.write(0, 1)
    size = len(data)
    skip_bytes = 0 if size == 0 else ((size - 1).bit_length() + 7) // 8
    writer.write(skip_bytes, 2)
    if skip_bytes:
        writer.write(size - 1, 8 * skip_bytes)
    writer.write_bytes(data)


def write_last_empty(writer):
    writer.write(1, 1)
    writer.write(1, 1)


def insert_code(length):
    for code in range(23, -1, -1):
        if length >= fmt.INSERT_BASE[code]:
            return code, length - fmt.INSERT_BASE[code]


def copy_code(length):
    for code in range(23, -1, -1):
        if length >= fmt.COPY_BASE[code]:
            return code, length - fmt.COPY_BASE[code]


def command_symbol(insert_length, copy_length):
    """Insert-and-copy symbol with an explicit distance (cells 2 to 10)."""
    insert, _ = insert_code(insert_length)
    copy, _ = copy_code(copy_length)
    for cell in range(2, 11):
        if fmt.CELL_INSERT[cell] <= insert < fmt.CELL_INSERT[cell] + 8 and \
                fmt.CELL_COPY[cell] <= copy < fmt.CELL_COPY[cell] + 8:
            return 64 * cell + 8 * (insert - fmt.CELL_INSERT[cell]) + (copy - fmt.CELL_COPY[cell])
    raise ValueError("no cell for insert %d copy %d" % (insert_length, copy_length))


def distance_symbol(distance):
    """Distance code and extra bits with NPOSTFIX 0 and NDIRECT 0, never a short code."""
    value = distance + 3
    extra_bits = value.bit_length() - 2
    high = (value >> extra_bits) & 1
    return 16 + 2 * (extra_bits - 1) + high, value - ((2 + high) << extra_bits), extra_bits


class Command:
    def __init__(self, literals=b"", copy_length=4, distance=None, dictionary=None):
        self.literals = bytes(literals)
        self.copy_length = copy_length
        self.distance = distance
        self.dictionary = dictionary


class MetaBlock:
    """One compressed meta-block with one block type per category, NPOSTFIX 0 and NDIRECT 0."""

    def __init__(self, commands, mode=fmt.CONTEXT_LSB6, literal_map=None, literal_codes=None,
                 command_code=None, distance_code=None, flat_literals=False):
        self.commands = commands
        self.mode = mode
        self.literal_map = literal_map or [0] * 64
        self.literal_codes = literal_codes
        self.command_code = command_code
        self.distance_code = distance_code
        self.flat_literals = flat_literals


class StreamBuilder:
    def __init__(self, wbits=14):
        self.writer = BitWriter()
        self.wbits = wbits
        self.window = (1 << wbits) - 16
        self.output = bytearray()
        write_wbits(self.writer, wbits)

    def metadata(self, data):
        write_metadata(self.writer, data)

    def finish(self):
        write_last_empty(self.writer)
        return self.writer.getvalue()

    def symbols_used(self, block):
        """Literals per tree, command symbols and distance symbols, found by a dry run."""
        literals = {}
        commands = {}
        distances = {}
        output = bytearray(self.output)
        for command in block.commands:
            symbol = command_symbol(len(command.literals), command.copy_length)
            commands[symbol] = commands.get(symbol, 0) + 1
            for value in command.literals:
                tree = block.literal_map[self.context(block, output)]
                counts = literals.setdefault(tree, {})
                counts[value] = counts.get(value, 0) + 1
                output.append(value)
            if command.distance is None and command.dictionary is None:
                continue
            distance, _ = self.resolve(command, output)
            code, _, _ = distance_symbol(distance)
            distances[code] = distances.get(code, 0) + 1
            self.copy(command, output)
        return literals, commands, distances

    def copy(self, command, output):
        distance, length = self.resolve(command, output)
        if command.dictionary is not None:
            output += bytes(length)
            return
        for _ in range(length):
            output.append(output[-distance])

    def context(self, block, output):
        p1 = output[-1] if output else 0
        p2 = output[-2] if len(output) > 1 else 0
        return fmt.literal_context(block.mode, p1, p2)

    def resolve(self, command, output):
        if command.dictionary is None:
            return command.distance, command.copy_length
        index, transform = command.dictionary
        word_id = index | (transform << fmt.NDBITS[command.copy_length])
        return min(self.window, len(output)) + 1 + word_id, fmt.transformed_length(command.copy_length, transform)

    def compressed(self, block, mlen, islast=False):
        writer = self.writer
        literal_counts, command_counts, distance_counts = self.symbols_used(block)
        trees = max(block.literal_map) + 1

        writer.write(int(islast), 1)
        if islast:
            writer.write(0, 1)
        write_length_field(writer, mlen)
        if not islast:
            writer.write(0, 1)
        for _ in range(3):
            write_count(writer, 1)
        writer.write(0, 2)
        writer.write(0, 4)
        writer.write(block.mode, 2)

        # literal context map, no run lengths and no move-to-front
        write_count(writer, trees)
        if trees > 1:
            writer.write(0, 1)
            map_code = write_prefix_code(writer, limited_lengths(
                {t: block.literal_map.count(t) for t in range(trees)}, 15), trees)
            for value in block.literal_map:
                map_code.write_symbol(writer, value)
            writer.write(0, 1)
        write_count(writer, 1)

        # prefix codes
        literal_codes = []
        for tree in range(trees):
            if block.flat_literals:
                literal_codes.append(write_flat_literal_code(writer))
            elif block.literal_codes:
                literal_codes.append(write_prefix_code(writer, block.literal_codes[tree], 256))
            else:
                counts = literal_counts.get(tree, {32: 1})
                literal_codes.append(write_prefix_code(writer, limited_lengths(counts, 15), 256))
        commands_code = write_prefix_code(writer, block.command_code or limited_lengths(command_counts, 15), 704)
        distances = block.distance_code or limited_lengths(distance_counts or {16: 1}, 15)
        distance_code = write_prefix_code(writer, distances, 64)

        # commands
        output = self.output
        end = len(output) + mlen
        for command in block.commands:
            symbol = command_symbol(len(command.literals), command.copy_length)
            commands_code.write_symbol(writer, symbol)
            code, extra = insert_code(len(command.literals))
            writer.write(extra, fmt.INSERT_EXTRA[code])
            code, extra = copy_code(command.copy_length)
            writer.write(extra, fmt.COPY_EXTRA[code])
            for value in command.literals:
                tree = block.literal_map[self.context(block, output)]
                literal_codes[tree].write_symbol(writer, value)
                output.append(value)
            if len(output) == end:
                break
            distance, _ = self.resolve(command, output)
            code, extra, extra_bits = distance_symbol(distance)
            distance_code.write_symbol(writer, code)
            writer.write(extra, extra_bits)
            self.copy(command, output)
        if len(output) != end:
            raise ValueError("commands give %d bytes, MLEN is %d" % (len(output) - end + mlen, mlen))


def deep_lengths(symbols):
    """Lengths 1, 2, ..., n - 1, n - 1 for n symbols, so the last two take n - 1 bits."""
    count = len(symbols)
    return {symbol: min(rank + 1, count - 1) for rank, symbol in enumerate(symbols)}


def sample_text(rng, size, alphabet=b"etaoinshrdlucmfw"):
    return bytes(rng.choice(alphabet) for _ in range(size))


def long_codes():
    """Literal and insert-and-copy codes with 15-bit codewords, every codeword used."""
    rng = random.Random(1)
    letters = b"etaoinshrdlucmfw"
    literal_lengths = deep_lengths(list(letters))
    pairs = [(insert, copy) for insert in (1, 2, 3, 4) for copy in (4, 5, 6, 7)]
    command_lengths = deep_lengths([command_symbol(i, c) for i, c in pairs])
    commands = []
    produced = 0
    for round_number in range(6):
        for insert, copy in pairs:
            produced += insert
            commands.append(Command(sample_text(rng, insert, letters), copy, rng.randrange(1, min(produced, 16) + 1)))
            produced += copy
    builder = StreamBuilder()
    block = MetaBlock(commands, literal_codes=[literal_lengths], command_code=command_lengths)
    builder.compressed(block, produced)
    return builder.finish(), bytes(builder.output)


def shared_table():
    """Two literal codes with 15-bit codewords in table 0, 256 pool entries each (512 in all)."""
    rng = random.Random(2)
    alphabets = (b"abcdefghijklmnop", b"ABCDEFGHIJKLMNOP")
    # lsb6 context: a byte with bit 5 set (lower case) selects code 1, upper case selects code 0
    literal_map = [0 if context < 32 else 1 for context in range(64)]
    codes = [deep_lengths(list(alphabet)) for alphabet in alphabets]
    pending = [list(alphabet) for alphabet in alphabets]
    output = bytearray()
    commands = []
    for _ in range(120):
        literals = bytearray()
        for _ in range(rng.randrange(1, 6)):
            tree = literal_map[(output[-1] if output else 0) & 0x3F]
            value = pending[tree].pop() if pending[tree] else rng.choice(alphabets[tree])
            literals.append(value)
            output.append(value)
        distance = rng.randrange(1, min(len(output), 40) + 1)
        commands.append(Command(bytes(literals), 4, distance))
        for _ in range(4):
            output.append(output[-distance])
    if any(pending):
        raise ValueError("not every symbol of the shared table was used")
    builder = StreamBuilder()
    block = MetaBlock(commands, literal_map=literal_map, literal_codes=codes)
    builder.compressed(block, len(output), islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def far_copies():
    """64 literals, copies at distances 65 to 72 of 256 bytes, then distances 257 and 1,025 in turn."""
    rng = random.Random(3)
    # a first copy of 8 bytes at distance 64 gives the 72 bytes that distance 72 needs
    commands = [Command(bytes(rng.randrange(32, 127) for _ in range(64)), 8, 64)]
    for distance in range(65, 73):
        commands.append(Command(b"", 256, distance))
    for turn in range(24):
        literals = bytes(rng.randrange(32, 127) for _ in range(rng.randrange(1, 4)))
        commands.append(Command(literals, rng.randrange(20, 90), 257 if turn % 2 == 0 else 1025))
    commands.append(Command(b"end\n", 4, None))
    builder = StreamBuilder()
    block = MetaBlock(commands)
    mlen = sum(len(c.literals) + (c.copy_length if c.distance else 0) for c in commands)
    builder.compressed(block, mlen, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def context_copies():
    """Commands of 2 literals and a copy at distance 1,000 with a context map whose entries differ."""
    rng = random.Random(4)
    literal_map = [context % 2 for context in range(64)]
    opening = sample_text(rng, 1000, b"abcdefghijklmnopqrstuvwxyz ")
    commands = [Command(opening, rng.randrange(6, 9), 1000)]
    for _ in range(300):
        commands.append(Command(sample_text(rng, 2, b"abcdefghijklmnopqrstuvwxyz "), rng.randrange(6, 9), 1000))
    commands.append(Command(b"..", 4, None))
    builder = StreamBuilder()
    block = MetaBlock(commands, literal_map=literal_map)
    mlen = sum(len(c.literals) + (c.copy_length if c.distance else 0) for c in commands)
    builder.compressed(block, mlen, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def metadata_first():
    """A metadata block of 5 KiB ahead of the data."""
    rng = random.Random(5)
    builder = StreamBuilder()
    builder.metadata(bytes(rng.randrange(256) for _ in range(5 * 1024)))
    text = sample_text(rng, 600, b"abcdefghijklmnopqrstuvwxyz .,")
    commands = [Command(text[:300], 64, 150), Command(text[300:], 4, None)]
    block = MetaBlock(commands)
    builder.compressed(block, 300 + 64 + 300, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def flat_code():
    """A complete literal code of 256 symbols at 8 bits."""
    rng = random.Random(6)
    values = list(range(256))
    rng.shuffle(values)
    data = bytes(values) + bytes(rng.randrange(256) for _ in range(768))
    commands = [Command(data[:512], 32, 300), Command(data[512:], 4, None)]
    builder = StreamBuilder()
    block = MetaBlock(commands, flat_literals=True)
    builder.compressed(block, len(data) + 32, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def overlap_context():
    """A copy of distance 100 and length 250, then literals whose context-map entries differ."""
    rng = random.Random(7)
    literal_map = [context % 3 % 2 for context in range(64)]
    head = sample_text(rng, 100, b"abcdefghijklmnopqrstuvwxyz ")
    commands = [Command(head, 250, 100)]
    for _ in range(6):
        commands.append(Command(sample_text(rng, 3, b"abcdefghijklmnopqrstuvwxyz "), 250, 100))
    commands.append(Command(b"xyz", 4, None))
    builder = StreamBuilder()
    block = MetaBlock(commands, literal_map=literal_map)
    mlen = sum(len(c.literals) + (c.copy_length if c.distance else 0) for c in commands)
    builder.compressed(block, mlen, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def dictionary_words():
    """A reference with transform 1 (a space appended) and one whose transform leaves nothing.

    The project keeps no dictionary, so the builder fills the words with zeros to count the output, and
    the intended bytes come from the stock decoder.
    """
    commands = [
        Command(b"abc ", 5, dictionary=(10, 1)),
        Command(b"def", 4, dictionary=(7, 54)),
        Command(b"!\n", 4, None),
    ]
    builder = StreamBuilder()
    block = MetaBlock(commands)
    mlen = 4 + fmt.transformed_length(5, 1) + 3 + fmt.transformed_length(4, 54) + 2
    builder.compressed(block, mlen, islast=True)
    return builder.writer.getvalue()


def beyond_bounds(trees, deep):
    """A good meta-block, then one with the given number of literal codes (FALLBACK from there)."""
    rng = random.Random(8 + trees)
    letters = b"etaoinshrdlucmfw"
    builder = StreamBuilder()
    text = sample_text(rng, 200, letters)
    builder.compressed(MetaBlock([Command(text, 40, 100), Command(text[:20], 4, None)]), 260)
    order = list(letters)
    codes = []
    for _ in range(trees):
        rng.shuffle(order)
        codes.append(deep_lengths(order) if deep else {symbol: 4 for symbol in order})
    commands = [Command(sample_text(rng, 5, letters), 6, rng.randrange(1, 200)) for _ in range(60)]
    commands.append(Command(b"see", 4, None))
    literal_map = [context % trees for context in range(64)]
    block = MetaBlock(commands, literal_map=literal_map, literal_codes=codes)
    builder.compressed(block, 60 * 11 + 3, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def pool_overflow():
    """Three literal codes of 256 pool entries each in table 0."""
    return beyond_bounds(3, True)


def many_codes():
    """17 literal codes, one more than the lane holds."""
    return beyond_bounds(17, False)


CASES = {
    "long_codes": long_codes,
    "shared_table": shared_table,
    "far_copy": far_copies,
    "context_wait": context_copies,
    "metadata": metadata_first,
    "flat_code": flat_code,
    "overlap_context": overlap_context,
    "pool_overflow": pool_overflow,
    "many_codes": many_codes,
}
