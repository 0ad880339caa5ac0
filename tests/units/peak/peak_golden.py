#!/usr/bin/env python3
"""Frames and expected peak records for the peak engine testbench.

The expected records follow the interface specification, sections Votes,
Peaks and Peak records, cell by cell and position by position. Usage:
peak_golden.py OUTPUT_FILE [SEED]
"""

import random
import sys

FACES = 3
COLUMNS = 8
ROWS = 8
BINS = 10
BANK_WORDS = 480
MEMORY_WORDS = 512
MAX_PEAKS = 64
COUNT_MAX = (1 << 32) - 1
STRENGTH_MAX = (1 << 19) - 1


# Accumulator map

def bank_of(column, row):
    return 2 * (row % 2) + (column % 2)


def word_of(face, column, row, bin_index):
    return ((bin_index * 3 + face) * 4 + row // 2) * 4 + column // 2


def linear_index(face, column, row, bin_index):
    return ((bin_index * 3 + face) * 8 + row) * 8 + column


def empty_banks(rng=None):
    banks = []
    for _ in range(4):
        words = [0] * MEMORY_WORDS
        if rng is not None:
            # Words above 479 are never read, so they carry noise
            for word in range(BANK_WORDS, MEMORY_WORDS):
                words[word] = rng.getrandbits(32)
        banks.append(words)
    return banks


def set_count(banks, face, column, row, bin_index, value):
    banks[bank_of(column, row)][word_of(face, column, row, bin_index)] = value


def get_count(banks, face, column, row, bin_index):
    return banks[bank_of(column, row)][word_of(face, column, row, bin_index)]


def cells():
    for bin_index in range(BINS):
        for face in range(FACES):
            for row in range(ROWS):
                for column in range(COLUMNS):
                    yield face, column, row, bin_index


# Window steps, from the seam table

def spatial_step(face, half, column, local_row, du, dv):
    """(face, column, global row) reached by a spatial step, or None."""
    rows = 8 if face == 0 else 4
    new_column = column + du
    new_row = local_row + dv
    column_in = 0 <= new_column < 8
    row_in = 0 <= new_row < rows
    if column_in and row_in:
        return face, new_column, new_row + 4 * half
    if not column_in and not row_in:
        return None
    if face == 0:
        if new_column == -1:
            return 1, new_row, 3 + 4
        if new_column == 8:
            return 1, new_row, 3
        if new_row == -1:
            return 2, new_column, 3 + 4
        return 2, new_column, 3
    if new_row == -1:
        return None
    edge = 0 if half else 7
    if new_row == 4:
        if face == 1:
            return 0, edge, new_column
        return 0, new_column, edge
    other = 2 if face == 1 else 1
    if new_column == -1:
        return other, edge, new_row + 4
    return other, edge, new_row


def window(face, column, row, bin_index):
    """All 27 positions (du, dv, db, cell or None), the cell itself included."""
    half = row // 4 if face else 0
    local_row = row - 4 * half
    positions = []
    for db in (-1, 0, 1):
        for dv in (-1, 0, 1):
            for du in (-1, 0, 1):
                reached = None
                if 0 <= bin_index + db < BINS:
                    spatial = spatial_step(face, half, column, local_row, du, dv)
                    if spatial is not None:
                        reached = spatial + (bin_index + db,)
                positions.append((du, dv, db, reached))
    return positions


def visit_order():
    for bin_index in range(BINS):
        for face in range(FACES):
            segments = [(0, 8)] if face == 0 else [(0, 4), (4, 8)]
            for first, last in segments:
                for column in range(COLUMNS):
                    for row in range(first, last):
                        yield face, column, row, bin_index


# Peaks and records

def sign(value):
    return (value > 0) - (value < 0)


def rounded(total, scale, weight_sum):
    return sign(total) * ((scale * abs(total) + weight_sum // 2) // weight_sum)


def kernel(step):
    return 2 if step == 0 else 1


def is_peak(banks, cell, threshold):
    value = get_count(banks, *cell)
    if value < max(threshold, 1):
        return False
    own_index = linear_index(*cell)
    for du, dv, db, reached in window(*cell):
        if (du, dv, db) == (0, 0, 0) or reached is None:
            continue
        other = get_count(banks, *reached)
        if other > value:
            return False
        if other == value and linear_index(*reached) < own_index:
            return False
    return True


def record_of(banks, cell):
    face, column, row, bin_index = cell
    half = row // 4 if face else 0
    local_row = row - 4 * half
    value = get_count(banks, *cell)
    total = 0
    sum_u = 0
    sum_v = 0
    sum_b = 0
    for du, dv, db, reached in window(*cell):
        if reached is None:
            continue
        weighted = kernel(du) * kernel(dv) * kernel(db) * get_count(banks, *reached)
        total += weighted
        sum_u += weighted * du
        sum_v += weighted * dv
        sum_b += weighted * db
    pu = 256 * column + 128 + rounded(sum_u, 256, total)
    pv = 256 * local_row + 128 + rounded(sum_v, 256, total)
    offset = max(0, 400 * bin_index + 200 + rounded(sum_b, 400, total))
    strength = min(value >> 8, STRENGTH_MAX)
    return ((face << 62) | (half << 61) | ((pu & 0x1FFF) << 48) | ((pv & 0x1FFF) << 35)
            | ((offset & 0xFFFF) << 19) | strength)


def expected(banks, threshold, frame_number):
    records = []
    found = 0
    for cell in visit_order():
        if not is_peak(banks, cell, threshold):
            continue
        found += 1
        if found <= MAX_PEAKS:
            records.append(record_of(banks, cell))
    trailer = (min(found, 2047) << 8) | (frame_number & 0xF)
    dropped = min(max(found - MAX_PEAKS, 0), 255)
    return records, trailer, dropped, found


# Frames

def frame_random(rng, bits, density):
    banks = empty_banks(rng)
    for cell in cells():
        if rng.random() < density:
            set_count(banks, *cell, rng.getrandbits(bits))
    return banks


def frame_blobs(rng, count):
    """A few vote-like blobs: bilinear footprints summed over many votes."""
    banks = empty_banks(rng)
    for _ in range(count):
        face = rng.randrange(FACES)
        bin_index = rng.randrange(BINS)
        rows = 8 if face == 0 else 4
        half = rng.randrange(2) if face else 0
        votes = rng.randrange(1, 5000)
        for _ in range(rng.randrange(1, 6)):
            u0 = rng.randrange(7)
            v0 = rng.randrange(rows - 1)
            fu = rng.randrange(257)
            fv = rng.randrange(257)
            p11 = (fu * fv + 128) >> 8
            weights = {(1, 1): p11, (1, 0): fu - p11, (0, 1): fv - p11, (0, 0): 256 - fu - fv + p11}
            for (du, dv), weight in weights.items():
                cell = (face, u0 + du, v0 + dv + 4 * half, bin_index)
                value = get_count(banks, *cell) + weight * votes
                set_count(banks, *cell, min(value, COUNT_MAX))
            b2 = bin_index + rng.choice((-1, 1))
            if 0 <= b2 < BINS:
                cell = (face, u0, v0 + 4 * half, b2)
                set_count(banks, *cell, min(get_count(banks, *cell) + 100 * votes, COUNT_MAX))
    return banks


def frame_plateaus(rng, style):
    banks = empty_banks(rng)
    if style == "constant":
        for cell in cells():
            set_count(banks, *cell, 5000)
    elif style == "blocks":
        # Equal 2 x 2 blocks span all four banks
        for cell in cells():
            face, column, row, bin_index = cell
            set_count(banks, *cell, 1000 + 37 * ((column // 2 + row // 2 + bin_index) % 3))
    elif style == "seams":
        # Equal values along every face edge and fold row, so ties cross seams
        for cell in cells():
            face, column, row, bin_index = cell
            local_row = row % 4 if face else row
            on_edge = column in (0, 7) or local_row in (0, (3 if face else 7))
            if face == 0:
                on_edge = column in (0, 7) or row in (0, 7)
            set_count(banks, *cell, 700 if on_edge else rng.randrange(0, 700))
    elif style == "bins":
        # Equal values along bins, so ties go to the lower bin
        for cell in cells():
            face, column, row, bin_index = cell
            set_count(banks, *cell, 300 * ((column + 2 * row + face) % 4))
    return banks


def seam_cells():
    """Cells on every face edge, half-face side and fold seam row."""
    chosen = []
    for face in range(FACES):
        for row in range(ROWS):
            for column in range(COLUMNS):
                local_row = row % 4 if face else row
                last_row = 3 if face else 7
                if column in (0, 7) or local_row in (0, last_row):
                    chosen.append((face, column, row))
    return chosen


def frame_single_vote(rng, face, column, row, bin_index):
    """One vote whose footprint touches the given cell."""
    banks = empty_banks(rng)
    rows = 8 if face == 0 else 4
    half = row // 4 if face else 0
    local_row = row - 4 * half
    u0 = min(column, 6)
    v0 = min(local_row, rows - 2)
    fu = rng.randrange(257)
    fv = rng.randrange(257)
    p11 = (fu * fv + 128) >> 8
    weights = {(1, 1): p11, (1, 0): fu - p11, (0, 1): fv - p11, (0, 0): 256 - fu - fv + p11}
    for (du, dv), weight in weights.items():
        set_count(banks, face, u0 + du, v0 + dv + 4 * half, bin_index, weight)
    return banks


def frame_lattice(rng, peak_value, floor_value, jitter, bin_parity=0):
    """Every cell above threshold, peaks on a lattice of even (u, v) and one bin parity."""
    banks = empty_banks(rng)
    for cell in cells():
        face, column, row, bin_index = cell
        if column % 2 == 0 and row % 2 == 0 and bin_index % 2 == bin_parity:
            value = peak_value
        else:
            value = floor_value - (rng.randrange(jitter) if jitter else 0)
        set_count(banks, *cell, value)
    return banks


def frame_checker(rng, high, low):
    """Alternating values with many equal neighbours."""
    banks = empty_banks(rng)
    for cell in cells():
        face, column, row, bin_index = cell
        set_count(banks, *cell, high if (column + row + bin_index) % 2 == 0 else low)
    return banks


def frame_exact(rng, axis):
    """Two peaks whose quotient 2 m |S| / S0 is exactly 1, one moment positive, one negative.

    With centre C and one neighbour of 2 on the axis, C = 511 gives 512 * 8 / 4096
    for columns and rows, and C = 799 gives 800 * 16 / 12800 for bins.
    """
    banks = empty_banks(rng)
    centre = 799 if axis == "bin" else 511
    for (column, row), step in (((2, 2), 1), ((5, 5), -1)):
        set_count(banks, 0, column, row, 4, centre)
        if axis == "column":
            set_count(banks, 0, column + step, row, 4, 2)
        elif axis == "row":
            set_count(banks, 0, column, row + step, 4, 2)
        else:
            set_count(banks, 0, column, row, 4 + step, 2)
    return banks


def build_frames(seed):
    rng = random.Random(seed)
    frames = []

    def add(name, banks, threshold, stall=0):
        frames.append((name, banks, threshold, stall))

    add("zero", empty_banks(rng), 0x2000)
    add("zero_threshold_0", empty_banks(rng), 0)
    for index in range(4):
        add(f"random_dense_{index}", frame_random(rng, 32, 1.0, ), rng.getrandbits(31), stall=30 * (index % 2))
    for index in range(6):
        add(f"random_sparse_{index}", frame_random(rng, 24, 0.05), rng.randrange(1, 1 << 16), stall=50 * (index % 2))
    for axis in ("column", "row", "bin"):
        add(f"exact_{axis}", frame_exact(rng, axis), 1)
    for index in range(4):
        # Small counts give exact quotients and ties in every direction
        add(f"small_counts_{index}", frame_random(rng, 3, 0.6), 1, stall=40 * (index % 2))
    for index in range(8):
        add(f"blobs_{index}", frame_blobs(rng, rng.randrange(1, 12)), 256 * rng.randrange(1, 200), stall=20 * (index % 3))
    for style in ("constant", "blocks", "seams", "bins"):
        add(f"plateau_{style}", frame_plateaus(rng, style), 1)
    for face, column, row in seam_cells():
        bin_index = rng.choice((0, 9, rng.randrange(BINS)))
        add(f"vote_f{face}_u{column}_v{row}_b{bin_index}", frame_single_vote(rng, face, column, row, bin_index), 1)
    add("lattice_full_rate", frame_lattice(rng, 900000, 800000, 0), 1000)
    add("lattice_odd_bins", frame_lattice(rng, 900000, 800000, 0, 1), 1000)
    add("lattice_jitter", frame_lattice(rng, 900000, 800000, 5000), 700000)
    add("lattice_stalled", frame_lattice(rng, 900000, 800000, 3), 1000, stall=70)
    add("saturated_all", frame_checker(rng, COUNT_MAX, COUNT_MAX), 1)
    add("saturated_lattice", frame_lattice(rng, COUNT_MAX, COUNT_MAX - 1, 0), 1)
    add("saturated_checker", frame_checker(rng, COUNT_MAX, COUNT_MAX - 1), 0xFFFFFFFF)
    add("threshold_max", frame_random(rng, 32, 1.0), 0xFFFFFFFF)
    return frames


def main():
    output = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    frames = build_frames(seed)
    with open(output, "w") as stream:
        stream.write(f"{len(frames)}\n")
        for number, (name, banks, threshold, stall) in enumerate(frames):
            frame_number = number % 16
            records, trailer, dropped, found = expected(banks, threshold, frame_number)
            stream.write(f"{name} {threshold:08x} {frame_number:x} {stall} {len(records) + 1} {dropped} {found}\n")
            for bank in banks:
                stream.write(" ".join(f"{word:08x}" for word in bank) + "\n")
            for record in records:
                stream.write(f"0 {record:016x}\n")
            stream.write(f"1 {trailer:016x}\n")
    print(f"{len(frames)} frames written to {output}")


if __name__ == "__main__":
    main()
