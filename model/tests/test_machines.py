# Block-level machines against the golden picture

import pytest

from model.deblock import EdgeField
from model.machines import MachineError, Machines, compare
from model.picture import golden, reconstruct
from model.stimulus import COARSE, FINE, make_picture

SIZES = [(64, 8), (64, 64), (72, 8), (80, 16), (88, 24), (96, 8), (104, 40), (112, 8), (120, 120),
         (128, 8), (128, 128), (136, 72), (192, 64), (200, 104), (264, 16), (1928, 8), (1928, 16),
         (72, 256), (136, 256), (200, 384)]
CUT_SIZES = [(64, 136), (192, 136), (136, 200), (64, 264), (200, 392), (72, 8), (128, 256), (1928, 136),
             (72, 136), (120, 200), (128, 392), (96, 248), (392, 136), (264, 264)]


def run_and_compare(machines, picture):
    run = machines.run(picture, reconstruct(picture))
    return run, compare(picture, run, golden(picture))


def test_machines_match_golden_on_many_sizes(progress):
    machines = Machines()
    for index, (width, height) in enumerate(SIZES):
        style = COARSE if index % 2 else FINE
        picture = make_picture(width, height, 900 + index, style, lmcs_enable=index % 3 != 0)
        run, problems = run_and_compare(machines, picture)
        progress(f"{width}x{height}: {len(run.sent)} blocks, {len(problems)} differences")
        assert problems == []
        assert run.sent[0].pstart == 1 and run.sent[-1].pend == 1
        assert sum(s.pstart for s in run.sent) == 1 and sum(s.pend for s in run.sent) == 1


def test_finished_block_counts(progress):
    progress("384x384: counts of the VPDUs of CTUs inside the picture")
    picture = make_picture(384, 384, 950)
    run, problems = run_and_compare(Machines(), picture)
    assert problems == []
    assert run.most_in_slot == 2
    expected = {"TL": 240, "TR": 240, "BL": 272, "BR": 272}
    for ctu_row in (1, 2):
        for ctu_column in (1, 2):
            for name, count in expected.items():
                assert run.counts[(ctu_row, ctu_column, name)] == count
    assert sum(run.counts.values()) == picture.wb * picture.hb


def test_output_does_not_depend_on_earlier_pictures(progress):
    progress("a picture after another gives the stream of a fresh machine")
    first = make_picture(256, 256, 960)
    second = make_picture(192, 128, 961)
    machines = Machines()
    machines.run(first, reconstruct(first))
    after = machines.run(second, reconstruct(second))
    fresh = Machines().run(second, reconstruct(second))
    assert after.sent == fresh.sent


def test_reset_clears_deferred_blocks(progress):
    progress("a core reset after an interrupted picture leaves no deferred block")
    machines = Machines()
    picture = make_picture(128, 128, 962)
    machines.run(picture, reconstruct(picture))
    machines.horizontal[0][3].deferred = object()
    machines.reset()
    assert all(context.deferred is None for bank in machines.horizontal for context in bank)


class NoBottomRow(Machines):
    def _bottom_row(self, block):
        return False


def test_comparison_catches_a_broken_machine(progress):
    progress("machines without the bottom-row step must fail the comparison")
    picture = make_picture(128, 256, 963)
    with pytest.raises(MachineError):
        run_and_compare(NoBottomRow(), picture)


def test_window_check_catches_a_long_edge_at_the_row_wrap(progress):
    # a length-7 Q side on the last column would read column 0 of the next row in the window
    progress("length 7 on the Q side of the last column's left edge")
    picture = make_picture(64, 16, 964)
    picture.left[1][15] = EdgeField(2, 3, 7, 30)
    with pytest.raises(MachineError, match="Q side"):
        Machines().run(picture, reconstruct(picture))


def drain_step_two(wb, hb):
    """Blocks that drain step 2 sends, in order, for a last CTU row cut below a full one."""
    ctu_rows = -(-hb // 32)
    last_rows = hb - 32 * (ctu_rows - 1)
    if ctu_rows == 1 or last_rows == 32:
        return []
    above = 32 * (ctu_rows - 2)
    blocks = []

    # send the block three rows up, and in row 31 also the one two rows up
    for row in range(last_rows, 32):
        for x_block in range(wb - 3, wb):
            rows = (above + row - 3, above + 29) if row == 31 else (above + row - 3,)
            blocks += [(x_block, y_block) for y_block in rows if y_block >= 0]
    return blocks


def test_cut_last_row_drain(progress):
    machines = Machines()
    for index, (width, height) in enumerate(CUT_SIZES):
        picture = make_picture(width, height, 1000 + index, COARSE if index % 2 else FINE,
                               lmcs_enable=index % 3 != 2)
        run, problems = run_and_compare(machines, picture)
        step_two = [(sent.x, sent.y) for sent in run.sent if sent.source == ("drain", 2)]
        progress(f"{width}x{height}: {len(problems)} differences, {len(step_two)} blocks in drain step 2")
        assert problems == [] and run.most_in_slot <= 2
        assert step_two == drain_step_two(picture.wb, picture.hb)

        # check that the drain steps follow the input and each other in order
        steps = [sent.source[1] if sent.source[0] == "drain" else 0 for sent in run.sent]
        assert steps == sorted(steps)


class NoRowAbove(Machines):
    def _finish_row_above(self, ctu_row, last_rows):
        self.saved = {}


class NoSavedContexts(Machines):
    def _save_context(self, slot, context):
        pass


class ThreeContextsBack(Machines):
    """Copies back slot 2 also when u = 2 is two blocks wide and never saved it."""

    def _restore_contexts(self):
        self.saved.setdefault(2, [None, None, None])
        super()._restore_contexts()


@pytest.mark.parametrize("broken, width, height", [
    (NoRowAbove, 64, 136), (NoRowAbove, 192, 200), (NoSavedContexts, 192, 136),
    (NoSavedContexts, 264, 200), (ThreeContextsBack, 136, 200)])
def test_cut_drain_catches_a_broken_machine(broken, width, height, progress):
    progress(f"{broken.__name__} on {width}x{height} must fail the comparison")
    picture = make_picture(width, height, 970)
    assert run_and_compare(Machines(), picture)[1] == []
    try:
        _, problems = run_and_compare(broken(), picture)
    except MachineError as error:
        problems = [str(error)]
    progress(f"{broken.__name__}: {problems[0] if problems else 'no difference'}")
    assert problems
