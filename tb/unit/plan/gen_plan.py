import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import golden  # noqa: E402

ST_OK, ST_TABLES_OPEN, ST_POISONED, ST_ABORTED, ST_OVERRUN, ST_BAD_TARGET, ST_BAD_BAND = range(7)
TK_FRAME_START, TK_ROW, TK_FRAME_END = range(3)

LINE_CYCLES = 154.8        # one 1.72 us line at 90 MHz
FRAME_LINES = 1280

try:
    from fyne_model import planner as model
except ImportError:
    model = None


def legal(target):
    r0, c0, h, w = target
    return 1 <= h <= 60 and 1 <= w <= 60 and r0 + h <= 100 and c0 + w <= 100


class Scenario:
    def __init__(self, rng, pace):
        self.rng = rng
        self.pace = pace          # cycles between rows, None for the line timing
        self.commands = []
        self.lists = []
        self.frame = 0
        self.target = (20, 20, 60, 60)
        self.checked = 0

    def token(self, kind, frame, row=0, status=0, bits=0):
        self.commands.append(f"tok {kind} {frame} {row} {status} {bits:025x}")

    def wait(self, cycles):
        if cycles > 0:
            self.commands.append(f"wait {int(cycles)}")

    def set_target(self, target):
        self.target = target
        self.commands.append(f"idle {len(self.lists)}")
        for k, value in enumerate(target):
            self.commands.append(f"reg {k} {value}")

    def target_word(self):
        r0, c0, h, w = self.target
        return (w & 0x3F) << 24 | (h & 0x3F) << 16 | (c0 & 0x7F) << 8 | (r0 & 0x7F)

    def expect(self, words, overrun_ok=False):
        frame = words[0] & 0xFFFF
        alternate = golden.list_words(frame, ST_OVERRUN) if overrun_ok else []
        self.lists.append((words, alternate, self.target_word()))

    def expected_ok(self, rows):
        sweeps, holes = golden.plan(rows, self.target)
        words = golden.list_words(self.frame, ST_OK, golden.move_words(sweeps), holes)
        if model is not None:
            import numpy as np
            occ = np.array([[r >> j & 1 for j in range(100)] for r in rows], dtype=bool)
            reference = model.list_words(self.frame, ST_OK, model.plan(occ, self.target))
            if reference != words:
                sys.exit(f"golden and model disagree on frame {self.frame}")
            self.checked += 1
        return words

    def rows(self, count, fill):
        return [sum(1 << j for j in range(100) if self.rng.random() < fill) for _ in range(count)]

    def frame_tokens(self, rows, start_status=0, end_status=ST_OK, y0=0, stop_row=None,
                     overrun_ok=False, expect=True, gap_rows=0):
        """Tokens of one frame at the line timing or at a fixed pace."""
        frame = self.frame
        self.token(TK_FRAME_START, frame, status=start_status)
        last = 0.0
        for i, bits in enumerate(rows):
            if stop_row is not None and i == stop_row:
                return
            if self.pace is None:
                at = (y0 + 12 * i + 15) * LINE_CYCLES
            else:
                at = (i + 1) * self.pace
            self.wait(at - last)
            last = at
            self.token(TK_ROW, frame, i, 0, bits)
        if self.pace is None:
            self.wait((FRAME_LINES - 1) * LINE_CYCLES - last)
        else:
            self.wait(self.pace * (1 + gap_rows))
        self.token(TK_FRAME_END, frame, status=end_status)
        if not expect:
            return
        status = end_status
        if status == ST_OK and start_status & 1:
            status = ST_TABLES_OPEN
        elif status == ST_OK and not legal(self.target):
            status = ST_BAD_TARGET
        if status == ST_OK:
            self.expect(self.expected_ok(rows), overrun_ok)
        else:
            self.expect(golden.list_words(frame, status))

    def expected_band(self, rows, band_row):
        sweeps, holes = golden.repair_plan(rows, band_row, self.target)
        words = golden.list_words(self.frame, ST_OK, golden.move_words(sweeps), holes, True, band_row)
        if model is not None:
            import numpy as np
            occ = np.zeros((100, 100), dtype=bool)
            for i, bits in enumerate(rows):
                occ[band_row + i] = [bits >> j & 1 for j in range(100)]
            plan = model.repair_plan(occ, band_row, len(rows), self.target)
            reference = model.list_words(self.frame, ST_OK, plan, repair=True, band_row=band_row)
            if reference != words:
                sys.exit(f"golden and model disagree on band {self.frame}")
            self.checked += 1
        return words

    def band_tokens(self, rows, band_row, start_status=0, end_status=ST_OK, recorded=None):
        """Tokens of one band, rows[i] being site row band_row + i, at the band's line timing."""
        frame = self.frame
        self.token(TK_FRAME_START, frame, row=band_row, status=start_status | 2)
        last = 0.0
        for i, bits in enumerate(rows):
            at = (12 * i + 15) * LINE_CYCLES if self.pace is None else (i + 1) * self.pace
            self.wait(at - last)
            last = at
            self.token(TK_ROW, frame, band_row + i, 0, bits)
        at = (12 * len(rows) + 4) * LINE_CYCLES if self.pace is None else last + self.pace
        self.wait(at - last)
        count = len(rows) if recorded is None else recorded
        self.token(TK_FRAME_END, frame, row=count, status=end_status)
        r0, _, h, _ = self.target
        status = end_status
        if status in (ST_OK, ST_BAD_BAND) and start_status & 1:
            status = ST_TABLES_OPEN
        elif status == ST_OK and not legal(self.target):
            status = ST_BAD_TARGET
        elif status == ST_OK and not (band_row <= r0 and band_row + count >= r0 + h):
            status = ST_BAD_BAND
        if status == ST_OK:
            self.expect(self.expected_band(rows, band_row))
        else:
            self.expect(golden.list_words(frame, status, repair=True, band_row=band_row))

        # At a quick row pace a band is much shorter than at the line timing,
        # so the next one waits until this list is out.
        if self.pace is not None:
            self.commands.append(f"idle {len(self.lists)}")

    def next_frame(self):
        self.frame = (self.frame + 1) & 0xFFFF

    def write(self, folder, name):
        Path(folder, f"{name}.cmd").write_text("\n".join(self.commands + ["end"]) + "\n")
        lines = []
        for words, alternate, target in self.lists:
            lines.append(f"list {len(words)} {len(alternate)} {target:08x}")
            lines += [f"{w:08x}" for w in words + alternate]
        Path(folder, f"{name}.exp").write_text("\n".join(lines + ["end"]) + "\n")


def frames(rng, full):
    """Full-size frames at the line timing, back to back, default target."""
    s = Scenario(rng, None)
    count = 4 if full else 2
    for f in range(count):
        y0 = [76, 0, 40, 76][f]
        s.frame_tokens(s.rows(100, 0.5), y0=y0)
        s.next_frame()
    if not full:
        return s

    # the longest bands, full grids with the default target and with 50x50
    for target in [(20, 20, 60, 60), (25, 25, 50, 50)]:
        s.set_target(target)
        for y0 in [76, 0, 76]:
            s.frame_tokens(s.rows(100, 1.0), y0=y0)
            s.next_frame()
    return s


def targets(rng, full):
    """Targets, fills and statuses at a quick row pace."""
    s = Scenario(rng, 600)
    cases = [
        ((20, 20, 60, 60), 0.5, 30), ((0, 0, 60, 60), 0.5, 100), ((40, 40, 60, 60), 0.6, 100),
        ((10, 5, 1, 1), 0.5, 20), ((0, 0, 1, 60), 0.8, 12), ((0, 0, 60, 1), 0.3, 100),
        ((30, 2, 7, 13), 0.2, 40), ((20, 20, 60, 60), 0.0, 10), ((20, 20, 60, 60), 1.0, 100),
        ((50, 39, 50, 60), 0.1, 100), ((0, 0, 10, 10), 0.9, 8), ((90, 90, 10, 10), 0.5, 100),
    ]
    if not full:
        cases = cases[:4] + cases[6:8] + cases[10:]
    for target, fill, rows in cases:
        s.set_target(target)
        s.frame_tokens(s.rows(rows, fill))
        s.next_frame()

    # statuses
    s.set_target((20, 20, 60, 60))
    s.frame_tokens(s.rows(12, 0.5), start_status=1)
    s.next_frame()
    s.frame_tokens(s.rows(12, 0.5), end_status=ST_POISONED)
    s.next_frame()
    s.frame_tokens(s.rows(12, 0.5), end_status=ST_ABORTED)
    s.next_frame()
    for bad in [(20, 20, 61, 10), (50, 20, 51, 10), (20, 41, 10, 60), (20, 20, 0, 5)]:
        s.set_target(bad)
        s.frame_tokens(s.rows(12, 0.5))
        s.next_frame()
    s.set_target((20, 20, 60, 60))
    s.frame_tokens(s.rows(30, 0.5))
    s.next_frame()

    # one to four moves, read by the tx side from an idle queue
    s.set_target((0, 0, 1, 4))
    for count in range(1, 5):
        s.frame_tokens([sum(1 << (4 + j) for j in range(count))])
        s.next_frame()
    return s


def overrun(rng, full):
    """Controller stalled over dense back-to-back frames."""
    s = Scenario(rng, 600)
    s.commands.append("stall 1")
    for _ in range(6 if full else 4):
        s.frame_tokens(s.rows(100, 0.55), overrun_ok=True)
        s.next_frame()
    s.wait(40000)
    s.commands.append("stall 0")
    s.commands.append("require_overrun")
    s.frame_tokens(s.rows(100, 0.5))
    s.next_frame()
    if not full:
        return s

    # stalled for three frame periods at the line timing
    s.pace = None
    s.commands.append("stall 1")
    for _ in range(3):
        s.frame_tokens(s.rows(100, 0.5), y0=76, overrun_ok=True)
        s.next_frame()
    s.commands.append("stall 0")
    s.frame_tokens(s.rows(100, 0.5), y0=76)
    s.next_frame()
    return s


def resets(rng, full):
    """Pix side, plan and tx resets in the middle of a frame."""
    s = Scenario(rng, 600)
    s.frame_tokens(s.rows(40, 0.5))
    s.next_frame()

    # pix side reset at row 20: the crossing is flushed and the frame never ends
    s.frame_tokens(s.rows(40, 0.5), stop_row=20)
    s.commands.append("up_reset 50")
    s.expect(golden.list_words(s.frame, ST_ABORTED))
    s.frame = 0
    s.wait(2000)
    s.frame_tokens(s.rows(40, 0.5))
    s.next_frame()

    # plan reset at row 20: the rest of the frame arrives and ends as aborted
    s.wait(20000)
    rows = s.rows(40, 0.5)
    s.frame_tokens(rows, stop_row=20)
    s.commands.append("plan_reset 10")
    for i in range(20, 40):
        s.wait(600)
        s.token(TK_ROW, s.frame, i, 0, rows[i])
    s.wait(600)
    s.token(TK_FRAME_END, s.frame, status=ST_OK)
    s.expect(golden.list_words(s.frame, ST_ABORTED))
    s.next_frame()
    s.frame_tokens(s.rows(40, 0.5))
    s.next_frame()

    # tx reset at row 20
    s.wait(20000)
    rows = s.rows(40, 0.5)
    s.frame_tokens(rows, stop_row=20)
    s.commands.append("tx_reset 10")
    for i in range(20, 40):
        s.wait(600)
        s.token(TK_ROW, s.frame, i, 0, rows[i])
    s.wait(600)
    s.token(TK_FRAME_END, s.frame, status=ST_OK)
    s.expect(golden.list_words(s.frame, ST_ABORTED))
    s.next_frame()
    s.frame_tokens(s.rows(40, 0.5))
    s.next_frame()

    # tx reset with a committed list held by a stalled controller: the list is
    # lost on the link but not in the record
    s.wait(20000)
    s.commands.append("stall 1")
    s.frame_tokens(s.rows(30, 0.5))
    s.next_frame()
    s.wait(40000)
    s.commands.append("tx_reset 10")
    s.commands.append("stall 0")
    s.wait(200)
    s.frame_tokens(s.rows(30, 0.5))
    s.next_frame()

    # the same with a plan reset: the held list is lost with the descriptor
    # FIFO, and the next list goes out with its own moves
    s.wait(20000)
    s.commands.append("stall 1")
    s.frame_tokens(s.rows(30, 0.5))
    s.next_frame()
    s.wait(40000)
    s.commands.append("plan_reset 10")
    s.commands.append("stall 0")
    s.wait(200)
    s.frame_tokens(s.rows(30, 0.5))
    s.next_frame()
    return s


def anomalies(rng, full):
    """Token sequences that break the frame rules."""
    s = Scenario(rng, 600)

    # a start while a frame is open ends the open frame
    s.frame_tokens(s.rows(20, 0.5), stop_row=10)
    s.expect(golden.list_words(s.frame, ST_ABORTED))
    s.next_frame()
    s.wait(600)
    s.frame_tokens(s.rows(20, 0.5))
    s.next_frame()

    # a missing row
    rows = s.rows(20, 0.5)
    s.token(TK_FRAME_START, s.frame)
    for i in list(range(5)) + list(range(6, 20)):
        s.wait(600)
        s.token(TK_ROW, s.frame, i, 0, rows[i])
    s.wait(600)
    s.token(TK_FRAME_END, s.frame, status=ST_OK)
    s.expect(golden.list_words(s.frame, ST_ABORTED))
    s.next_frame()

    # rows of another frame are dropped, and an end without a start aborts
    s.token(TK_ROW, 999, 0, 0, rows[0])
    s.token(TK_FRAME_END, 777, status=ST_OK)
    s.expect(golden.list_words(777, ST_ABORTED))
    s.wait(2000)
    s.frame_tokens(s.rows(20, 0.5))
    s.next_frame()
    return s


def records(rng, full):
    """The mem side refuses record entries at random and for long stretches."""
    s = Scenario(rng, 600)
    s.commands.append("budget 0")

    # ready low on a third of the cycles
    s.commands.append("rec_busy 33")
    for target in [(20, 20, 60, 60), (30, 2, 7, 13), (20, 20, 61, 10)]:
        s.set_target(target)
        s.frame_tokens(s.rows(20, 0.5))
        s.next_frame()
    s.commands.append("rec_busy 0")

    # a target written inside a frame applies from the next frame start
    s.set_target((20, 20, 60, 60))
    rows = s.rows(20, 0.5)
    s.frame_tokens(rows, stop_row=10)
    for k, value in enumerate((10, 30, 40, 50)):
        s.commands.append(f"reg {k} {value}")
    for i in range(10, 20):
        s.wait(600)
        s.token(TK_ROW, s.frame, i, 0, rows[i])
    s.wait(600)
    s.token(TK_FRAME_END, s.frame, status=ST_OK)
    s.expect(s.expected_ok(rows))
    s.next_frame()
    s.target = (10, 30, 40, 50)
    s.frame_tokens(s.rows(20, 0.5))
    s.next_frame()

    # ready held low over six short lists, which fill the record queue and
    # hold the merge at the end of the sixth
    s.set_target((20, 20, 60, 60))
    s.commands.append("rec_hold 120000")
    for _ in range(6):
        s.frame_tokens(s.rows(20, 0.5))
        s.next_frame()
    s.wait(100000)

    # ready held low over dense frames: the queue fills behind the readback
    s.commands.append("rec_hold 200000")
    for _ in range(3):
        s.frame_tokens(s.rows(100, 0.55), overrun_ok=True)
        s.next_frame()
    s.commands.append("require_overrun")
    s.wait(60000)
    s.frame_tokens(s.rows(30, 0.5))
    s.next_frame()
    return s


def band_rows(rng, band_row, count, fill, target, target_fill=None, spare_fill=None):
    """Band rows with their own fill in the target rows and in the spare rows."""
    r0, _, h, _ = target
    rows = []
    for i in range(band_row, band_row + count):
        f = fill
        if target_fill is not None and r0 <= i < r0 + h:
            f = target_fill
        elif spare_fill is not None and not r0 <= i < r0 + h:
            f = spare_fill
        rows.append(sum(1 << j for j in range(100) if rng.random() < f))
    return rows


def sites(columns):
    return sum(1 << j for j in columns)


def bands(rng, full):
    """Bands against the model: side capacities, greatest need, statuses, random bands."""
    s = Scenario(rng, 600)
    full_row = (1 << 100) - 1

    # R14: target rows 40 to 99 with upper spare rows only, holes near the bottom
    s.set_target((40, 20, 60, 60))
    rows = band_rows(rng, 32, 68, 0.5, s.target, target_fill=1.0)
    rows[90 - 32] &= ~sites([25, 50, 51])
    rows[99 - 32] &= ~sites([79])
    s.band_tokens(rows, 32)
    s.next_frame()

    # a side with spare rows but no spare atom, the other side full
    s.set_target((20, 20, 60, 60))
    rows = band_rows(rng, 12, 76, 0.5, s.target, target_fill=0.97)
    for i in range(12, 20):
        rows[i - 12] = 0
    s.band_tokens(rows, 12)
    s.next_frame()
    rows = band_rows(rng, 12, 76, 0.5, s.target, target_fill=0.97)
    for i in range(80, 88):
        rows[i - 12] = 0
    s.band_tokens(rows, 12)
    s.next_frame()

    # R15: row 19 holds one atom at column 70, columns 30 and 70 are needy
    rows = [full_row & ~sites(range(20, 80))] * 7 + [sites([70])] + [full_row] * 60
    rows[20 - 12] &= ~sites([30, 70])
    rows[21 - 12] &= ~sites([30])
    s.band_tokens(rows, 12)
    s.next_frame()
    rows = [0] * 7 + [sites([70])] + [full_row] * 60
    rows[20 - 12] &= ~sites([30, 70])
    s.band_tokens(rows, 12)
    s.next_frame()

    # no hole, more holes than spare atoms, b = 0, a band beyond the target
    rows = band_rows(rng, 12, 76, 0.4, s.target, target_fill=1.0)
    s.band_tokens(rows, 12)
    s.next_frame()
    rows = band_rows(rng, 14, 70, 0.05, s.target, target_fill=0.5)
    s.band_tokens(rows, 14)
    s.next_frame()
    s.set_target((0, 0, 30, 40))
    s.band_tokens(band_rows(rng, 0, 38, 0.5, s.target, target_fill=0.9), 0)
    s.next_frame()
    s.set_target((5, 10, 20, 30))
    s.band_tokens(band_rows(rng, 0, 40, 0.5, s.target, target_fill=0.8), 0)
    s.next_frame()
    s.set_target((20, 20, 1, 1))
    s.band_tokens([full_row, 0, full_row], 19)
    s.next_frame()

    # atom limit: one side has rows with an atom each but few atoms, the
    # other side many atoms, and the holes lie on the poor side
    s.set_target((20, 20, 60, 60))
    rows = band_rows(rng, 12, 76, 1.0, s.target, target_fill=0.97)
    for i in range(12, 20):
        rows[i - 12] = sites([3 * (i - 12)])
    for t in range(20, 35):
        rows[t - 12] &= ~sites(range(20, 80, 2))
    s.band_tokens(rows, 12)
    s.next_frame()
    rows = band_rows(rng, 12, 76, 1.0, s.target, target_fill=0.97)
    for i in range(80, 88):
        rows[i - 12] = sites([99 - 3 * (i - 80)])
    for t in range(65, 80):
        rows[t - 12] &= ~sites(range(21, 80, 2))
    s.band_tokens(rows, 12)
    s.next_frame()

    # atom limit X set by the giver's excess (16) or by the taker's spare
    # atoms (8), handed down and handed up
    few = full_row & ~sites(range(28, 100))
    for giver_binds in (True, False):
        taker = [full_row] * 8 if giver_binds else [sites([0, 1, 2])] * 8
        rows = [few] * 8 + [full_row] * 60 + taker
        for t in range(20, 28):
            rows[t - 12] &= ~sites(range(20, 50))
        if not giver_binds:
            for t in range(72, 80):
                rows[t - 12] &= ~sites([71, 72])
        s.band_tokens(rows, 12)
        s.next_frame()
        rows = taker + [full_row] * 60 + [few] * 8
        for t in range(72, 80):
            rows[t - 12] &= ~sites(range(40, 70))
        if not giver_binds:
            for t in range(20, 28):
                rows[t - 12] &= ~sites([21, 22])
        s.band_tokens(rows, 12)
        s.next_frame()

    # statuses
    rows = band_rows(rng, 12, 76, 0.5, s.target, target_fill=0.95)
    s.band_tokens(rows[:70], 12)
    s.next_frame()
    s.band_tokens(rows[9:], 21)
    s.next_frame()
    s.band_tokens(rows, 12, recorded=60)
    s.next_frame()
    s.band_tokens(rows[:20], 12, end_status=ST_BAD_BAND)
    s.next_frame()
    s.band_tokens(rows[:20], 12, start_status=1, end_status=ST_BAD_BAND)
    s.next_frame()
    s.band_tokens(rows[:20], 12, end_status=ST_POISONED)
    s.next_frame()
    s.set_target((50, 20, 51, 10))
    s.band_tokens(rows[:20], 12)
    s.next_frame()
    s.band_tokens(rows[:20], 12, end_status=ST_BAD_BAND)
    s.next_frame()
    s.set_target((20, 20, 60, 60))

    # a band cut by a start, then a frame and a band back to back
    s.band_tokens(rows[:5], 12, end_status=ST_ABORTED)
    s.next_frame()
    s.frame_tokens(s.rows(40, 0.5))
    s.next_frame()
    s.band_tokens(rows, 12)
    s.next_frame()

    # random bands
    count = 40 if full else 12
    for _ in range(count):
        h, w = rng.randint(1, 60), rng.randint(1, 60)
        r0, c0 = rng.randint(0, 100 - h), rng.randint(0, 100 - w)
        s.set_target((r0, c0, h, w))
        first = max(0, r0 - rng.randint(0, 10))
        last = min(99, r0 + h - 1 + rng.randint(0, 10))
        rows = band_rows(rng, first, last - first + 1, rng.choice([0.0, 0.1, 0.5, 0.9]), s.target,
                         target_fill=rng.choice([0.5, 0.8, 0.95, 1.0]))
        s.band_tokens(rows, first)
        s.next_frame()
    return s


def repair_timing(rng, full):
    """The longest repair plans at the line timing, with frames back to back around them."""
    s = Scenario(rng, None)

    # every row outside the target full: 16 long spare rows and 60 long columns
    s.set_target((20, 20, 60, 60))
    for target_fill in ([0.95, 0.8, 0.5] if full else [0.95]):
        s.band_tokens(band_rows(rng, 0, 100, 1.0, s.target, target_fill=target_fill), 0)
        s.next_frame()
        s.frame_tokens(s.rows(100, 0.5), y0=0)
        s.next_frame()

    # a short band in the tail of a full frame, then a frame
    s.frame_tokens(s.rows(100, 1.0), y0=76)
    s.next_frame()
    s.set_target((20, 20, 1, 60))
    s.band_tokens(band_rows(rng, 12, 16, 1.0, s.target, target_fill=0.3), 12)
    s.next_frame()
    s.set_target((20, 20, 60, 60))
    s.frame_tokens(s.rows(100, 0.5), y0=0)
    s.next_frame()
    return s


SCENARIOS = {"frames": frames, "targets": targets, "overrun": overrun, "resets": resets,
             "anomalies": anomalies, "records": records, "bands": bands,
             "repair_timing": repair_timing}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--full", action="store_true")
    parser.add_argument("names", nargs="*", default=list(SCENARIOS))
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    for name in args.names:
        scenario = SCENARIOS[name](random.Random(f"{args.seed}-{name}"), args.full)
        scenario.write(args.out, name)
        print(f"{name}: {len(scenario.lists)} lists, {scenario.checked} checked against the model")
        if golden.STATS["bands"]:
            print(f"{name}: " + ", ".join(f"{key} {value}" for key, value in golden.STATS.items()))
            for key in golden.STATS:
                golden.STATS[key] = 0


if __name__ == "__main__":
    main()
