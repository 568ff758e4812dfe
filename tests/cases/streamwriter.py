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


def with_repeats(items):
    """Runs of three to six lengths equal to the last nonzero one as code 16, never two 16s in a row."""
    coded = []
    previous = 8
    position = 0
    while position < len(items):
        symbol = items[position][0]
        run = 0
        if 0 < symbol < 16 and symbol == previous and (not coded or coded[-1][0] != 16):
            while position + run < len(items) and items[position + run][0] == symbol and run < 6:
                run += 1
        if run >= 3:
            coded.append((16, run - 3))
            position += run
            continue
        coded.append(items[position])
        if 0 < symbol < 16:
            previous = symbol
        position += 1
    return coded


def write_complex_code(writer, lengths, alphabet_size, repeats=False):
    items = code_length_symbols(lengths, alphabet_size)
    if repeats:
        items = with_repeats(items)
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
        if symbol >= 16:
            writer.write(extra, symbol - 14)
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


def write_prefix_code(writer, lengths, alphabet_size, repeats=False):
    if len(lengths) == 1:
        return write_simple_code(writer, list(lengths), alphabet_size)
    return write_complex_code(writer, lengths, alphabet_size, repeats)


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


def command_symbol(insert_length, copy_length, implicit=False):
    """Insert-and-copy symbol: cells 0 and 1 reuse the last distance, cells 2 to 10 carry a distance code."""
    insert, _ = insert_code(insert_length)
    copy, _ = copy_code(copy_length)
    for cell in (0, 1) if implicit else range(2, 11):
        if fmt.CELL_INSERT[cell] <= insert < fmt.CELL_INSERT[cell] + 8 and \
                fmt.CELL_COPY[cell] <= copy < fmt.CELL_COPY[cell] + 8:
            return 64 * cell + 8 * (insert - fmt.CELL_INSERT[cell]) + (copy - fmt.CELL_COPY[cell])
    raise ValueError("no cell for insert %d copy %d" % (insert_length, copy_length))


def distance_symbol(distance, postfix=0):
    """Distance code and extra bits with NDIRECT 0, never a short code."""
    low = (distance - 1) & ((1 << postfix) - 1)
    value = ((distance - 1) >> postfix) + 4
    extra_bits = value.bit_length() - 2
    high = (value >> extra_bits) & 1
    code = 16 + ((2 * (extra_bits - 1) + high) << postfix) + low
    return code, value - ((2 + high) << extra_bits), extra_bits


def count_symbol(count):
    """Block count code and extra bits (section 6)."""
    for code in range(25, -1, -1):
        if count >= fmt.BLOCK_COUNT_BASE[code]:
            extra = count - fmt.BLOCK_COUNT_BASE[code]
            if extra >> fmt.BLOCK_COUNT_EXTRA[code]:
                raise ValueError("block count %d out of range" % count)
            return code, extra
    raise ValueError("block count %d out of range" % count)


class Command:
    """Literals, then a copy: at a distance, from the dictionary, or at the last distance (implicit)."""

    def __init__(self, literals=b"", copy_length=4, distance=None, dictionary=None, implicit=False, short=None):
        self.literals = bytes(literals)
        self.copy_length = copy_length
        self.distance = distance
        self.dictionary = dictionary
        self.implicit = implicit
        self.short = short

    @property
    def copies(self):
        return self.implicit or self.distance is not None or self.dictionary is not None or self.short is not None


class MetaBlock:
    """One compressed meta-block with NPOSTFIX 0 and NDIRECT 0.

    Block types: blocks maps a category ("L", "I", "D") to its (type, count) runs, the first of type 0,
    and types gives each category's NBLTYPES. modes holds a context mode per literal block type.
    """

    def __init__(self, commands, mode=fmt.CONTEXT_LSB6, literal_map=None, literal_codes=None,
                 command_code=None, distance_code=None, flat_literals=False, modes=None, types=None,
                 blocks=None, distance_map=None, rle=0, postfix=0, map_code=None, map_mtf=False,
                 repeat_lengths=False):
        self.commands = commands
        self.modes = modes or [mode]
        self.types = {"L": 1, "I": 1, "D": 1}
        self.types.update(types or {})
        self.blocks = blocks or {}
        self.literal_map = literal_map or [0] * (64 * self.types["L"])
        self.distance_map = distance_map or [0] * (4 * self.types["D"])
        self.literal_codes = literal_codes
        self.command_code = command_code
        self.distance_code = distance_code
        self.flat_literals = flat_literals
        self.rle = rle
        self.map_code = map_code
        self.map_mtf = map_mtf
        self.repeat_lengths = repeat_lengths
        self.postfix = postfix
        if len(self.modes) != self.types["L"] or len(self.literal_map) != 64 * self.types["L"] or \
                len(self.distance_map) != 4 * self.types["D"]:
            raise ValueError("block types, modes and context maps disagree")


def move_to_front(values):
    order = list(range(256))
    coded = []
    for value in values:
        position = order.index(value)
        coded.append(position)
        order.insert(0, order.pop(position))
    return coded


def inverse_move_to_front(coded):
    order = list(range(256))
    values = []
    for position in coded:
        value = order.pop(position)
        values.append(value)
        order.insert(0, value)
    return values


class BlockTracker:
    """Block type of each symbol, and the block switch that comes before it."""

    def __init__(self, block):
        self.block = block
        self.run = dict.fromkeys(block.types, 0)
        self.current = dict.fromkeys(block.types, 0)
        self.previous = dict.fromkeys(block.types, 1)
        self.left = {}
        for category, count in block.types.items():
            self.left[category] = block.blocks[category][0][1] if count > 1 else 1 << 24

    def first_count(self, category):
        return self.block.blocks[category][0][1]

    def next(self, category):
        switch = None
        if self.left[category] == 0:
            self.run[category] += 1
            new, count = self.block.blocks[category][self.run[category]]
            if new == self.previous[category]:
                symbol = 0
            elif new == (self.current[category] + 1) % self.block.types[category]:
                symbol = 1
            else:
                symbol = new + 2
            self.previous[category] = self.current[category]
            self.current[category] = new
            self.left[category] = count
            switch = (symbol, count)
        self.left[category] -= 1
        return self.current[category], switch


def add_count(counts, key, symbol):
    table = counts.setdefault(key, {})
    table[symbol] = table.get(symbol, 0) + 1


def write_block_count(writer, code, count):
    symbol, extra = count_symbol(count)
    code.write_symbol(writer, symbol)
    writer.write(extra, fmt.BLOCK_COUNT_EXTRA[symbol])


class StreamBuilder:
    """words, when given, returns the bytes of a dictionary reference (length, index, transform).

    Without it the builder counts a word's bytes as zeros, which is right only while no literal
    context or later copy depends on them.
    """

    def __init__(self, wbits=14, words=None):
        self.writer = BitWriter()
        self.words = words
        self.header_end = None
        self.wbits = wbits
        self.window = (1 << wbits) - 16
        self.output = bytearray()
        self.last_distance = fmt.INITIAL_DISTANCES[0]
        write_wbits(self.writer, wbits)

    def metadata(self, data):
        write_metadata(self.writer, data)

    def uncompressed(self, data):
        writer = self.writer
        writer.write(0, 1)
        write_length_field(writer, len(data))
        writer.write(1, 1)
        writer.write_bytes(data)
        self.output += data

    def finish(self):
        write_last_empty(self.writer)
        return self.writer.getvalue()

    def symbols_used(self, block):
        """Symbols of every code, found by a dry run."""
        counts = {"literal": {}, "command": {}, "distance": {}, "type": {}, "count": {}}
        tracker = BlockTracker(block)
        for category, number in block.types.items():
            if number > 1:
                add_count(counts["count"], category, count_symbol(tracker.first_count(category))[0])

        def next_type(category):
            kind, switch = tracker.next(category)
            if switch:
                add_count(counts["type"], category, switch[0])
                add_count(counts["count"], category, count_symbol(switch[1])[0])
            return kind

        output = bytearray(self.output)
        last = self.last_distance
        for command in block.commands:
            kind = next_type("I")
            add_count(counts["command"], kind,
                      command_symbol(len(command.literals), command.copy_length, command.implicit))
            for value in command.literals:
                kind = next_type("L")
                tree = block.literal_map[64 * kind + self.context(block.modes[kind], output)]
                add_count(counts["literal"], tree, value)
                output.append(value)
            if not command.copies:
                continue
            if not command.implicit:
                kind = next_type("D")
                tree = block.distance_map[4 * kind + min(command.copy_length - 2, 3)]
                add_count(counts["distance"], tree, self.distance_code(command, output, last, block.postfix)[0])
            last = self.copy(command, output, last)
        return counts

    def copy(self, command, output, last):
        """Append the copy's bytes, and give the last distance after it."""
        if command.short is not None:
            output += bytes(command.copy_length)
            return last
        distance, length = self.resolve(command, output, last)
        if command.dictionary is not None and self.words:
            word = self.words(command.copy_length, *command.dictionary)
            if len(word) != length:
                raise ValueError("word of %d bytes, its transform gives %d" % (len(word), length))
            output += word
            return last
        if command.dictionary is not None or distance > len(output):
            output += bytes(length)
            return last
        for _ in range(length):
            output.append(output[-distance])
        return distance

    def context(self, mode, output):
        p1 = output[-1] if output else 0
        p2 = output[-2] if len(output) > 1 else 0
        return fmt.literal_context(mode, p1, p2)

    def distance_code(self, command, output, last, postfix=0):
        """Distance symbol, extra bits and their count."""
        if command.short is not None:
            return command.short, 0, 0
        return distance_symbol(self.resolve(command, output, last)[0], postfix)

    def resolve(self, command, output, last):
        if command.implicit:
            return last, command.copy_length
        if command.dictionary is None:
            return command.distance, command.copy_length
        index, transform = command.dictionary
        word_id = index | (transform << fmt.NDBITS[command.copy_length])
        return min(self.window, len(output)) + 1 + word_id, fmt.transformed_length(command.copy_length, transform)

    def write_context_map(self, entries, rle=0, lengths=None, mtf=False):
        """NTREES and the map, with runs of zeros up to 2 ** (rle + 1) - 1 long when rle is set.

        lengths, when given, is the map's prefix code in place of the optimal one. With mtf the map is
        sent move-to-front coded, with IMTF set.
        """
        writer = self.writer
        trees = max(entries) + 1
        write_count(writer, trees)
        if trees > 1:
            if mtf:
                entries = move_to_front(entries)
            items = []
            position = 0
            while position < len(entries):
                run = 0
                while rle and position + run < len(entries) and entries[position + run] == 0:
                    run += 1
                if run >= 2:
                    prefix = min(run.bit_length() - 1, rle)
                    length = min(run, (2 << prefix) - 1)
                    items.append((prefix, length - (1 << prefix)))
                    position += length
                else:
                    value = entries[position]
                    items.append((value + rle if value else 0, None))
                    position += 1
            frequencies = {}
            for symbol, _ in items:
                frequencies[symbol] = frequencies.get(symbol, 0) + 1
            writer.write(int(rle > 0), 1)
            if rle:
                writer.write(rle - 1, 4)
            map_code = write_prefix_code(writer, lengths or limited_lengths(frequencies, 15), trees + rle)
            for symbol, extra in items:
                map_code.write_symbol(writer, symbol)
                if extra is not None:
                    writer.write(extra, symbol)
            writer.write(int(mtf), 1)
        return trees

    def compressed(self, block, mlen, islast=False, strict=True):
        """Write the meta-block. With strict False, MLEN may end before the commands do (a corrupt stream)."""
        writer = self.writer
        counts = self.symbols_used(block)

        writer.write(int(islast), 1)
        if islast:
            writer.write(0, 1)
        write_length_field(writer, mlen)
        if not islast:
            writer.write(0, 1)

        # block types and first block counts
        tracker = BlockTracker(block)
        switch_codes = {}
        for category in ("L", "I", "D"):
            number = block.types[category]
            write_count(writer, number)
            if number > 1:
                types = counts["type"].get(category, {0: 1})
                type_code = write_prefix_code(writer, limited_lengths(types, 15), number + 2)
                count_code = write_prefix_code(writer, limited_lengths(counts["count"][category], 15), 26)
                switch_codes[category] = (type_code, count_code)
                write_block_count(writer, count_code, tracker.first_count(category))
        writer.write(block.postfix, 2)
        writer.write(0, 4)
        for mode in block.modes:
            writer.write(mode, 2)

        literal_trees = self.write_context_map(block.literal_map, block.rle, block.map_code, block.map_mtf)
        distance_trees = self.write_context_map(block.distance_map, block.rle)

        # prefix codes
        literal_codes = []
        for tree in range(literal_trees):
            if block.flat_literals:
                literal_codes.append(write_flat_literal_code(writer))
            elif block.literal_codes:
                literal_codes.append(write_prefix_code(writer, block.literal_codes[tree], 256, block.repeat_lengths))
            else:
                used = counts["literal"].get(tree, {32: 1})
                literal_codes.append(write_prefix_code(writer, limited_lengths(used, 15), 256))
        command_codes = []
        for kind in range(block.types["I"]):
            if isinstance(block.command_code, list):
                lengths = block.command_code[kind]
            else:
                lengths = block.command_code if block.command_code and kind == 0 else \
                    limited_lengths(counts["command"].get(kind, {128: 1}), 15)
            command_codes.append(write_prefix_code(writer, lengths, 704))
        distance_codes = []
        for tree in range(distance_trees):
            if isinstance(block.distance_code, list):
                lengths = block.distance_code[tree]
            else:
                lengths = block.distance_code or limited_lengths(counts["distance"].get(tree, {16: 1}), 15)
            distance_codes.append(write_prefix_code(writer, lengths, 16 + (48 << block.postfix)))
        self.header_end = len(writer.bits)

        def next_type(category):
            kind, switch = tracker.next(category)
            if switch:
                type_code, count_code = switch_codes[category]
                type_code.write_symbol(writer, switch[0])
                write_block_count(writer, count_code, switch[1])
            return kind

        # commands
        output = self.output
        end = len(output) + mlen
        for command in block.commands:
            kind = next_type("I")
            symbol = command_symbol(len(command.literals), command.copy_length, command.implicit)
            command_codes[kind].write_symbol(writer, symbol)
            code, extra = insert_code(len(command.literals))
            writer.write(extra, fmt.INSERT_EXTRA[code])
            code, extra = copy_code(command.copy_length)
            writer.write(extra, fmt.COPY_EXTRA[code])
            for value in command.literals:
                kind = next_type("L")
                tree = block.literal_map[64 * kind + self.context(block.modes[kind], output)]
                literal_codes[tree].write_symbol(writer, value)
                output.append(value)
            if strict and len(output) == end:
                break
            if not command.copies:
                continue
            if not command.implicit:
                kind = next_type("D")
                code, extra, extra_bits = self.distance_code(command, output, self.last_distance, block.postfix)
                tree = block.distance_map[4 * kind + min(command.copy_length - 2, 3)]
                distance_codes[tree].write_symbol(writer, code)
                writer.write(extra, extra_bits)
            self.last_distance = self.copy(command, output, self.last_distance)
        if strict and len(output) != end:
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


def repeat_past_zero():
    """A literal code whose code 16 repeats the last nonzero length across a run of zeros and a zero.

    The single zero follows a code 17, so it opens a group of the parser's length loop.
    """
    rng = random.Random(16)
    text = sample_text(rng, 500, b" amnopq")
    commands = [Command(text[:250], 40, 200), Command(text[250:], 4, None)]
    lengths = {32: 2, 97: 3}
    lengths.update(dict.fromkeys(range(109, 114), 3))
    builder = StreamBuilder()
    block = MetaBlock(commands, literal_codes=[lengths], repeat_lengths=True)
    builder.compressed(block, len(text) + 40, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def postfix_distances():
    """NPOSTFIX 2, with copies at random distances, so the distance codes take every low value."""
    rng = random.Random(17)
    output = bytearray(sample_text(rng, 64, b"abcdefghijklmnopqrstuvwxyz "))
    commands = []
    literals = bytes(output)
    while len(output) < 3000:
        length = rng.randrange(4, 40)
        distance = rng.randrange(1, min(len(output), 2000) + 1)
        commands.append(Command(literals, length, distance))
        for _ in range(length):
            output.append(output[-distance])
        literals = sample_text(rng, rng.randrange(0, 24), b"abcdefghijklmnopqrstuvwxyz ")
        output += literals
    commands.append(Command(literals, 4, None))
    builder = StreamBuilder()
    block = MetaBlock(commands, postfix=2)
    builder.compressed(block, len(output), islast=True)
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


def dictionary_long():
    """References of lengths 17 to 24, the last with transform 73, which gives 37 bytes.

    As with dictionary_words, the intended bytes come from the stock decoder.
    """
    commands = [Command(b"<", length, dictionary=(length, 0)) for length in range(17, 24)]
    commands.append(Command(b"|", 24, dictionary=(5, 73)))
    commands.append(Command(b">\n", 4, None))
    builder = StreamBuilder()
    mlen = sum(len(c.literals) + fmt.transformed_length(c.copy_length, c.dictionary[1]) for c in commands[:-1]) + 2
    builder.compressed(MetaBlock(commands), mlen, islast=True)
    return builder.writer.getvalue()


def dictionary_end():
    """A meta-block that ends on a dictionary reference, followed by a second meta-block.

    The decoder reads ahead after the reference's distance, and what it reads there is the second
    header. As with dictionary_words, the intended bytes come from the stock decoder.
    """
    builder = StreamBuilder()
    first = [Command(b"one ", 4, 4), Command(b"two ", 5, dictionary=(10, 1))]
    builder.compressed(MetaBlock(first), 4 + 4 + 4 + fmt.transformed_length(5, 1))
    second = [Command(b"three four five ", 6, 5), Command(b"six", 4, None)]
    builder.compressed(MetaBlock(second), 16 + 6 + 3, islast=True)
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


def mixed_bytes(rng, size):
    """Bytes from every range that a context lookup tells apart, with the punctuation of Lut0."""
    pools = (b"\"'%()<>[]{}=", bytes(range(128, 256)), bytes(range(32)), b"etaoin shrdlu", b"0123456789",
             bytes(range(240, 256)), b"\x00\x7f")
    return bytes(rng.choice(rng.choice(pools)) for _ in range(size))


def block_switches():
    """26 literal, 2 insert-and-copy and 3 distance block types, with switches of every kind."""
    rng = random.Random(10)
    modes = [(fmt.CONTEXT_LSB6, fmt.CONTEXT_MSB6, fmt.CONTEXT_UTF8, fmt.CONTEXT_SIGNED)[t % 4] for t in range(26)]
    # unequal entries in the rows of the types below, zeros elsewhere, run-length coded
    varied = (0, 10, 19, 25)
    literal_map = [(context // 8 + kind) % 3 if kind in varied else 0 for kind in range(26) for context in range(64)]
    distance_map = [(context + kind) % 2 for kind in range(3) for context in range(4)]
    # block counts from codes 0 to 4, 7, 15, 17, 24 and 25, and a last run in each category that outlasts the block
    blocks = {
        "L": [(0, 10), (1, 14), (0, 20), (10, 11), (19, 13), (25, 18), (14, 9), (7, 209), (3, 41), (22, 16625)],
        "I": [(0, 9), (1, 13), (0, 6), (1, 17), (0, 8433)],
        "D": [(0, 12), (2, 16), (0, 1), (1, 5), (2, 305)],
    }
    output = bytearray()
    commands = []
    while len(output) < 1200:
        literals = mixed_bytes(rng, rng.randrange(1, 12))
        output += literals
        length = rng.randrange(4, 20)
        distance = rng.randrange(1, len(output) + 1)
        commands.append(Command(literals, length, distance))
        for _ in range(length):
            output.append(output[-distance])
    commands.append(Command(mixed_bytes(rng, 40), 4, None))
    mlen = len(output) + 40
    builder = StreamBuilder()
    block = MetaBlock(commands, modes=modes, types={"L": 26, "I": 2, "D": 3}, blocks=blocks,
                      literal_map=literal_map, distance_map=distance_map, rle=6)
    builder.compressed(block, mlen, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def sixteen_codes():
    """16 literal codes, so every literal table holds four, each used."""
    rng = random.Random(11)
    alphabet = b"abcdefghijklmnopqrstuvwxyz0123456789 ,.;:!?-()[]"
    weights = [1 + (rank * 7) % 13 for rank in range(len(alphabet))]
    output = bytearray()
    commands = []
    while len(output) < 1500:
        literals = bytes(rng.choices(alphabet, weights)[0] for _ in range(rng.randrange(4, 16)))
        output += literals
        length = rng.randrange(4, 12)
        distance = rng.randrange(1, min(len(output), 300) + 1)
        commands.append(Command(literals, length, distance))
        for _ in range(length):
            output.append(output[-distance])
    commands.append(Command(b"done.", 4, None))
    literal_map = [context % 16 for context in range(64)]
    builder = StreamBuilder()
    block = MetaBlock(commands, literal_map=literal_map)
    builder.compressed(block, len(output) + 5, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def long_lengths():
    """Insert codes 16 and 20 to 22, copy codes 17, 18 and 20 to 22, implicit distances and short raw blocks."""
    rng = random.Random(12)
    letters = b"etaoinshrdlucmfw"
    builder = StreamBuilder()
    commands = [
        Command(sample_text(rng, 130, letters), 102, 50),
        Command(sample_text(rng, 5, letters), 134, 100),
        Command(sample_text(rng, 1090, letters), 326, 300),
        Command(sample_text(rng, 3, letters), 582, 500),
        Command(sample_text(rng, 2114, letters), 1094, 1000),
        Command(b"ab", 6, implicit=True),
    ]
    mlen = sum(len(c.literals) + c.copy_length for c in commands)
    builder.compressed(MetaBlock(commands), mlen)
    # a meta-block that ends on an implicit copy with no literals before it
    builder.compressed(MetaBlock([Command(b"wxyz", 8, 7), Command(b"", 12, implicit=True)]), 24)
    for size in (33, 34, 35):
        builder.uncompressed(bytes(rng.randrange(256) for _ in range(size)))
    builder.compressed(MetaBlock([Command(sample_text(rng, 6210, letters), 4, None)]), 6210, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def fault_stream(commands, mlen):
    """One meta-block whose MLEN or commands break RFC 7932, so only a prefix of the output is known."""
    builder = StreamBuilder()
    builder.compressed(MetaBlock(commands), mlen, islast=True, strict=False)
    return builder.writer.getvalue(), bytes(builder.output)


def insert_past_end():
    """An insert that runs past MLEN."""
    return fault_stream([Command(b"good morning", 8, 5), Command(b"and a very long insert", 4, 3)], 30)


def copy_past_end():
    """A copy that runs past MLEN."""
    return fault_stream([Command(b"tick tock ", 8, 5), Command(b"tack", 40, 10)], 40)


def short_distance_zero():
    """Short distance code 4 (last distance - 1) after a copy at distance 1, which gives 0."""
    return fault_stream([Command(b"zz", 6, 1), Command(b"q", 5, short=4)], 40)


def word_length_bad():
    """A dictionary reference with copy length 3."""
    # 12 bytes come before the reference, so a distance of 12 + 1 + k names word k
    return fault_stream([Command(b"text ", 6, 5), Command(b"x", 3, 12 + 1 + 100)], 40)


def transform_bad():
    """A dictionary reference with transform 121."""
    return fault_stream([Command(b"text ", 6, 5), Command(b"x", 4, 12 + 1 + (121 << 10))], 40)


def raw_cut():
    """Two uncompressed meta-blocks, cut where the data of the second would start, at byte 32."""
    rng = random.Random(13)
    builder = StreamBuilder()
    builder.uncompressed(bytes(rng.randrange(256) for _ in range(25)))
    builder.uncompressed(bytes(rng.randrange(256) for _ in range(100)))
    stream = builder.finish()
    if len(stream) != 32 + 100 + 1:
        raise ValueError("the second block's data does not start at byte 32")
    return stream[:32], bytes(builder.output)


def metadata_cut():
    """A metadata block of 300 bytes of 0x03, cut inside it at byte 64."""
    builder = StreamBuilder()
    builder.metadata(bytes([0x03]) * 300)
    builder.compressed(MetaBlock([Command(b"never sent", 4, None)]), 10, islast=True)
    stream = builder.writer.getvalue()
    # each 0x03 byte reads as ISLAST and ISLASTEMPTY, so a header parsed from inside the block would end it
    return stream[:64], b""


def raw_data_blocks(second):
    rng = random.Random(16)
    first = bytes(rng.randrange(256) for _ in range(25))
    data = bytes(rng.randrange(256) for _ in range(100))
    builder = StreamBuilder()
    builder.uncompressed(first)
    builder.uncompressed(data[:second])
    return builder


def raw_data_cut():
    """Two uncompressed meta-blocks, cut on a beat boundary at byte 64, inside the data of the second."""
    builder = raw_data_blocks(100)
    return builder.finish()[:64], bytes(builder.output)


def raw_data_prefix():
    """raw_data_cut with the second block shortened to the 32 bytes that arrive, and no last block.

    Its decode is what a decoder can give for raw_data_cut before the fault.
    """
    builder = raw_data_blocks(32)
    stream = builder.writer.getvalue()
    if len(stream) != 64 or stream[32:] != raw_data_cut()[0][32:]:
        raise ValueError("the shortened block does not end where raw_data_cut is cut")
    return stream, bytes(builder.output)


def ecc_probe():
    """130 literals and 24 copies of 8 bytes at distances 128 to 151, each read from the window."""
    rng = random.Random(14)
    commands = [Command(sample_text(rng, 130, b"abcdefgh"), 8, 128)]
    for turn in range(1, 24):
        commands.append(Command(sample_text(rng, 1, b"abcdefgh"), 8, 128 + turn))
    commands.append(Command(b"!", 4, None))
    builder = StreamBuilder()
    mlen = sum(len(c.literals) + (c.copy_length if c.distance else 0) for c in commands)
    builder.compressed(MetaBlock(commands), mlen, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def sixteen_long():
    """16 literal codes over 8 KiB, nearly all literals, so every literal table is read throughout."""
    rng = random.Random(15)
    alphabet = b"abcdefghijklmnopqrstuvwxyz0123456789 ,.;:!?-()[]"
    weights = [1 + (rank * 5) % 11 for rank in range(len(alphabet))]
    output = bytearray()
    commands = []
    while len(output) < 8192:
        literals = bytes(rng.choices(alphabet, weights)[0] for _ in range(rng.randrange(40, 120)))
        output += literals
        length = rng.randrange(4, 8)
        distance = rng.randrange(1, min(len(output), 100) + 1)
        commands.append(Command(literals, length, distance))
        for _ in range(length):
            output.append(output[-distance])
    commands.append(Command(b"end.", 4, None))
    literal_map = [context % 16 for context in range(64)]
    builder = StreamBuilder()
    block = MetaBlock(commands, literal_map=literal_map)
    builder.compressed(block, len(output) + 4, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def single_symbol_block(islast):
    """An uncompressed block that aligns the end, then a block whose codes have one symbol each.

    NPOSTFIX 3 gives the distance code's symbol 9 bits, which makes the header 72 bits long, so it ends
    on a byte boundary and the block's empty data starts exactly at the next ring word.
    """
    commands = [Command(b"aaaa", 4, implicit=True) for _ in range(6)]
    for filler in range(1, 17):
        builder = StreamBuilder()
        builder.uncompressed(bytes(range(filler)))
        builder.compressed(MetaBlock(commands, postfix=3), 48, islast=islast)
        if len(builder.writer.bits) % 128 == 0:
            return builder.writer.getvalue(), bytes(builder.output)
    raise ValueError("no filler ends the header on a beat boundary")


def single_cut():
    """A meta-block whose codes have one symbol, not the last, cut right after its header on a beat boundary."""
    return single_symbol_block(False)


def single_last():
    """The last meta-block has codes of one symbol and needs no bits, and its header ends on a beat boundary."""
    return single_symbol_block(True)


def word_stream(length, index, transform):
    """A stream of one dictionary reference alone, whose decode is the word's bytes."""
    builder = StreamBuilder()
    size = fmt.transformed_length(length, transform)
    builder.compressed(MetaBlock([Command(b"", length, dictionary=(index, transform))]), size, islast=True)
    return builder.writer.getvalue()


def held_contexts():
    """Copies whose context read the window read rule holds back, each behind an idle copy engine.

    The first copy starts at position 1,000 with distance 130 and length 100. Each later one ends its
    source 1 to 57 bytes before its own start, and every literal block has unequal context-map entries.
    """
    rng = random.Random(17)
    letters = b"abcdefghijklmnopqrstuvwxyz "
    commands = [Command(sample_text(rng, 1000, letters), 100, 130)]
    position = 1100
    for distance in (125, 126, 130, 163, 200, 257, 300, 400, 500):
        for behind in (1, None, 57):
            # 250 literals let the copy engine finish the copy before them and wait idle
            position += 250
            if behind is None:
                # the last source byte first in its word pair, so the read covers two pairs
                behind = 24 + position % 8
            length = distance - behind + 1
            commands.append(Command(sample_text(rng, 250, letters), length, distance))
            position += length
    commands.append(Command(b"..", 4, None))
    builder = StreamBuilder()
    block = MetaBlock(commands, literal_map=[context % 2 for context in range(64)])
    builder.compressed(block, position + 2, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def tail_copy():
    """800 literals, then a copy of 3,000 bytes at distance 700 that ends the object."""
    rng = random.Random(23)
    commands = [Command(sample_text(rng, 800, b"abcdefghijklmnopqrstuvwxyz "), 3000, 700)]
    builder = StreamBuilder()
    builder.compressed(MetaBlock(commands), 3800, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def switch_blocks(commands, equal):
    """Literal block runs: type 0 for the first equal[i] literals of command i, type 1 for the rest."""
    runs = []
    for command, count in zip(commands, equal):
        for kind, size in ((0, count), (1, len(command.literals) - count)):
            if size == 0:
                continue
            if runs and runs[-1][0] == kind:
                runs[-1] = (kind, runs[-1][1] + size)
            else:
                runs.append((kind, size))
    return runs


def switch_block(commands, equal):
    """Type 0 has equal context-map entries, type 1 unequal ones in UTF8 mode, where the byte before last counts."""
    unequal = [context % 2 for context in range(64)]
    return MetaBlock(commands, modes=[fmt.CONTEXT_LSB6, fmt.CONTEXT_UTF8], types={"L": 2},
                     blocks={"L": switch_blocks(commands, equal)}, literal_map=[0] * 64 + unequal)


SWITCH_BYTES = b"abcdefghijklmnopqrstuvwxyzABCDEFGHIJ0123456789 .,;!?-"

# literals under equal entries before the switch, the first of each three as in the review
SWITCH_EQUAL = (2, 1, 3)


def switch_copies():
    """Copies, each followed by literals under equal context-map entries, a block switch and literals under unequal ones.

    Two literals come before the switch in every third round, one or three in the others. Copies of
    distance 125 or more are handed a context read, which the first literal must drop.
    """
    rng = random.Random(18)
    commands = [Command(sample_text(rng, 600, SWITCH_BYTES), 200, 600)]
    equal = [2]
    output = len(commands[0].literals) + 200
    for turn in range(36):
        count = SWITCH_EQUAL[turn % 3]
        literals = sample_text(rng, count + rng.randrange(1, 6), SWITCH_BYTES)
        output += len(literals)
        distance = (40, 124, 125, 130, 300, 1000)[turn % 6]
        # at distance 130 the source ends close behind the copy, so the context read is held
        length = 120 if distance == 130 else rng.randrange(150, 400)
        if distance >= 125:
            length = min(length, distance)
        commands.append(Command(literals, length, distance))
        equal.append(count)
        output += length
    commands.append(Command(b"end.", 4, None))
    equal.append(2)
    builder = StreamBuilder()
    builder.compressed(switch_block(commands, equal), output + 4, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def switch_raw():
    """Compressed meta-blocks that end on a copy, each followed by an uncompressed one, as in switch_copies.

    After each uncompressed meta-block, the next starts with literals under equal entries, a block
    switch and literals under unequal ones. The last starts with a literal under unequal entries.
    """
    rng = random.Random(19)
    builder = StreamBuilder()
    first = Command(sample_text(rng, 400, SWITCH_BYTES), 300, 400)
    builder.compressed(switch_block([first], [2]), 700)
    for turn in range(6):
        builder.uncompressed(bytes(rng.choice(SWITCH_BYTES) for _ in range(rng.randrange(8, 40))))
        count = SWITCH_EQUAL[turn % 3]
        literals = sample_text(rng, count + rng.randrange(1, 6), SWITCH_BYTES)
        distance = (60, 130, 500, 1000)[turn % 4]
        length = min(rng.randrange(150, 300), distance)
        commands = [Command(literals, length, distance), Command(sample_text(rng, 3, SWITCH_BYTES), 200, distance)]
        mlen = len(literals) + length + 3 + 200
        builder.compressed(switch_block(commands, [count, 0]), mlen)
    builder.uncompressed(bytes(rng.choice(SWITCH_BYTES) for _ in range(20)))
    unequal = [context % 2 for context in range(64)]
    last = MetaBlock([Command(sample_text(rng, 12, SWITCH_BYTES), 4, None)], mode=fmt.CONTEXT_UTF8,
                     literal_map=unequal)
    builder.compressed(last, 12, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def word_reference(rng, transforms):
    length = rng.randrange(4, 13)
    return length, (rng.randrange(1 << fmt.NDBITS[length]), rng.choice(transforms))


def switch_words(words):
    """As switch_copies with dictionary words in place of the copies.

    Transforms 0 and 9 leave the context to the dictionary response, 1 to the response and the
    suffix, and 5, 10 and 21 to their suffix alone.
    """
    rng = random.Random(20)
    commands = [Command(sample_text(rng, 300, SWITCH_BYTES), 50, 100)]
    equal = [2]
    for turn in range(36):
        count = SWITCH_EQUAL[turn % 3]
        literals = sample_text(rng, count + rng.randrange(1, 6), SWITCH_BYTES)
        length, reference = word_reference(rng, (0, 1, 5, 9, 10, 21))
        commands.append(Command(literals, length, dictionary=reference))
        equal.append(count)
    commands.append(Command(b"end.", 4, None))
    equal.append(2)
    builder = StreamBuilder(words=words)
    mlen = 350 + sum(len(c.literals) + fmt.transformed_length(c.copy_length, c.dictionary[1])
                     for c in commands[1:-1]) + 4
    builder.compressed(switch_block(commands, equal), mlen, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def late_words(words):
    """Words that leave the context to their response, each followed by 40 literals under equal entries.

    A block switch and literals under unequal context-map entries follow. The decoder takes the 40
    literals while the copy engine waits for the word's response, so every answer comes after the
    first literal, which drops it.
    """
    rng = random.Random(25)
    commands = [Command(sample_text(rng, 300, SWITCH_BYTES), 50, 100)]
    equal = [2]
    for _ in range(24):
        literals = sample_text(rng, 40 + rng.randrange(1, 4), SWITCH_BYTES)
        length, reference = word_reference(rng, (0, 1, 9))
        commands.append(Command(literals, length, dictionary=reference))
        equal.append(40)
    commands.append(Command(b"end.", 4, None))
    equal.append(2)
    builder = StreamBuilder(words=words)
    mlen = 350 + sum(len(c.literals) + fmt.transformed_length(c.copy_length, c.dictionary[1])
                     for c in commands[1:-1]) + 4
    builder.compressed(switch_block(commands, equal), mlen, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def words_behind_copies(words):
    """Two dictionary words right behind each long copy, then three, and two with a literal between."""
    rng = random.Random(21)
    letters = b"abcdefghijklmnopqrstuvwxyz "
    commands = [Command(sample_text(rng, 600, letters), 8, 600)]
    for turn in range(10):
        distance = (50, 300, 1000, 124, 2000)[turn % 5]
        commands.append(Command(sample_text(rng, 3, letters), rng.randrange(1000, 2000), distance))
        behind = 3 if turn == 4 else 2
        for word in range(behind):
            literals = b"," if turn == 7 and word == 1 else b""
            length, reference = word_reference(rng, (0, 1, 5, 9, 12))
            commands.append(Command(literals, length, dictionary=reference))
    commands.append(Command(b" end", 4, None))
    builder = StreamBuilder(words=words)
    mlen = 0
    for command in commands[:-1]:
        mlen += len(command.literals)
        if command.dictionary is None:
            mlen += command.copy_length
        else:
            mlen += fmt.transformed_length(command.copy_length, command.dictionary[1])
    builder.compressed(MetaBlock(commands), mlen + 4, islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


HEADER_MAP_LENGTHS = {tree: min(tree + 1, 15) for tree in range(16)}


def long_header_block(coded):
    """32 literal block types, 16 literal codes of 7 bits or less and a literal map of 2,048 entries.

    coded is the map as sent, move-to-front coded, and its prefix code has lengths 1 to 15, so every
    entry adds the length of its coded value to the header. Coded values 0 to 15 first put every tree
    in the map, and the parser reads a move-to-front coded map once.
    """
    rng = random.Random(22)
    letters = b"abcdefghijklmnopqrstuvwxyz ."
    codes = []
    for _ in range(16):
        symbols = set(letters)
        while len(symbols) < 120:
            symbols.add(rng.randrange(256))
        codes.append(limited_lengths({symbol: rng.randrange(1, 40) for symbol in symbols}, 7))
    text = sample_text(rng, 40, letters)
    commands = [Command(text, 20, 13), Command(b" end.", 4, None)]
    modes = [(fmt.CONTEXT_LSB6, fmt.CONTEXT_MSB6, fmt.CONTEXT_UTF8, fmt.CONTEXT_SIGNED)[kind % 4] for kind in range(32)]
    return MetaBlock(commands, modes=modes, types={"L": 32}, blocks={"L": [(0, 45)]},
                     literal_map=inverse_move_to_front(coded), literal_codes=codes, map_code=HEADER_MAP_LENGTHS,
                     map_mtf=True)


LEAD_TEXT = b"a first meta-block, "


def long_header(bits, lead=False):
    """A meta-block whose header ends bits after the start of the ring word that holds its first bit.

    The first meta-block's header includes the stream header and starts at bit 0. With lead, a short
    meta-block comes first, so that the long header starts inside a ring word.
    """
    values = {length: value for value, length in HEADER_MAP_LENGTHS.items()}
    size = 2048 - 16

    def build(coded):
        builder = StreamBuilder()
        if lead:
            builder.compressed(MetaBlock([Command(LEAD_TEXT, 4, None)]), len(LEAD_TEXT))
        start = len(builder.writer.bits)
        builder.compressed(long_header_block(coded), 65, islast=True)
        return builder, start, builder.header_end - start // 128 * 128

    # the other entries at coded value 0, whose code is 1 bit long, then the spare bits spread evenly
    coded = list(range(16)) + [0] * size
    builder, start, span = build(coded)
    if lead and start % 128 == 0:
        raise ValueError("the long header starts on a ring word boundary")
    extra, odd = divmod(bits - span, size)
    if extra < 0 or extra + 2 > 15:
        raise ValueError("a header of %d bits cannot be reached" % bits)
    for entry in range(size):
        longer = (entry + 1) * odd // size - entry * odd // size
        coded[16 + entry] = values[1 + extra + longer]
    builder, start, span = build(coded)
    if span != bits:
        raise ValueError("header span of %d bits, %d intended" % (span, bits))
    return builder.writer.getvalue(), bytes(builder.output)


def heavy_header():
    """A header that keeps the parser long for its size: every code, type and map entry the bounds allow.

    32 literal and 32 distance block types, 4 insert-and-copy types and NPOSTFIX 3. The context maps
    have all 2,048 and 128 entries, nearly all 0 with a 1-bit code, and are sent without IMTF, so the
    parser reads each of them twice. Half of the 16 literal codes and of the 4 insert-and-copy and 4
    distance codes have 256 symbols of 8 bits, which fill the 512 pool entries of every table, and
    the other half 128 symbols of 7 bits, one table write for each.
    """
    text = b"a long header. "
    flat = {symbol: 8 for symbol in range(256)}
    literal_codes = [flat if tree % 4 < 2 else {symbol: 7 for symbol in range(128)} for tree in range(16)]
    command = command_symbol(len(text), 4)
    symbols = [command] + [symbol for symbol in range(704) if symbol != command][:255]
    command_codes = [{symbol: 8 for symbol in symbols}, {symbol: 8 for symbol in range(448, 704)},
                     {symbol: 7 for symbol in range(576, 704)}, {symbol: 7 for symbol in range(128, 256)}]
    distance_codes = [flat, flat, {symbol: 7 for symbol in range(272, 400)}, {symbol: 7 for symbol in range(128)}]
    literal_map = [0] * 2048
    literal_map[-15:] = range(1, 16)
    distance_map = [0] * 128
    distance_map[-3:] = range(1, 4)
    block = MetaBlock([Command(text, 4, None)], modes=[fmt.CONTEXT_LSB6] * 32, types={"L": 32, "I": 4, "D": 32},
                      blocks={"L": [(0, 1 << 16)], "I": [(0, 1 << 16)], "D": [(0, 1 << 16)]},
                      literal_map=literal_map, distance_map=distance_map, literal_codes=literal_codes,
                      command_code=command_codes, distance_code=distance_codes, postfix=3)
    builder = StreamBuilder()
    builder.compressed(block, len(text), islast=True)
    return builder.writer.getvalue(), bytes(builder.output)


def header_256():
    """A first meta-block header of exactly 256 ring words, which ends on the last bit of word 255."""
    return long_header(256 * 128)


def header_257():
    """As header_256, one bit longer, so that its last bit lies in ring word 256."""
    return long_header(256 * 128 + 1)


def header_offset_256():
    """A second meta-block header that starts inside a ring word and ends on the last bit of the 256th word from there."""
    return long_header(256 * 128, lead=True)


def header_offset_257():
    """As header_offset_256, one bit longer, so that the header spans 257 ring words."""
    return long_header(256 * 128 + 1, lead=True)


CASES = {
    "long_codes": long_codes,
    "shared_table": shared_table,
    "far_copy": far_copies,
    "context_wait": context_copies,
    "metadata": metadata_first,
    "flat_code": flat_code,
    "overlap_context": overlap_context,
    "repeat_past_zero": repeat_past_zero,
    "postfix_distances": postfix_distances,
    "pool_overflow": pool_overflow,
    "many_codes": many_codes,
    "block_switch": block_switches,
    "sixteen_codes": sixteen_codes,
    "long_lengths": long_lengths,
    "insert_past_end": insert_past_end,
    "copy_past_end": copy_past_end,
    "short_distance_zero": short_distance_zero,
    "word_length_bad": word_length_bad,
    "transform_bad": transform_bad,
    "raw_cut": raw_cut,
    "metadata_cut": metadata_cut,
    "raw_data_cut": raw_data_cut,
    "raw_data_prefix": raw_data_prefix,
    "ecc_probe": ecc_probe,
    "sixteen_long": sixteen_long,
    "single_cut": single_cut,
    "single_last": single_last,
    "r1_held": held_contexts,
    "tail_copy": tail_copy,
    "r4_copy": switch_copies,
    "r4_raw": switch_raw,
    "header_256": header_256,
    "header_257": header_257,
    "header_offset_256": header_offset_256,
    "header_offset_257": header_offset_257,
    "heavy_header": heavy_header,
}

# cases whose builders take the bytes of each dictionary word
WORD_CASES = {
    "r4_dict": switch_words,
    "c5_words": words_behind_copies,
    "late_words": late_words,
}
