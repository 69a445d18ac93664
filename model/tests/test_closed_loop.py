# ============================================================================
# test_closed_loop.py
# Closed loop, its margins and the loop case files
# ============================================================================

import ast
import copy
import hashlib
import json
from pathlib import Path

import pytest

import numpy as np

from model import adaptation, closed_loop, fixed, generate, links
from model.closed_loop import LoopError, MarginError

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
LOOP_NAMES = sorted(path.stem for path in CASES.glob("loop_*.json"))

# Digests of every file that the generator wrote for each scenario before the
# loop cases were added. A scenario that is changed on purpose needs its entry
# taken again from the generator.
BEFORE_LOOP = {
    "bank_flag":            "01dc9e8033a1a0b486c962aa4f43d8a8",
    "clock_stop_access":    "be223c4867aa739c678dd1686ec7c0b3",
    "commit_phase_sweep":   "e8390890163d86e2b889608bedacac95",
    "commit_while_pending": "af8b9a4f8b9ef1a6bf795bb2c379b8fd",
    "ctrl_reset_in_copy":   "4d24d6a32e643efd4947939224ef9440",
    "domain_resets":        "51c011935fe56423027c87c59265c108",
    "latency_resets":       "5fda24ad0a5bb7314bbab9d7800c8727",
    "link_loss_mute":       "976a962785b9c4540898fa0b1075a733",
    "release_offset_write": "21bb7c6403a0a086499aad9d7d4309e3",
    "smoke":                "257404899318f2da2e2c7e4aeecea971",
    "smoke_full":           "8d48a7e4a5673b8f6a4544f7a28acf41",
    "spi_timing":           "5ff29d80310c8c8405bdc5a08167d0ae",
    "spi_weights_commit":   "fefeeb6c547ec340f3911448c74091a8",
}

# LMS without calibration, so every update runs but moves nothing
PLAIN = {
    "description": "LMS without calibration",
    "frames": 120,
    "short_frames": True,
    "seed": 5,
    "release_offset": 160,
    "sets": [{"kind": "beam"}],
    "layer": {"kind": "qam", "order": 16, "backoff_db": 12.0},
    "faults": [],
    "events": [[2, 0, "lms_enable", 1]],
    "loop": {"obs_latency_ns": 8500},
}


def _scenario(name):
    return json.loads((CASES / f"{name}.json").read_text())


def _with_events(base, *events, **loop):
    scenario = copy.deepcopy(base)
    scenario["events"] = sorted(scenario["events"] + [list(e) for e in events],
                                key=lambda e: (e[0], e[1]))
    scenario["loop"].update(loop)
    return scenario


def _run(scenario):
    sizes, offset, hosts, layers, *_ = generate._build(scenario)
    loop, _ = closed_loop.build_loop(scenario, sizes, offset, hosts[0], layers)
    return loop


def _outcomes(loop):
    return {n: capture.outcome for n, capture in loop.captures.items()}


def _digest(directory):
    digest = hashlib.sha256()
    for path in sorted(directory.iterdir()):
        digest.update(path.name.encode() + b"\0" + path.read_bytes())
    return digest.hexdigest()[:32]


def _register_history(directory):
    history = {}
    for line in (directory / "registers.txt").read_text().split("\n")[:-1]:
        fields = line.split()
        if fields[1] == "unavailable":
            continue
        history.setdefault(int(fields[1], 16), []).append((int(fields[0]), int(fields[2], 16)))
    return history


def _value_at(history, address, time_ps):
    value = None
    for when, word in history[address]:
        if when <= time_ps:
            value = word
    return value


# ---------------------------------------------------------------- committed scenarios

def test_loop_scenarios_are_valid():
    wanted = {"loop_step", "loop_calibration", "loop_empty_subbands", "loop_late_return",
              "loop_clamp", "loop_freeze", "loop_resets", "loop_step_full", "loop_recalibration"}
    assert wanted <= set(LOOP_NAMES)
    for name in LOOP_NAMES:
        scenario = _scenario(name)
        generate.check_scenario(scenario)
        assert scenario["description"] and "loop" in scenario
        assert scenario["short_frames"] == (not name.endswith("_full"))


@pytest.mark.parametrize("name", sorted(BEFORE_LOOP))
def test_old_cases_are_unchanged(name, tmp_path):
    generate.write_case(_scenario(name), tmp_path)
    assert _digest(tmp_path) == BEFORE_LOOP[name], f"{name} differs from its files before the loop cases"


# ---------------------------------------------------------------- step and files

@pytest.fixture(scope="module")
def step_case(tmp_path_factory):
    directory = tmp_path_factory.mktemp("loop_step")
    generate.write_case(_scenario("loop_step"), directory)
    return directory


def test_step_converges(step_case):
    summary = dict(line.split(" ", 1) for line in
                   (step_case / "summary.txt").read_text().split("\n")[:-1])
    converged = ast.literal_eval(summary["converged_at"])
    assert converged[2] is not None


def test_loop_files_are_complete(step_case):
    scenario = _scenario("loop_step")
    sizes = links.SHORT
    frames = scenario["frames"]
    for name in ("case.txt", "layer_frames.hex", "weights_0.hex", "expected_0.hex")\
            + generate.LOOP_FILES:
        assert (step_case / name).is_file(), name

    case = dict(line.split(" ", 1) for line in
                (step_case / "case.txt").read_text().split("\n")[:-1] if not line.startswith("event"))
    assert case["loop"] == "1" and case["obs_latency_ps"] == "8500000"
    count, first = int(case["obs_frames"]), int(case["obs_first_symbol"])
    assert count == frames - first

    rows = [line.split() for line in (step_case / "frames.txt").read_text().split("\n")[:-1]]
    assert len(rows) == frames and all(len(row) == 5 for row in rows)
    assert [int(row[1]) for row in rows] == list(range(frames))
    assert rows[0][2] == "1" and rows[1][2] == "0"

    payload = (step_case / "expected_loop.hex").read_text().split("\n")[:-1]
    assert len(payload) == frames * sizes.payload_words
    assert all(len(word) == 16 for word in payload[:sizes.payload_words * 2])
    assert not any(int(word, 16) for word in payload[:sizes.payload_words])

    words = [int(w, 16) for w in (step_case / "obs_frames.hex").read_text().split("\n")[:-1]]
    assert len(words) == count * sizes.obs_frame_words
    for index in (0, 1, count - 1):
        frame = words[index * sizes.obs_frame_words:(index + 1) * sizes.obs_frame_words]
        parsed = links.parse_observation_frame(frame, sizes)
        assert parsed.marker_ok and parsed.crc_ok and parsed.idle_ok
        assert parsed.symbol_number == first + index and parsed.antenna == (first + index) % 8


def test_outcomes_agree_with_the_registers(step_case):
    lines = (step_case / "outcomes.txt").read_text().split("\n")[:-1]
    history = _register_history(step_case)
    symbols = [int(line.split()[1]) for line in lines if line.startswith("obs ")]
    assert symbols == sorted(symbols) and len(symbols) == len(set(symbols))

    updates = finishes = 0
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] != "obs":
            continue
        outcome = fields[3]
        assert outcome in ("discard_unclean", "discard_busy", "discard_slot", "discard_recheck",
                           "idle", "accumulate", "finish", "update", "dropped")
        if outcome == "update":
            updates += 1
            corr, alarm, count, end = (lines[index + k].split() for k in range(1, 5))
            antenna = int(fields[2])
            assert corr[0] == "corr" and int(corr[1]) == antenna and len(corr) == 34
            assert alarm[0] == "alarm" and count[0] == "updates" and end[0] == "end"
            when = int(end[1])
            for s in range(16):
                real = fixed.sign_extend(int(corr[2 + 2 * s], 16), 18)
                assert _value_at(history, 0x1000 + 16 * antenna + s, when) == real & 0xFFFFFFFF
            assert _value_at(history, 0x0020 + antenna, when) == int(count[2])
            assert _value_at(history, 0x0028 + antenna, when) == int(alarm[2], 16)
        if outcome == "finish":
            finishes += 1
            cal = lines[index + 1].split()
            assert cal[0] == "cal" and len(cal) == 18
    assert updates > 100 and finishes == 8
    assert _value_at(history, 0x0001, 10 ** 15) == 1


def test_case_directory_is_rewritten(tmp_path):
    generate.write_case(PLAIN, tmp_path)
    generate.write_case(PLAIN, tmp_path)
    assert all((tmp_path / name).is_file() for name in generate.LOOP_FILES)
    plain = copy.deepcopy(PLAIN)
    del plain["loop"]
    generate.write_case(plain, tmp_path)
    assert not any((tmp_path / name).exists() for name in generate.LOOP_FILES)
    assert "loop" not in (tmp_path / "case.txt").read_text()


# ---------------------------------------------------------------- freeze

def test_freeze_holds_and_resumes():
    loop = _run(_scenario("loop_freeze"))
    outcomes = _outcomes(loop)
    unclean = sorted(n for n, o in outcomes.items() if o == "discard_unclean")
    assert unclean == list(range(560, 620)) + list(range(660, 666))

    # DPD freeze: nothing is updated while the flag is set, then the first
    # clean capture that reaches the engine updates.
    frozen = [o for n, o in outcomes.items() if 560 <= n < 620]
    assert set(frozen) == {"discard_unclean"}
    resumed = [n for n in sorted(outcomes) if n >= 620 and outcomes[n] != "discard_busy"]
    assert outcomes[resumed[0]] == "update"

    # link stop: the frames in and after the stop are dropped, then updates
    dropped = [n for n, o in outcomes.items() if 690 <= n < 720 and o == "dropped"]
    assert dropped == list(range(697, 702))
    assert outcomes[702] == "update"

    # the table held through the DPD freeze, although antenna 3 moved
    history = _register_history_from(loop)
    start = loop.captures[560].time_ps
    stop = loop.captures[resumed[0]].time_ps
    for entry in range(128):
        values = {v for t, v in history[0x1000 + entry] if start <= t <= stop}
        assert len(values) <= 1

    # antenna 3 moved during the freeze, so its first update after it moves
    held = [_value_at_list(history[0x1000 + 48 + s], stop) for s in range(16)]
    after = min(n for n in resumed if loop.captures[n].antenna == 3 and outcomes[n] == "update")
    seen = [int(v) & 0xFFFFFFFF for v in loop.captures[after].corr[:, 0]]
    assert seen != held


def _value_at_list(changes, time_ps):
    return [v for t, v in changes if t <= time_ps][-1]


def _register_history_from(loop):
    history = {}
    for time_ps, address, value in loop.registers:
        if address != "unavailable":
            history.setdefault(address, []).append((time_ps, value))
    return history


# ---------------------------------------------------------------- calibration in service

def test_recalibration_holds_the_corrections(monkeypatch):
    # build_loop checks the case's own expectation that every correction
    # holds after the second calibration
    scenario = _scenario("loop_recalibration")
    loop = _run(scenario)
    for antenna in range(8):
        theta = fixed.to_complex(loop.held_from[antenna]) / 65536
        sign = 1 if antenna % 2 == 0 else -1
        assert np.abs(20 * np.log10(np.abs(theta)) - sign * 1.4).max() < 0.1
        assert np.abs(np.degrees(np.angle(theta)) - sign * 18).max() < 1.5

    # K formed without the correction, as at unity, walks the corrections
    # back towards unity after the second calibration
    original = adaptation.calibration_reference
    monkeypatch.setattr(adaptation, "calibration_reference",
                        lambda c, q, correction: original(c, q))
    with pytest.raises(LoopError, match="from its corrections at calibration"):
        _run(scenario)


# ---------------------------------------------------------------- resets

def test_dsp_reset_drops_the_run_and_clears_counters():
    base = _run(PLAIN)
    reset = _run(_with_events(PLAIN, (40, 300, "reset", "dsp")))
    before, after = _outcomes(base), _outcomes(reset)
    assert before[36] == "update" and after[36] == "dropped"
    assert sum(o == "dropped" for o in after.values()) > 1
    assert reset.captures[36].end_ps is None
    window = [(t, until) for t, address, until in reset.registers if address == "unavailable"]
    assert len(window) == 1
    history = _register_history_from(reset)
    assert _value_at_list(history[0x001A], window[0][0]) == 0
    assert all(_value_at_list(history[0x0020 + a], window[0][0]) == 0 for a in range(8))
    first = min(n for n, o in after.items() if n > 36 and o == "update")
    assert reset.captures[first].updates == 1


def test_core_reset_keeps_the_table_and_mutes():
    loop = _run(_with_events(PLAIN, (63, 360, "reset", "core")))
    rows = loop.frame_rows()
    cut = [row["frame"] for row in rows if not row["check"]]
    muted = [row["frame"] for row in rows if row["mute"]]
    assert len(cut) == 1 and muted[0] == 0
    assert muted[1:] and muted[1] == cut[0] + 1
    live = [row["frame"] for row in rows if row["frame"] > cut[0] and not row["mute"]]
    assert live[0] % 4 == 0
    assert any(fold["cut"] for fold in loop.card.fold_log)
    assert any(fold["restart"] for fold in loop.card.fold_log)

    # a muted frame is never correlated
    outcomes = {loop.captures[n].outcome for n in muted[1:]}
    assert "discard_slot" in outcomes and outcomes <= {"discard_slot", "discard_busy"}


def test_orx_reset_drops_the_frame_in_flight_and_the_first_marker():
    loop = _run(_with_events(PLAIN, (83, 40, "reset", "orx")))
    outcomes = _outcomes(loop)
    assert [n for n, o in outcomes.items() if o == "dropped"] == [0, 82, 83]


# ---------------------------------------------------------------- margins

def test_fold_on_a_word_0_read_is_refused():
    with pytest.raises(MarginError, match=r"fold \d+ end .* payload word 0 read"):
        _run(_with_events(PLAIN, obs_latency_ns=9000))


def test_slot_change_at_a_lookup_is_refused():
    # 12.33 us puts the overwrite in the middle of the correlation, which is
    # legal. 44 dsp cycles more puts it on the lookup.
    middle = _run(_with_events(PLAIN, obs_latency_ns=12330))
    assert "discard_recheck" in _outcomes(middle).values()
    late = 12330 + 44 * closed_loop.DSP_PS / 1000
    with pytest.raises(MarginError, match="slot of symbol"):
        _run(_with_events(PLAIN, obs_latency_ns=late))


def test_reset_on_a_decision_is_refused():
    with pytest.raises(MarginError, match="dsp reset"):
        _run(_with_events(PLAIN, (40, 200, "reset", "dsp")))


def test_update_on_a_cut_reference_is_refused():
    with pytest.raises(MarginError, match="symbol 61, which a core reset cut"):
        _run(_with_events(PLAIN, (59, 260, "reset", "core")))


def test_configuration_at_a_run_start_is_refused():
    # MU reaches dsp 6 ns before the engine start of symbol 6
    with pytest.raises(MarginError, match="mu reaching dsp .* engine start of symbol 6"):
        _run(_with_events(PLAIN, (8, 174, "mu", 2)))


def test_spi_events_too_close_are_refused():
    with pytest.raises(MarginError, match="SPI spacing"):
        _run(_with_events(PLAIN, (3, 0, "mu", 2)))


def test_command_line_names_the_boundary(tmp_path, capsys):
    path = tmp_path / "edge.json"
    path.write_text(json.dumps(_with_events(PLAIN, obs_latency_ns=9000)))
    assert generate.main([str(path), str(tmp_path / "out")]) == 1
    assert "payload word 0 read" in capsys.readouterr().err
    assert not (tmp_path / "out").exists()


@pytest.mark.parametrize("change, message", [
    (lambda s: s["events"].append([50, 0, "commit", 0]), "loop case takes only"),
    (lambda s: s["events"].append([50, 0, "obs_latency", 5000000]), "shrinks"),
    (lambda s: s["events"].append([50, 0, "reset", "lrx"]), "resets only"),
    (lambda s: s["events"].append([50, 7, "dpd", 1]), "word must be 0"),
    (lambda s: s["loop"].update(obs_latency_ns=2000), "before its antenna frame"),
    (lambda s: s["loop"].update(colour=1), "loop section keys"),
    (lambda s: s["loop"].update(frontend={"gain": 2}), "frontend keys"),
    (lambda s: s["loop"].update(expect={"converged": 0}), "did not converge"),
])
def test_bad_loop_scenarios_are_refused(change, message):
    scenario = copy.deepcopy(PLAIN)
    change(scenario)
    with pytest.raises((LoopError, generate.ScenarioError), match=message):
        _run(scenario)


# ---------------------------------------------------------------- register requests

def _calibration_end(loop):
    falls = [t for t, address, value in loop.registers
             if address == closed_loop.REG_LMS_STATUS and value == 0 and t > 0]
    finishes = sorted(c.end_ps for c in loop.captures.values() if c.outcome == "finish")
    return (falls[-1] if falls else None), finishes


def test_control_rmw_leaves_the_calibration_alone():
    base = _scenario("loop_registers")
    base["frames"] = 540
    base["events"] = [e for e in base["events"] if e[0] < 540 and e[2] != "spi_read"]
    base["loop"]["expect"] = {"calibrated": True}
    plain = copy.deepcopy(base)
    plain["events"] = [e for e in plain["events"] if e[2] != "control_rmw"]

    with_write = _run(base)
    without = _run(plain)
    assert _calibration_end(with_write) == _calibration_end(without)
    assert _value_at_end(with_write, closed_loop.REG_CONTROL) == 1
    assert _value_at_end(without, closed_loop.REG_CONTROL) == 0

    # A calibrate command at the same place restarts it, and the calibration
    # has not ended by the last frame.
    restarted = copy.deepcopy(plain)
    restarted["events"].append([200, 0, "calibrate"])
    restarted["loop"]["expect"] = {}
    assert _calibration_end(_run(restarted))[0] is None


def _value_at_end(loop, address):
    return [value for _, a, value in loop.registers if a == address][-1]


def test_configuration_outside_an_update_is_refused():
    scenario = copy.deepcopy(PLAIN)
    scenario["events"] = [[2, 0, "mu", 2], [10, 0, "lms_enable", 1]]
    scenario["loop"]["expect"] = {"written_in_update": ["mu"]}
    with pytest.raises(LoopError, match="mu of frame 2 reaches dsp .* with the engine idle"):
        _run(scenario)
    scenario["events"] = [e for e in scenario["events"] if e[2] != "mu"]
    with pytest.raises(LoopError, match="no mu write"):
        _run(scenario)


def test_correction_pair_takes_an_entry():
    with pytest.raises(LoopError, match="entry from 0 to 127"):
        _run(_with_events(PLAIN, (30, 0, "correction_pair", 128)))


# ---------------------------------------------------------------- delay term

def test_delay_term_files(tmp_path):
    scenario = _with_events(PLAIN, (20, 0, "delay_mu", 3), (30, 0, "frontend_delay", 1, "1.5"))
    generate.write_case(scenario, tmp_path)
    history = _register_history(tmp_path)
    assert history[closed_loop.REG_DELAY_MU] == [(0, 0), (history[closed_loop.REG_DELAY_MU][1][0], 3)]
    assert history[closed_loop.REG_ALARM] == [(0, 0)]
    assert all(closed_loop.REG_DELAY + a in history for a in range(8))

    # every update names its delay word and delay alarm, right after updates
    lines = (tmp_path / "outcomes.txt").read_text().split("\n")[:-1]
    updates = [i for i, line in enumerate(lines) if line.split()[3:4] == ["update"]]
    assert updates
    for index in updates:
        antenna = lines[index].split()[2]
        assert lines[index + 4].split() == ["delay", antenna, "000000000", "0"]

    # without a delay event the files keep the release 1.0 lines
    generate.write_case(PLAIN, tmp_path)
    assert "delay" not in (tmp_path / "outcomes.txt").read_text()
    assert closed_loop.REG_ALARM not in _register_history(tmp_path)


@pytest.mark.parametrize("event, message", [
    ((50, 0, "frontend_delay", 1), "takes 2 arguments"),
    ((50, 0, "frontend_delay", 8, "1.0"), "antenna must be 0 to 7"),
    ((50, 0, "frontend_delay", 1, "soon"), "is not a number"),
    ((50, 3, "frontend_delay", 1, "1.0"), "word must be 0"),
    ((50, 0, "delay_mu", 8), "delay_mu takes 0 to 7"),
    ((50, 0, "empty_subbands", "2,x"), "or none"),
])
def test_bad_delay_events_are_refused(event, message):
    with pytest.raises(LoopError, match=message):
        _run(_with_events(PLAIN, event))


@pytest.fixture(scope="module")
def delay_case(tmp_path_factory):
    directory = tmp_path_factory.mktemp("loop_delay_limit")
    generate.write_case(_scenario("loop_delay_limit"), directory)
    return directory


def test_delay_words_agree_with_the_registers(delay_case):
    lines = (delay_case / "outcomes.txt").read_text().split("\n")[:-1]
    history = _register_history(delay_case)
    words = 0
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] != "delay":
            continue
        antenna = int(fields[1])
        delta, turn = adaptation.from_delay_word(int(fields[2], 16))
        when = int(lines[index + 1].split()[1])
        assert _value_at(history, closed_loop.REG_DELAY + antenna, when) == delta & 0xFFFFFFFF
        corr_alarm = _value_at(history, closed_loop.REG_CORR_ALARM + antenna, when)
        assert corr_alarm >> 16 == int(fields[3])
        words += 1
    assert words > 100
    assert _value_at(history, closed_loop.REG_ALARM, 10 ** 15) == closed_loop.ALARM_DELAY
    assert _value_at(history, closed_loop.REG_CORR_ALARM + 5, 10 ** 15) >> 16 == 1
    assert _value_at(history, closed_loop.REG_DELAY + 5, 10 ** 15) == adaptation.DELAY_LIMIT


def test_delay_expectations_fail_on_a_wrong_value():
    scenario = _scenario("loop_delay_limit")
    loop = _run(scenario)
    for key, value, message in (("delay_alarm_antennas", [2, 5], "delay alarms at the end"),
                                ("delay_ns", [[2, 2.0, 0.3]], "delta of antenna 2")):
        with pytest.raises(LoopError, match=message):
            closed_loop.check_expectations(loop, {key: value})


def test_turned_corrections_out_of_range_are_caught(monkeypatch):
    # a turn that skips the clamp takes subbands 14 and 15 past 20 degrees
    def unclamped(correction, subband, turn):
        radius, angle = adaptation.cordic_vector(*correction)
        start = fixed.round_shift(radius * adaptation.GAIN_INVERSE, adaptation.GAIN_INVERSE_SHIFT)
        x, y = adaptation.cordic_rotate(start, angle + adaptation.turn_angle(subband, turn))
        return fixed.round_shift(x, 3), fixed.round_shift(y, 3)

    monkeypatch.setattr(adaptation, "turn_subband", unclamped)
    with pytest.raises(LoopError, match="outside the clamp's range"):
        _run(_scenario("loop_delay_limit"))


# ---------------------------------------------------------------- subband step

def test_subband_step_moves_one_subband_of_one_chain():
    base = _run(PLAIN)
    stepped = _run(_with_events(PLAIN, (30, 0, "frontend_subband_step", 1, 3, "2.0", "25.0")))
    ratio = stepped.frontend.chain / base.frontend.chain
    wanted = np.ones((8, 16), dtype=complex)
    wanted[1, 3] = 10 ** (2.0 / 20) * np.exp(1j * np.radians(25.0))
    assert np.allclose(ratio, wanted)

    # only the observations of antenna 1 from the step on change
    changed = {n for n in base.obs_words if base.obs_words[n] != stepped.obs_words[n]}
    assert changed and all(n % 8 == 1 and n >= 30 for n in changed)


@pytest.mark.parametrize("event, message", [
    ((50, 0, "frontend_subband_step", 1, 3, "1.0"), "takes 4 arguments"),
    ((50, 0, "frontend_subband_step", 8, 3, "1.0", "5.0"), "antenna must be 0 to 7"),
    ((50, 0, "frontend_subband_step", 1, 16, "1.0", "5.0"), "subband must be 0 to 15"),
    ((50, 0, "frontend_subband_step", 1, "x", "1.0", "5.0"), "is not an integer"),
    ((50, 0, "frontend_subband_step", 1, 3, "1.0", "soon"), "is not a number"),
    ((50, 3, "frontend_subband_step", 1, 3, "1.0", "5.0"), "word must be 0"),
])
def test_bad_subband_steps_are_refused(event, message):
    with pytest.raises(LoopError, match=message):
        _run(_with_events(PLAIN, event))


# ---------------------------------------------------------------- calibration kept by subband alarms

ALARMED = {2: [5, 15], 5: [0, 9]}


def test_calibration_keeps_k_of_alarmed_subbands():
    # build_loop checks the case's own expectation that exactly these
    # subband alarms are set at the end
    loop = _run(_scenario("loop_calibration_alarm"))
    history = _register_history_from(loop)
    second = [t for t, v in history[closed_loop.REG_LMS_STATUS] if v == 1][-1]
    for antenna, subbands in ALARMED.items():
        for s in range(16):
            address = closed_loop.REG_CALIBRATION + 16 * antenna + s
            before = _value_at_list(history[address], second)
            after = _value_at_list(history[address], 10 ** 15)
            assert (before == after) == (s in subbands), (antenna, s)
    assert not loop.published.delay_alarm.any()
    with pytest.raises(LoopError, match=r"antenna 2 at the end on subbands \[5, 15\], expected \[5\]"):
        closed_loop.check_expectations(loop, {"alarm_subbands": [[2, [5]]]})


def test_calibration_alarm_case_fails_on_a_hold_from_the_next_subband(monkeypatch):
    # the hold judged on the alarm of subband s + 1, as a 4-bit index
    original = adaptation.Adaptation._calibration_capture

    def next_subband(self, c, q, loaded):
        alarm = self.alarm.copy()
        self.alarm[:] = np.roll(alarm, -1, axis=1)
        try:
            original(self, c, q, loaded)
        finally:
            self.alarm[:] = alarm

    monkeypatch.setattr(adaptation.Adaptation, "_calibration_capture", next_subband)
    with pytest.raises(LoopError, match="alarms at the end on antennas"):
        _run(_scenario("loop_calibration_alarm"))
