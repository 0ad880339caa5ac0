"""Peak decisions by window row, and a tie flag that smaller counts also set."""

import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

import erne_model as em  # noqa: E402
import gen_cases  # noqa: E402


def beats_row(head, value, index, cells, loose_flag):
    """Whether a candidate beats one outer row of its window.

    The row keeps its largest count and a tie flag, which is set when a cell
    of that count has a lower index than the candidate. With loose_flag the
    flag is also set by a lower-index cell of a smaller count.
    """
    counts = [head.count(*cell) for cell in cells]
    top = max(counts, default=0)
    tie = False
    for cell, count in zip(cells, counts):
        if em.cell_index(*cell) < index and (count == top or loose_flag):
            tie = True
    return value > top or (value == top and not tie)


def is_peak_by_rows(head, cell, threshold, loose_flag=False):
    value = head.count(*cell)
    if value < max(threshold, 1):
        return False
    index = em.cell_index(*cell)
    rows = {-1: [], 0: [], 1: []}
    for _, dv, _, other in em.window(*cell):
        if other is not None:
            rows[dv].append(other)

    # Own row cell by cell, the rows before and after by their maximum and tie flag
    for other in rows[0]:
        count = head.count(*other)
        if count > value or (count == value and em.cell_index(*other) < index):
            return False
    return all(beats_row(head, value, index, rows[dv], loose_flag) for dv in (-1, 1))


def peaks_by_rows(head, threshold, loose_flag=False):
    return [cell for cell in em.visit_order() if is_peak_by_rows(head, cell, threshold, loose_flag)]


def peak_cells(head, threshold):
    """Cells of the model's peak records, from their face, half, offset and rounded position."""
    cells = []
    for record in head.find_peaks(threshold, 0)[0]:
        fields = em.unpack_record(record)
        half = fields["half"]
        row = fields["pv"] // 256 + 4 * half
        cells.append((fields["face"], fields["pu"] // 256, row, fields["offset"] // 400))
    return cells


class TieFlagTest(unittest.TestCase):

    def test_rows_give_the_peak_rule(self):
        # Dense random counts with many ties: the row form equals the model's rule
        rng = random.Random(11)
        for trial in range(6):
            head = em.Head()
            for cell in em.visit_order():
                head.set_count(*cell, rng.choice((0, 300, 300, 301, 600)))
            expected = [cell for cell in em.visit_order()
                        if head.count(*cell) >= 1 and all(
                            other is None or head.count(*other) < head.count(*cell)
                            or (head.count(*other) == head.count(*cell)
                                and em.cell_index(*cell) < em.cell_index(*other))
                            for _, _, _, other in em.window(*cell))]
            self.assertEqual(peaks_by_rows(head, 1), expected, trial)

    def test_scene_cells(self):
        # Each candidate has exactly one neighbour of its count, in the next
        # bin on an outer row, and that neighbour has the higher index
        for head_index in range(4):
            for candidate, equal in gen_cases.tie_flag_cells(head_index):
                steps = [step for step in em.window(*candidate) if step[3] == equal]
                self.assertEqual(len(steps), 1)
                _, dv, db, _ = steps[0]
                self.assertIn(dv, (-1, 1))
                self.assertEqual(db, 1)
                self.assertLess(em.cell_index(*candidate), em.cell_index(*equal))

    def test_loose_flag_drops_the_scene_peaks(self):
        for head_index in range(4):
            head = em.Head()
            head.accumulate(gen_cases.tie_flag_pairs(head_index))
            pairs = gen_cases.tie_flag_cells(head_index)
            candidates = [candidate for candidate, _ in pairs]

            # The model's rule and the row form both keep every candidate
            self.assertEqual(sorted(peak_cells(head, em.THRESHOLD_DEFAULT)), sorted(candidates))
            self.assertEqual(sorted(peaks_by_rows(head, em.THRESHOLD_DEFAULT)), sorted(candidates))

            # A tie flag set by a smaller lower-index count drops all of them
            self.assertEqual(peaks_by_rows(head, em.THRESHOLD_DEFAULT, loose_flag=True), [])


if __name__ == "__main__":
    unittest.main()
