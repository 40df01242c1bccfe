"""Azores-MV reference model."""

from collections import namedtuple

# Sizes
FLOWS = 12
POSITIONS = 12
TILE_WIDTH = 96
LUMA_ROWS = 54
CHROMA_ROWS = 27
WORDS_PER_ROW = 12
CHROMA_BASE = 648
TILE_WORDS = 972
MOSAIC_LINES = 162
MOSAIC_COLUMNS = 4

# Register addresses
ID = 0x000
STATUS = 0x001
LINE_BEATS = 0x002
HSTEP = 0x003
HOFFSET = 0x004
FLOW_CTRL = 0x010
VINC = 0x020
TILE = 0x040
BG_COLOR = 0x050
BORDER_COLOR = 0x051
ALARM_COLOR = 0x052
OVERLAY = 0x053
FLOW_STATUS = 0x060
LUMA_COEF = 0x100
CHROMA_COEF = 0x140

ID_VALUE = 0x415A4D56

# STATUS bits
BAD_FLOW = 1 << 0
LONG_LINE = 1 << 1
SHORT_LINE = 1 << 2
FRAME_CUT = 1 << 3
FRAME_DROP = 1 << 4
STATUS_BITS = 0x1F

Tile = namedtuple("Tile", ["frame", "words"])
Overlay = namedtuple("Overlay", ["background", "alarm_colour", "alarm_alpha",
                                 "border_colour", "border_alpha", "border_width"])


# Helpers

def clamp(value, low, high):
    return max(low, min(high, value))


def signed10(value):
    value &= 0x3FF
    return value - 0x400 if value & 0x200 else value


def pack_beat(cb, y0, cr, y1):
    return (cb & 0x3FF) | (y0 & 0x3FF) << 10 | (cr & 0x3FF) << 20 | (y1 & 0x3FF) << 30


def colour_samples(value):
    return (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF


# Horizontal filter

def line_length(beat_count, line_beats):
    return min(beat_count, max(line_beats, 1))


def unpack_line(beats, line_beats):
    count = line_length(len(beats), line_beats)
    y = []
    cb = []
    cr = []
    for beat in beats[:count]:
        cb.append(beat & 0x3FF)
        y.append((beat >> 10) & 0x3FF)
        cr.append((beat >> 20) & 0x3FF)
        y.append((beat >> 30) & 0x3FF)
    return y, cb, cr


def pixel_position(hoffset, hstep, x):
    return hoffset + x * hstep


def luma_value(y, position, luma_coef, luma_taps):
    n = position >> 8
    ph = (position >> 5) & 7
    d = (luma_taps - 1) // 2
    last = len(y) - 1
    total = 0
    for k in range(luma_taps):
        total += luma_coef[ph][k] * y[clamp(n + k - d, 0, last)]
    return clamp((total + 128) >> 8, 0, 1023)


def chroma_value(c, pair_position, chroma_coef):
    m = pair_position >> 8
    phc = (pair_position >> 5) & 7
    last = len(c) - 1
    total = 0
    for k in range(3):
        total += chroma_coef[phc][k] * c[clamp(m + k - 1, 0, last)]
    return clamp((total + 128) >> 8, 0, 1023)


def filter_line(beats, hstep, hoffset, luma_coef, chroma_coef, luma_taps, line_beats):
    if not beats:
        raise ValueError("a burst holds at least one beat")
    y, cb, cr = unpack_line(beats, line_beats)

    # Compute the positions once per line
    positions = [pixel_position(hoffset, hstep, x) for x in range(TILE_WIDTH)]

    luma = [luma_value(y, positions[x], luma_coef, luma_taps) for x in range(TILE_WIDTH)]

    # Interleave Cb and Cr of each pair
    chroma = []
    for x in range(TILE_WIDTH):
        j = x >> 1
        pair_position = positions[2 * j] >> 1
        samples = cb if x % 2 == 0 else cr
        chroma.append(chroma_value(samples, pair_position, chroma_coef))
    return luma, chroma


# Vertical accumulation

def round_row(acc):
    return min(255, (acc + 128) >> 8)


def line_weights(q, v):
    """Return (w0, w1, closes, next q) for a line of share v at phase q."""
    e = q + v
    if e < 256:
        return v, 0, False, e
    return 256 - q, e - 256, True, e - 256


class RowAccumulator:
    def __init__(self, rows):
        self.rows = rows
        self.q = 0
        self.r = 0
        self.acc = [[0] * TILE_WIDTH for _ in range(rows)]

    @property
    def complete(self):
        return self.r == self.rows

    def add_line(self, values, share):
        v = min(share, 256)
        w0, w1, closes, self.q = line_weights(self.q, v)
        self.add_to_row(self.r, values, w0)
        if closes:
            # The last row's w1 has no row to go to and is dropped
            if self.r + 1 < self.rows:
                self.add_to_row(self.r + 1, values, w1)
            self.r += 1

    def add_to_row(self, r, values, weight):
        row = self.acc[r]
        for x in range(TILE_WIDTH):
            row[x] += (values[x] * weight) >> 2

    def rounded_rows(self):
        return [[round_row(acc) for acc in row] for row in self.acc]


# Tile layout

def pack_word(samples):
    word = 0
    for i, sample in enumerate(samples):
        word |= sample << (8 * i)
    return word


def pack_tile(luma_rows, chroma_rows):
    words = []
    for row in luma_rows + chroma_rows:
        for k in range(WORDS_PER_ROW):
            words.append(pack_word(row[8 * k:8 * k + 8]))
    return words


def tile_sample(words, base, row, position):
    word = words[base + WORDS_PER_ROW * row + (position >> 3)]
    return (word >> (8 * (position & 7))) & 0xFF


# Register map

def default_luma_coef(luma_taps):
    d = (luma_taps - 1) // 2
    coef = [[0] * luma_taps for _ in range(8)]
    for ph in range(8):
        coef[ph][d] = 256 - 32 * ph
        coef[ph][d + 1] = 32 * ph
    return coef


def default_chroma_coef():
    coef = [[0] * 3 for _ in range(8)]
    for ph in range(8):
        coef[ph][1] = 256 - 32 * ph
        coef[ph][2] = 32 * ph
    return coef


def register_table(luma_taps):
    """Return {address: (mask, default)} of every RW register."""
    table = {
        LINE_BEATS: (0x1FF, 360),
        HSTEP: (0xFFF, 0x780),
        HOFFSET: (0xFFF, 0x340),
        BG_COLOR: (0xFFFFFF, 0x108080),
        BORDER_COLOR: (0xFFFFFF, 0xEB8080),
        ALARM_COLOR: (0xFFFFFF, 0x515AF0),
        OVERLAY: (0x001F1F07, 0x00081002),
    }
    for f in range(FLOWS):
        table[FLOW_CTRL + f] = (0x7, 0x1)
        table[VINC + f] = (0x01FF01FF, 0x001D003A)
    for p in range(POSITIONS):
        table[TILE + p] = (0x3F, p)

    luma_coef = default_luma_coef(luma_taps)
    chroma_coef = default_chroma_coef()
    for ph in range(8):
        for k in range(luma_taps):
            table[LUMA_COEF + 8 * ph + k] = (0x3FF, luma_coef[ph][k] & 0x3FF)
        for k in range(3):
            table[CHROMA_COEF + 4 * ph + k] = (0x3FF, chroma_coef[ph][k] & 0x3FF)
    return table


def is_coefficient(addr):
    return LUMA_COEF <= addr < CHROMA_COEF + 32


# Flow frame state

class Frame:
    def __init__(self, index, field):
        self.index = index
        self.field = field
        self.luma = RowAccumulator(LUMA_ROWS)
        self.chroma = RowAccumulator(CHROMA_ROWS)

    @property
    def complete(self):
        return self.luma.complete and self.chroma.complete

    def words(self):
        return pack_tile(self.luma.rounded_rows(), self.chroma.rounded_rows())


def field_selected(field_setting, field):
    if field_setting >= 2:
        return True
    return field_setting == field


# Overlays

def blend(sample, colour, alpha):
    return (sample * (16 - alpha) + colour * alpha + 8) >> 4


def in_border(x, l, width):
    return x < width or x >= TILE_WIDTH - width or l < width or l >= LUMA_ROWS - width


def pack_output(cb, y0, cr, y1):
    return cb | y0 << 8 | cr << 16 | y1 << 24


def output_pair(tile, setting, l, w, overlay):
    left = 2 * w
    right = 2 * w + 1

    # Take the tile or the background
    if tile is None:
        y0, cb, cr = overlay.background
        y1 = y0
    else:
        y0 = tile_sample(tile, 0, l, left)
        y1 = tile_sample(tile, 0, l, right)
        cb = tile_sample(tile, CHROMA_BASE, l >> 1, left)
        cr = tile_sample(tile, CHROMA_BASE, l >> 1, right)

    # Blend the alarm
    if setting & 0x20:
        alarm_y, alarm_cb, alarm_cr = overlay.alarm_colour
        alpha = overlay.alarm_alpha
        y0 = blend(y0, alarm_y, alpha)
        y1 = blend(y1, alarm_y, alpha)
        cb = blend(cb, alarm_cb, alpha)
        cr = blend(cr, alarm_cr, alpha)

    # Blend the border, chroma following the left pixel
    if setting & 0x10:
        border_y, border_cb, border_cr = overlay.border_colour
        alpha = overlay.border_alpha
        if in_border(left, l, overlay.border_width):
            y0 = blend(y0, border_y, alpha)
            cb = blend(cb, border_cb, alpha)
            cr = blend(cr, border_cr, alpha)
        if in_border(right, l, overlay.border_width):
            y1 = blend(y1, border_y, alpha)

    return pack_output(cb, y0, cr, y1)


class Model:
    def __init__(self, luma_taps=6):
        if not 4 <= luma_taps <= 8:
            raise ValueError("LUMA_TAPS must be 4 to 8")
        self.luma_taps = luma_taps
        self.table = register_table(luma_taps)
        self.tiles = [[] for _ in range(FLOWS)]
        self.frames_started = [0] * FLOWS
        self.core_reset()

    # Resets

    def core_reset(self):
        self.registers = {addr: default for addr, (mask, default) in self.table.items()}
        self.status_bits = 0
        self.frames = [None] * FLOWS
        self.shown_words = [None] * FLOWS
        self.tile_valid = [0] * FLOWS
        self.shown_buffer = [0] * FLOWS

    # Register port

    def write(self, addr, value):
        addr &= 0x3FF
        value &= 0xFFFFFFFF
        if addr == STATUS:
            self.status_bits &= ~value & STATUS_BITS
        elif addr in self.table:
            mask = self.table[addr][0]
            self.registers[addr] = value & mask

    def read(self, addr):
        addr &= 0x3FF
        if addr == ID:
            return ID_VALUE
        if addr == STATUS:
            return self.status_bits
        if FLOW_STATUS <= addr < FLOW_STATUS + FLOWS:
            f = addr - FLOW_STATUS
            return self.tile_valid[f] | self.shown_buffer[f] << 1
        if addr not in self.registers:
            return 0
        if is_coefficient(addr):
            return signed10(self.registers[addr]) & 0xFFFFFFFF
        return self.registers[addr]

    @property
    def status(self):
        return self.status_bits

    # Register fields

    def luma_coef(self):
        return [[signed10(self.registers[LUMA_COEF + 8 * ph + k]) for k in range(self.luma_taps)]
                for ph in range(8)]

    def chroma_coef(self):
        return [[signed10(self.registers[CHROMA_COEF + 4 * ph + k]) for k in range(3)]
                for ph in range(8)]

    # Input link

    def burst(self, flow, sof, field, beats):
        if not beats:
            raise ValueError("a burst holds at least one beat")

        # Drop bad and disabled flows
        if flow >= FLOWS:
            self.status_bits |= BAD_FLOW
            return
        ctrl = self.registers[FLOW_CTRL + flow]
        if not ctrl & 1:
            return

        # Start a frame at in_sof, and at each field change when both fields are used
        frame = self.frames[flow]
        both_fields = (ctrl >> 1) & 3 >= 2
        field_start = both_fields and frame is not None and (field & 1) != frame.field
        if sof or field_start:
            if frame is not None and not frame.complete:
                self.status_bits |= FRAME_CUT
            self.frames[flow] = Frame(self.frames_started[flow], field & 1)
            self.frames_started[flow] += 1

        # Decide whether the line is used
        frame = self.frames[flow]
        if frame is None or frame.complete:
            return
        if not field_selected((ctrl >> 1) & 3, field & 1):
            return

        # Check the length
        limit = max(self.registers[LINE_BEATS], 1)
        if len(beats) > limit:
            self.status_bits |= LONG_LINE
        elif len(beats) < limit:
            self.status_bits |= SHORT_LINE

        # Filter and accumulate
        luma, chroma = filter_line(beats, self.registers[HSTEP], self.registers[HOFFSET],
                                   self.luma_coef(), self.chroma_coef(), self.luma_taps,
                                   self.registers[LINE_BEATS])
        vinc = self.registers[VINC + flow]
        if not frame.luma.complete:
            frame.luma.add_line(luma, vinc & 0x1FF)
        if not frame.chroma.complete:
            frame.chroma.add_line(chroma, (vinc >> 16) & 0x1FF)

        # Record a complete tile
        if frame.complete:
            self.tiles[flow].append(Tile(frame.index, frame.words()))

    # Tile hand-over

    def show(self, flow, words):
        if len(words) != TILE_WORDS:
            raise ValueError("a tile holds 972 words")
        self.shown_words[flow] = list(words)
        self.tile_valid[flow] = 1
        self.shown_buffer[flow] ^= 1

    # Compositor

    def mosaic(self, shown=None):
        if shown is None:
            shown = [self.shown_words[f] if self.tile_valid[f] else None for f in range(FLOWS)]

        # Read the settings at the frame start
        tile_settings = [self.registers[TILE + p] for p in range(POSITIONS)]
        overlay = self.overlay()

        words = []
        for y in range(MOSAIC_LINES):
            tile_row = y // LUMA_ROWS
            l = y % LUMA_ROWS
            for column in range(MOSAIC_COLUMNS):
                setting = tile_settings[tile_row * MOSAIC_COLUMNS + column]
                flow = setting & 0xF
                tile = shown[flow] if flow < FLOWS else None
                for w in range(TILE_WIDTH // 2):
                    words.append(output_pair(tile, setting, l, w, overlay))
        return words

    def overlay(self):
        value = self.registers[OVERLAY]
        return Overlay(background=colour_samples(self.registers[BG_COLOR]),
                       alarm_colour=colour_samples(self.registers[ALARM_COLOR]),
                       alarm_alpha=min((value >> 16) & 0x1F, 16),
                       border_colour=colour_samples(self.registers[BORDER_COLOR]),
                       border_alpha=min((value >> 8) & 0x1F, 16),
                       border_width=value & 0x7)
