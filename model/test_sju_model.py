#!/usr/bin/env python3
"""Hand-worked cases for the reference model; runs under pytest or alone."""

import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import sju_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def array_of(values):
    array = model.FollowerArray()
    array.fill_coordinates(values)
    return array


def hits(records):
    return [(r.data >> 14, r.data & 0x3FFF) for r in records if not r.last]


def ends(records):
    return [r.data >> 14 for r in records if r.last]


def test_sorted_intersection():
    array = array_of([1, 3, 5, 7, 9, 11, 13, 15])
    records = model.join_stream(array, 8, 1, [3, 4, 9, 15])
    assert hits(records) == [(0, 1), (2, 4), (3, 7)]
    assert ends(records) == [4]
    assert records[-1].last and records[-1].data == 4 << 14


def test_refill_replaces_line_zero():
    array = array_of([2, 5, 9, 12, 14, 15, 16, 17])
    assert hits(model.join_stream(array, 8, 1, [2, 5, 9])) == [(0, 0), (1, 1), (2, 2)]
    array.fill_coordinates([3, 4, 9, 20, 21, 22, 23, 24])
    records = model.join_stream(array, 8, 1, [5, 9, 20])
    assert hits(records) == [(1, 2), (2, 3)]


def test_count_change_between_streams():
    array = array_of(list(range(10, 170, 10)))
    assert hits(model.join_stream(array, 4, 1, [50])) == []
    assert hits(model.join_stream(array, 16, 1, [50])) == [(0, 4)]


def test_all_ones_leader_against_count():
    array = array_of([10, 20, 30, 40, 50, 60, 70, model.MASK32])
    records = model.join_stream(array, 5, 1, [50, model.MASK32])
    assert hits(records) == [(0, 4)]
    assert ends(records) == [2]
    records = model.join_stream(array, 8, 1, [50, 60, 70, model.MASK32])
    assert hits(records) == [(0, 4), (1, 5), (2, 6), (3, 7)]


def test_disabled_lane_counts_leaders():
    array = array_of([1, 2, 3, 4])
    records = model.join_stream(array, 4, 0, [1, 2, 3, 9, 4])
    assert records == [model.end_record(5)]


def test_full_array_and_leaders_past_the_end():
    array = array_of([2 * i for i in range(model.ENTRIES)])
    records = model.join_stream(array, model.ENTRIES, 1, [2 * 16383, 2 * 16383 + 1, model.MASK32, 10])
    assert hits(records) == [(0, 16383)]
    assert ends(records) == [4]
    # the last follower made invalid by the count
    assert hits(model.join_stream(array, 16383, 1, [2 * 16383, 2 * 16382])) == [(1, 16382)]


def test_search_never_moves_back():
    array = array_of([10, 20, 30, 40, 50, 60, 70, 80])
    assert hits(model.join_stream(array, 8, 1, [60, 20, 70])) == [(0, 5), (2, 6)]
    # a smaller leader still meets the current line
    assert hits(model.join_stream(array, 8, 1, [60, 50])) == [(0, 5), (1, 4)]


def test_least_entry_wins_on_equal_coordinates():
    array = array_of([5, 5, 5, 7])
    assert hits(model.join_stream(array, 4, 1, [5, 5])) == [(0, 0), (1, 0)]


def test_unsigned_compare():
    array = array_of([0x7FFFFFFF, 0x80000000, 0xFFFFFFFE, 0xFFFFFFFF, 0xFFFFFFFF])
    records = model.join_stream(array, 4, 1, [0x80000000, 0xFFFFFFFF])
    assert hits(records) == [(0, 1), (1, 3)]


def test_zero_count_never_hits():
    array = array_of([0, 1, 2, 3])
    assert hits(model.join_stream(array, 0, 1, [0, 1, 2, 3])) == []


def test_index_fields_wrap():
    assert model.hit_record((1 << 18) + 3, 16383).data == (3 << 14) | 16383
    assert model.end_record((1 << 18) + 7).data == 7 << 14


def test_fill_wraps_after_full_array():
    array = model.FollowerArray()
    beats = [[k * 8 + m for m in range(8)] for k in range(model.BEATS + 1)]
    beats[-1] = [900000 + m for m in range(8)]
    array.fill(beats)
    assert array.entries[0:8] == [900000 + m for m in range(8)]
    assert array.entries[8] == 8


def test_unfilled_valid_entry_is_refused():
    array = array_of([1, 2, 3, 4, 5, 6, 7, 8])
    try:
        model.join_stream(array, 12, 1, [100])
    except ValueError:
        return
    raise AssertionError("a valid entry that was never filled must be refused")


def test_prng_reference_values():
    # first values of xorshift32 from seed 1, also used by the testbench
    prng = model.Prng(1)
    assert [prng.next() for _ in range(3)] == [270369, 67634689, 2647435461]


def test_committed_cases_match_model():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(ROOT / "model" / "generate_cases.py"), "--out", folder],
                       check=True, capture_output=True)
        for generated in sorted(Path(folder).iterdir()):
            committed = ROOT / "tests" / "cases" / generated.name
            assert committed.exists(), f"{committed} missing"
            assert committed.read_text() == generated.read_text(), f"{committed} differs from the model"


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"pass {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name}: {error}")
    sys.exit(1 if failures else 0)
