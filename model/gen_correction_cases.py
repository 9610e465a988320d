#!/usr/bin/env python3
# =============================================================================
# gen_correction_cases.py
# Test vectors for the correction unit testbench
# =============================================================================

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import leros_ime_model as model  # noqa: E402

DEFAULT_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases" / "unit_correction"
DEFAULT_COUNT  = 2000
DEFAULT_SEED   = 1

COST_FIELD     = 17
DY_MIN         = -8
DY_MAX         = 7

# Largest raw SAD of each partition (255 per pixel)
RAW_LIMIT = [255 * 64 * len(blocks) for blocks in model.PART_BLOCKS]


@dataclass
class Case:
    name:       str
    tracker:    list
    lam:        int
    mb_x:       int
    mb_y:       int
    width:      int
    entries:    dict
    fv:         model.FinalVectors
    reserved:   int = 0


# -----------------------------------------------------------------------------
# Expected outcome
# -----------------------------------------------------------------------------

def left_available(case):
    return case.mb_x > 0


def expected(case):
    columns = {column: case.entries.get(column, 0) for column in range(case.mb_x - 1, case.mb_x + 2)}
    row = model.above_row(columns, case.mb_x, case.mb_y, case.width)
    left_fv = case.fv if left_available(case) else None
    outcome = model.correct(case.tracker, case.lam, left_fv, row)
    costs = [[entry.raw + model.vector_cost(entry.vector, outcome.predictors[part], case.lam)
              for entry in case.tracker[part]]
             for part in range(model.PART_COUNT)]
    word = model.pack_result(outcome.mode, outcome.vectors, outcome.cost, case.mb_x, case.mb_y)
    return outcome, costs, word


# -----------------------------------------------------------------------------
# Words read by the testbench
# -----------------------------------------------------------------------------

def sad_word(case):
    word = 0
    for part in range(model.PART_COUNT):
        for rank, entry in enumerate(case.tracker[part]):
            word |= entry.raw << (16 * (4 * part + rank))
    return word


def vector_word(case):
    word = 0
    for part in range(model.PART_COUNT):
        for rank, entry in enumerate(case.tracker[part]):
            field = (entry.dx & 0x1F) | ((entry.dy & 0x1F) << 5)
            word |= field << (10 * (4 * part + rank))
    return word


def context_word(case):
    above = case.mb_y > 0
    flags = [left_available(case), above, above and case.mb_x > 0,
             above and case.mb_x < case.width - 1]
    word = case.mb_x | case.mb_y << 8 | case.lam << 16
    for index, flag in enumerate(flags):
        word |= int(flag) << (24 + index)
    for index, column in enumerate((case.mb_x - 1, case.mb_x, case.mb_x + 1)):
        word |= (case.entries.get(column, 0) & ((1 << 41) - 1)) << (28 + 41 * index)
    return word


def cost_word(costs):
    word = 0
    for part in range(model.PART_COUNT):
        for rank, cost in enumerate(costs[part]):
            if cost >= 1 << COST_FIELD:
                raise AssertionError(f"partition cost {cost} exceeds {COST_FIELD} bits")
            word |= cost << (COST_FIELD * (4 * part + rank))
    return word


def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


# -----------------------------------------------------------------------------
# Random cases
# -----------------------------------------------------------------------------

def random_component(rng, low, high):
    style = rng.random()
    if style < 0.45:
        return 4 * rng.randint(low, high)
    if style < 0.75:
        return rng.randint(-24, 24)
    return rng.randint(-512, 511)


def random_vector(rng):
    return (random_component(rng, -16, 15), random_component(rng, DY_MIN, DY_MAX))


def random_final_vectors(rng, intra_share):
    return model.FinalVectors(random_vector(rng), random_vector(rng), random_vector(rng),
                              rng.random() < intra_share)


def random_tracker(rng, lam):
    tracker = []
    tie_style = rng.random() < 0.3
    for part in range(model.PART_COUNT):
        vectors = set()
        while len(vectors) < model.TRACKER_DEPTH:
            if rng.random() < 0.5:
                vectors.add((rng.randint(-4, 4), rng.randint(-3, 3)))
            else:
                vectors.add((rng.randint(-16, 15), rng.randint(DY_MIN, DY_MAX)))
        if tie_style:
            base = rng.randint(0, RAW_LIMIT[part] // 8)
            raws = [base + lam * rng.choice((0, 0, 2, 4)) for _ in vectors]
        elif rng.random() < 0.1:
            raws = [RAW_LIMIT[part] - rng.randint(0, 3) for _ in vectors]
        else:
            raws = [rng.randint(0, RAW_LIMIT[part]) for _ in vectors]
        raws = [min(raw, RAW_LIMIT[part]) for raw in raws]
        tracker.append([model.TrackerEntry(0, raw, dx, dy)
                        for raw, (dx, dy) in zip(raws, rng.sample(sorted(vectors), len(vectors)))])
    return tracker


def random_case(rng, number):
    width = rng.choice((1, 2, 3, rng.randint(4, 80), rng.randint(4, 80)))
    mb_x = 0 if rng.random() < 0.2 else rng.randint(0, width - 1)
    mb_y = 0 if rng.random() < 0.2 else rng.randint(1, 44)
    lam = rng.choice((0, 1, 4, 255, rng.randint(0, 255), rng.randint(0, 255), rng.randint(0, 16)))
    intra_share = rng.choice((0.0, 0.2, 0.5))
    entries = {}
    # Entries out of the frame hold junk that must be ignored
    for column in (mb_x - 1, mb_x, mb_x + 1):
        entries[column] = model.nv_entry(random_final_vectors(rng, intra_share))
    return Case(f"random {number}", random_tracker(rng, lam), lam, mb_x, mb_y, width, entries,
                random_final_vectors(rng, intra_share), rng.getrandbits(3))


# -----------------------------------------------------------------------------
# Directed cases
# -----------------------------------------------------------------------------

def entries_of(*vectors, raw=0):
    return [model.TrackerEntry(0, raw, x // 4, y // 4) for x, y in vectors]


def plain_tracker():
    filler = entries_of((0, 0), (4, 0), (-4, 0), (8, 4), raw=5000)
    return [list(filler) for _ in range(model.PART_COUNT)]


def nv(bottom_left, bottom_right, intra=False):
    return model.nv_entry(model.FinalVectors((0, 0), bottom_right, bottom_left, intra))


def directed_cases():
    cases = []
    checks = []
    zero_fv = model.FinalVectors((0, 0), (0, 0), (0, 0), False)
    b0, b1, b2, b3 = model.PART_BLOCK

    # Block 2 takes C from block 1
    for block_1, block_2 in (((16, 0), (8, 0)), ((-8, 0), (0, 0))):
        tracker = plain_tracker()
        tracker[b0] = entries_of((8, 0), raw=100) + entries_of((40, 0), (-24, 0), (56, 0), raw=3000)
        tracker[b1] = entries_of(block_1, raw=100) + entries_of((48, 0), (-48, 0), (60, 0), raw=3000)
        tracker[b2] = entries_of((0, 0), (8, 0), (-8, 0), (16, 0), raw=100)
        left = model.FinalVectors((8, 0), (0, 0), (0, 0), False)
        cases.append(Case(f"block 2 after block 1 at {block_1}", tracker, 4, 5, 3, 20,
                          {4: nv((0, 0), (0, 0), True), 5: nv((0, 0), (0, 0), True),
                           6: nv((0, 0), (0, 0), True)}, left))
        checks.append(lambda o, want=block_2: o.choices[b2] == want)

    # Lower 16x8 takes B from the upper half when the left neighbour is intra
    for upper in ((12, 4), (-20, -8)):
        tracker = plain_tracker()
        tracker[model.PART_16X8_UPPER] = entries_of(upper, (0, 0), (4, 4), (-4, 4), raw=100)
        tracker[model.PART_16X8_UPPER][1:] = entries_of((0, 0), (4, 4), (-4, 4), raw=4000)
        tracker[model.PART_16X8_LOWER] = entries_of((12, 4), (-20, -8), (0, 0), (8, 8), raw=200)
        left = model.FinalVectors((40, 0), (-40, 8), (0, 0), True)
        cases.append(Case(f"lower 16x8 after upper at {upper}, intra left", tracker, 4, 2, 6, 10,
                          {1: nv((4, 4), (8, 8)), 2: nv((0, 0), (-4, 0)), 3: nv((4, 0), (0, 4))},
                          left))
        checks.append(lambda o, want=upper: o.choices[model.PART_16X8_LOWER] == want)

    # Right 8x16 takes A from the left half in the first row
    for left_half in ((16, 0), (-12, 8)):
        tracker = plain_tracker()
        tracker[model.PART_8X16_LEFT] = entries_of(left_half, (0, 0), (4, 0), (8, 0), raw=100)
        tracker[model.PART_8X16_LEFT][1:] = entries_of((0, 0), (4, 0), (8, 0), raw=4000)
        tracker[model.PART_8X16_RIGHT] = entries_of((16, 0), (-12, 8), (0, 0), (4, 4), raw=150)
        left = model.FinalVectors((-4, 4), (20, -4), (0, 0), False)
        cases.append(Case(f"right 8x16 after left at {left_half}, first row", tracker, 4, 7, 0, 30,
                          {}, left))
        checks.append(lambda o, want=left_half: o.choices[model.PART_8X16_RIGHT] == want)

    # First row: A alone is the predictor
    tracker = plain_tracker()
    tracker[model.PART_16X16] = entries_of((0, 0), (12, 0), (4, 0), (-4, 0), raw=300)
    left = model.FinalVectors((12, 0), (0, 0), (0, 0), False)
    cases.append(Case("first row, left TR (12,0)", tracker, 4, 3, 0, 10, {}, left))
    checks.append(lambda o: o.predictors[model.PART_16X16] == (12, 0)
                  and o.choices[model.PART_16X16] == (12, 0))

    # Top-right and bottom-right differ: 16x8 halves and the left 8x16 half
    tracker = plain_tracker()
    tracker[model.PART_16X8_UPPER] = entries_of((0, 0), (12, 0), (-20, 8), (4, 4), raw=300)
    tracker[model.PART_16X8_LOWER] = entries_of((0, 0), (12, 0), (-20, 8), (4, 4), raw=300)
    tracker[model.PART_8X16_LEFT] = entries_of((0, 0), (-20, 8), (12, 0), (4, 4), raw=300)
    left = model.FinalVectors((12, 0), (-20, 8), (0, 0), False)
    cases.append(Case("first row, left TR (12,0) and BR (-20,8)", tracker, 4, 9, 0, 12, {}, left))
    checks.append(lambda o: o.choices[model.PART_16X8_UPPER] == (12, 0)
                  and o.choices[model.PART_16X8_LOWER] == (-20, 8)
                  and o.choices[model.PART_8X16_LEFT] == (12, 0))

    tracker = plain_tracker()
    tracker[model.PART_8X16_LEFT] = entries_of((0, 0), (-20, 8), (12, 0), (32, -4), raw=300)
    tracker[model.PART_16X8_UPPER] = entries_of((0, 0), (12, 0), (32, -4), (-20, 8), raw=300)
    left = model.FinalVectors((12, 0), (-20, 8), (0, 0), False)
    cases.append(Case("left 8x16 takes TR with above inter", tracker, 4, 9, 4, 12,
                      {8: nv((4, 4), (-8, 4)), 9: nv((32, -4), (28, 0)), 10: nv((-36, 0), (0, 0))},
                      left))
    checks.append(lambda o: o.predictors[model.PART_8X16_LEFT] == (12, 0)
                  and o.predictors[model.PART_16X8_UPPER] == (32, -4))

    # Intra left with one inter neighbour
    tracker = plain_tracker()
    tracker[model.PART_16X16] = entries_of((0, 0), (12, -4), (4, 0), (-4, 0), raw=300)
    left = model.FinalVectors((40, 0), (-40, 0), (0, 0), True)
    cases.append(Case("intra left, above inter, above right intra", tracker, 4, 4, 2, 9,
                      {3: nv((0, 0), (0, 0), True), 4: nv((12, -4), (0, 0)),
                       5: nv((0, 0), (0, 0), True)}, left))
    checks.append(lambda o: o.predictors[model.PART_16X16] == (12, -4))

    # Above and above-right intra, left inter (8,0)
    tracker = plain_tracker()
    tracker[model.PART_16X16] = entries_of((0, 0), (8, 0), (4, 0), (-4, 0), raw=300)
    left = model.FinalVectors((8, 0), (8, 0), (0, 0), False)
    cases.append(Case("above and above right intra, left (8,0)", tracker, 4, 4, 2, 9,
                      {3: nv((20, 0), (-20, 0)), 4: nv((0, 0), (0, 0), True),
                       5: nv((0, 0), (0, 0), True)}, left))
    checks.append(lambda o: o.predictors[model.PART_16X16] == (8, 0)
                  and o.choices[model.PART_16X16] == (8, 0))

    # Left-edge macroblock with and without the row above
    for mb_y in (0, 5):
        tracker = plain_tracker()
        cases.append(Case(f"left edge, row {mb_y}", tracker, 4, 0, mb_y, 6,
                          {0: nv((4, 0), (8, -4)), 1: nv((-4, 4), (0, 8))},
                          model.FinalVectors((100, 100), (-100, 100), (0, 0), False)))
        checks.append(lambda o: True)

    # Equal costs: lower rank, then lower mode
    for name, raws, mode in (("all modes equal", (400, 200, 200, 200, 200, 100, 100, 100, 100), 0),
                             ("16x8 equals 8x16", (401, 200, 200, 200, 200, 100, 100, 100, 101), 1),
                             ("8x16 equals 8x8", (401, 201, 200, 200, 200, 100, 100, 100, 100), 2),
                             ("8x8 lowest by one", (400, 200, 200, 200, 200, 100, 100, 100, 99), 3)):
        tracker = [entries_of((4, 0), (0, 0), (0, 4), (-4, 0), raw=raw) for raw in raws]
        cases.append(Case(f"lambda 0, {name}", tracker, 0, 1, 1, 3, {}, zero_fv))
        checks.append(lambda o, want=mode: o.mode == want and o.choices[0] == (4, 0))

    # Largest costs: full raw SADs, lambda 255, far predictors
    tracker = [entries_of((-64, -32), (60, 28), (-64, 28), (60, -32), raw=RAW_LIMIT[part])
               for part in range(model.PART_COUNT)]
    left = model.FinalVectors((511, 511), (-512, -512), (0, 0), False)
    cases.append(Case("largest costs", tracker, 255, 1, 1, 3,
                      {0: nv((511, -512), (511, -512)), 1: nv((-512, 511), (-512, 511)),
                       2: nv((511, 511), (-512, -512))}, left))
    checks.append(lambda o: True)
    return cases, checks


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="correction unit test vectors")
    parser.add_argument("--out", type=Path, default=DEFAULT_FOLDER)
    parser.add_argument("--count", type=int, default=DEFAULT_COUNT, help="random cases")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    args = parser.parse_args()

    cases, checks = directed_cases()
    for case, check in zip(cases, checks):
        outcome, _, _ = expected(case)
        if not check(outcome):
            print(f"directed case '{case.name}' does not show its outcome: {outcome}")
            return 1

    rng = random.Random(args.seed)
    cases += [random_case(rng, number) for number in range(args.count)]

    records = {name: [] for name in ("sad", "vector", "context", "fv", "res", "cost")}
    for case in cases:
        _, costs, word = expected(case)
        records["sad"].append(sad_word(case))
        records["vector"].append(vector_word(case))
        records["context"].append(context_word(case))
        records["fv"].append(model.pack_fv(case.fv, case.reserved))
        records["res"].append(word)
        records["cost"].append(cost_word(costs))

    args.out.mkdir(parents=True, exist_ok=True)
    write_hex(args.out / "count.hex", [len(cases)], 32)
    write_hex(args.out / "sad.hex", records["sad"], 576)
    write_hex(args.out / "vector.hex", records["vector"], 360)
    write_hex(args.out / "context.hex", records["context"], 151)
    write_hex(args.out / "fv.hex", records["fv"], 64)
    write_hex(args.out / "res.hex", records["res"], 128)
    write_hex(args.out / "cost.hex", records["cost"], COST_FIELD * 36)
    print(f"{len(cases)} cases ({len(cases) - args.count} directed) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
