#!/usr/bin/env python3
"""Mandalay-PDE reference model"""

import os

# Keep the matrix products on one thread, as the build machine is shared
for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import argparse
import sys

import numpy as np

SLICES = 8
WINDOW_BLOCK_ROWS = 15
WINDOW_BLOCK_COLUMNS = 5
BLOCK_POSITIONS = 75
VALUES = 32
PAIRS = 496
BANKS = 10
BANK_WORDS = 256
STAGE1_WORDS = 300

ID_VALUE = 0x50444501
T1_RESET = -(1 << 31)
T2_RESET = 0

REG_ID = 0x00
REG_STATUS = 0x01
REG_COMMIT = 0x02
REG_DETECTIONS = 0x03
REG_CLEAR = 0x04
REG_T1_NEXT = 0x10
REG_T2_NEXT = 0x1F
REG_T1 = 0x20
REG_T2 = 0x2F

STATUS_DONE = 0
STATUS_NOT_READY = 1
STATUS_BAD_ADDRESS = 2
STATUS_BAD_COMMAND = 3

KIND_PIXELS = 0
KIND_LEVEL = 1
KIND_LOAD = 2
KIND_DATA = 3

RECORD_DETECTION = 1
RECORD_END = 2


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Stripe geometry

def stripe_width(width):
    return 8 * -(-width // 64)


def owned_windows(width, slice_index):
    """First window column and number of window columns that a slice owns."""
    stripe = stripe_width(width)
    first_column = slice_index * stripe
    first = first_column // 4
    if width < 24:
        return first, 0
    end = min((first_column + stripe) // 4, (width - 24) // 4 + 1)
    return first, max(0, end - first)


def received_columns(width, slice_index):
    stripe = stripe_width(width)
    first_column = slice_index * stripe
    return first_column, max(0, min(stripe + 24, width - first_column))


def scored_blocks(width, height, slice_index):
    _, owned = owned_windows(width, slice_index)
    cell_rows = height // 4
    if owned == 0 or cell_rows < 16:
        return 0
    return (cell_rows - 1) * (owned + 4)


def pyramid_sizes(levels=25):
    sizes = []
    for level in range(levels):
        scale = 2.0 ** (-level / 6.0)
        sizes.append((int(round(1920 * scale)), int(round(1080 * scale))))
    return sizes


# Gradients and bins

def gradients(pixels):
    """Bin (0 to 7) and magnitude of every pixel of a stripe.

    The array holds the received columns of the stripe, inside the level, so
    the missing neighbours at all four borders are the pixel itself.
    """
    p = np.asarray(pixels, dtype=np.int64)
    padded = np.pad(p, 1, mode="edge")
    gx = padded[1:-1, 2:] - padded[1:-1, :-2]
    gy = padded[2:, 1:-1] - padded[:-2, 1:-1]

    # Fold into 0 to 180 degrees
    flip = (gy < 0) | ((gy == 0) & (gx < 0))
    gx = np.where(flip, -gx, gx)
    gy = np.where(flip, -gy, gy)
    ax = np.abs(gx)
    ay = gy

    # Compare against the tangent boundaries
    sector = np.full(p.shape, 3, dtype=np.int64)
    sector = np.where(256 * ay < 618 * ax, 2, sector)
    sector = np.where(ay < ax, 1, sector)
    sector = np.where(256 * ay < 106 * ax, 0, sector)
    bins = np.where(gx >= 0, sector, 7 - sector)
    return bins, ax + ay


def cell_histograms(bins, magnitudes, cell_rows, cell_columns):
    """G[j, i, bin] for cell rows j and cell columns i."""
    rows = 4 * cell_rows
    columns = 4 * cell_columns
    b = bins[:rows, :columns]
    m = magnitudes[:rows, :columns]
    histograms = np.zeros((cell_rows, cell_columns, 8), dtype=np.int64)
    for bin_index in range(8):
        selected = np.where(b == bin_index, m, 0)
        histograms[:, :, bin_index] = selected.reshape(cell_rows, 4, cell_columns, 4).sum(axis=(1, 3))
    return histograms


# Blocks

def block_values(histograms):
    """h[jb, ib, 32] of the 2 x 2 cell blocks, cells in the order (i, j), (i+1, j), (i, j+1), (i+1, j+1)."""
    g = np.minimum(255, histograms >> 4)
    parts = (g[:-1, :-1], g[:-1, 1:], g[1:, :-1], g[1:, 1:])
    return np.concatenate(parts, axis=-1)


def block_mask(values):
    total = values.sum(axis=-1, keepdims=True)
    return 32 * values > total


def block_square_sum(values):
    return (values.astype(np.int64) ** 2).sum(axis=-1)


def reciprocal(square_sum):
    """Mantissa X (Q2.15) and exponent e of 1 / Q, by two Newton steps."""
    q = int(square_sum)
    if q == 0:
        return 0, 0
    exponent = q.bit_length() - 1
    if exponent <= 15:
        mantissa = q << (15 - exponent)
    else:
        mantissa = q >> (exponent - 15)
    x0 = 92521 - ((mantissa * 61681) >> 16)
    x1 = (x0 * (65536 - ((mantissa * x0) >> 16))) >> 15
    x2 = (x1 * (65536 - ((mantissa * x1) >> 16))) >> 15
    return x2, exponent


def reciprocal_array(square_sums):
    flat = np.asarray(square_sums).reshape(-1)
    mantissas = np.zeros(flat.shape, dtype=np.int64)
    exponents = np.zeros(flat.shape, dtype=np.int64)
    for index, q in enumerate(flat):
        mantissas[index], exponents[index] = reciprocal(q)
    shape = np.asarray(square_sums).shape
    return mantissas.reshape(shape), exponents.reshape(shape)


# Pairs

def pair_index(i, j):
    return i * (63 - i) // 2 + j - i - 1


def pair_table():
    first = np.zeros(PAIRS, dtype=np.int64)
    second = np.zeros(PAIRS, dtype=np.int64)
    for i in range(VALUES):
        for j in range(i + 1, VALUES):
            p = pair_index(i, j)
            first[p] = i
            second[p] = j
    return first, second


PAIR_FIRST, PAIR_SECOND = pair_table()


def pair_products(values, mask):
    """h[i] x h[j] of the selected pairs, zero elsewhere, [..., 496]."""
    hi = values[..., PAIR_FIRST].astype(np.int64)
    hj = values[..., PAIR_SECOND].astype(np.int64)
    selected = mask[..., PAIR_FIRST] & mask[..., PAIR_SECOND]
    return np.where(selected, hi * hj, 0)


def selected_pairs(mask):
    n = mask.sum(axis=-1).astype(np.int64)
    return n * (n - 1) // 2


# Block terms

def stage1_terms(values, w1):
    """sum over v of h[v] x w1[b][v] for every block and position, [..., 75]."""
    return np.einsum("...v,bv->...b", values.astype(np.int64), w1.astype(np.int64))


def exact_product(left, right):
    # Every partial sum stays below 2^53, so the float product is exact
    result = np.asarray(left, dtype=np.float64) @ np.asarray(right, dtype=np.float64)
    return np.rint(result).astype(np.int64)


def stage2_sums(values, mask, w2):
    """S2 for every block and position, [..., 75]."""
    products = pair_products(values, mask)
    shape = products.shape[:-1]
    flat = exact_product(products.reshape(-1, PAIRS), w2.T)
    return flat.reshape(shape + (BLOCK_POSITIONS,))


def stage2_terms(values, mask, mantissas, exponents, w2):
    """(S2 x X) >>> (e + 4) for every block and position, [..., 75]."""
    sums = stage2_sums(values, mask, w2)
    return (sums * mantissas[..., None]) >> (exponents[..., None] + 4)


# Slice scoring

class SliceResult:
    def __init__(self):
        self.records = []
        self.blocks = 0
        self.pairs = 0
        self.alive = 0
        self.window_positions = 0


def window_gather(terms, window_rows, window_columns):
    """terms[r + a, c + d, 5a + d] as [r, c, a, d]."""
    r = np.arange(window_rows)[:, None, None, None]
    c = np.arange(window_columns)[None, :, None, None]
    a = np.arange(WINDOW_BLOCK_ROWS)[None, None, :, None]
    d = np.arange(WINDOW_BLOCK_COLUMNS)[None, None, None, :]
    return terms[r + a, c + d, 5 * a + d]


def score_slice(image, slice_index, level, w1, w2, t1, t2):
    """Detections of one slice in raster order, with the workload counts."""
    result = SliceResult()
    height, width = image.shape
    first_window, owned = owned_windows(width, slice_index)
    cell_rows = height // 4
    if owned == 0 or cell_rows < 16:
        return result

    # Features of the received columns
    first_column, columns = received_columns(width, slice_index)
    pixels = image[:, first_column:first_column + columns]
    bins, magnitudes = gradients(pixels)
    histograms = cell_histograms(bins, magnitudes, cell_rows, owned + 5)
    values = block_values(histograms)
    mask = block_mask(values)
    mantissas, exponents = reciprocal_array(block_square_sum(values))

    # Terms of every scored block
    term1 = stage1_terms(values, w1)
    term2 = stage2_terms(values, mask, mantissas, exponents, w2)
    result.blocks = values.shape[0] * values.shape[1]
    result.pairs = int(selected_pairs(mask).sum())

    # Stage-1 sums per window block row and the drops
    window_rows = cell_rows - 15
    s1_rows = window_gather(term1, window_rows, owned).sum(axis=3)
    s1 = np.cumsum(s1_rows, axis=2)
    thresholds = np.asarray(t1, dtype=np.int64)[None, None, :]
    alive_after = np.logical_and.accumulate(s1 >= thresholds, axis=2)
    alive_before = np.concatenate(
        [np.ones(alive_after.shape[:2] + (1,), dtype=bool), alive_after[:, :, :-1]], axis=2)

    # Stage 2 runs after the drop of the block
    scored = np.repeat(alive_before[:, :, :, None], WINDOW_BLOCK_COLUMNS, axis=3)
    scored[:, :, :, 4] = alive_after
    s2 = np.where(scored, window_gather(term2, window_rows, owned), 0).sum(axis=(2, 3))
    result.alive = int(scored.sum())
    result.window_positions = window_rows * owned * BLOCK_POSITIONS

    # Decisions in raster order
    detected = alive_after[:, :, -1] & (s2 >= t2)
    for r in range(window_rows):
        for c in range(owned):
            if detected[r, c]:
                x = 4 * (first_window + c)
                y = 4 * r
                result.records.append(pack_record(RECORD_DETECTION, level, x, y, int(s2[r, c])))
    return result


def pack_record(kind, level, x, y, score):
    return (kind << 61) | ((level & 0x1F) << 56) | ((x & 0xFFF) << 44) | ((y & 0xFFF) << 32) | (score & 0xFFFFFFFF)


def unpack_record(record):
    return {
        "kind": record >> 61,
        "level": (record >> 56) & 0x1F,
        "x": (record >> 44) & 0xFFF,
        "y": (record >> 32) & 0xFFF,
        "score": to_signed(record, 32),
    }


class LevelResult:
    def __init__(self, level, width, height, last):
        self.level = level
        self.width = width
        self.height = height
        self.last = last
        self.slices = []

    def end_record(self):
        return pack_record(RECORD_END, self.level, 0, 0, 0)

    def detections(self):
        return sum(len(s.records) for s in self.slices)

    def busiest_blocks(self):
        return max(s.blocks for s in self.slices)


def score_level(image, level, last, w1, w2, t1, t2):
    height, width = image.shape
    result = LevelResult(level, width, height, last)
    for slice_index in range(SLICES):
        result.slices.append(score_slice(image, slice_index, level, w1, w2, t1, t2))
    return result


# Weight memories

def stage1_weights(words):
    """w1[75][32] from the 300 stage-1 load words."""
    w1 = np.zeros((BLOCK_POSITIONS, VALUES), dtype=np.int64)
    for n in range(STAGE1_WORDS):
        block, quarter = divmod(n, 4)
        for k in range(8):
            w1[block, 8 * quarter + k] = to_signed(int(words[n]) >> (8 * k), 8)
    return w1


def stage2_weights(banks):
    """w2[75][496] from the ten banks of 256 words."""
    w2 = np.zeros((BLOCK_POSITIONS, PAIRS), dtype=np.int64)
    for bank in range(BANKS):
        for word in range(BANK_WORDS):
            for k in range(16):
                index = 16 * word + k
                block, row = divmod(index, 50)
                p = 10 * row + bank
                if block < BLOCK_POSITIONS and p < PAIRS:
                    w2[block, p] = to_signed(int(banks[bank][word]) >> (4 * k), 4)
    return w2


def stage1_words(w1):
    words = []
    for n in range(STAGE1_WORDS):
        block, quarter = divmod(n, 4)
        word = 0
        for k in range(8):
            word |= (int(w1[block, 8 * quarter + k]) & 0xFF) << (8 * k)
        words.append(word)
    return words


def stage2_words(w2):
    """Load words of target 1, address n = 256 x bank + word."""
    banks = [[0] * BANK_WORDS for _ in range(BANKS)]
    for block in range(BLOCK_POSITIONS):
        for p in range(PAIRS):
            bank = p % 10
            index = 50 * block + p // 10
            word, k = divmod(index, 16)
            banks[bank][word] |= (int(w2[block, p]) & 0xF) << (4 * k)
    return banks


# Engine

class Engine:
    """The engine as seen at its ports: stream, records and registers."""

    def __init__(self):
        self.stage1_memory = [0] * STAGE1_WORDS
        self.stage2_memory = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.reset()

    def reset(self):
        """Core reset: registers and stream state, the weight memories are kept."""
        self.t1_next = [T1_RESET] * WINDOW_BLOCK_ROWS
        self.t2_next = T2_RESET
        self.t1 = [T1_RESET] * WINDOW_BLOCK_ROWS
        self.t2 = T2_RESET
        self.commit_pending = False
        self.framing = False
        self.detections = 0
        self.state = "drop"
        self.level_header = None
        self.level_beats = []
        self.load_target = None
        self.load_address = 0
        self.load_left = 0
        self.load_count = 0

    # Registers

    def write_register(self, address, value):
        value &= 0xFFFFFFFF
        if REG_T1_NEXT <= address < REG_T1_NEXT + WINDOW_BLOCK_ROWS:
            self.t1_next[address - REG_T1_NEXT] = to_signed(value, 32)
        elif address == REG_T2_NEXT:
            self.t2_next = to_signed(value, 32)
        elif address == REG_COMMIT:
            if value & 1:
                self.commit_pending = True
        elif address == REG_CLEAR:
            if value & 1:
                self.framing = False
        else:
            return STATUS_BAD_ADDRESS
        return STATUS_DONE

    def read_register(self, address):
        """(status, value); a write-only register reads as zero."""
        if address == REG_ID:
            return STATUS_DONE, ID_VALUE
        if address == REG_STATUS:
            return STATUS_DONE, (int(self.framing) << 8) | (int(self.commit_pending) << 9)
        if address == REG_DETECTIONS:
            return STATUS_DONE, self.detections & 0xFFFFFFFF
        if address in (REG_COMMIT, REG_CLEAR):
            return STATUS_DONE, 0
        if REG_T1_NEXT <= address < REG_T1_NEXT + WINDOW_BLOCK_ROWS:
            return STATUS_DONE, self.t1_next[address - REG_T1_NEXT] & 0xFFFFFFFF
        if address == REG_T2_NEXT:
            return STATUS_DONE, self.t2_next & 0xFFFFFFFF
        if REG_T1 <= address < REG_T1 + WINDOW_BLOCK_ROWS:
            return STATUS_DONE, self.t1[address - REG_T1] & 0xFFFFFFFF
        if address == REG_T2:
            return STATUS_DONE, self.t2 & 0xFFFFFFFF
        return STATUS_BAD_ADDRESS, 0

    # Stream

    def beat(self, kind, last, data):
        """Take one beat; returns a LevelResult when a level completes."""
        if self.state == "level":
            return self._pixel_beat(kind, last, data)
        if self.state == "load":
            self._load_beat(kind, last, data)
            return None

        # Outside a level or load
        if kind == KIND_LEVEL:
            first = bool((data >> 40) & 1)
            if self.state == "drop" and not first:
                return None
            self._level_header(data)
        elif kind == KIND_LOAD:
            self._load_header(data)
        elif self.state != "drop":
            self.framing = True
        return None

    def _level_header(self, data):
        width = data & 0x7FF
        height = (data >> 16) & 0x7FF
        if (data >> 40) & 1 and self.commit_pending:
            self.t1 = list(self.t1_next)
            self.t2 = self.t2_next
            self.commit_pending = False
        self.level_header = {
            "width": width,
            "height": height,
            "level": (data >> 32) & 0x1F,
            "first": bool((data >> 40) & 1),
            "last": bool((data >> 41) & 1),
            "words": -(-width // 8),
        }
        self.level_beats = []
        self.state = "level"

    def _pixel_beat(self, kind, last, data):
        header = self.level_header
        index = len(self.level_beats)
        row_end = (index % header["words"]) == header["words"] - 1
        if kind != KIND_PIXELS or bool(last) != row_end:
            self.framing = True
        self.level_beats.append(data)
        if len(self.level_beats) < header["words"] * header["height"]:
            return None
        image = beats_to_image(self.level_beats, header["width"], header["height"])
        self.state = "idle"
        return self.score(image, header["level"], header["last"])

    def score(self, image, level, last):
        w1 = stage1_weights(self.stage1_memory)
        w2 = stage2_weights(self.stage2_memory)
        result = score_level(image, level, last, w1, w2, self.t1, self.t2)
        self.detections = (self.detections + result.detections()) & 0xFFFFFFFF
        return result

    def _load_header(self, data):
        self.load_target = data & 3
        self.load_address = (data >> 16) & 0xFFF
        self.load_left = (data >> 32) & 0xFFFF
        self.load_count = 0
        self.state = "load" if self.load_left else "idle"

    def _load_beat(self, kind, last, data):
        self.load_left -= 1
        if kind != KIND_DATA or bool(last) != (self.load_left == 0):
            self.framing = True
        address = self.load_address & 0xFFF
        if self.load_target == 0 and address < STAGE1_WORDS:
            self.stage1_memory[address] = data
        elif self.load_target == 1 and (address >> 8) < BANKS:
            self.stage2_memory[address >> 8][address & 0xFF] = data
        self.load_address += 1
        if self.load_left == 0:
            self.state = "idle"


# Stream beats

def level_header_word(width, height, level, first, last):
    return (width & 0x7FF) | ((height & 0x7FF) << 16) | ((level & 0x1F) << 32) | (int(first) << 40) | (int(last) << 41)


def load_header_word(target, first_word, length):
    return (target & 3) | ((first_word & 0xFFF) << 16) | ((length & 0xFFFF) << 32)


def image_to_beats(image):
    """(kind, last, data) of every pixel beat of a level, rows top first."""
    height, width = image.shape
    words = -(-width // 8)
    padded = np.zeros((height, 8 * words), dtype=np.uint64)
    padded[:, :width] = image
    beats = []
    shifts = np.arange(8, dtype=np.uint64) * np.uint64(8)
    packed = (padded.reshape(height, words, 8) << shifts).sum(axis=2, dtype=np.uint64)
    for y in range(height):
        for n in range(words):
            beats.append((KIND_PIXELS, int(n == words - 1), int(packed[y, n])))
    return beats


def beats_to_image(beats, width, height):
    words = -(-width // 8)
    data = np.array(beats, dtype=np.uint64).reshape(height, words)
    shifts = np.arange(8, dtype=np.uint64) * np.uint64(8)
    pixels = (data[:, :, None] >> shifts) & np.uint64(0xFF)
    return pixels.reshape(height, 8 * words)[:, :width].astype(np.int64)


# Workload figures

def workload(levels):
    """Busiest slice's blocks, mean pairs and alive windows a block, and alive percentage over levels."""
    per_slice = [0] * SLICES
    blocks = pairs = alive = positions = 0
    for level in levels:
        for index, s in enumerate(level.slices):
            per_slice[index] += s.blocks
            blocks += s.blocks
            pairs += s.pairs
            alive += s.alive
            positions += s.window_positions
    return {
        "busiest_blocks": max(per_slice),
        "blocks": blocks,
        "window_positions": positions,
        "pairs_per_block": pairs / blocks if blocks else 0.0,
        "alive_pct": 100.0 * alive / positions if positions else 0.0,
        "alive_windows": alive / blocks if blocks else 0.0,
    }


def pyramid_report():
    print("level  width  height  stripe  blocks a slice")
    totals = [0] * SLICES
    for level, (width, height) in enumerate(pyramid_sizes()):
        counts = [scored_blocks(width, height, k) for k in range(SLICES)]
        totals = [t + c for t, c in zip(totals, counts)]
        print(f"{level:5d}  {width:5d}  {height:6d}  {stripe_width(width):6d}  {' '.join(f'{c:5d}' for c in counts)}")
    print("total a slice: " + " ".join(f"{t}" for t in totals))
    print(f"busiest slice: {max(totals)} blocks a frame")
    return max(totals)


def main():
    parser = argparse.ArgumentParser(description="Mandalay-PDE reference model")
    parser.add_argument("--pyramid", action="store_true", help="count the blocks that each slice scores over the pyramid")
    args = parser.parse_args()
    if args.pyramid:
        pyramid_report()
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
