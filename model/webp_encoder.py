# ============================================================================
# webp_encoder.py
# WebP lossless writer for crafted residual images
# ============================================================================

import heapq
import struct

import webp_lossless as wl

# ----------------------------------------------------------------------------
# Bit writer
# ----------------------------------------------------------------------------

class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0

    def write(self, value, bits):
        if value >> bits:
            raise ValueError("value %d does not fit in %d bits" % (value, bits))
        self.value |= value << self.count
        self.count += bits

    def data(self):
        return self.value.to_bytes((self.count + 7) // 8, "little")


# ----------------------------------------------------------------------------
# Code lengths
# ----------------------------------------------------------------------------

def huffman_lengths(counts, limit):
    """Code lengths for the nonzero counts, no longer than limit."""
    used = [s for s, c in enumerate(counts) if c]
    lengths = [0] * len(counts)
    if len(used) == 1:
        lengths[used[0]] = 1
        return lengths
    weights = [counts[s] for s in used]
    while True:
        heap = [(w, i, [i]) for i, w in enumerate(weights)]
        heapq.heapify(heap)
        depth = [0] * len(used)
        order = len(used)
        while len(heap) > 1:
            w1, _, a = heapq.heappop(heap)
            w2, _, b = heapq.heappop(heap)
            for i in a + b:
                depth[i] += 1
            heapq.heappush(heap, (w1 + w2, order, a + b))
            order += 1
        if max(depth) <= limit:
            break
        # Flattening the weights shortens the deepest codes; repeat until they fit.
        weights = [(w >> 1) + 1 for w in weights]
    for i, symbol in enumerate(used):
        lengths[symbol] = depth[i]
    return lengths


def code_map(lengths):
    """symbol -> (reversed code, length), ready to write LSB first."""
    return {s: (wl.reverse_bits(c, lengths[s]), lengths[s]) for s, c in wl.canonical_codes(lengths)}


def run_length_codes(lengths):
    """Code-length symbols with their extra bits: (symbol, extra value, extra bits)."""
    items = []
    i = 0
    previous = 8
    while i < len(lengths):
        value = lengths[i]
        run = 1
        while i + run < len(lengths) and lengths[i + run] == value:
            run += 1
        if value == 0 and run >= 3:
            take = min(run, 138)
            items.append((18, take - 11, 7) if take >= 11 else (17, take - 3, 3))
            i += take
            continue
        if value != 0 and value == previous and run >= 3:
            take = min(run, 6)
            items.append((16, take - 3, 2))
            i += take
            continue
        items.append((value, 0, 0))
        if value:
            previous = value
        i += 1
    return items


def write_code(writer, lengths, alphabet_size, simple=True):
    used = [s for s, n in enumerate(lengths) if n]

    # simple code length code
    if simple and 1 <= len(used) <= 2 and all(s < 256 for s in used) and (len(used) == 1 or all(lengths[s] == 1 for s in used)):
        writer.write(1, 1)
        writer.write(len(used) - 1, 1)
        if used[0] < 2:
            writer.write(0, 1)
            writer.write(used[0], 1)
        else:
            writer.write(1, 1)
            writer.write(used[0], 8)
        if len(used) == 2:
            writer.write(used[1], 8)
        return

    # normal code length code
    writer.write(0, 1)
    items = run_length_codes(list(lengths) + [0] * (alphabet_size - len(lengths)))
    counts = [0] * 19
    for symbol, _, _ in items:
        counts[symbol] += 1
    length_lengths = huffman_lengths(counts, 7)
    last = max(i for i, s in enumerate(wl.CODE_LENGTH_ORDER) if length_lengths[s])
    count = max(last + 1, 4)
    writer.write(count - 4, 4)
    for i in range(count):
        writer.write(length_lengths[wl.CODE_LENGTH_ORDER[i]], 3)
    writer.write(0, 1)
    single = sum(1 for n in length_lengths if n) == 1
    codes = code_map(length_lengths)
    for symbol, extra_value, extra_bits in items:
        if not single:
            writer.write(*codes[symbol])
        writer.write(extra_value, extra_bits)


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------

def prefix_encode(value):
    """(prefix, extra bits, extra value) of a length or distance code."""
    n = value - 1
    if n < 4:
        return n, 0, 0
    high = n.bit_length() - 1
    second = (n >> (high - 1)) & 1
    extra = high - 1
    return 2 * high + second, extra, n & ((1 << extra) - 1)


def distance_code(distance, width, plain=False):
    if not plain:
        for code in range(1, 121):
            if wl.map_distance(code, width) == distance:
                return code
    return distance + 120


def literal_tokens(pixels):
    return [("literal", p) for p in pixels]


def greedy_tokens(pixels, width, cache_bits=0, min_length=3, max_distance=1 << 20, max_length=4096):
    """Plain LZ77 with an optional color cache, for images without a token plan."""
    tokens = []
    cache = [None] * (1 << cache_bits) if cache_bits else None
    last_seen = {}
    position = 0
    while position < len(pixels):
        best_length = 0
        best_distance = 0
        key = tuple(pixels[position:position + min_length])
        for start in reversed(last_seen.get(key, [])[-16:]):
            distance = position - start
            if distance > max_distance:
                break
            length = 0
            while (position + length < len(pixels) and length < max_length
                   and pixels[start + length] == pixels[position + length]):
                length += 1
            if length > best_length:
                best_length, best_distance = length, distance
        if best_length >= min_length:
            new = pixels[position:position + best_length]
            tokens.append(("copy", best_length, best_distance))
        else:
            pixel = pixels[position]
            index = wl.cache_index(pixel, cache_bits) if cache_bits else 0
            if cache is not None and cache[index] == pixel:
                tokens.append(("cache", index))
            else:
                tokens.append(("literal", pixel))
            new = [pixel]
        for i in range(len(new)):
            key = tuple(pixels[position + i:position + i + min_length])
            last_seen.setdefault(key, []).append(position + i)
            if cache is not None:
                cache[wl.cache_index(new[i], cache_bits)] = new[i]
        position += len(new)
    return tokens


# ----------------------------------------------------------------------------
# Entropy-coded image
# ----------------------------------------------------------------------------

class CodedSpec:
    def __init__(self, width, height, tokens, cache_bits=0, entropy_bits=0, entropy_groups=None,
                 lengths=None, plain_distances=False):
        self.width = width
        self.height = height
        self.tokens = tokens
        self.cache_bits = cache_bits
        self.entropy_bits = entropy_bits
        self.entropy_groups = entropy_groups  # group of each block, row-major
        self.lengths = lengths or {}          # (group, code) -> code lengths that replace the built ones
        self.plain_distances = plain_distances


def token_symbols(spec):
    """Per token: group and the list of (code, symbol, extra value, extra bits)."""
    entropy_width = wl.div_round_up(spec.width, spec.entropy_bits) if spec.entropy_bits else 0
    position = 0
    result = []
    for token in spec.tokens:
        group = 0
        if spec.entropy_bits:
            x = position % spec.width
            y = position // spec.width
            group = spec.entropy_groups[(y >> spec.entropy_bits) * entropy_width + (x >> spec.entropy_bits)]
        if token[0] == "literal":
            argb = token[1]
            symbols = [(wl.GREEN, (argb >> 8) & 0xFF, 0, 0), (wl.RED, (argb >> 16) & 0xFF, 0, 0),
                       (wl.BLUE, argb & 0xFF, 0, 0), (wl.ALPHA, argb >> 24, 0, 0)]
            position += 1
        elif token[0] == "copy":
            length, distance = token[1], token[2]
            prefix, extra, value = prefix_encode(length)
            symbols = [(wl.GREEN, 256 + prefix, value, extra)]
            code = token[3] if len(token) > 3 else distance_code(distance, spec.width, spec.plain_distances)
            prefix, extra, value = prefix_encode(code)
            symbols.append((wl.DISTANCE, prefix, value, extra))
            position += length
        elif token[0] == "cache":
            symbols = [(wl.GREEN, 256 + wl.LENGTH_PREFIXES + token[1], 0, 0)]
            position += 1
        else:
            symbols = [(None, None, token[1], token[2])]
        result.append((group, symbols))
    return result


def write_coded_image(writer, spec, is_main):
    # color cache
    if spec.cache_bits:
        writer.write(1, 1)
        writer.write(spec.cache_bits, 4)
    else:
        writer.write(0, 1)

    # meta prefix codes
    groups = 1
    if is_main:
        if spec.entropy_bits:
            writer.write(1, 1)
            writer.write(spec.entropy_bits - 2, 3)
            entropy_width = wl.div_round_up(spec.width, spec.entropy_bits)
            entropy_height = wl.div_round_up(spec.height, spec.entropy_bits)
            pixels = [g << 8 for g in spec.entropy_groups]
            sub = CodedSpec(entropy_width, entropy_height, literal_tokens(pixels))
            write_coded_image(writer, sub, False)
            groups = max(spec.entropy_groups) + 1
        else:
            writer.write(0, 1)

    # prefix codes
    cache_size = (1 << spec.cache_bits) if spec.cache_bits else 0
    alphabet = (256 + wl.LENGTH_PREFIXES + cache_size, 256, 256, 256, 40)
    per_token = token_symbols(spec)
    counts = [[[0] * size for size in alphabet] for _ in range(groups)]
    for group, symbols in per_token:
        for code, symbol, _, _ in symbols:
            if code is not None:
                counts[group][code][symbol] += 1
    maps = []
    for group in range(groups):
        group_maps = []
        for code in range(5):
            lengths = spec.lengths.get((group, code))
            if lengths is None:
                if not any(counts[group][code]):
                    counts[group][code][0] = 1
                lengths = huffman_lengths(counts[group][code], wl.MAX_CODE_LENGTH)
            write_code(writer, lengths, alphabet[code])
            used = [s for s, n in enumerate(lengths) if n]
            group_maps.append({used[0]: (0, 0)} if len(used) == 1 else code_map(lengths))
        maps.append(group_maps)

    # pixel data
    for group, symbols in per_token:
        for code, symbol, extra_value, extra_bits in symbols:
            if code is not None:
                writer.write(*maps[group][code][symbol])
            writer.write(extra_value, extra_bits)


# ----------------------------------------------------------------------------
# File
# ----------------------------------------------------------------------------

class Transform:
    def __init__(self, kind, bits=0, image=None, palette=None):
        self.kind = kind
        self.bits = bits              # block bits of predictor and cross-color
        self.image = image            # sub-image pixels, row-major
        self.palette = palette


def encode(width, height, transforms, main, alpha_hint=1):
    """VP8L file from transforms in bitstream order and the main-image spec,
    whose tokens are in the residual (coded) domain."""
    writer = BitWriter()
    writer.write(0x2F, 8)
    writer.write(width - 1, 14)
    writer.write(height - 1, 14)
    writer.write(alpha_hint, 1)
    writer.write(0, 3)

    current = width
    for transform in transforms:
        writer.write(1, 1)
        writer.write(transform.kind, 2)
        if transform.kind in (wl.PREDICTOR, wl.CROSS_COLOR):
            writer.write(transform.bits - 2, 3)
            sub_width = wl.div_round_up(current, transform.bits)
            sub_height = wl.div_round_up(height, transform.bits)
            if len(transform.image) != sub_width * sub_height:
                raise ValueError("sub-image size does not match %dx%d" % (sub_width, sub_height))
            write_coded_image(writer, CodedSpec(sub_width, sub_height, literal_tokens(transform.image)), False)
        elif transform.kind == wl.COLOR_INDEXING:
            palette = transform.palette
            writer.write(len(palette) - 1, 8)
            deltas = [palette[0]] + [subtract_pixels(palette[i], palette[i - 1]) for i in range(1, len(palette))]
            write_coded_image(writer, CodedSpec(len(palette), 1, literal_tokens(deltas)), False)
            size = len(palette)
            bundle = 3 if size <= 2 else 2 if size <= 4 else 1 if size <= 16 else 0
            current = wl.div_round_up(current, bundle)
    writer.write(0, 1)
    write_coded_image(writer, main, True)
    return riff(writer.data())


def subtract_pixels(a, b):
    result = 0
    for shift in (0, 8, 16, 24):
        result |= ((((a >> shift) & 0xFF) - ((b >> shift) & 0xFF)) & 0xFF) << shift
    return result


def riff(payload):
    chunk = b"VP8L" + struct.pack("<I", len(payload)) + payload + (b"\0" if len(payload) & 1 else b"")
    return b"RIFF" + struct.pack("<I", 4 + len(chunk)) + b"WEBP" + chunk


def coded_width(width, transforms):
    for transform in transforms:
        if transform.kind == wl.COLOR_INDEXING:
            size = len(transform.palette)
            width = wl.div_round_up(width, 3 if size <= 2 else 2 if size <= 4 else 1 if size <= 16 else 0)
    return width
