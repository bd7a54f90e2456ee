import argparse
import pathlib

import numpy as np

from fyne_model import detector

GRID = 100
PITCH = 12
WINDOW = 16
COLS = 1280

ST_OK, ST_TABLES_OPEN, ST_POISONED, ST_ABORTED = 0, 1, 2, 3
ST_BAD_BAND = 6
ST_NO_END = 15          # a pix reset ends the frame without an end token
RECEIVER_WORDS = 60     # words the receiver buffers for one stripe
FRAME_GAP = 172         # 86 TRAIN symbols


def random_tables(rng, extreme=False):
    if extreme:
        wo = np.full((16, 16, 16), 63)
        wx = np.where(rng.random((16, 16, 16)) < 0.5, -32, 31)
        wy = np.where(rng.random((16, 16, 16)) < 0.5, -32, 31)
        offsets = rng.choice([0, 4095], COLS)
    else:
        wo = rng.integers(0, 64, (16, 16, 16))
        wx = rng.integers(-32, 32, (16, 16, 16))
        wy = rng.integers(-32, 32, (16, 16, 16))
        offsets = rng.integers(0, 1200, COLS)
    kernels = detector.pack_kernels(wo, wx, wy)
    classes = rng.integers(0, 16, (GRID, GRID))
    return kernels, classes, offsets


def random_frame(rng, lines, extreme=False):
    if extreme:
        return rng.choice([0, 4095], (lines, COLS))
    frame = rng.integers(0, 900, (lines, COLS))
    bright = rng.random((lines, COLS)) < 0.2
    return np.where(bright, rng.integers(1500, 4096, (lines, COLS)), frame)


def thresholds_for(rng, So):
    # per-site thresholds around the frame's own sums, so about half the sites
    # are occupied, some thresholds negative
    rows = So.shape[0]
    median = int(np.median(So))
    spread = max(1, int(np.std(So)))
    table = rng.integers(median - spread, median + spread + 1, (GRID, GRID))
    table[:rows] = np.where(rng.random((rows, GRID)) < 0.5, So[:rows] - 1, So[:rows] + 1)
    table[:rows] = np.where(rng.random((rows, GRID)) < 0.1, -(1 << 26), table[:rows])
    return table


def write_hex(path, values, width):
    digits = (width + 3) // 4
    mask = (1 << width) - 1
    with open(path, "w") as out:
        for value in np.asarray(values).ravel():
            out.write(f"{int(value) & mask:0{digits}x}\n")


class Case:
    def __init__(self, name, seed, x0, y0, rows, hist_shift=8, extreme=False):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.x0, self.y0, self.rows, self.hist_shift = x0, y0, rows, hist_shift
        self.extreme = extreme
        self.lines = y0 + PITCH * rows + 4
        self.kernels, self.classes, self.offsets = random_tables(self.rng, extreme)
        self.thresholds = None
        self.script = []
        self.frames = []
        self.number = 0

    # SCRIPT
    def op(self, *words):
        self.script.append(" ".join(str(w) for w in words))

    def write(self, address, data, error=0):
        self.op("write", f"{address:x}", f"{data & 0xFFFFFFFF:x}", error)

    def read(self, address, value, mask=0xFFFFFFFF, error=0):
        self.op("read", f"{address:x}", f"{value:x}", f"{mask:x}", error)

    def load_geometry(self):
        self.write(0x1, self.x0)
        self.write(0x2, self.y0)
        self.write(0x3, self.rows)
        self.write(0x4, self.hist_shift)

    def frame(self, open_=False, bad=None, cut=None, lines=None, pixels=None, lost=False, cut_word=0,
              band=None, head=None, tokens=None):
        """Queue one frame. cut is (line, kind) with kind restart, link or rxreset.

        At link rate, cut_word places an rxreset cut inside its line. band is
        the first site row b of a band, whose lines default to 12 (ROWS) + 4.
        head is the head frame number, the frame's index by default. tokens
        is "lossy" for a frame that may lose its start token or rows and then
        ends ABORTED, or "none" for a frame that sends no token at all."""
        index = len(self.frames)
        head = index if head is None else head
        lines = lines or (self.lines if band is None else PITCH * self.rows + 4)
        if pixels is None:
            pixels = random_frame(self.rng, lines, self.extreme)
        if band is None:
            hdr0 = head & 0x7FF
        else:
            hdr0 = 1 << 11 | (band & 0x7F) << 4 | head & 0xF
        self.frames.append(dict(index=index, number=self.number, pixels=pixels, lines=lines,
                                open=open_, bad=bad, cut=cut, cut_word=cut_word, lost=lost,
                                band=band, hdr0=hdr0, tokens=tokens, tables=self.snapshot()))
        self.number += 1
        self.op("frame", index)

    def reset(self):
        """Reset the pix domain in the first cycle after the queued frames are sent."""
        self.op("wait_feed")
        self.op("reset", 10)
        self.number = 0

    def reset_busy(self, line):
        """Reset the pix domain inside the given line of the last frame, whose
        cut must be the next line, while every stripe offers words. The next
        frame queued is offered from the first cycle after the reset."""
        self.op("wait_line", len(self.frames) - 1, line)
        self.op("idle", 60)
        self.op("reset_busy", 10)
        self.number = 0

    def snapshot(self):
        return dict(kernels=self.kernels.copy(), classes=self.classes.copy(),
                    offsets=self.offsets.copy(),
                    thresholds=None if self.thresholds is None else self.thresholds.copy(),
                    x0=self.x0, y0=self.y0, rows=self.rows, hist_shift=self.hist_shift)

    # EXPECTED RESULTS
    def expect(self, frame):
        if frame["band"] is not None:
            return self.expect_band(frame)
        t = frame["tables"]
        result = dict(frame=frame["number"], rows_min=0, rows_max=0, bits=[], sites=None,
                      drift=(0, 0, 0), hist=None, index=frame["index"], first_row=0,
                      start_status=int(frame["open"]), start_row=0, end_row=0, tokens=frame["tokens"])
        result["status"] = self.status_of(frame)

        if frame["open"]:
            result["hist"] = np.zeros(256, dtype=np.int64)
            return result

        pixels = frame["pixels"]
        if pixels.shape[0] < t["y0"] + PITCH * (t["rows"] - 1) + WINDOW:
            pad = np.zeros((t["y0"] + PITCH * (t["rows"] - 1) + WINDOW, COLS), dtype=np.int64)
            pad[:pixels.shape[0]] = pixels
            pixels = pad
        So, Sx, Sy = detector.site_sums(pixels, t["offsets"], t["kernels"], t["classes"],
                                        t["x0"], t["y0"], t["rows"])
        occ = detector.occupancy(So, t["thresholds"])
        result["bits"] = [sum(1 << j for j in range(GRID) if occ[i, j]) for i in range(t["rows"])]
        result["sites"] = (So, Sx, Sy)

        if frame["lost"]:
            result["rows_max"] = 1
        elif frame["cut"] is None:
            result["rows_min"] = result["rows_max"] = t["rows"]
            result["drift"] = detector.drift(So, Sx, Sy, occ)
            result["hist"] = detector.histogram(So, t["hist_shift"])
        else:
            cut_line = frame["cut"][0]
            complete = [i for i in range(t["rows"]) if t["y0"] + PITCH * i + WINDOW - 1 < cut_line]
            result["rows_max"] = len(complete)
        return result

    @staticmethod
    def status_of(frame, band_fits=True):
        if frame["cut"] is not None and frame["cut"][1] == "reset":
            return ST_NO_END
        if frame["cut"] is not None or frame["lost"]:
            return ST_ABORTED
        if frame["bad"] is not None:
            return ST_POISONED
        if frame["open"]:
            return ST_TABLES_OPEN
        if not band_fits:
            return ST_BAD_BAND
        return ST_OK

    # A band is detected as a frame with y0 = 0 whose tables start at row b.
    # It records the rows whose windows are complete and below row 100, and
    # it fits when it has exactly 12 Rb + 4 lines and ends at row 100 or
    # before.
    def expect_band(self, frame):
        t = frame["tables"]
        b, lines = frame["band"], frame["lines"]
        band_rows = (lines - 4) // PITCH if lines >= 16 else 0
        recorded = max(0, min(band_rows, GRID - b))
        fits = band_rows >= 1 and lines == PITCH * band_rows + 4 and b + band_rows <= GRID
        result = dict(frame=frame["number"], rows_min=0, rows_max=0, bits=[], sites=None,
                      drift=(0, 0, 0), hist=None, index=frame["index"], first_row=b,
                      start_status=int(frame["open"]) | 2, start_row=b, end_row=recorded,
                      recorded=recorded, band_rows=band_rows, tokens=frame["tokens"])
        result["status"] = self.status_of(frame, fits)
        if result["status"] in (ST_ABORTED, ST_NO_END):
            result["end_row"] = -1

        if frame["open"]:
            result["hist"] = np.zeros(256, dtype=np.int64)
            return result

        So, Sx, Sy = detector.band_sums(frame["pixels"], t["offsets"], t["kernels"], t["classes"],
                                        t["x0"], b, recorded)
        occ = detector.occupancy(So, t["thresholds"], b)
        result["bits"] = [sum(1 << j for j in range(GRID) if occ[i, j]) for i in range(recorded)]
        result["sites"] = (So, Sx, Sy)

        if frame["lost"]:
            result["rows_max"] = 1
        elif frame["cut"] is None:
            result["rows_min"] = result["rows_max"] = recorded
            result["drift"] = detector.drift(So, Sx, Sy, occ)
            result["hist"] = detector.histogram(So, t["hist_shift"])
        else:
            cut_line = frame["cut"][0]
            result["rows_max"] = len([i for i in range(recorded) if PITCH * i + WINDOW - 1 < cut_line])
        return result

    # OUTPUT
    def write_files(self, root):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        expected = []
        for frame in self.frames:
            expected.append(self.expect(frame))
            write_hex(folder / f"frame_{frame['index']}.hex", frame["pixels"], 12)
            with open(folder / f"frame_{frame['index']}.txt", "w") as out:
                out.write(f"lines {frame['lines']}\n")
                out.write(f"hdr0 {frame['hdr0']}\n")
                if frame["bad"] is not None:
                    out.write(f"bad {frame['bad'][0]} {frame['bad'][1]}\n")
                if frame["cut"] is not None:
                    out.write(f"cut {frame['cut'][0]} {frame['cut'][1]}\n")
                    out.write(f"cut_word {frame['cut_word']}\n")

        with open(folder / "tokens.txt", "w") as out:
            for result in expected:
                none = result["tokens"] == "none"
                start_status = -1 if none else result["start_status"]
                status = ST_NO_END if none else result["status"]
                out.write(f"F {result['frame']} {start_status} {result['start_row']} "
                          f"{status} {result['rows_min']} {result['rows_max']} "
                          f"{result['first_row']} {result['end_row']} {int(result['tokens'] == 'lossy')}\n")
                for bits in result["bits"][:result["rows_max"]]:
                    out.write(f"R {bits:025x}\n")

        with open(folder / "results.txt", "w") as out:
            for result in expected:
                if result["status"] == ST_NO_END:
                    continue
                dx, dy, valid = result["drift"]
                lossy = result["tokens"] == "lossy"
                hist = None if lossy else result["hist"]
                out.write(f"{result['frame']} {result['status']} {dx} {dy} {int(valid)} "
                          f"{int(hist is not None)} {int(lossy)}\n")
                out.write(" ".join(str(int(v)) for v in (hist if hist is not None else [])) + "\n")

        for result in expected:
            if result["sites"] is None:
                continue
            So, Sx, Sy = result["sites"]
            with open(folder / f"sites_{result['index']}.txt", "w") as out:
                for i in range(So.shape[0]):
                    for j in range(GRID):
                        out.write(f"{result['first_row'] + i} {j} {So[i, j]} {Sx[i, j]} {Sy[i, j]}\n")

        (folder / "script.txt").write_text("\n".join(self.script) + "\n")
        return folder


# CASES
def open_and_load(case, thresholds_from=None):
    case.write(0x0, 1)
    case.op("idle", 4)
    case.read(0x0, 0x3, 0x3)
    write_tables(case, thresholds_from)
    case.write(0x0, 0)
    case.read(0x0, 0x0, 0x3)


def write_tables(case, thresholds_from=None):
    if thresholds_from is not None:
        t = case.snapshot()
        So, _, _ = detector.site_sums(thresholds_from, t["offsets"], t["kernels"], t["classes"],
                                      t["x0"], t["y0"], t["rows"])
        case.thresholds = thresholds_for(case.rng, So)
    elif case.thresholds is None:
        case.thresholds = case.rng.integers(-(1 << 20), 1 << 22, (GRID, GRID))
    case.load_geometry()
    case.table_sets = getattr(case, "table_sets", [])
    case.op("tables", len(case.table_sets))
    case.table_sets.append(case.snapshot())


def plain_case(name, seed, x0, y0, rows, frames=2, extreme=False, hist_shift=8, gap=200):
    case = Case(name, seed, x0, y0, rows, hist_shift, extreme)
    case.op("gap_prob", gap)
    first = random_frame(case.rng, case.lines, extreme)
    open_and_load(case, thresholds_from=first)
    case.frame(pixels=first)
    for _ in range(frames - 1):
        case.frame()
    case.op("wait_results", frames)
    case.read(0x10, frames)
    return case


def make_cases():
    cases = [
        plain_case("origin_zero", 1, 0, 0, 4),
        plain_case("origin_max", 2, 76, 76, 5),
        plain_case("origin_mixed", 3, 37, 5, 8, frames=3, hist_shift=12, gap=0),
        plain_case("extremes", 4, 11, 70, 4, extreme=True, hist_shift=20),
        plain_case("stalls", 5, 65, 13, 6, gap=450),
    ]

    # bad line, cuts of every kind, and recovery
    case = Case("aborts", 6, 23, 40, 6)
    case.op("gap_prob", 150)
    first = random_frame(case.rng, case.lines, False)
    open_and_load(case, thresholds_from=first)
    case.frame(pixels=first)
    case.frame(bad=(20, 3))
    case.frame(cut=(70, "restart"))
    case.frame()
    case.frame(cut=(45, "link"))
    case.frame()
    case.frame(bad=(10, 0), cut=(90, "rxreset"))
    case.frame()
    case.op("wait_results", 8)
    case.read(0x12, (7 << 16) | ST_OK, 0xFFFF000F)
    cases.append(case)

    # tables: refused writes, grant behind lists, open frames, close
    case = Case("tables", 7, 50, 20, 4)
    case.op("gap_prob", 100)
    case.write(0x1, 5, error=1)
    case.write(0x10000, 0x3FFFF, error=1)
    case.write(0x0, 1)
    case.op("idle", 4)
    case.read(0x0, 0x3, 0x3)
    case.write(0x1, 77, error=1)
    case.write(0x3, 0, error=1)
    case.write(0x4, 27, error=1)
    case.write(0x30000 + 100, 0, error=1)
    case.read(0x10, 0)
    first = random_frame(case.rng, case.lines, False)
    write_tables(case, thresholds_from=first)
    case.write(0x0, 0)
    case.frame(pixels=first)
    case.op("lists_freeze", 1)
    case.op("wait_line", 0, 30)
    case.write(0x0, 1)
    case.read(0x0, 0x1, 0x3)
    case.write(0x1, 3, error=1)
    case.op("wait_results", 1)
    case.read(0x0, 0x1, 0x3)
    case.frame(open_=True)
    case.op("wait_results", 2)
    case.read(0x0, 0x1, 0x3)
    case.op("lists_freeze", 0)
    case.op("idle", 100)
    case.read(0x0, 0x3, 0x3)
    case.x0, case.y0, case.rows = 3, 60, 5
    case.lines = case.y0 + PITCH * case.rows + 4
    case.kernels, case.classes, case.offsets = random_tables(case.rng)
    second = random_frame(case.rng, case.lines, False)
    write_tables(case, thresholds_from=second)
    case.write(0x0, 0)
    case.read(0x0, 0x0, 0x3)
    case.frame(pixels=second)
    case.op("wait_results", 3)
    case.read(0x12, (2 << 16) | ST_OK, 0xFFFF000F)
    case.read(0x10, 3)
    case.read(0x13, 0)
    case.read(0x20, 0, 0, error=1)
    cases.append(case)

    # token crossing held full: rows lost, frame aborted, next frame clean
    case = Case("token_full", 8, 0, 30, 6)
    case.op("gap_prob", 50)
    first = random_frame(case.rng, case.lines, False)
    open_and_load(case, thresholds_from=first)
    case.frame(pixels=first)
    case.frame(lost=True)
    case.op("wait_line", 1, 2)
    case.op("tok_block", 20000)
    case.op("wait_results", 2)
    case.frame()
    case.op("wait_results", 3)
    cases.append(case)

    # A planner that takes no token for 9,000 cycles after every OK end, as
    # its column phase does, against frames of one row that arrive every
    # 2,800 cycles. Start tokens that find the queue full are dropped, ends
    # wait until it frees, and every frame still ends once and in order.
    case = Case("token_backlog", 24, 40, 0, 1)
    case.op("gap_prob", 30)
    first = random_frame(case.rng, case.lines, False)
    open_and_load(case, thresholds_from=first)
    case.op("sites_by_results")
    case.op("plan_time", 9000)
    case.frame(pixels=first)
    for index in range(1, 16):
        if index == 7:
            case.frame(band=110, lines=16, tokens="lossy")
        elif index == 11:
            case.frame(band=20, lines=PITCH + 4, tokens="lossy")
        else:
            case.frame(tokens="lossy")
    case.op("wait_results", 16)
    case.op("idle", 20000)
    case.read(0x10, 16)
    cases.append(case)

    # The crossing held over three frames, then a plan reset, which holds the
    # crossing and restarts the planner's count, before it takes tokens again.
    # The first of them keeps its start and end. The other two lose their
    # starts, and their ends, which wait in front of the crossing, enter it
    # after the reset.
    case = Case("token_plan_reset", 25, 12, 0, 2)
    case.op("gap_prob", 30)
    first = random_frame(case.rng, case.lines, False)
    open_and_load(case, thresholds_from=first)
    case.op("sites_by_results")
    case.frame(pixels=first)
    case.op("wait_results", 1)
    case.op("tok_block", 1000000)
    case.frame(lost=True)
    case.frame(lost=True, tokens="lossy")
    case.frame(lost=True, tokens="lossy")
    case.op("wait_results", 4)
    case.op("plan_reset", 20)
    case.op("idle", 20)
    case.op("tok_block", 0)
    case.frame()
    case.op("wait_results", 5)
    case.read(0x12, (4 << 16) | ST_OK, 0xFFFF000F)
    cases.append(case)

    # Grant against a plan reset. A closed frame whose list the planner has
    # not finished is granted once the reset discards it. A closed frame whose
    # end token waits in front of the crossing through the reset is granted
    # only after that token enters the crossing and its list is counted.
    case = Case("grant_plan_reset", 26, 12, 0, 2)
    case.op("gap_prob", 30)
    first = random_frame(case.rng, case.lines, False)
    open_and_load(case, thresholds_from=first)
    case.op("sites_by_results")
    case.frame(pixels=first)
    case.op("lists_freeze", 1)
    case.op("wait_results", 1)
    case.op("idle", 40)
    case.write(0x0, 1)
    case.op("idle", 20)
    case.read(0x0, 0x1, 0x3)
    case.op("plan_reset", 20)
    case.op("idle", 6)
    case.read(0x0, 0x3, 0x3)
    case.op("lists_freeze", 0)
    case.write(0x0, 0)
    case.op("tok_block", 1000000)
    case.frame(lost=True)
    case.op("wait_results", 2)
    case.write(0x0, 1)
    case.op("plan_reset", 20)
    case.op("idle", 40)
    case.read(0x0, 0x1, 0x3)
    case.op("lists_freeze", 1)
    case.op("tok_block", 0)
    case.op("idle", 40)
    case.read(0x0, 0x1, 0x3)
    case.op("lists_freeze", 0)
    case.op("idle", 6)
    case.read(0x0, 0x3, 0x3)
    case.write(0x0, 0)
    case.frame()
    case.op("wait_results", 3)
    cases.append(case)

    # pix reset in mid-frame, an access in the first cycle after it, and the
    # grant held while the planner still owes lists from before it
    case = Case("pix_reset", 10, 29, 8, 5)
    case.op("gap_prob", 100)
    first = random_frame(case.rng, case.lines, False)
    open_and_load(case, thresholds_from=first)
    case.frame(pixels=first)
    case.frame(cut=(40, "reset"))
    case.reset()
    case.read(0x10, 0)
    case.read(0x0, 0x0, 0x3)
    case.frame()
    case.op("wait_results", 2)
    case.read(0x12, ST_OK, 0xFFFF000F)
    case.op("old_lists", 1)
    case.write(0x0, 1)
    case.op("idle", 6)
    case.read(0x0, 0x1, 0x3)
    case.op("old_lists", 0)
    case.op("idle", 6)
    case.read(0x0, 0x3, 0x3)
    case.write(0x0, 0)
    case.frame()
    case.op("wait_results", 3)
    cases.append(case)

    # stripe 7 at a third of the rate of the others, so the other lanes run
    # ahead until they wait for their row slots
    case = Case("skew", 11, 15, 0, 8)
    case.op("gap_prob", 0)
    case.op("gap_stripe", 7, 650)
    first = random_frame(case.rng, case.lines, False)
    open_and_load(case, thresholds_from=first)
    case.frame(pixels=first)
    case.frame()
    case.op("wait_results", 2)
    cases.append(case)

    # frames back to back at the link's full rate, the last window row on the
    # last line, and a frame aborted 20 words into its line 0 while the drift
    # of the frame before is still being divided
    for name, seed, x0, y0, rows in (("back_to_back", 12, 0, 0, 8), ("back_to_back_max", 13, 76, 76, 4)):
        case = Case(name, seed, x0, y0, rows)
        first = random_frame(case.rng, case.lines, False)
        open_and_load(case, thresholds_from=first)
        case.op("link", RECEIVER_WORDS, FRAME_GAP)
        case.frame(pixels=first)
        case.frame()
        case.frame(cut=(0, "rxreset"), cut_word=20)
        case.frame()
        case.frame(bad=(50, 5))
        case.frame()
        case.op("wait_results", 6)
        case.read(0x12, (5 << 16) | ST_OK, 0xFFFF000F)
        case.read(0x10, 6)
        cases.append(case)

    # no gap at all, so every frame starts while the one before is closing,
    # and with an odd number of rows line 0 waits for the last row's slot
    case = Case("close_overlap", 14, 5, 0, 5)
    first = random_frame(case.rng, case.lines, False)
    open_and_load(case, thresholds_from=first)
    case.op("link", 100000, 0)
    case.frame(pixels=first)
    case.frame()
    case.frame(cut=(0, "rxreset"), cut_word=20)
    case.frame()
    case.frame()
    case.op("wait_results", 5)
    case.read(0x12, (4 << 16) | ST_OK, 0xFFFF000F)
    cases.append(case)

    # BANDS
    # A band is sent as its own lines with the band bit and b in HDR0. Its
    # row b + i is checked at that absolute row, against the tables of that
    # row, whatever y0 and ROWS are. The frames around the bands carry head
    # frame numbers whose 11 bits are all ones or all zeros.
    for name, seed, x0, y0, firsts in (("band_origin_zero", 15, 37, 0, (0, 20)),
                                       ("band_origin_max", 16, 76, 76, (20, 0))):
        case = Case(name, seed, x0, y0, 5)
        case.op("gap_prob", 150)
        first = random_frame(case.rng, case.lines, False)
        open_and_load(case, thresholds_from=first)
        case.frame(pixels=first, head=0x7FF)
        case.frame(band=firsts[0], lines=PITCH * 5 + 4, head=0xF)
        case.frame(band=firsts[1], lines=PITCH * 4 + 4, head=0)
        case.frame(head=0x800)
        case.op("wait_results", 4)
        case.read(0x12, (3 << 16) | ST_OK, 0xFFFF000F)
        cases.append(case)

    # rows dropped at row 100, first rows above 99, lengths that are not
    # 12 Rb + 4, the last row at row 99, and a bad line in a band of the
    # wrong length
    case = Case("band_edges", 17, 5, 12, 4)
    case.op("gap_prob", 100)
    first = random_frame(case.rng, case.lines, False)
    open_and_load(case, thresholds_from=first)
    case.frame(pixels=first)
    case.frame(band=96, lines=PITCH * 8 + 4)
    case.op("wait_results", 2)
    case.read(0x12, (1 << 16) | ST_BAD_BAND, 0xFFFF000F)
    case.frame(band=110, lines=PITCH * 3 + 4)
    case.frame(band=30, lines=PITCH * 4 + 9)
    case.frame(band=50, lines=10)
    case.frame(band=99, lines=16)
    case.op("wait_results", 6)
    case.read(0x12, (5 << 16) | ST_OK, 0xFFFF000F)
    case.frame(band=40, lines=PITCH * 4 + 9, bad=(20, 2))
    case.frame(band=0, lines=PITCH * 2 + 4)
    case.frame()
    case.op("wait_results", 9)
    case.read(0x10, 9)
    cases.append(case)

    # a band that starts with the tables open, of the wrong length as well
    case = Case("band_tables", 18, 50, 20, 4)
    case.op("gap_prob", 100)
    first = random_frame(case.rng, case.lines, False)
    open_and_load(case, thresholds_from=first)
    case.frame(pixels=first)
    case.op("wait_results", 1)
    case.write(0x0, 1)
    case.op("idle", 6)
    case.read(0x0, 0x3, 0x3)
    case.frame(open_=True, band=10, lines=PITCH * 3 + 9)
    case.op("wait_results", 2)
    case.read(0x12, (1 << 16) | ST_TABLES_OPEN, 0xFFFF000F)
    case.write(0x0, 0)
    case.frame(band=10, lines=PITCH * 4 + 4)
    case.op("wait_results", 3)
    cases.append(case)

    # a band cut by a restart, which is the next band's line 0, by a lost
    # clock and by an rx reset after a bad line, and bands after each
    case = Case("band_aborts", 19, 23, 40, 6)
    case.op("gap_prob", 150)
    first = random_frame(case.rng, case.lines, False)
    open_and_load(case, thresholds_from=first)
    case.frame(pixels=first)
    case.frame(band=10, lines=PITCH * 6 + 4, cut=(30, "restart"))
    case.frame(band=10, lines=PITCH * 6 + 4)
    case.frame(band=33, lines=PITCH * 6 + 4, cut=(45, "link"))
    case.frame(band=70, lines=PITCH * 3 + 4)
    case.frame(band=64, lines=PITCH * 6 + 4, bad=(10, 0), cut=(50, "rxreset"))
    case.frame(band=64, lines=PITCH * 6 + 4)
    case.op("wait_results", 7)
    case.read(0x12, (6 << 16) | ST_OK, 0xFFFF000F)
    cases.append(case)

    # pix reset inside a band, and a band numbered 0 after it
    case = Case("band_pix_reset", 20, 29, 8, 5)
    case.op("gap_prob", 100)
    first = random_frame(case.rng, case.lines, False)
    open_and_load(case, thresholds_from=first)
    case.frame(pixels=first)
    case.frame(band=45, lines=PITCH * 5 + 4, cut=(40, "reset"))
    case.reset()
    case.read(0x10, 0)
    case.frame(band=45, lines=PITCH * 5 + 4)
    case.op("wait_results", 2)
    case.read(0x12, ST_OK, 0xFFFF000F)
    cases.append(case)

    # frames and bands back to back at the link rate
    case = Case("band_link", 21, 0, 0, 5)
    first = random_frame(case.rng, case.lines, False)
    open_and_load(case, thresholds_from=first)
    case.op("link", RECEIVER_WORDS, FRAME_GAP)
    case.frame(pixels=first)
    case.frame(band=30, lines=PITCH * 5 + 4)
    case.frame(band=60, lines=PITCH * 3 + 4)
    case.frame(band=60, lines=PITCH * 3 + 4, cut=(0, "rxreset"), cut_word=20)
    case.frame()
    case.frame(band=95, lines=PITCH * 5 + 4)
    case.frame()
    case.op("wait_results", 7)
    case.read(0x10, 7)
    cases.append(case)

    # no gap at all: a band whose line 0 waits for slot 0, which still holds
    # the last row of the frame before, then a band after a band of an odd
    # number of rows and a frame after a band
    case = Case("band_overlap", 22, 5, 0, 5)
    first = random_frame(case.rng, case.lines, False)
    open_and_load(case, thresholds_from=first)
    case.op("link", 100000, 0)
    case.frame(pixels=first)
    case.frame(band=17, lines=PITCH * 5 + 4)
    case.frame(band=40, lines=PITCH * 4 + 4)
    case.frame()
    case.op("wait_results", 4)
    case.read(0x12, (3 << 16) | ST_OK, 0xFFFF000F)
    cases.append(case)

    # pix reset with every stripe busy in line 45, while row 2 is summed, and
    # the next frame's line 0 offered in the first cycle after the reset
    case = Case("pix_reset_busy", 23, 29, 8, 5)
    case.op("gap_prob", 0)
    first = random_frame(case.rng, case.lines, False)
    open_and_load(case, thresholds_from=first)
    case.frame(pixels=first)
    case.op("wait_results", 1)
    case.frame(cut=(46, "reset"))
    case.reset_busy(45)
    case.frame()
    case.op("wait_results", 2)
    case.read(0x12, ST_OK, 0xFFFF000F)
    case.read(0x10, 1)
    cases.append(case)

    # one full-size frame
    case = Case("full_size", 9, 76, 76, 100, hist_shift=14)
    case.op("gap_prob", 60)
    first = random_frame(case.rng, 1280, False)
    case.lines = 1280
    open_and_load(case, thresholds_from=first)
    case.frame(pixels=first)
    case.op("wait_results", 1)
    cases.append(case)
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    root = pathlib.Path(args.out)
    for case in make_cases():
        if args.names and case.name not in args.names:
            continue
        folder = case.write_files(root)
        for index, tables in enumerate(case.table_sets):
            write_hex(folder / f"kernel_{index}.hex", tables["kernels"], 18)
            write_hex(folder / f"class_{index}.hex", tables["classes"], 4)
            write_hex(folder / f"threshold_{index}.hex", tables["thresholds"], 27)
            write_hex(folder / f"offset_{index}.hex", tables["offsets"], 12)
        print(f"{case.name}: {len(case.frames)} frames")


if __name__ == "__main__":
    main()
