"""Pixel pairs for Erne-PDE testbench scenes, repeatable from a seed."""

import math
import random

import erne_model as em

LINE_PAIRS = 960


def _rng(seed):
    return seed if isinstance(seed, random.Random) else random.Random(seed)


def _q15(value):
    return em.sat(round(value * 32768), -32768, 32767)


def unit(vector):
    length = math.sqrt(sum(c * c for c in vector))
    return tuple(c / length for c in vector)


def plane_pixel(rng, normal, offset_mm, normal_noise=0.01, offset_noise=20.0, z_noise=0.0):
    """One pixel of a plane with unit normal (head frame) and offset in mm.

    z_noise adds noise of both signs to z alone, as seen on floors and walls
    that run along the optical axis.
    """
    x, y, z = (c + rng.gauss(0.0, normal_noise) for c in normal)
    z += rng.gauss(0.0, z_noise)
    x, y, z = unit((x, y, z))
    d = em.sat(round(offset_mm + rng.gauss(0.0, offset_noise)), 0, 0xFFFF)
    return em.pack_pixel(_q15(x), _q15(y), _q15(z), d)


def far_pixel(rng, low=em.OFFSET_LIMIT_MM, high=0xFFFF):
    normal = unit((rng.uniform(-1, 1), rng.uniform(-1, 1), -rng.uniform(0.2, 1)))
    return em.pack_pixel(*(_q15(c) for c in normal), rng.randint(low, high))


def plane_pixels(seed, normal, offset_mm, count, **noise):
    rng = _rng(seed)
    normal = unit(normal)
    return [plane_pixel(rng, normal, offset_mm, **noise) for _ in range(count)]


def far_pixels(seed, count, low=em.OFFSET_LIMIT_MM):
    rng = _rng(seed)
    return [far_pixel(rng, low) for _ in range(count)]


def pairs_of(pixels):
    """Pairs from a pixel list of even length, pixel 0 first."""
    if len(pixels) % 2:
        raise ValueError("odd number of pixels")
    return [em.pack_pair(pixels[index], pixels[index + 1]) for index in range(0, len(pixels), 2)]


def plane_pairs(seed, normal, offset_mm, count, **noise):
    return pairs_of(plane_pixels(seed, normal, offset_mm, 2 * count, **noise))


def mixture(seed, planes, count, far_share=0.0):
    """Pairs whose pixels come from planes or from far background.

    planes is a list of (normal, offset_mm, share, noise dict). Shares are
    relative, and far_share is the share of far pixels among all pixels.
    """
    rng = _rng(seed)
    sources = [(unit(normal), offset, share, noise or {}) for normal, offset, share, noise in planes]
    total = sum(share for _, _, share, _ in sources)
    pixels = []
    for _ in range(2 * count):
        if rng.random() < far_share or not sources:
            pixels.append(far_pixel(rng))
            continue
        pick = rng.uniform(0, total)
        for normal, offset, share, noise in sources:
            pick -= share
            if pick <= 0:
                break
        pixels.append(plane_pixel(rng, normal, offset, **noise))
    return pairs_of(pixels)


def _pair_of_kind(rng, normal, offset_mm, slots, far_share):
    for _ in range(1000):
        first = plane_pixel(rng, normal, offset_mm)
        if slots == 2:
            second = plane_pixel(rng, normal, offset_mm + rng.choice((-1, 1)) * 500)
        elif rng.random() < far_share:
            second = far_pixel(rng)
            if rng.random() < 0.5:
                first, second = second, first
        else:
            second = first
        pair = em.pack_pair(first, second)
        if len(em.pair_slots(pair)) == slots:
            return pair
    raise RuntimeError("no pair of the requested kind found")


def line(seed, splits=140, pairs=LINE_PAIRS, normal=(0.1, -0.2, -1.0), offset_mm=1800, far_share=0.25,
         empty=0):
    """A line with exactly splits two-slot pairs and empty zero-slot pairs.

    The remaining pairs make one slot each, some of them with one far pixel.
    line_cycles of the result is pairs + splits.
    """
    rng = _rng(seed)
    if splits + empty > pairs:
        raise ValueError("more special pairs than pairs")
    normal = unit(normal)
    kinds = [2] * splits + [0] * empty + [1] * (pairs - splits - empty)
    rng.shuffle(kinds)
    result = []
    for kind in kinds:
        if kind == 0:
            result.append(em.pack_pair(far_pixel(rng), far_pixel(rng)))
        else:
            result.append(_pair_of_kind(rng, normal, offset_mm + 200 * rng.random(), kind, far_share))
    return result


def frame_lines(seed, lines, **line_options):
    rng = _rng(seed)
    return [line(rng, **line_options) for _ in range(lines)]


def expected_planes(head_pairs, frame_number, top=None):
    """Plane beats the top sends for one frame of every head in head_pairs.

    head_pairs maps a head number to (Head, pairs). Returns the beats of each
    plane frame started, in order. The heads must already be past the frame
    they drop after a reset.
    """
    top = top or em.Top()
    frames = []
    for head_number in sorted(head_pairs):
        head, pairs = head_pairs[head_number]
        result = head.frame(pairs, frame_number)
        if result is None:
            continue
        records, trailer, _ = result
        top.collect(head_number, records, trailer)
        beats = top.frame_work()
        while beats is not None:
            frames.append(beats)
            beats = top.frame_work()
    return frames
