# ============================================================================
# adaptation.py
# Subband correlator, calibration reference and complex LMS
# ============================================================================

import math
from dataclasses import dataclass, field

import numpy as np

from model import fixed, forward

SUBBANDS = 16
ANTENNAS = 8
SLOTS = 5

# ---------------------------------------------------------------- widths

C_BITS = 41
Q_BITS = 42
P_BITS = 38

C_MANTISSA = 16
Q_MANTISSA = 17
QUOTIENT_EXTRA = 10
QUOTIENT_BITS = 24

K_MANTISSA = 12
K_PART_BITS = 13
K_EXPONENT_BITS = 6
K_EXPONENT_MIN = -(1 << (K_EXPONENT_BITS - 1))
K_EXPONENT_MAX = (1 << (K_EXPONENT_BITS - 1)) - 1
QUOTIENT_LIMIT = 17
CALIBRATION_CAPTURES = 8

NEEDED_LIMIT = 18
NEEDED_BITS = 20
CORRECTION_BITS = forward.CORRECTION_BITS
UNITY = forward.UNITY_CORRECTION
CORRECTION_FRACTION = 16

# ---------------------------------------------------------------- CORDIC

CORDIC_ITERATIONS = 16
CORDIC_GUARD = 3
ANGLE_BITS = 20
QUARTER_TURN = 1 << (ANGLE_BITS - 2)

ATAN_TABLE = tuple(math.floor(math.atan(2.0 ** -i) * (1 << ANGLE_BITS) / (2 * math.pi) + 0.5)
                   for i in range(CORDIC_ITERATIONS))
CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(CORDIC_ITERATIONS))

AMPLITUDE_LIMIT_DB = 1.5
PHASE_LIMIT_DEG = 20.0

_CORDIC_UNIT = 1 << (16 + CORDIC_GUARD)
RADIUS_MIN = math.floor(CORDIC_GAIN * 10 ** (-AMPLITUDE_LIMIT_DB / 20) * _CORDIC_UNIT + 0.5)
RADIUS_MAX = math.floor(CORDIC_GAIN * 10 ** (AMPLITUDE_LIMIT_DB / 20) * _CORDIC_UNIT + 0.5)
PHASE_LIMIT = math.floor(PHASE_LIMIT_DEG / 360 * (1 << ANGLE_BITS) + 0.5)
GAIN_INVERSE_SHIFT = 18
GAIN_INVERSE = math.floor((1 << GAIN_INVERSE_SHIFT) / CORDIC_GAIN ** 2 + 0.5)

# ---------------------------------------------------------------- delay term

DELAY_BITS = 16
DELAY_LIMIT = 2 * PHASE_LIMIT // (SUBBANDS - 1)
DELAY_MU_MAX = 7
PAIR_SHIFT = 2
PAIR_SUM_BITS = 38
TURN_MIN = 128
DELAY_ENTRY = ANTENNAS * SUBBANDS


# ---------------------------------------------------------------- correlator

def correlate(reference, bins, subband_width):
    """Per-subband sums C = sum y conj(Z), Q = sum |Z|^2 and P = sum |y|^2,
    exact. reference and bins are (SUBCARRIERS, 2) in subcarrier order."""
    y = np.asarray(reference, dtype=np.int64).reshape(SUBBANDS, subband_width, 2)
    z = np.asarray(bins, dtype=np.int64).reshape(SUBBANDS, subband_width, 2)
    if not fixed.fits(y, 16) or not fixed.fits(z, 18):
        raise ValueError("correlator input out of range")
    c_real = (y[..., 0] * z[..., 0] + y[..., 1] * z[..., 1]).sum(axis=1)
    c_imag = (y[..., 1] * z[..., 0] - y[..., 0] * z[..., 1]).sum(axis=1)
    q = (z[..., 0] ** 2 + z[..., 1] ** 2).sum(axis=1)
    p = (y[..., 0] ** 2 + y[..., 1] ** 2).sum(axis=1)
    c = np.stack([c_real, c_imag], axis=-1)
    if not (fixed.fits(c, C_BITS) and fixed.fits(q, Q_BITS) and fixed.fits(p, P_BITS)):
        raise OverflowError("correlator sum left its width")
    return c, q, p


# ---------------------------------------------------------------- integer steps

def normalize_pair(real, imag, bits):
    # Shift so that the larger magnitude has exactly `bits` bits, rounding on a
    # right shift. Returns the parts and the shift (negative for a left shift).
    real, imag = int(real), int(imag)
    largest = max(abs(real), abs(imag))
    if largest == 0:
        return 0, 0, 0
    shift = largest.bit_length() - bits
    if shift > 0:
        return fixed.round_shift(real, shift), fixed.round_shift(imag, shift), shift
    return real << -shift, imag << -shift, shift


def normalize_unsigned(value, bits):
    # Truncating, so that the mantissa keeps exactly `bits` bits
    value = int(value)
    if value <= 0:
        raise ValueError("normalize_unsigned needs a positive value")
    shift = value.bit_length() - bits
    if shift >= 0:
        return value >> shift, shift
    return value << -shift, shift


def serial_divide(dividend, divisor, quotient_bits):
    # Restoring division, one quotient bit per step. The operand check keeps
    # the first partial remainder below the divisor.
    if dividend < 0 or divisor <= 0 or dividend >= divisor << quotient_bits:
        raise ValueError("serial divider operands out of range")
    quotient = 0
    remainder = dividend >> quotient_bits
    for step in range(quotient_bits - 1, -1, -1):
        remainder = (remainder << 1) | ((dividend >> step) & 1)
        quotient <<= 1
        if remainder >= divisor:
            remainder -= divisor
            quotient |= 1
    return quotient


def signed_quotient(numerator, divisor, extra):
    # Magnitude divided with truncation, sign restored afterwards. Floor
    # division gives the serial divider's quotient.
    magnitude = (abs(int(numerator)) << extra) // divisor
    if magnitude >> QUOTIENT_BITS:
        raise OverflowError("quotient wider than the serial divider")
    return -magnitude if numerator < 0 else magnitude


# ---------------------------------------------------------------- calibration reference

@dataclass(frozen=True)
class Reference:
    real: int = 0
    imag: int = 0
    exponent: int = 0

    @property
    def valid(self):
        return self.real != 0 or self.imag != 0

    def word(self):
        return ((fixed.to_unsigned(self.exponent, K_EXPONENT_BITS) << 26)
                | (fixed.to_unsigned(self.real, K_PART_BITS) << 13)
                | fixed.to_unsigned(self.imag, K_PART_BITS))

    @classmethod
    def from_word(cls, word):
        return cls(fixed.sign_extend(word >> 13, K_PART_BITS),
                   fixed.sign_extend(word, K_PART_BITS),
                   fixed.sign_extend(word >> 26, K_EXPONENT_BITS))

    def value(self):
        return complex(self.real, self.imag) * 2.0 ** self.exponent


def calibration_reference(c, q, correction=(UNITY, 0)):
    """K = theta Q / C = theta Q conj(C) / |C|^2, with theta the correction in
    force, as a 13-bit complex mantissa and a 6-bit exponent. An entry that
    cannot be formed is left invalid (zero)."""
    c_real, c_imag = int(c[0]), int(c[1])
    q = int(q)
    if q == 0 or (c_real == 0 and c_imag == 0):
        return Reference()

    # normalize
    cn_real, cn_imag, c_shift = normalize_pair(c_real, c_imag, C_MANTISSA)
    qn, q_shift = normalize_unsigned(q, Q_MANTISSA)
    power = cn_real * cn_real + cn_imag * cn_imag
    pn, p_shift = normalize_unsigned(power, Q_MANTISSA)

    # divide
    d_real = signed_quotient(qn * cn_real, pn, 0)
    d_imag = signed_quotient(-qn * cn_imag, pn, 0)
    if max(abs(d_real), abs(d_imag)) >> QUOTIENT_LIMIT:
        raise OverflowError("calibration quotient wider than a multiplier operand")

    # times the correction in force, exact
    theta_real, theta_imag = int(correction[0]), int(correction[1])
    w_real = d_real * theta_real - d_imag * theta_imag
    w_imag = d_real * theta_imag + d_imag * theta_real
    if w_real == 0 and w_imag == 0:
        return Reference()

    # mantissa, truncated on the magnitude
    length = max(abs(w_real), abs(w_imag)).bit_length()
    trim = length - K_MANTISSA
    k_real = -(abs(w_real) >> trim) if w_real < 0 else w_real >> trim
    k_imag = -(abs(w_imag) >> trim) if w_imag < 0 else w_imag >> trim
    exponent = q_shift - c_shift - p_shift + trim - CORRECTION_FRACTION
    if not K_EXPONENT_MIN <= exponent <= K_EXPONENT_MAX:
        return Reference()
    return Reference(k_real, k_imag, exponent)


# ---------------------------------------------------------------- needed correction

def needed_correction(c, q, reference):
    """e = K C / Q in Q4.16 parts of at most 2^18, and a flag set when the
    larger part had to be scaled down to stay there."""
    c_real, c_imag = int(c[0]), int(c[1])
    q = int(q)
    if q == 0 or (c_real == 0 and c_imag == 0):
        return (0, 0), False

    # normalize
    cn_real, cn_imag, c_shift = normalize_pair(c_real, c_imag, C_MANTISSA)
    qn, q_shift = normalize_unsigned(q, Q_MANTISSA)

    # K times C, exact
    n_real = reference.real * cn_real - reference.imag * cn_imag
    n_imag = reference.real * cn_imag + reference.imag * cn_real

    # divide
    e_real = signed_quotient(n_real, qn, QUOTIENT_EXTRA)
    e_imag = signed_quotient(n_imag, qn, QUOTIENT_EXTRA)

    # align to Q4.16
    shift = reference.exponent + c_shift - q_shift + 16 - QUOTIENT_EXTRA
    length = max(abs(e_real), abs(e_imag)).bit_length()
    overflow = length > 0 and length + shift > NEEDED_LIMIT
    if overflow:
        shift = NEEDED_LIMIT - length
    if shift >= 0:
        return (e_real << shift, e_imag << shift), overflow
    return (fixed.round_shift(e_real, -shift), fixed.round_shift(e_imag, -shift)), overflow


# ---------------------------------------------------------------- CORDIC

def cordic_vector(real, imag):
    """Radius (scaled by the CORDIC gain and 2^3) and angle (2^20 per turn)."""
    x = int(real) << CORDIC_GUARD
    y = int(imag) << CORDIC_GUARD
    angle = 0

    # quarter-turn pre-rotation for the left half-plane
    if x < 0:
        if y >= 0:
            x, y, angle = y, -x, QUARTER_TURN
        else:
            x, y, angle = -y, x, -QUARTER_TURN

    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN_TABLE[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN_TABLE[i]
    return x, angle


def cordic_rotate(radius, angle):
    x, y = int(radius), 0
    for i in range(CORDIC_ITERATIONS):
        if angle >= 0:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN_TABLE[i]
        else:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN_TABLE[i]
    return x, y


def in_range(radius, angle):
    return RADIUS_MIN <= radius <= RADIUS_MAX and -PHASE_LIMIT <= angle <= PHASE_LIMIT


def clamp(real, imag):
    """Legal correction nearest in amplitude and phase. A value already in
    range passes unchanged."""
    radius, angle = cordic_vector(real, imag)
    if in_range(radius, angle):
        return (int(real), int(imag)), False
    return clamp_polar(radius, angle), True


def clamp_polar(radius, angle, round_start=True):
    """Steps 1 to 4 of the clamp on a vectored radius and angle, whether or
    not they are in range. x0 is truncated when round_start is false."""
    radius = min(max(radius, RADIUS_MIN), RADIUS_MAX)
    angle = min(max(angle, -PHASE_LIMIT), PHASE_LIMIT)
    start = radius * GAIN_INVERSE
    if round_start:
        start = fixed.round_shift(start, GAIN_INVERSE_SHIFT)
    else:
        start >>= GAIN_INVERSE_SHIFT
    x, y = cordic_rotate(start, angle)
    result = (fixed.round_shift(x, CORDIC_GUARD), fixed.round_shift(y, CORDIC_GUARD))
    if not fixed.fits(result, CORRECTION_BITS):
        raise OverflowError("clamped correction left 18 bits")
    return result


# ---------------------------------------------------------------- update

@dataclass
class SubbandUpdate:
    correction: tuple
    needed: tuple
    alarm: bool
    clamped: bool


def lms_step(correction, needed, mu_shift):
    return tuple(int(t) + fixed.round_shift(int(e) - int(t), mu_shift)
                 for t, e in zip(correction, needed))


def update_subband(correction, reference, c, q, mu_shift):
    needed, overflow = needed_correction(c, q, reference)
    alarm = overflow or not in_range(*cordic_vector(*needed))
    candidate = lms_step(correction, needed, mu_shift)
    result, clamped = clamp(*candidate)
    return SubbandUpdate(result, needed, alarm, clamped)


# ---------------------------------------------------------------- delay term

def pair_part(needed):
    return tuple(int(v) >> PAIR_SHIFT for v in needed)


def pair_product(later, earlier):
    # later times conj(earlier), exact
    return (later[0] * earlier[0] + later[1] * earlier[1],
            later[1] * earlier[0] - later[0] * earlier[1])


def turn_angle(subband, turn):
    return ((2 * subband - (SUBBANDS - 1)) * int(turn)) >> 1


def turn_subband(correction, subband, turn):
    # x0 is truncated, half an LSB low on average, which takes back about what
    # the vectoring shifts and the output rounding add to the radius.
    radius, angle = cordic_vector(*correction)
    return clamp_polar(radius, angle + turn_angle(subband, turn), round_start=False)


def slope_angle(pair_sum):
    real, imag, _ = normalize_pair(*pair_sum, C_MANTISSA)
    return cordic_vector(real, imag)[1]


def delay_step(delta, slope, delay_mu):
    step = fixed.round_shift(int(slope) - int(delta), delay_mu - 1)
    return min(max(int(delta) + step, -DELAY_LIMIT), DELAY_LIMIT)


def delay_word(delta, turn):
    return (fixed.to_unsigned(int(delta), DELAY_BITS) << 16) | fixed.to_unsigned(int(turn), DELAY_BITS)


def from_delay_word(word):
    return fixed.sign_extend(word >> 16, DELAY_BITS), fixed.sign_extend(word, DELAY_BITS)


# ---------------------------------------------------------------- antenna update

@dataclass
class AntennaUpdate:
    correction: np.ndarray
    alarm: np.ndarray
    updated: np.ndarray
    needed: dict
    clamps: int
    alarm_set: bool
    pair_sum: tuple
    pairs: int
    slope: object
    delta: int
    turn: int
    delay_alarm: bool


def update_antenna(correction, references, c, q, p, mu_shift, delay_mu, p_threshold,
                   delta, turn, alarm, delay_alarm, turn_minimum=TURN_MIN):
    """One update run of one antenna from its 16 corrections, K entries and
    sums. slope is None when the run formed no slope, and delta, turn and
    delay_alarm are the values written at the run end. A pending turn below
    turn_minimum in magnitude is carried instead of applied, so a minimum of 1
    turns on every nonzero T. An applied turn is made odd and the difference
    (0 or -1) is carried."""
    if turn_minimum < 1:
        raise ValueError("turn minimum below 1 would turn on a zero T")
    correction = np.array(correction, dtype=np.int64).reshape(SUBBANDS, 2)
    alarm = np.array(alarm, dtype=bool).reshape(SUBBANDS)
    updated = np.zeros(SUBBANDS, dtype=bool)
    needed = {}
    clamps = 0
    alarm_set = False
    pair_real = pair_imag = 0
    pairs = 0
    previous = None
    applied = abs(int(turn)) >= turn_minimum

    # The turn is applied odd, so the shift in turn_angle drops exactly half a
    # unit, which the rotation gives back on average, since it turns
    # counterclockwise at a zero angle. An even T would leave that half unit
    # on every turn.
    odd_turn = int(turn) | 1
    carried = int(turn) - odd_turn if applied else int(turn)

    # subbands in order, each in its own slot
    for s in range(SUBBANDS):
        reference = references[s]
        if int(p[s]) < p_threshold or not reference.valid:
            previous = None
            if applied:
                correction[s] = turn_subband(tuple(correction[s]), s, odd_turn)
            continue
        result = update_subband(tuple(correction[s]), reference, c[s], q[s], mu_shift)
        correction[s] = result.correction
        alarm[s] = result.alarm
        alarm_set |= result.alarm
        clamps += int(result.clamped)
        needed[s] = result.needed
        updated[s] = True

        part = pair_part(result.needed)
        if previous is not None:
            real, imag = pair_product(part, previous)
            pair_real += real
            pair_imag += imag
            pairs += 1
        previous = part
    if not fixed.fits((pair_real, pair_imag), PAIR_SUM_BITS):
        raise OverflowError("pair sum left its width")

    # slope, delta and the turn for the next update
    slope = None
    delta = int(delta)
    if delay_mu and pairs and (pair_real or pair_imag):
        slope = slope_angle((pair_real, pair_imag))
        delay_alarm = abs(slope) > DELAY_LIMIT
        moved = delay_step(delta, slope, delay_mu)
        turn = carried + moved - delta
        delta = moved
    else:
        turn = carried if delay_mu else 0
    if not fixed.fits(turn, DELAY_BITS):
        raise OverflowError("pending turn left its width")
    return AntennaUpdate(correction, alarm, updated, needed, clamps, alarm_set,
                         (pair_real, pair_imag), pairs, slope, delta, turn, bool(delay_alarm))


# ---------------------------------------------------------------- reference history

@dataclass
class _SlotWrite:
    tag: int
    start: float
    end: float
    samples: np.ndarray


class ReferenceHistory:
    """Five slots of every antenna's sent samples. A slot's tag is invalid from
    the start of its overwrite until the write ends."""

    def __init__(self, slots=SLOTS):
        self.slots = [None] * slots
        self.pointer = 0

    def write(self, symbol_number, samples, start, end):
        self.slots[self.pointer] = _SlotWrite(symbol_number & 0xFFFF, start, end,
                                              np.asarray(samples, dtype=np.int64))
        self.pointer = (self.pointer + 1) % len(self.slots)

    def read(self, antenna, symbol_number, first_read, last_read):
        # The caller must have written every symbol whose write starts at or
        # before last_read.
        for slot in self.slots:
            if slot is None or slot.tag != symbol_number & 0xFFFF:
                continue
            if slot.end > first_read:
                return None
            return slot.samples[antenna]
        return None


# ---------------------------------------------------------------- adaptation state

@dataclass
class Adaptation:
    subband_width: int
    mu_shift: int = 3
    p_threshold: int = 1 << 20
    lms_enable: bool = False
    correction: np.ndarray = field(default_factory=forward.unity_corrections)
    calibration: list = field(
        default_factory=lambda: [[Reference() for _ in range(SUBBANDS)] for _ in range(ANTENNAS)])
    alarm: np.ndarray = field(default_factory=lambda: np.zeros((ANTENNAS, SUBBANDS), dtype=bool))
    alarm_summary: bool = False
    discarded: int = 0
    updates: list = field(default_factory=lambda: [0] * ANTENNAS)
    clamps: int = 0
    delay_mu: int = 0
    delta: np.ndarray = field(default_factory=lambda: np.zeros(ANTENNAS, dtype=np.int64))
    turn: np.ndarray = field(default_factory=lambda: np.zeros(ANTENNAS, dtype=np.int64))
    delay_alarm: np.ndarray = field(default_factory=lambda: np.zeros(ANTENNAS, dtype=bool))
    delay_alarm_summary: bool = False
    turn_minimum: int = TURN_MIN
    last_slope: dict = field(default_factory=dict)
    frozen: bool = False
    calibration_queue: list = field(default_factory=list)
    calibration_sums: tuple = None
    last_needed: dict = field(default_factory=dict)
    last_sums: tuple = None

    def calibrate(self):
        self.calibration_queue = list(range(ANTENNAS))
        self.calibration_sums = None

    @property
    def calibrating(self):
        return bool(self.calibration_queue)

    def _calibration_capture(self, c, q, loaded):
        # Antennas are calibrated one after another, each from the sums of
        # CALIBRATION_CAPTURES clean captures, to average out noise and data.
        if self.calibration_sums is None:
            self.calibration_sums = (np.zeros_like(c), np.zeros_like(q),
                                     np.ones_like(loaded), 0)
        c_sum, q_sum, all_loaded, count = self.calibration_sums
        self.calibration_sums = (c_sum + c, q_sum + q, all_loaded & loaded, count + 1)
        if count + 1 < CALIBRATION_CAPTURES:
            return
        antenna = self.calibration_queue.pop(0)
        c_sum, q_sum, all_loaded, _ = self.calibration_sums

        # A subband in alarm keeps its K. With the correction held at the
        # clamp, K = theta Q / C would read the need as in range and clear
        # the alarm although the chain is still out of range.
        replaced = all_loaded & ~self.alarm[antenna]
        if self.delay_alarm[antenna]:
            replaced[:] = False
        for s in np.flatnonzero(replaced):
            self.calibration[antenna][s] = calibration_reference(c_sum[s], q_sum[s],
                                                                 self.correction[antenna, s])
        self.calibration_sums = None

    def discard(self):
        self.discarded += 1
        self.frozen = True

    def process(self, observation, reference, link_up=True):
        """One capture. Returns 'discarded', 'calibrated', 'idle' or 'updated'."""
        if (not link_up or not observation.clean_frame or observation.dpd
                or reference is None):
            self.discard()
            return "discarded"
        self.frozen = False

        antenna = observation.antenna
        c, q, p = correlate(reference, observation.bins, self.subband_width)
        self.last_sums = (antenna, c, q, p)
        loaded = p >= self.p_threshold

        if self.calibration_queue:
            if antenna == self.calibration_queue[0]:
                self._calibration_capture(c, q, loaded)
                return "calibrated"
            return "idle"

        if not self.lms_enable:
            return "idle"

        result = update_antenna(self.correction[antenna], self.calibration[antenna], c, q, p,
                                self.mu_shift, self.delay_mu, self.p_threshold,
                                self.delta[antenna], self.turn[antenna], self.alarm[antenna],
                                self.delay_alarm[antenna], self.turn_minimum)
        self.correction[antenna] = result.correction
        self.alarm[antenna] = result.alarm
        self.alarm_summary |= result.alarm_set
        self.clamps += result.clamps
        for s, needed in result.needed.items():
            self.last_needed[(antenna, s)] = needed
        self.delta[antenna] = result.delta
        self.turn[antenna] = result.turn
        self.delay_alarm[antenna] = result.delay_alarm
        self.delay_alarm_summary |= result.delay_alarm
        self.last_slope[antenna] = result.slope
        self.updates[antenna] += 1
        return "updated"
