# ============================================================================
# test_calibration_alarm_delay.py
# Kept K by subband alarms with the delay term on
# ============================================================================

import json
from pathlib import Path

import numpy as np
import pytest

from model import adaptation, closed_loop, generate
from model.closed_loop import LoopError

CASE = Path(__file__).resolve().parents[2] / "tests" / "cases" / "loop_calibration_alarm_delay.json"
ANTENNA = 3
ALARMED = [3, 8, 11]
EMPTY = [7, 12]


def _run(scenario):
    sizes, offset, hosts, layers, *_ = generate._build(scenario)
    loop, _ = closed_loop.build_loop(scenario, sizes, offset, hosts[0], layers)
    return loop


def _scenario():
    return json.loads(CASE.read_text())


def _last_finish(loop, antenna):
    return [c for _, c in sorted(loop.captures.items())
            if c.outcome == "finish" and c.cal_antenna == antenna][-1]


@pytest.fixture(scope="module")
def loop():
    return _run(_scenario())


# ---------------------------------------------------------------- alarm pattern

def test_pattern_at_the_calibration(loop):
    state = _last_finish(loop, ANTENNA).cal_state
    assert np.flatnonzero(state["alarm"]).tolist() == ALARMED
    assert not state["delay_alarm"]
    assert state["delta"] != 0 and state["delay_mu"] == 2
    assert np.flatnonzero(~state["loaded"]).tolist() == EMPTY

    # 8 between empty 7 and loaded 9, 11 between loaded 10 and empty 12
    assert 7 in EMPTY and 9 not in EMPTY + ALARMED
    assert 12 in EMPTY and 10 not in EMPTY + ALARMED


def test_kept_and_replaced_entries(loop):
    capture = _last_finish(loop, ANTENNA)
    before = capture.cal_state["before"]
    for s in range(adaptation.SUBBANDS):
        assert (capture.cal[s] == before[s]) == (s in ALARMED + EMPTY), s

    # no other antenna is in alarm, and every loaded subband takes a new K
    for antenna in range(adaptation.ANTENNAS):
        if antenna == ANTENNA:
            continue
        capture = _last_finish(loop, antenna)
        assert not capture.cal_state["alarm"].any() and not capture.cal_state["delay_alarm"]
        kept = [s for s in range(adaptation.SUBBANDS) if capture.cal[s] == capture.cal_state["before"][s]]
        assert kept == EMPTY


def test_alarms_stay_set_after_the_calibration(loop):
    assert np.flatnonzero(loop.published.alarm[ANTENNA]).tolist() == ALARMED
    assert not loop.published.delay_alarm.any()


@pytest.mark.parametrize("expect, message", [
    ([ANTENNA, [8, 11], EMPTY], r"subband alarms \[3, 8, 11\] when K of antenna 3"),
    ([ANTENNA, ALARMED, [7]], r"subbands \[7, 12\] below P_THRESHOLD"),
    ([2, [], EMPTY], "no subband in alarm of antenna 2"),
])
def test_wrong_pattern_is_refused(loop, expect, message):
    with pytest.raises(LoopError, match=message):
        closed_loop.check_expectations(loop, {"kept_at_calibration": [expect]})


def test_delay_term_off_is_refused():
    scenario = _scenario()
    scenario["events"] = [e for e in scenario["events"] if e[2] != "delay_mu"]
    pattern = scenario["loop"]["expect"]["kept_at_calibration"]
    scenario["loop"]["expect"] = {"kept_at_calibration": pattern}
    with pytest.raises(LoopError, match="DELAY_MU 0 and delta 0 when K of antenna 3"):
        _run(scenario)


# ---------------------------------------------------------------- bad holds

def _held_by(monkeypatch, alarms):
    # the calibration judged on other alarms than the antenna's own
    original = adaptation.Adaptation._calibration_capture

    def capture(self, c, q, loaded):
        alarm, delay_alarm = self.alarm.copy(), self.delay_alarm.copy()
        self.alarm[:], self.delay_alarm[:] = alarms(alarm, delay_alarm)
        try:
            original(self, c, q, loaded)
        finally:
            self.alarm[:], self.delay_alarm[:] = alarm, delay_alarm

    monkeypatch.setattr(adaptation.Adaptation, "_calibration_capture", capture)


@pytest.mark.parametrize("hold, kept", [
    ("next", r"subbands \[2, 7, 10, 12\] keep K"),
    ("zero", r"subbands \[7, 12\] keep K"),
])
def test_case_fails_on_a_bad_hold(monkeypatch, hold, kept):
    if hold == "next":
        _held_by(monkeypatch, lambda alarm, delay: (np.roll(alarm, -1, axis=1), delay))
    else:
        _held_by(monkeypatch, lambda alarm, delay: (np.zeros_like(alarm), np.zeros_like(delay)))
    scenario = _scenario()
    expect = scenario["loop"].pop("expect")
    loop = _run(scenario)

    with pytest.raises(LoopError, match=kept):
        closed_loop.check_expectations(loop, {"kept_at_calibration": expect["kept_at_calibration"]})
    with pytest.raises(LoopError, match=r"antenna 3 at the end on subbands \[3, 11\], expected \[3, 8, 11\]"):
        closed_loop.check_expectations(loop, {"alarm_subbands": expect["alarm_subbands"]})
