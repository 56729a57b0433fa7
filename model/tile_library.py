import random
import zlib

from voghera_model import SCAN_RASTER, TILE_PIXELS, dct_table_from_formula

EDGE_LEVEL = 160
EDGE_COUNT = 64


def rgb(r, g, b):
    return (int(r) & 0xFF) << 16 | (int(g) & 0xFF) << 8 | (int(b) & 0xFF)


def clip(value):
    return max(0, min(255, value))


def seeded(name):
    return random.Random(zlib.crc32(name.encode()))


def from_function(function):
    return [function(x, y) for y in range(16) for x in range(16)]


# GLYPHS

GLYPHS = {
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "g": ["00000", "01111", "10001", "10001", "01111", "00001", "01110"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "{": ["00110", "01000", "01000", "10000", "01000", "01000", "00110"],
    "=": ["00000", "00000", "11111", "00000", "11111", "00000", "00000"],
    ";": ["00000", "00100", "00000", "00000", "00100", "00100", "01000"],
}


def glyph_mask(lines):
    """Ink mask for rows of text, 6 pixels a glyph and 8 pixels a line."""
    mask = [[0] * 16 for _ in range(16)]
    for line, (text, top, left) in enumerate(lines):
        for k, char in enumerate(text):
            rows = GLYPHS[char]
            for gy in range(7):
                for gx in range(5):
                    x, y = left + 6 * k + gx, top + gy
                    if 0 <= x < 16 and 0 <= y < 16 and rows[gy][gx] == "1":
                        mask[y][x] = 1 + line
    return mask


# FLAT TILES

def flat(color):
    return [color] * TILE_PIXELS


# TEXT TILES

def text_two_colors():
    mask = glyph_mask([("Ka", 0, 1), ("Vo", 8, 2)])
    return from_function(lambda x, y: rgb(0, 0, 0) if mask[y][x] else rgb(255, 255, 255))


def text_three_colors():
    mask = glyph_mask([("Te", 0, 2), ("xg", 8, 1)])
    white, ink, link = rgb(255, 255, 255), rgb(32, 32, 32), rgb(0, 102, 204)
    return from_function(lambda x, y: (link if y >= 8 else ink) if mask[y][x] else white)


def text_four_colors():
    mask = glyph_mask([("RS", 0, 1), ("Ae", 8, 3)])
    background, ink = rgb(240, 240, 240), rgb(20, 20, 20)
    select = rgb(51, 153, 255)
    return from_function(lambda x, y: (rgb(255, 255, 255) if mask[y][x] else select) if y >= 8
                         else (ink if mask[y][x] else background))


def text_five_colors():
    mask = glyph_mask([("x=", 0, 0), ("{;", 8, 2)])
    background = rgb(30, 30, 30)
    inks = [rgb(156, 220, 254), rgb(212, 212, 212), rgb(197, 134, 192), rgb(206, 145, 120)]

    def pixel(x, y):
        if not mask[y][x]:
            return background
        return inks[(2 * (y >= 8) + (x >= 6)) % 4]
    return from_function(pixel)


def text_eight_colors():
    mask = glyph_mask([("MT", 0, 2)])
    colors = [rgb(250, 250, 250), rgb(0, 0, 0), rgb(220, 50, 47), rgb(133, 153, 0),
              rgb(38, 139, 210), rgb(181, 137, 0), rgb(108, 113, 196), rgb(42, 161, 152)]

    def pixel(x, y):
        if y < 8:
            return colors[1] if mask[y][x] else colors[0]
        if y == 8:
            return colors[2]
        return colors[3 + (x // 4 + y // 3) % 5]
    return from_function(pixel)


def text_single_runs():
    """Eight colors and 256 runs of one pixel, the longest text code."""
    colors = [rgb(17 * k + 10, 255 - 29 * k, (90 * k) % 256) for k in range(8)]
    pixels = [0] * TILE_PIXELS
    for s, raster in enumerate(SCAN_RASTER):
        pixels[raster] = colors[(s * 3 + s // 8) % 8]
    return pixels


def text_first_last():
    """First and last pixels hold colors found nowhere else."""
    mask = glyph_mask([("oE", 1, 2), ("aS", 8, 3)])
    pixels = from_function(lambda x, y: rgb(12, 40, 90) if mask[y][x] else rgb(230, 236, 242))
    pixels[0] = rgb(255, 0, 128)
    pixels[255] = rgb(0, 200, 60)
    pixels[120] = rgb(250, 200, 0)
    return pixels


def text_raster_order():
    """Colors whose first raster and first scan appearances come in different orders."""
    mask = glyph_mask([("Ve", 8, 2)])
    white, first, second, third = rgb(255, 255, 255), rgb(200, 30, 30), rgb(30, 160, 30), rgb(30, 30, 200)
    pixels = from_function(lambda x, y: (first, second, third)[x % 3] if mask[y][x] else white)
    for x, y, color in ((9, 0, first), (10, 0, first), (1, 1, second), (2, 1, second), (0, 2, third)):
        pixels[16 * y + x] = color
    return pixels


# IMAGE TILES

def image_gradient():
    return from_function(lambda x, y: rgb(40 + 6 * x, 80 + 4 * y, 200 - 3 * x - 2 * y))


def image_sky():
    return from_function(lambda x, y: rgb(90 + 3 * y + x * (15 - x) // 20, 140 + 5 * y // 2 + x * y // 40,
                                          230 - 3 * y // 2))


def image_photo():
    def pixel(x, y):
        base = 150 - ((x - 6) ** 2 + (y - 10) ** 2) // 3
        return rgb(base + 30 - y // 2, base - 10 + 4 * x // 5, base - 40 + x * (15 - x) // 6)
    return from_function(pixel)


def image_skin():
    def pixel(x, y):
        shade = 480 // (40 + (x - 9) ** 2 + (y - 6) ** 2)
        return rgb(205 + shade - 6 * y // 5, 160 + shade - 3 * y // 2, 130 + shade - x)
    return from_function(pixel)


def image_dense():
    """Textured content under the edge level, more than 256 Huffman symbols."""
    generator = seeded("image_dense")
    return from_function(lambda x, y: rgb(*(clip(100 + 3 * x + 2 * y + offset + generator.randint(-10, 10))
                                            for offset in (20, 0, -30))))


def image_extreme():
    """Channels at 0 and 255 so that chroma clamps."""
    return from_function(lambda x, y: rgb(255 - 17 * x, 0, 17 * y))


def image_dc_swing():
    """Black and white blocks, the largest DC differences, and a pure black block for the clamp."""
    generator = seeded("image_dc_swing")

    def pixel(x, y):
        if x < 8 and y < 8:
            return rgb(0, 0, 0)
        white = (x >= 8) != (y >= 8)
        level = 255 - generator.randint(0, 4) if white else generator.randint(0, 4)
        return rgb(level, level, level)
    return from_function(pixel)


def bounded_noise(name, spread):
    """Noise whose neighbour differences stay within spread in every channel."""
    generator = seeded(name)
    values = [[[0] * 3 for _ in range(16)] for _ in range(16)]
    for y in range(16):
        for x in range(16):
            for c in range(3):
                low, high = 0, 255
                if x:
                    low, high = max(low, values[y][x - 1][c] - spread), min(high, values[y][x - 1][c] + spread)
                if y:
                    low, high = max(low, values[y - 1][x][c] - spread), min(high, values[y - 1][x][c] + spread)
                values[y][x][c] = generator.randint(low, high)
    return [rgb(*values[y][x]) for y in range(16) for x in range(16)]


def image_raw():
    """Two-level noise whose neighbour differences reach exactly LEVEL, too dense for the DCT."""
    generator = seeded("image_raw")
    low, high = 128 - EDGE_LEVEL // 2, 128 + EDGE_LEVEL // 2

    def channel():
        return low + generator.randint(0, 8) if generator.getrandbits(1) else high - generator.randint(0, 8)
    return [rgb(channel(), channel(), channel()) for _ in range(TILE_PIXELS)]


def image_ac_swing():
    """Black and white halves in every luma block, the largest AC values."""
    generator = seeded("image_ac_swing")

    def pixel(x, y):
        level = 255 - generator.randint(0, 4) if x % 8 >= 4 else generator.randint(0, 4)
        return rgb(level, level, level)
    return from_function(pixel)


def image_high_frequency():
    """One high-frequency cosine pair per luma block, so long zero runs need ZRL symbols."""
    table = dct_table_from_formula()
    pairs = [(7, 7), (6, 7), (7, 2), (5, 6)]

    def pixel(x, y):
        v, u = pairs[2 * (y // 8) + x // 8]
        level = 128 + (80 * table[u][x % 8] * table[v][y % 8]) // (2048 * 2048)
        return rgb(level, level, level)
    return from_function(pixel)


def edge_pattern(name, edge_pairs):
    """Smooth field with raised pixels, edge_pairs pairs at LEVEL + 1 and others at exactly LEVEL."""
    generator = seeded(name)
    remaining = None
    while remaining != 0:
        cells = [(x, y) for y in range(16) for x in range(16)]
        generator.shuffle(cells)
        raised = {}
        remaining = edge_pairs
        for x, y in cells:
            if any((x + dx, y + dy) in raised for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1))):
                continue
            degree = (x > 0) + (x < 15) + (y > 0) + (y < 15)
            if degree <= remaining and remaining - degree != 1:
                raised[(x, y)] = EDGE_LEVEL + 1
                remaining -= degree
            elif len(raised) < 60:
                raised[(x, y)] = EDGE_LEVEL
    return from_function(lambda x, y: rgb(60 + 3 * x, 60 + raised.get((x, y), 0), 90 + 4 * y))


# MIXED TILES

def mixed_text_antialiased():
    mask = glyph_mask([("Agx", 0, 0), ("eRS", 8, 0)])
    ramp = [rgb(255, 255, 255), rgb(235, 235, 238), rgb(215, 215, 222), rgb(190, 190, 200),
            rgb(165, 165, 178)]

    def pixel(x, y):
        if mask[y][x]:
            return rgb(180, 20 + 10 * x, 40) if y >= 8 and x >= 10 else rgb(10, 10, 20)
        near = sum(1 for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1))
                   if 0 <= x + dx < 16 and 0 <= y + dy < 16 and mask[y + dy][x + dx])
        return ramp[near]
    return from_function(pixel)


def mixed_interface():
    """Window frame, title bar and a small icon."""
    def pixel(x, y):
        if y < 4:
            return rgb(0, 84, 166) if (x + y) % 7 else rgb(255, 255, 255)
        if x == 0 or x == 15 or y == 15:
            return rgb(64, 64, 64)
        if 5 <= x <= 10 and 6 <= y <= 11:
            return rgb(40 * (x - 4), 200 - 20 * (y - 5), 60 + 30 * ((x + y) % 3))
        return rgb(236, 233, 216)
    return from_function(pixel)


def mixed_window():
    """Title bar, two rules and a small icon on a plain window, few image symbols."""
    def pixel(x, y):
        if y < 2:
            return rgb(0, 84, 166)
        if 10 <= x <= 13 and 10 <= y <= 13:
            return rgb(60 * (x - 9), 255 - 50 * (y - 9), 40 + 40 * ((x + y) % 3))
        if y in (7, 15):
            return rgb(20, 20, 20)
        return rgb(236, 233, 216)
    return from_function(pixel)


def mixed_gradient_stripes():
    return from_function(lambda x, y: rgb(20 + 2 * x + y + 170 * (x % 2), 70 + 4 * y + 3 * x,
                                          60 - 3 * x + 170 * (x % 2)))


def mixed_photo_caption():
    photo = image_photo()
    mask = glyph_mask([("Txe", 9, 0)])

    def pixel(x, y):
        if 8 <= y:
            return rgb(255, 255, 255) if mask[y][x] else rgb(0, 0, 0)
        return photo[16 * y + x]
    return from_function(pixel)


def extreme_color(generator):
    return rgb(*(generator.randint(0, 15) if generator.getrandbits(1) else generator.randint(240, 255)
                 for _ in range(3)))


def mixed_noise():
    generator = seeded("mixed_noise")
    return [extreme_color(generator) for _ in range(TILE_PIXELS)]


def mixed_first_last():
    """First pixel is palette index 0 and nowhere else; last pixel is an escape."""
    mask = glyph_mask([("KM", 0, 2), ("oa", 8, 2)])
    inks = [rgb(0, 0, 0), rgb(200, 0, 0), rgb(0, 130, 0), rgb(0, 0, 200), rgb(120, 0, 120), rgb(0, 120, 120)]
    pixels = from_function(lambda x, y: inks[(x // 3 + y) % 6] if mask[y][x] else rgb(255, 255, 240))
    pixels[0] = rgb(1, 2, 3)
    pixels[255] = rgb(250, 251, 252)
    return pixels


def palette_runs_plan(target_bits):
    """Escape singles, palette singles, pairs and runs of four over scan 16 to 251."""
    best = None
    for fours in range(4):
        for pairs in range(12):
            remainder = target_bits - 1180 + 3 * pairs + 11 * fours
            if remainder % 24:
                continue
            escapes = remainder // 24
            singles = 236 - escapes - 2 * pairs - 4 * fours
            if escapes >= 0 and singles >= 0:
                candidate = (pairs + fours, escapes, singles, pairs, fours)
                best = min(best, candidate) if best else candidate
    assert best, target_bits
    return best[1:]


def mixed_release(name, palette_bits):
    """Mixed tile of exactly palette_bits whose last quad holds four escapes."""
    generator = seeded(name)
    palette = []
    while len(palette) < 8:
        color = extreme_color(generator)
        if color not in palette:
            palette.append(color)
    used = set(palette)

    def escape():
        while True:
            color = extreme_color(generator)
            if color not in used:
                used.add(color)
                return color

    head = [palette[0], palette[1], None, None, palette[2], palette[3], None, None,
            palette[4], palette[5], None, None, palette[6], palette[7], None, None]
    head_bits = 8 * 5 + 8 * 29
    tail_bits = 4 * 29
    escapes, singles, pairs, fours = palette_runs_plan(palette_bits - 192 - head_bits - tail_bits)
    runs = ["E"] * escapes + [1] * singles + [2] * pairs + [4] * fours
    generator.shuffle(runs)

    scanned = [color if color is not None else escape() for color in head]
    previous = scanned[-1]
    for run in runs:
        if run == "E":
            scanned.append(escape())
        else:
            color = generator.choice([c for c in palette if c != previous])
            scanned.extend([color] * run)
        previous = scanned[-1]
    scanned.extend(escape() for _ in range(4))
    assert len(scanned) == TILE_PIXELS

    pixels = [0] * TILE_PIXELS
    for s, raster in enumerate(SCAN_RASTER):
        pixels[raster] = scanned[s]
    return pixels


# LIBRARY

def library():
    tiles = [
        ("flat_black", flat(rgb(0, 0, 0))),
        ("flat_white", flat(rgb(255, 255, 255))),
        ("flat_desktop_blue", flat(rgb(0, 120, 215))),
        ("flat_grey", flat(rgb(128, 128, 128))),
        ("flat_odd_bits", flat(rgb(0xA5, 0x5A, 0x3C))),
        ("text_2_colors", text_two_colors()),
        ("text_3_colors", text_three_colors()),
        ("text_4_colors", text_four_colors()),
        ("text_5_colors", text_five_colors()),
        ("text_8_colors", text_eight_colors()),
        ("text_8_colors_single_runs", text_single_runs()),
        ("text_first_last", text_first_last()),
        ("text_raster_order", text_raster_order()),
        ("image_gradient", image_gradient()),
        ("image_sky", image_sky()),
        ("image_photo", image_photo()),
        ("image_skin", image_skin()),
        ("image_extreme", image_extreme()),
        ("image_dc_swing", image_dc_swing()),
        ("image_dense", image_dense()),
        ("image_ac_swing", image_ac_swing()),
        ("image_noise", bounded_noise("image_noise", EDGE_LEVEL)),
        ("image_raw", image_raw()),
        ("image_edge_below", edge_pattern("image_edge_below", EDGE_COUNT - 1)),
        ("mixed_edge_at", edge_pattern("mixed_edge_at", EDGE_COUNT)),
        ("mixed_text_antialiased", mixed_text_antialiased()),
        ("mixed_interface", mixed_interface()),
        ("mixed_window", mixed_window()),
        ("mixed_first_last", mixed_first_last()),
        ("mixed_gradient_stripes", mixed_gradient_stripes()),
        ("mixed_photo_caption", mixed_photo_caption()),
        ("mixed_noise", mixed_noise()),
        ("mixed_release_early", mixed_release("mixed_release_early", 5888)),
        ("mixed_release_under", mixed_release("mixed_release_under", 6144)),
        ("mixed_release_over", mixed_release("mixed_release_over", 6145)),
        ("image_high_frequency", image_high_frequency()),
    ]
    return tiles
