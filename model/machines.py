# Block-level machines and output order

from collections import Counter
from dataclasses import dataclass, field

from .deblock import chroma_footprint, filter_chroma, filter_luma, luma_footprint
from .picture import chroma_edge_active, chroma_params, deblocking_fields, luma_edge_active

CONTEXT_ROWS = 32
BANK_SLOTS = 16
QUADRANTS = ("TL", "TR", "BL", "BR")


class MachineError(Exception):
    pass


class Block:
    __slots__ = ("x", "y", "luma", "chroma", "left", "top")

    def __init__(self, x, y, luma, chroma, left, top):
        self.x, self.y = x, y
        self.luma = luma
        self.chroma = chroma
        self.left, self.top = left, top

    def __repr__(self):
        return f"Block({self.x}, {self.y})"

    def copy(self):
        return Block(self.x, self.y, [list(row) for row in self.luma],
                     [[list(row) for row in plane] for plane in self.chroma], self.left, self.top)


@dataclass
class SentBlock:
    x: int
    y: int
    luma: list
    cb: list
    cr: list
    pstart: int = 0
    pend: int = 0
    source: tuple = None


@dataclass
class HorizontalContext:
    blocks: list = field(default_factory=lambda: [None, None, None])
    deferred: Block = None


@dataclass
class PictureRun:
    sent: list
    counts: Counter
    filtered: set
    most_in_slot: int


def make_blocks(picture, recon):
    left, top = deblocking_fields(picture)
    blocks = []
    for y_block in range(picture.hb):
        row = []
        for x_block in range(picture.wb):
            luma = [recon.luma[4 * y_block + r][4 * x_block:4 * x_block + 4] for r in range(4)]
            chroma = [[plane[2 * y_block + r][2 * x_block:2 * x_block + 2] for r in range(2)]
                      for plane in (recon.cb, recon.cr)]
            row.append(Block(x_block, y_block, luma, chroma, left[y_block][x_block], top[y_block][x_block]))
        blocks.append(row)
    return blocks


class Machines:
    """Vertical pass, horizontal pass and line buffer, kept across pictures like the RTL state."""

    def __init__(self):
        self.vertical = [[None, None, None] for _ in range(CONTEXT_ROWS)]
        self.horizontal = [[HorizontalContext() for _ in range(BANK_SLOTS)] for _ in range(2)]
        self.line_buffer = {}

    def reset(self):
        """Core reset: only the deferred flags are cleared, the memories keep their words."""
        for bank in self.horizontal:
            for context in bank:
                context.deferred = None

    # Edge filters on a four-block window

    def _need(self, window, index, x, y, what):
        block = window[index]
        if block is None or block.x != x or block.y != y:
            raise MachineError(f"{what}: window position {index} holds {block}, expected block ({x}, {y})")

    def _filter_window(self, window, vertical, bottom_edge=False):
        p_block, q_block = window[1], window[2]
        if p_block is None or q_block is None:
            return
        position = q_block.x if vertical else q_block.y
        if position == 0:
            return
        direction = "ver" if vertical else "hor"
        x, y = q_block.x, q_block.y
        if vertical:
            self._need(window, 1, x - 1, y, f"left edge of ({x}, {y})")
        else:
            self._need(window, 1, x, y - 1, f"top edge of ({x}, {y})")
        edge = q_block.left if vertical else q_block.top
        ctu_boundary = not vertical and y % CONTEXT_ROWS == 0
        offsets = self.offsets

        # filter luma
        if luma_edge_active(edge, position):
            read_p, _, read_q, _ = luma_footprint(edge, ctu_boundary)
            if read_p > 4:
                self._need(window, 0, x - 2 if vertical else x, y if vertical else y - 2,
                           f"{direction} edge ({x}, {y}) P side")
            if read_q > 4:
                self._need(window, 3, x + 1 if vertical else x, y if vertical else y + 1,
                           f"{direction} edge ({x}, {y}) Q side")
            lines = self._luma_lines(window, vertical)
            filter_luma(lines, edge, offsets.beta, offsets.tc, ctu_boundary)
            self._store_luma(window, vertical, lines)
            self._mark(("luma", direction, x, y))

        # filter chroma
        for component in (0, 1):
            if chroma_edge_active(edge, position, component):
                read_p, _, read_q, _ = chroma_footprint(edge.clarge, ctu_boundary)
                if read_p > 2:
                    self._need(window, 0, x - 2 if vertical else x, y if vertical else y - 2,
                               f"{direction} chroma edge ({x}, {y}) P side")
                if read_q > 2:
                    self._need(window, 3, x + 1 if vertical else x, y if vertical else y + 1,
                               f"{direction} chroma edge ({x}, {y}) Q side")
                bs, qp, beta_offset, tc_offset = chroma_params(edge, component, offsets)
                lines = self._chroma_lines(window, vertical, component)
                filter_chroma(lines, bs, edge.clarge, qp, beta_offset, tc_offset, ctu_boundary)
                self._store_chroma(window, vertical, component, lines)
                self._mark(("cb" if component == 0 else "cr", direction, x, y))

    def _mark(self, key):
        if key in self.filtered:
            raise MachineError(f"edge {key} filtered twice")
        self.filtered.add(key)

    @staticmethod
    def _luma_lines(window, vertical):
        empty = [None] * 4
        if vertical:
            return [sum((b.luma[r] if b else empty for b in window), []) for r in range(4)]
        return [[b.luma[r][c] if b else None for b in window for r in range(4)] for c in range(4)]

    @staticmethod
    def _store_luma(window, vertical, lines):
        for index, block in enumerate(window):
            if block is None:
                continue
            for r in range(4):
                for c in range(4):
                    if vertical:
                        block.luma[r][c] = lines[r][4 * index + c]
                    else:
                        block.luma[r][c] = lines[c][4 * index + r]

    @staticmethod
    def _chroma_lines(window, vertical, component):
        empty = [None] * 2
        if vertical:
            return [sum((b.chroma[component][r] if b else empty for b in window), []) for r in range(2)]
        return [[b.chroma[component][r][c] if b else None for b in window for r in range(2)]
                for c in range(2)]

    @staticmethod
    def _store_chroma(window, vertical, component, lines):
        for index, block in enumerate(window):
            if block is None:
                continue
            for r in range(2):
                for c in range(2):
                    if vertical:
                        block.chroma[component][r][c] = lines[r][2 * index + c]
                    else:
                        block.chroma[component][r][c] = lines[c][2 * index + r]

    # Vertical pass step

    def _vertical_step(self, window, block):
        window.append(block)
        self._filter_window(window, vertical=True)
        return window.pop(0)

    # Horizontal pass step

    def _bottom_row(self, block):
        return block.y % CONTEXT_ROWS == CONTEXT_ROWS - 1 or block.y == self.hb - 1

    def _horizontal_step(self, ctu_row, u, slot, first_row, block, vpdu, save=False):
        bank = u % 2
        position = BANK_SLOTS * u + slot
        context = self.horizontal[bank][slot]
        emitted = []

        if save:
            self._save_context(slot, context)

        # flush and restart the context (step 1)
        if first_row:
            if context.deferred is not None:
                emitted.append(context.deferred)
                context.deferred = None
            # take the line buffer from CTU row 1 on, or row 2 for positions 0 to 2
            valid = ctu_row >= 2 or (ctu_row == 1 and position >= 3)
            stored = self.line_buffer.get(position) if valid else None
            context.blocks = [None, None, stored]

        # filter the top edge of ctx2 (step 3)
        c0, c1, c2 = context.blocks
        window = [c0, c1, c2, block]
        self._filter_window(window, vertical=False)
        if c0 is not None:
            emitted.append(c0)

        # finish the bottom row (step 4)
        if block is not None and self._bottom_row(block):
            self._filter_window([c1, c2, block, None], vertical=False)
            if c1 is not None:
                emitted.append(c1)
            if context.deferred is not None:
                raise MachineError(f"deferred block of bank {bank} slot {slot} overwritten")
            context.deferred = c2
            self.line_buffer[position] = block
            context.blocks = [None, c2, block]
        else:
            context.blocks = [c1, c2, block]

        if len(emitted) > 2:
            raise MachineError(f"slot {slot} of {vpdu} emits {len(emitted)} blocks")
        self.most_in_slot = max(self.most_in_slot, len(emitted))
        for sent in emitted:
            self._send(sent, vpdu)

    def _send(self, block, vpdu):
        self.counts[vpdu] += 1
        self.sent.append(SentBlock(block.x, block.y, [v for row in block.luma for v in row],
                                   [v for row in block.chroma[0] for v in row],
                                   [v for row in block.chroma[1] for v in row], source=vpdu))

    # Saved contexts of a cut last CTU row

    def _save_context(self, slot, context):
        if context.deferred is not None:
            raise MachineError(f"saved context of bank 0 slot {slot} holds a deferred block")
        self.saved[slot] = [block.copy() if block is not None else None for block in context.blocks]

    def _restore_contexts(self):
        # Restore only the saved slots. A u = 2 two blocks wide never reads slot 2,
        # whose context is still in place.
        for slot, blocks in self.saved.items():
            self.horizontal[0][slot].blocks = blocks
        self.saved = {}

    # Drain steps

    def _visit(self, bank, slot, step):
        context = self.horizontal[bank][slot]
        if context.deferred is not None:
            self.most_in_slot = max(self.most_in_slot, 1)
            self._send(context.deferred, step)
            context.deferred = None

    def _drain_row(self, ctu_row, row, first_row, step):
        window = list(self.vertical[row])
        for slot in range(3):
            output = self._vertical_step(window, None)
            self._horizontal_step(ctu_row, 0, slot, first_row, output, step)
        self.vertical[row] = window

    def _finish_row_above(self, ctu_row, last_rows):
        self._restore_contexts()
        for row in range(last_rows, CONTEXT_ROWS):
            self._drain_row(ctu_row, row, False, ("drain", 2))

    # Whole picture

    def run(self, picture, recon):
        self.offsets = picture.offsets
        self.hb = hb = picture.hb
        wb = picture.wb
        self.sent, self.counts, self.filtered, self.most_in_slot = [], Counter(), set(), 0
        self.saved = {}
        blocks = make_blocks(picture, recon)
        self.vertical = [[None, None, None] for _ in range(CONTEXT_ROWS)]
        ctu_columns = -(-wb // 32)
        ctu_rows = -(-hb // 32)
        last_rows = hb - CONTEXT_ROWS * (ctu_rows - 1)
        cut_below = ctu_rows > 1 and last_rows < CONTEXT_ROWS

        # run the input in CTU, VPDU and block order
        for ctu_row in range(ctu_rows):
            for ctu_column in range(ctu_columns):
                for quadrant, name in enumerate(QUADRANTS):
                    u = 2 * ctu_column + quadrant % 2
                    top = quadrant < 2
                    x0 = 16 * u
                    y0 = 32 * ctu_row + (0 if top else 16)
                    if x0 >= wb or y0 >= hb:
                        continue
                    width = min(16, wb - x0)
                    vpdu = (ctu_row, ctu_column, name)
                    # Column u = 2 overwrites bank 0 slots 0 to 2 that drain step 2 still needs.
                    save = cut_below and ctu_row == ctu_rows - 1 and u == 2 and top
                    for k in range(min(16, hb - y0)):
                        y_block = y0 + k
                        window = list(self.vertical[y_block % CONTEXT_ROWS])
                        for slot in range(width):
                            output = self._vertical_step(window, blocks[y_block][x0 + slot])
                            self._horizontal_step(ctu_row, u, slot, top and k == 0, output, vpdu,
                                                  save=save and k == 0 and slot < 3)
                        self.vertical[y_block % CONTEXT_ROWS] = window

        # send the deferred blocks of both banks (drain step 1)
        for bank in (0, 1):
            for slot in range(BANK_SLOTS):
                self._visit(bank, slot, ("drain", 1))

        # finish rows hb to 31 of the last three columns above a cut row (step 2)
        drain_row = ctu_rows
        if cut_below:
            self._finish_row_above(drain_row, last_rows)

        # take the last three columns through as top VPDU rows (step 3)
        for row in range(last_rows):
            self._drain_row(drain_row, row, row == 0, ("drain", 3))

        # send their deferred blocks (step 4)
        for slot in range(3):
            self._visit(0, slot, ("drain", 4))

        # read out the line buffer (step 5)
        for position in range(wb):
            block = self.line_buffer.get(position)
            if block is None:
                raise MachineError(f"line-buffer position {position} was never written")
            self._send(block, ("drain", 5))

        if self.saved:
            raise MachineError(f"saved contexts of slots {sorted(self.saved)} were never restored")
        if self.sent:
            self.sent[0].pstart = 1
            self.sent[-1].pend = 1
        return PictureRun(self.sent, self.counts, self.filtered, self.most_in_slot)


def expected_edges(picture):
    """Every edge segment that the clause filters, in the keys that the machines mark."""
    edges = set()
    left, top = deblocking_fields(picture)
    for y_block in range(picture.hb):
        for x_block in range(picture.wb):
            for direction, edge, position in (("ver", left[y_block][x_block], x_block),
                                              ("hor", top[y_block][x_block], y_block)):
                if luma_edge_active(edge, position):
                    edges.add(("luma", direction, x_block, y_block))
                for component, name in ((0, "cb"), (1, "cr")):
                    if chroma_edge_active(edge, position, component):
                        edges.add((name, direction, x_block, y_block))
    return edges


def compare(picture, run, final):
    """Return a list of differences between the machines' stream and the golden picture."""
    problems = []
    seen = Counter()
    for index, sent in enumerate(run.sent):
        seen[(sent.x, sent.y)] += 1
        x, y = sent.x, sent.y
        luma = [final.luma[4 * y + r][4 * x + c] for r in range(4) for c in range(4)]
        cb = [final.cb[2 * y + r][2 * x + c] for r in range(2) for c in range(2)]
        cr = [final.cr[2 * y + r][2 * x + c] for r in range(2) for c in range(2)]
        if (luma, cb, cr) != (sent.luma, sent.cb, sent.cr):
            problems.append(f"beat {index}: block ({x}, {y}) differs from the golden picture")
    for y in range(picture.hb):
        for x in range(picture.wb):
            if seen[(x, y)] != 1:
                problems.append(f"block ({x}, {y}) sent {seen[(x, y)]} times")
    expected = expected_edges(picture)
    for key in sorted(expected - run.filtered):
        problems.append(f"edge {key} never filtered by the machines")
    for key in sorted(run.filtered - expected):
        problems.append(f"edge {key} filtered by the machines only")
    return problems
