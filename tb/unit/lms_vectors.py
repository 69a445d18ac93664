#!/usr/bin/env python3
# ============================================================================
# lms_vectors.py
# LMS engine unit vectors from the bit-exact model
# ============================================================================

import argparse
import cmath
import copy
import math
import random
import sys
import types
from collections import Counter
from pathlib import Path
from unittest import mock

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import adaptation                      # noqa: E402
from model.adaptation import ANTENNAS, SUBBANDS   # noqa: E402

# ---------------------------------------------------------------- run lengths
# Busy cycles per run kind, counted from the start cycle. The 16 new entries
# of an update or a finished calibration and the delay word of an update
# leave in the last 17 of them.
RUN_CYCLES = {"idle": 0, "accumulate": 32, "finish": 1600, "update": 1600}
WORDS = SUBBANDS + 1

# ---------------------------------------------------------------- sum ranges
C_LIMIT = 50 << 33
Q_LIMIT = (50 << 35) - 1
P_LIMIT = (50 << 31) - 1
P_THRESHOLD = 1 << 20

CORRECTION_BASE = 0x000
CORRECTION_Q_BASE = 0x080
CALIBRATION_BASE = 0x100
DELAY_BASE = 0x180
DELAY_ENTRY = adaptation.DELAY_ENTRY


def pack_correction(real, imag):
    return ((int(real) & 0x3FFFF) << 18) | (int(imag) & 0x3FFFF)


def from_db_degrees(db, degrees):
    return 10 ** (db / 20) * cmath.exp(1j * math.radians(degrees))


def correction_code(value):
    return (int(math.floor(value.real * 65536 + 0.5)), int(math.floor(value.imag * 65536 + 0.5)))


class Vectors:
    """Drives the model capture by capture and writes the command stream that
    the testbench replays, with the model's results as expectations."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.runs = 0
        self.lms_enable = False
        self.mu = 3
        self.delay_mu = 0
        self.threshold = P_THRESHOLD
        self.state = None
        self.coverage = Counter()
        self.card_reset()

    # ------------------------------------------------------------ commands
    def emit(self, line):
        self.lines.append(line)

    def configure(self, enable=None, mu=None, threshold=None, delay_mu=None):
        if enable is not None:
            self.lms_enable = enable
        if mu is not None:
            self.mu = mu
        if threshold is not None:
            self.threshold = threshold
        if delay_mu is not None:
            self.delay_mu = delay_mu
        self.state.lms_enable = self.lms_enable
        self.state.mu_shift = self.mu
        self.state.p_threshold = self.threshold
        self.state.delay_mu = self.delay_mu
        self.emit(f"config {int(self.lms_enable)} {self.mu} {self.threshold:08x} {self.delay_mu}")

    def card_reset(self):
        self.state = adaptation.Adaptation(subband_width=50)
        self.emit("card_reset")
        self.configure()
        self.reload_all()

    def dsp_reset(self):
        self.emit("dsp_reset")
        self.dsp_reset_model()
        self.reload_all()

    def dsp_reset_model(self):
        # UPDATES and the calibration progress are lost; the corrections come
        # back from core, CALIBRATION and CORR_ALARM stay.
        self.state.updates = [0] * ANTENNAS
        self.state.calibration_queue = []
        self.state.calibration_sums = None

    def delay_word(self, state, antenna):
        return adaptation.delay_word(state.delta[antenna], state.turn[antenna])

    def reload_all(self):
        for entry in range(ANTENNAS * SUBBANDS):
            antenna, subband = divmod(entry, SUBBANDS)
            value = self.state.correction[antenna, subband]
            self.emit(f"reload {entry} {pack_correction(*value):09x}")
        for antenna in range(ANTENNAS):
            self.emit(f"reload {DELAY_ENTRY + antenna} {self.delay_word(self.state, antenna):09x}")

    def set_correction(self, antenna, subband, value):
        self.state.correction[antenna, subband] = value
        self.emit(f"reload {SUBBANDS * antenna + subband} {pack_correction(*value):09x}")

    def set_delay(self, antenna, delta, turn):
        self.state.delta[antenna] = delta
        self.state.turn[antenna] = turn
        self.emit(f"reload {DELAY_ENTRY + antenna} {self.delay_word(self.state, antenna):09x}")

    def calibrate(self):
        self.state.calibrate()
        self.emit("calibrate")
        self.check_calibrating()

    def check_calibrating(self):
        self.emit(f"calibrating {int(self.state.calibrating)}")

    # ------------------------------------------------------------ register checks
    def expected_word(self, address):
        entry = address & 0x7F
        antenna, subband = divmod(entry, SUBBANDS)
        if address < CORRECTION_Q_BASE:
            return int(self.state.correction[antenna, subband][0]) & 0xFFFFFFFF
        if address < CALIBRATION_BASE:
            return int(self.state.correction[antenna, subband][1]) & 0xFFFFFFFF
        if address < DELAY_BASE:
            return self.state.calibration[antenna][subband].word()
        # DELAY, the antenna in the low three bits
        return int(self.state.delta[address & 7]) & 0xFFFFFFFF

    def read(self, address, command="read"):
        self.emit(f"{command} {address:03x} {self.expected_word(address):08x}")

    def read_antenna(self, antenna, calibration=False):
        for subband in range(SUBBANDS):
            entry = SUBBANDS * antenna + subband
            if calibration:
                self.read(CALIBRATION_BASE + entry)
            else:
                self.read(CORRECTION_BASE + entry)
                self.read(CORRECTION_Q_BASE + entry)
        self.read(DELAY_BASE + antenna)

    def read_all(self):
        for address in range(0x200):
            if address < DELAY_BASE + ANTENNAS or address % 37 == 0:
                self.read(address)

    def alarm_word(self, antenna):
        # CORR_ALARM with the delay alarm in bit 16
        alarm = sum(1 << s for s in range(SUBBANDS) if self.state.alarm[antenna, s])
        return alarm | int(self.state.delay_alarm[antenna]) << SUBBANDS

    def check_registers(self):
        for antenna in range(ANTENNAS):
            self.emit(f"alarm {antenna} {self.alarm_word(antenna):05x}")
            self.emit(f"updates {antenna} {self.state.updates[antenna]}")
        self.check_calibrating()

    # ------------------------------------------------------------ captures
    def kind_of(self, antenna):
        state = self.state
        if state.calibration_queue:
            if antenna != state.calibration_queue[0]:
                return "idle"
            count = state.calibration_sums[3] if state.calibration_sums is not None else 0
            return "finish" if count == adaptation.CALIBRATION_CAPTURES - 1 else "accumulate"
        return "update" if state.lms_enable else "idle"

    @staticmethod
    def process(state, antenna, c, q, p):
        # Adaptation.process is the reference for the sequencing; the sums
        # stand in for the correlator's.
        observation = types.SimpleNamespace(clean_frame=True, dpd=False, antenna=antenna, bins=None)
        sums = (np.asarray(c, dtype=np.int64), np.asarray(q, dtype=np.int64),
                np.asarray(p, dtype=np.int64))
        with mock.patch.object(adaptation, "correlate", lambda reference, bins, width: sums):
            return state.process(observation, reference=np.zeros(1))

    def capture(self, antenna, c, q, p, reset_at=0, calibrate_at=0, reads_during=0):
        """One capture handed to the engine. reset_at and calibrate_at are run
        cycles at which a dsp reset or a calibrate command arrives."""
        kind = self.kind_of(antenna)
        busy = RUN_CYCLES[kind]
        self.runs += 1
        self.emit(f"run {antenna} {kind} {busy} {reset_at} {calibrate_at}")
        for s in range(SUBBANDS):
            self.emit(f"sum {int(c[s][0]) & (2**41 - 1):011x} {int(c[s][1]) & (2**41 - 1):011x} "
                      f"{int(q[s]):011x} {int(p[s]):010x}")

        # reads while the run goes on return the values from before it
        for _ in range(reads_during):
            self.read(self.random.randrange(DELAY_BASE + ANTENNAS), command="during")

        if reset_at:
            # Entries that left before the reset carry the values the run
            # would have written; the reset then drops the run.
            if kind == "update":
                trial = copy.deepcopy(self.state)
                self.process(trial, antenna, c, q, p)
                for word in range(WORDS):
                    if busy - WORDS + word < reset_at:
                        self.emit_word(trial, antenna, word)
            self.emit("event 0")
            self.emit("done")
            self.coverage[f"{kind} reset"] += 1
            self.dsp_reset_model()
            # Before the last 17 cycles nothing has been written, so the
            # table still reads as before, from the first cycle after reset.
            if reset_at < busy - WORDS:
                self.read_antenna(antenna)
            self.reload_all()
            return kind

        self.state.alarm_summary = False
        before = self.state.correction.copy()
        if kind == "finish":
            # K kept through the calibration, by the antenna's delay alarm or
            # by a subband's own alarm; a kept K beside a replaced one tells
            # a hold taken from the wrong subband.
            alarm = self.state.alarm[antenna]
            for s in range(SUBBANDS):
                if self.state.delay_alarm[antenna]:
                    self.coverage["K kept by the delay alarm"] += 1
                elif alarm[s]:
                    self.coverage["K kept by a subband alarm"] += 1
                    self.coverage["K kept beside a replaced K"] += (
                        not alarm[(s + 1) % SUBBANDS] or not alarm[(s - 1) % SUBBANDS])
        if kind == "update":
            self.count_update(antenna, c, q, p)
        self.coverage[kind] += 1
        self.process(self.state, antenna, c, q, p)
        if kind == "update":
            for word in range(WORDS):
                self.emit_word(self.state, antenna, word)
        else:
            assert np.array_equal(before, self.state.correction)
        if kind == "finish":
            self.coverage["calibrated entries"] += sum(
                reference.valid for reference in self.state.calibration[antenna])
            self.coverage["K with a correction off unity"] += sum(
                tuple(before[antenna, s]) != (adaptation.UNITY, 0) for s in range(SUBBANDS))
            self.coverage["K with a zero correction"] += sum(
                tuple(before[antenna, s]) == (0, 0) for s in range(SUBBANDS))
        self.emit(f"event {int(kind == 'update' and self.state.alarm_summary)}")
        self.emit("done")
        if calibrate_at:
            self.state.calibrate()
        if kind == "update":
            self.emit(f"alarm {antenna} {self.alarm_word(antenna):05x}")
            self.emit(f"updates {antenna} {self.state.updates[antenna]}")
        self.check_calibrating()
        return kind

    def emit_word(self, state, antenna, word):
        # transfer word: 16 corrections, then the delay word at 128 + a
        if word < SUBBANDS:
            entry = SUBBANDS * antenna + word
            self.emit(f"corr {entry:02x} {pack_correction(*state.correction[antenna, word]):09x}")
        else:
            self.emit(f"corr {DELAY_ENTRY + antenna:02x} {self.delay_word(state, antenna):09x}")

    def count_update(self, antenna, c, q, p):
        # Which paths of the arithmetic this update takes, from the model's
        # own steps.
        self.coverage[f"mu {self.mu}"] += 1
        for s in range(SUBBANDS):
            reference = self.state.calibration[antenna][s]
            if p[s] < self.threshold:
                self.coverage["skipped for low P"] += 1
                continue
            if not reference.valid:
                self.coverage["skipped for zero K"] += 1
                continue
            if q[s] == 0:
                self.coverage["zero Q"] += 1
            if c[s][0] == 0 and c[s][1] == 0:
                self.coverage["zero C"] += 1
            result = adaptation.update_subband(tuple(self.state.correction[antenna, s]), reference,
                                               c[s], q[s], self.mu)
            _, overflow = adaptation.needed_correction(c[s], q[s], reference)
            self.coverage["overflow"] += overflow
            self.coverage["alarm"] += result.alarm
            self.coverage["alarm cleared"] += bool(self.state.alarm[antenna, s]) and not result.alarm
            self.coverage["clamped"] += result.clamped
            self.coverage["clamped without alarm"] += result.clamped and not result.alarm
            self.coverage["passed unchanged"] += not result.clamped
            self.coverage[f"K exponent {reference.exponent:+d}"] += 1
        self.count_delay(antenna, c, q, p)

    def count_delay(self, antenna, c, q, p):
        # Paths of the delay term, from the model's update of the antenna
        state = self.state
        turn = int(state.turn[antenna])
        run = adaptation.update_antenna(state.correction[antenna], state.calibration[antenna], c, q, p,
                                        self.mu, self.delay_mu, self.threshold, state.delta[antenna],
                                        turn, state.alarm[antenna], state.delay_alarm[antenna])
        coverage = self.coverage
        coverage[f"delay mu {self.delay_mu}"] += 1
        for s in np.flatnonzero(~run.updated):
            if turn == 0:
                continue
            coverage["turned"] += 1
            radius, angle = adaptation.cordic_vector(*state.correction[antenna, s])
            turned = angle + adaptation.turn_angle(s, turn)
            coverage["turned out of range" if not adaptation.in_range(radius, turned)
                     else "turned within range"] += 1
        coverage["pairs"] += run.pairs
        if self.delay_mu == 0:
            coverage["d = 0 with pairs" if run.pairs else "d = 0 without pairs"] += 1
            coverage["turn consumed with d = 0"] += turn != 0
        elif run.pairs == 0:
            coverage["no pair"] += 1
        elif run.pair_sum == (0, 0):
            coverage["zero pair sum"] += 1
        else:
            coverage["slope"] += 1
            coverage["delay alarm set"] += run.delay_alarm
            coverage["delay alarm cleared"] += bool(state.delay_alarm[antenna]) and not run.delay_alarm
            coverage["delta at the limit"] += abs(run.delta) == adaptation.DELAY_LIMIT
            coverage["slope beyond a quarter turn"] += abs(run.slope) > adaptation.QUARTER_TURN

    # ------------------------------------------------------------ sum makers
    def log_uniform(self, limit):
        roll = self.random.random()
        if roll < 0.04:
            return 0
        if roll < 0.08:
            return self.random.randint(1, 3)
        if roll < 0.12:
            return limit
        bits = self.random.randint(1, limit.bit_length())
        return min(limit, self.random.getrandbits(bits) | (1 << (bits - 1)))

    def random_sums(self):
        c, q, p = [], [], []
        for _ in range(SUBBANDS):
            c_i = self.log_uniform(C_LIMIT) * self.random.choice((-1, 1))
            c_q = self.log_uniform(C_LIMIT) * self.random.choice((-1, 1))
            if self.random.random() < 0.05:
                c_i = c_q = 0
            c.append((c_i, c_q))
            q.append(self.log_uniform(Q_LIMIT))
            p.append(self.log_uniform(P_LIMIT))
        return c, q, p

    def random_bits(self, bits):
        return self.random.getrandbits(bits - 1) | (1 << (bits - 1)) if bits > 0 else 0

    def calibration_plan(self, correction, kept=False):
        """Sums of one subband over the eight calibration captures, as a
        function of the capture index. Most subbands keep a magnitude class
        for C and Q; some aim at the ends of the K exponent range. A subband
        whose K the calibration keeps (its alarm or its antenna's delay alarm
        set) is never aimed, since its sums form no K."""
        rng = self.random
        captures = adaptation.CALIBRATION_CAPTURES
        if rng.random() < 0.25 and not kept:
            target = rng.choice((-33, -32, -31, 30, 31, 32))
            while True:
                c_total = 2 ** (rng.uniform(0, 8) if target > 0 else rng.uniform(36, 41.6))
                angle = rng.uniform(-math.pi, math.pi)
                c_total = (int(c_total * math.cos(angle)), int(c_total * math.sin(angle)))
                q_total = int(abs(complex(*c_total)) * 2 ** (target + 11 + rng.random()))
                reference = adaptation.calibration_reference(c_total, q_total, correction)
                in_range = adaptation.K_EXPONENT_MIN <= target <= adaptation.K_EXPONENT_MAX
                if (q_total <= captures * Q_LIMIT and c_total != (0, 0) and
                        (reference.exponent == target if in_range else not reference.valid)):
                    break
            return lambda index: (tuple(part // captures + (part % captures if index == 0 else 0)
                                        for part in c_total),
                                  q_total // captures + (q_total % captures if index == 0 else 0))
        c_bits = rng.randint(0, C_LIMIT.bit_length() - 1)
        q_bits = rng.randint(0, Q_LIMIT.bit_length() - 1)
        return lambda index: ((self.random_bits(c_bits) * rng.choice((-1, 1)),
                               self.random_bits(c_bits) * rng.choice((-1, 1))),
                              self.random_bits(q_bits))

    def chain_sums(self, gains, power=None, noise=0.0):
        """Sums of a capture through a chain of gain G per subband:
        C = conj(G) P and Q = |G|^2 P, with some relative noise."""
        c, q, p = [], [], []
        for s in range(SUBBANDS):
            sent = power[s] if power is not None else self.random.randint(50 << 24, 50 << 28)
            gain = gains[s] * (1 + noise * complex(self.random.gauss(0, 1), self.random.gauss(0, 1)))
            cross = gain.conjugate() * sent
            c.append((int(round(cross.real)), int(round(cross.imag))))
            q.append(int(round(abs(gain) ** 2 * sent * (1 + noise * abs(self.random.gauss(0, 1))))))
            p.append(sent)
        return c, q, p


# ---------------------------------------------------------------- scenario
def write_vectors(folder, seed, random_updates, delay_updates):
    vectors = Vectors(seed)
    rng = vectors.random
    emit = vectors.emit

    emit("# reset state")
    vectors.read_all()
    vectors.check_registers()

    emit("# idle captures with LMS disabled")
    for antenna in (0, 5, 7):
        c, q, p = vectors.random_sums()
        vectors.capture(antenna, c, q, p)

    # ------------------------------------------------------------ calibration
    emit("# calibration of all eight antennas")
    chain = [[from_db_degrees(rng.uniform(-6, 6), rng.uniform(-180, 180)) * 0.7
              for _ in range(SUBBANDS)] for _ in range(ANTENNAS)]
    quiet = {2, 9, 15}
    vectors.calibrate()
    calibrated = 0
    captures = {a: 0 for a in range(ANTENNAS)}
    while vectors.state.calibrating:
        head = vectors.state.calibration_queue[0]
        antenna = head if rng.random() < 0.75 else rng.randrange(ANTENNAS)
        power = [rng.randint(50 << 24, 50 << 28) for _ in range(SUBBANDS)]
        if antenna == head == 5 and captures[5] == 4:
            for s in quiet:
                power[s] = rng.randint(0, P_THRESHOLD - 1)
        if antenna == head:
            captures[antenna] += 1
        c, q, p = vectors.chain_sums(chain[antenna], power, noise=0.01)
        if antenna == head == 3:
            c[7] = (0, 0)
            q[11] = 0
        if antenna == head == 6:
            c[4] = (C_LIMIT, -C_LIMIT)
            q[4] = 1
        kind = vectors.capture(antenna, c, q, p, reads_during=4 if rng.random() < 0.1 else 0)
        if kind == "finish":
            calibrated += 1
            vectors.read_antenna(antenna, calibration=True)
    assert calibrated == ANTENNAS
    assert not vectors.state.calibration[5][2].valid
    vectors.check_registers()

    # ------------------------------------------------------------ tracking
    emit("# updates on drifting chains")
    vectors.configure(enable=True, mu=3)
    drift = [[from_db_degrees(rng.uniform(-0.8, 0.8), rng.uniform(-8, 8)) for _ in range(SUBBANDS)]
             for _ in range(ANTENNAS)]
    for visit in range(24):
        antenna = visit % ANTENNAS
        gains = [chain[antenna][s] * drift[antenna][s] for s in range(SUBBANDS)]
        power = [rng.randint(50 << 24, 50 << 28) for _ in range(SUBBANDS)]
        if antenna == 1:
            power[3] = rng.randint(0, P_THRESHOLD - 1)
        c, q, p = vectors.chain_sums(gains, power, noise=0.003)
        vectors.capture(antenna, c, q, p, reads_during=6 if visit % 5 == 0 else 0)
        vectors.read_antenna(antenna)

    # ------------------------------------------------------------ clamp boundary
    # The chord between two legal values sags below the amplitude limit, so a
    # candidate between them can clamp while the needed value raises no alarm.
    emit("# -1.4 dB, -10 degrees needing +10 degrees")
    boundary_antenna, boundary_subband = 2, 4
    for start, goal in (((-1.4, -10), (-1.4, 10)), ((-1.4, -10), (0, 10)), ((-1.45, -15), (-1.45, 15))):
        theta = correction_code(from_db_degrees(*start))
        needed = from_db_degrees(*goal)
        for mu in (0, 1, 2, 3):
            vectors.configure(mu=mu)
            vectors.set_correction(boundary_antenna, boundary_subband, theta)
            gains = list(chain[boundary_antenna])
            gains[boundary_subband] = chain[boundary_antenna][boundary_subband] / needed
            c, q, p = vectors.chain_sums(gains)
            vectors.capture(boundary_antenna, c, q, p)
            vectors.read_antenna(boundary_antenna)

    emit("# a chain needing +2 dB clamps and alarms, then recovers")
    vectors.configure(mu=2)
    needed = from_db_degrees(2.0, 0)
    for visit in range(10):
        gains = list(chain[4])
        gains[6] = chain[4][6] / needed
        gains[7] = chain[4][7] / from_db_degrees(0, 25)
        if visit >= 7:
            gains[6] = chain[4][6]
        c, q, p = vectors.chain_sums(gains)
        vectors.capture(4, c, q, p)
        vectors.read_antenna(4)

    emit("# overflow of the needed correction")
    vectors.configure(mu=1)
    for factor in (4.5, 8.0, 1000.0, 3.9):
        gains = [g / factor for g in chain[0]]
        c, q, p = vectors.chain_sums(gains)
        vectors.capture(0, c, q, p)
        vectors.read_antenna(0)

    # ------------------------------------------------------------ delay term
    def sloped(antenna, slope, db=0.0, degrees=0.0):
        # the chain turns by slope degrees per subband, so e turns the other way
        return [chain[antenna][s] / from_db_degrees(db, degrees + (s - 7.5) * slope) for s in range(SUBBANDS)]

    def empty_power(empty):
        power = [rng.randint(50 << 24, 50 << 28) for _ in range(SUBBANDS)]
        for s in empty:
            power[s] = rng.randint(0, P_THRESHOLD - 1)
        return power

    emit("# delay term: a slope on every antenna, some subbands empty")
    vectors.configure(mu=3, threshold=P_THRESHOLD)
    slopes = [rng.uniform(-2.5, 2.5) for _ in range(ANTENNAS)]
    for visit in range(6 * ANTENNAS):
        antenna = visit % ANTENNAS
        vectors.configure(delay_mu=1 + (antenna + visit // ANTENNAS) % 7)
        empty = rng.sample(range(SUBBANDS), rng.randint(1, 4))
        c, q, p = vectors.chain_sums(sloped(antenna, slopes[antenna]), empty_power(empty), noise=0.003)
        vectors.capture(antenna, c, q, p, reads_during=4 if visit % 7 == 0 else 0)
        vectors.read_antenna(antenna)

    emit("# delay term: a slope beyond the limit alarms and clips, then recovers")
    vectors.configure(delay_mu=2)
    for visit, slope in enumerate((4.0, 4.0, -5.0, 0.5, 0.5, 0.0)):
        empty = (0, 15) if visit % 2 else (6, 7, 8)
        c, q, p = vectors.chain_sums(sloped(3, slope), empty_power(empty))
        vectors.capture(3, c, q, p)
        vectors.read_antenna(3)
        vectors.check_registers()

    emit("# calibration with a delay alarm set: the antenna keeps every K")
    for _ in range(4):
        c, q, p = vectors.chain_sums(sloped(3, 4.0), empty_power((6,)))
        vectors.capture(3, c, q, p)
        if vectors.state.delay_alarm[3]:
            break
    assert vectors.state.delay_alarm[3]
    vectors.check_registers()
    vectors.calibrate()
    while vectors.state.calibrating:
        head = vectors.state.calibration_queue[0]
        c, q, p = vectors.chain_sums(sloped(head, slopes[head]), noise=0.01)
        if vectors.capture(head, c, q, p) == "finish":
            vectors.read_antenna(head, calibration=True)
    vectors.check_registers()
    for slope in (0.5, 0.5, 0.0):
        c, q, p = vectors.chain_sums(sloped(3, slope), empty_power((0, 15)))
        vectors.capture(3, c, q, p)
    vectors.read_antenna(3)
    vectors.check_registers()

    emit("# delay term: turns that leave the range are clamped")
    vectors.configure(delay_mu=1)
    for degrees, turn in ((19.0, 7767), (-19.0, -7767), (10.0, 15534), (0.0, -15534), (19.5, 3000)):
        vectors.set_delay(5, rng.randint(-7767, 7767), turn)
        for s in (1, 2, 13, 14):
            vectors.set_correction(5, s, correction_code(from_db_degrees(rng.choice((-1.5, 0, 1.45)), degrees)))
        c, q, p = vectors.chain_sums(sloped(5, 1.0), empty_power((1, 2, 13, 14)))
        vectors.capture(5, c, q, p)
        vectors.read_antenna(5)

    emit("# delay term: no pair, a zero pair sum, d = 0 with a pending turn")
    vectors.configure(delay_mu=3)
    c, q, p = vectors.chain_sums(sloped(6, 2.0), empty_power(range(1, SUBBANDS, 2)))
    vectors.capture(6, c, q, p)
    c, q, p = vectors.chain_sums(sloped(6, 2.0), empty_power([s for s in range(SUBBANDS) if s not in (4, 5)]))
    c[4] = c[5] = (0, 0)
    vectors.capture(6, c, q, p)
    c, q, p = vectors.chain_sums(sloped(6, 2.0), empty_power((9,)))
    vectors.capture(6, c, q, p)
    vectors.configure(delay_mu=0)
    for _ in range(2):
        c, q, p = vectors.chain_sums(sloped(6, 2.0), empty_power((9, 10)))
        vectors.capture(6, c, q, p)
        vectors.read_antenna(6)
    vectors.check_registers()

    emit("# delay term: random delta, turn and sums over the whole range")
    for run in range(delay_updates):
        antenna = rng.randrange(ANTENNAS)
        vectors.configure(mu=rng.randrange(8), delay_mu=rng.randrange(8),
                          threshold=rng.choice((P_THRESHOLD, 0, 1 << 31, rng.getrandbits(32))))
        if rng.random() < 0.3:
            limit = 7767 if rng.random() < 0.7 else 32767
            vectors.set_delay(antenna, rng.randint(-limit - 1, limit), rng.randint(-2 * limit - 1, 2 * limit)
                              if limit < 32767 else rng.randint(-32768, 32767))
        if rng.random() < 0.3:
            for subband in rng.sample(range(SUBBANDS), 4):
                value = (rng.randint(-(1 << 17), (1 << 17) - 1), rng.randint(-(1 << 17), (1 << 17) - 1))
                vectors.set_correction(antenna, subband, value)
        if rng.random() < 0.5:
            c, q, p = vectors.random_sums()
        else:
            c, q, p = vectors.chain_sums(sloped(antenna, rng.uniform(-6, 6), rng.uniform(-1, 1),
                                                rng.uniform(-30, 30)),
                                         empty_power(rng.sample(range(SUBBANDS), rng.randint(0, 8))),
                                         noise=rng.choice((0, 0.01, 0.3)))
        vectors.capture(antenna, c, q, p)
        vectors.read_antenna(antenna)
    vectors.read_all()
    vectors.check_registers()

    emit("# delay term: dsp reset in the last cycles of an update")
    vectors.configure(mu=3, delay_mu=2, threshold=P_THRESHOLD)
    busy = RUN_CYCLES["update"]
    for reset_at in (busy - WORDS - 1, busy - WORDS, busy - 2, busy - 1):
        antenna = rng.randrange(ANTENNAS)
        vectors.set_delay(antenna, rng.randint(-7767, 7767), rng.randint(-15534, 15534))
        c, q, p = vectors.chain_sums(sloped(antenna, 1.5), empty_power((3, 4)))
        vectors.capture(antenna, c, q, p, reset_at=reset_at)
        vectors.read_all()
        vectors.check_registers()
        vectors.configure()
    vectors.configure(delay_mu=0)

    # ------------------------------------------------------------ reload and resets
    emit("# reload port")
    for entry in rng.sample(range(ANTENNAS * SUBBANDS), 40):
        antenna, subband = divmod(entry, SUBBANDS)
        value = correction_code(from_db_degrees(rng.uniform(-1.5, 1.5), rng.uniform(-20, 20)))
        vectors.set_correction(antenna, subband, value)
    vectors.read_all()

    emit("# dsp reset in mid-run")
    busy = RUN_CYCLES["update"]
    for reset_at in (1, 2, 500, busy - WORDS - 1, busy - WORDS, busy - WORDS + 7, busy - 1):
        antenna = rng.randrange(ANTENNAS)
        c, q, p = vectors.chain_sums([g / from_db_degrees(3, 30) for g in chain[antenna]])
        vectors.capture(antenna, c, q, p, reset_at=reset_at)
        vectors.read_all()
        vectors.check_registers()
        vectors.configure()

    emit("# calibrate command during an update, reset during the calibration")
    c, q, p = vectors.chain_sums(chain[1])
    vectors.capture(1, c, q, p, calibrate_at=700)
    vectors.configure(enable=False)
    for index in range(3):
        c, q, p = vectors.chain_sums(chain[0])
        vectors.capture(0, c, q, p, reset_at=20 if index == 2 else 0)
    vectors.read_all()
    vectors.check_registers()

    vectors.calibrate()
    for index in range(8):
        c, q, p = vectors.chain_sums(chain[0], noise=0.01)
        vectors.capture(0, c, q, p, reset_at=900 if index == 7 else 0)
    vectors.read_all()
    vectors.check_registers()

    vectors.calibrate()
    for index in range(8):
        c, q, p = vectors.chain_sums(chain[0], noise=0.01)
        vectors.capture(0, c, q, p, reset_at=busy - 6 if index == 7 else 0)
    vectors.read_all()
    vectors.check_registers()

    # ------------------------------------------------------------ full ranges
    emit("# calibration from random sums over the whole range")
    # From a card reset, so that no alarm set by the cases above keeps a K
    # that this calibration aims at the ends of the exponent range.
    vectors.card_reset()
    vectors.calibrate()
    plans = {}
    while vectors.state.calibrating:
        head = vectors.state.calibration_queue[0]
        if head not in plans:
            plans[head] = [vectors.calibration_plan(tuple(vectors.state.correction[head, s]),
                                                    bool(vectors.state.alarm[head, s] or
                                                         vectors.state.delay_alarm[head]))
                           for s in range(SUBBANDS)]
        index = vectors.state.calibration_sums[3] if vectors.state.calibration_sums is not None else 0
        c, q = zip(*(plan(index) for plan in plans[head]))
        p = [rng.randint(P_THRESHOLD, P_LIMIT) if rng.random() < 0.98 else rng.randrange(P_THRESHOLD)
             for _ in range(SUBBANDS)]
        kind = vectors.capture(head, c, q, p)
        if kind == "finish":
            vectors.read_antenna(head, calibration=True)
    vectors.check_registers()

    emit("# random updates over the whole range")
    vectors.configure(enable=True)
    for run in range(random_updates):
        antenna = rng.randrange(ANTENNAS)
        vectors.configure(mu=run % 8, threshold=rng.choice((P_THRESHOLD, P_THRESHOLD, 0, 1 << 31,
                                                             rng.getrandbits(32))))
        if rng.random() < 0.3:
            for subband in rng.sample(range(SUBBANDS), 4):
                if rng.random() < 0.5:
                    value = (rng.randint(-(1 << 17), (1 << 17) - 1), rng.randint(-(1 << 17), (1 << 17) - 1))
                else:
                    value = correction_code(from_db_degrees(rng.uniform(-1.6, 1.6), rng.uniform(-21, 21)))
                vectors.set_correction(antenna, subband, value)
        c, q, p = vectors.random_sums()
        vectors.capture(antenna, c, q, p)
        vectors.read_antenna(antenna)
    vectors.read_all()
    vectors.check_registers()

    emit("# calibration with corrections over the whole 18-bit range")
    vectors.calibrate()
    while vectors.state.calibrating:
        head = vectors.state.calibration_queue[0]
        if vectors.state.calibration_sums is None:
            for subband in range(SUBBANDS):
                roll = rng.random()
                if roll < 0.1:
                    value = (0, 0)
                elif roll < 0.2:
                    value = (rng.choice((-(1 << 17), (1 << 17) - 1)), rng.choice((-(1 << 17), (1 << 17) - 1)))
                elif roll < 0.3:
                    value = (rng.randint(-2, 2), rng.randint(-2, 2))
                else:
                    value = (rng.randint(-(1 << 17), (1 << 17) - 1), rng.randint(-(1 << 17), (1 << 17) - 1))
                vectors.set_correction(head, subband, value)
        c, q, p = vectors.chain_sums(chain[head], noise=0.01)
        kind = vectors.capture(head, c, q, p)
        if kind == "finish":
            vectors.read_antenna(head, calibration=True)
    vectors.check_registers()

    emit("# full-card reset")
    vectors.card_reset()
    vectors.read_all()
    vectors.check_registers()
    emit("end")

    # every path named here must have been taken, or the vectors are refused
    coverage = vectors.coverage
    needed = ["idle", "accumulate", "finish", "update", "update reset", "finish reset",
              "accumulate reset", "skipped for low P", "skipped for zero K", "zero Q", "zero C",
              "overflow", "alarm", "alarm cleared", "clamped", "clamped without alarm", "passed unchanged",
              "K exponent -32", "K exponent +31", "K with a correction off unity",
              "K with a zero correction", "turned", "turned out of range", "turned within range", "pairs",
              "d = 0 with pairs", "d = 0 without pairs", "turn consumed with d = 0", "no pair", "zero pair sum",
              "slope", "delay alarm set", "delay alarm cleared", "delta at the limit",
              "slope beyond a quarter turn", "K kept by the delay alarm", "K kept by a subband alarm",
              "K kept beside a replaced K"] + [f"mu {m}" for m in range(8)] + [f"delay mu {m}" for m in range(8)]
    missing = [name for name in needed if coverage[name] == 0]
    if missing:
        sys.exit(f"lms_vectors: no case for {', '.join(missing)}")

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "lms_vectors.txt").write_text("\n".join(vectors.lines) + "\n")
    return vectors


def main():
    parser = argparse.ArgumentParser(description="Write the LMS engine unit vectors into FOLDER.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--updates", type=int, default=800)
    parser.add_argument("--delay-updates", type=int, default=400)
    arguments = parser.parse_args()
    vectors = write_vectors(arguments.folder, arguments.seed, arguments.updates, arguments.delay_updates)
    print(f"{arguments.folder / 'lms_vectors.txt'}: {vectors.runs} runs, {len(vectors.lines)} lines")
    for name, count in sorted(vectors.coverage.items()):
        print(f"  {name:<28} {count:>7}")


if __name__ == "__main__":
    main()
