# ============================================================================
# header_parser.py
# Table stream, bit stream and side images
# ============================================================================

import webp_lossless as wl

# ----------------------------------------------------------------------------
# Stream limits
# ----------------------------------------------------------------------------

MAX_ROOT_BITS = 8
POOL_TABLE_ENTRIES = 1536
MAX_WIDTH = 2048
HARDWARE_CACHE_BITS = 10

RECORD_IMAGE = 1
RECORD_TABLE = 2
RECORD_PALETTE = 3
RECORD_ENTROPY_ROW = 4

ENTRY_LEAF = 0
ENTRY_LINK = 1
ENTRY_INVALID = 2

CLASS_VALUE = 0
CLASS_PREFIX = 1
CLASS_CACHE = 2

REASON_WIDTH = 1
REASON_TABLE = 2
REASON_CACHE = 4

SIDE_BASE = 0x0001_0000


def round_up(value, unit):
    return (value + unit - 1) // unit * unit


# ----------------------------------------------------------------------------
# Pool entries
# ----------------------------------------------------------------------------

def leaf_entry(code_index, symbol, length):
    if code_index == wl.DISTANCE:
        base, extra = wl.prefix_base(symbol)
        kind, value = CLASS_PREFIX, base
    elif code_index == wl.GREEN and symbol >= 256 + wl.LENGTH_PREFIXES:
        kind, value, extra = CLASS_CACHE, symbol - 256 - wl.LENGTH_PREFIXES, 0
    elif code_index == wl.GREEN and symbol >= 256:
        base, extra = wl.prefix_base(symbol - 256)
        kind, value = CLASS_PREFIX, base
    else:
        kind, value, extra = CLASS_VALUE, symbol, 0
    return (ENTRY_LEAF << 37) | (length << 33) | (kind << 31) | (extra << 26) | value


def link_entry(root_bits, second_bits, address):
    return (ENTRY_LINK << 37) | (root_bits << 33) | (second_bits << 30) | address


INVALID_ENTRY = ENTRY_INVALID << 37


# ----------------------------------------------------------------------------
# Table builder
# ----------------------------------------------------------------------------

class CodeTable:
    def __init__(self):
        self.root_bits = 0
        self.root = []                # entries; link slots stay invalid until placed
        self.links = []               # (root index, table number, table bits)
        self.second = []              # list of second-level tables (lists of entries)


def next_table_bits(count, length, root_bits):
    left = 1 << (length - root_bits)
    while length < wl.MAX_CODE_LENGTH:
        left -= count[length]
        if left <= 0:
            break
        length += 1
        left <<= 1
    return length - root_bits


def build_code_table(lengths, code_index):
    """Root table of min(longest code, 8) bits and second-level tables sized per
    subtree, in the order and sizes of libwebp's table builder."""
    table = CodeTable()
    used = [s for s, n in enumerate(lengths) if n]

    # single symbol, no bits consumed
    if len(used) == 1:
        table.root = [leaf_entry(code_index, used[0], 0)]
        return table

    longest = max(lengths[s] for s in used)
    root_bits = min(longest, MAX_ROOT_BITS)
    table.root_bits = root_bits
    table.root = [INVALID_ENTRY] * (1 << root_bits)
    count = [0] * (wl.MAX_CODE_LENGTH + 1)
    for symbol in used:
        count[lengths[symbol]] += 1

    ordered = wl.canonical_codes(lengths)
    low = -1
    current = None
    for symbol, code in ordered:
        length = lengths[symbol]
        key = wl.reverse_bits(code, length)

        # root leaf, replicated over the unused high bits
        if length <= root_bits:
            for index in range(key, 1 << root_bits, 1 << length):
                table.root[index] = leaf_entry(code_index, symbol, length)
            count[length] -= 1
            continue

        # new subtree under one root entry
        prefix = key & ((1 << root_bits) - 1)
        if prefix != low:
            bits = next_table_bits(count, length, root_bits)
            current = [INVALID_ENTRY] * (1 << bits)
            table.second.append(current)
            table.links.append((prefix, len(table.second) - 1, bits))
            low = prefix
        step = 1 << (length - root_bits)
        for index in range(key >> root_bits, len(current), step):
            current[index] = leaf_entry(code_index, symbol, length)
        count[length] -= 1
    return table


# ----------------------------------------------------------------------------
# Group layout
# ----------------------------------------------------------------------------

class PoolLayout:
    def __init__(self):
        self.bank0 = []               # root tables, every group in index order
        self.bank1 = []               # second-level tables
        self.group_root = []          # bank-0 address of each group
        self.group_bank1 = []         # (address, count) of each group's bank-1 part
        self.directory = []           # group directory entry of each group
        self.code_tables = []         # per group, five CodeTable


def layout_pool(groups):
    layout = PoolLayout()
    for lengths in groups:
        tables = [build_code_table(lengths[i], i) for i in range(5)]
        layout.code_tables.append(tables)
        root_base = len(layout.bank0)
        bank1_base = len(layout.bank1)
        entry = root_base & 0x7FF
        for i, table in enumerate(tables):
            entry |= table.root_bits << (11 + 4 * i)
            root = list(table.root)
            second_address = []
            for second in table.second:
                second_address.append(len(layout.bank1))
                layout.bank1.extend(second)
            for prefix, number, bits in table.links:
                root[prefix] = link_entry(table.root_bits, bits, second_address[number] & 0x7FF)
            layout.bank0.extend(root)
        layout.group_root.append(root_base)
        layout.group_bank1.append((bank1_base, len(layout.bank1) - bank1_base))
        layout.directory.append(entry)
    return layout


# ----------------------------------------------------------------------------
# Parsed image
# ----------------------------------------------------------------------------

class ParsedImage:
    def __init__(self):
        self.decoded = None
        self.records = []             # 64-bit table-stream words
        self.bits = []                # (tdata, tkeep) of the bit stream
        self.side = {}                # byte address -> 32-bit word
        self.predictor_base = 0
        self.cross_base = 0
        self.software = 0             # SOFTWARE_REASON bits
        self.root_entries = 0
        self.second_entries = 0
        self.layout = None


def side_image(parsed, transform, base):
    pitch = round_up(transform.image_width * 4, 16)
    for row in range(transform.image_height):
        for column in range(transform.image_width):
            pixel = transform.image[row * transform.image_width + column]
            parsed.side[base + row * pitch + 4 * column] = pixel
    return base + pitch * transform.image_height


def parse(data, side_base=SIDE_BASE):
    """Returns the ParsedImage and the next free side-buffer address."""
    parsed = ParsedImage()
    image = wl.decode(data, lenient=True)
    parsed.decoded = image
    main = image.main

    # side images in the shared buffer
    next_base = side_base
    transform_bits = {}
    for transform in image.transforms:
        transform_bits[transform.kind] = transform.bits
        if transform.kind == wl.PREDICTOR:
            parsed.predictor_base = next_base
            next_base = round_up(side_image(parsed, transform, next_base), 16)
        elif transform.kind == wl.CROSS_COLOR:
            parsed.cross_base = next_base
            next_base = round_up(side_image(parsed, transform, next_base), 16)

    # pool layout and software path
    layout = layout_pool(main.groups)
    parsed.layout = layout
    parsed.root_entries = len(layout.bank0)
    parsed.second_entries = len(layout.bank1)
    if image.width > MAX_WIDTH:
        parsed.software |= REASON_WIDTH
    if parsed.root_entries > POOL_TABLE_ENTRIES or parsed.second_entries > POOL_TABLE_ENTRIES:
        parsed.software |= REASON_TABLE
    if main.cache_bits > HARDWARE_CACHE_BITS:
        parsed.software |= REASON_CACHE

    # IMAGE record
    palette = next((t.palette for t in image.transforms if t.kind == wl.COLOR_INDEXING), None)
    header = (RECORD_IMAGE << 60) | ((image.width - 1) & 0xFFF) | ((image.height - 1) << 14)
    header |= main.cache_bits << 28
    header |= len(image.transforms) << 32
    for slot, transform in enumerate(image.transforms):
        header |= transform.kind << (35 + 2 * slot)
    header |= transform_bits.get(wl.PREDICTOR, 0) << 43
    header |= transform_bits.get(wl.CROSS_COLOR, 0) << 47
    header |= transform_bits.get(wl.COLOR_INDEXING, 0) << 51
    if image.width > MAX_WIDTH:
        header |= 1 << 53
    word1 = len(palette) if palette else 0
    word1 |= min(parsed.root_entries, 0xFFF) << 9
    word1 |= min(parsed.second_entries, 0xFFF) << 21
    word1 |= main.entropy_bits << 33
    word1 |= main.entropy_width << 37
    word2 = parsed.predictor_base | (parsed.cross_base << 32)
    word3 = layout.directory[0] if main.entropy_bits == 0 else 0
    parsed.records = [header, word1, word2, word3]

    # tables, palette and entropy rows
    if not parsed.software:
        for group, root_base in enumerate(layout.group_root):
            size = (layout.group_root[group + 1] if group + 1 < len(layout.group_root)
                    else len(layout.bank0)) - root_base
            parsed.records.append((RECORD_TABLE << 60) | (root_base << 48) | (size << 32))
            parsed.records.extend(layout.bank0[root_base:root_base + size])
            base1, size1 = layout.group_bank1[group]
            if size1:
                parsed.records.append((RECORD_TABLE << 60) | (1 << 59) | (base1 << 48) | (size1 << 32))
                parsed.records.extend(layout.bank1[base1:base1 + size1])
        if palette:
            parsed.records.append((RECORD_PALETTE << 60) | (len(palette) << 32))
            for i in range(0, len(palette), 2):
                pair = palette[i:i + 2] + [0]
                parsed.records.append(pair[0] | (pair[1] << 32))
        if main.entropy_bits:
            for row in range(wl.div_round_up(main.height, main.entropy_bits)):
                parsed.records.append((RECORD_ENTROPY_ROW << 60) | row | (main.entropy_width << 32))
                for column in range(main.entropy_width):
                    group = main.entropy_image[row * main.entropy_width + column]
                    parsed.records.append(layout.directory[group])

    # bit stream from the first pixel symbol, bit 0 of word 0
    payload = image.payload
    total_bits = len(payload) * 8 - main.data_start
    aligned = (int.from_bytes(payload, "little") >> main.data_start)
    byte_count = (total_bits + 7) // 8
    aligned_bytes = aligned.to_bytes(max(byte_count, 1), "little")[:byte_count]
    for offset in range(0, max(byte_count, 1), 8):
        chunk = aligned_bytes[offset:offset + 8]
        parsed.bits.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1))
    return parsed, next_base
