import math
import os
import random
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "tests"))

import driggs_model as dm                                    # noqa: E402
from stimulus import Stimulus, loop_gain, tuning_word, wideband_tones  # noqa: E402

W = tuning_word(0.45)
SKEW = [0.008, 0.021, -0.034, 0.012, 0.045, -0.018, 0.027, -0.041]
TOLERANCE = 0.002                  # samples, after seven passes at K = 1


def loop_setup(word=W, gain=None, shift=1):
    gain = loop_gain(word) if gain is None else gain
    window = (32, 900)
    return [
        dm.Access(0, *window, dm.ADDR_AMP_THRESH, 800),
        dm.Access(0, *window, dm.ADDR_LOOP_G, gain),
        dm.Access(0, *window, dm.ADDR_TUNE_W, word),
        dm.Access(0, *window, dm.ADDR_CMD, dm.CMD_TUNE),
        dm.Access(0, *window, dm.ADDR_CTRL, 1 | (shift << 4)),
    ]


def pilot_run(blocks, accesses, skew=SKEW, segments=((0, W),), seed=3):
    tones = wideband_tones(seed, 8, 0.01, 0.38, 90, avoid=[w for _, w in segments])
    stimulus = Stimulus(list(segments), [(0, skew)], [(0, [300] * dm.LANES)], tones, 0.5, seed)
    samples = stimulus.frames(dm.DUMP_FRAMES * blocks + 16)
    return dm.DriggsModel().run(samples, accesses)


def delay_errors(result, skew=SKEW):
    final = result.passes[-1].shadow
    return [final[lane] / 32768 - (final[0] / 32768 - (skew[lane] - skew[0]))
            for lane in range(dm.LANES)]


def converged(result, skew=SKEW):
    return all(abs(error) <= TOLERANCE for error in delay_errors(result, skew))


# TABLES AND CORDIC

def test_quarter_table_values():
    assert dm.QUARTER[0] == 6
    assert dm.QUARTER[255] == 2047
    assert dm.QUARTER[128] == 1452
    assert dm.QUARTER[64] == 789
    assert 0 not in dm.SIN


def test_nco_tables_follow_sine():
    for index in range(1024):
        angle = 2 * math.pi * (index + 0.5) / 1024
        assert abs(dm.SIN[index] - 2047 * math.sin(angle)) <= 0.5
        assert abs(dm.COS[index] - 2047 * math.cos(angle)) <= 0.5


def test_cordic_phase_and_amplitude():
    radius = 1500000
    for degrees in range(-179, 180, 7):
        angle = math.radians(degrees)
        i_sum = int(radius * math.cos(angle))
        q_sum = int(-radius * math.sin(angle))
        phase, amp = dm.cordic(i_sum, q_sum)
        expected = round(degrees / 360 * 65536) % 65536
        error = (phase - expected + 32768) % 65536 - 32768
        assert abs(error) <= 3, degrees
        assert abs(amp - 1.64676 * radius / 256) <= 2, degrees


def test_cordic_known_vector():
    assert dm.cordic(1 << 20, -(1 << 20))[0] in range(0x2000 - 2, 0x2000 + 3)
    assert dm.cordic(-(1 << 20), 0)[0] in range(0x8000 - 2, 0x8000 + 3)


# FARROW

def test_zero_delay_passes_notch_through():
    generator = random.Random(5)
    samples = [[generator.randint(-2048, 2047) for _ in range(dm.LANES)] for _ in range(3000)]
    for taps in (3, 4):
        result = dm.DriggsModel(taps=taps).run(samples, [])
        assert result.out == result.notch


def test_cubic_is_exact_on_a_cubic():
    coef = dm.LAGRANGE_4
    stream = {m: m * m * m // 64 - 3 * m * m for m in range(-4, 12)}
    for delay in (dm.q15(0.3), dm.q15(-0.6), 0, -32768, 32767):
        n = 4
        taps = dm.farrow_taps(stream.get, n, delay, 4)
        position = n + delay / 32768
        ideal = position ** 3 / 64 - 3 * position ** 2
        assert abs(dm.farrow(taps, coef, delay) - ideal) <= 1.0 + abs(ideal) * 2e-4


def test_minus_one_takes_the_previous_sample():
    stream = {m: 100 * m for m in range(-4, 12)}
    taps = dm.farrow_taps(stream.get, 5, -32768, 4)
    assert dm.farrow(taps, dm.LAGRANGE_4, -32768) == 400


# LOOP

def test_loop_converges_to_injected_skew():
    result = pilot_run(8, loop_setup())
    errors = delay_errors(result)
    assert max(abs(error) for error in errors) <= TOLERANCE, errors


def test_wrong_gain_is_detected():
    # A gain for a tuning word 10% off leaves a residual that the check must reject.
    wrong = loop_gain(tuning_word(0.45 * 1.1))
    result = pilot_run(8, loop_setup(gain=wrong))
    assert not converged(result)


def test_weak_lane0_stops_every_update():
    accesses = loop_setup() + [dm.Access(0, 40, 900, dm.ADDR_AMP_THRESH, 0xFFFF)]
    result = pilot_run(4, accesses)
    assert all(record.shadow == [0] * dm.LANES for record in result.passes)
    assert [first for first, _ in result.applies] == [2 * 1024 + 512, 3 * 1024 + 512]


def test_tuning_change_settles_to_the_same_delays():
    word = tuning_word(0.43)
    change = [dm.Access(0, 4 * 1024 + 40, 4 * 1024 + 480, dm.ADDR_LOOP_G, loop_gain(word)),
              dm.Access(0, 4 * 1024 + 40, 4 * 1024 + 480, dm.ADDR_TUNE_W, word),
              dm.Access(0, 4 * 1024 + 40, 4 * 1024 + 480, dm.ADDR_CMD, dm.CMD_TUNE)]
    segments = ((0, W), (8 * (4 * 1024 + 600) + 2.5, word))
    result = pilot_run(12, loop_setup() + change, segments=segments)
    skipped = [record.dump for record in result.passes if record.committed]
    assert skipped == [0, 4]
    assert converged(result)


def test_programmed_lane0_delay_is_the_reference():
    d_ref = dm.q15(-0.05)
    accesses = loop_setup() + [dm.Access(0, 40, 900, dm.ADDR_DLY_SHADOW, d_ref & 0xFFFF)]
    result = pilot_run(8, accesses)
    assert result.passes[-1].shadow[0] == d_ref
    assert converged(result)


# APPLY TIMING

def test_automatic_apply_reaches_stage_d_at_apply_lag():
    result = pilot_run(3, loop_setup())
    first, delays = result.applies[0]
    assert first == 2 * 1024 + dm.APPLY_LAG
    assert any(delays)
    assert result.out[first - 1] == result.notch[first - 1]
    assert result.out[first] != result.notch[first]


# CASE GENERATOR

def test_generator_rejects_an_access_across_a_dump():
    import gen_cases
    case = gen_cases.case_sign_flip()
    case.write((1024 + 900, 1024 + 1010), dm.ADDR_CTRL, 1)
    case.accesses.sort(key=lambda access: access.start)
    case.samples = case.stimulus().frames(case.frames)
    result = dm.DriggsModel().run(case.samples, case.accesses)
    with pytest.raises(AssertionError, match="meets an event"):
        gen_cases.check_windows(case, result)


def test_committed_case_matches_the_generator(tmp_path):
    import gen_cases
    gen_cases.build(gen_cases.case_coef_apply, str(tmp_path))
    committed = os.path.join(gen_cases.CASES_DIR, "coef_apply")
    for name in sorted(os.listdir(tmp_path / "coef_apply")):
        with open(os.path.join(committed, name)) as handle:
            assert (tmp_path / "coef_apply" / name).read_text() == handle.read(), name
