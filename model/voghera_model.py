#!/usr/bin/env python3
import math
import os
import sys

RAW_BITS = 6144
TILE_PIXELS = 256
PIXEL_WORDS = 192
MAX_WORDS = 97

FLAT, TEXT, IMAGE, MIXED = 0, 1, 2, 3
CLASS_NAMES = ("flat", "text", "image", "mixed")
ONE_COLOR, PALETTE, DCT, RAW = 0, 1, 2, 3
CODING_NAMES = ("one_color", "palette", "dct", "raw")

ESCAPE_INDEX = 8
RELEASE_ESCAPE_BITS = 29
RUN_LENGTH_BITS_MAX = 17


# LANE WORDS

def pair_halves(halves):
    """Pair (data16, ctrl2) halves into (word32, is_header) in arrival order."""
    words = []
    open_half = None
    open_header = False
    for data, ctrl in halves:
        if not ctrl & 1:
            continue
        header_half = bool(ctrl & 2)
        if open_half is not None and header_half and not open_header:
            open_half = None
        if open_half is None:
            open_half = data & 0xFFFF
            open_header = header_half
        else:
            words.append((open_half | (data & 0xFFFF) << 16, open_header))
            open_half = None
    return words


def assemble_tiles(words):
    """Collect (header, pixel words) tiles, dropping a tile cut short by a header."""
    tiles = []
    header = None
    pixel_words = []
    for word, is_header in words:
        if is_header:
            header = word
            pixel_words = []
        elif header is not None:
            pixel_words.append(word)
            if len(pixel_words) == PIXEL_WORDS:
                tiles.append((header, pixel_words))
                header = None
                pixel_words = []
    return tiles


def word_halves(word, header):
    """Halves of one lane word; a header word flags both halves."""
    flag = 3 if header else 1
    return [(word & 0xFFFF, flag), (word >> 16 & 0xFFFF, flag)]


def unpack_pixels(pixel_words):
    assert len(pixel_words) == PIXEL_WORDS
    stream = 0
    for i, word in enumerate(pixel_words):
        stream |= (word & 0xFFFFFFFF) << (32 * i)
    return [(stream >> (24 * i)) & 0xFFFFFF for i in range(TILE_PIXELS)]


def pack_pixels(pixels):
    assert len(pixels) == TILE_PIXELS
    stream = 0
    for i, pixel in enumerate(pixels):
        stream |= (pixel & 0xFFFFFF) << (24 * i)
    return [(stream >> (32 * i)) & 0xFFFFFFFF for i in range(PIXEL_WORDS)]


def channels(pixel):
    return pixel >> 16 & 0xFF, pixel >> 8 & 0xFF, pixel & 0xFF


# CLASSIFICATION

def classify(pixels, edge_level, edge_count):
    palette = []
    ninth = False
    for pixel in pixels:
        if pixel not in palette:
            if len(palette) < 8:
                palette.append(pixel)
            else:
                ninth = True

    edges = 0
    for y in range(16):
        for x in range(16):
            r, g, b = channels(pixels[16 * y + x])
            neighbours = []
            if x >= 1:
                neighbours.append(pixels[16 * y + x - 1])
            if y >= 1:
                neighbours.append(pixels[16 * (y - 1) + x])
            for other in neighbours:
                ro, go, bo = channels(other)
                if max(abs(r - ro), abs(g - go), abs(b - bo)) > edge_level:
                    edges += 1

    if len(palette) == 1:
        tile_class = FLAT
    elif not ninth:
        tile_class = TEXT
    elif edges < edge_count:
        tile_class = IMAGE
    else:
        tile_class = MIXED
    return tile_class, palette, edges


# SCAN ORDER

def scan_position(s):
    b, q, p = s // 64, (s // 4) % 16, s % 4
    x = 8 * (b % 2) + 2 * (q % 4) + (p % 2)
    y = 8 * (b // 2) + 2 * (q // 4) + (p // 2)
    return x, y


SCAN = [scan_position(s) for s in range(TILE_PIXELS)]
SCAN_RASTER = [16 * y + x for x, y in SCAN]


def scan_pixels(pixels):
    return [pixels[i] for i in SCAN_RASTER]


# BIT PACKING

class BitPacker:
    def __init__(self):
        self.value = 0
        self.bits = 0

    def put(self, value, length):
        assert 0 <= length <= 48
        assert 0 <= value < (1 << length) or length == 0
        self.value = (self.value << length) | (value if length else 0)
        self.bits += length

    def words(self):
        count = (self.bits + 63) // 64
        padded = self.value << (64 * count - self.bits)
        return [(padded >> (64 * (count - 1 - i))) & (2 ** 64 - 1) for i in range(count)]


class BitReader:
    def __init__(self, words, bits):
        self.value = 0
        for word in words:
            self.value = (self.value << 64) | word
        self.total = 64 * len(words)
        self.bits = bits
        self.position = 0

    def get(self, length):
        if self.position + length > self.bits:
            raise ValueError("read past the payload end")
        shift = self.total - self.position - length
        self.position += length
        return (self.value >> shift) & ((1 << length) - 1)

    def padding(self):
        return self.value & ((1 << (self.total - self.bits)) - 1)


# PALETTE CODING

def exp_golomb(value):
    code = value + 1
    return code, 2 * code.bit_length() - 1


def index_width(n, mixed):
    if mixed:
        return 4
    return 1 if n == 2 else 2 if n <= 4 else 3


def scan_runs(scanned):
    runs = []
    for pixel in scanned:
        if runs and runs[-1][0] == pixel:
            runs[-1][1] += 1
        else:
            runs.append([pixel, 1])
    return runs


def palette_codes(pixels, palette, mixed):
    n = 8 if mixed else len(palette)
    width = index_width(n, mixed)
    codes = [(color, 24) for color in palette[:n]]
    for color, length in scan_runs(scan_pixels(pixels)):
        if color in palette:
            codes.append((palette.index(color), width))
        else:
            assert mixed
            codes.append((ESCAPE_INDEX, width))
            codes.append((color, 24))
        codes.append(exp_golomb(length - 1))
    return codes


def release_bound(pixels, palette, depth):
    """The mixed-tile release bound at the last read with depth pixels still in the read pipeline."""
    counted = TILE_PIXELS - depth
    bits = 24 * 8
    runs = scan_runs(scan_pixels(pixels)[:counted])
    for color, length in runs[:-1]:
        bits += 4 + (0 if color in palette else 24) + exp_golomb(length - 1)[1]
    color = runs[-1][0]
    bits += 4 + (0 if color in palette else 24) + RUN_LENGTH_BITS_MAX
    return bits + RELEASE_ESCAPE_BITS * depth


def raw_codes(pixels):
    return [(pixel, 24) for pixel in scan_pixels(pixels)]


# IMAGE CODING

def clamp(value):
    return 0 if value < 0 else 255 if value > 255 else value


def to_ycbcr(pixel):
    r, g, b = channels(pixel)
    y = clamp((77 * r + 150 * g + 29 * b + 128) >> 8)
    cb = clamp(((-43 * r - 85 * g + 128 * b + 128) >> 8) + 128)
    cr = clamp(((128 * r - 107 * g - 21 * b + 128) >> 8) + 128)
    return y, cb, cr


def tile_blocks(pixels):
    """Six level-shifted 8x8 blocks: Y0, Y1, Y2, Y3, Cb, Cr."""
    converted = [to_ycbcr(p) for p in pixels]
    blocks = []
    for by in range(2):
        for bx in range(2):
            blocks.append([[converted[16 * (8 * by + y) + 8 * bx + x][0] - 128 for x in range(8)]
                           for y in range(8)])
    for component in (1, 2):
        block = []
        for cy in range(8):
            row = []
            for cx in range(8):
                total = 2
                for dy in range(2):
                    for dx in range(2):
                        total += converted[16 * (2 * cy + dy) + 2 * cx + dx][component]
                row.append((total >> 2) - 128)
            block.append(row)
        blocks.append(block)
    return blocks


DCT_TABLE = [
    [1448, 1448, 1448, 1448, 1448, 1448, 1448, 1448],
    [2009, 1703, 1138, 400, -400, -1138, -1703, -2009],
    [1892, 784, -784, -1892, -1892, -784, 784, 1892],
    [1703, -400, -2009, -1138, 1138, 2009, 400, -1703],
    [1448, -1448, -1448, 1448, 1448, -1448, -1448, 1448],
    [1138, -2009, 400, 1703, -1703, -400, 2009, -1138],
    [784, -1892, 1892, -784, -784, 1892, -1892, 784],
    [400, -1138, 1703, -2009, 2009, -1703, 1138, -400],
]


def dct_table_from_formula():
    table = []
    for k in range(8):
        scale = 1 / math.sqrt(2) if k == 0 else 1.0
        row = []
        for n in range(8):
            value = 4096 * scale / 2 * math.cos((2 * n + 1) * k * math.pi / 16)
            row.append(int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1))
        table.append(row)
    return table


def dct_rows(block):
    return [[(sum(DCT_TABLE[k][x] * block[y][x] for x in range(8)) + 512) >> 10 for k in range(8)]
            for y in range(8)]


def dct_columns(rows):
    return [[(sum(DCT_TABLE[v][y] * rows[y][u] for y in range(8)) + 8192) >> 14 for u in range(8)]
            for v in range(8)]


def forward_dct(block):
    return dct_columns(dct_rows(block))


def real_dct(block):
    result = []
    for v in range(8):
        row = []
        for u in range(8):
            cu = 1 / math.sqrt(2) if u == 0 else 1.0
            cv = 1 / math.sqrt(2) if v == 0 else 1.0
            total = 0.0
            for y in range(8):
                for x in range(8):
                    total += (block[y][x] * math.cos((2 * x + 1) * u * math.pi / 16)
                              * math.cos((2 * y + 1) * v * math.pi / 16))
            row.append(cu * cv / 4 * total)
        result.append(row)
    return result


def reciprocal(quant_words, chroma, v, u):
    word = quant_words[32 * chroma + 4 * u + v // 2]
    return (word >> (14 * (v % 2))) & 0x3FFF


def quantize(coefficients, quant_words, chroma):
    result = []
    for v in range(8):
        row = []
        for u in range(8):
            f = coefficients[v][u]
            r = reciprocal(quant_words, chroma, v, u)
            magnitude = min(1023, (abs(f) * r + 4096) >> 13)
            row.append(magnitude if f >= 0 else -magnitude)
        result.append(row)
    return result


def zigzag_order():
    order = []
    for d in range(15):
        cells = [(row, d - row) for row in range(8) if 0 <= d - row < 8]
        if d % 2 == 0:
            cells.reverse()
        order.extend(8 * row + column for row, column in cells)
    return order


ZIGZAG = zigzag_order()


def size_of(value):
    return abs(value).bit_length()


def amplitude(value, size):
    return (value if value > 0 else value - 1) & ((1 << size) - 1)


def dc_address(size):
    return 16 * (size + 1)


def huffman_code(entries, address, chroma):
    entry = entries[address]
    field = entry >> (32 if chroma else 0)
    length = field >> 16 & 0x1F
    return field & ((1 << length) - 1), length


def block_symbols(quantized, previous_dc):
    """Run/size symbols of one block: (kind, symbol, value) with kind 'dc' or 'ac'."""
    flat = [quantized[i // 8][i % 8] for i in ZIGZAG]
    symbols = [("dc", size_of(flat[0] - previous_dc), flat[0] - previous_dc)]
    run = 0
    last = max([i for i in range(1, 64) if flat[i]], default=0)
    for i in range(1, last + 1):
        if flat[i] == 0:
            run += 1
            continue
        while run > 15:
            symbols.append(("ac", 0xF0, 0))
            run -= 16
        symbols.append(("ac", 16 * run + size_of(flat[i]), flat[i]))
        run = 0
    if last < 63:
        symbols.append(("ac", 0x00, 0))
    return symbols


def image_codes(pixels, quant_words, huffman_entries):
    """Codes of the DCT payload, the symbol count and the quantized blocks."""
    codes = []
    quantized_blocks = []
    predictors = [0, 0, 0]
    symbol_count = 0
    for index, block in enumerate(tile_blocks(pixels)):
        chroma = index >= 4
        component = 0 if index < 4 else index - 3
        quantized = quantize(forward_dct(block), quant_words, chroma)
        quantized_blocks.append(quantized)
        for kind, symbol, value in block_symbols(quantized, predictors[component]):
            address = dc_address(symbol) if kind == "dc" else symbol
            size = symbol if kind == "dc" else symbol & 0xF
            code, length = huffman_code(huffman_entries, address, chroma)
            codes.append((code << size | amplitude(value, size), length + size))
            symbol_count += 1
        predictors[component] = quantized[0][0]
    return codes, symbol_count, quantized_blocks


# TABLES

def quant_steps(chroma):
    """Quantization steps Q[v][u] of this design's own formula."""
    if chroma:
        return [[1 + (u + v) // 3 for u in range(8)] for v in range(8)]
    return [[1 + (u + v) // 4 for u in range(8)] for v in range(8)]


def quant_table_words():
    words = []
    for chroma in (0, 1):
        steps = quant_steps(chroma)
        for e in range(32):
            u, p = e // 4, e % 4
            low = round(8192 / steps[2 * p][u])
            high = round(8192 / steps[2 * p + 1][u])
            words.append(high << 14 | low)
    return words


def ac_symbols():
    return [0x00, 0xF0] + [16 * run + size for run in range(16) for size in range(1, 11)]


POWER_QUARTERS = (65536, 55109, 46341, 38968)


def falling_weight(quarters):
    """2 ** (20 - quarters / 4) in integers, at least 1."""
    return max(1, (POWER_QUARTERS[quarters % 4] << 4) >> (quarters // 4))


def ac_weight(symbol, chroma):
    """Synthetic frequency of an AC symbol for screen content (ours, not a standard table)."""
    if symbol == 0x00:
        return falling_weight(0)
    if symbol == 0xF0:
        return falling_weight(56)
    run, size = symbol >> 4, symbol & 0xF
    if chroma:
        return falling_weight(4 + 4 * run + 18 * (size - 1))
    return falling_weight(4 + 3 * run + 16 * (size - 1))


def dc_weight(size, chroma):
    peak = 2 if chroma else 3
    return falling_weight(4 * abs(size - peak))


def limited_lengths(weights, limit):
    """Code lengths of a length-limited Huffman code by package-merge."""
    symbols = sorted(weights, key=lambda s: (weights[s], s))
    leaves = [(weights[s], (s,)) for s in symbols]
    packages = list(leaves)
    for _ in range(limit - 1):
        paired = [(packages[i][0] + packages[i + 1][0], packages[i][1] + packages[i + 1][1])
                  for i in range(0, len(packages) - 1, 2)]
        packages = sorted(leaves + paired, key=lambda item: item[0])
    lengths = dict.fromkeys(symbols, 0)
    for _, members in packages[:2 * len(symbols) - 2]:
        for s in members:
            lengths[s] += 1
    return lengths


def canonical_codes(lengths):
    codes = {}
    code = 0
    previous = 0
    for symbol in sorted(lengths, key=lambda s: (lengths[s], s)):
        code <<= lengths[symbol] - previous
        previous = lengths[symbol]
        codes[symbol] = (code, lengths[symbol])
        code += 1
    return codes


def huffman_table_entries():
    entries = [0] * 256
    for chroma in (0, 1):
        ac = canonical_codes(limited_lengths({s: ac_weight(s, chroma) for s in ac_symbols()}, 16))
        dc = canonical_codes(limited_lengths({s: dc_weight(s, chroma) for s in range(12)}, 16))
        placed = [(symbol, code) for symbol, code in ac.items()]
        placed += [(dc_address(size), code) for size, code in dc.items()]
        for address, (code, length) in placed:
            entries[address] |= (length << 16 | code) << (32 * chroma)
    return entries


# DECODERS

def decode_palette(words, bits, n, mixed):
    reader = BitReader(words, bits)
    width = index_width(n, mixed)
    palette = [reader.get(24) for _ in range(n)]
    scanned = []
    while len(scanned) < TILE_PIXELS:
        index = reader.get(width)
        if mixed and index == ESCAPE_INDEX:
            color = reader.get(24)
        elif index < n:
            color = palette[index]
        else:
            raise ValueError("index %d outside the palette" % index)
        zeros = 0
        while reader.get(1) == 0:
            zeros += 1
            if zeros > 8:
                raise ValueError("run length code too long")
        length = (1 << zeros | reader.get(zeros)) if zeros else 1
        scanned.extend([color] * length)
    if len(scanned) != TILE_PIXELS or reader.position != bits or reader.padding():
        raise ValueError("palette payload does not end with the tile")
    pixels = [0] * TILE_PIXELS
    for s, pixel in enumerate(scanned):
        pixels[SCAN_RASTER[s]] = pixel
    return pixels


def decode_raw(words, bits):
    reader = BitReader(words, bits)
    pixels = [0] * TILE_PIXELS
    for s in range(TILE_PIXELS):
        pixels[SCAN_RASTER[s]] = reader.get(24)
    if reader.position != bits or reader.padding():
        raise ValueError("raw payload does not end with the tile")
    return pixels


def decoding_tables(entries, chroma):
    ac, dc = {}, {}
    for address in range(256):
        code, length = huffman_code(entries, address, chroma)
        if not length:
            continue
        if address in ac_symbols():
            ac[(length, code)] = address
        elif address % 16 == 0 and 1 <= address // 16 <= 12:
            dc[(length, code)] = address // 16 - 1
    return ac, dc


def read_symbol(reader, table):
    code, length = 0, 0
    while length < 16:
        code = code << 1 | reader.get(1)
        length += 1
        if (length, code) in table:
            return table[(length, code)]
    raise ValueError("no Huffman code matches")


def extend(bits, size):
    if size == 0:
        return 0
    return bits if bits >> (size - 1) else bits - (1 << size) + 1


def decode_image(words, bits, entries):
    reader = BitReader(words, bits)
    tables = [decoding_tables(entries, 0), decoding_tables(entries, 1)]
    predictors = [0, 0, 0]
    blocks = []
    for index in range(6):
        chroma = index >= 4
        component = 0 if index < 4 else index - 3
        ac_table, dc_table = tables[chroma]
        flat = [0] * 64
        size = read_symbol(reader, dc_table)
        flat[0] = predictors[component] + extend(reader.get(size), size)
        predictors[component] = flat[0]
        position = 1
        while position < 64:
            symbol = read_symbol(reader, ac_table)
            if symbol == 0x00:
                break
            if symbol == 0xF0:
                position += 16
                if position > 63:
                    raise ValueError("zero run past position 63")
                continue
            position += symbol >> 4
            size = symbol & 0xF
            if position > 63:
                raise ValueError("coefficient past position 63")
            flat[position] = extend(reader.get(size), size)
            position += 1
        block = [[0] * 8 for _ in range(8)]
        for i, raster in enumerate(ZIGZAG):
            block[raster // 8][raster % 8] = flat[i]
        blocks.append(block)
    if reader.position != bits or reader.padding():
        raise ValueError("image payload does not end with the tile")
    return blocks


# TILE ENCODER

class Tables:
    def __init__(self, quant_words=None, huffman_entries=None, edge_level=32, edge_count=64):
        self.quant_words = quant_words if quant_words is not None else quant_table_words()
        self.huffman_entries = huffman_entries if huffman_entries is not None else huffman_table_entries()
        self.edge_level = edge_level
        self.edge_count = edge_count


class TileResult:
    pass


def packed(codes):
    packer = BitPacker()
    for value, length in codes:
        packer.put(value, length)
    return packer.words(), packer.bits


def encode_tile(pixel_words, tables, head=0, header=0, lossless=False):
    pixels = unpack_pixels(pixel_words)
    tile_class, palette, edges = classify(pixels, tables.edge_level, tables.edge_count)
    result = TileResult()
    result.pixels = pixels
    result.tile_class = tile_class
    result.palette = palette
    result.edges = edges
    result.palette_words, result.palette_bits = [], 0
    result.image_words, result.image_bits, result.symbols = [], 0, 0
    result.quantized = None
    result.raw_words, result.raw_bits = packed(raw_codes(pixels))

    if tile_class in (TEXT, MIXED):
        codes = palette_codes(pixels, palette, tile_class == MIXED)
        result.palette_words, result.palette_bits = packed(codes)
    if tile_class in (IMAGE, MIXED):
        codes, result.symbols, result.quantized = image_codes(pixels, tables.quant_words,
                                                              tables.huffman_entries)
        result.image_words, result.image_bits = packed(codes)

    # mode decision
    # Under LOSSLESS the image coder's result counts as 6145 bits, over raw.
    p, i = result.palette_bits, result.image_bits
    judged = RAW_BITS + 1 if lossless else i
    if tile_class == FLAT:
        coding = ONE_COLOR
    elif tile_class == TEXT:
        coding = PALETTE
    elif tile_class == IMAGE:
        coding = DCT if judged <= RAW_BITS else RAW
    elif p <= RAW_BITS and p <= judged:
        coding = PALETTE
    elif judged <= RAW_BITS:
        coding = DCT
    else:
        coding = RAW
    words, bits = {ONE_COLOR: ([], 0), PALETTE: (result.palette_words, p), DCT: (result.image_words, i),
                   RAW: (result.raw_words, result.raw_bits)}[coding]
    result.lossless = bool(lossless)
    result.coding = coding
    result.payload_words = words
    result.payload_bits = bits

    # output header word

    word = (header & 0xFFFFFFFF) | coding << 32 | tile_class << 34 | (head & 1) << 36
    if coding == ONE_COLOR:
        word |= palette[0] << 40
    else:
        if coding == PALETTE:
            word |= (8 - 1 if tile_class == MIXED else len(palette) - 1) << 37
        word |= bits << 40
    result.header_word = word
    result.words = [word] + words
    return result


def encode_stream(tiles, order, tables, lossless=None):
    """East-port (word, sideband) pairs of (head, header, pixel words) tiles sent in start order.
    lossless[k] is CTRL.LOSSLESS in the judging cycle of the k-th tile to start, 0 where not given."""
    stream = []
    for sequence, index in enumerate(order):
        head, header, pixel_words = tiles[index]
        judged = bool(lossless[sequence]) if lossless is not None else False
        words = encode_tile(pixel_words, tables, head, header, judged).words
        for position, word in enumerate(words):
            sideband = (int(position == 0) | int(position == len(words) - 1) << 1
                        | (head & 1) << 2 | (sequence % 32) << 3)
            stream.append((word, sideband))
    return stream


# DROPPED-TILE COUNTERS

class DroppedTiles:
    """DROPPED_TILES0 and DROPPED_TILES1 (release 1.1), one call of cycle() for each cclk cycle."""

    def __init__(self):
        self.count = [0, 0]

    def read(self, lane):
        """A read in a cycle returns the count before that cycle's increment."""
        return self.count[lane]

    def cycle(self, core_reset, filling=(0, 0), held=(0, 0)):
        """core_reset: the cclk domain is in reset in this cycle. filling[n]: buffers of head n that
        still fill when lane n's reset reaches cclk (0 to 2). held[n]: a header that lane n dropped
        under the cclk reset reaches cclk (0 or 1). Drops seen while the cclk domain is in reset
        are cleared with the counters."""
        if core_reset:
            self.count = [0, 0]
            return
        for lane in (0, 1):
            if not 0 <= filling[lane] <= 2 or held[lane] not in (0, 1):
                raise ValueError("lane %d: %d filling buffers and %d held drops in one cycle"
                                 % (lane, filling[lane], held[lane]))
            self.count[lane] = (self.count[lane] + filling[lane] + held[lane]) % (1 << 32)


# SELF-CHECK OF ONE TILE

def check_tile(result, tables):
    """Decode every payload of a tile and list the mismatches."""
    errors = []
    pixels = result.pixels
    try:
        if decode_raw(result.raw_words, result.raw_bits) != pixels:
            errors.append("raw decode differs")
    except ValueError as error:
        errors.append("raw decode: %s" % error)
    if result.palette_bits:
        mixed = result.tile_class == MIXED
        n = 8 if mixed else len(result.palette)
        try:
            if decode_palette(result.palette_words, result.palette_bits, n, mixed) != pixels:
                errors.append("palette decode differs")
        except ValueError as error:
            errors.append("palette decode: %s" % error)
    if result.image_bits:
        try:
            if decode_image(result.image_words, result.image_bits,
                            tables.huffman_entries) != result.quantized:
                errors.append("image decode differs")
        except ValueError as error:
            errors.append("image decode: %s" % error)

    word = result.header_word
    if result.coding == ONE_COLOR:
        if len(result.words) != 1 or word >> 40 != pixels[0] or len(set(pixels)) != 1:
            errors.append("one-color word wrong")
    else:
        if word >> 53 or (word >> 40 & 0x1FFF) != result.payload_bits:
            errors.append("header length field wrong")
        if len(result.words) != 1 + (result.payload_bits + 63) // 64 or len(result.words) > MAX_WORDS:
            errors.append("word count wrong")
        if result.payload_bits > RAW_BITS:
            errors.append("payload longer than raw")
    return errors


def main(arguments):
    import case_files
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    if arguments[:1] == ["generate"] and len(arguments) == 2:
        return case_files.generate(arguments[1])
    if arguments[:1] == ["check"] and len(arguments) <= 2:
        return case_files.check(arguments[1] if len(arguments) == 2 else default)
    print("usage: voghera_model.py generate DIRECTORY | check [DIRECTORY]")
    return 2


if __name__ == "__main__":
    sys.dont_write_bytecode = True
    import voghera_model
    sys.exit(voghera_model.main(sys.argv[1:]))
