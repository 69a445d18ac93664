# ============================================================================
# test_delay.py
# Per-antenna delay term of the LMS update
# ============================================================================

import cmath
import math
import types
from fractions import Fraction
from pathlib import Path
from unittest import mock

import numpy as np
import pytest

import model
from model import adaptation, loop_study
from model.adaptation import DELAY_LIMIT, SUBBANDS, Reference

TURN = 1 << adaptation.ANGLE_BITS
THRESHOLD = 1 << 20


def _degrees(angle):
    return angle * 360.0 / TURN


def _angle(degrees):
    return round(degrees / 360.0 * TURN)


def _code(db, deg):
    value = 10 ** (db / 20) * cmath.exp(1j * math.radians(deg)) * 65536
    return (math.floor(value.real + 0.5), math.floor(value.imag + 0.5))


def _polar(code):
    value = complex(*code) / 65536
    return 20 * math.log10(abs(value)), math.degrees(cmath.phase(value))


def _chain_sums(gains, power, rng=None, noise=0.0):
    # C = conj(G) P and Q = |G|^2 P per subband
    c, q = [], []
    for s in range(SUBBANDS):
        gain = gains[s]
        if rng is not None and noise:
            gain *= 1 + noise * complex(rng.normal(), rng.normal())
        cross = gain.conjugate() * power[s]
        c.append((int(round(cross.real)), int(round(cross.imag))))
        q.append(int(round(abs(gain) ** 2 * power[s])))
    return np.array(c, dtype=np.int64), np.array(q, dtype=np.int64), np.array(power, dtype=np.int64)


class Chain:
    """Calibrated chain of one antenna whose needed corrections carry a phase
    slope per subband and a common step."""

    def __init__(self, rng, arith=adaptation):
        self.rng = rng
        self.arith = arith
        self.base = [10 ** rng.uniform(-1, 0.5) * cmath.exp(1j * rng.uniform(-math.pi, math.pi))
                     for _ in range(SUBBANDS)]
        power = [int(rng.integers(50 << 24, 50 << 28)) for _ in range(SUBBANDS)]
        c, q, _ = _chain_sums(self.base, power)
        self.references = [arith.calibration_reference(c[s], q[s]) for s in range(SUBBANDS)]

    def sums(self, slope_deg=0.0, db=0.0, deg=0.0, empty=(), noise=0.0):
        # e = G0 / G, so the chain turns against the needed correction
        gains = [self.base[s] * 10 ** (-db / 20)
                 * cmath.exp(-1j * math.radians(deg + (s - 7.5) * slope_deg))
                 for s in range(SUBBANDS)]
        power = [int(self.rng.integers(50 << 24, 50 << 28)) for _ in range(SUBBANDS)]
        for s in empty:
            power[s] = int(self.rng.integers(0, THRESHOLD))
        return _chain_sums(gains, power, self.rng, noise)


def _update(arith, correction, references, sums, delta=0, turn=0, mu_shift=3, delay_mu=3,
            alarm=None, delay_alarm=False):
    c, q, p = sums
    alarm = np.zeros(SUBBANDS, dtype=bool) if alarm is None else alarm
    return arith.update_antenna(correction, references, c, q, p, mu_shift, delay_mu, THRESHOLD,
                                delta, turn, alarm, delay_alarm)


def _unity():
    return np.tile(np.array([adaptation.UNITY, 0], dtype=np.int64), (SUBBANDS, 1))


# ---------------------------------------------------------------- release 1.0 path

def _release_one(correction, references, c, q, p, mu_shift, threshold, alarm):
    correction = np.array(correction, dtype=np.int64)
    alarm = np.array(alarm, dtype=bool)
    for s in range(SUBBANDS):
        if p[s] < threshold or not references[s].valid:
            continue
        result = adaptation.update_subband(tuple(correction[s]), references[s], c[s], q[s], mu_shift)
        correction[s] = result.correction
        alarm[s] = result.alarm
    return correction, alarm


def _log_uniform(rng, limit):
    bits = int(rng.integers(1, limit.bit_length() + 1))
    return min(limit, int(rng.integers(0, 1 << (bits - 1))) | (1 << (bits - 1)))


def _random_inputs(rng):
    correction = np.array([_code(rng.uniform(-1.5, 1.5), rng.uniform(-20, 20))
                           for _ in range(SUBBANDS)], dtype=np.int64)
    references = [Reference(int(rng.integers(-4096, 4096)), int(rng.integers(-4096, 4096)),
                            int(rng.integers(-32, 32))) if rng.random() < 0.9 else Reference()
                  for _ in range(SUBBANDS)]
    c = np.array([[_log_uniform(rng, 50 << 33) * int(rng.choice((-1, 1))) for _ in range(2)]
                  for _ in range(SUBBANDS)], dtype=np.int64)
    q = np.array([_log_uniform(rng, (50 << 35) - 1) for _ in range(SUBBANDS)], dtype=np.int64)
    p = np.array([_log_uniform(rng, (50 << 31) - 1) for _ in range(SUBBANDS)], dtype=np.int64)
    alarm = rng.random(SUBBANDS) < 0.3
    return correction, references, c, q, p, alarm


def test_delay_off_is_release_one():
    rng = np.random.default_rng(21)
    for _ in range(300):
        correction, references, c, q, p, alarm = _random_inputs(rng)
        mu_shift = int(rng.integers(0, 8))
        threshold = int(rng.choice([THRESHOLD, 1 << 30, 0]))
        delta = int(rng.integers(-DELAY_LIMIT, DELAY_LIMIT + 1))
        delay_alarm = bool(rng.random() < 0.5)
        want_correction, want_alarm = _release_one(correction, references, c, q, p, mu_shift,
                                                   threshold, alarm)
        result = adaptation.update_antenna(correction, references, c, q, p, mu_shift, 0, threshold,
                                           delta, 0, alarm, delay_alarm)
        assert np.array_equal(result.correction, want_correction)
        assert np.array_equal(result.alarm, want_alarm)
        assert (result.delta, result.turn, result.delay_alarm) == (delta, 0, delay_alarm)
        assert result.slope is None


def test_updated_subbands_do_not_see_the_term():
    # D1: the updated subbands step toward e exactly as in release 1.0,
    # whatever d and the pending turn
    rng = np.random.default_rng(22)
    for _ in range(200):
        correction, references, c, q, p, alarm = _random_inputs(rng)
        want_correction, want_alarm = _release_one(correction, references, c, q, p, 3,
                                                   THRESHOLD, alarm)
        turn = int(rng.integers(-2 * DELAY_LIMIT, 2 * DELAY_LIMIT + 1))
        result = adaptation.update_antenna(correction, references, c, q, p, 3,
                                           int(rng.integers(1, 8)), THRESHOLD, 0, turn, alarm, False)
        updated = result.updated
        assert np.array_equal(result.correction[updated], want_correction[updated])
        assert np.array_equal(result.alarm, want_alarm)


def test_release_one_through_adaptation():
    # A run of captures with DELAY_MU 0 gives the release 1.0 state
    rng = np.random.default_rng(23)
    chain = Chain(rng)
    state = adaptation.Adaptation(subband_width=50, lms_enable=True)
    state.calibration[4] = chain.references
    correction = state.correction[4].copy()
    alarm = state.alarm[4].copy()
    for visit in range(30):
        sums = chain.sums(slope_deg=1.5, deg=5.0, empty=[2, 9] if visit % 3 else [], noise=0.01)
        correction, alarm = _release_one(correction, chain.references, *sums, 3, THRESHOLD, alarm)
        observation = types.SimpleNamespace(clean_frame=True, dpd=False, antenna=4, bins=None)
        with mock.patch.object(adaptation, "correlate", lambda reference, bins, width: sums):
            assert state.process(observation, reference=np.zeros(1)) == "updated"
        assert np.array_equal(state.correction[4], correction)
        assert np.array_equal(state.alarm[4], alarm)
    assert state.delta[4] == 0 and state.turn[4] == 0


# ---------------------------------------------------------------- turn

def test_turned_subband_keeps_its_alarm():
    rng = np.random.default_rng(24)
    chain = Chain(rng)
    correction = np.array([_code(0.2, 3.0)] * SUBBANDS, dtype=np.int64)
    alarm = np.zeros(SUBBANDS, dtype=bool)
    alarm[[1, 12]] = True
    turn = 2000
    result = _update(adaptation, correction, chain.references, chain.sums(empty=[1, 5, 12]),
                     turn=turn, alarm=alarm)
    assert list(np.flatnonzero(~result.updated)) == [1, 5, 12]
    assert result.alarm[1] and result.alarm[12] and not result.alarm[5]
    for s in (1, 5, 12):
        db, deg = _polar(result.correction[s])
        assert abs(db - 0.2) < 1e-3
        assert abs(deg - 3.0 - _degrees((s - 7.5) * turn)) < 0.01


def test_no_turn_leaves_subband_exactly():
    rng = np.random.default_rng(25)
    chain = Chain(rng)
    correction = np.array([_code(-0.4, -7.0)] * SUBBANDS, dtype=np.int64)
    result = _update(adaptation, correction, chain.references, chain.sums(empty=[0, 15]), turn=0)
    assert np.array_equal(result.correction[[0, 15]], correction[[0, 15]])


def test_turned_subband_clamped_at_the_range_edge():
    rng = np.random.default_rng(26)
    chain = Chain(rng)
    correction = np.array([_code(-1.45, 18.0)] * SUBBANDS, dtype=np.int64)
    correction[0] = _code(1.5, -19.0)
    turn = _angle(0.6)
    result = _update(adaptation, correction, chain.references, chain.sums(empty=[0, 14, 15]),
                     turn=turn)
    for s, db_want, deg_want in ((14, -1.45, 20.0), (15, -1.45, 20.0), (0, 1.5, -20.0)):
        db, deg = _polar(result.correction[s])
        assert abs(db - db_want) < 2e-3 and abs(deg - deg_want) < 3e-3
    # the next turn back leaves the boundary again
    back = _update(adaptation, result.correction, chain.references, chain.sums(empty=[0, 14, 15]),
                   turn=-turn)
    assert abs(_polar(back.correction[15])[1] - (20.0 - 7.5 * 0.6)) < 0.02
    assert abs(_polar(back.correction[0])[1] - (-20.0 + 7.5 * 0.6)) < 0.02


def test_d3_turned_totals_stay_in_range():
    # After a 10 degree step, subbands 14 and 15 go empty and a 2.8 ns drift
    # (1.77 degrees per subband) moves delta. Unclamped, they would reach
    # 21.5 and 23.3 degrees.
    rng = np.random.default_rng(27)
    chain = Chain(rng)
    correction = _unity()
    delta = turn = 0
    for _ in range(40):
        result = _update(adaptation, correction, chain.references, chain.sums(deg=10.0, noise=0.003),
                         delta=delta, turn=turn)
        correction, delta, turn = result.correction, result.delta, result.turn
    assert abs(_polar(correction[15])[1] - 10.0) < 0.1

    slope = 1.77
    totals = []
    for _ in range(80):
        result = _update(adaptation, correction, chain.references,
                         chain.sums(slope_deg=slope, deg=10.0, empty=[14, 15], noise=0.003),
                         delta=delta, turn=turn)
        correction, delta, turn = result.correction, result.delta, result.turn
        for s in range(SUBBANDS):
            db, deg = _polar(correction[s])
            assert abs(db) <= 1.5 + 2e-4 and abs(deg) <= 20.0 + 2e-3
        totals.append([_polar(correction[s])[1] for s in (14, 15)])
    assert abs(_degrees(delta) - slope) < 0.05
    assert max(t[0] for t in totals) > 20.0 - 3e-3 and max(t[1] for t in totals) > 20.0 - 3e-3


# ---------------------------------------------------------------- slope, limit and alarm

def test_slope_follows_the_chain():
    rng = np.random.default_rng(28)
    chain = Chain(rng)
    for slope in (-2.5, -0.633, 0.0, 0.3, 1.266, 2.6):
        result = _update(adaptation, _unity(), chain.references, chain.sums(slope_deg=slope),
                         delay_mu=1)
        assert result.pairs == SUBBANDS - 1
        assert abs(_degrees(result.slope) - slope) < 0.01
        assert result.delta == result.slope and result.turn == result.slope
        assert not result.delay_alarm


def test_limit_and_alarm():
    rng = np.random.default_rng(29)
    chain = Chain(rng)
    delta, alarm = 0, False
    for _ in range(30):
        result = _update(adaptation, _unity(), chain.references, chain.sums(slope_deg=3.2),
                         delta=delta, delay_mu=2, delay_alarm=alarm)
        assert result.delay_alarm and result.slope > DELAY_LIMIT
        assert result.turn == result.delta - delta
        delta, alarm = result.delta, result.delay_alarm
    assert delta == DELAY_LIMIT

    # inside the limit again: the alarm clears and delta leaves the limit
    result = _update(adaptation, _unity(), chain.references, chain.sums(slope_deg=2.0),
                     delta=delta, delay_mu=2, delay_alarm=alarm)
    assert not result.delay_alarm and result.delta < DELAY_LIMIT

    # no slope formed: delta and the alarm are held
    held = _update(adaptation, _unity(), chain.references,
                   chain.sums(slope_deg=3.2, empty=range(1, 16, 2)), delta=delta, delay_mu=2,
                   delay_alarm=True)
    assert held.pairs == 0 and held.slope is None
    assert (held.delta, held.turn, held.delay_alarm) == (delta, 0, True)


def test_turn_consumed_by_every_update():
    rng = np.random.default_rng(30)
    chain = Chain(rng)
    state = adaptation.Adaptation(subband_width=50, lms_enable=True, delay_mu=3)
    state.calibration[6] = chain.references
    observation = types.SimpleNamespace(clean_frame=True, dpd=False, antenna=6, bins=None)

    def capture(sums):
        with mock.patch.object(adaptation, "correlate", lambda reference, bins, width: sums):
            return state.process(observation, reference=np.zeros(1))

    assert capture(chain.sums(slope_deg=1.0, empty=[3])) == "updated"
    first = int(state.turn[6])
    assert first > 0 and state.delta[6] == first
    before = state.correction[6, 3].copy()

    # a calibration run keeps T and turns nothing
    state.calibrate()
    state.calibration_queue = [6]
    for _ in range(adaptation.CALIBRATION_CAPTURES):
        assert capture(chain.sums(slope_deg=1.0, empty=[3])) == "calibrated"
    assert state.turn[6] == first and np.array_equal(state.correction[6, 3], before)

    # the next update applies T to the subbands that it does not update
    state.delay_mu = 0
    assert capture(chain.sums(slope_deg=1.0, empty=[3])) == "updated"
    assert state.turn[6] == 0 and state.delta[6] == first
    turned = _polar(state.correction[6, 3])[1] - _polar(before)[1]
    assert abs(turned - _degrees((3 - 7.5) * first)) < 0.01

    # and an update with the term off leaves them alone
    after = state.correction[6, 3].copy()
    assert capture(chain.sums(slope_deg=1.0, empty=[3])) == "updated"
    assert np.array_equal(state.correction[6, 3], after)


def test_delay_word_round_trip():
    for delta, turn in ((0, 0), (DELAY_LIMIT, -2 * DELAY_LIMIT), (-DELAY_LIMIT, 2 * DELAY_LIMIT),
                        (-1, 1)):
        word = adaptation.delay_word(delta, turn)
        assert word >> 32 == 0
        assert adaptation.from_delay_word(word) == (delta, turn)
    assert adaptation.delay_word(-1, 0) == 0xFFFF_0000


# ---------------------------------------------------------------- known answers

def check_constants(arith):
    assert arith.DELAY_LIMIT == 7767
    assert arith.PAIR_SHIFT == 2
    assert arith.TURN_MIN == 128


def check_pair_sum(arith):
    rng = np.random.default_rng(31)
    chain = Chain(rng, arith)
    for empty in ([], [7], [0, 4, 5, 15], list(range(0, 16, 2))):
        result = _update(arith, _unity(), chain.references,
                         chain.sums(slope_deg=1.1, deg=4.0, empty=empty, noise=0.01))
        want_real = want_imag = 0
        pairs = 0
        for s in range(1, SUBBANDS):
            if s in result.needed and s - 1 in result.needed:
                later = [v // 4 for v in result.needed[s]]
                earlier = [v // 4 for v in result.needed[s - 1]]
                product = complex(*later) * complex(*earlier).conjugate()
                want_real += int(product.real)
                want_imag += int(product.imag)
                pairs += 1
        assert result.pairs == pairs
        assert result.pair_sum == (want_real, want_imag)


def check_slope(arith):
    rng = np.random.default_rng(32)
    chain = Chain(rng, arith)
    for slope in (-2.0, 0.5, 1.27):
        result = _update(arith, _unity(), chain.references, chain.sums(slope_deg=slope, noise=0.002),
                         delay_mu=1)
        angle = cmath.phase(complex(*result.pair_sum)) * TURN / (2 * math.pi)
        assert abs(result.slope - angle) <= 8
        assert abs(_degrees(result.slope) - slope) < 0.05


def check_delay_step(arith):
    rng = np.random.default_rng(33)
    for _ in range(400):
        delta = int(rng.integers(-DELAY_LIMIT, DELAY_LIMIT + 1))
        slope = int(rng.integers(-3 * DELAY_LIMIT, 3 * DELAY_LIMIT))
        d = int(rng.integers(1, 8))
        step = math.floor(Fraction(slope - delta, 1 << (d - 1)) + Fraction(1, 2))
        want = min(max(delta + step, -DELAY_LIMIT), DELAY_LIMIT)
        assert arith.delay_step(delta, slope, d) == want


def check_limit(arith):
    rng = np.random.default_rng(34)
    chain = Chain(rng, arith)
    result = _update(arith, _unity(), chain.references, chain.sums(slope_deg=-3.5), delta=-7000,
                     delay_mu=1)
    assert result.delta == -DELAY_LIMIT and result.turn == -DELAY_LIMIT + 7000
    assert result.delay_alarm
    result = _update(arith, _unity(), chain.references, chain.sums(slope_deg=2.6), delay_mu=1,
                     delay_alarm=True)
    assert not result.delay_alarm


def check_turn(arith):
    rng = np.random.default_rng(35)
    chain = Chain(rng, arith)
    correction = np.array([_code(rng.uniform(-1, 1), rng.uniform(-5, 5)) for _ in range(SUBBANDS)],
                          dtype=np.int64)
    empty = [0, 3, 8, 15]
    turn = 1533
    result = _update(arith, correction, chain.references, chain.sums(empty=empty), turn=turn,
                     delta=500)
    for s in empty:
        before_db, before_deg = _polar(correction[s])
        db, deg = _polar(result.correction[s])
        assert abs(db - before_db) < 2e-3
        assert abs(deg - before_deg - _degrees((s - 7.5) * turn)) < 0.005
    # the turn taken is the one pending, and the new one is the change of delta
    assert result.turn == result.delta - 500


def check_turn_clamped(arith):
    rng = np.random.default_rng(36)
    chain = Chain(rng, arith)
    correction = np.array([_code(0.0, 19.0)] * SUBBANDS, dtype=np.int64)
    result = _update(arith, correction, chain.references, chain.sums(empty=[15]), turn=_angle(1.0))
    db, deg = _polar(result.correction[15])
    assert abs(deg - 20.0) < 3e-3 and abs(db) < 2e-3


def _turned(arith, correction, subbands, turn):
    return {s: arith.turn_subband(tuple(correction[s]), s, turn) for s in subbands}


def check_turn_minimum(arith):
    rng = np.random.default_rng(38)
    chain = Chain(rng, arith)
    correction = np.array([_code(0.1, 2.0)] * SUBBANDS, dtype=np.int64)
    sums = chain.sums(slope_deg=0.05, empty=[0, 15])

    # below TURN_MIN: carried, nothing turns
    for turn in (127, -127, 1):
        result = _update(arith, correction, chain.references, sums, delta=100, turn=turn, delay_mu=2)
        assert np.array_equal(result.correction[[0, 15]], correction[[0, 15]])
        assert result.turn == turn + result.delta - 100

    # at TURN_MIN and beyond: applied odd, and the new T is the change of
    # delta less the 1 that an even T leaves
    for turn, applied in ((128, 129), (-128, -127), (129, 129), (-2000, -1999), (-129, -129)):
        result = _update(arith, correction, chain.references, sums, delta=100, turn=turn, delay_mu=2)
        want = _turned(arith, correction, (0, 15), applied)
        for s in (0, 15):
            assert tuple(result.correction[s]) == want[s]
        assert result.turn == result.delta - 100 + turn - applied


def check_carried_turn_added(arith):
    rng = np.random.default_rng(39)
    chain = Chain(rng, arith)
    correction = np.array([_code(-0.2, 4.0)] * SUBBANDS, dtype=np.int64)
    sums = chain.sums(slope_deg=0.8, empty=[0, 15])
    slope = _update(arith, correction, chain.references, sums, delay_mu=1).slope

    # delta moves by 50 at d = 3, which is added to the 100 carried
    delta = slope - 200
    first = _update(arith, correction, chain.references, sums, delta=delta, turn=100, delay_mu=3)
    assert first.delta - delta == 50
    assert first.turn == 150
    assert np.array_equal(first.correction[[0, 15]], correction[[0, 15]])

    # the next run turns by the sum, made odd
    second = _update(arith, first.correction, chain.references, sums, delta=first.delta,
                     turn=first.turn, delay_mu=3)
    want = _turned(arith, first.correction, (0, 15), 151)
    for s in (0, 15):
        assert tuple(second.correction[s]) == want[s]
    assert second.turn == second.delta - first.delta - 1


def check_turn_without_slope(arith):
    rng = np.random.default_rng(40)
    chain = Chain(rng, arith)
    correction = np.array([_code(0.3, -6.0)] * SUBBANDS, dtype=np.int64)
    sums = chain.sums(slope_deg=1.0, empty=[0, 15])
    lone = chain.sums(slope_deg=1.0, empty=range(1, 16, 2))

    # d = 0: T becomes zero whether or not it was applied
    for turn in (100, -127, 128, 900):
        result = _update(arith, correction, chain.references, sums, delta=300, turn=turn, delay_mu=0)
        assert (result.turn, result.delta) == (0, 300)
        applied = abs(turn) >= 128
        assert np.array_equal(result.correction[[0, 15]], correction[[0, 15]]) != applied

    # no pair: delta held, T the carried turn
    for turn, carried in ((100, 100), (-127, -127), (128, -1), (-900, -1), (901, 0)):
        result = _update(arith, correction, chain.references, lone, delta=300, turn=turn, delay_mu=4,
                         delay_alarm=True)
        assert result.pairs == 0
        assert (result.turn, result.delta, result.delay_alarm) == (carried, 300, True)
        odd = list(range(1, 16, 2))
        assert np.array_equal(result.correction[odd], correction[odd]) == (abs(turn) < 128)


def check_odd_turn_carried(arith):
    rng = np.random.default_rng(42)
    chain = Chain(rng, arith)
    correction = np.array([_code(0.2, 3.0)] * SUBBANDS, dtype=np.int64)
    lone = chain.sums(slope_deg=1.0, empty=range(1, 16, 2))

    # every applied turn is odd, and applied plus carried is the pending T
    for turn in (128, 129, -128, -129, 4000, -4001, 32766):
        result = _update(arith, correction, chain.references, lone, delta=0, turn=turn, delay_mu=4)
        applied = turn - result.turn
        assert applied % 2 == 1 and result.turn in (0, -1)
        for s in range(1, 16, 2):
            assert tuple(result.correction[s]) == arith.turn_subband(tuple(correction[s]), s, applied)
            assert arith.turn_angle(s, applied) * 2 == (2 * s - 15) * applied - 1

    # over many updates nothing of the pending turns is lost
    state = dict(correction=correction, delta=0, turn=0)
    applied_total = applied_count = 0
    for _ in range(60):
        sums = chain.sums(slope_deg=float(rng.uniform(-1.5, 1.5)), empty=[0, 15], noise=0.02)
        result = _update(arith, state["correction"], chain.references, sums, delta=state["delta"],
                         turn=state["turn"], delay_mu=1)
        if abs(state["turn"]) >= arith.TURN_MIN:
            applied_total += state["turn"] | 1
            applied_count += 1
        state.update(correction=result.correction, delta=result.delta, turn=result.turn)
    assert applied_count > 20
    assert applied_total + state["turn"] == state["delta"]


def check_turn_steps(arith):
    # the steps of 7.7.4 written out, x0 truncated
    rng = np.random.default_rng(43)
    for _ in range(200):
        correction = _code(rng.uniform(-1.6, 1.6), rng.uniform(-21, 21))
        s = int(rng.integers(0, SUBBANDS))
        turn = int(rng.integers(-3000, 3000)) | 1
        radius, angle = arith.cordic_vector(*correction)
        angle = min(max(angle + ((2 * s - 15) * turn - 1) // 2, -58254), 58254)
        radius = min(max(radius, 726441), 1026125)
        x, y = arith.cordic_rotate(radius * 96667 >> 18, angle)
        want = ((x + 4) >> 3, (y + 4) >> 3)
        assert arith.turn_subband(correction, s, turn) == want


def check_adaptation_minimum(arith):
    rng = np.random.default_rng(41)
    chain = Chain(rng, arith)
    state = arith.Adaptation(subband_width=50, lms_enable=True, delay_mu=5)
    state.calibration[1] = chain.references
    observation = types.SimpleNamespace(clean_frame=True, dpd=False, antenna=1, bins=None)
    sums = chain.sums(slope_deg=0.5, empty=[15])
    before = state.correction[1, 15].copy()
    state.turn[1] = 127
    with mock.patch.object(arith, "correlate", lambda reference, bins, width: sums):
        assert state.process(observation, reference=np.zeros(1)) == "updated"
    assert np.array_equal(state.correction[1, 15], before)
    assert state.turn[1] == 127 + state.delta[1]


KNOWN_ANSWERS = [check_constants, check_pair_sum, check_slope, check_delay_step, check_limit,
                 check_turn, check_turn_clamped, check_turn_minimum, check_carried_turn_added,
                 check_turn_without_slope, check_odd_turn_carried, check_turn_steps,
                 check_adaptation_minimum]


@pytest.mark.parametrize("check", KNOWN_ANSWERS, ids=lambda check: check.__name__)
def test_known_answer(check):
    check(adaptation)


# ---------------------------------------------------------------- walk of repeated turns

def _walk_per_thousand(rule, chains=8, turns=4000):
    results = [loop_study.turn_chain(seed, turns, rule) for seed in range(chains)]
    walk = np.mean([r["walk"] for r in results]) * 1000 / turns
    walk_db = np.mean([r["walk_db"] for r in results]) * 1000 / turns
    return _degrees(walk), walk_db, results


def test_turn_does_not_walk():
    # chains of turns of subbands 0 and 15 on a static correction
    pending, pending_db, _ = _walk_per_thousand("pending")
    walk, walk_db, results = _walk_per_thousand("model")
    assert pending > 0.06 and pending_db > 0.006
    assert abs(walk) < 0.02 and abs(walk_db) < 0.005
    for result in results:
        assert result["steps"]["shift"] == (-0.5, 0.0)
        assert 0.35 < result["steps"]["residue"][0] < 0.65
        assert -4.5 < result["steps"]["x0"][0] < -3.0


# ---------------------------------------------------------------- planted errors

PLANTED = [
    ("DELAY_LIMIT = 2 * PHASE_LIMIT // (SUBBANDS - 1)", "DELAY_LIMIT = 2 * PHASE_LIMIT // SUBBANDS"),
    ("return tuple(int(v) >> PAIR_SHIFT for v in needed)",
     "return tuple(int(v) >> (PAIR_SHIFT + 1) for v in needed)"),
    ("later[1] * earlier[0] - later[0] * earlier[1]", "later[0] * earlier[1] - later[1] * earlier[0]"),
    ("later[0] * earlier[0] + later[1] * earlier[1]", "later[0] * earlier[0] - later[1] * earlier[1]"),
    ("            previous = None\n            if applied:", "            if applied:"),
    ("((2 * subband - (SUBBANDS - 1)) * int(turn)) >> 1", "((2 * subband - SUBBANDS) * int(turn)) >> 1"),
    ("return clamp_polar(radius, angle + turn_angle(subband, turn), round_start=False)",
     "return clamp_polar(radius, angle - turn_angle(subband, turn), round_start=False)"),
    ("return clamp_polar(radius, angle + turn_angle(subband, turn), round_start=False)",
     "return clamp_polar(radius, angle + turn_angle(subband, turn))"),
    ("        start >>= GAIN_INVERSE_SHIFT", "        start = fixed.round_shift(start, GAIN_INVERSE_SHIFT)"),
    ("real, imag, _ = normalize_pair(*pair_sum, C_MANTISSA)",
     "real, imag, _ = normalize_pair(pair_sum[1], pair_sum[0], C_MANTISSA)"),
    ("fixed.round_shift(int(slope) - int(delta), delay_mu - 1)",
     "fixed.round_shift(int(slope) - int(delta), delay_mu)"),
    ("return min(max(int(delta) + step, -DELAY_LIMIT), DELAY_LIMIT)", "return int(delta) + step"),
    ("delay_alarm = abs(slope) > DELAY_LIMIT", "delay_alarm = slope > DELAY_LIMIT"),
    ("turn = carried + moved - delta", "turn = carried + moved"),
    ("TURN_MIN = 128", "TURN_MIN = 64"),
    ("applied = abs(int(turn)) >= turn_minimum", "applied = abs(int(turn)) > turn_minimum"),
    ("applied = abs(int(turn)) >= turn_minimum", "applied = int(turn) >= turn_minimum"),
    ("carried = int(turn) - odd_turn if applied else int(turn)", "carried = int(turn)"),
    ("carried = int(turn) - odd_turn if applied else int(turn)", "carried = 0"),
    ("carried = int(turn) - odd_turn if applied else int(turn)",
     "carried = 0 if applied else int(turn)"),
    ("odd_turn = int(turn) | 1", "odd_turn = int(turn)"),
    ("turn = carried if delay_mu else 0", "turn = carried"),
    ("turn = carried if delay_mu else 0", "turn = 0"),
    ("delta, turn, alarm, delay_alarm, turn_minimum=TURN_MIN):",
     "delta, turn, alarm, delay_alarm, turn_minimum=1):"),
    ("turn_minimum: int = TURN_MIN", "turn_minimum: int = 1"),
]


def _planted(old, new):
    text = (Path(model.__file__).parent / "adaptation.py").read_text()
    if old is not None:
        assert text.count(old) == 1, f"planted error site not found in adaptation.py: {old}"
        text = text.replace(old, new)
    module = types.ModuleType("planted_adaptation")
    exec(compile(text, "planted_adaptation.py", "exec"), module.__dict__)
    return module


def _failures(arith):
    failed = []
    for check in KNOWN_ANSWERS:
        try:
            check(arith)
        except (AssertionError, ValueError, OverflowError):
            failed.append(check.__name__)
    return failed


def test_planted_delay_error():
    # The unaltered copy must pass, so that a failure below is the planted one.
    assert _failures(_planted(None, None)) == []
    for old, new in PLANTED:
        assert _failures(_planted(old, new)), f"planted error not caught: {new}"

