"""GRANULITE-TCR reference model"""

WIDTH = 240
TILE = 16
TILES_PER_ROW = 15
TILE_COUNT = 225
PAYLOAD_BITS = 502
CHUNK_COUNT = 1024
POOL_FIRST = 8
POOL_LOW_MARK = 17
POOL_HIGH_MARK = 27
LINE_BUDGET = 125

MODE_RAW, MODE_RUN, MODE_DELTA, MODE_RICE = 0, 1, 2, 3
MODE_NAMES = ("RAW", "RUN", "DELTA", "RICE")
TILE_BLANK, TILE_LOSSLESS, TILE_TRUNCATED = 0, 1, 2

OP_NOP, OP_FILL, OP_BLEND, OP_COPY, OP_GLYPH = 0, 1, 2, 3, 4


# Channel helpers

def channel_widths(level):
    return (5 - level, 6 - level, 5 - level)


def pixel_width(level):
    return 16 - 3 * level


def split_pixel(color, level):
    return ((color >> 11) >> level, ((color >> 5) & 0x3F) >> level, (color & 0x1F) >> level)


def join_pixel(channels, level):
    red, green, blue = channels
    return ((red << level) << 11) | ((green << level) << 5) | (blue << level)


def pack_value(channels, level):
    red, green, blue = channels
    n_red, n_green, n_blue = channel_widths(level)
    return (red << (n_green + n_blue)) | (green << n_blue) | blue


def unpack_value(value, level):
    n_red, n_green, n_blue = channel_widths(level)
    return (value >> (n_green + n_blue), (value >> n_blue) & ((1 << n_green) - 1), value & ((1 << n_blue) - 1))


def to_signed(value, bits):
    if bits == 0:
        return 0
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed_width(value):
    if value == 0:
        return 0
    width = 1
    while not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        width += 1
    return width


def zigzag(value):
    return 2 * value if value >= 0 else -2 * value - 1


def unzigzag(value):
    return value >> 1 if value % 2 == 0 else -((value + 1) >> 1)


# Bit streams, LSB first

class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, width):
        for i in range(width):
            self.bits.append((value >> i) & 1)


class BitReader:
    def __init__(self, bits, position=0):
        self.bits = bits
        self.position = position

    def get(self, width):
        value = 0
        for i in range(width):
            value |= self.bits[self.position] << i
            self.position += 1
        return value

    def get_unary(self):
        count = 0
        while self.bits[self.position]:
            count += 1
            self.position += 1
        self.position += 1
        return count


# Line analysis

def line_deltas(values, level):
    widths = channel_widths(level)
    deltas = []
    for p in range(1, 16):
        deltas.append(tuple(to_signed(values[p][c] - values[p - 1][c], widths[c]) for c in range(3)))
    return deltas


def runs_of(values):
    runs = []
    for value in values:
        if runs and runs[-1][1] == value:
            runs[-1][0] += 1
        else:
            runs.append([1, value])
    return runs


def rice_parameter(zigzags, channel_bits):
    best_k, best_total = 0, None
    for k in range(channel_bits + 1):
        total = 15 * k + sum(z >> k for z in zigzags)
        if best_total is None or total < best_total:
            best_k, best_total = k, total
    return best_k


def coding_lengths(values, level, header):
    """Return {mode: bits} for one line of channel tuples at a level."""
    width = pixel_width(level)
    deltas = line_deltas(values, level)
    delta_widths = [max(signed_width(d[c]) for d in deltas) for c in range(3)]
    zigzags = [[zigzag(d[c]) for d in deltas] for c in range(3)]
    ks = [rice_parameter(zigzags[c], channel_widths(level)[c]) for c in range(3)]
    quotients = sum(z >> ks[c] for c in range(3) for z in zigzags[c])
    return {
        MODE_RUN: header + len(runs_of(values)) * (4 + width),
        MODE_DELTA: header + width + 9 + 15 * sum(delta_widths),
        MODE_RICE: header + width + 9 + 15 * sum(ks) + 45 + quotients,
        MODE_RAW: header + 16 * width,
    }


def choose_mode(lengths):
    best = None
    for mode in (MODE_RUN, MODE_DELTA, MODE_RICE, MODE_RAW):
        if best is None or lengths[mode] < lengths[best]:
            best = mode
    return best


# Line encoder

def encode_line(pixels, level, truncated, writer):
    """Append one line of 16 RGB565 pixels; return the mode used."""
    values = [split_pixel(p, level) for p in pixels]
    header = 4 if truncated else 2
    mode = choose_mode(coding_lengths(values, level, header))
    widths = channel_widths(level)
    width = pixel_width(level)
    start = len(writer.bits)

    # write header
    writer.put(mode, 2)
    if truncated:
        writer.put(level, 2)

    # write body
    if mode == MODE_RAW:
        for value in values:
            writer.put(pack_value(value, level), width)
    elif mode == MODE_RUN:
        for length, value in runs_of(values):
            writer.put(length - 1, 4)
            writer.put(pack_value(value, level), width)
    elif mode == MODE_DELTA:
        deltas = line_deltas(values, level)
        delta_widths = [max(signed_width(d[c]) for d in deltas) for c in range(3)]
        writer.put(pack_value(values[0], level), width)
        for c in range(3):
            writer.put(delta_widths[c], 3)
        for d in deltas:
            for c in range(3):
                writer.put(d[c] & ((1 << delta_widths[c]) - 1), delta_widths[c])
    else:
        deltas = line_deltas(values, level)
        zigzags = [[zigzag(d[c]) for d in deltas] for c in range(3)]
        ks = [rice_parameter(zigzags[c], widths[c]) for c in range(3)]
        writer.put(pack_value(values[0], level), width)
        for c in range(3):
            writer.put(ks[c], 3)
        for p in range(15):
            for c in range(3):
                writer.put(zigzags[c][p] & ((1 << ks[c]) - 1), ks[c])
        for p in range(15):
            for c in range(3):
                writer.put((1 << (zigzags[c][p] >> ks[c])) - 1, zigzags[c][p] >> ks[c])
                writer.put(0, 1)

    length = len(writer.bits) - start
    assert length == coding_lengths(values, level, header)[mode]
    return mode


def line_length(pixels, level, truncated):
    values = [split_pixel(p, level) for p in pixels]
    return min(coding_lengths(values, level, 4 if truncated else 2).values())


def truncation_level(pixels):
    for level in range(4):
        if line_length(pixels, level, True) <= LINE_BUDGET:
            return level
    raise AssertionError("line exceeds the budget at level 3")


# Line decoder

def decode_line(reader, truncated):
    """Read one line; return (16 RGB565 pixels, mode, level)."""
    mode = reader.get(2)
    level = reader.get(2) if truncated else 0
    widths = channel_widths(level)
    width = pixel_width(level)
    values = []

    if mode == MODE_RAW:
        values = [unpack_value(reader.get(width), level) for _ in range(16)]
    elif mode == MODE_RUN:
        while len(values) < 16:
            length = reader.get(4) + 1
            value = unpack_value(reader.get(width), level)
            values.extend([value] * length)
        if len(values) != 16:
            raise ValueError("runs overflow the line")
    elif mode == MODE_DELTA:
        values.append(unpack_value(reader.get(width), level))
        delta_widths = [reader.get(3) for _ in range(3)]
        for _ in range(15):
            previous = values[-1]
            values.append(tuple((previous[c] + to_signed(reader.get(delta_widths[c]), delta_widths[c])) % (1 << widths[c])
                                for c in range(3)))
    else:
        values.append(unpack_value(reader.get(width), level))
        ks = [reader.get(3) for _ in range(3)]
        remainders = [[reader.get(ks[c]) for c in range(3)] for _ in range(15)]
        for p in range(15):
            previous = values[-1]
            pixel = []
            for c in range(3):
                z = (reader.get_unary() << ks[c]) | remainders[p][c]
                pixel.append((previous[c] + unzigzag(z)) % (1 << widths[c]))
            values.append(tuple(pixel))

    return [join_pixel(v, level) for v in values], mode, level


# Tile bitstream

def encode_tile(pixels, truncated):
    """Encode 256 pixels (row-major); return (bits, modes, levels)."""
    writer = BitWriter()
    modes, levels = [], []
    for y in range(16):
        line = pixels[16 * y:16 * y + 16]
        level = truncation_level(line) if truncated else 0
        modes.append(encode_line(line, level, truncated, writer))
        levels.append(level)
    return writer.bits, modes, levels


def decode_tile(bits, truncated):
    reader = BitReader(bits)
    pixels = []
    for _ in range(16):
        line, _, _ = decode_line(reader, truncated)
        pixels.extend(line)
    return pixels


def chunks_for(bit_count):
    return (bit_count + PAYLOAD_BITS - 1) // PAYLOAD_BITS


def split_payloads(bits):
    payloads = []
    for start in range(0, len(bits), PAYLOAD_BITS):
        part = bits[start:start + PAYLOAD_BITS]
        payloads.append(part + [0] * (PAYLOAD_BITS - len(part)))
    return payloads


# Draw commands

def clip_box(word):
    x0, y0 = (word >> 52) & 0xFF, (word >> 44) & 0xFF
    x1, y1 = min((word >> 36) & 0xFF, WIDTH - 1), min((word >> 28) & 0xFF, WIDTH - 1)
    if x0 > x1 or y0 > y1:
        return None
    return x0, y0, x1, y1


def parse_commands(words):
    """Split a batch into (opcode, first word, second word) in list order."""
    commands = []
    index = 0
    while index < len(words):
        word = words[index]
        opcode = word >> 60
        if opcode in (OP_COPY, OP_GLYPH):
            second = words[index + 1] if index + 1 < len(words) else 0
            commands.append((opcode, word, second))
            index += 2
        else:
            commands.append((opcode, word, 0))
            index += 1
    return commands


def blend_pixel(source, destination, alpha):
    source_channels = split_pixel(source, 0)
    destination_channels = split_pixel(destination, 0)
    out = [(s * alpha + d * (32 - alpha) + 16) >> 5 for s, d in zip(source_channels, destination_channels)]
    return join_pixel(out, 0)


def flash_byte(flash, address):
    return flash[address] if address < len(flash) else 0xFF


def draw_pixel(command, x, y, old, flash):
    """Return the new value of pixel (x, y) under one command."""
    opcode, word, second = command
    x0, y0, x1 = (word >> 52) & 0xFF, (word >> 44) & 0xFF, (word >> 36) & 0xFF
    color = word & 0xFFFF
    if opcode == OP_FILL:
        return color
    if opcode == OP_BLEND:
        return blend_pixel(color, old, min((word >> 16) & 0x3F, 32))
    if opcode == OP_COPY:
        address = (second & 0xFFFFFF) + (y - y0) * (x1 - x0 + 1) * 2 + (x - x0) * 2
        return flash_byte(flash, address) | (flash_byte(flash, address + 1) << 8)
    if opcode == OP_GLYPH:
        stride = (x1 - x0 + 8) // 8
        address = (second & 0xFFFFFF) + (y - y0) * stride + (x - x0) // 8
        if (flash_byte(flash, address) >> (7 - (x - x0) % 8)) & 1:
            return color
        if (second >> 40) & 1:
            return (second >> 24) & 0xFFFF
        return old
    return old


def render_tile(pixels, tile, commands, flash):
    tile_x, tile_y = 16 * (tile % TILES_PER_ROW), 16 * (tile // TILES_PER_ROW)
    out = list(pixels)
    for command in commands:
        if command[0] not in (OP_FILL, OP_BLEND, OP_COPY, OP_GLYPH):
            continue
        box = clip_box(command[1])
        if box is None:
            continue
        x0, y0, x1, y1 = box
        for y in range(max(y0, tile_y), min(y1, tile_y + 15) + 1):
            for x in range(max(x0, tile_x), min(x1, tile_x + 15) + 1):
                index = (y - tile_y) * 16 + (x - tile_x)
                out[index] = draw_pixel(command, x, y, out[index], flash)
    return out


def dirty_tiles(commands):
    dirty = set()
    for opcode, word, _ in commands:
        if opcode not in (OP_FILL, OP_BLEND, OP_COPY, OP_GLYPH):
            continue
        box = clip_box(word)
        if box is None:
            continue
        x0, y0, x1, y1 = box
        for row in range(y0 // 16, y1 // 16 + 1):
            for column in range(x0 // 16, x1 // 16 + 1):
                dirty.add(row * TILES_PER_ROW + column)
    return sorted(dirty)


# Command words

def box_word(opcode, x0, y0, x1, y1, low=0):
    return (opcode << 60) | (x0 << 52) | (y0 << 44) | (x1 << 36) | (y1 << 28) | low


def fill(x0, y0, x1, y1, color):
    return [box_word(OP_FILL, x0, y0, x1, y1, color)]


def blend(x0, y0, x1, y1, color, alpha):
    return [box_word(OP_BLEND, x0, y0, x1, y1, (alpha << 16) | color)]


def copy(x0, y0, x1, y1, address):
    return [box_word(OP_COPY, x0, y0, x1, y1), address]


def glyph(x0, y0, x1, y1, address, foreground, background=0, opaque=False):
    return [box_word(OP_GLYPH, x0, y0, x1, y1, foreground),
            (int(opaque) << 40) | (background << 24) | address]


# Rebuild time

# Steps of a tile covered by one full-tile fill, in core cycles, with the display off and
# no other tile in flight
DIRECTORY_CYCLES = 5
BLANK_WORDS = 128
FIRST_PIXEL_CYCLES = 8
LINE_CYCLES = 8
HANDOFF_CYCLES = 2
RENDER_ROW_CYCLES = 9
RENDER_COMMAND_CYCLES = 8
ENCODE_FILL_CYCLES = 138
COMMIT_CYCLES = 1


def decode_cycles(record):
    """Return the cycles from the directory data to the last decoded word of an old tile."""
    if record.mode == TILE_BLANK:
        return BLANK_WORDS

    # Only short RUN lines are timed, since they keep the line decoder at 2 pixels a cycle
    reader = BitReader(record.bits)
    for _ in range(TILE):
        start = reader.position
        _, mode, _ = decode_line(reader, record.mode == TILE_TRUNCATED)
        if mode != MODE_RUN or reader.position - start > 64:
            raise ValueError("old tile is not timed: a line is not a short RUN line")
    return FIRST_PIXEL_CYCLES + TILE * LINE_CYCLES - 1


def fill_rebuild_cycles(record):
    """Return the issue-to-commit time of a full-tile fill over a stored tile."""
    render = TILE * RENDER_ROW_CYCLES + RENDER_COMMAND_CYCLES
    return (DIRECTORY_CYCLES + decode_cycles(record) + HANDOFF_CYCLES + render + HANDOFF_CYCLES
            + ENCODE_FILL_CYCLES + COMMIT_CYCLES)


# Chip state

class TileRecord:
    def __init__(self):
        self.mode = TILE_BLANK
        self.chain = []
        self.bits = []


class Granulite:
    """Sequential model: one tile at a time, commits in issue order."""

    def __init__(self, flash=b""):
        self.flash = bytes(flash)
        self.tiles = [TileRecord() for _ in range(TILE_COUNT)]
        self.free = [False] * POOL_FIRST + [True] * (CHUNK_COUNT - POOL_FIRST)
        self.mode_counts = [0, 0, 0, 0]
        self.level_counts = [0, 0, 0, 0]
        self.tile_modes = [0, 0, 0]
        self.chunk_histogram = {}

    @property
    def free_count(self):
        return sum(self.free)

    @property
    def deficit(self):
        return sum(max(0, 4 - len(t.chain)) for t in self.tiles)

    def tile_pixels(self, tile):
        record = self.tiles[tile]
        if record.mode == TILE_BLANK:
            return [0] * 256
        return decode_tile(record.bits, record.mode == TILE_TRUNCATED)

    def allocate(self, count):
        chain = []
        for chunk in range(POOL_FIRST, CHUNK_COUNT):
            if len(chain) == count:
                break
            if self.free[chunk]:
                chain.append(chunk)
        if len(chain) < count:
            raise RuntimeError("chunk pool ran empty")
        for chunk in chain:
            self.free[chunk] = False
        return chain

    def rebuild(self, tile, commands):
        record = self.tiles[tile]
        pixels = render_tile(self.tile_pixels(tile), tile, commands, self.flash)

        # pick lossless or truncated
        margin = self.free_count - self.deficit
        lossless = (record.mode == TILE_LOSSLESS and margin >= POOL_LOW_MARK) or margin >= POOL_HIGH_MARK

        # encode and allocate
        if all(p == 0 for p in pixels):
            mode, bits, chain = TILE_BLANK, [], []
        else:
            mode = TILE_LOSSLESS if lossless else TILE_TRUNCATED
            bits, modes, levels = encode_tile(pixels, not lossless)
            chain = self.allocate(chunks_for(len(bits)))
            for m in modes:
                self.mode_counts[m] += 1
            if not lossless:
                for level in levels:
                    self.level_counts[level] += 1

        # commit and free old chain
        for chunk in record.chain:
            self.free[chunk] = True
        record.mode, record.bits, record.chain = mode, bits, chain
        self.tile_modes[mode] += 1
        self.chunk_histogram[len(chain)] = self.chunk_histogram.get(len(chain), 0) + 1

    def run_batch(self, words):
        commands = parse_commands(words)
        tiles = dirty_tiles(commands)
        for tile in tiles:
            self.rebuild(tile, commands)
        return tiles

    def directory_entry(self, tile):
        record = self.tiles[tile]
        head = record.chain[0] if record.chain else 0
        return (record.mode << 14) | (len(record.chain) << 10) | head

    def chunk_image(self):
        """Return the 1024 chunks as 512-bit integers."""
        chunks = [0] * CHUNK_COUNT
        for tile in range(TILE_COUNT):
            chunks[tile // 32] |= self.directory_entry(tile) << (16 * (tile % 32))
        for record in self.tiles:
            for position, (chunk, payload) in enumerate(zip(record.chain, split_payloads(record.bits))):
                following = record.chain[position + 1] if position + 1 < len(record.chain) else 0
                value = following
                for j, bit in enumerate(payload):
                    value |= bit << (10 + j)
                chunks[chunk] = value
        return chunks

    def frame(self):
        """Return the 240x240 panel image, row-major."""
        image = [0] * (WIDTH * WIDTH)
        for tile in range(TILE_COUNT):
            tile_x, tile_y = 16 * (tile % TILES_PER_ROW), 16 * (tile // TILES_PER_ROW)
            pixels = self.tile_pixels(tile)
            for y in range(16):
                image[(tile_y + y) * WIDTH + tile_x:(tile_y + y) * WIDTH + tile_x + 16] = pixels[16 * y:16 * y + 16]
        return image


def frame_from_chunks(chunks):
    """Walk the directory and chains of a chunk image; return the panel image."""
    image = [0] * (WIDTH * WIDTH)
    for tile in range(TILE_COUNT):
        entry = (chunks[tile // 32] >> (16 * (tile % 32))) & 0xFFFF
        head, count, mode = entry & 0x3FF, (entry >> 10) & 0xF, entry >> 14
        pixels = [0] * 256
        if mode != TILE_BLANK:
            bits, chunk = [], head
            for _ in range(count):
                bits.extend((chunks[chunk] >> (10 + j)) & 1 for j in range(PAYLOAD_BITS))
                chunk = chunks[chunk] & 0x3FF
            if chunk != 0:
                raise ValueError(f"tile {tile} chain longer than its count")
            pixels = decode_tile(bits, mode == TILE_TRUNCATED)
        tile_x, tile_y = 16 * (tile % TILES_PER_ROW), 16 * (tile // TILES_PER_ROW)
        for y in range(16):
            image[(tile_y + y) * WIDTH + tile_x:(tile_y + y) * WIDTH + tile_x + 16] = pixels[16 * y:16 * y + 16]
    return image
