#!/usr/bin/env python3
# =============================================================================
# leros_ime_model.py
# Bit-exact reference model of the motion-estimation engine
# =============================================================================

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

# -----------------------------------------------------------------------------
# Geometry and field widths
# -----------------------------------------------------------------------------

MB_SIZE         = 16
BAND_WIDTH      = 256
BAND_ROWS       = 32
STRIP_WIDTH     = 16
BAND_STRIPS     = BAND_WIDTH // STRIP_WIDTH
QUEUE_SLOTS     = 16
WINDOW_MACROS   = 8
QUEUE_MACROS    = 4
MACRO_WORDS     = 256
NV_COLUMNS      = 256
DX_MIN          = -16
DX_MAX          = 15
DX_COUNT        = DX_MAX - DX_MIN + 1
SEARCH_BUDGET   = 1024
VECTOR_BITS     = 10
SAD_BITS        = 16
COSTED_BITS     = 17
COST_BITS       = 18
FRAME_NUMBERS   = 256
LANES_DEFAULT   = 6
LANES_RANGE     = range(6, 11)

PART_16X16       = 0
PART_16X8_UPPER  = 1
PART_16X8_LOWER  = 2
PART_8X16_LEFT   = 3
PART_8X16_RIGHT  = 4
PART_BLOCK       = (5, 6, 7, 8)
PART_COUNT       = 9
TRACKER_DEPTH    = 4

MODE_16X16 = 0
MODE_16X8  = 1
MODE_8X16  = 2
MODE_8X8   = 3

# Partition as a sum of 8x8 blocks (b0 top left, b1 top right, b2, b3)
PART_BLOCKS = (
    (0, 1, 2, 3),
    (0, 1),
    (2, 3),
    (0, 2),
    (1, 3),
    (0,),
    (1,),
    (2,),
    (3,),
)


def signed(value, bits=VECTOR_BITS):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits=VECTOR_BITS):
    return value & ((1 << bits) - 1)


# -----------------------------------------------------------------------------
# Search order
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class SearchGeometry:
    lanes: int = LANES_DEFAULT

    @property
    def groups(self):
        return -(-DX_COUNT // self.lanes)

    @property
    def rows(self):
        return min(16, 64 // self.groups)

    @property
    def dy_min(self):
        return -(self.rows // 2)

    @property
    def dy_max(self):
        return self.rows // 2 - 1

    @property
    def cycles(self):
        return self.groups * self.rows * MB_SIZE

    def scan(self):
        """Candidates in the order the lanes deliver them: (dy, group, lane, dx, masked)."""
        order = []
        for dy in range(self.dy_min, self.dy_max + 1):
            for group in range(self.groups):
                first = DX_MIN + group * self.lanes
                for lane in range(self.lanes):
                    dx = first + lane
                    order.append((dy, group, lane, dx, dx > DX_MAX))
        return order


# -----------------------------------------------------------------------------
# Exp-Golomb length and vector cost
# -----------------------------------------------------------------------------

def se_length(value):
    code = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((code + 1).bit_length() - 1) + 1


# Differences of two 10-bit vectors span 11 bits
LENGTH_OFFSET = 1 << VECTOR_BITS
LENGTH_TABLE  = np.array([se_length(v - LENGTH_OFFSET) for v in range(2 << VECTOR_BITS)],
                         dtype=np.int64)


def vector_cost(vector, predictor, lam):
    return lam * (se_length(vector[0] - predictor[0]) + se_length(vector[1] - predictor[1]))


# -----------------------------------------------------------------------------
# Reference band
# -----------------------------------------------------------------------------

def band_location(x, y):
    """Window macro, word address and byte lane of band pixel (x, y)."""
    group = (x % BAND_WIDTH) // 4
    return group % WINDOW_MACROS, (y % BAND_ROWS) * 8 + group // WINDOW_MACROS, x % 4


def _band_index_table():
    table = np.zeros((BAND_ROWS, BAND_WIDTH), dtype=np.int64)
    for y in range(BAND_ROWS):
        for x in range(BAND_WIDTH):
            macro, address, byte = band_location(x, y)
            table[y, x] = (macro * MACRO_WORDS + address) * 4 + byte
    return table


BAND_INDEX = _band_index_table()


class Band:
    def __init__(self):
        self.words = np.zeros(WINDOW_MACROS * MACRO_WORDS * 4, dtype=np.uint8)
        self.holds = [None] * BAND_STRIPS

    def write_strip(self, strip, pixels):
        first = STRIP_WIDTH * (strip % BAND_STRIPS)
        self.words[BAND_INDEX[:, first:first + STRIP_WIDTH]] = pixels
        self.holds[strip % BAND_STRIPS] = strip

    def read_window(self, left_strip):
        for strip in range(left_strip, left_strip + 3):
            if self.holds[strip % BAND_STRIPS] != strip:
                raise AssertionError(f"band slot {strip % BAND_STRIPS} does not hold strip {strip}")
        columns = (STRIP_WIDTH * left_strip + np.arange(3 * STRIP_WIDTH)) % BAND_WIDTH
        return self.words[BAND_INDEX[:, columns]]


# -----------------------------------------------------------------------------
# Current macroblock queue
# -----------------------------------------------------------------------------

def queue_location(slot, row, pixel):
    """Queue macro, word address and byte lane of pixel (pixel, row) of a slot."""
    return pixel // 4, slot * MB_SIZE + row, pixel % 4


def _queue_index_table():
    table = np.zeros((QUEUE_SLOTS, MB_SIZE, MB_SIZE), dtype=np.int64)
    for slot in range(QUEUE_SLOTS):
        for row in range(MB_SIZE):
            for pixel in range(MB_SIZE):
                macro, address, byte = queue_location(slot, row, pixel)
                table[slot, row, pixel] = (macro * MACRO_WORDS + address) * 4 + byte
    return table


QUEUE_INDEX = _queue_index_table()


class Queue:
    def __init__(self):
        self.words = np.zeros(QUEUE_MACROS * MACRO_WORDS * 4, dtype=np.uint8)
        self.holds = [None] * QUEUE_SLOTS

    def write(self, number, pixels):
        self.words[QUEUE_INDEX[number % QUEUE_SLOTS]] = pixels
        self.holds[number % QUEUE_SLOTS] = number

    def read(self, number):
        if self.holds[number % QUEUE_SLOTS] != number:
            raise AssertionError(f"queue slot {number % QUEUE_SLOTS} does not hold macroblock {number}")
        return self.words[QUEUE_INDEX[number % QUEUE_SLOTS]]


# -----------------------------------------------------------------------------
# Neighbours and predictors
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Neighbour:
    available: bool = False
    inter: bool = False
    x: int = 0
    y: int = 0

    @property
    def vector(self):
        return (self.x, self.y)


UNAVAILABLE = Neighbour()
INTRA       = Neighbour(available=True)


def inter(vector):
    return Neighbour(True, True, vector[0], vector[1])


def median3(a, b, c):
    return sorted((a, b, c))[1]


def predict(part, a, b, c, d):
    """Vector predictor of H.264 8.4.1.3 for one reference picture."""
    if not c.available:
        c = d

    if part == PART_16X8_UPPER and b.inter:
        return b.vector
    if part == PART_16X8_LOWER and a.inter:
        return a.vector
    if part == PART_8X16_LEFT and a.inter:
        return a.vector
    if part == PART_8X16_RIGHT and c.inter:
        return c.vector

    if not b.available and not c.available and a.available:
        b = a
        c = a

    matching = [n for n in (a, b, c) if n.inter]
    if len(matching) == 1:
        return matching[0].vector
    return (median3(a.x, b.x, c.x), median3(a.y, b.y, c.y))


# -----------------------------------------------------------------------------
# Final-vector and neighbor-vector words
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class FinalVectors:
    top_right: tuple
    bottom_right: tuple
    bottom_left: tuple
    intra: bool


def pack_fv(fv, reserved=0):
    word = 0
    for position, (x, y) in ((0, fv.top_right), (20, fv.bottom_right), (40, fv.bottom_left)):
        word |= unsigned(x) << position
        word |= unsigned(y) << (position + 10)
    word |= int(fv.intra) << 60
    word |= (reserved & 7) << 61
    return word


def unpack_fv(word):
    def field(position):
        return (signed(word >> position), signed(word >> (position + 10)))
    return FinalVectors(field(0), field(20), field(40), bool((word >> 60) & 1))


def nv_entry(fv):
    """Neighbor-vector entry: BL, BR and the intra flag of one macroblock."""
    word = unsigned(fv.bottom_left[0])
    word |= unsigned(fv.bottom_left[1]) << 10
    word |= unsigned(fv.bottom_right[0]) << 20
    word |= unsigned(fv.bottom_right[1]) << 30
    word |= int(fv.intra) << 40
    return word


def nv_neighbours(entry, available):
    """Bottom-left and bottom-right neighbours held in one entry."""
    if not available:
        return UNAVAILABLE, UNAVAILABLE
    if (entry >> 40) & 1:
        return INTRA, INTRA
    bottom_left = (signed(entry), signed(entry >> 10))
    bottom_right = (signed(entry >> 20), signed(entry >> 30))
    return inter(bottom_left), inter(bottom_right)


def left_neighbours(fv):
    """Top-right and bottom-right neighbours of the left macroblock."""
    if fv is None:
        return UNAVAILABLE, UNAVAILABLE
    if fv.intra:
        return INTRA, INTRA
    return inter(fv.top_right), inter(fv.bottom_right)


@dataclass(frozen=True)
class AboveRow:
    above_left_br:  Neighbour
    above_bl:       Neighbour
    above_br:       Neighbour
    above_right_bl: Neighbour


def above_row(nv_row, mb_x, mb_y, width):
    above = mb_y > 0
    above_left = above and mb_x > 0
    above_right = above and mb_x < width - 1
    _, above_left_br = nv_neighbours(nv_row[mb_x - 1] if above_left else 0, above_left)
    above_bl, above_br = nv_neighbours(nv_row[mb_x] if above else 0, above)
    above_right_bl, _ = nv_neighbours(nv_row[mb_x + 1] if above_right else 0, above_right)
    return AboveRow(above_left_br, above_bl, above_br, above_right_bl)


def search_predictor(row):
    """16x16 rule with the above-left BR (else above BL) standing in for A."""
    if row.above_left_br.available:
        stand_in = row.above_left_br
    elif row.above_bl.available:
        stand_in = row.above_bl
    else:
        stand_in = UNAVAILABLE
    return predict(PART_16X16, stand_in, row.above_bl, row.above_right_bl, row.above_left_br)


# -----------------------------------------------------------------------------
# Search and tracker
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class TrackerEntry:
    costed: int
    raw: int
    dx: int
    dy: int

    @property
    def vector(self):
        return (4 * self.dx, 4 * self.dy)


def partition_sads(window, current, geometry):
    """Raw SADs as an array [partition, dy, dx] over the search range."""
    top = 8 + geometry.dy_min
    views = sliding_window_view(window, (MB_SIZE, MB_SIZE))
    candidates = views[top:top + geometry.rows, 0:DX_COUNT].astype(np.int32)
    difference = np.abs(candidates - current.astype(np.int32))
    blocks = difference.reshape(geometry.rows, DX_COUNT, 2, 8, 2, 8).sum(axis=(3, 5))
    block = [blocks[:, :, index // 2, index % 2] for index in range(4)]
    return np.stack([sum(block[b] for b in PART_BLOCKS[p]) for p in range(PART_COUNT)])


def search_costs(geometry, predictor, lam):
    dy = 4 * np.arange(geometry.dy_min, geometry.dy_max + 1)[:, None]
    dx = 4 * np.arange(DX_MIN, DX_MAX + 1)[None, :]
    length = LENGTH_TABLE[dx - predictor[0] + LENGTH_OFFSET] + LENGTH_TABLE[dy - predictor[1] + LENGTH_OFFSET]
    return lam * length


def track(sads, costs, geometry):
    """Best four per partition by costed SAD, an equal cost keeping the earlier candidate."""
    costed = sads + costs[None]
    if sads.max() >> SAD_BITS or costed.max() >> COSTED_BITS:
        raise AssertionError("SAD or costed SAD exceeds its field")
    scan_index = np.arange(geometry.rows * DX_COUNT)
    tracker = []
    for part in range(PART_COUNT):
        flat_costed = costed[part].ravel()
        flat_raw = sads[part].ravel()
        best = np.lexsort((scan_index, flat_costed))[:TRACKER_DEPTH]
        tracker.append([TrackerEntry(int(flat_costed[i]), int(flat_raw[i]),
                                     int(i % DX_COUNT) + DX_MIN, int(i // DX_COUNT) + geometry.dy_min)
                        for i in best])
    return tracker


# -----------------------------------------------------------------------------
# Correction and mode decision
# -----------------------------------------------------------------------------

@dataclass
class Correction:
    predictors: list
    choices: list
    costs: list
    mode_costs: list
    mode: int
    vectors: list
    cost: int


def correct(tracker, lam, left_fv, row):
    """Recost the tracker against the true predictors and pick the mode."""
    left_tr, left_br = left_neighbours(left_fv)
    predictors = [None] * PART_COUNT
    choices = [None] * PART_COUNT
    costs = [None] * PART_COUNT

    def settle(part, a, b, c, d):
        predictor = predict(part, a, b, c, d)
        recosted = [entry.raw + vector_cost(entry.vector, predictor, lam) for entry in tracker[part]]
        rank = recosted.index(min(recosted))
        predictors[part] = predictor
        choices[part] = tracker[part][rank].vector
        costs[part] = recosted[rank]

    def own(part):
        return inter(choices[part])

    b0, b1, b2, b3 = PART_BLOCK

    # phase 1
    settle(PART_16X16, left_tr, row.above_bl, row.above_right_bl, row.above_left_br)
    settle(PART_16X8_UPPER, left_tr, row.above_bl, row.above_right_bl, row.above_left_br)
    settle(PART_8X16_LEFT, left_tr, row.above_bl, row.above_br, row.above_left_br)
    settle(b0, left_tr, row.above_bl, row.above_br, row.above_left_br)

    # phase 2
    settle(PART_16X8_LOWER, left_br, own(PART_16X8_UPPER), UNAVAILABLE, left_tr)
    settle(PART_8X16_RIGHT, own(PART_8X16_LEFT), row.above_br, row.above_right_bl, row.above_bl)
    settle(b1, own(b0), row.above_br, row.above_right_bl, row.above_bl)

    # phase 3 and 4
    settle(b2, left_br, own(b0), own(b1), left_tr)
    settle(b3, own(b2), own(b1), UNAVAILABLE, own(b0))

    # phase 5
    mode_costs = [
        costs[PART_16X16],
        costs[PART_16X8_UPPER] + costs[PART_16X8_LOWER],
        costs[PART_8X16_LEFT] + costs[PART_8X16_RIGHT],
        costs[b0] + costs[b1] + costs[b2] + costs[b3],
    ]
    mode = mode_costs.index(min(mode_costs))
    if mode == MODE_16X16:
        vectors = [choices[PART_16X16]] * 4
    elif mode == MODE_16X8:
        vectors = [choices[PART_16X8_UPPER]] * 2 + [choices[PART_16X8_LOWER]] * 2
    elif mode == MODE_8X16:
        vectors = [choices[PART_8X16_LEFT], choices[PART_8X16_RIGHT]] * 2
    else:
        vectors = [choices[b] for b in PART_BLOCK]
    return Correction(predictors, choices, costs, mode_costs, mode, vectors, mode_costs[mode])


# -----------------------------------------------------------------------------
# Result word
# -----------------------------------------------------------------------------

def pack_result(mode, vectors, cost, mb_x, mb_y, frame):
    if cost >= 1 << COST_BITS:
        raise AssertionError(f"cost {cost} exceeds {COST_BITS} bits")
    word = mode
    for index, (x, y) in enumerate(vectors):
        word |= unsigned(x) << (2 + 20 * index)
        word |= unsigned(y) << (12 + 20 * index)
    word |= cost << 82
    word |= (mb_x & 0xFF) << 100
    word |= (mb_y & 0xFF) << 108
    word |= (frame % FRAME_NUMBERS) << 116
    return word


def unpack_result(word):
    vectors = [(signed(word >> (2 + 20 * i)), signed(word >> (12 + 20 * i))) for i in range(4)]
    return {
        "mode":    word & 3,
        "vectors": vectors,
        "cost":    (word >> 82) & ((1 << COST_BITS) - 1),
        "mb_x":    (word >> 100) & 0xFF,
        "mb_y":    (word >> 108) & 0xFF,
        "frame":   (word >> 116) & 0xFF,
    }


# -----------------------------------------------------------------------------
# Stream-level engine
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class FrameConfig:
    width: int
    height: int
    lam: int

    @property
    def frame_register(self):
        return (self.width - 1) | ((self.height - 1) << 8)


def frame_from_registers(frame_register, lambda_register):
    return FrameConfig((frame_register & 0xFF) + 1, ((frame_register >> 8) & 0xFF) + 1,
                       lambda_register & 0xFF)


def beat_pixels(beat):
    return np.frombuffer(int(beat).to_bytes(8, "little"), dtype=np.uint8)


def macroblock_from_beats(beats):
    return np.concatenate([beat_pixels(b) for b in beats]).reshape(MB_SIZE, MB_SIZE)


def strip_from_beats(beats):
    return np.concatenate([beat_pixels(b) for b in beats]).reshape(BAND_ROWS, STRIP_WIDTH)


@dataclass
class MacroblockRecord:
    number:       int
    frame:        int
    mb_x:         int
    mb_y:         int
    left_strip:   int
    search_pred:  tuple
    tracker:      list
    correction:   Correction
    word:         int


class Engine:
    """Runs the streams through band, queue, search, tracker and correction in order."""

    def __init__(self, lanes=LANES_DEFAULT):
        if lanes not in LANES_RANGE:
            raise ValueError(f"LANES {lanes} outside 6..10")
        self.geometry = SearchGeometry(lanes)
        self.band = Band()
        self.queue = Queue()
        self.nv_row = [0] * NV_COLUMNS

    def run(self, frames, cur_beats, ref_beats, fv_words):
        strips_sent = len(ref_beats) // 64
        macroblocks_sent = len(cur_beats) // 32
        next_strip = 0
        next_macroblock = 0
        left_strip = 0
        number = 0
        records = []

        for frame_index, frame in enumerate(frames):
            if not 1 <= frame.width <= NV_COLUMNS:
                raise ValueError(f"frame width {frame.width} outside 1..{NV_COLUMNS}")
            for mb_y in range(frame.height):
                for mb_x in range(frame.width):

                    # The source runs as far ahead as the write rules allow. This is the worst
                    # case for the band and queue, so a slot overwritten too early fails the read.
                    while next_strip < strips_sent and next_strip <= left_strip + BAND_STRIPS - 1:
                        beats = ref_beats[64 * next_strip:64 * next_strip + 64]
                        self.band.write_strip(next_strip, strip_from_beats(beats))
                        next_strip += 1
                    while next_macroblock < macroblocks_sent and next_macroblock <= number + QUEUE_SLOTS - 1:
                        beats = cur_beats[32 * next_macroblock:32 * next_macroblock + 32]
                        self.queue.write(next_macroblock, macroblock_from_beats(beats))
                        next_macroblock += 1

                    # Search
                    window = self.band.read_window(left_strip)
                    current = self.queue.read(number)
                    row = above_row(self.nv_row, mb_x, mb_y, frame.width)
                    predictor = search_predictor(row)
                    sads = partition_sads(window, current, self.geometry)
                    tracker = track(sads, search_costs(self.geometry, predictor, frame.lam), self.geometry)

                    # Left neighbour's final vectors arrive after the load
                    left_fv = None
                    if mb_x > 0:
                        left_fv = unpack_fv(fv_words[number - 1])
                        self.nv_row[mb_x - 1] = nv_entry(left_fv)
                    outcome = correct(tracker, frame.lam, left_fv, row)
                    word = pack_result(outcome.mode, outcome.vectors, outcome.cost, mb_x, mb_y, frame_index)
                    records.append(MacroblockRecord(number, frame_index, mb_x, mb_y, left_strip,
                                                    predictor, tracker, outcome, word))

                    # Row end writes its own entry and corrects nothing
                    if mb_x == frame.width - 1:
                        self.nv_row[mb_x] = nv_entry(unpack_fv(fv_words[number]))
                        left_strip += 3
                    else:
                        left_strip += 1
                    number += 1
        return records


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def frames_from_cfg(words):
    count = words[0]
    frames = []
    for index in range(count):
        frame_register, lambda_register, macroblocks = words[1 + 3 * index:4 + 3 * index]
        frame = frame_from_registers(frame_register, lambda_register)
        if frame.width * frame.height != macroblocks:
            raise ValueError(f"frame {index}: {macroblocks} macroblocks, FRAME says {frame.width * frame.height}")
        frames.append(frame)
    return frames


def check_case(folder, lanes):
    folder = Path(folder)
    frames = frames_from_cfg(read_hex(folder / "cfg.hex"))
    records = Engine(lanes).run(frames, read_hex(folder / "cur.hex"), read_hex(folder / "ref.hex"),
                                read_hex(folder / "fv.hex"))
    expected = read_hex(folder / "res.hex")
    mismatches = [r.number for r, word in zip(records, expected) if r.word != word]
    if len(expected) != len(records):
        mismatches.append(f"count {len(expected)} against {len(records)}")
    return len(records), mismatches


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def selftest():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    # Exp-Golomb lengths
    for value, length in ((0, 1), (1, 3), (-1, 3), (2, 5), (-2, 5), (4, 7), (-4, 7),
                          (8, 9), (-8, 9), (12, 9), (16, 11), (-16, 11), (-575, 21)):
        expect(f"se_length({value})", se_length(value), length)
    expect("vector cost (12,0) against (0,0), lambda 4", vector_cost((12, 0), (0, 0), 4), 40)

    # Search geometry at every accepted lane count
    for lanes, groups, rows in ((6, 6, 10), (7, 5, 12), (8, 4, 16), (9, 4, 16), (10, 4, 16)):
        geometry = SearchGeometry(lanes)
        expect(f"groups at LANES {lanes}", geometry.groups, groups)
        expect(f"rows at LANES {lanes}", geometry.rows, rows)
        scan = geometry.scan()
        kept = [(dy, dx) for dy, _, _, dx, masked in scan if not masked]
        expect(f"scan order at LANES {lanes}", kept,
               [(dy, dx) for dy in range(-rows // 2, rows // 2) for dx in range(-16, 16)])
        expect(f"cycles at LANES {lanes}", geometry.cycles <= SEARCH_BUDGET, True)
    expect("masked lanes at LANES 6", [dx for _, _, _, dx, m in SearchGeometry(6).scan()[:36] if m],
           [16, 17, 18, 19])

    # Band and queue addressing
    expect("band pixel (0,0)", band_location(0, 0), (0, 0, 0))
    expect("band pixel (37,5)", band_location(37, 5), (1, 41, 1))
    expect("band pixel (300,31)", band_location(300, 31), (3, 249, 0))
    for x in range(0, BAND_WIDTH, 4):
        macros = sorted(band_location(x + i, 0)[0] for i in range(0, 32, 4))
        expect(f"window read from x {x}", macros, list(range(8)))
    expect("queue pixel 13 of row 2 in slot 5", queue_location(5, 2, 13), (3, 82, 1))

    # H.264 8.4.1.3 worked by hand
    a12 = inter((12, 0))
    expect("first row, A alone", predict(PART_16X16, a12, UNAVAILABLE, UNAVAILABLE, UNAVAILABLE), (12, 0))
    expect("nothing available", predict(PART_16X16, UNAVAILABLE, UNAVAILABLE, UNAVAILABLE, UNAVAILABLE), (0, 0))
    expect("median of three",
           predict(PART_16X16, inter((4, -8)), inter((12, 0)), inter((-4, 4)), UNAVAILABLE), (4, 0))
    expect("C unavailable takes D",
           predict(PART_16X16, inter((0, 0)), inter((8, 0)), UNAVAILABLE, inter((16, 4))), (8, 0))
    expect("intra left, one inter neighbour",
           predict(PART_16X16, INTRA, inter((12, -4)), INTRA, UNAVAILABLE), (12, -4))
    expect("above and above-right intra, left (8,0)",
           predict(PART_16X16, inter((8, 0)), INTRA, INTRA, INTRA), (8, 0))
    expect("intra left, B and C unavailable",
           predict(PART_16X16, INTRA, UNAVAILABLE, UNAVAILABLE, UNAVAILABLE), (0, 0))
    expect("two matching, median with an intra zero",
           predict(PART_16X16, inter((8, 4)), inter((-4, 12)), INTRA, UNAVAILABLE), (0, 4))
    expect("16x8 upper takes B",
           predict(PART_16X8_UPPER, inter((4, 4)), inter((-20, 8)), inter((0, 0)), UNAVAILABLE), (-20, 8))
    expect("16x8 upper, intra B, median",
           predict(PART_16X8_UPPER, inter((4, 4)), INTRA, inter((8, -8)), UNAVAILABLE), (4, 0))
    expect("16x8 lower takes A (left BR)",
           predict(PART_16X8_LOWER, inter((6, -2)), inter((16, 4)), UNAVAILABLE, inter((40, 0))), (6, -2))
    expect("16x8 lower, intra left, takes B",
           predict(PART_16X8_LOWER, INTRA, inter((16, 4)), UNAVAILABLE, INTRA), (16, 4))
    expect("8x16 left takes A",
           predict(PART_8X16_LEFT, inter((-8, 4)), inter((20, 0)), inter((24, 0)), UNAVAILABLE), (-8, 4))
    expect("8x16 right takes C",
           predict(PART_8X16_RIGHT, inter((8, 0)), inter((-4, 0)), inter((24, 0)), UNAVAILABLE), (24, 0))
    expect("8x16 right, first row, takes A",
           predict(PART_8X16_RIGHT, inter((8, -4)), UNAVAILABLE, UNAVAILABLE, UNAVAILABLE), (8, -4))
    expect("8x16 right, C intra, median",
           predict(PART_8X16_RIGHT, inter((8, 0)), inter((-4, 0)), INTRA, UNAVAILABLE), (0, 0))
    expect("8x16 right, B and C intra, takes A",
           predict(PART_8X16_RIGHT, inter((8, 0)), INTRA, INTRA, UNAVAILABLE), (8, 0))
    expect("8x16 right, last column, C from intra D",
           predict(PART_8X16_RIGHT, inter((8, 0)), INTRA, UNAVAILABLE, INTRA), (8, 0))

    # Block 2 after block 1, left BR (0,0), block 0 (8,0)
    expect("block 2, block 1 at (16,0)",
           predict(PART_BLOCK[2], inter((0, 0)), inter((8, 0)), inter((16, 0)), inter((12, 0))), (8, 0))
    expect("block 2, block 1 at (-8,0)",
           predict(PART_BLOCK[2], inter((0, 0)), inter((8, 0)), inter((-8, 0)), inter((12, 0))), (0, 0))
    expect("block 3 takes D (block 0)",
           predict(PART_BLOCK[3], inter((8, 0)), inter((16, 0)), UNAVAILABLE, inter((20, 0))), (16, 0))

    # Search-time stand-in for A
    row = AboveRow(inter((4, 4)), inter((20, 0)), inter((0, 0)), inter((-8, 8)))
    expect("stand-in from above-left BR", search_predictor(row), (4, 4))
    row = AboveRow(UNAVAILABLE, inter((20, 0)), inter((0, 0)), inter((-8, 8)))
    expect("stand-in from above BL at the left edge", search_predictor(row), (20, 0))
    row = AboveRow(INTRA, INTRA, inter((0, 0)), inter((-8, 8)))
    expect("stand-in intra", search_predictor(row), (-8, 8))
    row = AboveRow(UNAVAILABLE, UNAVAILABLE, UNAVAILABLE, UNAVAILABLE)
    expect("stand-in in the first row", search_predictor(row), (0, 0))

    # Correction chain with lambda 4, equal raw SADs in block 2
    def entries(*vectors, raw=0):
        return [TrackerEntry(0, raw, x // 4, y // 4) for x, y in vectors]

    filler = entries((0, 0), (4, 0), (-4, 0), (8, 0), raw=5000)
    for block_1, block_2 in (((16, 0), (8, 0)), ((-8, 0), (0, 0))):
        tracker = [filler] * PART_COUNT
        tracker[PART_BLOCK[0]] = entries((8, 0), (40, 0), (-24, 0), (72, 0))
        tracker[PART_BLOCK[1]] = entries(block_1, (48, 0), (-48, 0), (80, 0))
        tracker[PART_BLOCK[2]] = entries((0, 0), (8, 0), (-8, 0), (16, 0))
        tracker[PART_BLOCK[3]] = entries((0, 0), (8, 0), (-8, 0), (16, 0))
        left = FinalVectors((8, 0), (0, 0), (0, 0), False)
        above = AboveRow(UNAVAILABLE, UNAVAILABLE, UNAVAILABLE, UNAVAILABLE)
        outcome = correct(tracker, 4, left, above)
        expect(f"block 1 at {block_1}", outcome.choices[PART_BLOCK[1]], block_1)
        expect(f"block 2 after block 1 at {block_1}", outcome.choices[PART_BLOCK[2]], block_2)
        expect(f"block 2 cost after block 1 at {block_1}", outcome.costs[PART_BLOCK[2]], 8)
        expect(f"mode after block 1 at {block_1}", outcome.mode, MODE_8X8)

    # Ties go to the lower rank and the lower mode
    tracker = [entries((0, 0), (0, 0), (4, 0), (8, 0), raw=100)] * PART_COUNT
    outcome = correct(tracker, 0, None, AboveRow(UNAVAILABLE, UNAVAILABLE, UNAVAILABLE, UNAVAILABLE))
    expect("equal costs keep the 16x16 mode", (outcome.mode, outcome.cost), (MODE_16X16, 100))

    # Word layouts
    fv = FinalVectors((-512, 511), (3, -3), (-1, 100), True)
    expect("fv round trip", unpack_fv(pack_fv(fv, reserved=5)), fv)
    expect("nv entry bits", nv_entry(FinalVectors((0, 0), (1, 2), (3, 4), False)),
           3 | 4 << 10 | 1 << 20 | 2 << 30)
    word = pack_result(2, [(4, -4), (8, 0), (4, -4), (8, 0)], 123, 79, 44, 201)
    expect("result round trip", unpack_result(word),
           {"mode": 2, "vectors": [(4, -4), (8, 0), (4, -4), (8, 0)], "cost": 123, "mb_x": 79, "mb_y": 44,
            "frame": 201})
    word = pack_result(0, [(0, 0)] * 4, (1 << COST_BITS) - 1, 255, 255, 257)
    expect("frame number modulo 256", unpack_result(word)["frame"], 1)
    expect("result bits 127 to 124", word >> 124, 0)

    for line in failures:
        print(f"FAIL {line}")
    print("SELFTEST PASS" if not failures else f"SELFTEST FAIL ({len(failures)})")
    return not failures


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Leros-IME reference model")
    parser.add_argument("--selftest", action="store_true", help="run the hand-worked checks")
    parser.add_argument("--check", metavar="DIR", nargs="+", help="recompute res.hex of case folders")
    parser.add_argument("--lanes", type=int, default=LANES_DEFAULT)
    args = parser.parse_args()

    ok = True
    if args.selftest:
        ok = selftest() and ok
    for folder in args.check or []:
        count, mismatches = check_case(folder, args.lanes)
        print(f"{folder}: {count} macroblocks, {len(mismatches)} mismatches {mismatches[:8]}")
        ok = ok and not mismatches
    if not args.selftest and not args.check:
        parser.print_help()
        return 2
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
