# ============================================================================
# test_model.py -- checks of the Diffa-CAE reference model
# ============================================================================

import filecmp
import json
import math
import random
import shutil
import sys
from fractions import Fraction
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
sys.path.insert(0, str(HERE))

import diffa_model as model
import gen_vectors

CASES   = ROOT / "tests" / "cases"
SCRATCH = ROOT / "build" / "model"
FILES   = ("meta.hex", "config.hex", "in.hex", "out.hex")


# ============================================================================
# Exact restatement
# ============================================================================

def round_half_up(value):
    return math.floor(value + Fraction(1, 2))


def exact_scan(inputs, weights, shift):
    """One lane along one scan, with s(i) = round(x(i) + k(i)/64 * s(i-1))."""
    results = []
    state = None
    for x, k in zip(inputs, weights):
        state = Fraction(x) if state is None else Fraction(round_half_up(x + Fraction(k, 64) * state))
        assert state < 2 ** 15
        results.append(math.floor(state / 2 ** shift) % 2 ** 9)
    return results


def largest_difference(a, b):
    return max(abs(p - q) for p, q in zip(a, b))


def exact_frame(config, beats):
    """Filtered costs of one frame as rows of 256 tuples, in output order."""
    width = model.COLUMNS
    height = len(beats) // width
    cost = [[beats[r * width + c].costs for c in range(width)] for r in range(height)]
    guide = [[beats[r * width + c].guide for c in range(width)] for r in range(height)]
    stripe_rows = config.last_row + 1

    k_h = [[config.table_h[(largest_difference(guide[r][c], guide[r][c - 1]) if c else 0) // 4]
            for c in range(width)] for r in range(height)]
    k_v = [[config.table_v[(largest_difference(guide[r][c], guide[r - 1][c])
                            if r % stripe_rows else 0) // 4]
            for c in range(width)] for r in range(height)]

    filtered = [[[0] * model.LANES for _ in range(width)] for _ in range(height)]
    for d in range(model.LANES):
        vertical_in = [[cost[r][c][d] for c in range(width)] for r in range(height)]

        # horizontal passes
        if config.pass_number == 1:
            for r in range(height):
                left = exact_scan(vertical_in[r], k_h[r], 5)
                right_to_left = exact_scan(left[::-1],
                                           [0] + [k_h[r][c + 1] for c in range(width - 2, -1, -1)],
                                           6)
                vertical_in[r] = right_to_left[::-1]

        # vertical pass
        for top in range(0, height, stripe_rows):
            for c in range(width):
                column = exact_scan([vertical_in[r][c] for r in range(top, top + stripe_rows)],
                                    [k_v[r][c] for r in range(top, top + stripe_rows)], 6)
                for n, value in enumerate(column):
                    filtered[top + n][c][d] = value

    rows = [[tuple(pixel) for pixel in row] for row in filtered]
    if config.pass_number == 1:
        rows = [row[::-1] for row in rows]
    return rows


def exact_stream(config, beats):
    """Output beats and error flags of a whole stream."""
    outputs = []
    reports = []
    size = config.beats_per_frame
    position = 0
    while position < len(beats):
        if not beats[position].tuser:
            position += 1
            continue
        frame = beats[position:position + size]
        if len(frame) < size:
            break
        position += size
        tlast_error = any(b.tlast != (n % 256 == 255) for n, b in enumerate(frame))
        tuser_error = any(b.tuser for b in frame[1:])
        reports.append((tlast_error, tuser_error))
        for r, row in enumerate(exact_frame(config, frame)):
            for c, costs in enumerate(row):
                low = min(costs)
                index = next(d for d in range(model.LANES) if costs[d] == low)
                outputs.append(model.OutputBeat(costs, index, low, c == 255, r == 0 and c == 0))
    return outputs, reports


# ============================================================================
# Random streams
# ============================================================================

def random_config(rng, pass_number, high_weights, last_row, last_stripe):
    def table():
        if high_weights:
            return [63] + [rng.choice((60, 62, 63, 63, rng.randrange(64))) for _ in range(63)]
        return [rng.randrange(64) for _ in range(64)]
    return model.Config(pass_number, last_row, last_stripe, table(), table())


def random_frame(rng, config, top, change=0.02):
    beats = []
    rows = config.beats_per_frame // model.COLUMNS
    level = [rng.randrange(256) for _ in range(3)]
    costs = [rng.randrange(top + 1) for _ in range(model.LANES)]
    for r in range(rows):
        for c in range(model.COLUMNS):
            if rng.random() < change:
                level = [rng.randrange(256) for _ in range(3)]
            if rng.random() < 0.1:
                costs = [rng.choice((0, top, rng.randrange(top + 1))) for _ in range(model.LANES)]
            guide = tuple(min(255, v + rng.randrange(3)) for v in level)
            beats.append(model.InputBeat(tuple(costs), guide, c == 255, r == 0 and c == 0))
    return beats


# ============================================================================
# Operators
# ============================================================================

def test_lane_step_is_rounded_sum():
    rng = random.Random(1)
    for k in range(64):
        for previous in [0, 1, 31, 32, 33, 63, 64, 65, 32704, 32767] + \
                        [rng.randrange(2 ** 15) for _ in range(200)]:
            x = rng.randrange(512)
            exact = round_half_up(x + Fraction(k * previous, 64))
            if exact < 2 ** 15:
                assert model.lane_step(x, k, previous) == exact


def test_half_rounds_up():
    assert model.lane_step(0, 1, 32) == 1
    assert model.lane_step(0, 1, 31) == 0
    assert model.lane_step(0, 63, 96) == 95


def test_hand_on_truncates():
    assert model.hand_on(32767, 5) == 511
    assert model.hand_on(16383, 5) == 511
    assert model.hand_on(16384 + 32, 5) == 1
    assert model.hand_on(32767, 6) == 511


def test_beat_layout_round_trip():
    rng = random.Random(2)
    for _ in range(200):
        beat = model.InputBeat(tuple(rng.randrange(512) for _ in range(16)),
                               tuple(rng.randrange(256) for _ in range(3)),
                               rng.random() < 0.5, rng.random() < 0.5)
        assert model.unpack_input(model.pack_input(beat)) == beat
        assert model.pack_input(beat) < 1 << 170
    beat = model.InputBeat((0,) * 15 + (511,), (1, 2, 3), True, False)
    assert model.pack_input(beat) == (1 << 168) | (3 << 160) | (2 << 152) | (1 << 144) | (511 << 135)
    out = model.OutputBeat((0,) * 16, 15, 511, False, True)
    assert model.pack_output(out) == (1 << 161) | (511 << 148) | (15 << 144)


# ============================================================================
# Model against the exact restatement
# ============================================================================

SHAPES = [
    # last_row, last_stripe, frames, high weights
    (0, 1, 2, False),
    (2, 1, 2, True),
    (1, 0, 2, False),
    (7, 1, 1, True),
    (15, 0, 1, True),
    (3, 1, 1, True),
]


@pytest.mark.parametrize("shape", range(len(SHAPES)))
@pytest.mark.parametrize("pass_number", (1, 2))
def test_matches_exact_restatement(shape, pass_number):
    last_row, last_stripe, frames, high_weights = SHAPES[shape]
    rng = random.Random(100 * shape + pass_number)
    config = random_config(rng, pass_number, high_weights, last_row, last_stripe)
    top = 255 if pass_number == 1 else 511
    beats = []
    for _ in range(frames):
        beats += random_frame(rng, config, top, 0.02 if high_weights else 0.2)

    result = model.run(config, beats)
    outputs, reports = exact_stream(config, beats)
    assert result.beats == outputs
    assert [(f.tlast_error, f.tuser_error) for f in result.frames] == reports
    if high_weights:
        assert max(max(b.costs) for b in outputs) >= 8


# ============================================================================
# State bound
# ============================================================================

def test_state_stays_below_bound():
    state = 0
    peak = 0
    for _ in range(4000):
        state = model.lane_step(511, 63, state)
        peak = max(peak, state)
    assert 32673 <= peak <= 32736


def test_bound_is_asserted():
    with pytest.raises(AssertionError):
        model.lane_step(511, 64, 32736)


def test_saturated_pass1_peak():
    rng = random.Random(3)
    config = model.Config(1, 1, 0, [63] * 64, [63] * 64)
    beats = [model.InputBeat((255,) * 16, (rng.randrange(256),) * 3,
                             n % 256 == 255, n == 0) for n in range(512)]
    result = model.run(config, beats)
    assert 26000 < result.peak_state <= model.STATE_LIMIT


# ============================================================================
# Winner
# ============================================================================

def test_winner_takes_lowest_index_on_ties():
    assert model.winner((5, 3, 3) + (9,) * 13) == (1, 3)
    assert model.winner((7,) * 16) == (0, 7)
    assert model.winner((9,) * 15 + (0,)) == (15, 0)
    assert model.winner((4, 2) + (9,) * 13 + (2,)) == (1, 2)


def test_equal_lanes_give_index_zero():
    config = model.Config(2, 0, 0, [63] * 64, [63] * 64)
    beats = [model.InputBeat((100,) * 16, (0, 0, 0), c == 255, c == 0) for c in range(256)]
    result = model.run(config, beats)
    assert all(b.winner == 0 for b in result.beats)


# ============================================================================
# Framing and stream errors
# ============================================================================

def flagged(beats, index, tlast=None, tuser=None):
    beat = beats[index]
    changed = model.InputBeat(beat.costs, beat.guide,
                              beat.tlast if tlast is None else tlast,
                              beat.tuser if tuser is None else tuser)
    return beats[:index] + [changed] + beats[index + 1:]


@pytest.fixture
def clean():
    rng = random.Random(4)
    config = random_config(rng, 1, True, 1, 0)
    return config, random_frame(rng, config, 255)


def test_clean_frame_has_no_error(clean):
    config, beats = clean
    result = model.run(config, beats)
    assert result.frames == [model.FrameReport(False, False)]
    assert len(result.beats) == 512
    assert [n for n, b in enumerate(result.beats) if b.tuser] == [0]
    assert [n for n, b in enumerate(result.beats) if b.tlast] == [255, 511]


@pytest.mark.parametrize("index, tlast, tuser, expected", [
    (100, True, None, (True, False)),
    (255, False, None, (True, False)),
    (256, True, None, (True, False)),
    (128, None, True, (False, True)),
    (256, None, True, (False, True)),
    (511, False, True, (True, True)),
])
def test_flag_errors_leave_data_alone(clean, index, tlast, tuser, expected):
    config, beats = clean
    reference = model.run(config, beats)
    result = model.run(config, flagged(beats, index, tlast, tuser))
    assert [(f.tlast_error, f.tuser_error) for f in result.frames] == [expected]
    assert result.beats == reference.beats


def test_errors_stay_with_their_frame(clean):
    config, beats = clean
    result = model.run(config, flagged(beats, 300, tuser=True) + beats)
    assert result.frames == [model.FrameReport(False, True), model.FrameReport(False, False)]


def test_beats_before_tuser_are_discarded(clean):
    config, beats = clean
    rng = random.Random(5)
    junk = [model.InputBeat(tuple(rng.randrange(256) for _ in range(16)), (1, 2, 3),
                            rng.random() < 0.5, False) for _ in range(7)]
    result = model.run(config, junk + beats + junk[:3] + beats)
    reference = model.run(config, beats + beats)
    assert result.discarded == 10
    assert result.beats == reference.beats
    assert result.frames == reference.frames


def test_incomplete_frame_is_pending(clean):
    config, beats = clean
    result = model.run(config, beats + beats[:300])
    assert len(result.frames) == 1
    assert result.pending == 300


# ============================================================================
# Vectors
# ============================================================================

def fresh(name):
    directory = SCRATCH / name
    shutil.rmtree(directory, ignore_errors=True)
    gen_vectors.main(["--cases", str(CASES / "cases.json"), "--out", str(directory), "--quiet"])
    return directory


def differences(left, right, names):
    found = []
    for name in names:
        for file in FILES:
            if not filecmp.cmp(left / name / file, right / name / file, shallow=False):
                found.append(f"{name}/{file}")
    return found


def case_names():
    return [case["name"] for case in json.loads((CASES / "cases.json").read_text())]


def test_generator_is_deterministic():
    first = fresh("regen_first")
    second = fresh("regen_second")
    assert differences(first, second, case_names()) == []


def test_committed_vectors_are_current():
    names = case_names()
    generated = fresh("regen_check")
    # Other checks keep their bad inputs beside the vectors
    committed = sorted(p.name for p in CASES.iterdir() if p.is_dir() and any(p.glob("*.hex")))
    assert committed == sorted(names), "vector directories differ from cases.json"
    assert differences(generated, CASES, names) == [], "stale vectors, rerun gen_vectors.py"


def test_vectors_decode_to_model_output():
    for name in case_names():
        words = {}
        for file in FILES:
            lines = (CASES / name / file).read_text().splitlines()
            assert "gen_vectors.py" in lines[0] and lines[0].startswith("//")
            words[file] = [int(line.split()[0], 16) for line in lines[1:]]
        meta = words["meta.hex"]
        assert meta[0] == len(words["in.hex"]) and meta[1] == len(words["out.hex"])

        writes = dict((w >> 32, w & 0xFFFFFFFF) for w in words["config.hex"])
        config = model.Config(((writes[0x000] >> 1) & 1) + 1,
                              writes[0x010] & 0x7FF, (writes[0x010] >> 16) & 0xF,
                              [writes[0x100 + 4 * n] for n in range(64)],
                              [writes[0x200 + 4 * n] for n in range(64)])
        result = model.run(config, [model.unpack_input(w) for w in words["in.hex"]])
        assert [model.pack_output(b) for b in result.beats] == words["out.hex"]
        assert meta[2:9] == [len(result.frames), config.pass_number - 1, config.last_row,
                             config.last_stripe,
                             int(any(f.tlast_error for f in result.frames)),
                             int(any(f.tuser_error for f in result.frames)),
                             sum(f.any_error for f in result.frames)]
