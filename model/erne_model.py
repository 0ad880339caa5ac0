#!/usr/bin/env python3
"""Bit-exact reference model of Erne-PDE."""

import math
import sys
from collections import deque

# Accumulator geometry
FACES = 3
COLUMNS = 8
ROWS = 8
BINS = 10
BANKS = 4
BANK_WORDS = 480
BANK_DEPTH = 512
COUNT_MAX = 2**32 - 1

# Votes
OFFSET_LIMIT_MM = 4000
BIN_WIDTH_MM = 400
MIN_MAJOR = 16384
VOTE_COUNTS = 256

# Peaks and planes
MAX_PEAKS = 64
MAX_PLANES = 64
STRENGTH_MAX = 2**19 - 1
PEAKS_FOUND_MAX = 2047
DROP_COUNT_MAX = 65535
PLANE_MARKER = 0x504C

# Registers
REG_ID = 0x00
REG_STATUS = 0x01
REG_COMMIT = 0x02
REG_THRESHOLD = 0x03
REG_HEAD_ENABLE = 0x03
REG_MERGE_COS = 0x04
REG_MERGE_DISTANCE = 0x05
REG_POSE_BASE = 0x40
HEAD_ID = 0x45524E48
TOP_ID = 0x45524E54
THRESHOLD_DEFAULT = 0x2000
MERGE_COS_DEFAULT = 32643
MERGE_DISTANCE_DEFAULT = 100
HEAD_ENABLE_DEFAULT = 0xF

# Ring write status
STATUS_DONE = 1
STATUS_IN_RESET = 2
STATUS_BUSY = 3

IDENTITY_POSE = ((32767, 0, 0, 0, 32767, 0, 0, 0, 32767), (0, 0, 0))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, low, high):
    return max(low, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


# Pixels and pairs

def pack_pixel(x, y, z, d):
    return ((z & 0xFFFF) << 48) | ((y & 0xFFFF) << 32) | ((x & 0xFFFF) << 16) | (d & 0xFFFF)


def unpack_pixel(pixel):
    return (signed(pixel >> 16, 16), signed(pixel >> 32, 16), signed(pixel >> 48, 16), pixel & 0xFFFF)


def pack_pair(pixel0, pixel1):
    return ((pixel1 & (2**64 - 1)) << 64) | (pixel0 & (2**64 - 1))


def unpack_pair(pair):
    return pair & (2**64 - 1), (pair >> 64) & (2**64 - 1)


# Accumulator map

def cell_bank(column, row):
    return 2 * (row % 2) + (column % 2)


def cell_word(face, column, row, bin_index):
    return ((bin_index * 3 + face) * 4 + row // 2) * 4 + column // 2


def cell_index(face, column, row, bin_index):
    return ((bin_index * 3 + face) * 8 + row) * 8 + column


# Votes

def footprint(position, cells):
    clamped = sat(position - 128, 0, (cells - 1) * 256)
    first = min(clamped >> 8, cells - 2)
    return first, clamped - 256 * first


def bilinear_weights(fu, fv):
    """Weights of (u0, v0), (u0 + 1, v0), (u0, v0 + 1), (u0 + 1, v0 + 1)."""
    p11 = (fu * fv + 128) >> 8
    return 256 - fu - fv + p11, fu - p11, fv - p11, p11


def pixel_cell(pixel):
    """Face, half, face positions and bin of a voting pixel, or None."""
    x, y, z, d = unpack_pixel(pixel)

    # Fold toward the camera
    if z > 0:
        z = -z
    ax, ay, az = abs(x), abs(y), -z

    # Face and major magnitude
    if az >= ax and az >= ay:
        face, major = 0, az
    elif ax >= ay:
        face, major = 1, ax
    else:
        face, major = 2, ay
    if d >= OFFSET_LIMIT_MM or major < MIN_MAJOR:
        return None

    # Face positions in 1/256 cell
    if face == 0:
        half = 0
        pu = 1024 * (x + major) // major
        pv = 1024 * (y + major) // major
    elif face == 1:
        half = int(x < 0)
        pu = 1024 * (y + major) // major
        pv = 1024 * az // major
    else:
        half = int(y < 0)
        pu = 1024 * (x + major) // major
        pv = 1024 * az // major
    return face, half, pu, pv, d // BIN_WIDTH_MM


def pixel_votes(pixel):
    """None, or four (bank, word, weight) indexed by bank."""
    located = pixel_cell(pixel)
    if located is None:
        return None
    face, half, pu, pv, bin_index = located

    u0, fu = footprint(pu, COLUMNS)
    v0, fv = footprint(pv, ROWS if face == 0 else ROWS // 2)
    v0 += 4 * half

    votes = [None] * BANKS
    corners = ((0, 0), (1, 0), (0, 1), (1, 1))
    for (du, dv), weight in zip(corners, bilinear_weights(fu, fv)):
        column, row = u0 + du, v0 + dv
        bank = cell_bank(column, row)
        votes[bank] = (bank, cell_word(face, column, row, bin_index), weight)
    return votes


def pair_slots(pair):
    """Bank slots of a pair, each four (word, weight) indexed by bank."""
    voting = [votes for votes in map(pixel_votes, unpack_pair(pair)) if votes is not None]
    slots = [[(word, weight) for _, word, weight in votes] for votes in voting]
    if len(slots) == 2 and all(slots[0][bank][0] == slots[1][bank][0] for bank in range(BANKS)):
        return [[(slots[0][bank][0], slots[0][bank][1] + slots[1][bank][1]) for bank in range(BANKS)]]
    return slots


def line_cycles(pairs):
    return sum(2 if len(pair_slots(pair)) == 2 else 1 for pair in pairs)


# Peak window

def _step(face, half, column, local_row, du, dv):
    """Cell (face, column, global row) reached by a spatial step, or None."""
    rows = ROWS if face == 0 else ROWS // 2
    new_column = column + du
    new_row = local_row + dv
    column_out = not 0 <= new_column < COLUMNS
    row_out = not 0 <= new_row < rows

    if column_out and row_out:
        return None
    if not column_out and not row_out:
        return face, new_column, new_row + 4 * half

    # Face seams
    if face == 0:
        if new_column == -1:
            return 1, new_row, 7
        if new_column == COLUMNS:
            return 1, new_row, 3
        if new_row == -1:
            return 2, new_column, 7
        return 2, new_column, 3

    # Fold seam mirrors cells already in the window
    if new_row == -1:
        return None

    edge = 0 if half else 7
    if new_row == rows:
        if face == 1:
            return 0, edge, new_column
        return 0, new_column, edge
    other = 3 - face
    if new_column == -1:
        return other, edge, new_row + 4
    return other, edge, new_row


def _build_windows():
    windows = {}
    for bin_index in range(BINS):
        for face in range(FACES):
            for row in range(ROWS):
                half = row // 4 if face else 0
                local_row = row - 4 * half
                for column in range(COLUMNS):
                    positions = []
                    for db in (-1, 0, 1):
                        for dv in (-1, 0, 1):
                            for du in (-1, 0, 1):
                                if du == dv == db == 0:
                                    continue
                                reached = None
                                if 0 <= bin_index + db < BINS:
                                    spatial = _step(face, half, column, local_row, du, dv)
                                    if spatial is not None:
                                        reached = spatial + (bin_index + db,)
                                positions.append((du, dv, db, reached))
                    windows[(face, column, row, bin_index)] = positions
    return windows


WINDOWS = _build_windows()


def window(face, column, row, bin_index):
    """The 26 steps (du, dv, db, cell or None) around a cell, row global."""
    return WINDOWS[(face, column, row, bin_index)]


def visit_order():
    for bin_index in range(BINS):
        for face in range(FACES):
            segments = ((0, 8),) if face == 0 else ((0, 4), (4, 8))
            for first, last in segments:
                for column in range(COLUMNS):
                    for row in range(first, last):
                        yield face, column, row, bin_index


def rounded_ratio(total, scale, weight_sum):
    return sign(total) * ((scale * abs(total) + weight_sum // 2) // weight_sum)


def kernel(step):
    return 2 if step == 0 else 1


# Peak records

def pack_record(face, half, pu, pv, offset, strength):
    return ((face << 62) | (half << 61) | ((pu & 0x1FFF) << 48) | ((pv & 0x1FFF) << 35)
            | ((offset & 0xFFFF) << 19) | (strength & STRENGTH_MAX))


def unpack_record(record):
    return {
        "face": (record >> 62) & 3,
        "half": (record >> 61) & 1,
        "pu": signed(record >> 48, 13),
        "pv": signed(record >> 35, 13),
        "offset": (record >> 19) & 0xFFFF,
        "strength": record & STRENGTH_MAX,
    }


def pack_trailer(found, frame_number):
    return (min(found, PEAKS_FOUND_MAX) << 8) | (frame_number & 0xF)


def unpack_trailer(trailer):
    return {"found": (trailer >> 8) & 0x7FF, "frame": trailer & 0xF}


class Head:
    """One partition: vote banks, peak search and its own registers."""

    def __init__(self):
        self.counts = [[0] * BANK_DEPTH for _ in range(BANKS)]
        self.reset()

    def reset(self):
        self.clear()
        self.threshold_shadow = THRESHOLD_DEFAULT
        self.threshold = THRESHOLD_DEFAULT
        self.commit_pending = False
        self.core_reset_seen = True
        self.last_dropped = 0
        self.resync = True

    def clear(self):
        for bank in self.counts:
            bank[:] = [0] * BANK_DEPTH

    def count(self, face, column, row, bin_index):
        return self.counts[cell_bank(column, row)][cell_word(face, column, row, bin_index)]

    def set_count(self, face, column, row, bin_index, value):
        self.counts[cell_bank(column, row)][cell_word(face, column, row, bin_index)] = value

    def accumulate(self, pairs):
        for pair in pairs:
            for slot in pair_slots(pair):
                for bank, (word, weight) in enumerate(slot):
                    self.counts[bank][word] = min(COUNT_MAX, self.counts[bank][word] + weight)

    def find_peaks(self, threshold, frame_number):
        """(records, trailer, dropped) of the current counts."""
        limit = max(threshold, 1)
        records = []
        found = 0
        for cell in visit_order():
            value = self.count(*cell)
            if value < limit:
                continue
            index = cell_index(*cell)
            neighbours = window(*cell)
            peak = True
            for _, _, _, other in neighbours:
                if other is None:
                    continue
                other_value = self.count(*other)
                if other_value > value or (other_value == value and cell_index(*other) < index):
                    peak = False
                    break
            if not peak:
                continue
            found += 1
            if len(records) < MAX_PEAKS:
                records.append(self._record(cell, value, neighbours))
        return records, pack_trailer(found, frame_number), found - len(records)

    def _record(self, cell, value, neighbours):
        face, column, row, bin_index = cell
        half = row // 4 if face else 0

        # Kernel-weighted sums
        s0 = 8 * value
        su = sv = sb = 0
        for du, dv, db, other in neighbours:
            if other is None:
                continue
            weighted = kernel(du) * kernel(dv) * kernel(db) * self.count(*other)
            s0 += weighted
            su += weighted * du
            sv += weighted * dv
            sb += weighted * db

        pu = 256 * column + 128 + rounded_ratio(su, 256, s0)
        pv = 256 * (row - 4 * half) + 128 + rounded_ratio(sv, 256, s0)
        offset = max(0, 400 * bin_index + 200 + rounded_ratio(sb, 400, s0))
        strength = min(value >> 8, STRENGTH_MAX)
        return pack_record(face, half, pu, pv, offset, strength)

    # Registers

    def write_register(self, address, data, in_reset=False, busy=False):
        if in_reset:
            return STATUS_IN_RESET
        if busy or (self.commit_pending and address == REG_THRESHOLD):
            return STATUS_BUSY
        if address == REG_STATUS:
            if data & 1:
                self.core_reset_seen = False
        elif address == REG_COMMIT:
            self.commit_pending = True
        elif address == REG_THRESHOLD:
            self.threshold_shadow = data & 0xFFFFFFFF
        return STATUS_DONE

    def read_register(self, address):
        if address == REG_ID:
            return HEAD_ID
        if address == REG_STATUS:
            return (min(self.last_dropped, 255) << 8) | (int(self.commit_pending) << 1) | int(self.core_reset_seen)
        if address == REG_THRESHOLD:
            return self.threshold_shadow
        return 0

    def frame_boundary(self):
        if self.commit_pending:
            self.threshold = self.threshold_shadow
            self.commit_pending = False

    def frame(self, pairs, frame_number):
        """A whole frame whose last pair carries hd_last.

        Returns (records, trailer, dropped), or None for the frame that is
        dropped after a core reset. The banks are cleared afterwards.
        """
        self.frame_boundary()
        if self.resync:
            self.resync = False
            return None
        self.accumulate(pairs)
        records, trailer, dropped = self.find_peaks(self.threshold, frame_number)
        self.last_dropped = dropped
        self.clear()
        return records, trailer, dropped


# Top arithmetic

def normal_from_record(record):
    fields = unpack_record(record)
    s = fields["pu"] - 1024
    t = fields["pv"] - 1024
    side = -1024 if fields["half"] else 1024
    if fields["face"] == 0:
        vector = (s, t, -1024)
    elif fields["face"] == 1:
        vector = (side, s, -fields["pv"])
    else:
        vector = (s, side, -fields["pv"])

    root = math.isqrt(sum(c * c for c in vector) * 1024)
    return tuple(sign(c) * min(32767, abs(c) * 2**20 // root) for c in vector)


def rotate(normal, offset_mm, pose):
    rotation, translation = pose
    m = tuple(sat((sum(rotation[3 * i + j] * normal[j] for j in range(3)) + 2**14) >> 15, -32768, 32767)
              for i in range(3))
    shift = (sum(m[i] * translation[i] for i in range(3)) + 2**14) >> 15
    return m, sat(offset_mm - shift, -32768, 32767)


class Plane:
    def __init__(self, normal, offset, strength, heads):
        self.normal = tuple(normal)
        self.offset = offset
        self.strength = strength
        self.heads = heads

    def __repr__(self):
        return f"Plane({self.normal}, {self.offset}, {self.strength}, {self.heads:#x})"


class PlaneList:
    def __init__(self):
        self.entries = []
        self.drops = 0

    def merge(self, head, m, e, strength, cos, distance):
        for entry in self.entries:
            if entry.heads >> head & 1:
                continue
            if sum(m[i] * entry.normal[i] for i in range(3)) < cos * 2**15:
                continue
            if abs(e - entry.offset) > distance:
                continue
            if strength > entry.strength:
                entry.normal = tuple(m)
                entry.offset = e
            entry.strength = min(entry.strength + strength, STRENGTH_MAX)
            entry.heads |= 1 << head
            return

        plane = Plane(m, e, strength, 1 << head)
        if len(self.entries) < MAX_PLANES:
            self.entries.append(plane)
            return
        weakest = min(range(len(self.entries)), key=lambda index: (self.entries[index].strength, index))
        if strength > self.entries[weakest].strength:
            self.entries[weakest] = plane
        self.drops = min(self.drops + 1, DROP_COUNT_MAX)


def plane_beat(plane):
    m = plane.normal
    return ((m[0] & 0xFFFF) << 48) | ((m[1] & 0xFFFF) << 32) | ((m[2] & 0xFFFF) << 16) | (plane.offset & 0xFFFF)


def header_beat(frames_sent, frame_number, count, drops, heads):
    return ((PLANE_MARKER << 48) | ((frames_sent & 0xFFF) << 36) | ((frame_number & 0xF) << 32)
            | (count << 24) | ((drops & 0xFFFF) << 8) | ((heads & 0xF) << 4))


def is_older(first, second):
    return 1 <= (second - first) % 16 <= 7


class Top:
    """Peak collection, frame start, rotation, merge and the plane stream."""

    def __init__(self):
        self.reset()

    def reset(self):
        self._head_enable = HEAD_ENABLE_DEFAULT
        self.merge_cos = MERGE_COS_DEFAULT
        self.merge_distance = MERGE_DISTANCE_DEFAULT
        self.poses = [IDENTITY_POSE] * 4
        self.shadow = self._default_shadow()
        self.commit_pending = False
        self.core_reset_seen = True
        self.frames_sent = 0
        self.regions = [[] for _ in range(4)]
        self.collected = [False] * 4
        self.frame_numbers = [None] * 4
        self.resync = [False] * 4
        self.backlog = [deque() for _ in range(4)]
        self.frames = deque()
        self.last_planes = None
        self.stalled = False

    # Settings

    @property
    def head_enable(self):
        return self._head_enable

    @head_enable.setter
    def head_enable(self, mask):
        mask &= 0xF
        for head in range(4):
            bit = 1 << head
            if self._head_enable & bit and not mask & bit:
                self.regions[head] = []
                self.collected[head] = False
                self.frame_numbers[head] = None
                self.resync[head] = False
            elif mask & bit and not self._head_enable & bit:
                self.resync[head] = True
        self._head_enable = mask
        self._advance()

    @staticmethod
    def _default_shadow():
        shadow = {REG_MERGE_COS: MERGE_COS_DEFAULT, REG_MERGE_DISTANCE: MERGE_DISTANCE_DEFAULT}
        for head in range(4):
            for i in range(12):
                shadow[REG_POSE_BASE + 16 * head + i] = 32767 if i in (0, 4, 8) else 0
        return shadow

    def write_register(self, address, data, in_reset=False, busy=False):
        if in_reset:
            return STATUS_IN_RESET
        if busy or (self.commit_pending and address in self.shadow):
            return STATUS_BUSY
        if address == REG_STATUS:
            if data & 1:
                self.core_reset_seen = False
        elif address == REG_COMMIT:
            self.commit_pending = True
        elif address == REG_HEAD_ENABLE:
            self.head_enable = data & 0xF
        elif address in self.shadow:
            self.shadow[address] = data & 0xFFFF
        return STATUS_DONE

    def read_register(self, address):
        if address == REG_ID:
            return TOP_ID
        if address == REG_STATUS:
            return ((self.frames_sent & 0xFFFF) << 16) | (int(self.commit_pending) << 1) | int(self.core_reset_seen)
        if address == REG_HEAD_ENABLE:
            return self._head_enable
        if address in self.shadow:
            value = self.shadow[address]
            if address >= REG_POSE_BASE:
                return signed(value, 16) & 0xFFFFFFFF
            return value
        return 0

    def _commit(self):
        self.merge_cos = signed(self.shadow[REG_MERGE_COS], 16)
        self.merge_distance = self.shadow[REG_MERGE_DISTANCE]
        poses = []
        for head in range(4):
            values = [signed(self.shadow[REG_POSE_BASE + 16 * head + i], 16) for i in range(12)]
            poses.append((tuple(values[:9]), tuple(values[9:])))
        self.poses = poses
        self.commit_pending = False

    # Collection

    def collect(self, head, records, trailer=None):
        """Records of one head in arrival order, then its trailer if given.

        Records wait in the head's own queue while its region is collected
        and unread, as the partition does behind a low pk_ready. Returns the
        number of plane frames started.
        """
        for record in records:
            self.backlog[head].append((record, False))
        if trailer is not None:
            self.backlog[head].append((trailer, True))
        started = len(self.frames)
        self._advance()
        return len(self.frames) - started

    def _drain(self):
        for head in range(4):
            queue = self.backlog[head]
            while queue and not self.collected[head]:
                word, last = queue.popleft()
                if not self._head_enable >> head & 1:
                    continue
                if self.resync[head]:
                    if last:
                        self.resync[head] = False
                        # The trailer that ends a discard collects an empty
                        # region, unless no other enabled head is collecting
                        if any(self._head_enable >> other & 1 and not self.resync[other]
                               for other in range(4) if other != head):
                            self.collected[head] = True
                            self.frame_numbers[head] = word & 0xF
                    continue
                if last:
                    self.collected[head] = True
                    self.frame_numbers[head] = word & 0xF
                elif len(self.regions[head]) < MAX_PEAKS:
                    self.regions[head].append(word)
                else:
                    raise ValueError(f"head {head} sent more than {MAX_PEAKS} records")

    def _advance(self):
        self.stalled = False
        while True:
            self._drain()
            # A head still discarding after its enable does not hold the start back
            enabled = [head for head in range(4) if self._head_enable >> head & 1]
            if any(not self.collected[head] and not self.resync[head] for head in enabled):
                return
            heads = [head for head in enabled if self.collected[head]]
            if not heads:
                return

            numbers = {self.frame_numbers[head] for head in heads}
            if len(numbers) == 1:
                self.frames.append(self._frame_work(heads))
                continue

            # Older regions are dropped, and their heads send again
            older = [head for head in heads
                     if any(is_older(self.frame_numbers[head], self.frame_numbers[other]) for other in heads)]
            # Numbers exactly eight apart leave no region older than another,
            # so every region is dropped rather than waited on for ever.
            if not older:
                older = heads
            for head in older:
                self._release(head)

    def _release(self, head):
        self.regions[head] = []
        self.collected[head] = False
        self.frame_numbers[head] = None

    def _frame_work(self, heads):
        if self.commit_pending:
            self._commit()
        frame_number = self.frame_numbers[heads[0]]

        planes = PlaneList()
        for head in heads:
            for record in self.regions[head]:
                normal = normal_from_record(record)
                m, e = rotate(normal, unpack_record(record)["offset"], self.poses[head])
                planes.merge(head, m, e, unpack_record(record)["strength"], self.merge_cos, self.merge_distance)
        for head in heads:
            self._release(head)

        mask = sum(1 << head for head in heads)
        header = header_beat(self.frames_sent, frame_number, len(planes.entries), planes.drops, mask)
        beats = [header] + [plane_beat(plane) for plane in planes.entries]
        self.frames_sent += 1
        self.last_planes = planes
        return [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)]

    def frame_work(self):
        """Beats (tdata, tlast) of the oldest plane frame not yet taken, or None."""
        return self.frames.popleft() if self.frames else None


def unpack_header(beat):
    return {
        "marker": beat >> 48,
        "frames_sent": (beat >> 36) & 0xFFF,
        "frame": (beat >> 32) & 0xF,
        "count": (beat >> 24) & 0xFF,
        "drops": (beat >> 8) & 0xFFFF,
        "heads": (beat >> 4) & 0xF,
        "zero": beat & 0xF,
    }


def unpack_plane(beat):
    return (signed(beat >> 48, 16), signed(beat >> 32, 16), signed(beat >> 16, 16)), signed(beat, 16)


# Self-test

def _selftest():
    checks = 0

    for fu in range(257):
        for fv in range(257):
            weights = bilinear_weights(fu, fv)
            assert min(weights) >= 0 and sum(weights) == VOTE_COUNTS
    checks += 1

    pixel = pack_pixel(0, 0, -32767, 1500)
    votes = pixel_votes(pixel)
    assert [vote[0] for vote in votes] == [0, 1, 2, 3]
    assert sum(vote[2] for vote in votes) == VOTE_COUNTS
    assert pixel_votes(pack_pixel(0, 0, -32767, 4000)) is None
    checks += 3

    head = Head()
    head.accumulate([pack_pair(pixel, pixel)] * 100)
    records, trailer, dropped = head.find_peaks(THRESHOLD_DEFAULT, 5)
    assert len(records) == 1 and dropped == 0 and unpack_trailer(trailer) == {"found": 1, "frame": 5}
    fields = unpack_record(records[0])
    assert (fields["face"], fields["pu"], fields["pv"], fields["offset"], fields["strength"]) == (0, 981, 981, 1400, 50)
    assert normal_from_record(records[0]) == (-1373, -1373, -32711)
    checks += 3

    top = Top()
    top.head_enable = 0x1
    assert top.collect(0, records, trailer) == 1
    beats = top.frame_work()
    assert len(beats) == 2 and beats[-1][1] and unpack_header(beats[0][0])["marker"] == PLANE_MARKER
    checks += 2

    print(f"erne_model selftest: {checks} checks passed")
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(_selftest())
    print("usage: erne_model.py --selftest", file=sys.stderr)
    sys.exit(2)
