from dataclasses import dataclass, field

from model import rfc7932 as fmt

OK = 0
FALLBACK = 1
CORRUPT = 2
STATUS_NAMES = ("OK", "FALLBACK", "CORRUPT", "ECC_ERROR")

# accepted bounds of the lane tables
MAX_WBITS = 14
MAX_LITERAL_CODES = 16
MAX_INSERT_COPY_CODES = 4
MAX_DISTANCE_CODES = 4
MAX_LITERAL_TYPES = 32
MAX_INSERT_COPY_TYPES = 4
MAX_DISTANCE_TYPES = 32
POOL_ENTRIES = 512
TABLES = 6
FIRST_LEVEL_BITS = 7
FIRST_LEVEL_WORDS = 1 << FIRST_LEVEL_BITS
HEADER_RING_BITS = 4096 * 8
RING_WORD_BITS = 128
HISTORY_BYTES = 64

# window reads of the lane (plan, Window reads and Lane pipeline): copies of distance 125 or more read
# word pairs of 8 bytes, a context read is handed over for such a copy that does not overlap itself,
# and the read rule lets it out once the output is 9 pairs past the pair of the copy's last byte
WINDOW_DISTANCE = 125
WINDOW_PAIRS = 2048
CLEARANCE_PAIRS = 9

CATEGORIES = ("L", "I", "D")


class StreamError(Exception):
    status = CORRUPT


class Corrupt(StreamError):
    pass


class Truncated(Corrupt):
    pass


class KnownTextMismatch(Exception):
    pass


class FallbackStop(Exception):
    pass


class BitReader:
    def __init__(self, data):
        self.data = bytes(data)
        self.size = len(self.data) * 8
        self.pos = 0

    def peek(self, count):
        byte = self.pos >> 3
        chunk = int.from_bytes(self.data[byte:byte + 5], "little")
        return (chunk >> (self.pos & 7)) & ((1 << count) - 1)

    def skip(self, count):
        if self.pos + count > self.size:
            raise Truncated("stream needs bits past the end of the input")
        self.pos += count

    def read(self, count):
        if count == 0:
            return 0
        if count > 24:
            low = self.read(16)
            return low | (self.read(count - 16) << 16)
        value = self.peek(count)
        self.skip(count)
        return value

    def align(self):
        fill = -self.pos & 7
        if self.read(fill) != 0:
            raise Corrupt("nonzero fill bits before a byte boundary")


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


class PrefixCode:
    """Canonical prefix code with a flat lookup table indexed by the next stream bits."""

    def __init__(self, lengths, alphabet_size, kind, complex_code, positions):
        self.lengths = lengths
        self.alphabet_size = alphabet_size
        self.kind = kind
        self.complex_code = complex_code
        self.positions = positions
        self.symbols = sorted(lengths)
        if len(self.symbols) == 1:
            self.single = self.symbols[0]
            self.lengths = {self.single: 0}
            self.max_length = 0
            self.codes = {self.single: 0}
            return
        self.single = None
        self.max_length = max(lengths.values())
        self.codes = {}
        code = 0
        previous_length = 0
        for symbol in sorted(lengths, key=lambda s: (lengths[s], s)):
            length = lengths[symbol]
            code <<= length - previous_length
            previous_length = length
            self.codes[symbol] = code
            code += 1
        self.table = [None] * (1 << self.max_length)
        for symbol, code in self.codes.items():
            length = lengths[symbol]
            reversed_code = reverse_bits(code, length)
            for high in range(1 << (self.max_length - length)):
                self.table[reversed_code | (high << length)] = (symbol, length)

    def decode(self, reader):
        if self.single is not None:
            return self.single, 0
        symbol, length = self.table[reader.peek(self.max_length)]
        reader.skip(length)
        return symbol, length

    def long_prefixes(self):
        """Longest code of each 7-bit first-level prefix that has codes longer than 7 bits."""
        longest = {}
        for symbol, length in self.lengths.items():
            if length > FIRST_LEVEL_BITS:
                prefix = self.codes[symbol] >> (length - FIRST_LEVEL_BITS)
                longest[prefix] = max(longest.get(prefix, 0), length)
        return longest

    def pool_entries(self):
        """Second-level entries: 2^(longest - 7) for each 7-bit first-level prefix with longer codes."""
        return sum(1 << (length - FIRST_LEVEL_BITS) for length in self.long_prefixes().values())

    def table_writes(self):
        """Writes the parser sends: a fill for each code of 7 bits or less, a pointer for each long
        prefix and one write for each pool entry."""
        fills = sum(1 for length in self.lengths.values() if length <= FIRST_LEVEL_BITS)
        return fills + len(self.long_prefixes()) + self.pool_entries()


def alphabet_bits(size):
    return (size - 1).bit_length()


def read_prefix_code(reader, alphabet_size, kind):
    hskip = reader.read(2)
    if hskip == 1:
        count = reader.read(2) + 1
        width = alphabet_bits(alphabet_size)
        symbols = []
        for _ in range(count):
            symbol = reader.read(width)
            if symbol >= alphabet_size or symbol in symbols:
                raise Corrupt("bad symbol in a simple prefix code")
            symbols.append(symbol)
        if count == 1:
            lengths = [0]
        elif count == 2:
            lengths = [1, 1]
        elif count == 3:
            lengths = [1, 2, 2]
        elif reader.read(1):
            lengths = [1, 2, 3, 3]
        else:
            lengths = [2, 2, 2, 2]
        return PrefixCode(dict(zip(symbols, lengths)), alphabet_size, kind, False, count)

    # code length code
    length_code_lengths = {}
    space = 32
    nonzero = 0
    for symbol in fmt.CODE_LENGTH_ORDER[hskip:]:
        value = reader.peek(4)
        if value & 3 == 0:
            length, used = 0, 2
        elif value & 3 == 2:
            length, used = 3, 2
        elif value & 3 == 1:
            length, used = 4, 2
        elif value & 7 == 3:
            length, used = 2, 3
        elif value == 7:
            length, used = 1, 4
        else:
            length, used = 5, 4
        reader.skip(used)
        if length:
            length_code_lengths[symbol] = length
            nonzero += 1
            space -= 32 >> length
            if space < 0:
                raise Corrupt("oversubscribed code length code")
            if space == 0:
                break
    if nonzero != 1 and space != 0:
        raise Corrupt("incomplete code length code")
    length_code = PrefixCode(length_code_lengths, 18, "length", True, 0)

    # symbol code lengths
    lengths = {}
    position = 0
    space = 32768
    previous_nonzero = 8
    repeat_code = None
    repeat_count = 0
    while space > 0:
        if position >= alphabet_size:
            raise Corrupt("incomplete prefix code")
        symbol, _ = length_code.decode(reader)
        if symbol < 16:
            repeat_code = None
            if symbol:
                lengths[position] = symbol
                previous_nonzero = symbol
                space -= 32768 >> symbol
            position += 1
            continue
        if symbol == 16:
            extra_bits, shift, value = 2, 2, previous_nonzero
        else:
            extra_bits, shift, value = 3, 3, 0
        extra = reader.read(extra_bits)
        if repeat_code == symbol:
            new_count = ((repeat_count - 2) << shift) + 3 + extra
        else:
            repeat_count = 0
            new_count = 3 + extra
        added = new_count - repeat_count
        repeat_code = symbol
        repeat_count = new_count
        if position + added > alphabet_size:
            raise Corrupt("repeat runs past the alphabet")
        for _ in range(added):
            if value:
                lengths[position] = value
            position += 1
        if value:
            space -= added * (32768 >> value)
    if space != 0:
        raise Corrupt("oversubscribed prefix code")
    if len(lengths) < 2:
        raise Corrupt("complex prefix code with fewer than two symbols")
    return PrefixCode(lengths, alphabet_size, kind, True, position)


def read_block_count(reader, code):
    symbol, _ = code.decode(reader)
    return fmt.BLOCK_COUNT_BASE[symbol] + reader.read(fmt.BLOCK_COUNT_EXTRA[symbol])


def read_count_code(reader):
    if reader.read(1) == 0:
        return 1
    bits = reader.read(3)
    if bits == 0:
        return 2
    return (1 << bits) + reader.read(bits) + 1


def read_wbits(reader):
    if reader.read(1) == 0:
        return 16
    value = reader.read(3)
    if value:
        return 17 + value
    value = reader.read(3)
    if value == 1:
        raise Corrupt("reserved WBITS pattern")
    if value:
        return 8 + value
    return 17


@dataclass
class MetaBlockStats:
    index: int
    start_bit: int
    output_start: int
    kind: str = "compressed"
    islast: bool = False
    mlen: int = 0
    header_bits: int = 0
    metadata_bytes: int = 0
    metadata_cut: bool = False
    nbltypes: dict = field(default_factory=lambda: {"L": 1, "I": 1, "D": 1})
    ntreesl: int = 0
    ntreesd: int = 0
    npostfix: int = 0
    ndirect: int = 0
    context_modes: list = field(default_factory=list)
    longest: dict = field(default_factory=dict)
    pool: list = field(default_factory=lambda: [0] * TABLES)
    bound_faults: list = field(default_factory=list)
    literals: int = 0
    commands: int = 0
    distance_symbols: int = 0
    copies_near: int = 0
    copies_far: int = 0
    dictionary_references: int = 0
    block_switches: dict = field(default_factory=lambda: {"L": 0, "I": 0, "D": 0})
    context_waits: int = 0
    second_level: int = 0
    code_lengths: int = 0
    table_writes: int = 0
    context_map_writes: int = 0
    table_cycles: int = 0

    @property
    def symbols(self):
        return self.literals + self.commands + self.distance_symbols

    @property
    def within_bounds(self):
        return not self.bound_faults


@dataclass
class DictionaryReference:
    request: int
    data: bytes
    position: int
    meta_block: int
    # stream bit after the first literal that follows a word whose context the lane awaits from its
    # response, else 0
    literal_end: int = 0


@dataclass
class Result:
    status: int
    output: bytes
    decoded: bytes
    reason: str
    wbits: int
    meta_blocks: list
    references: list
    meta_blocks_started: int
    stream_bytes: int
    # held context reads (1, pair address, reads of that address without it) and dictionary references
    # in order (2, request word, literal end)
    hazards: list = field(default_factory=list)

    @property
    def dictionary_entries(self):
        """Distinct references made before the fault, in order of first use."""
        entries = {}
        for reference in self.references:
            if reference.position + len(reference.data) <= len(self.output) and reference.request not in entries:
                entries[reference.request] = reference.data
        return entries

    @property
    def status_name(self):
        return STATUS_NAMES[self.status]


def dictionary_request(length, index, transform):
    return length | (index << 5) | (transform << 16)


class Decoder:
    def __init__(self, stream, known_text=None, dictionary=None, full=True):
        self.reader = BitReader(stream)
        self.known = known_text
        self.dictionary = dictionary or {}
        self.full = full
        self.output = bytearray()
        self.meta_blocks = []
        self.references = []
        self.fallback = None
        self.wbits = 0
        self.distances = list(fmt.INITIAL_DISTANCES)
        self.last_from_copy = False
        self.word_knowledge = {}
        # window reads by pair address, context reads that may touch each address, and the pairs of
        # the context reads that the read rule holds back at their handover
        self.window_reads = {}
        self.context_pairs = {}
        self.held_pairs = []
        self.awaiting = None

    def flag_fallback(self, block, reason):
        if block is not None:
            block.bound_faults.append(reason)
        if self.fallback is None:
            if block is None:
                self.fallback = (len(self.output), reason, 0)
            else:
                self.fallback = (block.output_start, reason, block.index + 1)
        if not self.full:
            raise FallbackStop(reason)

    def run(self):
        status = OK
        reason = ""
        try:
            self.decode_stream()
        except FallbackStop:
            pass
        except StreamError as error:
            status = CORRUPT
            reason = str(error)
        decoded = bytes(self.output)
        output = decoded
        started = len(self.meta_blocks)
        if self.fallback is not None:
            status = FALLBACK
            output, reason, started = decoded[:self.fallback[0]], self.fallback[1], self.fallback[2]
        hazards = [(1, address, self.window_reads.get(address, 0) + self.context_pairs.get(address, 0) - 1)
                   for address in self.held_pairs]
        hazards += [(2, reference.request, reference.literal_end) for reference in self.references]
        return Result(status, output, decoded, reason, self.wbits, self.meta_blocks, self.references, started,
                      (self.reader.pos + 7) // 8, hazards)

    def decode_stream(self):
        reader = self.reader
        self.wbits = read_wbits(reader)
        self.window = (1 << self.wbits) - 16
        if self.wbits > MAX_WBITS:
            self.flag_fallback(None, "WBITS %d above %d" % (self.wbits, MAX_WBITS))
        while True:
            block = MetaBlockStats(len(self.meta_blocks), reader.pos, len(self.output))
            self.meta_blocks.append(block)
            start = 0 if block.index == 0 else block.start_bit
            islast = reader.read(1)
            block.islast = bool(islast)
            if islast and reader.read(1):
                block.kind = "empty"
                reader.align()
                block.header_bits = reader.pos - start
                return
            nibbles = reader.read(2)
            if nibbles == 3:
                self.read_metadata(block, islast)
                block.header_bits = reader.pos - start - 8 * block.metadata_bytes
                if islast:
                    return
                continue
            nibbles += 4
            value = reader.read(4 * nibbles)
            if nibbles > 4 and value >> (4 * nibbles - 4) == 0:
                raise Corrupt("MLEN has a zero last nibble")
            block.mlen = value + 1
            if not islast and reader.read(1):
                block.kind = "uncompressed"
                reader.align()
                block.header_bits = reader.pos - start
                self.copy_uncompressed(block)
                continue
            self.decode_compressed(block, start)
            if islast:
                reader.align()
                return

    def read_metadata(self, block, islast):
        reader = self.reader
        block.kind = "metadata"
        if reader.read(1):
            raise Corrupt("reserved bit set")
        skip_bytes = reader.read(2)
        length = 0
        if skip_bytes:
            value = reader.read(8 * skip_bytes)
            if skip_bytes > 1 and value >> (8 * skip_bytes - 8) == 0:
                raise Corrupt("MSKIPLEN has a zero last byte")
            length = value + 1
        reader.align()
        if islast:
            # the lane ends the object once this header is read, so the bytes may run past the input
            present = (reader.size - reader.pos) // 8
            block.metadata_cut = length > present
            length = min(length, present)
        reader.skip(8 * length)
        block.metadata_bytes = length

    def copy_uncompressed(self, block):
        reader = self.reader
        byte = reader.pos >> 3
        reader.skip(8 * block.mlen)
        self.output += reader.data[byte:byte + block.mlen]
        self.last_from_copy = False
        self.awaiting = None

    def decode_compressed(self, block, start):
        reader = self.reader
        switch_codes = {}
        # previous block type of each category, the current one starts at 0
        block_types = {}
        block_counts = {}
        for category in CATEGORIES:
            count = read_count_code(reader)
            block.nbltypes[category] = count
            limit = {"L": MAX_LITERAL_TYPES, "I": MAX_INSERT_COPY_TYPES, "D": MAX_DISTANCE_TYPES}[category]
            if count > limit:
                self.flag_fallback(block, "NBLTYPES%s %d above %d" % (category, count, limit))
            block_types[category] = 1
            if count >= 2:
                type_code = read_prefix_code(reader, count + 2, "type")
                count_code = read_prefix_code(reader, 26, "count")
                switch_codes[category] = (type_code, count_code)
                self.note_code(block, type_code)
                self.note_code(block, count_code)
                block_counts[category] = read_block_count(reader, count_code)
            else:
                block_counts[category] = 1 << 24

        block.npostfix = reader.read(2)
        block.ndirect = reader.read(4) << block.npostfix
        modes = [reader.read(2) for _ in range(block.nbltypes["L"])]
        block.context_modes = modes

        block.ntreesl = read_count_code(reader)
        if block.ntreesl > MAX_LITERAL_CODES:
            self.flag_fallback(block, "NTREESL %d above %d" % (block.ntreesl, MAX_LITERAL_CODES))
        literal_map = self.read_context_map(block, 64 * block.nbltypes["L"], block.ntreesl)
        block.ntreesd = read_count_code(reader)
        if block.ntreesd > MAX_DISTANCE_CODES:
            self.flag_fallback(block, "NTREESD %d above %d" % (block.ntreesd, MAX_DISTANCE_CODES))
        distance_map = self.read_context_map(block, 4 * block.nbltypes["D"], block.ntreesd)
        block.context_map_writes = (64 * block.nbltypes["L"] + 3) // 4 + block.nbltypes["D"]
        block.table_writes += block.context_map_writes
        block.table_cycles += 2 * block.context_map_writes

        literal_codes = []
        for tree in range(block.ntreesl):
            code = read_prefix_code(reader, 256, "L")
            literal_codes.append(code)
            self.note_table_code(block, code, tree // 4 if tree < MAX_LITERAL_CODES else None)
        insert_codes = []
        for tree in range(block.nbltypes["I"]):
            code = read_prefix_code(reader, 704, "I")
            insert_codes.append(code)
            self.note_table_code(block, code, 4 if tree < MAX_INSERT_COPY_CODES else None)
        distance_alphabet = 16 + block.ndirect + (48 << block.npostfix)
        distance_codes = []
        for tree in range(block.ntreesd):
            code = read_prefix_code(reader, distance_alphabet, "D")
            distance_codes.append(code)
            self.note_table_code(block, code, 5 if tree < MAX_DISTANCE_CODES else None)
        block.header_bits = reader.pos - start
        # the ring counts whole words from the one that holds the header's first bit, and an object
        # starts on a word
        span = reader.pos - start // RING_WORD_BITS * RING_WORD_BITS
        if span > HEADER_RING_BITS:
            self.flag_fallback(block, "header of %d bits from the start of its first ring word does not fit the "
                                      "staging ring" % span)

        # literal context-map rows whose entries differ
        literal_rows_differ = [len(set(literal_map[64 * t:64 * t + 64])) > 1 for t in range(block.nbltypes["L"])]

        current = {"L": 0, "I": 0, "D": 0}

        def switch(category):
            type_code, count_code = switch_codes[category]
            symbol, _ = type_code.decode(reader)
            previous = block_types[category]
            if symbol == 0:
                new = previous
            elif symbol == 1:
                new = (current[category] + 1) % block.nbltypes[category]
            else:
                new = symbol - 2
            block_types[category] = current[category]
            current[category] = new
            block_counts[category] = read_block_count(reader, count_code)
            block.block_switches[category] += 1

        end = block.output_start + block.mlen
        output = self.output
        while len(output) < end:
            if block_counts["I"] == 0:
                switch("I")
            block_counts["I"] -= 1
            symbol, length = insert_codes[current["I"]].decode(reader)
            block.commands += 1
            if length > FIRST_LEVEL_BITS:
                block.second_level += 1
            cell = symbol >> 6
            insert_code = fmt.CELL_INSERT[cell] + ((symbol >> 3) & 7)
            copy_code = fmt.CELL_COPY[cell] + (symbol & 7)
            insert_length = fmt.INSERT_BASE[insert_code] + reader.read(fmt.INSERT_EXTRA[insert_code])
            copy_length = fmt.COPY_BASE[copy_code] + reader.read(fmt.COPY_EXTRA[copy_code])
            if len(output) + insert_length > end:
                raise Corrupt("insert length runs past MLEN")

            for _ in range(insert_length):
                if block_counts["L"] == 0:
                    switch("L")
                block_counts["L"] -= 1
                literal_type = current["L"]
                p1 = output[-1] if output else 0
                p2 = output[-2] if len(output) > 1 else 0
                context = fmt.literal_context(modes[literal_type], p1, p2)
                if self.last_from_copy and literal_rows_differ[literal_type]:
                    block.context_waits += 1
                self.last_from_copy = False
                value, length = literal_codes[literal_map[64 * literal_type + context]].decode(reader)
                if self.awaiting is not None:
                    self.awaiting.literal_end = reader.pos
                    self.awaiting = None
                if length > FIRST_LEVEL_BITS:
                    block.second_level += 1
                output.append(value)
                block.literals += 1
            if len(output) == end:
                break

            if symbol < 128:
                distance_code = 0
                distance = self.distances[0]
            else:
                if block_counts["D"] == 0:
                    switch("D")
                block_counts["D"] -= 1
                distance_context = min(copy_length - 2, 3)
                tree = distance_map[4 * current["D"] + distance_context]
                distance_code, length = distance_codes[tree].decode(reader)
                block.distance_symbols += 1
                if length > FIRST_LEVEL_BITS:
                    block.second_level += 1
                distance = self.decode_distance(reader, distance_code, block)

            max_distance = min(self.window, len(output))
            if distance > max_distance:
                self.dictionary_word(block, copy_length, distance, max_distance, end)
            else:
                self.awaiting = None
                self.note_window(len(output), copy_length, distance, literal_rows_differ[current["L"]])
                if distance_code != 0:
                    self.distances = [distance] + self.distances[:3]
                if len(output) + copy_length > end:
                    raise Corrupt("copy length runs past MLEN")
                if distance <= HISTORY_BYTES:
                    block.copies_near += 1
                else:
                    block.copies_far += 1
                source = len(output) - distance
                if distance >= copy_length:
                    output += output[source:source + copy_length]
                else:
                    for offset in range(copy_length):
                        output.append(output[source + offset])
            self.last_from_copy = True

    def decode_distance(self, reader, code, block):
        if code < 16:
            distance = self.distances[fmt.SHORT_DISTANCE_SLOT[code]] + fmt.SHORT_DISTANCE_OFFSET[code]
            if distance <= 0:
                raise Corrupt("short distance code gives a distance below 1")
            return distance
        if code < 16 + block.ndirect:
            return code - 15
        relative = code - block.ndirect - 16
        extra_bits = 1 + (relative >> (block.npostfix + 1))
        high = relative >> block.npostfix
        low = relative & ((1 << block.npostfix) - 1)
        offset = ((2 + (high & 1)) << extra_bits) - 4
        extra = reader.read(extra_bits)
        return ((offset + extra) << block.npostfix) + low + block.ndirect + 1

    def dictionary_word(self, block, length, distance, max_distance, end):
        if length < 4 or length > 24:
            raise Corrupt("dictionary reference with copy length %d" % length)
        word_id = distance - max_distance - 1
        bits = fmt.NDBITS[length]
        index = word_id & ((1 << bits) - 1)
        transform = word_id >> bits
        if transform > 120:
            raise Corrupt("dictionary transform %d above 120" % transform)
        size = fmt.transformed_length(length, transform)
        position = len(self.output)
        if position + size > end:
            raise Corrupt("dictionary word runs past MLEN")
        request = dictionary_request(length, index, transform)
        if request in self.dictionary:
            data = self.dictionary[request]
            if len(data) != size:
                raise KnownTextMismatch("dictionary table gives %d bytes for request %08x" % (len(data), request))
        else:
            data = self.lookup_known(position, size, length, index, transform)
        reference = DictionaryReference(request, data, position, block.index)
        self.references.append(reference)
        # a suffix of two bytes or more gives the context at once, else the lane awaits the response
        self.awaiting = reference if size >= 2 and len(fmt.TRANSFORMS[transform][2]) < 2 else None
        block.dictionary_references += 1
        self.output += data

    def lookup_known(self, position, size, length, index, transform):
        if self.known is None or position + size > len(self.known):
            raise KnownTextMismatch("dictionary reference at output byte %d has no known text" % position)
        data = bytes(self.known[position:position + size])
        prefix, kind, suffix = fmt.TRANSFORMS[transform]
        if not data.startswith(prefix) or not data.endswith(suffix):
            raise KnownTextMismatch("known text at byte %d disagrees with transform %d" % (position, transform))

        # cross-check the word bytes that the transform keeps unchanged
        body = data[len(prefix):size - len(suffix)]
        known = self.word_knowledge.setdefault((length, index), {})
        first = fmt.omitted_first(kind)
        if kind == fmt.IDENTITY or 3 <= kind <= 20:
            for offset, value in enumerate(body):
                slot = first + offset
                if known.setdefault(slot, value) != value:
                    raise KnownTextMismatch("dictionary word %d/%d seen with two different bytes" % (length, index))
        return data

    def note_window(self, position, length, distance, rows_differ):
        if distance < WINDOW_DISTANCE:
            return
        for pair in range((position - distance) >> 3, ((position + length - 1 - distance) >> 3) + 1):
            address = pair % WINDOW_PAIRS
            self.window_reads[address] = self.window_reads.get(address, 0) + 1
        if distance < length:
            return
        last = position + length - 1 - distance
        pairs = [last >> 3] + ([(last >> 3) - 1] if last % 8 == 0 else [])
        for pair in pairs:
            address = pair % WINDOW_PAIRS
            self.context_pairs[address] = self.context_pairs.get(address, 0) + 1
        # the copy engine's output position at the handover is the copy's position or less
        if rows_differ and (position >> 3) < (last >> 3) + CLEARANCE_PAIRS:
            self.held_pairs.append((last >> 3) % WINDOW_PAIRS)

    def read_context_map(self, block, size, trees):
        reader = self.reader
        if trees < 2:
            return [0] * size
        rle_max = 0
        if reader.read(1):
            rle_max = reader.read(4) + 1
        code = read_prefix_code(reader, trees + rle_max, "map")
        self.note_code(block, code)
        values = []
        while len(values) < size:
            symbol, _ = code.decode(reader)
            if symbol == 0:
                values.append(0)
            elif symbol <= rle_max:
                run = (1 << symbol) + reader.read(symbol)
                if len(values) + run > size:
                    raise Corrupt("context map run past its end")
                values.extend([0] * run)
            else:
                values.append(symbol - rle_max)
        if reader.read(1):
            order = list(range(256))
            for position, index in enumerate(values):
                value = order[index]
                values[position] = value
                if index:
                    del order[index]
                    order.insert(0, value)
        if set(values) != set(range(trees)):
            raise Corrupt("context map does not use every tree index below NTREES")
        return values

    def note_code(self, block, code):
        block.code_lengths += code.positions
        block.longest[code.kind] = max(block.longest.get(code.kind, 0), code.max_length)

    def note_table_code(self, block, code, table):
        self.note_code(block, code)
        if table is None:
            return
        pool = code.pool_entries()
        block.table_writes += code.table_writes()
        # the home table reads and writes back its share of the first level and every pool entry
        share = FIRST_LEVEL_WORDS // (4 if table < 4 else 2)
        block.table_cycles += 2 * (share + pool)
        before = block.pool[table]
        block.pool[table] = before + pool
        if before <= POOL_ENTRIES < block.pool[table]:
            self.flag_fallback(block, "table %d needs %d pool entries" % (table, block.pool[table]))


def decode(stream, known_text=None, dictionary=None, full=True):
    """Decode a stream. Dictionary words come from the table (request word to bytes) or the known text.

    With full set, decoding goes on past a FALLBACK so that every byte can be checked.
    """
    return Decoder(stream, known_text, dictionary, full).run()
