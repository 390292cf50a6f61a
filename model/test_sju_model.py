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


def test_gallop_alone_to_line_1000():
    # a lane alone, leader in line 1,000 of coordinates 3i+1, window at lines 8 to 11 after eight slides
    values = [3 * i + 1 for i in range(model.ENTRIES)]
    result = model.gallop(values, model.ENTRIES, values[4 * 1000 + 1], 8)
    assert result.rounds == [[16, 21, 26, 31], [52, 73, 94, 115], [200, 285, 370, 455], [796, 1137, 1478, 1819],
                             [865, 934, 1003, 1072], [949, 964, 979, 994], [995, 996, 997, 998]]
    assert len(result.rounds) == 7 and len(result.probes) == 28
    assert (result.low, result.high, result.slides, result.leader_line) == (998, 1003, 2, 1000)
    assert result.bound_cycles == 47 + 20 * 7 + 4 * 2 == 195
    array = array_of(values)
    assert model.search_line(array, model.ENTRIES, 0, values[4001]) == result.leader_line


def test_gallop_narrow_steps():
    # the specification's examples of the narrow step
    assert [model.narrow_step(span) for span in (341, 69, 9)] == [69, 15, 1]
    assert all(model.narrow_step(span) % 2 == 1 for span in range(9, 4096))


def test_gallop_short_round_at_count_end():
    # 48 valid lines: after one round of four probes the low end 31 lies 17 lines below the high end 48, the
    # grown step 21 is no smaller than that span, so the next round takes the narrow step 3
    values = [3 * i + 1 for i in range(model.ENTRIES)]
    count = 4 * 48
    result = model.gallop(values, count, values[4 * 46 + 2], 8)
    assert result.rounds[0] == [16, 21, 26, 31]
    assert result.rounds[1] == [34, 37, 40, 43]
    assert result.leader_line == 46
    assert result.high == 48 and all(line < 48 for line in result.probes)


def test_gallop_leader_past_the_count():
    # every probe lies below the leader, so the low end climbs to within eight lines of the high end, line
    # 1,000, the first with entry 3 invalid; no probe reaches it, and the slides end there
    values = [2 * i for i in range(model.ENTRIES)]
    result = model.gallop(values, 4000, model.MASK32, 0)
    assert result.high == 1000
    assert 0 < result.high - result.low <= 8
    assert all(line < result.high for line in result.probes)
    assert result.leader_line == result.high
    array = array_of(values)
    assert model.search_line(array, 4000, 0, model.MASK32) == result.leader_line


def test_gallop_refuses_a_leader_in_the_window():
    values = [3 * i + 1 for i in range(model.ENTRIES)]
    for base, leader in ((8, values[4 * 10]), (4090, model.MASK32)):
        try:
            model.gallop(values, model.ENTRIES, leader, base)
        except ValueError:
            continue
        raise AssertionError(f"base {base}: no gallop expected")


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
