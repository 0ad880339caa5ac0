"""Directed and property tests of the Erne-PDE reference model."""

import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import erne_model as em  # noqa: E402
import scenes  # noqa: E402


def pixel(x, y, z, d):
    return em.pack_pixel(x, y, z, d)


def random_pixel(rng):
    return pixel(rng.randint(-32768, 32767), rng.randint(-32768, 32767), rng.randint(-32768, 32767),
                 rng.randint(0, 4200))


def footprint_cells(votes):
    """(face, column, row, bin) of the four cells, decoded from bank and word."""
    cells = []
    for bank, word, _ in votes:
        bin_face, rest = divmod(word, 16)
        bin_index, face = divmod(bin_face, 3)
        row_pair, column_pair = divmod(rest, 4)
        cells.append((face, 2 * column_pair + bank % 2, 2 * row_pair + bank // 2, bin_index))
    return cells


class VoteTest(unittest.TestCase):

    def test_weights_never_negative(self):
        for fu in range(257):
            for fv in range(257):
                weights = em.bilinear_weights(fu, fv)
                self.assertGreaterEqual(min(weights), 0, (fu, fv))
                self.assertLessEqual(max(weights), 256, (fu, fv))
                self.assertEqual(sum(weights), 256, (fu, fv))

    def test_p11_rounding(self):
        self.assertEqual(em.bilinear_weights(128, 128), (64, 64, 64, 64))
        self.assertEqual(em.bilinear_weights(1, 128), (128, 0, 127, 1))
        self.assertEqual(em.bilinear_weights(255, 255), (0, 1, 1, 254))
        self.assertEqual(em.bilinear_weights(3, 85), (169, 2, 84, 1))

    def test_minus_one_x(self):
        self.assertEqual(em.pixel_votes(pixel(-32768, 0, 0, 1000)),
                         [(0, 122, 128), (1, 121, 128), (2, 122, 0), (3, 121, 0)])

    def test_plus_one_x(self):
        self.assertEqual(em.pixel_votes(pixel(32767, 0, 0, 1000)),
                         [(0, 114, 128), (1, 113, 128), (2, 114, 0), (3, 113, 0)])

    def test_fold_of_z(self):
        expected = [(0, 106, 64), (1, 105, 64), (2, 102, 64), (3, 101, 64)]
        self.assertEqual(em.pixel_votes(pixel(0, 0, 32767, 1000)), expected)
        self.assertEqual(em.pixel_votes(pixel(0, 0, -32767, 1000)), expected)
        self.assertEqual(em.pixel_votes(pixel(0, 0, -32768, 1000)), expected)

    def test_minus_one_on_two_axes(self):
        self.assertEqual(em.pixel_votes(pixel(-32768, 0, -32768, 1000)),
                         [(0, 104, 128), (1, 104, 0), (2, 100, 128), (3, 100, 0)])

    def test_face_tie_and_column_clamp(self):
        votes = em.pixel_votes(pixel(32767, 32767, 0, 0))
        self.assertEqual([vote[2] for vote in votes], [0, 256, 0, 0])
        self.assertEqual(footprint_cells(votes)[1], (1, 7, 0, 0))

    def test_y_major_half(self):
        cells = footprint_cells(em.pixel_votes(pixel(0, -32768, -100, 2000)))
        self.assertTrue(all(face == 2 and 4 <= row <= 5 for face, _, row, _ in cells))
        cells = footprint_cells(em.pixel_votes(pixel(0, 32767, 100, 2000)))
        self.assertTrue(all(face == 2 and row <= 1 for face, _, row, _ in cells))

    def test_far_and_weak_pixels(self):
        self.assertIsNone(em.pixel_votes(pixel(0, 0, -32767, 4000)))
        self.assertIsNone(em.pixel_votes(pixel(0, 0, -32767, 0xFFFF)))
        self.assertEqual({vote[1] // 48 for vote in em.pixel_votes(pixel(0, 0, -32767, 3999))}, {9})
        self.assertIsNone(em.pixel_votes(pixel(16383, 16383, -16383, 100)))
        self.assertIsNotNone(em.pixel_votes(pixel(0, 0, -16384, 100)))

    def test_half_face_edges(self):
        for x, rows in ((30000, {2, 3}), (-30000, {6, 7})):
            votes = em.pixel_votes(pixel(x, 0, -29999, 500))
            cells = footprint_cells(votes)
            self.assertEqual({row for _, _, row, _ in cells}, rows)
            weight_at = {cell[2]: 0 for cell in cells}
            for cell, vote in zip(cells, votes):
                weight_at[cell[2]] += vote[2]
            self.assertEqual(weight_at[max(rows)], 256)
        cells = footprint_cells(em.pixel_votes(pixel(-30000, 0, -10, 500)))
        self.assertEqual({row for _, _, row, _ in cells}, {4, 5})

    def test_properties(self):
        rng = random.Random(11)
        voting = 0
        for _ in range(20000):
            word = random_pixel(rng)
            votes = em.pixel_votes(word)
            d = word & 0xFFFF
            if votes is None:
                continue
            voting += 1
            self.assertLess(d, 4000)
            self.assertEqual([vote[0] for vote in votes], [0, 1, 2, 3])
            self.assertEqual(sum(vote[2] for vote in votes), 256)
            self.assertTrue(all(0 <= vote[2] <= 256 and vote[1] < 480 for vote in votes))
            cells = footprint_cells(votes)
            self.assertEqual({cell[3] for cell in cells}, {d // 400})
            self.assertEqual(len({cell[0] for cell in cells}), 1)
            if cells[0][0]:
                self.assertEqual(len({cell[2] // 4 for cell in cells}), 1)
        self.assertGreater(voting, 10000)


class PairTest(unittest.TestCase):

    def test_same_words_merge(self):
        first = pixel(0, 0, -32767, 1500)
        second = pixel(100, 0, -32767, 1500)
        slots = em.pair_slots(em.pack_pair(first, second))
        self.assertEqual(len(slots), 1)
        expected = [(a[1], a[2] + b[2]) for a, b in zip(em.pixel_votes(first), em.pixel_votes(second))]
        self.assertEqual(slots[0], expected)
        self.assertEqual(sum(weight for _, weight in slots[0]), 512)

    def test_pair_sharing_some_words(self):
        first = pixel(0, 0, -32767, 1500)
        second = pixel(4915, 0, -32767, 1500)
        shared = [a[1] == b[1] for a, b in zip(em.pixel_votes(first), em.pixel_votes(second))]
        self.assertEqual(shared, [True, False, True, False])
        pair = em.pack_pair(first, second)
        self.assertEqual(len(em.pair_slots(pair)), 2)
        self.assertEqual(em.line_cycles([pair]), 2)

    def test_split_pair_order(self):
        first = pixel(0, 0, -32767, 1500)
        second = pixel(0, 0, -32767, 2500)
        slots = em.pair_slots(em.pack_pair(first, second))
        self.assertEqual(slots, [[vote[1:] for vote in em.pixel_votes(first)],
                                 [vote[1:] for vote in em.pixel_votes(second)]])

    def test_one_and_no_voting_pixel(self):
        voting = pixel(0, 0, -32767, 1500)
        far = pixel(0, 0, -32767, 5000)
        self.assertEqual(em.pair_slots(em.pack_pair(far, voting)), [[vote[1:] for vote in em.pixel_votes(voting)]])
        self.assertEqual(em.pair_slots(em.pack_pair(far, far)), [])

    def test_line_cycles(self):
        near = pixel(0, 0, -32767, 1500)
        other = pixel(0, 0, -32767, 2500)
        far = pixel(0, 0, -32767, 4000)
        line = [em.pack_pair(near, other)] * 140 + [em.pack_pair(far, near)] * 400 + [em.pack_pair(far, far)] * 420
        self.assertEqual(len(line), 960)
        self.assertEqual(em.line_cycles(line), 1100)
        self.assertEqual(em.line_cycles(line + [em.pack_pair(far, far)]), 1101)
        self.assertEqual(em.line_cycles([]), 0)


class HeadTest(unittest.TestCase):

    def test_accumulate_and_saturate(self):
        head = em.Head()
        near = pixel(0, 0, -32767, 1000)
        head.counts[3][101] = em.COUNT_MAX - 100
        head.accumulate([em.pack_pair(near, near)])
        self.assertEqual(head.counts[0][106], 128)
        self.assertEqual(head.counts[3][101], em.COUNT_MAX)
        head.counts[2][102] = em.COUNT_MAX - 128
        head.accumulate([em.pack_pair(near, near)])
        self.assertEqual(head.counts[2][102], em.COUNT_MAX)
        head.counts[1][105] = em.COUNT_MAX - 129
        head.accumulate([em.pack_pair(near, near)])
        self.assertEqual(head.counts[1][105], em.COUNT_MAX - 1)

    def test_clear(self):
        head = em.Head()
        head.accumulate([em.pack_pair(pixel(0, 0, -32767, 1000), 0)])
        head.clear()
        self.assertEqual(sum(map(sum, head.counts)), 0)

    def test_threshold(self):
        head = em.Head()
        head.set_count(0, 4, 4, 5, 1000)
        self.assertEqual(len(head.find_peaks(1000, 0)[0]), 1)
        self.assertEqual(len(head.find_peaks(1001, 0)[0]), 0)
        empty = em.Head()
        records, trailer, dropped = empty.find_peaks(0, 9)
        self.assertEqual((records, trailer, dropped), ([], 9, 0))

    def test_tie_rule(self):
        for other in ((3, 2), (2, 3), (3, 3)):
            head = em.Head()
            head.set_count(0, 2, 2, 4, 5000)
            head.set_count(0, other[0], other[1], 4, 5000)
            records, trailer, _ = head.find_peaks(1, 0)
            self.assertEqual(len(records), 1, other)
            fields = em.unpack_record(records[0])
            self.assertLess(fields["pu"], 256 * 2 + 256, other)
            self.assertLess(fields["pv"], 256 * 2 + 256, other)

    def test_tie_across_bins_and_seam(self):
        head = em.Head()
        head.set_count(0, 5, 5, 3, 7000)
        head.set_count(0, 5, 5, 2, 7000)
        records, _, _ = head.find_peaks(1, 0)
        self.assertEqual([em.unpack_record(record)["offset"] // 400 for record in records], [2])

        head = em.Head()
        head.set_count(0, 7, 3, 0, 7000)
        head.set_count(1, 3, 3, 0, 7000)
        records, _, _ = head.find_peaks(1, 0)
        self.assertEqual([em.unpack_record(record)["face"] for record in records], [0])

    def test_seam_table(self):
        def reached(face, column, row, du, dv, db=0, bin_index=4):
            for step in em.window(face, column, row, bin_index):
                if step[:3] == (du, dv, db):
                    return step[3]
            raise AssertionError("step missing")

        self.assertEqual(reached(0, 0, 5, -1, 0), (1, 5, 7, 4))
        self.assertEqual(reached(0, 7, 5, 1, 0), (1, 5, 3, 4))
        self.assertEqual(reached(0, 2, 0, 0, -1), (2, 2, 7, 4))
        self.assertEqual(reached(0, 2, 7, 0, 1), (2, 2, 3, 4))
        self.assertEqual(reached(0, 7, 4, 1, 1), (1, 5, 3, 4))
        self.assertEqual(reached(1, 2, 7, 0, 1), (0, 0, 2, 4))
        self.assertEqual(reached(1, 2, 3, 1, 1), (0, 7, 3, 4))
        self.assertEqual(reached(2, 2, 7, 0, 1), (0, 2, 0, 4))
        self.assertEqual(reached(2, 2, 3, -1, 1), (0, 1, 7, 4))
        self.assertEqual(reached(1, 0, 5, -1, 0), (2, 0, 5, 4))
        self.assertEqual(reached(1, 7, 1, 1, 0), (2, 7, 1, 4))
        self.assertEqual(reached(1, 7, 5, 1, 0), (2, 0, 1, 4))
        self.assertEqual(reached(2, 0, 1, -1, 0), (1, 7, 5, 4))
        self.assertEqual(reached(2, 7, 6, 1, 0), (1, 0, 2, 4))
        self.assertIsNone(reached(1, 3, 0, 0, -1))
        self.assertIsNone(reached(2, 3, 4, 1, -1))
        self.assertIsNone(reached(0, 0, 0, -1, -1))
        self.assertIsNone(reached(1, 3, 3, 0, 0, 1, 9))
        self.assertIsNone(reached(1, 3, 3, 0, 0, -1, 0))
        for cell in em.visit_order():
            steps = em.window(*cell)
            self.assertEqual(len(steps), 26)
            for _, _, _, other in steps:
                if other is not None:
                    self.assertIn(cell, [step[3] for step in em.window(*other)])

    def test_visit_order(self):
        order = list(em.visit_order())
        self.assertEqual(len(order), 1920)
        self.assertEqual(len(set(order)), 1920)
        self.assertEqual(order[:3], [(0, 0, 0, 0), (0, 0, 1, 0), (0, 0, 2, 0)])
        self.assertEqual(order[64:69], [(1, 0, 0, 0), (1, 0, 1, 0), (1, 0, 2, 0), (1, 0, 3, 0), (1, 1, 0, 0)])
        self.assertEqual(order[96], (1, 0, 4, 0))

        head = em.Head()
        for cell in ((1, 0, 5, 0), (1, 2, 1, 0), (0, 2, 0, 0), (0, 1, 6, 0), (0, 4, 4, 2)):
            head.set_count(*cell, 3000)
        records, _, _ = head.find_peaks(1, 0)
        got = [(fields["face"], fields["half"], fields["offset"] // 400)
               + ((fields["pu"] - 128) // 256, (fields["pv"] - 128) // 256)
               for fields in map(em.unpack_record, records)]
        self.assertEqual(got, [(0, 0, 0, 1, 6), (0, 0, 0, 2, 0), (1, 0, 0, 2, 1), (1, 1, 0, 0, 1), (0, 0, 2, 4, 4)])

    def test_limit_of_64(self):
        head = em.Head()
        for bin_index in (0, 2, 4, 6, 8):
            for column in (0, 2, 4, 6):
                for row in (0, 2, 4, 6):
                    head.set_count(0, column, row, bin_index, 256 * (1 + bin_index * 16 + column * 4 + row))
        records, trailer, dropped = head.find_peaks(1, 12)
        self.assertEqual(len(records), 64)
        self.assertEqual(dropped, 16)
        self.assertEqual(em.unpack_trailer(trailer), {"found": 80, "frame": 12})
        self.assertEqual(trailer, (80 << 8) | 12)
        last = em.unpack_record(records[-1])
        self.assertEqual((last["offset"], last["pu"], last["pv"]), (2600, 1664, 1664))
        self.assertEqual(em.pack_trailer(3000, 17), (2047 << 8) | 1)

    def test_centroid(self):
        head = em.Head()
        head.set_count(0, 4, 4, 5, 256000)
        head.set_count(0, 5, 4, 5, 128000)
        fields = em.unpack_record(head.find_peaks(1, 0)[0][0])
        self.assertEqual((fields["pu"], fields["pv"], fields["offset"], fields["strength"]), (1203, 1152, 2200, 1000))

        head.clear()
        head.set_count(0, 4, 4, 5, 256000)
        head.set_count(0, 3, 4, 5, 128000)
        head.set_count(0, 4, 3, 4, 64000)
        fields = em.unpack_record(head.find_peaks(1, 0)[0][0])
        # S0 = 2048000 + 512000 + 128000, Su = -512000, Sv = Sb = -128000
        self.assertEqual((fields["pu"], fields["pv"], fields["offset"]), (1152 - 49, 1152 - 12, 2200 - 19))

    def test_centroid_rounds_half_away_from_zero(self):
        # S0 = 4096 and m * |Su| = 2048, exactly half a unit either way
        for column, expected in ((3, 1151), (5, 1153)):
            head = em.Head()
            head.set_count(0, 4, 4, 5, 511)
            head.set_count(0, column, 4, 5, 2)
            self.assertEqual(em.unpack_record(head.find_peaks(1, 0)[0][0])["pu"], expected)

    def test_centroid_across_seam(self):
        head = em.Head()
        head.set_count(0, 7, 3, 0, 8000)
        head.set_count(1, 3, 3, 0, 4000)
        records, _, _ = head.find_peaks(1, 0)
        self.assertEqual(len(records), 1)
        self.assertEqual(em.unpack_record(records[0])["pu"], 1971)

    def test_centroid_half_face_row(self):
        head = em.Head()
        head.set_count(2, 3, 6, 1, 8000)
        fields = em.unpack_record(head.find_peaks(1, 0)[0][0])
        self.assertEqual((fields["face"], fields["half"], fields["pu"], fields["pv"], fields["offset"]),
                         (2, 1, 896, 640, 600))

    def test_strength_clamp(self):
        head = em.Head()
        for count in (em.COUNT_MAX, 2**27):
            head.set_count(2, 1, 1, 9, count)
            fields = em.unpack_record(head.find_peaks(1, 0)[0][0])
            self.assertEqual(fields["strength"], em.STRENGTH_MAX)
        head.set_count(2, 1, 1, 9, 255 + 256 * 77)
        self.assertEqual(em.unpack_record(head.find_peaks(1, 0)[0][0])["strength"], 77)

    def test_record_fields_signed(self):
        record = em.pack_record(1, 1, -5, 4095, 4200, 3)
        self.assertEqual(record >> 48 & 0x1FFF, 0x1FFB)
        self.assertEqual(em.unpack_record(record),
                         {"face": 1, "half": 1, "pu": -5, "pv": 4095, "offset": 4200, "strength": 3})

    def test_frame_after_reset_is_dropped(self):
        head = em.Head()
        near = pixel(0, 0, -32767, 1000)
        pairs = [em.pack_pair(near, near)] * 100
        self.assertIsNone(head.frame(pairs, 1))
        records, trailer, dropped = head.frame(pairs, 2)
        self.assertEqual((len(records), trailer, dropped), (1, (1 << 8) | 2, 0))
        self.assertEqual(sum(map(sum, head.counts)), 0)

    def test_threshold_commit(self):
        head = em.Head()
        head.frame([], 0)
        near = pixel(0, 0, -32767, 1000)
        pairs = [em.pack_pair(near, near)] * 100
        self.assertEqual(head.write_register(em.REG_THRESHOLD, 1000000), em.STATUS_DONE)
        self.assertEqual(len(head.frame(pairs, 1)[0]), 1)
        self.assertEqual(head.write_register(em.REG_COMMIT, 0), em.STATUS_DONE)
        self.assertEqual(head.read_register(em.REG_STATUS) & 2, 2)
        self.assertEqual(head.write_register(em.REG_THRESHOLD, 5), em.STATUS_BUSY)
        self.assertEqual(head.read_register(em.REG_THRESHOLD), 1000000)
        self.assertEqual(head.write_register(em.REG_STATUS, 1), em.STATUS_DONE)
        self.assertEqual(len(head.frame(pairs, 2)[0]), 0)
        self.assertEqual(head.read_register(em.REG_STATUS), 0)
        self.assertEqual(head.write_register(em.REG_THRESHOLD, 5, in_reset=True), em.STATUS_IN_RESET)
        self.assertEqual(head.write_register(em.REG_THRESHOLD, 5, busy=True), em.STATUS_BUSY)
        self.assertEqual(head.read_register(em.REG_ID), 0x45524E48)
        self.assertEqual(head.read_register(0x3F), 0)

    def test_dropped_status(self):
        head = em.Head()
        head.frame([], 0)
        for column in (0, 2, 4, 6):
            for row in (0, 2, 4, 6):
                for bin_index in (0, 2, 4, 6, 8):
                    head.set_count(0, column, row, bin_index, 9000)
        head.threshold = 1
        records, _, dropped = head.frame([], 3)
        self.assertEqual(dropped, 16)
        self.assertEqual(head.read_register(em.REG_STATUS), (16 << 8) | 1)


class TopArithmeticTest(unittest.TestCase):

    def test_normal_faces(self):
        def normal(face, half, pu, pv):
            return em.normal_from_record(em.pack_record(face, half, pu, pv, 1000, 10))

        self.assertEqual(normal(0, 0, 1024, 1024), (0, 0, -32767))
        self.assertEqual(normal(1, 1, 1024, 0), (-32767, 0, 0))
        self.assertEqual(normal(1, 0, 1024, 0), (32767, 0, 0))
        self.assertEqual(normal(2, 1, 1024, 0), (0, -32767, 0))
        self.assertEqual(normal(0, 0, 981, 981), (-1373, -1373, -32711))
        self.assertEqual(normal(2, 0, 2048, 1024), (18918, 18918, -18918))
        self.assertEqual(normal(1, 0, -128, 1024), (18132, -20399, -18132))

    def test_rotation(self):
        self.assertEqual(em.rotate((0, 0, -32767), 1400, em.IDENTITY_POSE), ((0, 0, -32766), 1400))
        pose = (em.IDENTITY_POSE[0], (0, 0, 1000))
        self.assertEqual(em.rotate((0, 0, -32767), 1400, pose), ((0, 0, -32766), 2400))
        swap = ((0, 32767, 0, 32767, 0, 0, 0, 0, -32767), (-32768, 0, 0))
        self.assertEqual(em.rotate((100, -200, -32767), 4200, swap), ((-200, 100, 32766), 4000))
        self.assertEqual(em.rotate((0, 0, -32767), 4200, (em.IDENTITY_POSE[0], (0, 0, -32768))),
                         ((0, 0, -32766), -28566))
        big = ((32767, 32767, 32767, -32768, -32768, -32768, 0, 0, 0), (32767, -32768, 0))
        self.assertEqual(em.rotate((32767, 32767, 32767), 100, big), ((32767, -32768, 0), -32768))
        self.assertEqual(em.rotate((0, 0, -32767), 30000, (em.IDENTITY_POSE[0], (0, 0, 32767))),
                         ((0, 0, -32766), 32767))


class PlaneListTest(unittest.TestCase):
    UP = (0, 0, -32766)

    def test_merge_two_heads(self):
        planes = em.PlaneList()
        planes.merge(0, self.UP, 1000, 10, em.MERGE_COS_DEFAULT, 100)
        planes.merge(1, (300, 0, -32760), 1100, 20, em.MERGE_COS_DEFAULT, 100)
        self.assertEqual(len(planes.entries), 1)
        entry = planes.entries[0]
        self.assertEqual((entry.normal, entry.offset, entry.strength, entry.heads), ((300, 0, -32760), 1100, 30, 3))
        planes.merge(2, self.UP, 1050, 30, em.MERGE_COS_DEFAULT, 100)
        self.assertEqual((entry.normal, entry.offset, entry.strength, entry.heads), ((300, 0, -32760), 1100, 60, 7))

    def test_same_head_never_merges(self):
        planes = em.PlaneList()
        planes.merge(0, self.UP, 1000, 10, em.MERGE_COS_DEFAULT, 100)
        planes.merge(0, self.UP, 1000, 10, em.MERGE_COS_DEFAULT, 100)
        self.assertEqual(len(planes.entries), 2)

    def test_limits_inclusive(self):
        planes = em.PlaneList()
        planes.merge(0, (16384, 16384, 0), 1000, 10, 16384, 100)
        planes.merge(1, (16384, 16383, 0), 1000, 10, 16384, 100)
        planes.merge(2, (16384, 16384, 0), 1101, 10, 16384, 100)
        self.assertEqual(len(planes.entries), 3)
        planes.merge(3, (16384, 16384, 0), 1100, 10, 16384, 100)
        self.assertEqual([entry.heads for entry in planes.entries], [9, 2, 4])

    def test_negative_cosine(self):
        planes = em.PlaneList()
        planes.merge(0, (32767, 0, 0), 0, 1, -32768, 0)
        planes.merge(1, (-32768, 0, 0), 0, 1, -32768, 0)
        self.assertEqual(len(planes.entries), 1)

    def test_lowest_match_and_saturation(self):
        planes = em.PlaneList()
        planes.merge(0, self.UP, 1000, em.STRENGTH_MAX - 5, em.MERGE_COS_DEFAULT, 100)
        planes.merge(1, self.UP, 1000, 7, em.MERGE_COS_DEFAULT, 100)
        planes.merge(2, self.UP, 1000, 9, em.MERGE_COS_DEFAULT, 100)
        self.assertEqual([(entry.heads, entry.strength) for entry in planes.entries],
                         [(7, em.STRENGTH_MAX)])
        planes.merge(0, self.UP, 1000, 4, em.MERGE_COS_DEFAULT, 100)
        planes.merge(1, self.UP, 1000, 4, em.MERGE_COS_DEFAULT, 100)
        self.assertEqual([(entry.heads, entry.strength) for entry in planes.entries],
                         [(7, em.STRENGTH_MAX), (3, 8)])

    def test_weaker_peak_keeps_entry_normal(self):
        planes = em.PlaneList()
        planes.merge(0, self.UP, 1000, 10, em.MERGE_COS_DEFAULT, 100)
        planes.merge(1, (300, 0, -32760), 1090, 10, em.MERGE_COS_DEFAULT, 100)
        entry = planes.entries[0]
        self.assertEqual((entry.normal, entry.offset, entry.strength), (self.UP, 1000, 20))

    def test_full_list(self):
        planes = em.PlaneList()
        for index in range(64):
            planes.merge(0, self.UP, 1000 * (index % 4) + 200 * (index // 4), 10 + (index * 7) % 64, 32767, 0)
        self.assertEqual(len(planes.entries), 64)
        weakest = min(range(64), key=lambda index: planes.entries[index].strength)
        planes.merge(0, self.UP, 20000, 10, 32767, 0)
        self.assertEqual((len(planes.entries), planes.drops), (64, 1))
        self.assertNotIn(20000, [entry.offset for entry in planes.entries])
        planes.merge(0, self.UP, 20000, 11, 32767, 0)
        self.assertEqual(planes.entries[weakest].offset, 20000)
        self.assertEqual(planes.drops, 2)
        planes.entries[5].strength = 10
        planes.entries[9].strength = 10
        planes.entries[weakest].strength = 50
        planes.merge(0, self.UP, 21000, 12, 32767, 0)
        self.assertEqual(planes.entries[5].offset, 21000)
        planes.drops = 65535
        planes.merge(0, self.UP, 22000, 1, 32767, 0)
        self.assertEqual(planes.drops, 65535)


def peak(face, half, pu, pv, offset, strength):
    return em.pack_record(face, half, pu, pv, offset, strength)


FLOOR = peak(0, 0, 1024, 1024, 1400, 50)
WALL = peak(1, 1, 1024, 128, 2000, 40)


class TopTest(unittest.TestCase):

    def test_plane_stream_format(self):
        top = em.Top()
        top.head_enable = 0x1
        self.assertEqual(top.collect(0, [FLOOR, WALL], 5), 1)
        beats = top.frame_work()
        self.assertEqual(beats, [((0x504C << 48) | (5 << 32) | (2 << 24) | (1 << 4), False),
                                 ((0x8002 << 16) | 1400, False),
                                 (((-32513 & 0xFFFF) << 48) | ((-4064 & 0xFFFF) << 16) | 2000, True)])
        self.assertIsNone(top.frame_work())

    def test_empty_frame_and_counter(self):
        top = em.Top()
        top.head_enable = 0x4
        top.frames_sent = 4095
        top.collect(2, [], 3)
        top.collect(2, [], 4)
        first, second = top.frame_work(), top.frame_work()
        self.assertEqual(first, [((0x504C << 48) | (4095 << 36) | (3 << 32) | (4 << 4), True)])
        self.assertEqual(second, [((0x504C << 48) | (4 << 32) | (4 << 4), True)])
        self.assertEqual(top.read_register(em.REG_STATUS) >> 16, 4097)

    def test_merge_across_heads_with_pose(self):
        top = em.Top()
        top.poses[1] = (em.IDENTITY_POSE[0], (0, 0, -50))
        top.collect(0, [FLOOR], 7)
        top.collect(1, [FLOOR], 7)
        top.collect(2, [], 7)
        self.assertIsNone(top.frame_work())
        top.collect(3, [WALL], 7)
        beats = top.frame_work()
        header = em.unpack_header(beats[0][0])
        self.assertEqual((header["count"], header["heads"], header["frame"]), (2, 0xF, 7))
        self.assertEqual(em.unpack_plane(beats[1][0]), ((0, 0, -32766), 1400))
        self.assertEqual([entry.heads for entry in top.last_planes.entries], [3, 8])
        self.assertEqual(top.last_planes.entries[0].strength, 100)

    def test_region_overflow_is_an_error(self):
        top = em.Top()
        with self.assertRaises(ValueError):
            top.collect(0, [FLOOR] * 65)

    def test_frame_number_mismatch(self):
        top = em.Top()
        top.head_enable = 0x3
        top.collect(0, [FLOOR], 5)
        top.collect(1, [WALL], 4)
        self.assertIsNone(top.frame_work())
        self.assertEqual(top.collected, [True, False, False, False])
        top.collect(1, [], 5)
        beats = top.frame_work()
        self.assertEqual(em.unpack_header(beats[0][0])["count"], 1)
        self.assertEqual(em.unpack_header(beats[0][0])["frame"], 5)

        top.collect(0, [FLOOR], 15)
        top.collect(1, [WALL], 0)
        self.assertEqual(top.collected, [False, True, False, False])
        top.collect(0, [], 0)
        self.assertEqual(em.unpack_header(top.frame_work()[0][0])["count"], 1)

    def test_frame_numbers_eight_apart(self):
        top = em.Top()
        top.head_enable = 0x3
        top.collect(0, [], 2)
        top.collect(1, [], 10)
        self.assertIsNone(top.frame_work())
        self.assertEqual(top.collected, [False, False, False, False])
        top.collect(0, [], 11)
        top.collect(1, [], 11)
        self.assertEqual(em.unpack_header(top.frame_work()[0][0])["heads"], 3)

    def test_three_way_cycle_discards_all(self):
        top = em.Top()
        top.head_enable = 0x7
        top.collect(0, [], 0)
        top.collect(1, [], 5)
        top.collect(2, [], 10)
        self.assertEqual(top.collected, [False, False, False, False])

    def test_records_wait_behind_collected_region(self):
        top = em.Top()
        top.head_enable = 0x3
        top.collect(0, [FLOOR], 5)
        top.collect(0, [WALL], 6)
        self.assertEqual(top.regions[0], [FLOOR])
        top.collect(1, [], 5)
        self.assertEqual(em.unpack_header(top.frame_work()[0][0])["count"], 1)
        self.assertEqual((top.regions[0], top.frame_numbers[0]), ([WALL], 6))
        top.collect(1, [], 6)
        beats = top.frame_work()
        self.assertEqual(em.unpack_plane(beats[1][0])[1], 2000)

    def test_head_enable(self):
        top = em.Top()
        top.head_enable = 0x3
        top.collect(1, [WALL], 5)
        top.collect(0, [FLOOR], 5)
        top.frame_work()

        top.collect(0, [FLOOR], 6)
        top.head_enable = 0x2
        self.assertEqual((top.regions[0], top.collected[0]), ([], False))
        self.assertIsNone(top.frame_work())
        top.collect(0, [FLOOR], 7)
        self.assertEqual(top.regions[0], [])

        top.collect(1, [WALL], 6)
        self.assertEqual(em.unpack_header(top.frame_work()[0][0])["heads"], 2)

        top.head_enable = 0x3
        top.collect(0, [FLOOR], 8)
        self.assertEqual((top.collected[0], top.regions[0], top.frame_numbers[0]), (True, [], 8))
        self.assertIsNone(top.frame_work())
        top.collect(1, [WALL], 8)
        header = em.unpack_header(top.frame_work()[0][0])
        self.assertEqual((header["heads"], header["count"], header["frame"]), (3, 1, 8))

        top.head_enable = 0
        top.collect(0, [], 9)
        top.collect(1, [], 9)
        self.assertIsNone(top.frame_work())

    def test_discarding_head_does_not_hold_start(self):
        top = em.Top()
        top.head_enable = 0xB
        top.collect(0, [FLOOR], 9)
        top.collect(1, [], 9)
        top.collect(2, [WALL], 9)
        top.head_enable = 0xF
        self.assertIsNone(top.frame_work())
        top.collect(3, [], 9)
        header = em.unpack_header(top.frame_work()[0][0])
        self.assertEqual((header["frame"], header["heads"], header["count"]), (9, 0xB, 1))

        top.collect(0, [FLOOR], 10)
        top.collect(1, [], 10)
        top.collect(2, [WALL], 10)
        self.assertIsNone(top.frame_work())
        top.collect(3, [], 10)
        header = em.unpack_header(top.frame_work()[0][0])
        self.assertEqual((header["frame"], header["heads"], header["count"]), (10, 0xF, 1))

        for head in range(4):
            top.collect(head, [WALL] if head == 2 else [], 11)
        header = em.unpack_header(top.frame_work()[0][0])
        self.assertEqual((header["frame"], header["heads"], header["count"]), (11, 0xF, 1))
        self.assertEqual(top.last_planes.entries[0].heads, 4)

    def test_late_discard_end_is_dropped_as_older(self):
        top = em.Top()
        top.head_enable = 0xB
        top.head_enable = 0xF
        for head in (0, 1, 3):
            top.collect(head, [], 9)
        self.assertEqual(em.unpack_header(top.frame_work()[0][0])["heads"], 0xB)
        top.collect(2, [WALL], 9)
        self.assertEqual(top.collected, [False, False, True, False])
        top.collect(2, [WALL], 10)
        self.assertEqual(top.regions[2], [])
        for head in (0, 1, 3):
            top.collect(head, [FLOOR] if head == 0 else [], 10)
        header = em.unpack_header(top.frame_work()[0][0])
        self.assertEqual((header["frame"], header["heads"], header["count"]), (10, 0xF, 2))

    def test_enable_from_none_starts_no_frame(self):
        top = em.Top()
        top.head_enable = 0
        top.head_enable = 0xF
        top.collect(0, [FLOOR], 4)
        self.assertEqual(top.collected, [False, False, False, False])
        for head in (1, 2, 3):
            top.collect(head, [WALL], 4)
        self.assertEqual(top.collected, [False, True, True, True])
        self.assertIsNone(top.frame_work())
        top.collect(0, [FLOOR], 5)
        for head in (1, 2, 3):
            top.collect(head, [], 5)
        header = em.unpack_header(top.frame_work()[0][0])
        self.assertEqual((header["frame"], header["heads"], header["count"]), (5, 0xF, 1))
        self.assertIsNone(top.frame_work())

    def test_frame_number_of_heads_taking_part(self):
        top = em.Top()
        for head in range(4):
            top.collect(head, [], 5)
        top.frame_work()
        top.head_enable = 0xE
        top.head_enable = 0xF
        for head in (1, 2, 3):
            top.collect(head, [], 6)
        header = em.unpack_header(top.frame_work()[0][0])
        self.assertEqual((header["frame"], header["heads"]), (6, 0xE))

    def test_enable_write_is_immediate(self):
        top = em.Top()
        top.collect(0, [FLOOR], 1)
        self.assertEqual(top.write_register(em.REG_COMMIT, 0), em.STATUS_DONE)
        self.assertEqual(top.write_register(em.REG_HEAD_ENABLE, 0x11), em.STATUS_DONE)
        self.assertEqual(top.read_register(em.REG_HEAD_ENABLE), 0x1)
        self.assertIsNotNone(top.frame_work())

    def test_commit_at_frame_start(self):
        top = em.Top()
        top.head_enable = 0x1
        base = em.REG_POSE_BASE + 16 * 0
        self.assertEqual(top.write_register(base + 11, 0xFFFF_FC18), em.STATUS_DONE)
        self.assertEqual(top.read_register(base + 11), 0xFFFF_FC18)
        self.assertEqual(top.read_register(em.REG_MERGE_COS), 32643)
        top.collect(0, [FLOOR], 1)
        self.assertEqual(em.unpack_plane(top.frame_work()[1][0])[1], 1400)

        self.assertEqual(top.write_register(em.REG_COMMIT, 1), em.STATUS_DONE)
        self.assertEqual(top.read_register(em.REG_STATUS) & 3, 3)
        self.assertEqual(top.write_register(base + 10, 77), em.STATUS_BUSY)
        self.assertEqual(top.write_register(em.REG_MERGE_DISTANCE, 5), em.STATUS_BUSY)
        self.assertEqual(top.read_register(base + 10), 0)
        self.assertEqual(top.write_register(em.REG_STATUS, 1), em.STATUS_DONE)
        self.assertEqual(top.write_register(em.REG_COMMIT, 1), em.STATUS_DONE)
        self.assertEqual(top.poses[0][1], (0, 0, 0))

        top.collect(0, [FLOOR], 2)
        self.assertEqual(em.unpack_plane(top.frame_work()[1][0])[1], 400)
        self.assertEqual(top.poses[0][1], (0, 0, -1000))
        self.assertEqual(top.read_register(em.REG_STATUS) & 3, 0)
        self.assertEqual(top.write_register(base + 10, 77), em.STATUS_DONE)

    def test_register_map(self):
        top = em.Top()
        self.assertEqual(top.read_register(em.REG_ID), 0x45524E54)
        self.assertEqual(top.read_register(em.REG_STATUS), 1)
        self.assertEqual(top.read_register(em.REG_HEAD_ENABLE), 0xF)
        self.assertEqual(top.read_register(em.REG_MERGE_DISTANCE), 100)
        self.assertEqual(top.read_register(em.REG_POSE_BASE + 16 * 3 + 8), 32767)
        self.assertEqual(top.read_register(em.REG_POSE_BASE + 16 * 3 + 7), 0)
        self.assertEqual(top.write_register(em.REG_POSE_BASE + 12, 5), em.STATUS_DONE)
        self.assertEqual(top.read_register(em.REG_POSE_BASE + 12), 0)
        self.assertEqual(top.write_register(em.REG_MERGE_COS, 0x8000), em.STATUS_DONE)
        self.assertEqual(top.read_register(em.REG_MERGE_COS), 0x8000)
        top.write_register(em.REG_COMMIT, 0)
        top.head_enable = 0x1
        top.collect(0, [], 0)
        self.assertEqual(top.merge_cos, -32768)
        self.assertEqual(top.write_register(em.REG_ID, 0, in_reset=True), em.STATUS_IN_RESET)
        self.assertEqual(top.write_register(em.REG_STATUS, 1, busy=True), em.STATUS_BUSY)


class EndToEndTest(unittest.TestCase):

    def test_plane_through_both_levels(self):
        head = em.Head()
        head.frame([], 0)
        rng = random.Random(5)
        pairs = []
        for _ in range(3000):
            words = [pixel(rng.randint(-300, 300), rng.randint(-300, 300), -32760 * rng.choice((1, -1)),
                           rng.randint(1350, 1450)) for _ in range(2)]
            pairs.append(em.pack_pair(*words))
        records, trailer, dropped = head.frame(pairs, 3)
        self.assertEqual((len(records), dropped), (1, 0))
        fields = em.unpack_record(records[0])
        self.assertEqual((fields["face"], fields["offset"] // 400), (0, 3))
        self.assertTrue(1400 <= fields["strength"] <= 1600)

        top = em.Top()
        top.head_enable = 0x1
        top.collect(0, records, trailer)
        normal, offset = em.unpack_plane(top.frame_work()[1][0])
        # The kernel-weighted centroid pulls a peak that lies between four
        # cells toward the winning cell by 43/256 of a cell on each axis.
        self.assertLess(abs(normal[0]) + abs(normal[1]), 3000)
        self.assertLess(normal[2], -32000)
        self.assertEqual(offset, fields["offset"])


class SceneTest(unittest.TestCase):

    def test_line_split_count(self):
        line = scenes.line(3)
        self.assertEqual(len(line), 960)
        self.assertEqual(sum(len(em.pair_slots(pair)) == 2 for pair in line), 140)
        self.assertEqual(em.line_cycles(line), 1100)
        line = scenes.line(4, splits=10, empty=300)
        self.assertEqual(sum(len(em.pair_slots(pair)) == 0 for pair in line), 300)
        self.assertEqual(em.line_cycles(line), 970)

    def test_repeatable(self):
        self.assertEqual(scenes.line(7, splits=5), scenes.line(7, splits=5))
        self.assertEqual(scenes.plane_pairs(2, (0, 0, -1), 900, 50), scenes.plane_pairs(2, (0, 0, -1), 900, 50))
        self.assertNotEqual(scenes.plane_pairs(2, (0, 0, -1), 900, 50), scenes.plane_pairs(3, (0, 0, -1), 900, 50))
        pixels = scenes.plane_pixels(2, (0, 0, -1), 900, 4)
        self.assertEqual(scenes.plane_pairs(2, (0, 0, -1), 900, 2), [em.pack_pair(*pixels[:2]), em.pack_pair(*pixels[2:])])

    def test_far_pixels(self):
        pixels = scenes.far_pixels(5, 5000)
        self.assertTrue(all(em.pixel_votes(word) is None for word in pixels))
        self.assertGreaterEqual(min(word & 0xFFFF for word in pixels), 4000)

    def test_floor_with_z_noise(self):
        pairs = scenes.plane_pairs(1, (0, -1, 0), 1500, 4000, normal_noise=0.0, z_noise=0.05)
        z_positive = sum(em.unpack_pixel(pair & (2**64 - 1))[2] > 0 for pair in pairs)
        self.assertTrue(1000 < z_positive < 3000)
        head = em.Head()
        head.frame([], 0)
        records, _, _ = head.frame(pairs, 1)
        self.assertEqual([(em.unpack_record(record)["face"], em.unpack_record(record)["half"]) for record in records],
                         [(2, 1)])

    def test_mixture(self):
        pairs = scenes.mixture(8, [((0, 0, -1), 1400, 3, None), ((1, 0, 0), 2600, 1, None)], 4000, far_share=0.2)
        far = sum(em.pixel_votes(word) is None for pair in pairs for word in em.unpack_pair(pair))
        self.assertTrue(1200 < far < 2000)
        head = em.Head()
        head.frame([], 0)
        records, _, _ = head.frame(pairs, 2)
        self.assertEqual(sorted(em.unpack_record(record)["face"] for record in records), [0, 1])

    def test_expected_planes(self):
        heads = {number: em.Head() for number in (0, 1)}
        for head in heads.values():
            head.frame([], 0)
        scene = {number: (heads[number], scenes.plane_pairs(10 + number, (0, 0, -1), 1400, 3000)) for number in heads}
        top = em.Top()
        top.head_enable = 0x3
        frames = scenes.expected_planes(scene, 6, top)
        self.assertEqual(len(frames), 1)
        header = em.unpack_header(frames[0][0][0])
        self.assertEqual((header["frame"], header["count"], header["heads"]), (6, 1, 3))


if __name__ == "__main__":
    unittest.main()
