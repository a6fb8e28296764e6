# ============================================================================
# tme_model.py : untimed reference model of the page engine
# ============================================================================

from dataclasses import dataclass, field

# ============================================================================
# Sizes and codes
# ============================================================================

LINE_BYTES       = 64
BEAT_BYTES       = 32
PAGE_LINES       = 64
PAGE_BYTES       = LINE_BYTES * PAGE_LINES
SLICES           = 4
BUCKETS          = 256
WAYS             = 4
MAX_COUNT        = 65535
MAX_COUNT_ECO    = 4095
DICTIONARY_WORDS = 16
DATA_AREA_BYTES  = 4096
HEADER_BYTES     = 32
DESCRIPTOR_BEATS = PAGE_LINES * 8 // BEAT_BYTES
DATA_BEATS       = DATA_AREA_BYTES // BEAT_BYTES
RECORD_BEATS     = 1 + DESCRIPTOR_BEATS + DATA_BEATS
EXTENT_SPACING   = 256
EXTENT_LENGTH    = 255

KIND_ZERO      = 0
KIND_DUPLICATE = 1
KIND_CODED     = 2
KIND_RAW       = 3

CODE_ZERO    = 0
CODE_FULL    = 1
CODE_PARTIAL = 2
CODE_LITERAL = 3

# ============================================================================
# CRC-32C fingerprint
# ============================================================================

CRC_POLYNOMIAL = 0x82F63B78


def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ (CRC_POLYNOMIAL if value & 1 else 0)
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = CRC_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def split_fingerprint(fingerprint):
    slice_number = fingerprint & 0x3
    bucket = (fingerprint >> 2) & 0xFF
    tag = fingerprint >> 10
    return slice_number, bucket, tag


def line_words(line):
    return [int.from_bytes(line[4 * k:4 * k + 4], "little") for k in range(16)]


# ============================================================================
# Bucket table and pointers
# ============================================================================

@dataclass
class Way:
    tag: int = 0
    pointer: int = 0
    count: int = 0
    rank: int = 0


def promote(row, way):
    old_rank = row[way].rank
    for other in row:
        if other.rank < old_rank:
            other.rank += 1
    row[way].rank = 0


def choose_victim(row):
    empty = [w for w in range(WAYS) if row[w].count == 0]
    candidates = empty if empty else range(WAYS)
    return max(candidates, key=lambda w: row[w].rank)


class Slice:
    def __init__(self, extents):
        self.rows = [[Way(rank=w) for w in range(WAYS)] for _ in range(BUCKETS)]
        self.extents = list(extents)
        self.used = 0
        self.lines = 0

    def take_pointer(self):
        if self.extents and self.used == self.extents[0][1]:
            self.extents.pop(0)
            self.used = 0
        if not self.extents:
            return None
        pointer = self.extents[0][0] + self.used
        self.used += 1
        return pointer


def extents_for_slice(slice_number, extent_count):
    return [(k * EXTENT_SPACING, EXTENT_LENGTH)
            for k in range(extent_count) if k % SLICES == slice_number]


# ============================================================================
# Dictionary coder
# ============================================================================

class Dictionary:
    def __init__(self):
        self.clear()

    def clear(self):
        self.entries = [None] * DICTIONARY_WORDS
        self.pointer = 0

    def classify(self, word):
        if word == 0:
            return CODE_ZERO, 0
        for index, entry in enumerate(self.entries):
            if entry == word:
                return CODE_FULL, index
        for index, entry in enumerate(self.entries):
            if entry is not None and entry >> 8 == word >> 8:
                return CODE_PARTIAL, index
        return CODE_LITERAL, 0

    def learn(self, literals):
        for word in literals:
            self.entries[self.pointer] = word
            self.pointer = (self.pointer + 1) % DICTIONARY_WORDS


class Compressor:
    def __init__(self):
        self.dictionary = Dictionary()

    def start_page(self):
        self.dictionary.clear()

    def code_line(self, line):
        words = line_words(line)
        stream = 0
        bits = 0
        for group in (words[:8], words[8:]):
            literals = []
            for word in group:
                code, index = self.dictionary.classify(word)
                if code == CODE_ZERO:
                    value, width = code, 2
                elif code == CODE_FULL:
                    value, width = code | index << 2, 6
                elif code == CODE_PARTIAL:
                    value, width = code | index << 2 | (word & 0xFF) << 6, 14
                else:
                    value, width = code | word << 2, 34
                    literals.append(word)
                stream |= value << bits
                bits += width
            self.dictionary.learn(literals)

        length = (bits + 7) // 8
        if length > LINE_BYTES:
            return bytes(line), True
        return stream.to_bytes(length, "little"), False


class Decompressor:
    def __init__(self):
        self.dictionary = Dictionary()

    def start_page(self):
        self.dictionary.clear()

    def decode_line(self, data, raw):
        if raw:
            words = line_words(data)
            for group in (words[:8], words[8:]):
                literals = [w for w in group
                            if self.dictionary.classify(w)[0] == CODE_LITERAL]
                self.dictionary.learn(literals)
            return bytes(data)

        stream = int.from_bytes(data, "little")
        position = 0

        def take(width):
            nonlocal position
            value = (stream >> position) & ((1 << width) - 1)
            position += width
            return value

        words = []
        for _ in range(2):
            literals = []
            for _ in range(8):
                code = take(2)
                if code == CODE_ZERO:
                    words.append(0)
                elif code == CODE_FULL:
                    words.append(self.dictionary.entries[take(4)])
                elif code == CODE_PARTIAL:
                    index = take(4)
                    words.append((self.dictionary.entries[index] & ~0xFF) | take(8))
                else:
                    word = take(32)
                    words.append(word)
                    literals.append(word)
            self.dictionary.learn(literals)

        if (position + 7) // 8 != len(data):
            raise ValueError("coded length does not match the descriptor")
        return b"".join(w.to_bytes(4, "little") for w in words)


# ============================================================================
# Descriptors and headers
# ============================================================================

def pack_descriptor(kind, inserted, collision, pointer, offset, length):
    return (kind
            | int(inserted) << 2
            | int(collision) << 3
            | pointer << 4
            | offset << 28
            | length << 41)


def unpack_descriptor(value):
    return {
        "kind":      value & 0x3,
        "inserted":  (value >> 2) & 0x1,
        "collision": (value >> 3) & 0x1,
        "pointer":   (value >> 4) & 0xFFFFFF,
        "offset":    (value >> 28) & 0x1FFF,
        "length":    (value >> 41) & 0x7F,
        "reserved":  value >> 48,
    }


KIND_COUNTS   = ("zero_lines", "duplicate_lines", "coded_lines", "raw_lines")
HEADER_FIELDS = KIND_COUNTS + ("inserted_lines", "collision_lines")


def pack_header(data_bytes, counts, page_number, flags=0):
    header = bytearray(HEADER_BYTES)
    header[0:2] = data_bytes.to_bytes(2, "little")
    for position, name in enumerate(HEADER_FIELDS):
        header[2 + position] = counts[name]
    header[8:12] = page_number.to_bytes(4, "little")
    header[12] = flags
    return bytes(header)


def unpack_header(header):
    fields = {"data_bytes": int.from_bytes(header[0:2], "little")}
    for position, name in enumerate(HEADER_FIELDS):
        fields[name] = header[2 + position]
    fields["page_number"] = int.from_bytes(header[8:12], "little")
    fields["flags"] = header[12]
    fields["reserved"] = bytes(header[13:HEADER_BYTES])
    return fields


# ============================================================================
# Page record
# ============================================================================

@dataclass
class LineResult:
    kind: int
    inserted: bool = False
    collision: bool = False
    pointer: int = 0
    offset: int = 0
    length: int = 0
    slice_number: int = -1
    bucket: int = 0
    tag: int = 0
    slice_index: int = -1
    hit_ways: int = 0
    full_row: bool = False
    saturated: bool = False
    no_pointer: bool = False


@dataclass
class PageRecord:
    page_number: int
    header: bytes
    descriptors: list
    data: bytes
    lines: list = field(default_factory=list)

    def beats(self):
        descriptor_bytes = b"".join(d.to_bytes(8, "little") for d in self.descriptors)
        area = self.data + bytes(DATA_AREA_BYTES - len(self.data))
        image = self.header + descriptor_bytes + area
        return [image[k:k + BEAT_BYTES] for k in range(0, len(image), BEAT_BYTES)]


def beat_hex(beat):
    return beat[::-1].hex()


def hex_beat(text):
    return bytes.fromhex(text.strip())[::-1]


# ============================================================================
# Engine
# ============================================================================

class Engine:
    def __init__(self, extent_count=8, max_count=MAX_COUNT):
        self.max_count = max_count
        self.slices = [Slice(extents_for_slice(s, extent_count)) for s in range(SLICES)]
        self.store = {}
        self.store_writes = []
        self.compressor = Compressor()
        self.page_number = 0

    # lookup, verify and replacement of one line
    def deduplicate(self, line):
        line = bytes(line)
        if not any(line):
            return LineResult(KIND_ZERO)

        slice_number, bucket, tag = split_fingerprint(crc32c(line))
        target = self.slices[slice_number]
        result = LineResult(KIND_CODED, slice_number=slice_number, bucket=bucket,
                            tag=tag, slice_index=target.lines)
        target.lines += 1
        row = target.rows[bucket]

        hits = [w for w in range(WAYS) if row[w].count and row[w].tag == tag]
        result.hit_ways = len(hits)
        if hits:
            way = min(hits, key=lambda w: row[w].rank)
            if row[way].count >= self.max_count:
                result.saturated = True
                return result
            if self.store[row[way].pointer] == line:
                row[way].count += 1
                promote(row, way)
                result.kind = KIND_DUPLICATE
                result.pointer = row[way].pointer
                return result
            result.collision = True

        victim = choose_victim(row)
        result.full_row = row[victim].count != 0
        pointer = target.take_pointer()
        if pointer is None:
            result.no_pointer = True
            return result
        row[victim].tag = tag
        row[victim].pointer = pointer
        row[victim].count = 1
        promote(row, victim)
        self.store[pointer] = line
        self.store_writes.append((pointer, line))
        result.inserted = True
        result.pointer = pointer
        return result

    def process_page(self, page):
        if len(page) != PAGE_BYTES:
            raise ValueError("a page is 4096 bytes")

        self.compressor.start_page()
        data = bytearray()
        counts = dict.fromkeys(HEADER_FIELDS, 0)
        results = []
        for index in range(PAGE_LINES):
            line = page[index * LINE_BYTES:(index + 1) * LINE_BYTES]
            result = self.deduplicate(line)
            if result.kind == KIND_CODED:
                coded, raw = self.compressor.code_line(line)
                result.kind = KIND_RAW if raw else KIND_CODED
                result.offset = len(data)
                result.length = len(coded)
                data += coded
            results.append(result)

        for result in results:
            counts[KIND_COUNTS[result.kind]] += 1
            counts["inserted_lines"] += result.inserted
            counts["collision_lines"] += result.collision

        descriptors = [pack_descriptor(r.kind, r.inserted, r.collision, r.pointer,
                                       r.offset, r.length) for r in results]
        header = pack_header(len(data), counts, self.page_number)
        record = PageRecord(self.page_number, header, descriptors, bytes(data), results)
        self.page_number += 1
        return record


# ============================================================================
# Reconstruction from a record
# ============================================================================

def reconstruct_page(beats, store):
    if len(beats) != RECORD_BEATS:
        raise ValueError("a record is 145 beats")

    header = unpack_header(beats[0])
    descriptor_bytes = b"".join(beats[1:1 + DESCRIPTOR_BEATS])
    area = b"".join(beats[1 + DESCRIPTOR_BEATS:])
    decoder = Decompressor()
    lines = []
    appended = 0
    for index in range(PAGE_LINES):
        fields = unpack_descriptor(int.from_bytes(descriptor_bytes[8 * index:8 * index + 8],
                                                  "little"))
        kind = fields["kind"]
        if fields["reserved"]:
            raise ValueError(f"line {index}: descriptor bits [63:48] set")
        if kind in (KIND_ZERO, KIND_DUPLICATE) and (fields["offset"] or fields["length"]):
            raise ValueError(f"line {index}: offset or length on a zero or duplicate line")
        if kind == KIND_ZERO:
            lines.append(bytes(LINE_BYTES))
        elif kind == KIND_DUPLICATE:
            lines.append(store[fields["pointer"]])
        else:
            if fields["offset"] != appended:
                raise ValueError(f"line {index}: offset {fields['offset']} after {appended} bytes")
            chunk = area[fields["offset"]:fields["offset"] + fields["length"]]
            if kind == KIND_RAW and fields["length"] != LINE_BYTES:
                raise ValueError(f"line {index}: raw line of {fields['length']} bytes")
            line = decoder.decode_line(chunk, kind == KIND_RAW)
            if fields["inserted"] and store.get(fields["pointer"]) != line:
                raise ValueError(f"line {index}: shared-store line differs")
            lines.append(line)
            appended += fields["length"]

    tally = dict.fromkeys(HEADER_FIELDS, 0)
    for index in range(PAGE_LINES):
        fields = unpack_descriptor(int.from_bytes(descriptor_bytes[8 * index:8 * index + 8],
                                                  "little"))
        tally[KIND_COUNTS[fields["kind"]]] += 1
        tally["inserted_lines"] += fields["inserted"]
        tally["collision_lines"] += fields["collision"]
    for name in HEADER_FIELDS:
        if header[name] != tally[name]:
            raise ValueError(f"header {name} {header[name]}, descriptors give {tally[name]}")
    if header["flags"] or any(header["reserved"]):
        raise ValueError("header flags or reserved bytes set")
    if header["data_bytes"] != appended:
        raise ValueError(f"header data_bytes {header['data_bytes']}, lines hold {appended}")
    if any(area[appended:]):
        raise ValueError("data area not zero after the last line")
    return b"".join(lines)
