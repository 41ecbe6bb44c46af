# ============================================================================
# webp_lossless.py
# WebP lossless decoder with intermediate results
# ============================================================================

import struct

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PREDICTOR = 0
CROSS_COLOR = 1
SUBTRACT_GREEN = 2
COLOR_INDEXING = 3

GREEN = 0
RED = 1
BLUE = 2
ALPHA = 3
DISTANCE = 4
CODE_NAMES = ("green", "red", "blue", "alpha", "distance")

LENGTH_PREFIXES = 24
CODE_LENGTH_ORDER = (17, 18, 0, 1, 2, 3, 4, 5, 16, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15)
MAX_CODE_LENGTH = 15
CACHE_MULTIPLIER = 0x1E35A7BD

# decode error codes
ERROR_HEADER = 0
ERROR_INVALID_CODE = 1
ERROR_COPY_BEFORE_START = 2
ERROR_COPY_PAST_END = 3
ERROR_TRUNCATED = 4

DISTANCE_MAP = (
    (0, 1), (1, 0), (1, 1), (-1, 1), (0, 2), (2, 0), (1, 2),
    (-1, 2), (2, 1), (-2, 1), (2, 2), (-2, 2), (0, 3), (3, 0),
    (1, 3), (-1, 3), (3, 1), (-3, 1), (2, 3), (-2, 3), (3, 2),
    (-3, 2), (0, 4), (4, 0), (1, 4), (-1, 4), (4, 1), (-4, 1),
    (3, 3), (-3, 3), (2, 4), (-2, 4), (4, 2), (-4, 2), (0, 5),
    (3, 4), (-3, 4), (4, 3), (-4, 3), (5, 0), (1, 5), (-1, 5),
    (5, 1), (-5, 1), (2, 5), (-2, 5), (5, 2), (-5, 2), (4, 4),
    (-4, 4), (3, 5), (-3, 5), (5, 3), (-5, 3), (0, 6), (6, 0),
    (1, 6), (-1, 6), (6, 1), (-6, 1), (2, 6), (-2, 6), (6, 2),
    (-6, 2), (4, 5), (-4, 5), (5, 4), (-5, 4), (3, 6), (-3, 6),
    (6, 3), (-6, 3), (0, 7), (7, 0), (1, 7), (-1, 7), (5, 5),
    (-5, 5), (7, 1), (-7, 1), (4, 6), (-4, 6), (6, 4), (-6, 4),
    (2, 7), (-2, 7), (7, 2), (-7, 2), (3, 7), (-3, 7), (7, 3),
    (-7, 3), (5, 6), (-5, 6), (6, 5), (-6, 5), (8, 0), (4, 7),
    (-4, 7), (7, 4), (-7, 4), (8, 1), (8, 2), (6, 6), (-6, 6),
    (8, 3), (5, 7), (-5, 7), (7, 5), (-7, 5), (8, 4), (6, 7),
    (-6, 7), (7, 6), (-7, 6), (8, 5), (7, 7), (-7, 7), (8, 6),
    (8, 7),
)


class DecodeError(Exception):
    def __init__(self, code, message):
        super().__init__(message)
        self.code = code


# ----------------------------------------------------------------------------
# Small functions
# ----------------------------------------------------------------------------

def div_round_up(value, bits):
    return (value + (1 << bits) - 1) >> bits


def prefix_base(prefix):
    """Base value and extra-bit count of a length or distance prefix."""
    if prefix < 4:
        return prefix + 1, 0
    extra = (prefix - 2) >> 1
    return ((2 + (prefix & 1)) << extra) + 1, extra


def map_distance(code, width):
    if code > 120:
        return code - 120
    dx, dy = DISTANCE_MAP[code - 1]
    return max(dx + dy * width, 1)


def cache_index(color, bits):
    return ((color * CACHE_MULTIPLIER) & 0xFFFFFFFF) >> (32 - bits)


def add_pixels(a, b):
    return (((a & 0xFF00FF00) + (b & 0xFF00FF00)) & 0xFF00FF00) | \
           (((a & 0x00FF00FF) + (b & 0x00FF00FF)) & 0x00FF00FF)


def green_of(pixel):
    return (pixel >> 8) & 0xFF


# ----------------------------------------------------------------------------
# Bit reader
# ----------------------------------------------------------------------------

class BitReader:
    def __init__(self, data, position=0, limit=None):
        self.data = bytes(data)
        self.position = position
        self.limit = len(data) * 8 if limit is None else limit

    def read(self, count):
        if self.position + count > self.limit:
            raise DecodeError(ERROR_TRUNCATED, "read past the end of the stream")
        first = self.position >> 3
        window = int.from_bytes(self.data[first:first + 4], "little")
        if count > 24:
            window = int.from_bytes(self.data[first:first + 8], "little")
        bits = (window >> (self.position & 7)) & ((1 << count) - 1)
        self.position += count
        return bits


# ----------------------------------------------------------------------------
# Prefix codes
# ----------------------------------------------------------------------------

class PrefixCode:
    """Canonical code from code lengths, read MSB of the code first."""

    def __init__(self, lengths, allow_incomplete=False):
        self.lengths = list(lengths)
        used = [s for s, n in enumerate(self.lengths) if n]
        self.single = used[0] if len(used) == 1 else None
        self.codes = {}
        self.max_length = max(self.lengths) if used else 0
        if not used:
            raise DecodeError(ERROR_HEADER, "empty prefix code")
        if self.single is not None:
            return

        kraft = sum(1 << (MAX_CODE_LENGTH - self.lengths[s]) for s in used)
        if kraft > 1 << MAX_CODE_LENGTH:
            raise DecodeError(ERROR_HEADER, "over-subscribed prefix code")
        if kraft < 1 << MAX_CODE_LENGTH and not allow_incomplete:
            raise DecodeError(ERROR_HEADER, "incomplete prefix code")
        self.complete = kraft == 1 << MAX_CODE_LENGTH

        for symbol, code in canonical_codes(self.lengths):
            self.codes[(self.lengths[symbol], code)] = symbol

    def read(self, reader):
        if self.single is not None:
            return self.single
        code = 0
        for length in range(1, self.max_length + 1):
            code = (code << 1) | reader.read(1)
            symbol = self.codes.get((length, code))
            if symbol is not None:
                return symbol
        raise DecodeError(ERROR_INVALID_CODE, "bit pattern matches no code")


def canonical_codes(lengths):
    """(symbol, code) pairs in canonical order: by length, then symbol."""
    order = sorted((n, s) for s, n in enumerate(lengths) if n)
    code = 0
    previous = 0
    result = []
    for length, symbol in order:
        code <<= length - previous
        previous = length
        result.append((symbol, code))
        code += 1
    return result


def reverse_bits(value, count):
    result = 0
    for _ in range(count):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def read_code_lengths(reader, alphabet_size):
    simple = reader.read(1)
    lengths = [0] * alphabet_size

    # simple code length code
    if simple:
        symbols = reader.read(1) + 1
        first_bits = 8 if reader.read(1) else 1
        picked = [reader.read(first_bits)]
        if symbols == 2:
            picked.append(reader.read(8))
        for symbol in picked:
            if symbol >= alphabet_size:
                raise DecodeError(ERROR_HEADER, "simple code symbol outside the alphabet")
            lengths[symbol] = 1
        return lengths

    # normal code length code
    count = 4 + reader.read(4)
    length_code_lengths = [0] * 19
    for i in range(count):
        length_code_lengths[CODE_LENGTH_ORDER[i]] = reader.read(3)
    length_code = PrefixCode(length_code_lengths)

    if reader.read(1):
        length_bits = 2 + 2 * reader.read(3)
        max_symbol = 2 + reader.read(length_bits)
        if max_symbol > alphabet_size:
            raise DecodeError(ERROR_HEADER, "max_symbol above the alphabet size")
    else:
        max_symbol = alphabet_size

    symbol = 0
    previous = 8
    while symbol < alphabet_size:
        if max_symbol == 0:
            break
        max_symbol -= 1
        code_length = length_code.read(reader)
        if code_length < 16:
            lengths[symbol] = code_length
            symbol += 1
            if code_length:
                previous = code_length
            continue
        extra, offset = ((2, 3), (3, 3), (7, 11))[code_length - 16]
        repeat = reader.read(extra) + offset
        if symbol + repeat > alphabet_size:
            raise DecodeError(ERROR_HEADER, "code length repeat past the alphabet")
        fill = previous if code_length == 16 else 0
        for _ in range(repeat):
            lengths[symbol] = fill
            symbol += 1
    return lengths


# ----------------------------------------------------------------------------
# Entropy-coded image
# ----------------------------------------------------------------------------

class CodedImage:
    """One entropy-coded image with everything the engine needs from it."""

    def __init__(self):
        self.width = 0
        self.height = 0
        self.cache_bits = 0
        self.entropy_bits = 0
        self.entropy_width = 0
        self.entropy_image = None
        self.groups = []              # per group, five code-length lists
        self.data_start = 0           # bit position of the first pixel symbol
        self.data_end = 0
        self.symbols = []             # (position, group, code, symbol, extra value)
        self.tokens = []              # ("literal", argb) / ("copy", length, distance) / ("cache", index)
        self.pixels = []              # residual (entropy-coded) image, row-major
        self.error = None             # DecodeError raised in the pixel data, if any


def read_coded_image(reader, width, height, is_main, lenient=False):
    image = CodedImage()
    image.width = width
    image.height = height

    # color cache
    if reader.read(1):
        image.cache_bits = reader.read(4)
        if not 1 <= image.cache_bits <= 11:
            raise DecodeError(ERROR_HEADER, "color cache bits out of range")

    # meta prefix codes
    groups_needed = 1
    if is_main and reader.read(1):
        image.entropy_bits = reader.read(3) + 2
        image.entropy_width = div_round_up(width, image.entropy_bits)
        entropy_height = div_round_up(height, image.entropy_bits)
        sub = read_coded_image(reader, image.entropy_width, entropy_height, False)
        image.entropy_image = [(p >> 8) & 0xFFFF for p in sub.pixels]
        groups_needed = max(image.entropy_image) + 1

    # prefix code groups
    cache_size = (1 << image.cache_bits) if image.cache_bits else 0
    alphabet = (256 + LENGTH_PREFIXES + cache_size, 256, 256, 256, 40)
    codes = []
    for _ in range(groups_needed):
        lengths = [read_code_lengths(reader, size) for size in alphabet]
        image.groups.append(lengths)
        codes.append([PrefixCode(n, allow_incomplete=lenient and is_main) for n in lengths])

    image.data_start = reader.position
    try:
        decode_pixels(reader, image, codes)
    except DecodeError as error:
        if not (is_main and lenient):
            raise
        image.error = error
    image.data_end = reader.position
    return image


def decode_pixels(reader, image, codes):
    width = image.width
    total = width * image.height
    cache = [0] * (1 << image.cache_bits) if image.cache_bits else None
    pixels = image.pixels
    symbols = image.symbols
    tokens = image.tokens

    def group_at(position):
        if image.entropy_image is None:
            return 0
        x = position % width
        y = position // width
        bits = image.entropy_bits
        return image.entropy_image[(y >> bits) * image.entropy_width + (x >> bits)]

    while len(pixels) < total:
        position = len(pixels)
        group = group_at(position)
        code = codes[group]
        symbol = code[GREEN].read(reader)
        symbols.append((position, group, GREEN, symbol, 0))

        # literal
        if symbol < 256:
            red = code[RED].read(reader)
            symbols.append((position, group, RED, red, 0))
            blue = code[BLUE].read(reader)
            symbols.append((position, group, BLUE, blue, 0))
            alpha = code[ALPHA].read(reader)
            symbols.append((position, group, ALPHA, alpha, 0))
            argb = (alpha << 24) | (red << 16) | (symbol << 8) | blue
            tokens.append(("literal", argb))
            new_pixels = [argb]

        # backward copy
        elif symbol < 256 + LENGTH_PREFIXES:
            base, extra = prefix_base(symbol - 256)
            extra_value = reader.read(extra)
            length = base + extra_value
            symbols[-1] = (position, group, GREEN, symbol, extra_value)
            distance_symbol = code[DISTANCE].read(reader)
            base, extra = prefix_base(distance_symbol)
            extra_value = reader.read(extra)
            symbols.append((position, group, DISTANCE, distance_symbol, extra_value))
            distance = map_distance(base + extra_value, width)
            if distance > position:
                raise DecodeError(ERROR_COPY_BEFORE_START,
                                  "copy from before the start at pixel %d" % position)
            if length > total - position:
                raise DecodeError(ERROR_COPY_PAST_END,
                                  "copy past the end at pixel %d" % position)
            tokens.append(("copy", length, distance))
            new_pixels = []
            for i in range(length):
                source = position + i - distance
                new_pixels.append(pixels[source] if source < position else new_pixels[source - position])

        # color cache
        else:
            index = symbol - 256 - LENGTH_PREFIXES
            tokens.append(("cache", index))
            new_pixels = [cache[index]]

        pixels.extend(new_pixels)
        if cache is not None:
            for pixel in new_pixels:
                cache[cache_index(pixel, image.cache_bits)] = pixel


# ----------------------------------------------------------------------------
# Transforms
# ----------------------------------------------------------------------------

class Transform:
    def __init__(self, kind, width):
        self.kind = kind
        self.width = width            # image width at this transform's place
        self.bits = 0                 # block bits, or bundle bits for color indexing
        self.image = None             # decoded sub-image pixels
        self.image_width = 0
        self.image_height = 0
        self.palette = None
        self.sub = None               # CodedImage of the sub-image


def average(a, b):
    return (((a ^ b) & 0xFEFEFEFE) >> 1) + (a & b)


def select(left, top, top_left):
    distance_left = 0
    distance_top = 0
    for shift in (24, 16, 8, 0):
        l = (left >> shift) & 0xFF
        t = (top >> shift) & 0xFF
        tl = (top_left >> shift) & 0xFF
        estimate = l + t - tl
        distance_left += abs(estimate - l)
        distance_top += abs(estimate - t)
    return left if distance_left < distance_top else top


def clamp(value):
    return 0 if value < 0 else 255 if value > 255 else value


def clamp_add_subtract_full(a, b, c):
    result = 0
    for shift in (24, 16, 8, 0):
        result |= clamp(((a >> shift) & 0xFF) + ((b >> shift) & 0xFF) - ((c >> shift) & 0xFF)) << shift
    return result


def clamp_add_subtract_half(a, b):
    result = 0
    for shift in (24, 16, 8, 0):
        x = (a >> shift) & 0xFF
        y = (b >> shift) & 0xFF
        result |= clamp(x + (x - y) // 2 if x >= y else x - (y - x) // 2) << shift
    return result


def predict(mode, left, top, top_right, top_left):
    if mode == 1:
        return left
    if mode == 2:
        return top
    if mode == 3:
        return top_right
    if mode == 4:
        return top_left
    if mode == 5:
        return average(average(left, top_right), top)
    if mode == 6:
        return average(left, top_left)
    if mode == 7:
        return average(left, top)
    if mode == 8:
        return average(top_left, top)
    if mode == 9:
        return average(top, top_right)
    if mode == 10:
        return average(average(left, top_left), average(top, top_right))
    if mode == 11:
        return select(left, top, top_left)
    if mode == 12:
        return clamp_add_subtract_full(left, top, top_left)
    if mode == 13:
        return clamp_add_subtract_half(average(left, top), top_left)
    return 0xFF000000


def predictor_mode(transform, x, y):
    bits = transform.bits
    block = transform.image[(y >> bits) * transform.image_width + (x >> bits)]
    # Modes 14 and 15 predict black, and the mode is the low four bits of green, to match libwebp.
    return green_of(block) & 0xF


def inverse_predictor(transform, pixels, width, height):
    out = list(pixels)
    for y in range(height):
        row = y * width
        for x in range(width):
            if y == 0:
                prediction = 0xFF000000 if x == 0 else out[row + x - 1]
            elif x == 0:
                prediction = out[row - width]
            else:
                mode = predictor_mode(transform, x, y)
                left = out[row + x - 1]
                top = out[row - width + x]
                top_left = out[row - width + x - 1]
                top_right = out[row - width + x + 1] if x + 1 < width else out[row]
                prediction = predict(mode, left, top, top_right, top_left)
            out[row + x] = add_pixels(pixels[row + x], prediction)
    return out


def color_delta(multiplier, channel):
    if multiplier >= 128:
        multiplier -= 256
    if channel >= 128:
        channel -= 256
    return (multiplier * channel) >> 5


def inverse_cross_color(transform, pixels, width, height):
    out = []
    bits = transform.bits
    for y in range(height):
        for x in range(width):
            element = transform.image[(y >> bits) * transform.image_width + (x >> bits)]
            green_to_red = element & 0xFF
            green_to_blue = (element >> 8) & 0xFF
            red_to_blue = (element >> 16) & 0xFF
            pixel = pixels[y * width + x]
            green = (pixel >> 8) & 0xFF
            red = ((pixel >> 16) + color_delta(green_to_red, green)) & 0xFF
            blue = ((pixel & 0xFF) + color_delta(green_to_blue, green) + color_delta(red_to_blue, red)) & 0xFF
            out.append((pixel & 0xFF00FF00) | (red << 16) | blue)
    return out


def inverse_subtract_green(pixels):
    out = []
    for pixel in pixels:
        green = (pixel >> 8) & 0xFF
        red = ((pixel >> 16) + green) & 0xFF
        blue = (pixel + green) & 0xFF
        out.append((pixel & 0xFF00FF00) | (red << 16) | blue)
    return out


def inverse_color_indexing(transform, pixels, packed_width, width, height):
    bits = transform.bits
    per_pixel = 8 >> bits
    mask = (1 << per_pixel) - 1
    palette = transform.palette + [0] * (256 - len(transform.palette))
    out = []
    for y in range(height):
        for x in range(width):
            packed = pixels[y * packed_width + (x >> bits)]
            index = (green_of(packed) >> (per_pixel * (x & ((1 << bits) - 1)))) & mask
            out.append(palette[index])
    return out


# ----------------------------------------------------------------------------
# Whole file
# ----------------------------------------------------------------------------

class DecodedImage:
    def __init__(self):
        self.width = 0
        self.height = 0
        self.alpha_hint = 0
        self.payload = b""            # VP8L chunk payload, signature byte first
        self.transforms = []          # bitstream order
        self.coded_width = 0
        self.main = None              # CodedImage of the entropy-coded main image
        self.argb = None              # final pixels, row-major
        self.error = None


def find_vp8l(data):
    if data[0:4] != b"RIFF" or data[8:12] != b"WEBP":
        raise DecodeError(ERROR_HEADER, "not a RIFF WEBP file")
    offset = 12
    while offset + 8 <= len(data):
        tag = data[offset:offset + 4]
        size = struct.unpack_from("<I", data, offset + 4)[0]
        if tag == b"VP8L":
            return data[offset + 8:offset + 8 + size]
        offset += 8 + size + (size & 1)
    raise DecodeError(ERROR_HEADER, "no VP8L chunk")


def decode(data, lenient=False):
    """Decode a .webp file. With lenient set, errors in the main pixel data are
    kept in the result instead of raised, and main-image codes may be incomplete."""
    result = DecodedImage()
    payload = find_vp8l(data)
    result.payload = payload
    reader = BitReader(payload)

    # header
    if reader.read(8) != 0x2F:
        raise DecodeError(ERROR_HEADER, "bad VP8L signature")
    result.width = reader.read(14) + 1
    result.height = reader.read(14) + 1
    result.alpha_hint = reader.read(1)
    if reader.read(3) != 0:
        raise DecodeError(ERROR_HEADER, "bad VP8L version")

    # transforms
    width = result.width
    height = result.height
    seen = set()
    while reader.read(1):
        kind = reader.read(2)
        if kind in seen:
            raise DecodeError(ERROR_HEADER, "transform used twice")
        seen.add(kind)
        transform = Transform(kind, width)
        if kind in (PREDICTOR, CROSS_COLOR):
            transform.bits = reader.read(3) + 2
            transform.image_width = div_round_up(width, transform.bits)
            transform.image_height = div_round_up(height, transform.bits)
            transform.sub = read_coded_image(reader, transform.image_width, transform.image_height, False)
            transform.image = transform.sub.pixels
        elif kind == COLOR_INDEXING:
            size = reader.read(8) + 1
            transform.bits = 3 if size <= 2 else 2 if size <= 4 else 1 if size <= 16 else 0
            transform.image_width = size
            transform.image_height = 1
            transform.sub = read_coded_image(reader, size, 1, False)
            palette = []
            previous = 0
            for delta in transform.sub.pixels:
                previous = add_pixels(previous, delta)
                palette.append(previous)
            transform.palette = palette
            transform.image = palette
            width = div_round_up(width, transform.bits)
        result.transforms.append(transform)

    # main image
    result.coded_width = width
    result.main = read_coded_image(reader, width, height, True, lenient)
    if result.main.error is not None:
        result.error = result.main.error
        return result

    # inverse transforms, last read first
    pixels = result.main.pixels
    for transform in reversed(result.transforms):
        if transform.kind == PREDICTOR:
            pixels = inverse_predictor(transform, pixels, transform.width, height)
        elif transform.kind == CROSS_COLOR:
            pixels = inverse_cross_color(transform, pixels, transform.width, height)
        elif transform.kind == SUBTRACT_GREEN:
            pixels = inverse_subtract_green(pixels)
        else:
            packed = div_round_up(transform.width, transform.bits)
            pixels = inverse_color_indexing(transform, pixels, packed, transform.width, height)
    result.argb = pixels
    return result


def decode_file(path, lenient=False):
    with open(path, "rb") as handle:
        return decode(handle.read(), lenient)
