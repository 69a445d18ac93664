# ============================================================================
# test_calibration_alarm.py
# Calibration reference kept against set alarms
# ============================================================================

import cmath
import math
import types
from unittest import mock

import numpy as np
import pytest

from model import adaptation
from model.adaptation import ANTENNAS, CALIBRATION_CAPTURES, SUBBANDS, UNITY

POWER = 1 << 24
ANTENNA = 3

def _code(db, deg):
    value = 10 ** (db / 20) * cmath.exp(1j * math.radians(deg)) * UNITY
    return (math.floor(value.real + 0.5), math.floor(value.imag + 0.5))


def _sums(antenna, power=POWER):
    # C = conj(G) P and Q = |G|^2 P, with a gain that differs per antenna and subband
    c, q = [], []
    for s in range(SUBBANDS):
        gain = 10 ** ((0.05 * s - 0.3) / 20) * cmath.exp(1j * math.radians(3 * antenna - s))
        cross = gain.conjugate() * power
        c.append((round(cross.real), round(cross.imag)))
        q.append(round(abs(gain) ** 2 * power))
    p = np.full(SUBBANDS, power, dtype=np.int64)
    return np.array(c, dtype=np.int64), np.array(q, dtype=np.int64), p


def _calibrated():
    # every entry formed once on another gain, then antenna 3 held at the
    # clamp in subband 5
    adapt = adaptation.Adaptation(subband_width=50)
    for a in range(ANTENNAS):
        c, q, _ = _sums(a + ANTENNAS)
        for s in range(SUBBANDS):
            adapt.calibration[a][s] = adaptation.calibration_reference(c[s] * 2, q[s] * 2)
    adapt.correction[ANTENNA, 5] = _code(1.5, 20.0)
    adapt.correction[ANTENNA, 6] = _code(0.2, -4.0)
    adapt.delta[ANTENNA] = 1000
    adapt.turn[ANTENNA] = 200
    return adapt


def _calibrate(adapt):
    adapt.calibrate()
    for a in range(ANTENNAS):
        sums = _sums(a)
        observation = types.SimpleNamespace(antenna=a, clean_frame=True, dpd=False, bins=None)
        with mock.patch.object(adaptation, "correlate", return_value=sums):
            for _ in range(CALIBRATION_CAPTURES):
                assert adapt.process(observation, reference=object()) == "calibrated"
    assert not adapt.calibrating


def _formed(a, s, correction):
    c, q, _ = _sums(a)
    return adaptation.calibration_reference(c[s] * CALIBRATION_CAPTURES, q[s] * CALIBRATION_CAPTURES,
                                            correction)


def test_subband_alarm_keeps_its_reference():
    adapt = _calibrated()
    adapt.alarm[ANTENNA, 5] = True
    old = [list(row) for row in adapt.calibration]
    correction = adapt.correction.copy()
    _calibrate(adapt)

    assert adapt.calibration[ANTENNA][5] == old[ANTENNA][5]
    assert adapt.alarm[ANTENNA, 5]
    for s in range(SUBBANDS):
        if s != 5:
            assert adapt.calibration[ANTENNA][s] == _formed(ANTENNA, s, correction[ANTENNA, s])
            assert adapt.calibration[ANTENNA][s] != old[ANTENNA][s]


def test_delay_alarm_keeps_every_reference_of_its_antenna():
    adapt = _calibrated()
    adapt.delay_alarm[ANTENNA] = True
    old = [list(row) for row in adapt.calibration]
    correction = adapt.correction.copy()
    _calibrate(adapt)

    assert adapt.calibration[ANTENNA] == old[ANTENNA]
    assert adapt.delay_alarm[ANTENNA]
    for a in range(ANTENNAS):
        if a != ANTENNA:
            assert adapt.calibration[a] == [_formed(a, s, correction[a, s]) for s in range(SUBBANDS)]


def test_clear_alarms_replace_every_loaded_reference():
    adapt = _calibrated()
    correction = adapt.correction.copy()
    _calibrate(adapt)
    for a in range(ANTENNAS):
        assert adapt.calibration[a] == [_formed(a, s, correction[a, s]) for s in range(SUBBANDS)]


def test_low_power_keeps_its_reference():
    adapt = _calibrated()
    old = adapt.calibration[ANTENNA][9]
    adapt.calibrate()
    for a in range(ANTENNAS):
        observation = types.SimpleNamespace(antenna=a, clean_frame=True, dpd=False, bins=None)
        for capture in range(CALIBRATION_CAPTURES):
            c, q, p = _sums(a)
            if a == ANTENNA and capture == 4:
                p[9] = adapt.p_threshold - 1
            with mock.patch.object(adaptation, "correlate", return_value=(c, q, p)):
                adapt.process(observation, reference=object())
    assert adapt.calibration[ANTENNA][9] == old


@pytest.mark.parametrize("alarm", ["subband", "delay"])
def test_calibration_changes_no_alarm_or_correction(alarm):
    adapt = _calibrated()
    if alarm == "subband":
        adapt.alarm[ANTENNA, 5] = True
    else:
        adapt.delay_alarm[ANTENNA] = True
    alarms = adapt.alarm.copy()
    delay_alarms = adapt.delay_alarm.copy()
    correction = adapt.correction.copy()
    _calibrate(adapt)

    assert np.array_equal(adapt.alarm, alarms)
    assert np.array_equal(adapt.delay_alarm, delay_alarms)
    assert np.array_equal(adapt.correction, correction)
    assert adapt.delta[ANTENNA] == 1000 and adapt.turn[ANTENNA] == 200
