"""Reference model of the top's own logic, written from the interface
specification (sections The top, Registers and Peak records)."""

import math

MARKER = 0x504C
MAX_PLANES = 64
STRENGTH_MAX = (1 << 19) - 1

REG_ID = 0x00
REG_STATUS = 0x01
REG_COMMIT = 0x02
REG_HEAD_ENABLE = 0x03
REG_MERGE_COS = 0x04
REG_MERGE_DISTANCE = 0x05
REG_POSE_BASE = 0x40
TOP_ID = 0x45524E54


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def pose_address(head, word):
    return REG_POSE_BASE + 16 * head + word


def identity_pose():
    return [32767, 0, 0, 0, 32767, 0, 0, 0, 32767, 0, 0, 0]


def record(face, half, pu, pv, offset, strength):
    return ((face & 3) << 62 | (half & 1) << 61 | (pu & 0x1FFF) << 48
            | (pv & 0x1FFF) << 35 | (offset & 0xFFFF) << 19 | (strength & 0x7FFFF))


def trailer(frame, found=0):
    return (min(found, 2047) << 8) | (frame & 0xF)


def normalize(word, broken=None):
    face = (word >> 62) & 3
    half = (word >> 61) & 1
    pu = signed(word >> 48, 13)
    pv = signed(word >> 35, 13)
    offset = (word >> 19) & 0xFFFF
    strength = word & 0x7FFFF
    s = pu - 1024
    t = pv - 1024
    side = -1024 if half else 1024
    if face == 0:
        vector = (s, t, -1024)
    elif face == 1:
        vector = (side, s, -pv)
    else:
        vector = (s, side, -pv)
    length = sum(c * c for c in vector)
    root = math.isqrt(length * 1024)
    normal = []
    for c in vector:
        magnitude = min(32767, (abs(c) << 20) // root)
        if broken == "truncate":
            magnitude = min(32767, (abs(c) << 19) // root * 2)
        normal.append(-magnitude if c < 0 else magnitude)
    return normal, offset, strength


def rotate(normal, offset, pose, broken=None):
    rounding = 0 if broken == "rounding" else 1 << 14
    rotated = []
    for row in range(3):
        total = sum(signed(pose[3 * row + j], 16) * normal[j] for j in range(3))
        rotated.append(sat16((total + rounding) >> 15))
    shift = sum(rotated[i] * signed(pose[9 + i], 16) for i in range(3))
    return rotated, sat16(offset - ((shift + (1 << 14)) >> 15))


class Top:
    """Collection, frame start, frame work and registers of the top."""

    def __init__(self, broken=None):
        self.broken = broken
        self.frames = []
        self.reset()

    def reset(self):
        """A core reset: settings to defaults, regions and counters cleared."""
        self.shadow = {REG_MERGE_COS: 32643, REG_MERGE_DISTANCE: 100}
        for head in range(4):
            for word, value in enumerate(identity_pose()):
                self.shadow[pose_address(head, word)] = value
        self.active = dict(self.shadow)
        self.commit_pending = False
        self.core_reset_seen = True
        self.head_enable = 0xF
        self.discard = [False] * 4
        self.collected = [False] * 4
        self.frame = [0] * 4
        self.region = [[] for _ in range(4)]
        self.waiting = [[] for _ in range(4)]
        self.frames_sent = 0
        self.events = getattr(self, "events", None) or dict.fromkeys(["merged", "moved", "saturated", "appended", "replaced", "dropped",
                                     "regions dropped"], 0)

    # Registers
    def write(self, address, data):
        if address == REG_STATUS and data & 1:
            self.core_reset_seen = False
        elif address == REG_COMMIT:
            self.commit_pending = True
        elif address == REG_HEAD_ENABLE:
            old = self.head_enable
            self.head_enable = data & 0xF
            for head in range(4):
                bit = 1 << head
                if not self.head_enable & bit:
                    self.collected[head] = False
                    self.region[head] = []
                    self.discard[head] = True
                elif not old & bit:
                    self.discard[head] = True
            self.try_start()
            self.drain()
        elif address in self.shadow:
            self.shadow[address] = data & 0xFFFF

    def read(self, address):
        if address == REG_ID:
            return TOP_ID
        if address == REG_STATUS:
            return (self.frames_sent & 0xFFFF) << 16 | int(self.commit_pending) << 1 | int(self.core_reset_seen)
        if address == REG_HEAD_ENABLE:
            return self.head_enable
        if address in (REG_MERGE_COS, REG_MERGE_DISTANCE):
            return self.shadow[address]
        if address in self.shadow:
            return self.shadow[address] | (0xFFFF0000 if self.shadow[address] & 0x8000 else 0)
        return 0

    # Peak records of one head, in arrival order. A collected head's records
    # wait until its region is released, as the partition does behind pk_ready.
    def peak(self, head, last, data):
        self.waiting[head].append((last, data))
        self.drain()

    def drain(self):
        moved = True
        while moved:
            moved = False
            for head in range(4):
                while self.waiting[head] and not self.collected[head]:
                    last, data = self.waiting[head].pop(0)
                    self.take(head, last, data)
                    moved = True

    def take(self, head, last, data):
        enabled = self.head_enable & (1 << head)
        if not enabled or self.discard[head]:
            if last and enabled:
                self.discard[head] = False
                # The trailer that ends a discard collects an empty region
                # while another enabled head is collecting
                if any(self.head_enable & (1 << o) and not self.discard[o] for o in range(4) if o != head):
                    self.collected[head] = True
                    self.frame[head] = data & 0xF
                    self.try_start()
            return
        if last:
            self.collected[head] = True
            self.frame[head] = data & 0xF
            self.try_start()
        elif len(self.region[head]) < 64:
            self.region[head].append(data)

    def try_start(self):
        enabled = [h for h in range(4) if self.head_enable & (1 << h)]
        if any(not self.collected[h] and not self.discard[h] for h in enabled):
            return
        heads = [h for h in enabled if self.collected[h]]
        if not heads:
            return
        numbers = {self.frame[h] for h in heads}
        if len(numbers) == 1:
            self.frame_work(heads)
            return
        older = [h for h in heads
                 if any(1 <= (self.frame[o] - self.frame[h]) % 16 <= 7 for o in heads)]
        for h in (older or heads):
            self.events["regions dropped"] += 1
            self.collected[h] = False
            self.region[h] = []

    def frame_work(self, heads):
        if self.commit_pending:
            self.active = dict(self.shadow)
            self.commit_pending = False
        cosine = signed(self.active[REG_MERGE_COS], 16)
        distance = self.active[REG_MERGE_DISTANCE]
        planes = []
        drops = 0
        for head in heads:
            pose = [self.active[pose_address(head, w)] for w in range(12)]
            for word in self.region[head]:
                normal, offset, strength = normalize(word, self.broken)
                m, e = rotate(normal, offset, pose, self.broken)
                match = None
                for entry in planes:
                    dot = sum(m[i] * entry["m"][i] for i in range(3))
                    if (head not in entry["heads"] and dot >= cosine * (1 << 15)
                            and abs(e - entry["e"]) <= distance):
                        match = entry
                        break
                if match is not None:
                    self.events["merged"] += 1
                    if strength > match["s"]:
                        self.events["moved"] += 1
                        match["m"], match["e"] = m, e
                    if match["s"] + strength > STRENGTH_MAX:
                        self.events["saturated"] += 1
                    match["s"] = min(match["s"] + strength, STRENGTH_MAX)
                    match["heads"].add(head)
                elif len(planes) < MAX_PLANES:
                    self.events["appended"] += 1
                    planes.append({"m": m, "e": e, "s": strength, "heads": {head}})
                else:
                    drops = min(drops + 1, 0xFFFF)
                    self.events["dropped"] += 1
                    weakest = min(range(len(planes)), key=lambda i: (planes[i]["s"], i))
                    if strength > planes[weakest]["s"]:
                        self.events["replaced"] += 1
                        planes[weakest] = {"m": m, "e": e, "s": strength, "heads": {head}}
            self.collected[head] = False
            self.region[head] = []
        header = (MARKER << 48 | (self.frames_sent & 0xFFF) << 36 | self.frame[heads[0]] << 32
                  | len(planes) << 24 | drops << 8 | sum(1 << h for h in heads) << 4)
        beats = [header]
        for entry in planes:
            m, e = entry["m"], entry["e"]
            beats.append((m[0] & 0xFFFF) << 48 | (m[1] & 0xFFFF) << 32 | (m[2] & 0xFFFF) << 16 | (e & 0xFFFF))
        self.frames.append(beats)
        self.frames_sent += 1
