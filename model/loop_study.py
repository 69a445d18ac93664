# ============================================================================
# loop_study.py
# Closed-loop adaptation study and step-size choice
# ============================================================================

import argparse
import concurrent.futures
import heapq
import json
import math
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

from model import adaptation, fixed, forward, links, observation
from model.frontend import SAMPLE_RATE, FrontEnd

CORE_MHZ = 125.0
DSP_MHZ = 90.0

# Model figures for the dsp pipeline, in dsp cycles. The FFT delivers its
# subcarrier-ordered bins 2N cycles after the capture ends, and the LMS takes
# UPDATE_CYCLES per subband.
UPDATE_CYCLES = 100
FOLD_CYCLES = 1100

CONVERGED_DB = 0.1
CONVERGED_DEG = 1.0

HOST_MAGNITUDE = 0.2
LAYER_PART = 724


# ---------------------------------------------------------------- closed loop

class ClosedLoop:

    def __init__(self, sizes, frontend, adapt, rng, latency_us=80.0, load=None,
                 update_cycles=UPDATE_CYCLES, fold_cycles=FOLD_CYCLES):
        self.sizes = sizes
        self.frontend = frontend
        self.adapt = adapt
        self.rng = rng
        self.latency_us = latency_us
        self.load = np.ones(adaptation.SUBBANDS, dtype=bool) if load is None else np.asarray(load)
        self.update_us = adaptation.SUBBANDS * update_cycles / DSP_MHZ
        self.fold_us = fold_cycles / CORE_MHZ
        self.period_us = sizes.symbol_cycles / CORE_MHZ

        phase = rng.uniform(0, 2 * np.pi, (8, 8, adaptation.SUBBANDS))
        self.host = fixed.from_complex(HOST_MAGNITUDE * np.exp(1j * phase), 14, 16)

        self.history = adaptation.ReferenceHistory()
        self.in_force = adapt.correction.copy()
        self.weights = forward.effective_weights(self.host, self.in_force)
        self.pending = []
        self.events = []
        self.sequence = 0
        self.symbol = 0
        self.lms_free = -math.inf
        self.link_up = True
        self.crc_fault = False
        self.log = []
        self.outcomes = {}

    def time_of(self, symbol):
        return symbol * self.period_us

    def slot_limit_us(self):
        # Return latency at which the correlator ends as slot n is overwritten
        process = (2 * self.sizes.fft_points + self.sizes.subcarriers) / DSP_MHZ
        return (adaptation.SLOTS - 1) * self.period_us - process

    def _layers(self):
        shape = (8, self.sizes.subcarriers, 2)
        layers = self.rng.choice([-LAYER_PART, LAYER_PART], shape)
        mask = np.repeat(self.load, self.sizes.subband_width)
        layers[:, ~mask] = 0
        return layers

    def _send(self):
        n = self.symbol
        now = self.time_of(n)

        # fold and swap of earlier updates
        while self.pending and self.pending[0][0] <= now:
            _, correction = self.pending.pop(0)
            self.in_force = correction
            self.weights = forward.effective_weights(self.host, self.in_force)

        sent = forward.weight_symbol(self._layers(), self.weights, self.sizes.subband_width)
        payload_us = self.sizes.payload_words / CORE_MHZ
        self.history.write(n, sent, now, now + payload_us)

        words = self.frontend.observation_frame(n & 0xFFFF, sent, now)
        if self.crc_fault:
            words[links.FrameSizes.obs_payload_first + 7] ^= 0x0100
        capture_end = now + self.latency_us + self.period_us
        first_read = capture_end + 2 * self.sizes.fft_points / DSP_MHZ
        last_read = first_read + self.sizes.subcarriers / DSP_MHZ
        event = (n, words, self.link_up, first_read, last_read)
        heapq.heappush(self.events, (last_read, self.sequence, event))
        self.sequence += 1
        self.symbol += 1

    def _capture(self, event):
        n, words, link_up, first_read, last_read = event
        seen = observation.observe(words, self.sizes)

        # A capture that finds the LMS still busy with the previous one is
        # dropped, which happens only with short frames.
        if first_read < self.lms_free:
            outcome = "busy"
            self.adapt.discarded += 1
        else:
            reference = None
            if seen.clean_frame:
                reference = self.history.read(seen.antenna, seen.symbol_number,
                                              first_read, last_read)
            outcome = self.adapt.process(seen, reference, link_up)
            if outcome in ("updated", "calibrated"):
                self.lms_free = last_read + self.update_us
            if outcome == "updated":
                self.pending.append((self.lms_free + self.fold_us,
                                     self.adapt.correction.copy()))
        self.outcomes[outcome] = self.outcomes.get(outcome, 0) + 1
        self.log.append({"symbol": n, "antenna": seen.antenna, "outcome": outcome,
                         "time": last_read, "correction": self.adapt.correction.copy(),
                         "alarm": self.adapt.alarm.copy()})

    def run(self, symbols):
        for _ in range(symbols):
            now = self.time_of(self.symbol)
            while self.events and self.events[0][0] < now:
                self._capture(heapq.heappop(self.events)[2])
            self._send()

    def run_visits(self, antenna, visits, limit=None):
        # Run until `antenna` has had `visits` more updates
        target = self.adapt.updates[antenna] + visits
        limit = limit or 12 * visits * 8 + 64
        for _ in range(limit):
            if self.adapt.updates[antenna] >= target:
                return True
            self.run(1)
        return False

    def calibrate(self, limit=None):
        limit = limit or 12 * adaptation.ANTENNAS * adaptation.CALIBRATION_CAPTURES * 8 + 64
        self.adapt.calibrate()
        for _ in range(limit):
            if not self.adapt.calibrating:
                return True
            self.run(1)
        return False

    def air_gain(self):
        return self.frontend.air_gain(self.adapt.correction, self.time_of(self.symbol))

    def air_error(self, reference):
        # Air gain against a reference air gain, in dB and degrees
        ratio = self.air_gain() / reference
        return 20 * np.log10(np.abs(ratio)), np.degrees(np.angle(ratio))


def build_loop(sizes, seed, mu_shift=3, latency_us=80.0, load=None, p_threshold=1 << 20,
               update_cycles=UPDATE_CYCLES, **frontend_options):
    rng = np.random.default_rng(seed)
    frontend = FrontEnd(sizes, rng, **frontend_options)
    adapt = adaptation.Adaptation(sizes.subband_width, mu_shift=mu_shift, p_threshold=p_threshold)
    return ClosedLoop(sizes, frontend, adapt, rng, latency_us=latency_us, load=load,
                      update_cycles=update_cycles)


def converged_at(errors, db=CONVERGED_DB, deg=CONVERGED_DEG):
    # First index from which every later entry is inside the limits
    inside = [bool(np.all(np.abs(a) <= db) and np.all(np.abs(p) <= deg)) for a, p in errors]
    for index in range(len(inside)):
        if all(inside[index:]):
            return index
    return None


def step_response(loop, antenna, visits, db=1.0, deg=10.0):
    # Errors against the air gain before the step, once per update
    reference = loop.air_gain()
    loop.frontend.step(antenna, db, deg)
    errors = []
    for visit in range(visits + 1):
        if visit:
            loop.run_visits(antenna, 1)
        amplitude, phase = loop.air_error(reference)
        errors.append((amplitude[antenna], phase[antenna]))
    return errors


def steady_state(loop, reference, visits, antenna=0):
    samples = []
    for _ in range(visits):
        loop.run_visits(antenna, 1)
        samples.append(loop.air_error(reference))
    amplitude = np.array([s[0] for s in samples])
    phase = np.array([s[1] for s in samples])
    return amplitude, phase


# ---------------------------------------------------------------- study cases

def case_mu(sizes, mu_shift, snr_db, seed, settle_visits=20, steady_visits=40, step_visits=60):
    loop = build_loop(sizes, seed, mu_shift=mu_shift, snr_db=snr_db, delay_ns=6.0,
                      ripple_db=0.3, ripple_deg=3.0)
    loop.calibrate()
    reference = loop.air_gain()
    loop.adapt.lms_enable = True
    loop.run_visits(0, settle_visits)
    amplitude, phase = steady_state(loop, reference, steady_visits)
    errors = step_response(loop, 0, step_visits)
    return {
        "mu_shift": mu_shift,
        "snr_db": snr_db,
        "jitter_db": float(np.std(amplitude - amplitude.mean(axis=0), axis=0).mean()),
        "jitter_deg": float(np.std(phase - phase.mean(axis=0), axis=0).mean()),
        "bias_db": float(np.abs(amplitude.mean(axis=0)).max()),
        "bias_deg": float(np.abs(phase.mean(axis=0)).max()),
        "visits": converged_at(errors),
        "alarms": int(loop.adapt.alarm.sum()),
        "clamps": loop.adapt.clamps,
        "trace": [(float(np.abs(a).max()), float(np.abs(p).max())) for a, p in errors],
    }


def case_latency(sizes, latency_us, mu_shift, seed, visits=60):
    loop = build_loop(sizes, seed, mu_shift=mu_shift, delay_ns=6.0, ripple_db=0.3,
                      ripple_deg=3.0, latency_us=min(latency_us, 80.0))
    loop.calibrate()
    loop.adapt.lms_enable = True
    loop.run_visits(0, 20)

    # latency changes only after calibration, so a late return cannot block it
    loop.latency_us = latency_us
    loop.run(16)
    before = loop.adapt.correction.copy()
    updates_before = sum(loop.adapt.updates)
    discarded_before = loop.adapt.discarded
    reference = loop.air_gain()
    loop.frontend.step(0, 1.0, 10.0)
    errors = []
    for _ in range(visits * 8):
        loop.run(1)
        if loop.log and loop.log[-1]["antenna"] == 0 and loop.log[-1]["outcome"] == "updated":
            amplitude, phase = loop.air_error(reference)
            errors.append((amplitude[0], phase[0]))
    return {
        "latency_us": latency_us,
        "limit_us": loop.slot_limit_us(),
        "updates": sum(loop.adapt.updates) - updates_before,
        "discarded": loop.adapt.discarded - discarded_before,
        "changed": bool(np.any(loop.adapt.correction != before)),
        "visits": converged_at(errors) if errors else None,
        "alarms": int(loop.adapt.alarm.sum()),
    }


def case_empty(sizes, mu_shift, seed, visits=60):
    load = np.ones(adaptation.SUBBANDS, dtype=bool)
    load[[2, 7, 13]] = False
    loop = build_loop(sizes, seed, mu_shift=mu_shift, delay_ns=6.0, load=load)
    loop.calibrate()
    loop.adapt.lms_enable = True
    loop.run_visits(0, 20)
    before = loop.adapt.correction.copy()
    errors = step_response(loop, 0, visits)
    kept = bool(np.all(loop.adapt.correction[:, ~load] == before[:, ~load]))
    loaded_errors = [(a[load], p[load]) for a, p in errors]
    return {"empty": [2, 7, 13], "kept": kept, "visits": converged_at(loaded_errors),
            "alarms": int(loop.adapt.alarm.sum())}


def case_freeze(sizes, mu_shift, seed):
    loop = build_loop(sizes, seed, mu_shift=mu_shift, delay_ns=6.0, ripple_db=0.3,
                      ripple_deg=3.0)
    loop.calibrate()
    loop.adapt.lms_enable = True
    loop.run_visits(0, 30)

    # steady-state movement per update
    steps = []
    for _ in range(16):
        before = loop.adapt.correction.copy()
        loop.run_visits(0, 1)
        steps.append(_largest_change(before, loop.adapt.correction))
    steady = max(steps)

    results = {}
    in_flight = int((loop.latency_us + loop.period_us) // loop.period_us) + 4
    for cause in ("dpd", "link", "crc"):
        _set_cause(loop, cause, True)

        # Captures in flight were clean and still count. After them the chain
        # moves, and nothing may follow it.
        loop.run(in_flight)
        held = loop.adapt.correction.copy()
        discarded = loop.adapt.discarded
        loop.frontend.step(3, 0.5, 5.0)
        loop.run(64)
        frozen_held = bool(np.all(loop.adapt.correction == held))
        _set_cause(loop, cause, False)
        loop.frontend.step(3, -0.5, -5.0)

        # resume: first update of every antenna
        resumed = loop.adapt.correction.copy()
        loop.run(8 + int(loop.latency_us // loop.period_us) + 6)
        results[cause] = {"held": frozen_held,
                          "discarded": loop.adapt.discarded - discarded,
                          "resume_change": _largest_change(resumed, loop.adapt.correction)}
    return {"steady_change": steady, "causes": results}


def _set_cause(loop, cause, active):
    if cause == "dpd":
        loop.frontend.dpd_retraining = active
    elif cause == "link":
        loop.link_up = not active
    else:
        loop.crc_fault = active


def _largest_change(before, after):
    # Largest change of any correction, in dB and degrees
    ratio = fixed.to_complex(after) / fixed.to_complex(before)
    return (float(np.abs(20 * np.log10(np.abs(ratio))).max()),
            float(np.abs(np.degrees(np.angle(ratio))).max()))


def case_calibration(sizes, mu_shift, seed):
    # 6 ns and ripple, calibrated, against one reference shared by all subbands
    loop = build_loop(sizes, seed, mu_shift=mu_shift, delay_ns=6.0, ripple_db=0.3,
                      ripple_deg=3.0, random_chain_phase=False, chain_db=0.0)
    loop.calibrate()
    spread = [np.degrees(np.angle(r.value())) for r in loop.adapt.calibration[0]]
    loop.adapt.lms_enable = True
    loop.run_visits(0, 20)
    calibrated_alarms = int(loop.adapt.alarm.sum())

    shared = loop.adapt.calibration[0][adaptation.SUBBANDS // 2]
    for a in range(adaptation.ANTENNAS):
        loop.adapt.calibration[a] = [shared] * adaptation.SUBBANDS
    loop.run_visits(0, 5)
    shared_alarms = np.flatnonzero(loop.adapt.alarm[0]).tolist()
    return {"k_phase_spread_deg": float(np.ptp(np.unwrap(np.radians(spread))) * 180 / np.pi),
            "calibrated_alarms": calibrated_alarms,
            "shared_reference_alarm_subbands": shared_alarms}


# ---------------------------------------------------------------- delay term cases

DELAY_EMPTY = (0, 5, 10, 15)
ANGLE_TURN = 1 << adaptation.ANGLE_BITS


def _per_subband(delta):
    return float(delta) * 360.0 / ANGLE_TURN


def subband_spacing_hz(sizes):
    return sizes.subband_width * SAMPLE_RATE / sizes.fft_points


def delay_loop(sizes, seed, delay_mu, latency_us=80.0, snr_db=40.0,
               turn_minimum=adaptation.TURN_MIN, settle=20, **frontend_options):
    # calibrated with every subband loaded, then settled with the term on
    loop = build_loop(sizes, seed, mu_shift=3, latency_us=latency_us, snr_db=snr_db, delay_ns=6.0,
                      ripple_db=0.3, ripple_deg=3.0, **frontend_options)
    loop.adapt.turn_minimum = turn_minimum
    loop.calibrate()
    loop.adapt.lms_enable = True
    loop.adapt.delay_mu = delay_mu
    loop.run_visits(0, settle)
    return loop


def _largest(values):
    return float(np.abs(values).max()) if np.size(values) else 0.0


def _visit(loop, antenna, reference, empty):
    amplitude, phase = loop.air_error(reference)
    loaded = [s for s in range(adaptation.SUBBANDS) if s not in empty]
    return {"delta": _per_subband(loop.adapt.delta[antenna]),
            "empty_deg": _largest(phase[antenna, list(empty)]),
            "loaded_deg": _largest(phase[antenna, loaded]),
            "all_db": _largest(amplitude[antenna]),
            "phase": phase[antenna].tolist()}


def case_delay_step(sizes, delay_mu, seed, ns=2.0, empty=DELAY_EMPTY, visits=60, latency_us=80.0,
                    snr_db=40.0, antenna=0, turn_minimum=adaptation.TURN_MIN):
    """Chain delay step on one antenna with some subbands empty, then traffic
    returns. The error is the air gain against the air gain before the step."""
    loop = delay_loop(sizes, seed, delay_mu, latency_us, snr_db, turn_minimum)
    loop.load[list(empty)] = False
    loop.run_visits(antenna, 4)
    reference = loop.air_gain()
    loop.frontend.delay_step(antenna, ns)
    trace = []
    for visit in range(visits + 1):
        if visit:
            loop.run_visits(antenna, 1)
        trace.append(_visit(loop, antenna, reference, empty))
    at_return = trace[-1]

    # traffic returns to every subband
    loop.load[:] = True
    after = []
    for _ in range(20):
        loop.run_visits(antenna, 1)
        after.append(_visit(loop, antenna, reference, ()))
    settled = [t["delta"] for t in trace[visits // 2:]]
    return {"delay_mu": delay_mu, "ns": ns, "snr_db": snr_db, "latency_us": latency_us,
            "empty": list(empty), "turn_minimum": turn_minimum,
            "expected_delta": ns * 1e-9 * subband_spacing_hz(sizes) * 360.0,
            "trace": trace, "after": after,
            "empty_within_1deg": converged_at([(0.0, t["empty_deg"]) for t in trace]),
            "return_deg": at_return["empty_deg"],
            "return_all_deg": max(at_return["empty_deg"], at_return["loaded_deg"]),
            "delta_end": at_return["delta"],
            "delta_jitter": float(np.std(settled)),
            "overshoot": float(max(t["delta"] for t in trace)),
            "subband_alarms": int(loop.adapt.alarm.sum()),
            "delay_alarms": int(loop.adapt.delay_alarm.sum())}


def case_delay_limit(sizes, delay_mu, seed, ns=5.0, visits=60, antenna=0):
    # beyond DELAY_LIMIT, every subband loaded
    loop = delay_loop(sizes, seed, delay_mu)
    reference = loop.air_gain()
    loop.frontend.delay_step(antenna, ns)
    errors = []
    for _ in range(visits):
        loop.run_visits(antenna, 1)
        errors.append(loop.air_error(reference))
    _, phase = errors[-1]
    middle = list(range(2, 14))
    needed = np.array([_needed_phase(loop, antenna, reference, s) for s in range(adaptation.SUBBANDS)])
    return {"delay_mu": delay_mu, "ns": ns,
            "middle_within_1deg": converged_at([(0.0, p[antenna, middle]) for _, p in errors]),
            "middle_deg": _largest(phase[antenna, middle]),
            "phase": phase[antenna].tolist(),
            "needed_deg": needed.tolist(),
            "measured_deg": [float(np.degrees(np.angle(complex(*loop.adapt.last_needed[(antenna, s)]))))
                             for s in range(adaptation.SUBBANDS)],
            "measured_db": [float(20 * np.log10(abs(complex(*loop.adapt.last_needed[(antenna, s)]))
                                                / forward.UNITY_CORRECTION))
                            for s in range(adaptation.SUBBANDS)],
            "alarm_subbands": np.flatnonzero(loop.adapt.alarm[antenna]).tolist(),
            "other_alarms": int(loop.adapt.alarm.sum() - loop.adapt.alarm[antenna].sum()),
            "delay_alarm": bool(loop.adapt.delay_alarm[antenna]),
            "delta": _per_subband(loop.adapt.delta[antenna]),
            "limit": _per_subband(adaptation.DELAY_LIMIT)}


def _needed_phase(loop, antenna, reference, subband):
    # phase of the correction that would put the air gain back on the
    # reference, from the chain alone
    chain = loop.frontend.chain_gain(0.0)[antenna, subband]
    return float(np.degrees(np.angle(reference[antenna, subband] / chain)))


def case_delay_release_step(sizes, delay_mu, seed, latency_us=80.0, visits=60):
    # the 1 dB, 10 degree step with the term on and off, every subband loaded
    results = {}
    for d in (0, delay_mu):
        loop = delay_loop(sizes, seed, d, latency_us)
        errors = step_response(loop, 0, visits)
        results[d] = {"visits": converged_at(errors),
                      "correction": loop.adapt.correction.copy(),
                      "delta": _per_subband(np.abs(loop.adapt.delta).max()),
                      "alarms": int(loop.adapt.alarm.sum() + loop.adapt.delay_alarm.sum())}
    return {"delay_mu": delay_mu, "latency_us": latency_us,
            "visits_off": results[0]["visits"], "visits_on": results[delay_mu]["visits"],
            "identical": bool(np.array_equal(results[0]["correction"],
                                             results[delay_mu]["correction"])),
            "delta_largest": results[delay_mu]["delta"],
            "alarms": results[delay_mu]["alarms"]}


def case_delay_sparse(sizes, delay_mu, seed, loaded, ns=2.0, visits=60, antenna=0):
    # symbols with only a few subbands loaded, a 2 ns step
    empty = [s for s in range(adaptation.SUBBANDS) if s not in loaded]
    result = case_delay_step(sizes, delay_mu, seed, ns=ns, empty=empty, visits=visits,
                             antenna=antenna)
    pairs = sum(1 for s in loaded if s - 1 in loaded)
    result.update(loaded=list(loaded), pairs=pairs)
    return result


def case_delay_switch(sizes, delay_mu, seed, ns=2.0, empty=DELAY_EMPTY, antenna=0):
    """Term off through a 2 ns drift, switched on, settled and switched off.
    Returns the largest change of any correction of the antenna per update."""
    loop = delay_loop(sizes, seed, 0)
    loop.load[list(empty)] = False
    loop.run_visits(antenna, 4)
    reference = loop.air_gain()
    steps = 20
    changes = []

    def visit(phase_name):
        before = loop.adapt.correction[antenna].copy()
        loop.run_visits(antenna, 1)
        change = _largest_change(before[None], loop.adapt.correction[antenna][None])
        _, phase = loop.air_error(reference)
        changes.append({"phase": phase_name, "change_deg": change[1], "change_db": change[0],
                        "empty_deg": _largest(phase[antenna, list(empty)]),
                        "delta": _per_subband(loop.adapt.delta[antenna])})

    for _ in range(steps):
        loop.frontend.delay_step(antenna, ns / steps)
        visit("drift")
    for _ in range(30):
        visit("off")
    error_at_on = changes[-1]["empty_deg"]
    loop.adapt.delay_mu = delay_mu
    for _ in range(80):
        visit("on")
    loop.adapt.delay_mu = 0
    for _ in range(20):
        visit("off again")
    largest = {name: max(c["change_deg"] for c in changes if c["phase"] == name)
               for name in ("drift", "off", "on", "off again")}
    return {"delay_mu": delay_mu, "changes": changes, "largest": largest,
            "error_at_on": error_at_on,
            "one_update": error_at_on / (1 << loop.adapt.mu_shift),
            "empty_at_end": changes[-1]["empty_deg"]}


def case_delay_clamp(sizes, delay_mu, seed, ns=2.8, antenna=0, visits=80):
    # D3: corrections turned to +10 degrees by a chain step, then subbands 14
    # and 15 empty and a 2.8 ns drift
    loop = delay_loop(sizes, seed, delay_mu)
    reference = loop.air_gain()
    loop.frontend.step(antenna, 0.0, -10.0)
    loop.run_visits(antenna, 60)
    loop.load[[14, 15]] = False
    loop.run_visits(antenna, 4)
    outside = 0
    largest_db = largest_deg = 0.0
    unclamped = []
    steps = 20
    for visit in range(visits):
        if visit < steps:
            loop.frontend.delay_step(antenna, ns / steps)
        loop.run_visits(antenna, 1)
        theta = fixed.to_complex(loop.adapt.correction[antenna]) / forward.UNITY_CORRECTION
        db = np.abs(20 * np.log10(np.abs(theta)))
        deg = np.abs(np.degrees(np.angle(theta)))
        largest_db = max(largest_db, float(db.max()))
        largest_deg = max(largest_deg, float(deg.max()))
        outside += int(np.any(db > adaptation.AMPLITUDE_LIMIT_DB + 2e-4)
                       or np.any(deg > adaptation.PHASE_LIMIT_DEG + 2e-3))
        unclamped.append([_needed_phase(loop, antenna, reference, s) for s in (14, 15)])
    return {"delay_mu": delay_mu, "delta": _per_subband(loop.adapt.delta[antenna]),
            "largest_db": largest_db, "largest_deg": largest_deg, "outside": outside,
            "needed_14_15": unclamped[-1],
            "phase_14_15": [float(np.degrees(np.angle(complex(*loop.adapt.correction[antenna, s]))))
                            for s in (14, 15)],
            "alarm_subbands": np.flatnonzero(loop.adapt.alarm[antenna]).tolist(),
            "delay_alarm": bool(loop.adapt.delay_alarm[antenna])}


def case_delay_observation(sizes, delay_mu, seed, visits=40):
    # the calibrated 6 ns of the observation path, no chain delay
    loop = delay_loop(sizes, seed, delay_mu, random_chain_phase=False, chain_db=0.0)
    deltas = []
    for _ in range(visits):
        loop.run_visits(0, 1)
        deltas.append([_per_subband(d) for d in loop.adapt.delta])
    deltas = np.array(deltas)
    calibrated = {"largest": float(np.abs(deltas[visits // 2:]).max()),
                  "mean": float(deltas[visits // 2:].mean()),
                  "delay_alarms": int(loop.adapt.delay_alarm.sum())}

    # one K shared by all subbands, as without calibration
    shared = loop.adapt.calibration[0][adaptation.SUBBANDS // 2]
    for a in range(adaptation.ANTENNAS):
        loop.adapt.calibration[a] = [shared] * adaptation.SUBBANDS
    loop.run_visits(0, 3)
    slope = loop.adapt.last_slope.get(0)
    return {"delay_mu": delay_mu, "calibrated": calibrated,
            "shared_slope": _per_subband(slope) if slope is not None else None,
            "observation_slope": 6.0e-9 * subband_spacing_hz(sizes) * 360.0,
            "shared_delay_alarm": bool(loop.adapt.delay_alarm[0])}


# ---------------------------------------------------------------- long empty subbands
# Thousands of updates of one antenna are run on the update arithmetic alone,
# with sums of a calibrated chain and noise set to give the slope jitter that
# the closed loop shows.

BENCH_POWER = 50 << 26

def bench_sums(rng, base, power, slope_deg, noise, empty):
    c, q, p = [], [], []
    for s in range(adaptation.SUBBANDS):
        gain = base[s] * np.exp(-1j * np.radians((s - 7.5) * slope_deg))
        gain *= 1 + noise * complex(rng.normal(), rng.normal())
        sent = power if s not in empty else 0
        cross = gain.conjugate() * sent
        c.append((int(round(cross.real)), int(round(cross.imag))))
        q.append(int(round(abs(gain) ** 2 * max(sent, power))))
        p.append(sent)
    return np.array(c, dtype=np.int64), np.array(q, dtype=np.int64), np.array(p, dtype=np.int64)


def bench_drift(delay_mu, noise, updates, seed, turn_minimum=adaptation.TURN_MIN, empty=(0, 15),
                slope_deg=1.0, points=20):
    rng = np.random.default_rng(seed)
    base, references = _bench_chain(rng)
    state = {"correction": forward.unity_corrections()[0],
             "alarm": np.zeros(adaptation.SUBBANDS, dtype=bool),
             "delta": 0, "turn": 0, "delay_alarm": False}

    def step(gone):
        turn = state["turn"]
        result = adaptation.update_antenna(
            state["correction"], references, *bench_sums(rng, base, BENCH_POWER, slope_deg, noise, gone),
            3, delay_mu, 1 << 20, state["delta"], turn, state["alarm"], state["delay_alarm"],
            turn_minimum)
        state.update(correction=result.correction, alarm=result.alarm, delta=result.delta,
                     turn=result.turn, delay_alarm=result.delay_alarm)
        return result.slope, abs(turn) >= turn_minimum

    slopes = [step(())[0] for _ in range(300)]
    start = state["correction"].copy()
    start_delta = state["delta"]
    start_turn = state["turn"]

    def error(turned):
        # empty subbands against their correction before they went empty
        # turned by `turned`, in degrees
        worst = 0.0
        for s in empty:
            want = np.angle(complex(*start[s])) + np.radians((s - 7.5) * _per_subband(turned))
            ratio = complex(*state["correction"][s]) / np.exp(1j * want)
            worst = max(worst, abs(float(np.degrees(np.angle(ratio)))))
        return worst

    def amplitude_error():
        return max(abs(20 * math.log10(abs(complex(*state["correction"][s]) / complex(*start[s]))))
                   for s in empty)

    # against the slope that delta holds, against the turns applied, and
    # against the need, which on a static chain is the correction before
    trace = []
    turned_total = 0
    largest = {"delta": 0.0, "walk": 0.0, "need": 0.0, "need_db": 0.0}
    for index in range(1, updates + 1):
        turned_total += int(step(empty)[1])
        moved = state["delta"] - start_delta
        errors = {"delta": error(moved), "walk": error(moved - state["turn"] + start_turn),
                  "need": error(0), "need_db": amplitude_error()}
        for name, value in errors.items():
            largest[name] = max(largest[name], value)
        if index % (updates // points) == 0:
            trace.append((index, errors["delta"], errors["walk"], errors["need"], errors["need_db"]))
    return {"delay_mu": delay_mu, "noise": noise, "turn_minimum": turn_minimum, "empty": list(empty),
            "slope_jitter": _per_subband(np.std([s for s in slopes if s is not None])),
            "trace": trace, "largest": largest, "turned": turned_total, "updates": updates}


def slope_jitter(sizes, seed, snr_db, visits=40):
    # rms slope jitter of the closed loop in steady state, per antenna
    loop = delay_loop(sizes, seed, adaptation.DELAY_MU_MAX, snr_db=snr_db)
    slopes = {a: [] for a in range(adaptation.ANTENNAS)}
    for _ in range(visits):
        loop.run(8)
        for antenna, slope in loop.adapt.last_slope.items():
            slopes[antenna].append(slope)
    return _per_subband(math.sqrt(np.mean([np.var(v) for v in slopes.values()])))


def bench_noise(target_deg, seed):
    # bench noise that gives the closed loop's slope jitter
    low, high = 1e-4, 1e-1
    for _ in range(14):
        middle = math.sqrt(low * high)
        if _bench_slope_jitter(middle, seed) < target_deg:
            low = middle
        else:
            high = middle
    return math.sqrt(low * high)


def _bench_chain(rng):
    base = [10 ** rng.uniform(-1, 0.5) * np.exp(1j * rng.uniform(-np.pi, np.pi))
            for _ in range(adaptation.SUBBANDS)]
    c, q, _ = bench_sums(rng, base, BENCH_POWER, 0.0, 0.0, ())
    references = [adaptation.calibration_reference(c[s], q[s]) for s in range(adaptation.SUBBANDS)]
    return base, references


def _bench_slope_jitter(noise, seed, count=200):
    rng = np.random.default_rng(seed)
    base, references = _bench_chain(rng)
    slopes = []
    for _ in range(count):
        c, q, p = bench_sums(rng, base, BENCH_POWER, 1.0, noise, ())
        result = adaptation.update_antenna(forward.unity_corrections()[0], references, c, q, p, 3,
                                           1, 1 << 20, 0, 0, np.zeros(adaptation.SUBBANDS, bool),
                                           False)
        slopes.append(result.slope)
    return _per_subband(np.std(slopes))


# ---------------------------------------------------------------- error of one turn
# A turn is followed through its steps on chains of turns of one subband. The
# residue of a turn is the vectored angle of the new correction less the angle
# that was rotated to, which the next turn starts from, so the walk of a chain
# is the sum of the shift errors of a and of the residues. The radius steps
# are relative errors in parts per million. The rules are the release 1.1
# turn (T as pending, x0 rounded), T made odd alone, and the model's turn (T
# made odd, x0 truncated).

TURN_RULES = {"pending": (False, True), "odd": (True, True), "model": (True, False)}
TURN_STEPS = ("shift", "rotation", "rounding", "vectoring", "residue", "turn",
              "vectored radius", "x0", "rotated radius", "rounded radius")


def _exact_angle(real, imag):
    return math.atan2(imag, real) * ANGLE_TURN / (2 * math.pi)


def turn_chain(seed, turns, rule, subband=None):
    odd, round_start = TURN_RULES[rule]
    rng = np.random.default_rng(seed)
    if subband is None:
        subband = (0, adaptation.SUBBANDS - 1)[seed % 2]
    value = 10 ** (rng.uniform(-1, 1) / 20) * np.exp(1j * np.radians(rng.uniform(-12, 12)))
    start = tuple(int(v) for v in fixed.from_complex(value, adaptation.CORRECTION_FRACTION,
                                                      adaptation.CORRECTION_BITS))
    gain = adaptation.CORDIC_GAIN
    guard = 1 << adaptation.CORDIC_GUARD
    correction = start
    steps = {name: [] for name in TURN_STEPS}
    total = 0.0
    for _ in range(turns):
        radius, angle = adaptation.cordic_vector(*correction)

        # random T above TURN_MIN, steered to keep the subband inside the clamp
        toward = -1 if (subband - 7.5) * angle > 0 else 1
        if abs(angle) < 20_000 and rng.random() < 0.5:
            toward = -toward
        turn = int(rng.integers(adaptation.TURN_MIN, 200)) * toward
        applied = turn | 1 if odd else turn
        exact = (subband - 7.5) * applied
        target = angle + adaptation.turn_angle(subband, applied)
        if abs(target) > adaptation.PHASE_LIMIT:
            raise ValueError("turn chain reached the phase limit")
        if not adaptation.RADIUS_MIN <= radius <= adaptation.RADIUS_MAX:
            raise ValueError("turn chain reached the radius limit")
        start_radius = radius * adaptation.GAIN_INVERSE
        if round_start:
            start_radius = fixed.round_shift(start_radius, adaptation.GAIN_INVERSE_SHIFT)
        else:
            start_radius >>= adaptation.GAIN_INVERSE_SHIFT
        x, y = adaptation.cordic_rotate(start_radius, target)
        result = (fixed.round_shift(x, adaptation.CORDIC_GUARD),
                  fixed.round_shift(y, adaptation.CORDIC_GUARD))
        if rule == "model" and result != adaptation.turn_subband(correction, subband, applied):
            raise AssertionError("turn chain differs from the model's turn")

        vectored = adaptation.cordic_vector(*result)[1]
        steps["shift"].append(target - angle - exact)
        steps["rotation"].append(_exact_angle(x, y) - target)
        steps["rounding"].append(_exact_angle(*result) - _exact_angle(x, y))
        steps["vectoring"].append(vectored - _exact_angle(*result))
        steps["residue"].append(vectored - target)
        steps["turn"].append(vectored - angle - exact)
        steps["vectored radius"].append(1e6 * (radius / (gain * guard * abs(complex(*correction))) - 1))
        steps["x0"].append(1e6 * (start_radius * gain ** 2 / radius - 1))
        steps["rotated radius"].append(1e6 * (math.hypot(x, y) / (gain * start_radius) - 1))
        steps["rounded radius"].append(1e6 * (guard * abs(complex(*result)) / math.hypot(x, y) - 1))
        correction = result
        total += exact
    walk = _exact_angle(*correction) - _exact_angle(*start) - total
    walk_db = 20 * math.log10(abs(complex(*correction)) / abs(complex(*start)))
    return {"steps": {name: (float(np.mean(v)), float(np.std(v))) for name, v in steps.items()},
            "walk": walk, "walk_db": walk_db, "turns": turns}


def turn_study(pool, chains=64, turns=20_000, seed=0):
    """Mean and rms spread of each step of a turn, and the mean, spread and
    standard error of the walk per 1,000 turns in degrees and dB, per rule."""
    study = {}
    per = turns / 1000
    for rule in TURN_RULES:
        runs = [pool.submit(turn_chain, seed + chain, turns, rule) for chain in range(chains)]
        results = [run.result() for run in runs]
        walks = np.array([r["walk"] for r in results]) * 360.0 / ANGLE_TURN
        walks_db = np.array([r["walk_db"] for r in results])
        study[rule] = {
            "steps": {name: (float(np.mean([r["steps"][name][0] for r in results])),
                             float(np.mean([r["steps"][name][1] for r in results])))
                      for name in TURN_STEPS},
            "walk_mean_deg": float(walks.mean() / per),
            "walk_spread_deg": float(walks.std() / math.sqrt(per)),
            "walk_standard_error_deg": float(walks.std() / math.sqrt(len(walks)) / per),
            "walk_mean_db": float(walks_db.mean() / per),
            "walk_spread_db": float(walks_db.std() / math.sqrt(per)),
            "walk_standard_error_db": float(walks_db.std() / math.sqrt(len(walks)) / per),
            "chains": chains, "turns": turns}
    return study


def turn_subbands(pool, chains=8, turns=20_000, seed=0):
    """Walk per 1,000 turns in degrees and its standard error for each
    subband, with the model's turn."""
    runs = {s: [pool.submit(turn_chain, seed + chain, turns, "model", s) for chain in range(chains)]
            for s in range(adaptation.SUBBANDS)}
    per = turns / 1000
    study = {}
    for s, futures in runs.items():
        walks = np.array([future.result()["walk"] for future in futures]) * 360.0 / ANGLE_TURN
        study[s] = (float(walks.mean() / per), float(walks.std() / math.sqrt(len(walks)) / per))
    return study


def print_turn_study(study):
    for rule, case in study.items():
        steps = "  ".join(f"{name} {mean:+.3f} {spread:.3f}" for name, (mean, spread)
                          in case["steps"].items())
        print(f"turn {rule:7s} per turn (units, mean and rms): {steps}", flush=True)
        print(f"turn {rule:7s} walk per 1,000 turns: {case['walk_mean_deg']:+.4f} deg "
              f"(standard error {case['walk_standard_error_deg']:.4f}), spread "
              f"{case['walk_spread_deg']:.4f} deg, {case['walk_mean_db']:+.4f} dB "
              f"(standard error {case['walk_standard_error_db']:.4f}), spread "
              f"{case['walk_spread_db']:.4f} dB, {case['chains']} chains of {case['turns']} turns",
              flush=True)


# ---------------------------------------------------------------- record

def revision():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
    except (subprocess.CalledProcessError, FileNotFoundError):
        commit = "no commit"
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    dirty = status.returncode != 0 or bool(status.stdout.strip())
    return commit + (" (dirty tree)" if dirty else "")


def plot(results, out, command, source):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt

    footer = f"{command}   at {source}"

    figure, axes = plt.subplots(1, 2, figsize=(9, 3.6))
    for case in results["mu"]:
        if case["snr_db"] != results["nominal_snr_db"]:
            continue
        trace = np.array(case["trace"])
        label = f"mu = 1/{1 << case['mu_shift']}"
        axes[0].semilogy(np.maximum(trace[:, 0], 1e-4), label=label)
        axes[1].semilogy(np.maximum(trace[:, 1], 1e-3), label=label)
    axes[0].axhline(CONVERGED_DB, color="k", linewidth=0.8, linestyle=":")
    axes[1].axhline(CONVERGED_DEG, color="k", linewidth=0.8, linestyle=":")
    axes[0].set_ylabel("worst subband amplitude error (dB)")
    axes[1].set_ylabel("worst subband phase error (deg)")
    for axis in axes:
        axis.set_xlabel("updates of the stepped antenna")
        axis.grid(True, which="both", linewidth=0.3)
    axes[0].legend(fontsize=7)
    figure.suptitle("Step of 1 dB and 10 deg on antenna 0, 80 us return latency", fontsize=9)
    figure.text(0.01, 0.01, footer, fontsize=6)
    figure.tight_layout(rect=(0, 0.04, 1, 1))
    figure.savefig(out / "step_response.png", dpi=80)
    plt.close(figure)

    figure, axis = plt.subplots(figsize=(6, 3.4))
    sweep = results["latency"]
    latency = [c["latency_us"] for c in sweep]
    axis.plot(latency, [c["updates"] for c in sweep], "o-", label="updates applied")
    axis.plot(latency, [c["discarded"] for c in sweep], "s--", label="captures discarded")
    axis.axvline(sweep[0]["limit_us"], color="k", linewidth=0.8, linestyle=":")
    axis.set_xlabel("return latency (us)")
    axis.set_ylabel("captures after the step")
    axis.grid(True, linewidth=0.3)
    axis.legend(fontsize=7)
    figure.text(0.01, 0.01, footer, fontsize=6)
    figure.tight_layout(rect=(0, 0.05, 1, 1))
    figure.savefig(out / "latency_sweep.png", dpi=80)
    plt.close(figure)


def _step_line(case):
    return (f"empty within 1 deg from update {case['empty_within_1deg']}, on return "
            f"{case['return_deg']:.3f} deg, delta {case['delta_end']:.3f} of "
            f"{case['expected_delta']:.3f} deg, jitter {case['delta_jitter']:.4f}, peak "
            f"{case['overshoot']:.3f}, alarms {case['subband_alarms']} and {case['delay_alarms']}")


SNRS = (40.0, 20.0)
DRIFT_UPDATES = 200_000
DRIFT_EMPTY = (0, 15)
DRIFT_CASES = [(snr, d, minimum, DRIFT_UPDATES, DRIFT_EMPTY)
               for snr in SNRS for d in (4, 5) for minimum in (1, adaptation.TURN_MIN)]
DRIFT_LONG = 1_000_000
SPARSE_LOADS = ((4, 5), (2, 9), (6, 7, 8, 9), (0, 1, 2, 13, 14, 15))


def delay_visits(delay_mu):
    # 60 updates or six time constants of delta, whichever is longer
    return max(60, 6 << (delay_mu - 1))


def submit_delay(pool, sizes, chosen, seed):
    runs = {"sweep": []}
    for d in range(1, adaptation.DELAY_MU_MAX + 1):
        for snr in SNRS:
            runs["sweep"].append(pool.submit(case_delay_step, sizes, d, seed, visits=delay_visits(d),
                                             snr_db=snr))
    visits = delay_visits(chosen)
    runs["limit"] = pool.submit(case_delay_limit, sizes, chosen, seed)
    runs["release"] = pool.submit(case_delay_release_step, sizes, chosen, seed)
    runs["late_step"] = pool.submit(case_delay_step, sizes, chosen, seed, visits=visits,
                                    latency_us=96.0)
    runs["late_release"] = pool.submit(case_delay_release_step, sizes, chosen, seed, latency_us=96.0)
    runs["sparse"] = [pool.submit(case_delay_sparse, sizes, chosen, seed, loaded, visits=visits)
                      for loaded in SPARSE_LOADS]
    runs["switch"] = pool.submit(case_delay_switch, sizes, chosen, seed)
    runs["clamp"] = pool.submit(case_delay_clamp, sizes, chosen, seed)
    runs["observation"] = pool.submit(case_delay_observation, sizes, chosen, seed)
    return runs


def delay_results(runs, chosen, jitter, drift):
    results = {"chosen": chosen, "turn_minimum": adaptation.TURN_MIN, "sweep": []}
    for future in runs["sweep"]:
        case = future.result()
        results["sweep"].append(case)
        print(f"delay mu d {case['delay_mu']} snr {case['snr_db']:4.0f} dB  {_step_line(case)}",
              flush=True)

    results["limit"] = runs["limit"].result()
    print("delay 5 ns", {k: v for k, v in results["limit"].items() if k not in ("phase",)},
          flush=True)
    results["release"] = runs["release"].result()
    print("delay 1 dB 10 deg", results["release"], flush=True)
    results["late_step"] = runs["late_step"].result()
    print(f"delay 2 ns at 96 us  {_step_line(results['late_step'])}", flush=True)
    results["late_release"] = runs["late_release"].result()
    print("delay 1 dB 10 deg at 96 us", results["late_release"], flush=True)

    results["sparse"] = []
    for future in runs["sparse"]:
        case = future.result()
        results["sparse"].append(case)
        print(f"delay loaded {tuple(case['loaded'])}  pairs {case['pairs']}  {_step_line(case)}",
              flush=True)

    results["switch"] = runs["switch"].result()
    print("delay switched", results["switch"]["largest"], "error at on",
          results["switch"]["error_at_on"], "one update", results["switch"]["one_update"],
          "at end", results["switch"]["empty_at_end"], flush=True)
    results["clamp"] = runs["clamp"].result()
    print("delay D3", results["clamp"], flush=True)
    results["observation"] = runs["observation"].result()
    print("delay observation path", results["observation"], flush=True)

    results["drift"] = []
    for (snr, d, minimum, updates, empty), future in zip(drift_cases(chosen), drift):
        case = future.result()
        case.update(snr_db=snr, loop_jitter=jitter[snr])
        results["drift"].append(case)
        largest = {name: round(value, 3) for name, value in case["largest"].items()}
        print(f"delay long empty snr {snr:4.0f} dB  loop slope jitter {jitter[snr]:.4f} deg  d {d}  "
              f"turn minimum {minimum}  updates {updates}  empty {empty}  turned {case['turned']}  "
              f"largest {largest}", flush=True)
        for row in case["trace"]:
            print(f"    after {row[0]:7d}  against delta {row[1]:.3f}  walk {row[2]:.3f}  "
                  f"need {row[3]:.3f}  need {row[4]:.4f} dB", flush=True)
    return results


def drift_cases(chosen):
    # the long runs at the chosen setting go first, the second with the
    # middle subbands empty, whose turns are the smallest
    return [(SNRS[1], chosen, adaptation.TURN_MIN, DRIFT_LONG, DRIFT_EMPTY),
            (SNRS[1], chosen, adaptation.TURN_MIN, DRIFT_LONG, (7, 8))] + DRIFT_CASES


def plot_delay(results, out, command, source):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt

    delay = results["delay"]
    footer = f"{command}   at {source}"
    chosen = delay["chosen"]

    figure, axes = plt.subplots(1, 2, figsize=(9, 3.4))
    for case in delay["sweep"]:
        if case["snr_db"] != 40.0:
            continue
        trace = case["trace"]
        style = "-" if case["delay_mu"] == chosen else ":"
        label = f"d = {case['delay_mu']}"
        axes[0].plot([t["delta"] for t in trace], style, linewidth=1, label=label)
        axes[1].semilogy([max(t["empty_deg"], 1e-2) for t in trace], style, linewidth=1, label=label)
    axes[0].axhline(delay["sweep"][0]["expected_delta"], color="k", linewidth=0.8, linestyle="--")
    axes[1].axhline(1.0, color="k", linewidth=0.8, linestyle="--")
    axes[0].set_ylabel("delta (deg per subband)")
    axes[1].set_ylabel("worst empty subband error (deg)")
    for axis in axes:
        axis.set_xlabel("updates of antenna 0 after the 2 ns step")
        axis.set_xlim(0, 200)
        axis.grid(True, which="both", linewidth=0.3)
    axes[0].legend(fontsize=6, ncol=2)
    figure.suptitle("2 ns step on antenna 0, subbands 0, 5, 10, 15 empty, 40 dB, 80 us", fontsize=9)
    figure.text(0.01, 0.01, footer, fontsize=6)
    figure.tight_layout(rect=(0, 0.04, 1, 1))
    figure.savefig(out / "delay_mu.png", dpi=80)
    plt.close(figure)

    figure, axes = plt.subplots(1, 2, figsize=(9, 3.4))
    limit = delay["limit"]
    subbands = np.arange(adaptation.SUBBANDS)
    axes[0].plot(subbands, limit["needed_deg"], "o", markersize=3, label="needed correction")
    axes[0].plot(subbands, limit["phase"], "s", markersize=3, label="error left on the air")
    for s in limit["alarm_subbands"]:
        axes[0].axvspan(s - 0.4, s + 0.4, color="0.85")
    axes[0].axhline(20, color="k", linewidth=0.8, linestyle=":")
    axes[0].axhline(-20, color="k", linewidth=0.8, linestyle=":")
    axes[0].set_xlabel("subband (shaded: alarm)")
    axes[0].set_ylabel("phase (deg)")
    axes[0].set_title("5 ns step, after 60 updates", fontsize=8)
    axes[0].legend(fontsize=6)
    switch = delay["switch"]["changes"]
    axes[1].plot([c["change_deg"] for c in switch], linewidth=1, label="largest change per update")
    axes[1].plot([c["empty_deg"] for c in switch], linewidth=1, label="worst empty subband error")
    names = [c["phase"] for c in switch]
    for index in range(1, len(names)):
        if names[index] != names[index - 1]:
            axes[1].axvline(index - 0.5, color="k", linewidth=0.6, linestyle=":")
    axes[1].set_xlabel("updates of antenna 0 (drift, off, on, off)")
    axes[1].set_ylabel("deg")
    axes[1].set_title(f"term switched on (d = {chosen}) and off after a 2 ns drift", fontsize=8)
    axes[1].legend(fontsize=6)
    for axis in axes:
        axis.grid(True, linewidth=0.3)
    figure.text(0.01, 0.01, footer, fontsize=6)
    figure.tight_layout(rect=(0, 0.04, 1, 1))
    figure.savefig(out / "delay_cases.png", dpi=80)
    plt.close(figure)

    figure, axes = plt.subplots(1, 3, figsize=(12, 3.4), sharey=True)
    for axis, snr in zip(axes, SNRS):
        for case in delay["drift"]:
            if case["snr_db"] != snr or case["updates"] != DRIFT_UPDATES:
                continue
            updates = [row[0] / 1000 for row in case["trace"]]
            style = "-" if case["turn_minimum"] == adaptation.TURN_MIN else ":"
            marker = "o" if case["delay_mu"] == chosen else "s"
            axis.semilogy(updates, [max(row[1], 1e-2) for row in case["trace"]], style, marker=marker,
                          markersize=3, linewidth=1,
                          label=f"d = {case['delay_mu']}, TURN_MIN {case['turn_minimum']}")
        axis.axhline(1.0, color="k", linewidth=0.8, linestyle="--")
        axis.set_title(f"{snr:.0f} dB", fontsize=8)
        axis.set_xlabel("thousands of updates with subbands 0 and 15 empty")
        axis.grid(True, which="both", linewidth=0.3)
    long = next(case for case in delay["drift"]
                if case["updates"] == DRIFT_LONG and tuple(case["empty"]) == DRIFT_EMPTY)
    updates = [row[0] / 1000 for row in long["trace"]]
    for column, label in ((1, "against delta"), (2, "against the turns applied"), (3, "against the need")):
        axes[2].semilogy(updates, [max(row[column], 1e-2) for row in long["trace"]], "-o", markersize=3,
                         linewidth=1, label=label)
    axes[2].axhline(1.0, color="k", linewidth=0.8, linestyle="--")
    axes[2].set_title(f"{long['snr_db']:.0f} dB, d = {long['delay_mu']}, "
                      f"TURN_MIN {long['turn_minimum']}", fontsize=8)
    axes[2].set_xlabel("thousands of updates with subbands 0 and 15 empty")
    axes[2].grid(True, which="both", linewidth=0.3)
    axes[2].legend(fontsize=6)
    axes[0].set_ylabel("worst empty subband error (deg)")
    axes[0].legend(fontsize=6)
    figure.suptitle("Static chain, update arithmetic alone, noise set to the loop's slope jitter",
                    fontsize=9)
    figure.text(0.01, 0.01, footer, fontsize=6)
    figure.tight_layout(rect=(0, 0.04, 1, 1))
    figure.savefig(out / "delay_drift.png", dpi=80)
    plt.close(figure)


def main(argv=None):
    parser = argparse.ArgumentParser(description="closed-loop adaptation study")
    parser.add_argument("--out", type=Path, required=True, help="record and figures")
    parser.add_argument("--data", type=Path, default=Path("build/loop_study"),
                        help="results in JSON, kept out of the repository")
    parser.add_argument("--short-frames", action="store_true")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--mu-shift", type=int, default=3)
    parser.add_argument("--delay-mu", type=int, default=5, help="DELAY_MU d of the delay cases")
    parser.add_argument("--jobs", type=int, default=1, help="worker processes")
    args = parser.parse_args(argv)

    sizes = links.frame_sizes(args.short_frames)
    command = "python3 -m model.loop_study " + " ".join(argv if argv is not None else sys.argv[1:])
    source = revision()
    args.out.mkdir(parents=True, exist_ok=True)
    args.data.mkdir(parents=True, exist_ok=True)
    started = time.time()

    results = {"command": command, "source": source, "short_frames": args.short_frames,
               "nominal_snr_db": SNRS[0], "low_snr_db": SNRS[1]}

    # Every case draws from its own generator seeded with args.seed, so the
    # results do not depend on the number of workers. The long drift runs go
    # first, after the slope jitter that sets their noise.
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        jitter = {snr: pool.submit(slope_jitter, sizes, args.seed, snr) for snr in SNRS}
        jitter = {snr: future.result() for snr, future in jitter.items()}
        noise = {snr: bench_noise(jitter[snr], args.seed) for snr in SNRS}
        drift = [pool.submit(bench_drift, d, noise[snr], updates, args.seed, turn_minimum=minimum,
                             empty=empty)
                 for snr, d, minimum, updates, empty in drift_cases(args.delay_mu)]

        mu = [pool.submit(case_mu, sizes, mu_shift, snr, args.seed)
              for mu_shift in (1, 2, 3, 4, 5) for snr in SNRS]
        latency = [pool.submit(case_latency, sizes, latency, args.mu_shift, args.seed)
                   for latency in (0.0, 40.0, 80.0, 90.0, 96.0, 97.0, 100.0, 110.0, 120.0)]
        empty = pool.submit(case_empty, sizes, args.mu_shift, args.seed)
        freeze = pool.submit(case_freeze, sizes, args.mu_shift, args.seed)
        calibration = pool.submit(case_calibration, sizes, args.mu_shift, args.seed)
        delay = submit_delay(pool, sizes, args.delay_mu, args.seed)

        results["mu"] = []
        for future in mu:
            case = future.result()
            results["mu"].append(case)
            print(f"mu 1/{1 << case['mu_shift']:<3d} snr {case['snr_db']:4.0f} dB  visits "
                  f"{case['visits']}  jitter {case['jitter_db']:.4f} dB {case['jitter_deg']:.3f} deg  "
                  f"bias {case['bias_db']:.4f} dB {case['bias_deg']:.3f} deg  "
                  f"alarms {case['alarms']}", flush=True)

        results["latency"] = []
        for future in latency:
            case = future.result()
            results["latency"].append(case)
            print(f"latency {case['latency_us']:5.1f} us  updates {case['updates']}  discarded "
                  f"{case['discarded']}  changed {case['changed']}  visits {case['visits']}  "
                  f"alarms {case['alarms']}", flush=True)

        results["empty"] = empty.result()
        print("empty subbands", results["empty"], flush=True)
        results["freeze"] = freeze.result()
        print("freeze", results["freeze"], flush=True)
        results["calibration"] = calibration.result()
        print("calibration", results["calibration"], flush=True)

        results["delay"] = delay_results(delay, args.delay_mu, jitter, drift)
        results["turn"] = turn_study(pool, seed=args.seed)
        print_turn_study(results["turn"])
        results["turn_subbands"] = turn_subbands(pool, seed=args.seed)
        for s, (mean, error) in results["turn_subbands"].items():
            print(f"turn subband {s:2d}  walk per 1,000 turns {mean:+.4f} deg "
                  f"(standard error {error:.4f})", flush=True)

    results["seconds"] = time.time() - started
    results["jobs"] = args.jobs
    with open(args.data / "results.json", "w") as handle:
        json.dump(results, handle, indent=1)
    plot(results, args.out, command, source)
    plot_delay(results, args.out, command, source)
    print(f"done in {results['seconds']:.0f} s with {args.jobs} workers", flush=True)


if __name__ == "__main__":
    main()
