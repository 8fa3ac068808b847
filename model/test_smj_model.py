# ----------------------------------------------------------------------------
# test_smj_model.py  Tests of the reference model
# ----------------------------------------------------------------------------
import itertools
import random
import struct

import pytest

import gen_cases
from smj_model import (
    FORMAT_FLOAT, FORMAT_RESERVED, FORMAT_SIGNED, FORMAT_UNSIGNED, R_SIDE, S_SIDE, Beat, equi_join, form_runs,
    join_by_commit_order, normalize, pair_word, run_job,
)


IDS = itertools.count(1)


def beat(side, keys, last=False):
    slots = [None if key is None else (key, next(IDS)) for key in keys]
    return Beat(side=side, slots=slots, last=last)


# Key formats
def test_signed_order():
    values = sorted(random.Random(1).sample(range(-2**31, 2**31), 200))
    keys = [normalize(value & 0xFFFFFFFF, FORMAT_SIGNED) for value in values]
    assert keys == sorted(keys)


def test_float_order_and_zeros():
    rng = random.Random(2)
    values = sorted(rng.uniform(-1e30, 1e30) for _ in range(200)) + [float("inf")]
    values = [float("-inf")] + values
    bits = [struct.unpack("<I", struct.pack("<f", value))[0] for value in values]
    keys = [normalize(word, FORMAT_FLOAT) for word in bits]
    assert keys == sorted(keys)
    assert normalize(0x80000000, FORMAT_FLOAT) < normalize(0x00000000, FORMAT_FLOAT)


def test_reserved_is_unsigned():
    for key in (0, 1, 0x80000000, 0xFFFFFFFF):
        assert normalize(key, FORMAT_RESERVED) == normalize(key, FORMAT_UNSIGNED) == key


# Run forming
def test_runs_open_in_lane_order_and_side_change_closes():
    job = form_runs([beat(R_SIDE, [None, 5, None, 6]), beat(R_SIDE, [1, 2, None, None]),
                     beat(S_SIDE, [None, None, 3, None], last=True)])
    assert [(run.slot, run.lane, run.side, len(run.tuples)) for run in job.runs] == [
        (0, 1, R_SIDE, 2), (1, 3, R_SIDE, 1), (2, 0, R_SIDE, 1), (3, 2, S_SIDE, 1)]


def test_run_closes_at_256():
    beats = [beat(R_SIDE, [index, None, None, None]) for index in range(257)]
    beats[-1].last = True
    job = form_runs(beats)
    assert [len(run.tuples) for run in job.runs] == [256, 1]


def test_side_change_with_last_places_beat_in_new_runs():
    job = form_runs([beat(S_SIDE, [1, 1, None, None]), beat(R_SIDE, [1, None, None, None], last=True)])
    assert [(run.lane, run.side) for run in job.runs] == [(0, S_SIDE), (1, S_SIDE), (0, R_SIDE)]
    assert len(run_job([beat(S_SIDE, [1, None, None, None]), beat(R_SIDE, [1, None, None, None], last=True)]).pairs) == 1


def test_empty_beat_changes_side():
    job = form_runs([beat(R_SIDE, [1, None, None, None]), beat(S_SIDE, [None] * 4),
                     beat(R_SIDE, [2, None, None, None], last=True)])
    assert len(job.runs) == 2


def test_overflow_two_r_slots_and_252_s_runs():
    beats = [beat(R_SIDE, [1, 2, None, None])]
    for _ in range(63):
        beats.append(beat(S_SIDE, [1, 2, 3, 4]))
        beats.append(beat(R_SIDE, [None] * 4))
    beats.append(beat(S_SIDE, [1, 2, 3, 4]))
    beats.append(beat(S_SIDE, [1, None, None, None]))
    beats.append(beat(R_SIDE, [1, None, None, None], last=True))
    expected = run_job(beats)
    assert len(expected.job.runs) == 254
    assert expected.job.overflow
    assert expected.job.tuples == 2 + 252
    assert len(expected.pairs) == 63 * 2


def test_overflow_on_last_beat():
    beats = [beat(R_SIDE, [1, 1, 1, 1])]
    for _ in range(63):
        beats.append(beat(S_SIDE, [1, 2, 3, 4]))
        beats.append(beat(R_SIDE, [None] * 4))
    beats.append(beat(S_SIDE, [1, None, None, None], last=True))
    job = form_runs(beats)
    assert len(job.runs) == 256 and job.overflow and job.tuples == 256


def test_last_flag_only_on_last_beat():
    with pytest.raises(ValueError):
        form_runs([beat(R_SIDE, [1, None, None, None], last=True), beat(R_SIDE, [1, None, None, None], last=True)])


# Join
def test_pair_word_places_r_id_low():
    assert pair_word(0x11111111, 0x22222222) == 0x1111111122222222


def test_every_commit_order_gives_the_equi_join():
    rng = random.Random(3)
    beats = []
    for _ in range(60):
        side = rng.randrange(2)
        beats.append(beat(side, [rng.randrange(8) if rng.random() < 0.6 else None for _lane in range(4)]))
    beats[-1].last = True
    job = form_runs(beats)
    reference = equi_join(job)
    assert reference
    for _ in range(20):
        order = list(range(len(job.runs)))
        rng.shuffle(order)
        assert join_by_commit_order(job, order) == reference


def test_float_zeros_do_not_match():
    expected = run_job([beat(R_SIDE, [0x80000000, None, None, None]),
                        beat(S_SIDE, [0x00000000, None, None, None], last=True)], FORMAT_FLOAT)
    assert expected.pairs == []


# Cases aimed at parts of the engine
def case_job(name):
    beats, key_format, _extra = gen_cases.CASES_TABLE[name](random.Random(gen_cases.case_seed(name)))
    return beats, run_job(beats, key_format)


def test_late_runs_match_across_sides_above_run_192():
    _beats, expected = case_job("late_runs")
    runs = expected.job.runs
    late = [run for run in runs[192:] if any(join_runs_keys(run, other) for other in runs[192:])]
    assert len(runs) > 200 and not expected.job.overflow
    assert all(run.side == R_SIDE for run in runs[:192])
    assert {run.side for run in late} == {R_SIDE, S_SIDE}


def join_runs_keys(run, other):
    return run.side != other.side and {key for key, _ in run.tuples} & {key for key, _ in other.tuples}


def test_sorted_runs_arrive_in_key_order_with_a_sparse_tail():
    beats, expected = case_job("sorted")
    assert [len(run.tuples) for run in expected.job.runs] == [256] * 8
    for run in expected.job.runs:
        keys = [key for key, _ in run.tuples]
        assert keys in (sorted(keys), sorted(keys, reverse=True))
    lane_zero = [number for number, beat in enumerate(beats) if beat.slots[0] is not None and beat.side == R_SIDE]
    assert lane_zero[255] - lane_zero[192] >= 3 * 63


@pytest.mark.parametrize("name", ["backlog_deep", "backlog_front"])
def test_backlog_short_runs_follow_the_long_runs_and_match_nothing(name):
    _beats, expected = case_job(name)
    runs = expected.job.runs
    short = [run for run in runs if len(run.tuples) == 1 and run.side == R_SIDE][2:]
    assert len(short) >= 12 and {run.lane for run in short} == {0, 3}
    short_ids = {ident for run in short for _, ident in run.tuples}
    assert not any(pair & 0xFFFFFFFF in short_ids for pair in expected.pairs)


# Committed cases
@pytest.mark.parametrize("name", ["pairloop", "overflow_last", "format_float", "late_runs", "sorted",
                                  "backlog_deep", "backlog_front"])
def test_committed_cases_match_the_generator(tmp_path, name):
    gen_cases.write_case(name, gen_cases.CASES_TABLE[name], gen_cases.case_seed(name), tmp_path)
    for path in sorted((tmp_path / name).iterdir()):
        assert path.read_text() == (gen_cases.CASES / name / path.name).read_text(), path.name
