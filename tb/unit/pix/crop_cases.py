"""Cases of the pix record stream, and the check of a stream that tb_crop wrote.

  crop_cases.py gen --out DIR [NAME...]
  crop_cases.py check --out DIR NAME...
"""
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from gen_cases import Case, open_and_load, random_frame  # noqa: E402
from fyne_model import detector, record  # noqa: E402

PR_FRAME_START, PR_CROP_LINE, PR_CROP, PR_WORD, PR_FRAME_END = range(5)
ST_OK, ST_TABLES_OPEN, ST_POISONED, ST_ABORTED = 0, 1, 2, 3
ST_BAD_BAND = gen_cases.ST_BAD_BAND
ST_NO_END = gen_cases.ST_NO_END
GRID = 100


# CASES
# With random gaps the lanes drift apart by more than the sensor link allows,
# so a lane FIFO may overflow there. Those cases accept crops filled with
# zeros as long as CROP_DROPS counts every one. The link-rate cases and the
# gapless one must match the model exactly.
def crop_case(name, seed, x0, y0, rows, gap=200, exact=False):
    case = Case(name, seed, x0, y0, rows)
    case.exact = exact
    case.lossy = False
    case.op("gap_prob", gap)
    first = random_frame(case.rng, case.lines, False)
    open_and_load(case, thresholds_from=first)
    case.frame(pixels=first)
    return case


def finish(case, ends):
    case.op("wait_ends", ends)
    case.op("drops")
    return case


def make_cases():
    cases = []

    case = crop_case("crop_basic", 21, 37, 5, 4)
    case.frame()
    cases.append(finish(case, 2))

    # every residue of x0 mod 4 and both ends of the grid
    case = crop_case("crop_origin_max", 22, 76, 76, 3, gap=0, exact=True)
    case.frame(bad=(30, 6))
    cases.append(finish(case, 2))

    # the sensor link's own rate, so the lanes are skewed only by the start
    # chain, and an abort and a bad line among back-to-back frames
    case = crop_case("crop_link", 23, 0, 0, 6, gap=0, exact=True)
    case.op("link", gen_cases.RECEIVER_WORDS, gen_cases.FRAME_GAP)
    case.frame()
    case.frame(cut=(0, "rxreset"), cut_word=20)
    case.frame(bad=(20, 3))
    case.frame()
    cases.append(finish(case, 5))

    # the stream held often and for long stretches, and no word is lost
    case = crop_case("crop_pressure", 24, 53, 30, 4, gap=0)
    case.op("link", gen_cases.RECEIVER_WORDS, gen_cases.FRAME_GAP)
    case.op("rec_gap", 450)
    case.frame()
    case.op("wait_line", 1, 40)
    case.op("rec_block", 3000)
    case.frame()
    cases.append(finish(case, 3))

    # stripe 7 at a third of the rate, so lanes 0 to 6 run lines ahead of it
    case = crop_case("crop_skew", 25, 15, 0, 16, gap=0)
    case.op("gap_stripe", 7, 650)
    case.frame()
    cases.append(finish(case, 2))

    # the stream held for most of a frame with the tables open, which queues
    # no occupancy rows, so the lane FIFOs overflow and every word still lands
    case = crop_case("crop_overflow", 28, 41, 12, 10, gap=0)
    case.op("link", gen_cases.RECEIVER_WORDS, gen_cases.FRAME_GAP)
    case.op("wait_ends", 1)
    case.write(0x0, 1)
    case.op("idle", 10)
    case.frame(open_=True)
    case.op("wait_line", 1, 30)
    case.op("rec_block", 20000)
    case.op("wait_ends", 2)
    case.write(0x0, 0)
    case.frame()
    cases.append(finish(case, 3))

    # a frame with the tables open, and a restart and a lost clock
    case = crop_case("crop_open", 26, 23, 40, 5, gap=150)
    case.op("wait_ends", 1)
    case.write(0x0, 1)
    case.op("idle", 10)
    case.frame(open_=True)
    case.op("wait_ends", 2)
    case.write(0x0, 0)
    case.frame(cut=(70, "restart"))
    case.frame(cut=(45, "link"))
    case.frame()
    cases.append(finish(case, 5))

    # the stream held for eight frames, so rows, results, frame starts, the
    # crops of a frame and a histogram are lost, and every loss is counted
    case = crop_case("crop_losses", 29, 17, 3, 2, gap=0)
    case.lossy = True
    case.op("link", gen_cases.RECEIVER_WORDS, gen_cases.FRAME_GAP)
    case.frame()
    case.op("wait_line", 1, 10)
    case.op("rec_block", 45000)
    for _ in range(10):
        case.frame()
    case.op("wait_feed")
    case.op("idle", 30000)
    case.op("losses")
    cases.append(finish(case, 0))

    # the stream held inside one frame for longer than the row queue lasts,
    # so that frame ends with the entries lost flag
    case = crop_case("crop_row_losses", 30, 5, 0, 8, gap=0)
    case.lossy = True
    case.op("link", gen_cases.RECEIVER_WORDS, gen_cases.FRAME_GAP)
    case.frame()
    case.op("wait_line", 1, 10)
    case.op("rec_block", 12000)
    case.frame()
    case.op("wait_feed")
    case.op("idle", 30000)
    case.op("losses")
    cases.append(finish(case, 0))

    # bands among frames: rows from b, rows dropped at row 100, a first row
    # above 99, and a band of the wrong length whose last, incomplete row has
    # crop lines in the lanes that must not be recorded
    case = crop_case("crop_band", 31, 37, 5, 4, gap=0, exact=True)
    case.frame(band=20, lines=12 * 4 + 4)
    case.frame(band=96, lines=12 * 8 + 4)
    case.frame(band=110, lines=12 * 2 + 4)
    case.frame(band=30, lines=12 * 4 + 11)
    case.frame()
    cases.append(finish(case, 6))

    # a band of the wrong length leaves crop lines of its incomplete last row
    # in the lanes, and the next item is one that the merger leaves without
    # a crop line: a first row above 99 (once and twice), a band too short
    # for a row, and a frame cut at its line 0. 52 line times between items.
    case = crop_case("crop_band_stale", 35, 37, 5, 4, gap=0, exact=True)
    case.op("link", gen_cases.RECEIVER_WORDS, 52 * gen_cases.FRAME_GAP)
    case.frame(band=94, lines=43)
    case.frame(band=109, lines=16)
    case.frame(band=97, lines=40)
    case.frame()
    case.frame(band=94, lines=43)
    case.frame(band=109, lines=16)
    case.frame(band=120, lines=16)
    case.frame()
    case.frame(band=94, lines=43)
    case.frame(band=60, lines=10)
    case.frame()
    case.frame(band=94, lines=43)
    case.frame(cut=(0, "rxreset"), cut_word=20)
    case.frame(band=97, lines=40)
    case.frame()
    cases.append(finish(case, 16))

    # bands at the link rate, one cut inside its line 0, and a band that
    # starts with the tables open, which records its crops but no rows
    case = crop_case("crop_band_link", 32, 0, 76, 3, gap=0, exact=True)
    case.op("link", gen_cases.RECEIVER_WORDS, gen_cases.FRAME_GAP)
    case.frame(band=0, lines=12 * 6 + 4)
    case.frame()
    case.frame(band=50, lines=12 * 3 + 4, cut=(0, "rxreset"), cut_word=20)
    case.frame(band=50, lines=12 * 3 + 4, bad=(17, 4))
    case.op("wait_ends", 5)
    case.write(0x0, 1)
    case.op("idle", 10)
    case.frame(open_=True, band=75, lines=12 * 5 + 4)
    case.op("wait_ends", 6)
    case.write(0x0, 0)
    case.frame()
    cases.append(finish(case, 7))

    # rx resets inside a crop line while the lanes lag the link, at every
    # pixel of one site pitch, cutting a band and a frame in turn. Lanes 2
    # and 5 start with the right part of a site, so a pixel of the cut item
    # left in their assembly would show in the next item's first crop line.
    case = crop_case("crop_cut_lag", 33, 0, 0, 3, gap=0, exact=True)
    case.op("link", gen_cases.RECEIVER_WORDS, gen_cases.FRAME_GAP)
    for word in range(60, 72):
        band = 40 if word % 2 == 0 else None
        case.frame(band=band, cut=(6, "rxreset"), cut_word=word)
        case.op("wait_line", len(case.frames) - 1, 5)
        case.op("hold", 30)
        case.frame(band=None if band is not None else 40)
    cases.append(finish(case, 25))

    # pix reset in mid-frame, then a clean frame numbered 0 again
    case = crop_case("crop_reset", 27, 29, 8, 5, gap=100)
    case.frame(cut=(40, "reset"))
    case.reset()
    case.read(0x14, 0)
    case.op("idle", 20)
    case.frame()
    cases.append(finish(case, 2))

    # pix reset with every stripe busy in line 45, after the crop lines of
    # row 2, and the next frame's line 0 offered in the first cycle after it
    case = crop_case("crop_reset_busy", 34, 29, 8, 5, gap=0, exact=True)
    case.op("wait_ends", 1)
    case.frame(cut=(46, "reset"))
    case.reset_busy(45)
    case.frame()
    cases.append(finish(case, 2))
    return cases


def generate(out, names):
    for case in make_cases():
        if names and case.name not in names:
            continue
        folder = case.write_files(out)
        for index, tables in enumerate(case.table_sets):
            gen_cases.write_hex(folder / f"kernel_{index}.hex", tables["kernels"], 18)
            gen_cases.write_hex(folder / f"class_{index}.hex", tables["classes"], 4)
            gen_cases.write_hex(folder / f"threshold_{index}.hex", tables["thresholds"], 27)
            gen_cases.write_hex(folder / f"offset_{index}.hex", tables["offsets"], 12)
        print(f"{case.name}: {len(case.frames)} frames")


# STREAM
def read_stream(path):
    epochs, entries, drops, finished = [], [], None, False
    losses = None
    for line in path.read_text().split("\n"):
        words = line.split()
        if not words:
            continue
        if words[0] == "reset":
            epochs.append(entries)
            entries = []
        elif words[0] == "drops":
            drops = int(words[1])
        elif words[0] == "losses":
            losses = int(words[1])
        elif words[0] in ("done", "failed"):
            finished = words[0] == "done"
        else:
            entries.append((int(words[0]), int(words[1], 16)))
    epochs.append(entries)
    return epochs, drops, finished, losses


def pack_crop_line(pixels):
    # the writer's packing: four sites (24 pixels) into nine little-endian words
    pixels = np.asarray(pixels, dtype=np.uint64).reshape(-1, 24)
    out = bytearray()
    for group in pixels:
        value = 0
        for q, pixel in enumerate(group):
            value |= int(pixel) << (12 * q)
        for w in range(9):
            out += ((value >> (32 * w)) & 0xFFFFFFFF).to_bytes(4, "little")
    return bytes(out)


class Checker:
    def __init__(self, case):
        self.case = case
        self.errors = []
        self.crops_differing = 0
        self.crops_checked = 0
        self.losses = 0

    def error(self, text):
        if len(self.errors) < 20:
            self.errors.append(text)

    def frame_sets(self):
        # frames between pix resets, numbered from 0 in each
        sets, current = [], []
        for frame in self.case.frames:
            current.append(frame)
            if frame["cut"] is not None and frame["cut"][1] == "reset":
                sets.append(current)
                current = []
        sets.append(current)
        return sets

    def parse(self, entries, frames):
        seen = {}
        newest = None
        line_open = None
        for position, (kind, data) in enumerate(entries):
            where = f"entry {position}"
            if kind == PR_FRAME_START:
                number = data & 0xFFFF
                if (line_open is not None and line_open["count"] != GRID and not line_open["abort"]
                        and not self.case.lossy):
                    self.error(f"{where}: frame start after {line_open['count']} crops")
                if self.case.lossy and number < len(frames) and any(n >= number for n in seen):
                    self.error(f"{where}: frame start {number} out of order")
                elif not self.case.lossy and number != len(seen):
                    self.error(f"{where}: frame start {number}, expected {len(seen)}")
                if number >= len(frames):
                    self.error(f"{where}: frame start {number} beyond the frames sent")
                    return seen
                frame = frames[number]
                seen[number] = dict(frame=frame, open=(data >> 16) & 1, lines=[], words={}, end=None,
                                    expect=self.case.expect(frame))
                seen[number]["first_line"] = 6 * seen[number]["expect"]["first_row"]
                newest = seen[number]
                line_open = None
            elif kind in (PR_CROP_LINE, PR_CROP):
                if newest is None:
                    self.error(f"{where}: crop without a frame start")
                    continue
                aborted = newest["expect"]["status"] in (ST_ABORTED, ST_NO_END)
                if kind == PR_CROP_LINE:
                    if line_open is not None and line_open["count"] != GRID and not aborted:
                        self.error(f"{where}: crop line after {line_open['count']} crops")
                    index = 6 * (data & 0x7F) + ((data >> 8) & 7) - newest["first_line"]
                    if index != len(newest["lines"]):
                        self.error(f"{where}: crop line {index + newest['first_line']}, expected "
                                   f"{len(newest['lines']) + newest['first_line']}")
                    line_open = dict(index=index, count=0, abort=aborted, crops=[])
                    newest["lines"].append(line_open)
                else:
                    if line_open is None or line_open["count"] >= GRID:
                        self.error(f"{where}: crop outside a crop line")
                        continue
                    line_open["crops"].append([(data >> (12 * u)) & 0xFFF for u in range(6)])
                    line_open["count"] += 1
            elif kind == PR_WORD:
                number = (data >> 52) & 0xFFFF
                offset = (data >> 32) & 0xFFFFF
                if number not in seen:
                    self.error(f"{where}: word of frame {number} before its frame start")
                    continue
                target = seen[number]
                if target["end"] is not None:
                    self.error(f"{where}: word of frame {number} after its frame end")
                if offset in target["words"]:
                    self.error(f"{where}: frame {number} offset 0x{offset:x} written twice")
                target["words"][offset] = data & 0xFFFFFFFF
            elif kind == PR_FRAME_END:
                number = (data >> 16) & 0xFFFF
                if number not in seen or seen[number]["end"] is not None:
                    self.error(f"{where}: frame end of frame {number} without its start")
                    continue
                seen[number]["end"] = data & 0xFFFFFFFF
            else:
                self.error(f"{where}: unknown kind {kind}")
        return seen

    def check_frame(self, number, got):
        if got["frame"]["band"] is not None:
            self.check_band(number, got)
            return
        frame, want = got["frame"], got["expect"]
        t = frame["tables"]
        name = f"frame {number}"
        status = want["status"]
        if got["open"] != int(frame["open"]):
            self.error(f"{name}: open flag {got['open']}")

        # frame end
        if status == ST_NO_END:
            if got["end"] is not None:
                self.error(f"{name}: frame end after a pix reset")
        elif got["end"] is None:
            self.error(f"{name}: no frame end")
        else:
            end = got["end"]
            dx, dy, valid = want["drift"]
            wanted = status | (int(valid) << 4) | (t["rows"] << 8) | (number << 16)
            if end != wanted:
                self.error(f"{name}: frame end 0x{end:08x}, expected 0x{wanted:08x}")

        # crops
        pixels = frame["pixels"]
        rows = t["rows"]
        model = detector.crop_pixels(pixels if pixels.shape[0] >= t["y0"] + 12 * rows + 4 else
                                     np.pad(pixels, ((0, t["y0"] + 12 * rows + 4 - pixels.shape[0]), (0, 0))),
                                     t["x0"], t["y0"], rows).reshape(rows * 6, GRID, 6)
        model_bytes = detector.crops(pixels if pixels.shape[0] >= t["y0"] + 12 * rows + 4 else
                                     np.pad(pixels, ((0, t["y0"] + 12 * rows + 4 - pixels.shape[0]), (0, 0))),
                                     t["x0"], t["y0"], rows)
        cut = frame["cut"][0] if frame["cut"] is not None else None
        if frame["lost"]:
            cut = 0
        if status in (ST_OK, ST_POISONED, ST_TABLES_OPEN) and len(got["lines"]) != rows * 6:
            self.error(f"{name}: {len(got['lines'])} crop lines, expected {rows * 6}")
        for line in got["lines"]:
            index = line["index"]
            if index >= rows * 6:
                continue
            pixel_line = t["y0"] + 12 * (index // 6) + 5 + index % 6
            if cut is not None and pixel_line >= cut - 1:
                continue
            if line["count"] != GRID:
                self.error(f"{name}: crop line {index} has {line['count']} crops")
                continue
            crops = np.asarray(line["crops"])
            differing = np.any(crops != model[index], axis=1)
            self.crops_checked += GRID
            self.crops_differing += int(differing.sum())
            if self.case.exact:
                packed = pack_crop_line(crops.reshape(-1))
                if packed != model_bytes[index * 900:(index + 1) * 900]:
                    column = int(np.argmax(differing))
                    self.error(f"{name}: crop line {index} column {column} holds {[int(v) for v in crops[column]]}, "
                               f"expected {[int(v) for v in model[index][column]]}")
            else:
                bad = (crops != model[index]) & (crops != 0)
                if bad.any():
                    column = int(np.argmax(bad.any(axis=1)))
                    self.error(f"{name}: crop line {index} column {column} holds {[int(v) for v in crops[column]]}, "
                               f"neither the model's {[int(v) for v in model[index][column]]} nor zero")

        # words
        words = dict(got["words"])
        if status == ST_NO_END:
            return
        summary = {0x24: (want["drift"][1] & 0xFFFF) << 16 | (want["drift"][0] & 0xFFFF)
                   if want["drift"][2] else 0,
                   0x2C: t["x0"] | t["y0"] << 8 | t["hist_shift"] << 16,
                   0x34: frame["hdr0"]}
        for offset, value in summary.items():
            if words.pop(offset, None) != value:
                self.error(f"{name}: summary word 0x{offset:x} wrong or missing, expected 0x{value:x}")
        lines = words.pop(0x38, None)
        allowed = [frame["lines"]] if frame["cut"] is None else [frame["cut"][0], frame["cut"][0] + 1]
        if frame["lost"]:
            allowed = [lines]
        if lines not in allowed:
            self.error(f"{name}: lines received {lines}, expected {allowed}")

        occupancy = {}
        for row in range(GRID):
            for w in range(4):
                offset = 0x400 + 16 * row + 4 * w
                if offset in words:
                    occupancy[(row, w)] = words.pop(offset)
        histogram = [words.pop(0xC00 + 4 * b, None) for b in range(256)]
        if words:
            self.error(f"{name}: words at unexpected offsets {sorted(hex(o) for o in words)[:4]}")

        bits = list(want["bits"])
        if frame["open"]:
            bits = []
        if status == ST_ABORTED:
            for (row, w), value in occupancy.items():
                if row >= want["rows_max"] or row >= len(bits):
                    self.error(f"{name}: occupancy row {row} of an aborted frame")
                elif value != (bits[row] >> (32 * w)) & 0xFFFFFFFF:
                    self.error(f"{name}: occupancy row {row} word {w} differs")
            if any(h is not None for h in histogram):
                self.error(f"{name}: histogram of an aborted frame")
            return
        occ = np.zeros((rows if not frame["open"] else 0, GRID), dtype=bool)
        for row, value in enumerate(bits):
            occ[row] = [(value >> j) & 1 for j in range(GRID)]
        image = record.occupancy_bytes(occ)
        for row in range(GRID):
            for w in range(4):
                expected = int.from_bytes(image[16 * row + 4 * w:16 * row + 4 * w + 4], "little")
                if occupancy.get((row, w)) != expected:
                    self.error(f"{name}: occupancy row {row} word {w} is {occupancy.get((row, w))}, "
                               f"expected {expected}")
                    break
        hist = np.zeros(256, dtype=np.int64) if frame["open"] else want["hist"]
        for b in range(256):
            if histogram[b] != int(hist[b]):
                self.error(f"{name}: histogram bin {b} is {histogram[b]}, expected {int(hist[b])}")
                break

    # BANDS
    # A band records its rows b to b + n - 1 only: crop lines from 6 b, and
    # occupancy words at those rows and nowhere else. Summary word 6 carries
    # the band bit, b and Rb beside the lines received.
    def check_band(self, number, got):
        frame, want = got["frame"], got["expect"]
        t = frame["tables"]
        name = f"band {number}"
        status = want["status"]
        b, rows = frame["band"], want["recorded"]
        if got["open"] != int(frame["open"]):
            self.error(f"{name}: open flag {got['open']}")

        if status == ST_NO_END:
            if got["end"] is not None:
                self.error(f"{name}: frame end after a pix reset")
        elif got["end"] is None:
            self.error(f"{name}: no frame end")
        elif status != ST_ABORTED:
            dx, dy, valid = want["drift"]
            wanted = status | (int(valid) << 4) | (rows << 8) | (number << 16)
            if got["end"] != wanted:
                self.error(f"{name}: frame end 0x{got['end']:08x}, expected 0x{wanted:08x}")

        model = detector.crop_pixels(frame["pixels"], t["x0"], 0, rows).reshape(rows * 6, GRID, 6)
        model_bytes = detector.crops(frame["pixels"], t["x0"], 0, rows)
        cut = frame["cut"][0] if frame["cut"] is not None else None
        if status in (ST_OK, ST_POISONED, ST_TABLES_OPEN, ST_BAD_BAND) and len(got["lines"]) != rows * 6:
            self.error(f"{name}: {len(got['lines'])} crop lines, expected {rows * 6}")
        for line in got["lines"]:
            index = line["index"]
            if index >= rows * 6:
                self.error(f"{name}: crop line of row {b + index // 6}, which the band does not record")
                continue
            if cut is not None and 12 * (index // 6) + 5 + index % 6 >= cut - 1:
                continue
            if line["count"] != GRID:
                self.error(f"{name}: crop line {index} has {line['count']} crops")
                continue
            crops = np.asarray(line["crops"])
            self.crops_checked += GRID
            self.crops_differing += int(np.any(crops != model[index], axis=1).sum())
            if pack_crop_line(crops.reshape(-1)) != model_bytes[index * 900:(index + 1) * 900]:
                self.error(f"{name}: crop line {index} of row {b + index // 6} differs from the model")

        words = dict(got["words"])
        if status == ST_NO_END:
            return
        summary = {0x24: (want["drift"][1] & 0xFFFF) << 16 | (want["drift"][0] & 0xFFFF)
                   if want["drift"][2] else 0,
                   0x2C: t["x0"] | t["y0"] << 8 | t["hist_shift"] << 16,
                   0x34: frame["hdr0"]}
        for offset, value in summary.items():
            if words.pop(offset, None) != value:
                self.error(f"{name}: summary word 0x{offset:x} wrong or missing, expected 0x{value:x}")
        received = [frame["lines"]] if cut is None else [cut, cut + 1]
        allowed = [count | 1 << 15 | b << 16 | ((count - 4) // 12 if count >= 16 else 0) << 24
                   for count in received]
        word = words.pop(0x38, None)
        if word not in allowed:
            self.error(f"{name}: summary word 6 is {word}, expected one of {allowed}")

        occupancy = {}
        for offset in [o for o in words if 0x400 <= o < 0xC00]:
            occupancy[((offset - 0x400) // 16, (offset % 16) // 4)] = words.pop(offset)
        histogram = [words.pop(0xC00 + 4 * bin_, None) for bin_ in range(256)]
        if words:
            self.error(f"{name}: words at unexpected offsets {sorted(hex(o) for o in words)[:4]}")

        bits = [] if frame["open"] else list(want["bits"])
        if status == ST_ABORTED:
            allowed_rows = range(b, b + min(want["rows_max"], len(bits)))
        else:
            allowed_rows = range(b, b + len(bits))
            missing = [(row, w) for row in allowed_rows for w in range(4) if (row, w) not in occupancy]
            if missing:
                self.error(f"{name}: occupancy row {missing[0][0]} word {missing[0][1]} missing")
        for (row, w), value in sorted(occupancy.items()):
            if row not in allowed_rows:
                self.error(f"{name}: occupancy row {row}, which the band does not record")
            elif value != (bits[row - b] >> (32 * w)) & 0xFFFFFFFF:
                self.error(f"{name}: occupancy row {row} word {w} differs")
        if status == ST_ABORTED:
            if any(h is not None for h in histogram):
                self.error(f"{name}: histogram of an aborted band")
            return
        hist = np.zeros(256, dtype=np.int64) if frame["open"] else want["hist"]
        for bin_ in range(256):
            if histogram[bin_] != int(hist[bin_]):
                self.error(f"{name}: histogram bin {bin_} is {histogram[bin_]}, expected {int(hist[bin_])}")
                break

    # LOSSES
    # A held stream may drop occupancy words, results, frame starts, the
    # crops of a frame from where the merger stood, and a histogram. What
    # arrived must match the model, the frame end must carry the entries
    # lost flag exactly when something of its own was dropped, and the count
    # must equal the losses seen here. A frame whose start was dropped
    # counts its start, its four words of every row and its result.
    def check_lossy(self, number, got):
        frame, want = got["frame"], got["expect"]
        t = frame["tables"]
        name = f"frame {number}"
        rows = t["rows"]
        if want["status"] != ST_OK:
            self.error(f"{name}: the loss case expects OK frames only")
            return
        model = detector.crop_pixels(frame["pixels"], t["x0"], t["y0"], rows).reshape(rows * 6, GRID, 6)
        crops_short = len(got["lines"]) < rows * 6
        for line in got["lines"]:
            if line["count"] != GRID:
                crops_short = True
                if line is not got["lines"][-1]:
                    self.error(f"{name}: crop line {line['index']} cut before the last line")
                continue
            crops = np.asarray(line["crops"])
            self.crops_checked += GRID
            self.crops_differing += int(np.any(crops != model[line["index"]], axis=1).sum())
            bad = (crops != model[line["index"]]) & (crops != 0)
            if bad.any():
                self.error(f"{name}: crop line {line['index']} differs from the model beyond zeros")

        words = dict(got["words"])
        missing_rows = 0
        for row in range(GRID):
            for w in range(4):
                offset = 0x400 + 16 * row + 4 * w
                value = words.pop(offset, None)
                expected = (want["bits"][row] >> (32 * w)) & 0xFFFFFFFF if row < rows else 0
                if value is None:
                    if row < rows:
                        missing_rows += 1
                    elif got["end"] is not None:
                        self.error(f"{name}: zero row {row} missing although the result came")
                elif value != expected:
                    self.error(f"{name}: occupancy row {row} word {w} differs")
        histogram = [words.pop(0xC00 + 4 * b, None) for b in range(256)]
        for b, value in enumerate(histogram):
            if value is not None and value != int(want["hist"][b]):
                self.error(f"{name}: histogram bin {b} is {value}, expected {int(want['hist'][b])}")
        hist_missing = any(value is None for value in histogram)
        self.losses += missing_rows + int(crops_short)

        if got["end"] is None:
            self.losses += 1
            if words:
                self.error(f"{name}: result words without a frame end")
            return
        summary = {0x24: (want["drift"][1] & 0xFFFF) << 16 | (want["drift"][0] & 0xFFFF)
                   if want["drift"][2] else 0,
                   0x2C: t["x0"] | t["y0"] << 8 | t["hist_shift"] << 16,
                   0x34: frame["hdr0"], 0x38: frame["lines"]}
        for offset, value in summary.items():
            if words.pop(offset, None) != value:
                self.error(f"{name}: summary word 0x{offset:x} wrong or missing, expected 0x{value:x}")
        if words:
            self.error(f"{name}: words at unexpected offsets {sorted(hex(o) for o in words)[:4]}")
        self.losses += int(hist_missing)
        lost = missing_rows > 0 or crops_short or hist_missing
        wanted = ST_OK | (int(want["drift"][2]) << 4) | (int(lost) << 5) | (rows << 8) | (number << 16)
        if got["end"] != wanted:
            self.error(f"{name}: frame end 0x{got['end']:08x}, expected 0x{wanted:08x}")

    def run(self, stream):
        epochs, drops, finished, losses = read_stream(stream)
        if not finished:
            self.error("the testbench did not finish")
        sets = self.frame_sets()
        if len(epochs) != len(sets):
            self.error(f"{len(epochs)} reset epochs in the stream, expected {len(sets)}")
        for entries, frames in zip(epochs, sets):
            seen = self.parse(entries, frames)
            if self.case.lossy:
                # a frame without its start loses the start, its rows and its result
                for frame in frames:
                    if frame["number"] not in seen:
                        self.losses += 2 + 4 * frame["tables"]["rows"]
                for number, got in seen.items():
                    self.check_lossy(number, got)
                continue
            if len(seen) != len(frames):
                self.error(f"{len(seen)} frame starts, expected {len(frames)}")
            for number, got in seen.items():
                self.check_frame(number, got)
        if drops is None:
            self.error("CROP_DROPS was not read")
        elif self.case.exact and drops != 0:
            self.error(f"CROP_DROPS is {drops}, expected 0")
        elif drops is not None and self.crops_differing > drops:
            self.error(f"{self.crops_differing} crops differ from the model but CROP_DROPS is {drops}")
        if self.case.lossy:
            if losses is None:
                self.error("RECORD_LOSSES was not read")
            elif losses != self.losses:
                self.error(f"RECORD_LOSSES is {losses}, the stream shows {self.losses} losses")
            elif losses == 0:
                self.error("the stream was held but nothing was lost")
        return drops


def check(out, names):
    failed = 0
    for case in make_cases():
        if case.name not in names:
            continue
        checker = Checker(case)
        drops = checker.run(out / case.name / "stream.txt")
        for text in checker.errors:
            print(f"FAIL {case.name}: {text}")
        losses = f", RECORD_LOSSES {checker.losses}" if case.lossy else ""
        print(f"{case.name}: {checker.crops_checked} crops compared, {checker.crops_differing} differ, "
              f"CROP_DROPS {drops}{losses}, {'pass' if not checker.errors else 'FAIL'}")
        failed += bool(checker.errors)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["gen", "check"])
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="*")
    args = parser.parse_intermixed_args()
    out = pathlib.Path(args.out)
    if args.action == "gen":
        generate(out, args.names)
        return 0
    if not args.names:
        print("FAIL no case named")
        return 1
    return check(out, args.names)


if __name__ == "__main__":
    sys.exit(main())
