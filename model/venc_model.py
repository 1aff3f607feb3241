# Dalimarsh-VENC reference model

from dataclasses import dataclass, field

import numpy as np

LINE_WORDS = 2200
ACTIVE_WORDS = 1920
EAV_POSITION = 1920
SAV_POSITION = 2196
LOCK_MISSES = 8

BAND_LINES = 8
LUMA_SAMPLES = 1440
CHROMA_SAMPLES = 480
MACROBLOCKS = 60
SEGMENTS = 12
SEGMENT_BLOCKS = 25

BUDGET_BITS = 3600
AREA_BITS = 144
SYNC_BLOCK_BYTES = 95
SEGMENT_BYTES = 5 * SYNC_BLOCK_BYTES
HALF_WORDS = 128
CODE_WORDS = 113
LEVEL_MAX = 2047

KIND_ACTIVE = 0
KIND_LINE = 1
KIND_FIELD = 2
KIND_END = 3

BLANK_LUMA = 0x040
BLANK_CHROMA = 0x200
BLANK_WORD = (BLANK_LUMA << 10) | BLANK_CHROMA

DCT_MATRIX = np.array([
    [45, 45, 45, 45, 45, 45, 45, 45],
    [63, 53, 36, 12, -12, -36, -53, -63],
    [59, 24, -24, -59, -59, -24, 24, 59],
    [53, -12, -63, -36, 36, 63, 12, -53],
    [45, -45, -45, 45, 45, -45, -45, 45],
    [36, -63, 12, 53, -53, -12, 63, -36],
    [24, -59, 59, -24, -24, 59, -59, 24],
    [12, -36, 53, -63, 63, -53, 36, -12],
], dtype=np.int64)


def _zigzag_order():
    order = []
    for diagonal in range(15):
        cells = [(v, diagonal - v) for v in range(8) if 0 <= diagonal - v < 8]
        if diagonal % 2 == 0:
            cells.reverse()
        order.extend(8 * v + u for v, u in cells)
    return np.array(order, dtype=np.int64)


# Raster index (8 v + u) of each zig-zag position
ZIGZAG = _zigzag_order()


# Timing codes

def timing_xyz(f, v, h):
    p3 = v ^ h
    p2 = f ^ h
    p1 = f ^ v
    p0 = f ^ v ^ h
    return (0x200 | f << 8 | v << 7 | h << 6
            | p3 << 5 | p2 << 4 | p1 << 3 | p0 << 2)


def decode_xyz(xyz):
    """Return (f, v, h) of a valid XYZ word, or None."""
    if not xyz & 0x200:
        return None
    f = (xyz >> 8) & 1
    v = (xyz >> 7) & 1
    h = (xyz >> 6) & 1
    if (xyz & 0x3c) != (timing_xyz(f, v, h) & 0x3c):
        return None
    return f, v, h


def is_preamble(lumas):
    return lumas[0] == 0x3ff and lumas[1] == 0 and lumas[2] == 0


# Video receiver

class VideoReceiver:
    """Line lock, flywheel and FIFO writer of u_vid_rx."""

    def __init__(self):
        self.locked = False
        self.position = 0
        self.misses = 0
        self.last_fv = (0, 1)
        self.previous_sav = None
        self.waiting = True
        self.field_open = False
        self.field_f = 0
        self.line_active = False
        self.line_first = False
        self.code_errors = 0
        self.lock_losses = 0
        self.fifo = []

    def _end_field(self):
        if self.field_open:
            self.fifo.append(self.field_f << 22 | KIND_END << 20)
            self.field_open = False

    def _lose_lock(self):
        self.locked = False
        self.lock_losses += 1
        self.line_active = False
        self._end_field()
        self.waiting = True
        self.previous_sav = None

    def _expected_code(self, lumas, want_h):
        decoded = decode_xyz(lumas[3]) if is_preamble(lumas) else None
        if decoded is not None and decoded[2] == want_h:
            self.misses = 0
            self.last_fv = decoded[:2]
            return self.last_fv
        self.code_errors += 1
        self.misses += 1
        if self.misses >= LOCK_MISSES:
            self._lose_lock()
            return None
        return self.last_fv

    def _start_of_active(self, f, v):
        if self.field_open and (v == 1 or f != self.field_f):
            self._end_field()
        if v == 0:
            first = (self.previous_sav is not None
                     and (self.previous_sav[1] == 1 or self.previous_sav[0] != f))
            if first:
                self.waiting = False
            if not self.waiting:
                self.line_active = True
                self.line_first = first
                if first:
                    self.field_open = True
                    self.field_f = f
        self.previous_sav = (f, v)

    def run(self, words):
        lumas = [BLANK_LUMA] * 4
        for word in words:
            word = int(word)
            lumas = lumas[1:] + [word >> 10]

            # Search for the first valid EAV
            if not self.locked:
                if is_preamble(lumas):
                    decoded = decode_xyz(lumas[3])
                    if decoded is not None and decoded[2] == 1:
                        self.locked = True
                        self.position = EAV_POSITION + 3
                        self.misses = 0
                        self.last_fv = decoded[:2]
                        self.previous_sav = None
                continue

            self.position = (self.position + 1) % LINE_WORDS
            position = self.position

            # Write active words
            if position < ACTIVE_WORDS:
                if self.line_active:
                    kind = KIND_ACTIVE
                    if position == 0:
                        kind = KIND_FIELD if self.line_first else KIND_LINE
                    self.fifo.append(self.field_f << 22 | kind << 20 | word)
                if position == ACTIVE_WORDS - 1:
                    self.line_active = False

            # Check timing codes
            if position == EAV_POSITION + 3:
                self._expected_code(lumas, 1)
            elif position == SAV_POSITION + 3:
                fv = self._expected_code(lumas, 0)
                if fv is not None:
                    self._start_of_active(*fv)
            elif is_preamble(lumas):
                self.code_errors += 1
        return self.fifo


def receive(words):
    receiver = VideoReceiver()
    return receiver.run(words), receiver


# Prefilter

def prefilter_line(words):
    """Return luma (1440), Cb (480) and Cr (480) of one active line."""
    words = np.asarray(words, dtype=np.int64) & 0xfffff
    if words.size != ACTIVE_WORDS:
        raise ValueError(f"line of {words.size} words")
    y = (words >> 10).reshape(-1, 4)
    c = (words & 0x3ff).reshape(-1, 4)
    luma = np.empty((ACTIVE_WORDS // 4, 3), dtype=np.int64)
    luma[:, 0] = (3 * y[:, 0] + y[:, 1] + 8) >> 4
    luma[:, 1] = (y[:, 1] + y[:, 2] + 4) >> 3
    luma[:, 2] = (y[:, 2] + 3 * y[:, 3] + 8) >> 4
    cb = (c[:, 0] + c[:, 2] + 4) >> 3
    cr = (c[:, 1] + c[:, 3] + 4) >> 3
    luma = np.minimum(255, luma.reshape(-1))
    return luma, np.minimum(255, cb), np.minimum(255, cr)


def pack_samples(samples):
    """Pack eight samples a 64-bit word, the first in bits 7:0."""
    words = []
    for start in range(0, len(samples), 8):
        word = 0
        for index, sample in enumerate(samples[start:start + 8]):
            word |= int(sample) << (8 * index)
        words.append(word)
    return words


def unpack_words(words):
    return np.array([(word >> (8 * index)) & 0xff
                     for word in words for index in range(8)], dtype=np.int64)


# Band writer

@dataclass
class Band:
    field_bit: int
    number: int
    lines_written: int
    luma: np.ndarray
    cb: np.ndarray
    cr: np.ndarray


def _complete_band(field_bit, number, lines):
    written = len(lines)
    lines = lines + [lines[-1]] * (BAND_LINES - written)
    return Band(field_bit, number, written,
                np.array([line[0] for line in lines]),
                np.array([line[1] for line in lines]),
                np.array([line[2] for line in lines]))


def form_bands(fifo):
    bands = []
    lines = []
    line_words = None
    field_bit = 0
    number = 0

    def close_line():
        nonlocal line_words, lines, number
        if line_words is None:
            return
        filtered = prefilter_line(line_words)
        luma, cb, cr = (unpack_words(pack_samples(part)) for part in filtered)
        lines.append((luma, cb, cr))
        line_words = None
        if len(lines) == BAND_LINES:
            bands.append(_complete_band(field_bit, number, lines))
            lines = []
            number += 1

    for entry in fifo:
        kind = (entry >> 20) & 3
        word = entry & 0xfffff
        if kind == KIND_END:
            close_line()
            if lines:
                bands.append(_complete_band(field_bit, number, lines))
                lines = []
            number = 0
            continue
        if kind in (KIND_LINE, KIND_FIELD):
            close_line()
            line_words = []
            if kind == KIND_FIELD:
                field_bit = entry >> 22
                number = 0
                lines = []
        if line_words is not None:
            line_words.append(word)
    close_line()
    return bands


# Block former

def macroblock_of_segment(segment, fifth):
    return 12 * fifth + (segment + 5 * fifth) % 12


def segment_blocks(band, segment):
    """Return the 25 blocks (25, 8, 8) of a segment in block order."""
    blocks = []
    for fifth in range(5):
        macroblock = macroblock_of_segment(segment, fifth)
        for block in range(3):
            column = 24 * macroblock + 8 * block
            blocks.append(band.luma[:, column:column + 8])
        blocks.append(band.cb[:, 8 * macroblock:8 * macroblock + 8])
        blocks.append(band.cr[:, 8 * macroblock:8 * macroblock + 8])
    return np.array(blocks, dtype=np.int64)


# DCT and activity class

def forward_dct(blocks):
    """Integer 8x8 DCT of (n, 8, 8) samples, result F[v][u]."""
    shifted = np.asarray(blocks, dtype=np.int64) - 128
    rows = (np.einsum("ux,nyx->nyu", DCT_MATRIX, shifted) + 64) >> 7
    columns = (np.einsum("vy,nyu->nvu", DCT_MATRIX, rows) + 64) >> 7
    return np.clip(columns, -2048, 2047)


def zigzag_scan(coefficients):
    return coefficients.reshape(-1, 64)[:, ZIGZAG]


def activity_class(scanned, class_enable):
    activity = np.abs(scanned[:, 1:]).sum(axis=1)
    classes = np.searchsorted(np.array([512, 2048, 8192]), activity, side="right")
    if not class_enable:
        classes[:] = 0
    return classes


# Quantizer

def step_table(num_cand):
    steps = []
    for candidate in range(num_cand - 1):
        exponent = (48 * candidate) // (num_cand - 2)
        steps.append((16 + 2 * (exponent % 8)) << (exponent // 8))
    return steps


def reciprocal_table(num_cand):
    return [[(1 << 22) // (step * (4 + k)) for k in range(4)]
            for step in step_table(num_cand)]


def dc_code(scanned):
    return np.clip((scanned[:, 0] + 2) >> 2, -256, 255)


def quantize(scanned, classes, candidate, num_cand):
    """Levels of the 63 AC positions under one candidate."""
    ac = scanned[:, 1:]
    if candidate >= num_cand - 1:
        return np.zeros_like(ac)
    reciprocals = np.array(reciprocal_table(num_cand)[candidate], dtype=np.int64)
    magnitude = np.minimum(LEVEL_MAX, (np.abs(ac) * reciprocals[classes][:, None]) >> 16)
    return np.where(ac < 0, -magnitude, magnitude)


# Code

def run_bits(run):
    if run == 0:
        return "1"
    if run <= 4:
        return "01" + format(run - 1, "02b")
    if run <= 20:
        return "001" + format(run - 5, "04b")
    if run <= 62:
        return "0001" + format(run - 21, "06b")
    raise ValueError(f"run {run}")


def level_bits(level):
    magnitude = abs(int(level))
    zeros = magnitude.bit_length() - 1
    return "0" * zeros + format(magnitude, "b") + ("1" if level < 0 else "0")


def block_code(dc, block_class, levels):
    bits = [format(int(dc) & 0x1ff, "09b"), format(int(block_class), "02b")]
    run = 0
    for level in levels:
        if level == 0:
            run += 1
            continue
        bits.append(run_bits(run))
        bits.append(level_bits(level))
        run = 0
    bits.append("0000")
    return "".join(bits)


_RUN_LENGTH = np.array([len(run_bits(run)) for run in range(63)], dtype=np.int64)
_LEVEL_LENGTH = np.array([0] + [2 * (m.bit_length() - 1) + 2 for m in range(1, LEVEL_MAX + 1)],
                         dtype=np.int64)


def code_lengths(levels):
    """Code length of each block from its 63 AC levels (any leading shape)."""
    nonzero = levels != 0
    positions = np.arange(1, 64, dtype=np.int64)
    last = np.maximum.accumulate(np.where(nonzero, positions, 0), axis=-1)
    before = np.concatenate([np.zeros_like(last[..., :1]), last[..., :-1]], axis=-1)
    run = positions - before - 1
    pair = _RUN_LENGTH[run] + _LEVEL_LENGTH[np.abs(levels)]
    return 15 + np.where(nonzero, pair, 0).sum(axis=-1)


# Rate estimator

def candidate_totals(scanned, classes, num_cand):
    return [int(code_lengths(quantize(scanned, classes, candidate, num_cand)).sum())
            for candidate in range(num_cand)]


def block_lengths(blocks, candidate, class_enable, num_cand):
    """Code length of each block of (n, 8, 8) samples under one candidate."""
    scanned = zigzag_scan(forward_dct(blocks))
    classes = activity_class(scanned, class_enable)
    return code_lengths(quantize(scanned, classes, candidate, num_cand))


def select_step(totals, min_step, num_cand):
    first = min(min_step, num_cand - 1)
    for candidate in range(first, num_cand):
        if totals[candidate] <= BUDGET_BITS:
            return candidate
    raise AssertionError("the all-zero candidate must fit")


# Packer

def pack_half(codes, field_bit, band, segment, step):
    stream = "".join(codes)
    if len(stream) > 32 * CODE_WORDS:
        raise ValueError("code stream exceeds the half")
    stream = stream.ljust(32 * CODE_WORDS, "0")
    half = [int(stream[32 * index:32 * index + 32], 2) for index in range(CODE_WORDS)]
    lengths = [len(code) for code in codes] + [0]
    for index in range(13):
        half.append(lengths[2 * index] << 16 | lengths[2 * index + 1])
    half.append(field_bit << 31 | band << 24 | segment << 20 | step << 15)
    half.append(0)
    return half


# Sync-block formatter

def half_fields(half):
    lengths = []
    for index in range(13):
        lengths.append((half[CODE_WORDS + index] >> 16) & 0xfff)
        lengths.append(half[CODE_WORDS + index] & 0xfff)
    lengths = lengths[:SEGMENT_BLOCKS]
    identity = half[126]
    return (identity >> 31, (identity >> 24) & 0x7f, (identity >> 20) & 0xf,
            (identity >> 15) & 0x1f, lengths)


def format_segment(half):
    field_bit, band, segment, step, lengths = half_fields(half)
    stream = "".join(format(word, "032b") for word in half[:CODE_WORDS])

    # Split the code stream into blocks
    codes = []
    offset = 0
    for length in lengths:
        codes.append(stream[offset:offset + length])
        offset += length

    # Fill own areas, then spill the overflow in area order
    areas = [code[:AREA_BITS] for code in codes]
    overflow = "".join(code[AREA_BITS:] for code in codes)
    for index, area in enumerate(areas):
        room = AREA_BITS - len(area)
        areas[index] = (area + overflow[:room]).ljust(AREA_BITS, "0")
        overflow = overflow[room:]
    if overflow:
        raise ValueError("segment exceeds its areas")

    data = bytearray()
    for sync_block in range(5):
        data += bytes([0xb5, 0x4a, field_bit << 7 | band,
                       segment << 4 | sync_block << 1, step])
        bits = "".join(areas[5 * sync_block:5 * sync_block + 5])
        data += int(bits, 2).to_bytes(len(bits) // 8, "big")
    return bytes(data)


# Segment encoder

@dataclass
class Segment:
    field_bit: int
    band: int
    segment: int
    step: int
    totals: list
    lengths: list
    codes: list = field(repr=False)
    half: list = field(repr=False)
    data: bytes = field(repr=False)

    @property
    def total_bits(self):
        return sum(self.lengths)


def encode_segment(band, segment, min_step, class_enable, num_cand):
    blocks = segment_blocks(band, segment)
    scanned = zigzag_scan(forward_dct(blocks))
    classes = activity_class(scanned, class_enable)
    totals = candidate_totals(scanned, classes, num_cand)
    step = select_step(totals, min_step, num_cand)
    levels = quantize(scanned, classes, step, num_cand)
    dcs = dc_code(scanned)
    codes = [block_code(dcs[index], classes[index], levels[index])
             for index in range(SEGMENT_BLOCKS)]
    half = pack_half(codes, band.field_bit, band.number, segment, step)
    return Segment(band.field_bit, band.number, segment, step, totals,
                   [len(code) for code in codes], codes, half, format_segment(half))


def encode_bands(bands, min_step=0, class_enable=1, num_cand=16):
    return [encode_segment(band, segment, min_step, class_enable, num_cand)
            for band in bands for segment in range(SEGMENTS)]


def encode(words, min_step=0, class_enable=1, num_cand=16):
    """Encode a video word stream into its ordered list of segments."""
    if not 2 <= num_cand <= 32:
        raise ValueError(f"NUM_CAND {num_cand}")
    fifo, _ = receive(words)
    return encode_bands(form_bands(fifo), min_step, class_enable, num_cand)


# Decoder for self-checks

def decode_block(bits, offset=0):
    """Parse one block code, returning (dc, class, 63 levels, end offset)."""
    dc = int(bits[offset:offset + 9], 2)
    dc -= 512 if dc & 0x100 else 0
    block_class = int(bits[offset + 9:offset + 11], 2)
    position = offset + 11
    levels = [0] * 63
    index = 0
    while True:
        if position >= len(bits):
            raise IndexError("code runs past its bits")
        if bits[position] == "1":
            run, position = 0, position + 1
        elif bits[position:position + 2] == "01":
            run, position = int(bits[position + 2:position + 4], 2) + 1, position + 4
        elif bits[position:position + 3] == "001":
            run, position = int(bits[position + 3:position + 7], 2) + 5, position + 7
        elif bits[position:position + 4] == "0001":
            run, position = int(bits[position + 4:position + 10], 2) + 21, position + 10
        else:
            if position + 4 > len(bits):
                raise IndexError("code runs past its bits")
            return dc, block_class, levels, position + 4
        zeros = 0
        while bits[position + zeros] == "0":
            zeros += 1
        position += zeros
        magnitude = int(bits[position:position + zeros + 1], 2)
        position += zeros + 1
        negative = bits[position] == "1"
        position += 1
        index += run
        levels[index] = -magnitude if negative else magnitude
        index += 1


def deformat_segment(data):
    """Recover the 25 block codes from a segment's 475 bytes."""
    areas = []
    for sync_block in range(5):
        start = sync_block * SYNC_BLOCK_BYTES + 5
        bits = "".join(format(byte, "08b") for byte in data[start:start + 90])
        areas.extend(bits[AREA_BITS * j:AREA_BITS * (j + 1)] for j in range(5))

    # Parse each area as far as its own bits go
    ends = []
    for area in areas:
        try:
            ends.append(decode_block(area)[3])
        except (IndexError, ValueError):
            ends.append(None)
    spill = "".join(area[end:] for area, end in zip(areas, ends) if end is not None)

    # Continue the long blocks from the spill in block order
    codes = []
    for area, end in zip(areas, ends):
        if end is not None:
            codes.append(area[:end])
            continue
        joined = area + spill
        end = decode_block(joined)[3]
        codes.append(joined[:end])
        spill = spill[end - AREA_BITS:]
    return codes
