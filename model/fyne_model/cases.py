import argparse
import json
import os
import shutil
import sys
from dataclasses import dataclass

import numpy as np

from . import detector, link, planner, record, synth
from .replay import carry_out, replay

GRID = 100
LINE_MAX = 2048
LINE_US = 1.72
TX_CLEAR_US = 600.0
OPEN_CLEAR_US = 20.0
QUEUE_WORDS = 16384
SYMBOL_US = 0.02
BIT_PS = 1666.6667
DOMAINS = ("rx", "pix", "plan", "tx", "mem", "usb")
ABORTING_DOMAINS = ("rx", "pix", "plan", "tx")

DEFAULTS = {
    "seed": 0,
    "frames": 2,
    "rows": 100,
    "lines": None,
    "x0": 0,
    "y0": 0,
    "target": [20, 20, 60, 60],
    "fill": 0.5,
    "hist_shift": 8,
    "photons": 200.0,
    "background": 1.0,
    "read_noise": 1.6,
    "gain": 2.0,
    "drift": 0.3,
    "gap": 86,
    "gaps": {},
    "loading": [],
    "exact_detection": False,
    "skew": None,
    "skew_walk": None,
    "jitter": 100.0,
    "record_slots": 96,
    "record_scenario": "",
    "calibration": None,
    "crop_drops": None,
    "may_abort": None,
    "frame_results": True,
    "request_first": False,
    "events": [],
}


class CaseError(Exception):
    pass


# DEFINITION

def complete(definition):
    case = dict(DEFAULTS)
    unknown = set(definition) - set(DEFAULTS) - set(BAND_KEYS) - {"name"}
    if unknown:
        raise CaseError(f"unknown keys {sorted(unknown)}")
    case.update(definition)
    if "name" not in case:
        raise CaseError("a case needs a name")
    if case["lines"] is None:
        case["lines"] = case["y0"] + 12 * case["rows"] + 4

    if not 1 <= case["rows"] <= GRID:
        raise CaseError("rows must lie in 1..100")
    if not (0 <= case["x0"] <= 76 and 0 <= case["y0"] <= 76):
        raise CaseError("x0 and y0 must lie in 0..76")
    if not case["y0"] + 12 * case["rows"] + 4 <= case["lines"] <= LINE_MAX:
        raise CaseError("lines must cover every window and fit 11 bits")
    if case["gap"] < link.TRAIN_MIN:
        raise CaseError("gap must be at least 86 TRAIN symbols")
    check_gaps(case)
    if not 0 <= case["hist_shift"] <= 26:
        raise CaseError("hist_shift must lie in 0..26")
    head_skews(case)
    check_calibration(case)
    check_fast_frames(case)
    items = case_items(case)
    for event in case["events"]:
        check_event(event, case, items)
    check_requests(case, items)
    return case


def check_event(event, case, items):
    kind = event.get("type")
    if "may_drop" in event:
        check_may_drop(event, case, items)
    if kind == "reset" and "after_us" in event:
        check_reset_after(event, case, items)
    if kind == "reset" and "hold_next" in event:
        check_hold_next(event, case)
    if kind == "reset" and "list_words" in event:
        check_list_reset(event, case)
        return
    if kind == "list_reset":
        check_plan_list_reset(event, case)
        return
    if kind == "stall":
        check_stall(event, case)
    if kind == "grant":
        check_grant(event, case)
    if kind == "poll":
        check_poll(event, case)
    if kind in CALIBRATION_EVENTS:
        check_calibration_event(event, case)
    frame, line = event.get("frame"), event.get("line")
    if not (isinstance(frame, int) and 0 <= frame < case["frames"]):
        raise CaseError(f"event {event} names no frame of the case")
    if not (isinstance(line, int) and 0 <= line < items[frame].lines):
        raise CaseError(f"event {event} names no line of the frame")

    if kind in ("stop_clock", "reset", "grant") and line == 0:
        raise CaseError(f"event {event} at line 0 leaves the frame start undefined")
    if kind == "crc_error" and not 0 <= event.get("pair", -1) < link.PAIRS:
        raise CaseError(f"event {event} needs a pair 0..15")
    if kind in ("stop_clock", "stall") and not event.get("us", 0) > 0:
        raise CaseError(f"event {event} needs a duration in us")
    if kind == "reset" and event.get("domain") not in DOMAINS:
        raise CaseError(f"event {event} needs a domain of {DOMAINS}")
    if kind == "tables" and event.get("action") not in ("open", "close"):
        raise CaseError(f"event {event} needs an action open or close")
    if kind == "record_hold" and not event.get("us", 0) > 0:
        raise CaseError(f"event {event} needs a duration in us")
    if kind not in ("crc_error", "stop_clock", "reset", "stall", "tables", "record_hold",
                    "grant", "poll", *CALIBRATION_EVENTS):
        raise CaseError(f"unknown event type in {event}")
    if kind == "record_hold" and items[frame].band:
        raise CaseError(f"event {event}: a record hold in a band is not modelled")
    if kind == "record_hold":
        check_record_hold(event, case)

    # Lists committed before a tx reset must already be out, because the reset
    # drops them and the drop depends on link timing. While the tables stay
    # requested no item is planned, and each list of three words is out a few
    # microseconds after its item.
    clear_us = OPEN_CLEAR_US if case["request_first"] else TX_CLEAR_US
    if kind == "reset" and event["domain"] == "tx" and frame > 0 and line * LINE_US < clear_us:
        raise CaseError(f"event {event} may flush the previous list, move it past line "
                        f"{int(clear_us / LINE_US) + 1}")


def camera_of(case):
    return synth.Camera(photons=case["photons"], background=case["background"],
                        read_noise=case["read_noise"], gain=case["gain"])


def loading_of(case, rng):
    loading = synth.make_loading(case["rows"], case["fill"], rng)
    return apply_regions(loading, case["loading"], rng)


def apply_regions(loading, regions, rng):
    rows = loading.shape[0]

    # regions override the fill in order
    for region in regions:
        first_row, last_row = region.get("rows", [0, rows - 1])
        first_col, last_col = region.get("cols", [0, GRID - 1])
        last_row = min(last_row, rows - 1)
        if first_row > last_row:
            continue
        area = loading[first_row:last_row + 1, first_col:last_col + 1]
        if "sites" in region:
            area[:] = False
            for i, j in region["sites"]:
                if first_row <= i <= last_row and first_col <= j <= last_col:
                    loading[i, j] = True
        elif "count" in region:
            area[:] = False
            for row in area:
                row[rng.choice(row.size, region["count"], replace=False)] = True
        else:
            area[:] = rng.random(area.shape) < region.get("fill", 1.0)
    return loading


# BANDS
# A case is a sequence of items, each with its own folder frame_NNN, and
# "frames" counts them all. An item is a frame unless it is a band:
#
#   head_first  head frame number of item 0, item f has head_first + f.
#               A frame sends it in 11 bits and a band in 4 (default 0).
#   repair      {"spare": s, "loss": p} defaults for every band. Without
#               "bands", every odd item is a band of the frame before it.
#               spare is the site rows each side of the target (default 8),
#               loss the chance that a move loses its atom (default 0).
#   bands       list of items that are bands, each {"frame": f} with any of
#               b          first site row (default r0 - spare, at least 0)
#               rows       Rb, the band's site rows (default up to
#                          r0 + H + spare, at most row 99)
#               lines      lines sent (default 12 Rb + 4)
#               spare, loss as in repair
#               fill, loading  an explicit true loading of the whole
#                          100x100 grid, as the case keys of that name
#
# The default b and Rb follow the case's initial target. Without fill or
# loading, the truth of a band is the truth of the item before it after
# that item's list (if OK) has been carried out on it (replay.carry_out).

BAND_KEYS = ("head_first", "repair", "bands")
BAND_ITEM_KEYS = {"frame", "b", "rows", "lines", "spare", "loss", "fill", "loading"}


@dataclass
class Item:
    band: bool = False
    lines: int = 0
    band_row: int = 0
    loss: float = 0.0
    loading: list = None
    fill: float = None


def case_items(case):
    items = [Item(lines=case["lines"]) for _ in range(case["frames"])]
    repair = case.get("repair")
    entries = case.get("bands")
    if repair is None and entries is None:
        return items
    repair = dict(repair or {})
    unknown = set(repair) - {"spare", "loss"}
    if unknown:
        raise CaseError(f"repair takes spare and loss, not {sorted(unknown)}")
    if entries is None:
        entries = [{"frame": f} for f in range(1, case["frames"], 2)]

    r0, _, height, _ = case["target"]
    for entry in entries:
        f = entry.get("frame")
        if set(entry) - BAND_ITEM_KEYS:
            raise CaseError(f"band {entry}: unknown keys {sorted(set(entry) - BAND_ITEM_KEYS)}")
        if not (isinstance(f, int) and 0 <= f < case["frames"]) or items[f].band:
            raise CaseError(f"band {entry} names no frame of the case, or one twice")
        spare = entry.get("spare", repair.get("spare", planner.SPARE_ROWS))
        loss = entry.get("loss", repair.get("loss", 0.0))
        band_row = entry.get("b", max(0, r0 - spare))
        rows = entry.get("rows", min(GRID, r0 + height + spare) - band_row)
        lines = entry.get("lines", link.band_lines(rows))
        if not (isinstance(rows, int) and rows >= 0):
            raise CaseError(f"band {entry}: rows must be a count of site rows")
        if not (isinstance(band_row, int) and 0 <= band_row <= 0x7F):
            raise CaseError(f"band {entry}: b must fit HDR0 bits 10:4")
        if not (isinstance(lines, int) and 1 <= lines <= LINE_MAX):
            raise CaseError(f"band {entry}: lines must lie in 1..{LINE_MAX}")
        if not (0 <= spare and 0.0 <= loss <= 1.0):
            raise CaseError(f"band {entry}: spare or loss out of range")
        explicit = "fill" in entry or "loading" in entry
        if not explicit and f == 0:
            raise CaseError(f"band {entry} needs a fill or loading, having no item before it")
        items[f] = Item(band=True, lines=lines, band_row=band_row, loss=loss,
                        loading=entry.get("loading", []) if explicit else None,
                        fill=entry.get("fill", case["fill"]) if explicit else None)
    return items


def band_truth(case, item, rng, loop_rng, previous):
    if item.loading is not None:
        loading = synth.make_loading(GRID, item.fill, rng)
        return apply_regions(loading, item.loading, rng), None
    truth, words = previous
    return carry_out(truth, words, item.loss, loop_rng)


# FRAME STATUS

@dataclass
class FrameOutcome:
    number: int = 0
    status: int = planner.STATUS_OK
    detected: bool = True
    target: tuple = ()
    thresholds_from: int = -1
    band: bool = False
    band_row: int = 0
    rows_recorded: int = 0
    start_lost: bool = False

    # A plan reset inside a band takes the band's start with it, so its
    # ABORTED list cannot be marked as a band's.
    def list_words(self, status, plan=None):
        marked = self.band and not self.start_lost
        return planner.list_words(self.number, status, plan, repair=marked,
                                  band_row=self.band_row if marked else 0)


def frame_outcomes(case, items=None):
    items = items or case_items(case)
    indexed = list(enumerate(case["events"]))
    by_frame = {f: sorted((item for item in indexed if item[1]["frame"] == f),
                          key=lambda item: item[1]["line"]) for f in range(case["frames"])}
    counter = 0
    open_request = case["request_first"]
    pending_target = tuple(case["target"])
    pending_thresholds = -1
    target = tuple(case["target"])
    thresholds_from = -1
    outcomes = []

    for f in range(case["frames"]):
        if f in record.pix_resets_before(case):
            counter = 0
            open_request = False

        # frame start latches the tables state and the target
        started_open = open_request
        if not open_request:
            target, thresholds_from = pending_target, pending_thresholds
        outcome = FrameOutcome(number=counter, target=target, thresholds_from=thresholds_from)
        counter = (counter + 1) & 0xFFFF

        aborted = cut_before(case, f) or list_reset_before(case, f)
        outcome.start_lost = cut_before(case, f, "plan")
        poisoned = False
        for index, event in by_frame[f]:
            kind = event["type"]
            if "list_words" in event:
                continue
            if kind == "record_hold":
                continue
            if kind == "grant":
                pending_thresholds = index
                continue
            if kind == "reset" and reset_after_item(event, items[f]):
                if event["domain"] == "pix":
                    counter = 0
                    open_request = event.get("request", False)
                continue
            if kind == "tables":
                if event["action"] == "open":
                    open_request = True
                else:
                    open_request = False
                if "target" in event:
                    pending_target = tuple(event["target"])
                if "threshold_seed" in event:
                    pending_thresholds = index
                continue
            if aborted:
                continue
            if kind == "stop_clock":
                aborted = True
            elif kind == "reset" and event["domain"] in ABORTING_DOMAINS:
                aborted = True
                outcome.start_lost = event["domain"] == "plan"
                if event["domain"] == "pix":
                    counter = 0
                    open_request = False
            elif kind == "crc_error":
                poisoned = True

        item = items[f]
        band = (item.band_row, item.lines) if item.band else None
        outcome.status = planner.list_status(target, aborted, poisoned, started_open, band)
        outcome.detected = outcome.status in (planner.STATUS_OK, planner.STATUS_BAD_TARGET,
                                              planner.STATUS_BAD_BAND)
        outcome.band = item.band
        outcome.band_row = item.band_row
        outcome.rows_recorded = (planner.band_rows_recorded(item.band_row, item.lines)
                                 if item.band else case["rows"])
        outcomes.append(outcome)
    return outcomes


def check_queue(case, lists):
    # Without stalls the queue drains faster than any frame fills it. With
    # stalls we only accept cases whose lists all fit the queue together,
    # unless every stall names the frames that may overrun.
    stalls = [e for e in case["events"] if e["type"] == "stall" and "overrun" not in e]
    total = sum(len(words) for words in lists)
    if stalls and total > QUEUE_WORDS:
        raise CaseError(f"{total} list words with stalls may overrun the queue,"
                        " which the model does not predict")


# HEAD
# Every pair has its own skew, a lag behind the common bit boundary, which
# may change from frame to frame. A skew may fall by less than a bit minus
# twice the jitter between frames, or the head would reorder two edges.

SKEW_MAX_PS = 6000.0


def head_skews(case):
    jitter = case["jitter"]
    if not 0 <= jitter <= BIT_PS / 4:
        raise CaseError("jitter must lie in 0 to a quarter bit")
    frames, pairs = case["frames"], link.PAIRS
    table = case["skew"]
    if table is None:
        table = [[12.0 * p for p in range(pairs)]]
    elif table and not isinstance(table[0], list):
        table = [table]
    if not table:
        raise CaseError("skew needs at least one row")
    for row in table:
        if len(row) != pairs or not all(0 <= s <= SKEW_MAX_PS for s in row):
            raise CaseError(f"skew rows need {pairs} values in 0..{SKEW_MAX_PS:.0f} ps")
    skews = np.array([table[min(f, len(table) - 1)] for f in range(frames)], dtype=float)

    walk = case["skew_walk"]
    if walk is not None:
        step, low, high = (float(walk.get(key, -1)) for key in ("step", "low", "high"))
        if not (len(table) == 1 and step > 0 and 0 <= low < high <= SKEW_MAX_PS):
            raise CaseError("skew_walk needs step, low and high, and one skew row")
        if not ((skews[0] >= low) & (skews[0] <= high)).all():
            raise CaseError("the skews must start inside the walk's bounds")
        rng = np.random.default_rng([case["seed"], 7])
        for f in range(1, frames):
            moved = skews[f - 1] + rng.uniform(-step, step, pairs)
            moved = np.where(moved < low, 2 * low - moved, moved)
            skews[f] = np.where(moved > high, 2 * high - moved, moved)

    drop = (skews[:-1] - skews[1:]).max(initial=0.0)
    if drop >= BIT_PS - 2 * jitter:
        raise CaseError(f"a skew falls by {drop:.0f} ps between frames")
    return skews


def write_head(case, folder):
    with open(os.path.join(folder, "jitter.txt"), "w") as handle:
        handle.write(f"{case['jitter']:.1f}\n")
    for f, row in enumerate(head_skews(case)):
        frame_folder = os.path.join(folder, f"frame_{f:03d}")
        with open(os.path.join(frame_folder, "skew.txt"), "w") as handle:
            handle.write("".join(f"{s:.1f}\n" for s in row))


# STALL OVERRUN
# A stall may give a duration in frame periods. One with an overrun key lets
# the lists written while it is held, or while the queue drains after it, be
# sent as OVERRUN instead. A full queue drains within DRAIN_US at the test
# controller's slowest sweep pace.

DRAIN_US = 2000.0


def frame_period_us(case):
    return case["lines"] * LINE_US + case["gap"] * SYMBOL_US


def check_stall(event, case):
    if "periods" in event:
        if not event["periods"] > 0:
            raise CaseError(f"event {event} needs a positive number of periods")
        event["us"] = round(event["periods"] * frame_period_us(case), 1)
    if event.get("overrun", "allowed") not in ("allowed", "required"):
        raise CaseError(f"event {event}: overrun is allowed or required")


def item_starts(case):
    items = case_items(case)
    if not any(item.band for item in items) and not case["gaps"]:
        period = frame_period_us(case)
        return [f * period for f in range(case["frames"] + 1)]
    starts = [0.0]
    for f, item in enumerate(items):
        starts.append(starts[-1] + item.lines * LINE_US + gap_of(case, f) * SYMBOL_US)
    return starts


def overrun_windows(case):
    starts = item_starts(case)
    windows = []
    for event in case["events"]:
        if event["type"] != "stall" or "overrun" not in event:
            continue
        start = starts[event["frame"]] + case["gap"] * SYMBOL_US + event["line"] * LINE_US
        end = start + event["us"] + DRAIN_US
        frames = [f for f in range(case["frames"])
                  if starts[f] < end and starts[f + 1] + TX_CLEAR_US > start]
        windows.append((frames[0], frames[-1], event["overrun"] == "required"))
    return windows


def write_overrun(case, folder, outcomes, lists):
    windows = overrun_windows(case)
    if not windows:
        return
    for first, last, required in windows:
        words = sum(len(lists[f]) - 3 for f in range(first, last + 1))
        if required and words <= QUEUE_WORDS:
            raise CaseError(f"frames {first} to {last} hold {words} moves, which cannot"
                            " overrun the queue")
        for f in range(first, last + 1):
            if outcomes[f].status == planner.STATUS_OK and len(lists[f]) > 3:
                write_lines(os.path.join(folder, f"frame_{f:03d}", "overrun.hex"),
                            outcomes[f].list_words(planner.STATUS_OVERRUN), 8)
    with open(os.path.join(folder, "overrun.txt"), "w") as handle:
        handle.write("".join(f"{first} {last} {int(required)}\n"
                             for first, last, required in windows))


# RESET ON THE WIRES
# A tx or plan reset given by list_words fires once the controller has taken
# that many words of the frame's list. A tx reset loses the cut list. After a
# plan reset the cut list may be lost or sent whole, but never with other
# moves. The next frame, which the planner has open by then, is ABORTED. No
# stall or other event may touch the two frames, so no committed list waits
# behind the cut one.

CUT_MARGIN = 100


def check_list_reset(event, case):
    frame, words = event.get("frame"), event.get("list_words")
    if event.get("domain") not in ("tx", "plan"):
        raise CaseError(f"event {event}: only a tx or plan reset can fire on list words")
    if not (isinstance(frame, int) and 0 <= frame < case["frames"] - 1):
        raise CaseError(f"event {event} needs a frame with a later frame")
    if not (isinstance(words, int) and words >= 1):
        raise CaseError(f"event {event} needs list_words of at least 1")
    event["line"] = -1
    for other in case["events"]:
        if (other is not event and other.get("type") != "tables"
                and other.get("frame") in (frame, frame + 1)):
            raise CaseError(f"event {other} falls on the frames of {event}")


def cut_before(case, f, domain=None):
    return any(event["type"] == "reset" and "list_words" in event and event["frame"] == f - 1
               and domain in (None, event["domain"]) for event in case["events"])


def write_cuts(case, folder, lists):
    for event in case["events"]:
        if event["type"] != "reset" or "list_words" not in event:
            continue
        f, words = event["frame"], event["list_words"]
        if words + CUT_MARGIN > len(lists[f]):
            raise CaseError(f"frame {f} sends {len(lists[f])} words, too few to cut after {words}")
        name = "cut.txt" if event["domain"] == "tx" else "plan_cut.txt"
        with open(os.path.join(folder, f"frame_{f:03d}", name), "w") as handle:
            handle.write(f"{words}\n")


# LISTS A PLAN RESET MAY DROP
# A plan reset empties the move queue and the descriptor FIFO, so a list
# committed before it and not yet sent whole may be lost. Which lists are
# still queued depends on the link, so a plan reset given by line names them
# in may_drop. Such a list is either lost, with no valid trailer 1, or sent
# whole as the model has it.

def check_may_drop(event, case, items):
    frames = event["may_drop"]
    if (event.get("type") != "reset" or event.get("domain") not in ("plan", "pix")
            or "list_words" in event):
        raise CaseError(f"event {event}: may_drop belongs to a plan or pix reset given by line")
    last = event.get("frame", 0)
    if not (0 <= last < len(items) and reset_after_item(event, items[last])):
        last -= 1
    if not (isinstance(frames, list) and frames
            and all(isinstance(f, int) and 0 <= f <= last for f in frames)):
        raise CaseError(f"event {event}: may_drop lists frames that ended before the reset")


def droppable_frames(case):
    frames = set()
    for event in case["events"]:
        frames.update(event.get("may_drop", []))
        if event["type"] == "reset" and "list_words" in event and event["domain"] == "plan":
            frames.add(event["frame"])
    return frames


def write_droppable(case, folder):
    for f in sorted(droppable_frames(case)):
        with open(os.path.join(folder, f"frame_{f:03d}", "may_drop.txt"), "w") as handle:
            handle.write("1\n")


# FRAMES FASTER THAN THE PLAN
# Items that come faster than the planner takes them wait as tokens, and a
# row that finds the token queue busy is dropped, which ends its frame
# ABORTED. Which frames lose rows depends on the planner's timing, so
# may_abort [first, last] lets each of those items send its ABORTED list
# instead of the model's. A record of such an item may also close ABORTED,
# when its list comes after the second item start behind it. frame_results
# false leaves out the FRAME_STATUS and DRIFT reads after each item, which
# cannot pair the two registers of items that come faster than the host
# polls. crop_drops gives the CROP_DROPS expected after the last item.

def check_fast_frames(case):
    window = case["may_abort"]
    if window is not None and not (
            isinstance(window, list) and len(window) == 2
            and all(isinstance(f, int) for f in window)
            and 0 <= window[0] <= window[1] < case["frames"]):
        raise CaseError("may_abort must be [first, last] of the case's items")
    if not isinstance(case["frame_results"], bool):
        raise CaseError("frame_results must be true or false")
    drops = case["crop_drops"]
    if drops is not None and not (isinstance(drops, int) and 0 <= drops <= 0xFFFF):
        raise CaseError("crop_drops must be a count of 0 to 65535")


# A tx or plan reset that after_us puts past an item's last line can still
# find the item open at the planner, because its end token trails the last
# pixel, so that item may come ABORTED as well.
def may_abort(case, f):
    window = case["may_abort"]
    items = case_items(case)
    trailing = any(event["type"] == "reset" and event["frame"] == f
                   and event.get("domain") in ("tx", "plan") and "after_us" in event
                   and reset_after_item(event, items[f]) for event in case["events"])
    return trailing or window is not None and window[0] <= f <= window[1]


# A record that closes before its list came has no target word (word 4).
def write_aborted(case, folder, outcome, hdr0, lines):
    words = outcome.list_words(planner.STATUS_ABORTED)
    mask = list(record.SUMMARY_ABORTED_MASK)
    mask[4] = 0
    summary = record.summary(planner.STATUS_ABORTED, 0, outcome.rows_recorded, outcome.number,
                             0, 0, 0, 0, case["x0"], case["y0"], case["hist_shift"],
                             outcome.target, hdr0, lines, band=outcome.band,
                             band_row=outcome.band_row)
    write_lines(os.path.join(folder, "aborted.hex"), words, 8)
    write_lines(os.path.join(folder, "aborted_summary.hex"), summary, 8)
    write_lines(os.path.join(folder, "aborted_mask.hex"), mask, 8)


# PLAN RESET IN A RECORD LIST
# A list_reset holds the list stream once list_words words of the frame's
# list (its header first) have entered the record, and then resets the plan
# domain. The record closes as ABORTED with those words, while the list on
# the link is the model's. The reset lands while the next frame is open at
# the planner, so that frame is ABORTED. No other event may touch the two
# frames.

def check_plan_list_reset(event, case):
    frame, words = event.get("frame"), event.get("list_words")
    if not (isinstance(frame, int) and 0 <= frame < case["frames"] - 1):
        raise CaseError(f"event {event} needs a frame with a later frame")
    if not (isinstance(words, int) and words >= 2):
        raise CaseError(f"event {event} needs list_words of at least 2")
    event["line"] = -1
    for other in case["events"]:
        if (other is not event and other.get("type") != "tables"
                and other.get("frame") in (frame, frame + 1)):
            raise CaseError(f"event {other} falls on the frames of {event}")


def list_reset_words(case, f):
    for event in case["events"]:
        if event["type"] == "list_reset" and event["frame"] == f:
            return event["list_words"]
    return 0


def list_reset_before(case, f):
    return f > 0 and list_reset_words(case, f - 1) > 0


# ITEM GAPS
# gaps gives some items a TRAIN gap of their own, by item index, in place of
# gap. The symbol files carry each item's gap in front of its line 0.

def check_gaps(case):
    gaps = case["gaps"]
    if not isinstance(gaps, dict):
        raise CaseError("gaps maps item indices to TRAIN symbols")
    for key, symbols in gaps.items():
        if not (key.isdigit() and int(key) < case["frames"]):
            raise CaseError(f"gaps names no item of the case: {key}")
        if not (isinstance(symbols, int) and symbols >= link.TRAIN_MIN):
            raise CaseError(f"gap of item {key} must be at least {link.TRAIN_MIN} TRAIN symbols")


def gap_of(case, f):
    return case["gaps"].get(str(f), case["gap"])


# RESET BETWEEN ITEMS
# A plan, pix or tx reset may be written after_us microseconds after the
# start of its line. One that falls past the item's last line aborts nothing,
# and a pix reset there restarts the numbering and closes the tables for the
# next item, unless it carries request (TABLES HELD OPEN). It must be over
# RESET_CLEAR_US before the next item's line 0, which covers a host read that
# holds the bridge and the reset itself.

RESET_CLEAR_US = 30.0


def reset_time_us(event):
    return event["line"] * LINE_US + event.get("after_us", 0.0)


def reset_after_item(event, item):
    return reset_time_us(event) >= item.lines * LINE_US


def check_reset_after(event, case, items):
    after = event["after_us"]
    if event.get("domain") not in ("plan", "pix", "tx") or "list_words" in event:
        raise CaseError(f"event {event}: after_us belongs to a plan, pix or tx reset given by"
                        " line")
    if not (isinstance(after, (int, float)) and after >= 0):
        raise CaseError(f"event {event}: after_us must be a time in us")
    f = event.get("frame")
    if not (isinstance(f, int) and 0 <= f < case["frames"]) or event.get("hold_next"):
        return
    if f + 1 < case["frames"]:
        next_start = items[f].lines * LINE_US + gap_of(case, f + 1) * SYMBOL_US
        if reset_time_us(event) + RESET_CLEAR_US > next_start:
            raise CaseError(f"event {event} is not over {RESET_CLEAR_US:.0f} us before the"
                            " next item's line 0")


# HEAD HELD BY A RESET
# A reset that carries hold_next keeps the head sending TRAIN after its item
# until DOMAIN_STATUS shows the domain out of reset. The next item then
# starts with its own gap, so the clearance of a reset between items does
# not apply to it.

def check_hold_next(event, case):
    f = event.get("frame")
    if event["hold_next"] is not True:
        raise CaseError(f"event {event}: hold_next is true or absent")
    if event.get("domain") not in ABORTING_DOMAINS or "list_words" in event:
        raise CaseError(f"event {event}: hold_next belongs to an rx, pix, plan or tx reset"
                        " given by line")
    if event.get("request"):
        raise CaseError(f"event {event}: hold_next and request do not mix")
    if not (isinstance(f, int) and 0 <= f < case["frames"] - 1):
        raise CaseError(f"event {event}: hold_next needs an item after the reset's")


# GRANT
# A grant event asks for the tables at the start of its line and polls
# TABLES every poll_us (0.5 us) until bit 1 shows. The host then writes
# threshold to THRESHOLD of site [i, j] and closes the tables again, so that
# the next frame starts closed with that threshold. The event's frame must be
# an OK frame whose list the write changes, so that a write accepted before
# that frame's first occupancy row shows in its list. The grant itself is
# timed by the testbench, which fails a case whose next frame starts before
# the tables are closed again.

THRESHOLD_MIN = -(1 << 26)
THRESHOLD_MAX = (1 << 26) - 1


def check_grant(event, case):
    site = event.get("site")
    value = event.get("threshold")
    if any(other["type"] == "tables" for other in case["events"]):
        raise CaseError(f"event {event}: a grant and a tables event do not mix")
    if not (isinstance(site, list) and len(site) == 2
            and 0 <= site[0] < case["rows"] and 0 <= site[1] < GRID):
        raise CaseError(f"event {event} needs a site [i, j] of the frame's rows")
    if not (isinstance(value, int) and THRESHOLD_MIN <= value <= THRESHOLD_MAX):
        raise CaseError(f"event {event} needs a 27-bit threshold")
    if not event.get("poll_us", 0.5) > 0:
        raise CaseError(f"event {event}: poll_us must be positive")
    for other in case["events"]:
        if (other is not event and other.get("frame") == event.get("frame")
                and other.get("line", -1) >= event.get("line", 0)):
            raise CaseError(f"event {other} falls on the frame of {event} after it")


def grant_thresholds(case, base):
    sets = {}
    current = base
    ordered = sorted((event["frame"], event["line"], index)
                     for index, event in enumerate(case["events"]) if event["type"] == "grant")
    for _, _, index in ordered:
        event = case["events"][index]
        current = current.copy()
        current[event["site"][0], event["site"][1]] = event["threshold"]
        sets[index] = current
    return sets


def check_grant_site(case, f, occ, target, plan):
    for event in case["events"]:
        if event["type"] != "grant" or event["frame"] != f:
            continue
        i, j = event["site"]
        if not occ[i, j]:
            raise CaseError(f"event {event}: site ({i}, {j}) holds no atom in frame {f}")
        changed = occ.copy()
        changed[i, j] = False
        before = planner.list_words(f, planner.STATUS_OK, plan)
        if planner.list_words(f, planner.STATUS_OK, planner.plan(changed, target)) == before:
            raise CaseError(f"event {event}: the list of frame {f} does not depend on"
                            f" site ({i}, {j})")


def check_grant_frames(case, outcomes):
    for event in case["events"]:
        outcome = outcomes[event["frame"]] if event["type"] == "grant" else None
        if outcome is not None and (outcome.band or outcome.status != planner.STATUS_OK):
            raise CaseError(f"event {event} falls on a band or on a frame that is not planned")


# TABLES HELD OPEN
# With request_first the host writes 1 to TABLES after loading the tables,
# before the first item, and reads TABLES once. A pix reset between items
# that carries request writes it again once pix answers. Such a case keeps
# the tables requested to its end, so every item starts open and is sent as
# TABLES_OPEN, and the grant must hold throughout. A poll event reads TABLES
# and writes the site's own threshold back, in turn and back to back, from
# the start of its line to after_us after the item's last pixel.

def check_poll(event, case):
    site = event.get("site")
    after = event.get("after_us")
    if not (isinstance(site, list) and len(site) == 2
            and 0 <= site[0] < case["rows"] and 0 <= site[1] < GRID):
        raise CaseError(f"event {event} needs a site [i, j] of the frame's rows")
    if not (isinstance(after, (int, float)) and after >= 0):
        raise CaseError(f"event {event}: after_us must be a time in us")


def check_requests(case, items):
    if not isinstance(case["request_first"], bool):
        raise CaseError("request_first must be true or false")
    for event in case["events"]:
        kind, f = event["type"], event["frame"]
        pix_between = (kind == "reset" and event["domain"] == "pix"
                       and reset_after_item(event, items[f]))
        if event.get("request", False) not in (True, False) or (
                event.get("request") and not pix_between):
            raise CaseError(f"event {event}: request belongs to a pix reset after its item")
        if not case["request_first"]:
            if kind == "poll" or event.get("request"):
                raise CaseError(f"event {event} needs request_first")
            continue
        if kind in ("tables", "grant"):
            raise CaseError(f"event {event}: request_first keeps the tables requested")
        if kind == "reset" and event["domain"] == "pix" and not event.get("request"):
            raise CaseError(f"event {event} would close the tables, so it must fall after"
                            " its item and carry request")
        polls_end = max((items[f].lines * LINE_US + other["after_us"]
                         for other in case["events"]
                         if other["type"] == "poll" and other["frame"] == f), default=0.0)
        if pix_between and reset_time_us(event) < polls_end:
            raise CaseError(f"event {event} falls inside a poll of its item")


# CALIBRATION
# The bring-up figures of a case: the plusargs that set up the pad and SDRAM
# models, and what the image must find. The testbench reads them from the
# plusargs that run_cases.py makes of this key.
#
#   plusargs       model plusargs, for example +iddr_reverse, +delayf_tap_ps=20,
#                  +delayf_reverse=u_rx., +sdram_board_ps=7000
#   bit_order      "assumed" or "reversed", read in BIT_ORDER
#   delay_sense    "assumed" or "reversed", read in DELAY_SENSE
#   mem_sense      "assumed" or "reversed", read in CALIBRATION[3]
#   bit_width      [low, high] of the measured width, or "host" when no pair
#                  can measure it and the host width 67 is in use
#   outcome        "pass" or "fail" of the SDRAM calibration after power-up
#   reset_in_sweep a mem reset while the power-up sweep runs
#   error_pairs    ERROR_PAIRS expected after the last frame
#   clock_delay    CLOCK_DELAY written and read back before the first frame
#
# A failed calibration records nothing until a capture event sets both parts.
# A recalibrate event must fall in the last frame, so that no frame starts
# while it runs and every frame keeps its record.

CALIBRATION_KEYS = {"plusargs", "bit_order", "delay_sense", "mem_sense", "bit_width",
                    "outcome", "reset_in_sweep", "error_pairs", "clock_delay"}
CALIBRATION_EVENTS = ("test_mode", "recalibrate", "usb_stop", "capture")
SENSES = ("assumed", "reversed")


def check_calibration(case):
    settings = case["calibration"]
    if settings is None:
        return
    if not isinstance(settings, dict) or set(settings) - CALIBRATION_KEYS:
        raise CaseError(f"calibration takes {sorted(CALIBRATION_KEYS)}")
    plusargs = settings.get("plusargs", [])
    if not all(isinstance(arg, str) and arg.startswith("+") and " " not in arg
               for arg in plusargs):
        raise CaseError("calibration plusargs must be strings starting with +, without spaces")
    for key in ("bit_order", "delay_sense", "mem_sense"):
        if settings.get(key, "assumed") not in SENSES:
            raise CaseError(f"calibration {key} must be one of {SENSES}")
    width = settings.get("bit_width", "host")
    if width != "host" and not (isinstance(width, list) and len(width) == 2
                                and 40 <= width[0] <= width[1] <= 100):
        raise CaseError("calibration bit_width is host or [low, high] within 40..100")
    if settings.get("outcome", "pass") not in ("pass", "fail"):
        raise CaseError("calibration outcome is pass or fail")
    if not all(isinstance(p, int) and 0 <= p < link.PAIRS
               for p in settings.get("error_pairs", [])):
        raise CaseError("calibration error_pairs lists pairs 0..15")
    if not 0 <= settings.get("clock_delay", 33) <= 127:
        raise CaseError("calibration clock_delay must lie in 0..127")


def check_calibration_event(event, case):
    kind = event["type"]
    if case["calibration"] is None:
        raise CaseError(f"event {event} needs the calibration key")
    if kind in ("test_mode", "usb_stop") and not event.get("us", 0) > 0:
        raise CaseError(f"event {event} needs a duration in us")
    if kind == "usb_stop" and event.get("action", "idle") not in ("idle", "read"):
        raise CaseError(f"event {event}: action is idle or read")
    if kind == "recalibrate" and event.get("frame") != case["frames"] - 1:
        raise CaseError(f"event {event} must fall in the last frame")
    if kind == "capture" and not (0 <= event.get("tap", -1) <= 127
                                  and event.get("edge", -1) in (0, 1)):
        raise CaseError(f"event {event} needs tap 0..127 and edge 0 or 1")


# Frames recorded. After a failed calibration nothing is recorded until a
# host CAPTURE write, and the frame during which it lands is lost too.
def recorded_frames(case):
    settings = case["calibration"] or {}
    if settings.get("outcome", "pass") == "pass":
        return [True] * case["frames"]
    writes = [event["frame"] for event in case["events"] if event["type"] == "capture"]
    first = min(writes) + 1 if writes else case["frames"]
    return [f >= first for f in range(case["frames"])]


# RECORD HOLD
# A record_hold forces the staging FIFO full for us microseconds from the
# start of a line. The pix record unit keeps four occupancy rows, so a hold
# across six or more row ends loses rows and marks the frame incomplete.
# Shorter holds are refused, because whether they lose a row depends on how
# long the merger's backlog delays the rows after the release. The hold must
# end 100 us before the frame does, so that the backlog drains inside it.

ROW_QUEUE = 4
HOLD_DRAIN_US = 100.0


def held_rows(event, case):
    start = event["line"] * LINE_US
    end = start + event["us"]
    ends = [(case["y0"] + 12 * i + 15) * LINE_US for i in range(case["rows"])]
    return sum(start <= t < end for t in ends)


def check_record_hold(event, case):
    if held_rows(event, case) < ROW_QUEUE + 2:
        raise CaseError(f"event {event} holds {held_rows(event, case)} row ends,"
                        f" fewer than {ROW_QUEUE + 2}")
    if event["line"] * LINE_US + event["us"] + HOLD_DRAIN_US > case["lines"] * LINE_US:
        raise CaseError(f"event {event} ends less than {HOLD_DRAIN_US:.0f} us before its frame")
    for other in case["events"]:
        if other is not event and other.get("frame") == event["frame"]:
            raise CaseError(f"event {other} falls on the frame of {event}")


def held_frames(case):
    return {event["frame"] for event in case["events"] if event["type"] == "record_hold"}


# OUTPUT

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        handle.write("".join(f"{int(v):0{digits}x}\n" for v in values))


def write_bits(path, occ):
    with open(path, "w") as handle:
        for row in occ:
            value = sum(1 << int(j) for j in np.flatnonzero(row))
            handle.write(f"{value:025x}\n")


# RECORD
# The expected record of each frame, as the host reads it: the header with
# its slot and sequence, the summary with a mask of the bits that depend on
# timing, and the areas that the frame writes. Areas a frame does not write
# have no file.
def record_positions(case):
    if case["record_slots"] not in (2, record.SLOTS):
        raise CaseError("record_slots must be 2 or 96")
    if case["record_scenario"] not in record.SCENARIOS:
        raise CaseError(f"record_scenario must be one of {sorted(record.SCENARIOS)}")
    return record.ring_positions(recorded_frames(case), case["record_slots"])


def write_record(folder, case, f, outcome, position, frame, words, plan, detection, hdr0,
                 lines):
    if position is None:
        with open(os.path.join(folder, "record.txt"), "w") as handle:
            handle.write("none 0 0\n")
    slot, sequence = position or (0, 0)
    status = outcome.status
    abandoned = f in record.abandoned_frames(case)
    mark = record.MARK_OPEN if abandoned else record.MARK_CLOSED
    rows = outcome.rows_recorded

    drift_x = drift_y = drift_valid = 0
    if detection is not None:
        drift_x, drift_y, drift_valid = detection[2]
    mask = record.SUMMARY_FULL_MASK
    if status == planner.STATUS_ABORTED:
        mask = record.SUMMARY_ABORTED_MASK
    elif status == planner.STATUS_POISONED:
        mask = record.SUMMARY_POISONED_MASK
    elif status == planner.STATUS_TABLES_OPEN:
        mask = record.SUMMARY_TABLES_OPEN_MASK
    moves = len(words) - 3
    holes = plan.holes if plan is not None else 0
    held = f in held_frames(case)
    cut = list_reset_words(case, f)
    summary = record.summary(planner.STATUS_ABORTED if cut else status, drift_valid, rows,
                             outcome.number, drift_x, drift_y, 0 if cut else moves,
                             0 if cut else holes, case["x0"], case["y0"], case["hist_shift"],
                             outcome.target, hdr0, lines, incomplete=held,
                             band=outcome.band, band_row=outcome.band_row)

    if position is not None:
        with open(os.path.join(folder, "record.txt"), "w") as handle:
            handle.write(f"{'open' if abandoned else 'closed'} {slot} {sequence}\n")
    write_lines(os.path.join(folder, "header.hex"),
                record.header(outcome.number, slot, sequence, mark), 8)
    write_lines(os.path.join(folder, "summary.hex"), summary, 8)
    write_lines(os.path.join(folder, "mask.hex"), mask, 8)

    # a list cut by a plan reset, and a frame that loses entries to a hold
    if cut:
        if cut >= len(words) - 1:
            raise CaseError(f"frame {f} sends {len(words)} words, too few to cut after {cut}")
        write_lines(os.path.join(folder, "record_moves.hex"),
                    list(words[:cut]) + [0] * (len(words) - cut), 8)
        with open(os.path.join(folder, "list_cut.txt"), "w") as handle:
            handle.write(f"{cut}\n")
    if held:
        with open(os.path.join(folder, "held.txt"), "w") as handle:
            handle.write("1\n")

    # areas of a frame that ran to its end
    if status in (planner.STATUS_ABORTED, planner.STATUS_POISONED):
        return
    if detection is not None:
        occ, sums, _ = detection
        hist = detector.histogram(sums, case["hist_shift"])
    else:
        occ = np.zeros((GRID if outcome.band else rows, GRID), dtype=bool)
        hist = np.zeros(detector.HIST_BINS, dtype=np.int64)
    write_lines(os.path.join(folder, "histogram.hex"), hist, 8)

    # A band writes only its rows b to b + n - 1, which the testbench reads
    # from their own offsets. A band without rows has no such areas.
    if outcome.band:
        crop_data = detector.crops(frame, case["x0"], 0, rows)
        (_, occupancy), (_, crop_data) = record.band_areas(occ, crop_data, outcome.band_row)
        occ_words = record.words_of(occupancy)
    else:
        crop_data = detector.crops(frame, case["x0"], case["y0"], rows)
        occ_words = record.words_of(record.occupancy_bytes(occ))[:4 * rows]
    if rows:
        write_lines(os.path.join(folder, "occupancy.hex"), occ_words, 8)
        write_lines(os.path.join(folder, "crops.hex"), record.words_of(crop_data), 8)


def synthesize(case, item, rng, loop_rng, bias, camera, previous):
    if not item.band:
        truth = loading_of(case, rng)
        shift = tuple(rng.uniform(-case["drift"], case["drift"], 2))
        image = synth.synth_frame(truth, item.lines, case["x0"], case["y0"], bias, rng,
                                  camera, shift)
        return truth, image, None
    truth, carried = band_truth(case, item, rng, loop_rng, previous)
    shift = tuple(rng.uniform(-case["drift"], case["drift"], 2))
    image = synth.synth_band(truth, item.band_row, item.lines, case["x0"], bias, rng,
                             camera, shift)
    return truth, image, carried


def detect(case, item, outcome, image, offsets, kernels, classes, thresholds):
    if not item.band:
        So, Sx, Sy = detector.site_sums(image, offsets, kernels, classes,
                                        case["x0"], case["y0"], case["rows"])
        occ = detector.occupancy(So, thresholds)
        return occ, (So, Sx, Sy), occ
    rows = outcome.rows_recorded
    So, Sx, Sy = detector.band_sums(image, offsets, kernels, classes, case["x0"],
                                    item.band_row, rows)
    occ = detector.occupancy(So, thresholds, item.band_row)
    return detector.band_grid(occ, item.band_row), (So, Sx, Sy), occ


def generate(definition, out_root, verbose=True):
    case = complete(definition)
    folder = os.path.join(out_root, case["name"])
    # Files of an earlier definition of the case would pass for expectations.
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    rng = np.random.default_rng(case["seed"])
    loop_rng = np.random.default_rng([case["seed"], 11])
    camera = camera_of(case)
    items = case_items(case)
    head_first = case.get("head_first", 0)

    # TABLES
    wo, wx, wy = synth.make_kernels(camera)
    kernels = detector.pack_kernels(wo, wx, wy)
    classes = synth.make_classes(camera)
    bias = synth.column_bias(case["seed"], camera)
    offsets = synth.make_offsets(case["seed"], camera)
    threshold_sets = {-1: synth.make_thresholds(wo, classes, camera)}
    for index, event in enumerate(case["events"]):
        if event["type"] == "tables" and "threshold_seed" in event:
            threshold_sets[index] = synth.make_thresholds(
                wo, classes, camera, jitter=0.2, seed=event["threshold_seed"])
    threshold_sets.update(grant_thresholds(case, threshold_sets[-1]))

    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump(case, handle, indent=2)
        handle.write("\n")
    write_lines(os.path.join(folder, "kernel.hex"), kernels.ravel(), 5)
    write_lines(os.path.join(folder, "class.hex"), classes.ravel(), 1)
    write_lines(os.path.join(folder, "offset.hex"), offsets, 3)
    for index, thresholds in threshold_sets.items():
        name = "threshold.hex" if index < 0 else f"threshold_{index:02d}.hex"
        write_lines(os.path.join(folder, name), thresholds.ravel() & ((1 << 27) - 1), 7)

    # FRAMES AND BANDS
    outcomes = frame_outcomes(case, items)
    check_grant_frames(case, outcomes)
    positions = record_positions(case)
    lists = []
    summary = []
    previous = None
    for f, (item, outcome) in enumerate(zip(items, outcomes)):
        frame_folder = os.path.join(folder, f"frame_{f:03d}")
        os.makedirs(frame_folder, exist_ok=True)
        truth, image, carried = synthesize(case, item, rng, loop_rng, bias, camera, previous)
        head = head_first + f
        hdr0 = link.band_hdr0(item.band_row, head) if item.band else link.frame_hdr0(head)

        symbols = link.frame_symbols(image, hdr0, gap_of(case, f))
        for pair in range(link.PAIRS):
            write_lines(os.path.join(frame_folder, f"pair_{pair:02d}.sym"), symbols[pair], 3)
        write_bits(os.path.join(frame_folder, "truth.hex"), truth)
        if item.band:
            with open(os.path.join(frame_folder, "band.txt"), "w") as handle:
                handle.write(f"{item.band_row} {planner.band_rows_received(item.lines)}"
                             f" {outcome.rows_recorded}\n")

        status = outcome.status
        plan = None
        errors = 0
        detection = None
        if outcome.detected:
            occ, (So, Sx, Sy), occ_rows = detect(case, item, outcome, image, offsets, kernels,
                                                 classes, threshold_sets[outcome.thresholds_from])
            first = item.band_row if item.band else 0
            errors = int((occ_rows != truth[first:first + occ_rows.shape[0]]).sum())
            if case["exact_detection"] and errors:
                raise CaseError(f"frame {f}: {errors} sites differ from the loading")
            dx, dy, valid = detector.drift(So, Sx, Sy, occ_rows)
            write_bits(os.path.join(frame_folder, "occ.hex"), occ)
            with open(os.path.join(frame_folder, "drift.txt"), "w") as handle:
                handle.write(f"{dx} {dy} {int(valid)}\n")
            write_lines(os.path.join(frame_folder, "hist.hex"),
                        detector.histogram(So, case["hist_shift"]), 4)
            if status == planner.STATUS_OK and item.band:
                plan = planner.repair_plan(occ, item.band_row, outcome.rows_recorded,
                                           outcome.target)
            elif status == planner.STATUS_OK:
                plan = planner.plan(occ, outcome.target)
                check_grant_site(case, f, occ, outcome.target, plan)
            if plan is not None:
                final = replay(occ, planner.move_words(plan))
                if not (final == plan.grid_final).all():
                    raise CaseError(f"frame {f}: replay disagrees with the plan")
            detection = (occ, So, (dx, dy, valid))

        words = outcome.list_words(status, plan)
        write_lines(os.path.join(frame_folder, "moves.hex"), words, 8)
        write_record(frame_folder, case, f, outcome, positions[f], image, words, plan,
                     detection, hdr0, item.lines)
        if may_abort(case, f) and status != planner.STATUS_ABORTED:
            write_aborted(case, frame_folder, outcome, hdr0, item.lines)
        lists.append(words)
        previous = (truth, words)
        summary.append((f, outcome, len(words) - 3, plan, errors, carried))

    check_queue(case, lists)
    write_head(case, folder)
    write_overrun(case, folder, outcomes, lists)
    write_cuts(case, folder, lists)
    write_droppable(case, folder)
    if verbose:
        for f, outcome, moves, plan, errors, carried in summary:
            line = (f"{case['name']} frame {f}: number {outcome.number} status {outcome.status}"
                    f" moves {moves} holes {plan.holes if plan else 0}"
                    f" detection errors {errors}")
            if outcome.band:
                line += (f" band {outcome.band_row} rows {outcome.rows_recorded}"
                         f" holes before {plan.holes_before if plan else '-'}")
            if carried is not None:
                line += (f" carried {carried.moves} empty {carried.empty} lost {carried.lost}"
                         f" collided {carried.collided}")
            print(line)
    return case, [(f, outcome.number, outcome.status, moves, plan.holes if plan else 0, errors)
                  for f, outcome, moves, plan, errors, carried in summary]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m fyne_model.cases")
    parser.add_argument("--out", default="build/cases")
    parser.add_argument("definitions", nargs="+")
    args = parser.parse_args(argv)
    failed = 0
    for path in args.definitions:
        with open(path) as handle:
            definition = json.load(handle)
        try:
            generate(definition, args.out)
        except CaseError as error:
            print(f"{path}: {error}", file=sys.stderr)
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
