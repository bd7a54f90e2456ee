import numpy as np

from fyne_model import record

import spec_reference as ref


def test_slot_addresses():
    assert [record.slot_address(s) for s in (0, 1, 95)] == [0, 0xA0000, 95 * 0xA0000]
    assert 96 * 0xA0000 == 60 * 2 ** 20


def test_occupancy_bit_order():
    rng = np.random.default_rng(4)
    occ = rng.random((100, 100)) < 0.5

    data = bytes(record.occupancy_bytes(occ))

    assert len(data) == 1600
    for i in range(100):
        for j in range(100):
            assert (data[16 * i + j // 8] >> (j % 8)) & 1 == occ[i, j]
    assert all(data[16 * i + 13:16 * i + 16] == b"\0\0\0" for i in range(100))
    assert all(data[16 * i + 12] >> 4 == 0 for i in range(100))


def test_words_are_little_endian():
    assert bytes(record.words_bytes([0x11223344, 0xA5B6C7D8])) == bytes.fromhex("44332211d8c7b6a5")


def test_record_places_every_area():
    rng = np.random.default_rng(6)
    occ = ref.random_occupancy(rng, 0.5)
    histogram = [int(c) for c in rng.integers(0, 10000, size=256)]
    words = [ref.IDLE ^ n for n in range(50)]
    crop_data = bytes(rng.integers(0, 256, size=540000, dtype=np.uint8))
    header = bytes(range(32))
    summary = bytes(range(100, 132))

    data = bytes(record.record_bytes(occ, histogram, words, crop_data, header, summary))

    assert 0x10000 + 540000 <= len(data) <= 0xA0000
    assert data[0x00000:0x00020] == header
    assert data[0x00020:0x00040] == summary
    assert data[0x00400:0x00400 + 1600] == bytes(record.occupancy_bytes(occ))
    assert data[0x00C00:0x01000] == b"".join(c.to_bytes(4, "little") for c in histogram)
    assert data[0x01000:0x01000 + 200] == b"".join(w.to_bytes(4, "little") for w in words)
    assert data[0x10000:0x10000 + 540000] == crop_data


def test_header_words():
    words = record.header(frame=0x1234, slot=95, sequence=97)

    assert words == [0x434C5344, 0x005F1234, 97, 0, 0, 0, 0, 0]
    assert record.header(7, 2, 3, record.MARK_OPEN)[0] == 0x4F50454E
    assert record.header(7, 2, 3, record.MARK_OPEN)[1:] == record.header(7, 2, 3)[1:]


def test_summary_fields():
    words = record.summary(status=5, drift_valid=True, rows=100, frame=0xBEEF, drift_x=-2,
                           drift_y=3, moves=7200, holes=4095, x0=76, y0=1, hist_shift=26,
                           target=(20, 21, 60, 59), head_frame=0xABC, lines=1280)

    assert words[0] == 5 | 1 << 4 | 100 << 8 | 0xBEEF << 16
    assert words[1] == 0xFFFE | 3 << 16
    assert words[2] == 7200 | 4095 << 16
    assert words[3] == 76 | 1 << 8 | 26 << 16
    assert words[4] == 20 | 21 << 8 | 60 << 16 | 59 << 24
    assert words[5:] == [0xABC, 1280, 0]


def test_summary_masks_keep_status_and_counts():
    for mask in (record.SUMMARY_ABORTED_MASK, record.SUMMARY_POISONED_MASK):
        assert mask[0] & 0xFFFF000F == 0xFFFF000F
        assert mask[0] & 0x10 == 0
        assert mask[1] == 0
        assert mask[2] == mask[4] == 0xFFFFFFFF
    assert record.SUMMARY_POISONED_MASK[0] & 0x7F00 == 0x7F00
    assert record.SUMMARY_TABLES_OPEN_MASK[4] == 0
    assert record.SUMMARY_TABLES_OPEN_MASK[:4] == [0xFFFFFFFF] * 4


def test_ring_from_power_up():
    assert record.ring_positions([True] * 4) == [(0, 1), (1, 2), (2, 3), (3, 4)]
    assert record.ring_positions([True] * 5, slots=2) == [(0, 1), (1, 2), (0, 3), (1, 4), (0, 5)]
    assert record.ring_positions([True] * 98)[95:] == [(95, 96), (0, 97), (1, 98)]


def test_frame_started_in_reset_takes_no_slot():
    assert record.ring_positions([True, False, True]) == [(0, 1), None, (1, 2)]


def test_scenarios_of_the_record_cases():
    assert record.pix_resets_before({"record_scenario": "reset_between"}) == {2}
    assert record.pix_resets_before({"record_scenario": ""}) == set()
    events = [{"type": "reset", "frame": 3, "line": 9, "domain": "mem"},
              {"type": "reset", "frame": 1, "line": 9, "domain": "pix"}]
    assert record.abandoned_frames({"events": events}) == {3}
    assert record.abandoned_frames({"events": [], "record_scenario": "mem_reset_read"}) == {1}


def test_words_of_pads_the_last_word():
    assert record.words_of(b"\x01\x02\x03\x04\x05") == [0x04030201, 0x05]


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_cases_write_the_expected_record(tmp_path):
    from fyne_model import cases, detector

    definition = {"name": "record_small", "seed": 3, "frames": 3, "rows": 2,
                  "target": [0, 10, 2, 20], "photons": 400, "record_slots": 2,
                  "events": [{"type": "reset", "frame": 1, "line": 5, "domain": "mem"}]}
    case, _ = cases.generate(definition, str(tmp_path), verbose=False)
    folder = tmp_path / "record_small"

    states = [(folder / f"frame_{f:03d}" / "record.txt").read_text().split() for f in range(3)]
    assert states == [["closed", "0", "1"], ["open", "1", "2"], ["closed", "0", "3"]]
    first = folder / "frame_000"
    assert read_words(first / "header.hex") == record.header(0, 0, 1)
    assert read_words(folder / "frame_001" / "header.hex") == record.header(1, 1, 2,
                                                                             record.MARK_OPEN)
    summary = read_words(first / "summary.hex")
    moves = read_words(first / "moves.hex")
    assert summary[0] & 0xF == 0 and (summary[0] >> 8) & 0x7F == 2
    assert summary[2] & 0x1FFF == len(moves) - 3
    assert summary[4] == record.target_word((0, 10, 2, 20))
    assert summary[6] == case["lines"]
    assert len(read_words(first / "crops.hex")) == 2 * 5400 // 4
    assert len(read_words(first / "occupancy.hex")) == 8
    assert read_words(first / "histogram.hex") == [
        int(line, 16) for line in (first / "hist.hex").read_text().split()]
    assert detector.HIST_BINS == 256


def test_reset_between_renumbers_frame_two(tmp_path):
    from fyne_model import cases

    definition = {"name": "record_reset", "seed": 4, "frames": 3, "rows": 2,
                  "target": [0, 10, 2, 20], "photons": 400, "record_slots": 2,
                  "record_scenario": "reset_between"}
    cases.generate(definition, str(tmp_path), verbose=False)
    header = read_words(tmp_path / "record_reset" / "frame_002" / "header.hex")

    assert header == record.header(0, 0, 3)
