#!/usr/bin/env python3
"""Writes the stimulus and the expected plane frames for the top's unit
testbench. The expected frames come from top_model.py. With --broken the
model is run with a deliberate error, so that the testbench must fail."""

import argparse
import random

import top_model as model


class Case:
    def __init__(self, broken):
        self.top = model.Top(broken)
        self.lines = []

    def write(self, address, data):
        self.lines.append(f"write {address:02x} {data & 0xFFFFFFFF:08x}")
        self.top.write(address, data)

    def read(self, address):
        self.lines.append(f"read {address:02x} {self.top.read(address):08x}")

    def send(self, head, words, frame):
        for word in words:
            self.lines.append(f"record {head} 0 {word:016x}")
            self.top.peak(head, False, word)
        self.lines.append(f"record {head} 1 {model.trailer(frame, len(words)):016x}")
        self.top.peak(head, True, model.trailer(frame, len(words)))

    def send_records(self, head, words):
        for word in words:
            self.lines.append(f"record {head} 0 {word:016x}")
            self.top.peak(head, False, word)

    def send_trailer(self, head, frame):
        self.lines.append(f"record {head} 1 {model.trailer(frame):016x}")
        self.top.peak(head, True, model.trailer(frame))

    def command(self, text):
        self.lines.append(text)

    def set_pose(self, head, pose):
        for word, value in enumerate(pose):
            self.write(model.pose_address(head, word), value)


def random_record(rng, wide=False):
    face = rng.randrange(3)
    if wide:
        pu = rng.randrange(-4096, 4096)
        pv = rng.randrange(-4096, 4096)
    else:
        pu = rng.randrange(0, 2049)
        pv = rng.randrange(0, 2049 if face == 0 else 1025)
    offset = rng.choice([rng.randrange(0, 4200), rng.randrange(0, 65536)])
    strength = rng.choice([rng.randrange(1, 4096), rng.randrange(0, 1 << 19)])
    return model.record(face, rng.randrange(2), pu, pv, offset, strength)


def random_pose(rng):
    return [rng.randrange(-32768, 32768) & 0xFFFF for _ in range(12)]


def near_identity_pose(rng):
    pose = model.identity_pose()
    for word in range(9):
        change = -rng.randrange(0, 601) if word % 4 == 0 else rng.randrange(-600, 601)
        pose[word] = (pose[word] + change) & 0xFFFF
    for word in range(9, 12):
        pose[word] = rng.randrange(-60, 61) & 0xFFFF
    return pose


def registers(case):
    case.read(model.REG_ID)
    case.read(model.REG_STATUS)
    case.write(model.REG_STATUS, 1)
    case.read(model.REG_STATUS)
    case.read(model.REG_HEAD_ENABLE)
    case.read(model.REG_MERGE_COS)
    case.read(model.REG_MERGE_DISTANCE)
    case.read(model.pose_address(2, 4))
    case.read(model.pose_address(3, 11))
    case.write(model.pose_address(1, 3), 0xABCD8001)
    case.read(model.pose_address(1, 3))
    case.read(0x4C)
    case.read(0x06)
    case.read(0xFF)
    case.write(0x07, 0x1234)
    case.read(0x07)
    case.write(model.pose_address(1, 3), 0)


def rotation_frames(case, rng, frames, frame):
    case.write(model.REG_MERGE_COS, 32767)
    case.write(model.REG_MERGE_DISTANCE, 0)
    for head in range(4):
        case.set_pose(head, random_pose(rng))
    case.write(model.REG_COMMIT, 1)
    case.read(model.REG_STATUS)
    for _ in range(frames):
        for head in range(4):
            words = [random_record(rng, wide=rng.random() < 0.3) for _ in range(rng.randrange(0, 17))]
            case.send(head, words, frame)
        case.command("flush")
        frame = (frame + 1) % 16
    return frame


def merge_frames(case, rng, frames, frame):
    case.write(model.REG_MERGE_COS, 32000)
    case.write(model.REG_MERGE_DISTANCE, 150)
    poses = [near_identity_pose(rng) for _ in range(4)]
    for head in range(4):
        case.set_pose(head, poses[head])
    case.write(model.REG_COMMIT, 1)
    for _ in range(frames):
        scene = [random_record(rng) for _ in range(rng.randrange(40, 110))]
        for head in range(4):
            seen = rng.sample(scene, min(len(scene), rng.randrange(30, 65)))
            words = []
            for word in seen:
                strength = rng.choice([rng.randrange(1, 5000), rng.randrange(400000, 1 << 19)])
                offset = (word >> 19) & 0xFFFF
                offset = max(0, offset + rng.randrange(-40, 41))
                word = (word & ~((0xFFFF << 19) | 0x7FFFF)) | offset << 19 | strength
                words.append(word)
            case.send(head, words, frame)
        case.command("flush")
        frame = (frame + 1) % 16
    return frame


def boundaries(case, frame):
    identity = model.identity_pose()
    half = [16384, 0, 0, 0, 16384, 0, 0, 0, 16384, 0, 0, 0]
    x_axis = lambda offset, strength: model.record(1, 0, 1024, 0, offset, strength)
    y_axis = lambda offset, strength: model.record(2, 0, 1024, 0, offset, strength)
    z_axis = lambda offset, strength: model.record(0, 0, 1024, 1024, offset, strength)

    # Unit normals, where the quotient just saturates, and a squared length
    # whose root changes if one is added to it
    case.write(model.REG_MERGE_COS, 32767)
    case.write(model.REG_MERGE_DISTANCE, 0)
    for head in range(4):
        case.set_pose(head, identity)
    case.write(model.REG_COMMIT, 1)
    words = [model.record(face, side, 1024, 0 if face else 1024, 500 + 10 * face + side, 9)
             for face in range(3) for side in range(2)]
    words += [model.record(0, 0, 35, 539, 700, 9), model.record(0, 0, 2013, 539, 710, 9),
              model.record(0, 0, 49, 384, 720, 9)]
    case.send(0, words, frame)
    for head in (1, 2, 3):
        case.send(head, [], frame)
    case.command("flush")
    frame = (frame + 1) % 16

    # Dot product exactly at MERGE_COS * 2^15, offsets exactly MERGE_DISTANCE
    # apart, equal strengths: both pairs merge and keep head 0's plane
    case.set_pose(0, half)
    case.write(model.REG_MERGE_COS, 16383)
    case.write(model.REG_MERGE_DISTANCE, 7)
    case.write(model.REG_COMMIT, 1)
    for round_number in range(2):
        case.send(0, [x_axis(2000, 50), y_axis(3000, 60)], frame)
        case.send(1, [x_axis(2000, 50), y_axis(3007, 60)], frame)
        case.send(2, [], frame)
        case.send(3, [], frame)
        case.command("flush")
        frame = (frame + 1) % 16
        # A shadow write alone changes nothing until a commit
        case.write(model.REG_MERGE_COS, 16384)
    case.write(model.REG_COMMIT, 1)
    case.send(0, [x_axis(2000, 50)], frame)
    case.send(1, [x_axis(2000, 50)], frame)
    case.send(2, [], frame)
    case.send(3, [], frame)
    case.command("flush")
    frame = (frame + 1) % 16

    # A full list of equal strengths: a stronger peak replaces the lowest
    # entry, then one as weak as the weakest is dropped
    case.set_pose(0, identity)
    case.write(model.REG_MERGE_COS, 32767)
    case.write(model.REG_MERGE_DISTANCE, 0)
    case.write(model.REG_COMMIT, 1)
    case.send(0, [x_axis(100 * index, 100) for index in range(64)], frame)
    case.send(1, [z_axis(400, 101), z_axis(300, 100)], frame)
    case.send(2, [], frame)
    case.send(3, [], frame)
    case.command("flush")
    return (frame + 1) % 16


def enable_and_mismatch(case, rng, frame):
    case.write(model.REG_MERGE_COS, 30000)
    case.write(model.REG_MERGE_DISTANCE, 200)
    case.write(model.REG_COMMIT, 1)
    some = lambda: [random_record(rng) for _ in range(rng.randrange(1, 12))]

    # Head 2 disabled in mid-frame: its region is dropped
    case.send_records(2, some())
    case.command("flush")
    case.write(model.REG_HEAD_ENABLE, 0xB)
    case.read(model.REG_HEAD_ENABLE)
    for head in (0, 1, 3):
        case.send(head, some(), frame)
    case.send(2, some(), frame)
    case.command("flush")
    frame = (frame + 1) % 16

    # Re-enabled in mid-frame: discarded up to the next trailer, which
    # collects an empty region. Head 2 ends first, so that the frame can
    # only start with it.
    case.send_records(2, some())
    case.command("flush")
    case.write(model.REG_HEAD_ENABLE, 0xF)
    case.send(2, some(), frame)
    case.command("flush")
    for head in (0, 1, 3):
        case.send(head, some(), frame)
    case.command("flush")
    frame = (frame + 1) % 16

    # Head 0 one frame ahead: the others' older regions are dropped
    case.send(0, some(), (frame + 1) % 16)
    for head in (1, 2, 3):
        case.send(head, some(), frame)
    case.command("flush")
    frame = (frame + 1) % 16
    for head in (1, 2, 3):
        case.send(head, some(), frame)
    case.command("flush")

    # Numbers eight apart: every region is dropped
    frame = (frame + 1) % 16
    case.send(0, some(), frame)
    case.send(1, some(), (frame + 8) % 16)
    case.send(2, some(), frame)
    case.send(3, some(), (frame + 8) % 16)
    case.command("flush")
    for head in range(4):
        case.send(head, some(), frame)
    case.command("flush")

    # Seven apart is older, eight apart is not: heads 1 and 2 are dropped
    frame = (frame + 1) % 16
    case.send(0, some(), frame)
    case.send(1, some(), (frame + 8) % 16)
    case.send(2, some(), (frame + 9) % 16)
    case.send(3, some(), frame)
    case.command("flush")
    case.send(1, some(), frame)
    case.send(2, some(), frame)
    case.command("flush")

    # A silent head disabled while the others wait for it
    frame = (frame + 1) % 16
    for head in (0, 2, 3):
        case.send(head, some(), frame)
    case.command("flush")
    case.write(model.REG_HEAD_ENABLE, 0xD)
    case.command("flush")

    # Only one head, then heads 0 to 2 join with empty regions, then an
    # empty frame, then too many records
    frame = (frame + 1) % 16
    case.write(model.REG_HEAD_ENABLE, 0x8)
    case.send(3, some(), frame)
    case.command("flush")
    case.write(model.REG_HEAD_ENABLE, 0xF)
    case.send_trailer(0, frame)
    case.send_trailer(1, frame)
    case.send_trailer(2, frame)
    case.command("flush")
    case.send_trailer(3, frame)
    case.command("flush")
    frame = (frame + 1) % 16
    for head in range(4):
        case.send(head, [], frame)
    case.command("flush")
    frame = (frame + 1) % 16
    for head in range(4):
        case.send(head, [random_record(rng) for _ in range(70 if head == 1 else 3)], frame)
    case.command("flush")
    return (frame + 1) % 16


FRAME_PERIOD = 45000


def timed_frames(case, rng, mask, frame, frames, trailers, enable_at, enable=0xF):
    """Frames one period apart from a common origin. Every head sends its
    records 1,000 cycles into the period and its trailer at its own time.
    HEAD_ENABLE starts at mask and is written to enable at enable_at."""
    case.write(model.REG_HEAD_ENABLE, mask)
    case.command("flush")
    case.command("origin")
    for index in range(frames):
        base = index * FRAME_PERIOD
        case.command(f"at {base + 1000}")
        for head in range(4):
            case.send_records(head, [random_record(rng) for _ in range(rng.randrange(1, 12))])
        events = sorted((base + time, head) for head, time in trailers.items())
        if index == 0:
            events = sorted(events + [(enable_at, None)])
        for time, head in events:
            case.command(f"at {time}")
            if head is None:
                case.write(model.REG_HEAD_ENABLE, enable)
            else:
                case.send_trailer(head, frame)
        frame = (frame + 1) % 16
    case.command("flush")
    return frame


def head_reenable(case, rng):
    in_phase = {0: 13000, 1: 13000, 2: 13500, 3: 15600}

    # Head 2 enabled after its own trailer and before head 3's
    frame = timed_frames(case, rng, 0xB, 9, 3, in_phase, 14000)

    # Enabled before its trailer, which then ends the discard
    frame = timed_frames(case, rng, 0xB, frame, 2, in_phase, 12000)

    # Its trailer comes after the others' frame has started
    frame = timed_frames(case, rng, 0xB, frame, 2, {0: 13000, 1: 13000, 2: 16000, 3: 15600}, 12000)

    # Head 1 joins head 0 alone, then every head is enabled from none
    frame = timed_frames(case, rng, 0x1, frame, 2, {0: 15600, 1: 13500}, 12000, enable=0x3)
    frame = timed_frames(case, rng, 0x0, frame, 2, {0: 13000, 1: 13200, 2: 13500, 3: 15600}, 12000)

    # Head 0, the lowest, still discarding when the others start
    frame = timed_frames(case, rng, 0xE, frame, 2, in_phase, 14000)
    return frame


def stall(case, rng, frame):
    case.write(model.REG_MERGE_COS, 32500)
    case.write(model.REG_COMMIT, 1)
    case.command("stall 6000")
    for round_number in range(3):
        for head in range(4):
            case.send(head, [random_record(rng) for _ in range(rng.randrange(5, 30))], frame)
        frame = (frame + 1) % 16
    case.command("flush")
    return frame


def core_reset(case, rng, frame):
    # Settings loaded, a head in mid-frame, then a reset while a plane frame
    # is being streamed: that frame is cut off and the rest starts afresh
    case.write(model.REG_MERGE_DISTANCE, 321)
    case.set_pose(2, random_pose(rng))
    case.write(model.REG_COMMIT, 1)
    for head in range(4):
        case.send(head, [random_record(rng) for _ in range(20)], frame)
    case.send_records(1, [random_record(rng) for _ in range(5)])
    case.command("cut")
    case.top.reset()
    for address in (model.REG_STATUS, model.REG_HEAD_ENABLE, model.REG_MERGE_COS,
                    model.REG_MERGE_DISTANCE, model.pose_address(2, 0), model.pose_address(2, 1)):
        case.read(address)
    frame = (frame + 1) % 16
    for head in range(4):
        case.send(head, [random_record(rng) for _ in range(10)], frame)
    case.command("flush")
    case.read(model.REG_STATUS)
    return (frame + 1) % 16


def worst_case(case, rng, frame):
    # Every peak distinct: the list fills and the rest meet a full list
    case.write(model.REG_MERGE_COS, 32767)
    case.write(model.REG_MERGE_DISTANCE, 0)
    for head in range(4):
        case.set_pose(head, model.identity_pose())
    case.write(model.REG_COMMIT, 1)
    case.command("flush")
    case.command("measure")
    for head in range(4):
        words = []
        for index in range(64):
            word = random_record(rng)
            word = (word & ~(0xFFFF << 19)) | (1000 + 8 * (64 * head + index)) << 19
            words.append(word)
        case.send(head, words, frame)
    case.command("flush")
    return (frame + 1) % 16


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--broken", choices=["rounding", "truncate"])
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--expected", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    case = Case(arguments.broken)
    registers(case)
    frame = rng.randrange(16)
    frame = boundaries(case, frame)
    frame = rotation_frames(case, rng, 6, frame)
    frame = merge_frames(case, rng, 4, frame)
    frame = enable_and_mismatch(case, rng, frame)
    frame = head_reenable(case, rng)
    frame = stall(case, rng, frame)
    frame = core_reset(case, rng, frame)
    frame = worst_case(case, rng, frame)
    case.read(model.REG_STATUS)
    case.command("end")

    with open(arguments.stimulus, "w") as stimulus:
        stimulus.write("\n".join(case.lines) + "\n")
    with open(arguments.expected, "w") as expected:
        for beats in case.top.frames:
            expected.write(f"frame {len(beats)}\n")
            for beat in beats:
                expected.write(f"{beat:016x}\n")
    print(f"{len(case.lines)} commands, {len(case.top.frames)} plane frames")
    print(", ".join(f"{name} {count}" for name, count in case.top.events.items()))


if __name__ == "__main__":
    main()
