import json
import os
import pathlib
import subprocess
import sys

import fyne_model
import numpy as np
import pytest

import spec_reference as ref
from fyne_model import cases as case_model

MODEL_DIR = pathlib.Path(fyne_model.__file__).resolve().parents[1]

CASE = {
    "name": "small",
    "seed": 4321,
    "frames": 2,
    "rows": 3,
    "lines": 6 + 12 * 3 + 4,
    "x0": 10,
    "y0": 6,
    "target": [0, 20, 3, 60],
    "fill": 0.5,
    "hist_shift": 10,
    "gap": 90,
    "events": [{"type": "crc_error", "frame": 1, "pair": 5, "line": 20}],
}


def read_hex(path, bits=None):
    values = [int(line, 16) for line in path.read_text().split()]
    if bits is not None:
        values = [v - (1 << bits) if v >> (bits - 1) else v for v in values]
    return values


def decode_pairs(folder, lines):
    frame = np.zeros((lines, 1280), dtype=np.int64)
    bad_lines = []
    head_frames = set()

    for p in range(16):
        symbols = read_hex(folder / f"pair_{p:02d}.sym")
        start = 0
        while symbols[start] == ref.TRAIN:
            start += 1
        assert start >= 86
        assert len(symbols) == start + 86 * lines

        for y in range(lines):
            packet = symbols[start + 86 * y:start + 86 * (y + 1)]
            assert packet[0:2] == [ref.SOL0, ref.SOL1] and packet[85] == ref.EOL
            assert packet[3] == ((y == lines - 1) << 11) | y
            head_frames.add(packet[2])
            if ref.crc12(packet[2:84]) != packet[84]:
                bad_lines.append((p, y))
            frame[y, ref.pair_columns(p)] = packet[4:84]

    assert len(head_frames) == 1
    return frame, bad_lines


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    root = tmp_path_factory.mktemp("cases")
    definition = root / "small.json"
    definition.write_text(json.dumps(CASE))
    environment = dict(os.environ, PYTHONPATH=str(MODEL_DIR))

    run = subprocess.run([sys.executable, "-m", "fyne_model.cases", "--out", str(root / "out"), str(definition)],
                         env=environment, capture_output=True, text=True, timeout=120)

    assert run.returncode == 0, run.stderr
    return root / "out" / "small"


def tables(folder):
    entries = read_hex(folder / "kernel.hex")
    classes = read_hex(folder / "class.hex")
    thresholds = read_hex(folder / "threshold.hex", bits=27)
    offsets = read_hex(folder / "offset.hex")
    assert (len(entries), len(classes), len(thresholds), len(offsets)) == (4096, 10000, 10000, 1280)
    assert max(entries) < 2 ** 18 and max(classes) < 16 and max(offsets) < 4096

    weights = np.array(entries).reshape(16, 16, 16)
    wo = weights >> 12
    wx = np.vectorize(ref.signed6)((weights >> 6) & 0x3F)
    wy = np.vectorize(ref.signed6)(weights & 0x3F)
    return (wo, wx, wy), np.array(classes).reshape(100, 100), np.array(thresholds).reshape(100, 100), np.array(offsets)


def occupancy_file(path, rows):
    values = read_hex(path)
    assert len(values) == rows
    return np.array([[(value >> j) & 1 for j in range(100)] for value in values], dtype=bool)


def test_definition_is_completed(generated):
    completed = json.loads((generated / "case.json").read_text())

    for key, value in CASE.items():
        assert completed[key] == value
    assert "photons" in completed


@pytest.fixture(scope="module")
def detected(generated):
    kernels, classes, thresholds, offsets = tables(generated)
    rows, x0, y0 = CASE["rows"], CASE["x0"], CASE["y0"]

    frame, bad_lines = decode_pairs(generated / "frame_000", CASE["lines"])
    So, Sx, Sy = ref.site_sums(frame, offsets, *kernels, classes, x0, y0, rows)

    assert bad_lines == []
    return So, Sx, Sy, So >= thresholds[:rows]


def test_occupancy_file(generated, detected):
    occ = detected[3]

    assert (generated / "frame_000" / "occ.hex").read_text().split() == \
        [format(sum(1 << j for j in range(100) if occ[i, j]), "025x") for i in range(CASE["rows"])]


def test_drift_file(generated, detected):
    dx, dy, valid = ref.drift(*detected)

    assert (generated / "frame_000" / "drift.txt").read_text().split() == [str(dx), str(dy), str(int(valid))]


def test_histogram_file(generated, detected):
    assert read_hex(generated / "frame_000" / "hist.hex") == ref.histogram(detected[0], CASE["hist_shift"])


def test_move_list_file(generated, detected):
    expected = ref.list_words(0, ref.OK, ref.plan(detected[3], tuple(CASE["target"])))

    assert read_hex(generated / "frame_000" / "moves.hex") == expected


def test_detection_error_is_small(generated):
    folder = generated / "frame_000"
    rows = CASE["rows"]

    occ = occupancy_file(folder / "occ.hex", rows)
    truth = occupancy_file(folder / "truth.hex", rows)

    assert 0.3 < truth.mean() < 0.7
    assert np.mean(occ != truth) <= 0.02


def test_crc_error_poisons_frame(generated):
    folder = generated / "frame_001"

    frame, bad_lines = decode_pairs(folder, CASE["lines"])

    # the testbench inverts the bit, so the stimulus itself is clean
    assert bad_lines == []
    header = ref.header_word(ref.POISONED, 1)
    trailer0 = ref.trailer0_word(0, ref.POISONED, 0)
    assert read_hex(folder / "moves.hex") == [header, trailer0, ref.trailer1_word(ref.crc16([header, trailer0]))]


# GAPS, RESETS BETWEEN ITEMS AND GRANTS

ROW_CASE = {
    "name": "row",
    "seed": 76,
    "frames": 3,
    "rows": 1,
    "target": [0, 0, 1, 60],
    "photons": 400,
}


def generate_row_case(tmp_path, **keys):
    definition = dict(ROW_CASE, **keys)
    case, frames = case_model.generate(definition, str(tmp_path), verbose=False)
    return tmp_path / case["name"], frames


def first_atom(folder, f):
    row = read_hex(folder / f"frame_{f:03d}" / "occ.hex")[0]
    return next(j for j in range(60) if row >> j & 1)


def test_item_gap(tmp_path):
    folder, _ = generate_row_case(tmp_path, gaps={"1": 500})
    for f, gap in ((0, 86), (1, 500), (2, 86)):
        symbols = read_hex(folder / f"frame_{f:03d}" / "pair_00.sym")
        assert symbols[:gap] == [ref.TRAIN] * gap and symbols[gap] == ref.SOL0


def test_reset_after_item(tmp_path):
    reset = {"type": "reset", "frame": 0, "line": 15, "after_us": 2, "domain": "pix"}
    _, frames = generate_row_case(tmp_path, gaps={"1": 2000}, events=[reset])
    assert [(number, status) for _, number, status, *_ in frames] == [(0, 0), (0, 0), (1, 0)]

    with pytest.raises(case_model.CaseError, match="not over"):
        generate_row_case(tmp_path, events=[reset])


def test_reset_holds_next_item(tmp_path):
    reset = {"type": "reset", "frame": 1, "line": 15, "after_us": 1.3, "domain": "pix",
             "hold_next": True}
    _, frames = generate_row_case(tmp_path, gaps={"2": 300}, events=[reset])
    assert [(number, status) for _, number, status, *_ in frames] == [(0, 0), (1, 3), (0, 0)]

    unheld = dict(reset)
    del unheld["hold_next"]
    refused = {
        "not over": (unheld, {"2": 300}),
        "needs an item after": (dict(reset, frame=2), {}),
        "belongs to an rx, pix, plan or tx reset": ({"type": "reset", "frame": 1, "line": 10,
                                                     "domain": "mem", "hold_next": True}, {}),
        "do not mix": (dict(reset, request=True), {}),
        "true or absent": (dict(reset, hold_next=1), {}),
    }
    for message, (event, gaps) in refused.items():
        with pytest.raises(case_model.CaseError, match=message):
            generate_row_case(tmp_path, gaps=gaps, events=[event])


def test_grant_threshold(tmp_path):
    folder, _ = generate_row_case(tmp_path)
    j = first_atom(folder, 1)
    grant = {"type": "grant", "frame": 1, "line": 2, "site": [0, j], "threshold": (1 << 26) - 1}
    folder, _ = generate_row_case(tmp_path, events=[grant])
    before = read_hex(folder / "frame_001" / "occ.hex")[0]
    after = read_hex(folder / "frame_002" / "occ.hex")[0]
    assert before >> j & 1 and not after >> j & 1

    empty = next(k for k in range(60) if not read_hex(folder / "frame_001" / "occ.hex")[0] >> k & 1)
    with pytest.raises(case_model.CaseError, match="holds no atom"):
        generate_row_case(tmp_path, events=[dict(grant, site=[0, empty])])
    with pytest.raises(case_model.CaseError, match="do not mix"):
        generate_row_case(tmp_path, events=[grant, {"type": "tables", "frame": 0, "line": 5,
                                                    "action": "open"}])


def test_tables_held_open(tmp_path):
    poll = {"type": "poll", "frame": 0, "line": 13, "after_us": 20, "site": [0, 5]}
    tx = {"type": "reset", "frame": 0, "line": 15, "after_us": 1.8, "domain": "tx"}
    pix = {"type": "reset", "frame": 1, "line": 15, "after_us": 23.72, "domain": "pix",
           "request": True}
    keys = {"gaps": {"1": 2500, "2": 3000}, "request_first": True}
    folder, frames = generate_row_case(tmp_path, events=[poll, tx, pix], **keys)
    assert [(number, status) for _, number, status, *_ in frames] == [(0, 1), (1, 1), (0, 1)]
    assert (folder / "frame_000" / "aborted.hex").is_file()
    assert not (folder / "frame_001" / "aborted.hex").is_file()

    refused = {
        "needs request_first": ([poll], {}),
        "would close the tables": ([dict(pix, request=False)], keys),
        "request belongs": ([dict(pix, domain="plan")], keys),
        "keeps the tables requested": ([{"type": "tables", "frame": 0, "line": 5,
                                         "action": "close"}], keys),
        "inside a poll": ([dict(poll, frame=1), dict(pix, after_us=10)], keys),
    }
    for message, (events, case_keys) in refused.items():
        with pytest.raises(case_model.CaseError, match=message):
            generate_row_case(tmp_path, events=events, **case_keys)
