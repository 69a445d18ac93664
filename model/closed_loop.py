# ============================================================================
# closed_loop.py
# Card and adaptation path in a timed closed loop
# ============================================================================

import bisect
import copy
import heapq
import math
from dataclasses import dataclass, field

import numpy as np

from model import adaptation, card, fixed, forward, observation
from model.frontend import SAMPLE_RATE, FrontEnd
from model.loop_study import CONVERGED_DB, CONVERGED_DEG, converged_at

CORE_PS = 8000
DSP_PS = 1e6 / 90.0

# ---------------------------------------------------------------- timing figures
# Nominal figures of the RTL. Every decision time of the model comes from this
# table, so a figure measured after integration is changed here only.
TIMING = {
    "launch_words":                   60,       # layer frame 0 after its symbol boundary
    "marker_after_read_cycles":       card.MARKER_AFTER_READ,
    "marker_pins_ps":                 30_000,
    "crc_to_descriptor_ps":           60_000,
    "correlation_extra_cycles":       64,       # beyond 2 FFT_POINTS
    "recheck_extra_cycles":           8,        # beyond SUBCARRIERS
    "start_extra_cycles":             9,
    "corr_update_ps":                 400_000,
    "fold_cycles":                    1046,
    "fold_after_release_cycles":      4,
    "slot_valid_ps":                  100_000,
    "slot_drop_before_read_cycles":   3,        # A_n + 5 symbols - 38 cycles - 30 ns
    "spi_effect_ps":                  7_680_000,
    "read_frame_ps":                  10_480_000,
    "write_frame_ps":                 9_200_000,
    "config_to_dsp_ps":               400_000,
    "reset_assert_ps":                40_000,
    "reset_hold_ps":                  320_000,
    "offset_to_release_cycles":       16,
    "request_after_end_ps":           31_000,   # correction request after the run end
    "dsp_reload_cycles":              148,      # 136 mirror entries
    "lock_idle_words":                64,
    "loss_after_marker_words":        8,
    "sync_symbols":                   4,
}

UPDATE_CYCLES = 1600
RUN_CYCLES = {"idle": 0, "accumulate": 32, "finish": UPDATE_CYCLES, "update": UPDATE_CYCLES}

MARGINS = {
    "fold_end_ps":     400_000,
    "busy_cycles":     30,
    "slot_cycles":     30,
    "event_ps":        500_000,
    "config_cycles":   30,
    "corr_update_ps":  400_000,
    "spi_spacing_ps":  16_000_000,
    "timing_change_ps": 100_000,
    "marker_loss_ps":  100_000,
}

# ---------------------------------------------------------------- registers

REG_CONTROL = 0x0001
REG_ALARM = 0x0009
REG_ALARM_MASK = 0x000A
REG_LMS_STATUS = 0x000E
REG_DELAY_MU = 0x000F
REG_OBS_DISCARD = 0x001A
REG_UPDATES = 0x0020
REG_CORR_ALARM = 0x0028
REG_DELAY = 0x0050
REG_CORRECTION_I = 0x1000
REG_CORRECTION_Q = 0x1080
REG_CALIBRATION = 0x1100

ALARM_DELAY = 1 << 8
CORR_ALARM_DELAY = 1 << 16

SPI_ACTIONS = ("calibrate", "lms_enable", "control_rmw", "mu", "p_threshold", "delay_mu", "reset",
               "spi_read", "spi_write", "correction_pair", "release_offset")
CONFIG_ACTIONS = ("calibrate", "lms_enable", "control_rmw", "mu", "p_threshold", "delay_mu")

# A control_rmw reads CONTROL, writes it back and reads LMS_STATUS, and a
# correction_pair is two read frames, so both hold the bus past their start.
SPI_EXTRA_PS = {"control_rmw": TIMING["read_frame_ps"] + TIMING["write_frame_ps"],
                "correction_pair": TIMING["read_frame_ps"]}
MODEL_ACTIONS = ("frontend_step", "frontend_subband_step", "frontend_delay", "dpd", "obs_crc",
                 "empty_subbands", "obs_latency", "obs_link_stop")
STEP_ACTIONS = ("frontend_step", "frontend_subband_step", "frontend_delay")
DELAY_ACTIONS = ("delay_mu", "frontend_delay")
TRANSFER_ACTIONS = ("transfer_reset",)
TIMING_ACTIONS = ("sync_shift",)
LOOP_ACTIONS = SPI_ACTIONS + MODEL_ACTIONS + TRANSFER_ACTIONS + TIMING_ACTIONS
TRANSFER_DOMAINS = ("dsp", "core")
LOOP_DOMAINS = ("orx", "dsp", "core")
FRONTEND_KEYS = {"chain_db", "random_chain_phase", "delay_ns", "ripple_db", "ripple_deg",
                 "ripple_periods", "snr_db", "sent_rms", "time_rms_dbfs", "drift_db_per_s",
                 "drift_deg_per_s"}

RNG_LOOP = 3


class LoopError(ValueError):
    pass


class MarginError(LoopError):
    pass


def _us(time_ps):
    return f"{time_ps / 1e6:.3f} us"


# ---------------------------------------------------------------- card with a held table

class LoopCard(card.Card):
    """Card whose core reset keeps the correction table and restarts the fold
    after the release, and which logs every fold."""

    def __init__(self, *args, **kwargs):
        self.fold_log = []
        self.restarting = False
        self.updating = False
        self.in_core_reset = False
        super().__init__(*args, **kwargs)

    def _start_fold(self):
        # A batch that lands during a core reset only fills the table, and the
        # fold after the release takes it.
        if self.in_core_reset:
            return
        running = self.fold
        super()._start_fold()
        if self.fold is not None and self.fold is not running:
            self.fold_log.append({"start": self.fold.start, "end": self.fold.end, "cut": False,
                                  "restart": self.restarting, "by_update": self.updating})

    def hold_core_reset(self):
        if self.fold is not None:
            self.fold_log[-1]["cut"] = True
        kept = self.correction.copy(), self.correction_version
        self._core_reset()
        self.correction, self.correction_version = kept
        self.in_core_reset = True

    def release_core_reset(self):
        self.in_core_reset = False
        self.fold_pending = True
        self.restarting = True
        self._start_fold()
        self.restarting = False

    def start_running(self, host):
        # set 0 committed and swapped in before the stream, timer loaded on
        # the pulse of symbol 0, layer link not yet up
        self.host_sets[0] = host
        self.host_sets[1] = host
        self.committed_set = 0
        self.ever_committed = True
        self.banks[0] = forward.effective_weights(host, self.correction)
        self.bank_beam[0] = (0, 0, 0)
        self.active_bank = 0
        self.banks_valid = True
        self.core_mute = False
        self.layer_up = False
        self.sync_pulse()


# ---------------------------------------------------------------- time line

class Timeline:

    def __init__(self, sizes, release_offset):
        self.sizes = sizes
        self.release_offset = release_offset
        self.symbol_ps = sizes.symbol_cycles * CORE_PS
        self.obs_word_ps = self.symbol_ps / sizes.obs_frame_words
        # (first symbol, value) of the release offset and of the timer shift
        # in core cycles that a RELEASE_OFFSET write or a moved sync_in sets
        self.offsets = [(0, release_offset)]
        self.shifts = [(0, 0)]

    def event(self, frame, word):
        return (TIMING["launch_words"] + frame * self.sizes.symbol_cycles + word) * CORE_PS

    @staticmethod
    def value_at(changes, n):
        return [value for first, value in changes if first <= n][-1]

    def boundary(self, n):
        return n * self.symbol_ps + self.value_at(self.shifts, n) * CORE_PS

    def word0_read(self, n):
        return self.boundary(n) + self.value_at(self.offsets, n) * CORE_PS

    def crc_word(self, n):
        return self.word0_read(n) + (TIMING["marker_after_read_cycles"] + self.sizes.crc_word) * CORE_PS

    def last_read(self, n):
        return self.word0_read(n) + (self.sizes.payload_words - 1) * CORE_PS

    def antenna_marker(self, n):
        return (self.word0_read(n) + TIMING["marker_after_read_cycles"] * CORE_PS
                + TIMING["marker_pins_ps"])

    def crc_end(self, marker):
        return marker + (self.sizes.obs_crc_word + 2) * self.obs_word_ps

    def descriptor(self, marker):
        return self.crc_end(marker) + TIMING["crc_to_descriptor_ps"]

    def correlation(self, t0):
        extra = 2 * self.sizes.fft_points + TIMING["correlation_extra_cycles"]
        return t0 + extra * DSP_PS

    def recheck(self, t_cs):
        return t_cs + (self.sizes.subcarriers + TIMING["recheck_extra_cycles"]) * DSP_PS

    def start(self, t_cs):
        return t_cs + (self.sizes.subcarriers + TIMING["start_extra_cycles"]) * DSP_PS


# ---------------------------------------------------------------- margin checks

class MarginCheck:

    def __init__(self):
        self.sets = {}

    def add(self, kind, time_ps, label):
        self.sets.setdefault(kind, []).append((float(time_ps), label))

    def refuse_near(self, kind, against, margin_ps, exclude_same=False):
        points = self.sets.get(kind, [])
        boundaries = sorted(self.sets.get(against, []))
        times = [t for t, _ in boundaries]
        for time_ps, label in points:
            index = bisect.bisect_left(times, time_ps - margin_ps)
            while index < len(times) and times[index] < time_ps + margin_ps:
                other_time, other = boundaries[index]
                index += 1
                if exclude_same and other == label:
                    continue
                raise MarginError(
                    f"{label} at {_us(time_ps)} lies {abs(time_ps - other_time) / 1000:.0f} ns "
                    f"from {other} at {_us(other_time)}, inside the margin of "
                    f"{margin_ps / 1000:.0f} ns")


def check_near(time_ps, label, boundary_ps, boundary, margin_ps):
    if boundary_ps is not None and abs(time_ps - boundary_ps) < margin_ps:
        raise MarginError(
            f"{label} at {_us(time_ps)} lies {abs(time_ps - boundary_ps) / 1000:.0f} ns from "
            f"{boundary} at {_us(boundary_ps)}, inside the margin of {margin_ps / 1000:.0f} ns")


# ---------------------------------------------------------------- scenario events

@dataclass
class LoopEvent:
    frame: int
    word: int
    action: str
    args: list
    time_ps: float


def _number(value, what):
    try:
        return int(value, 0) if isinstance(value, str) else int(value)
    except (TypeError, ValueError):
        raise LoopError(f"{what}: {value!r} is not an integer") from None


def _real(value, what):
    try:
        return float(value)
    except (TypeError, ValueError):
        raise LoopError(f"{what}: {value!r} is not a number") from None


def parse_events(events, timeline, frames):
    parsed = []
    last = (-1, -1)
    for item in events:
        frame, word, action, args = item[0], item[1], item[2], list(item[3:])
        what = f"event {item}"
        if action not in LOOP_ACTIONS:
            raise LoopError(f"{what}: a loop case takes only {', '.join(LOOP_ACTIONS)}")
        if (frame, word) < last:
            raise LoopError(f"{what}: events must be in the order of their frame and word")
        last = (frame, word)
        if frame >= frames:
            raise LoopError(f"{what}: frame beyond the case")

        counts = {"calibrate": 0, "obs_crc": 0, "frontend_step": 3, "frontend_subband_step": 4,
                  "frontend_delay": 2, "transfer_reset": 3, "spi_write": 2}
        expected = counts.get(action, 1)
        if len(args) != expected:
            raise LoopError(f"{what}: {action} takes {expected} arguments")
        if action in ("obs_latency", "dpd", "obs_crc", "empty_subbands") + STEP_ACTIONS and word:
            raise LoopError(f"{what}: {action} acts on whole symbols, so its word must be 0")

        if action in ("lms_enable", "control_rmw", "dpd"):
            if _number(args[0], what) not in (0, 1):
                raise LoopError(f"{what}: {action} takes 0 or 1")
            args = [_number(args[0], what)]
        elif action in ("mu", "delay_mu"):
            if not 0 <= _number(args[0], what) <= 7:
                raise LoopError(f"{what}: {action} takes 0 to 7")
            args = [_number(args[0], what)]
        elif action == "p_threshold":
            if not 0 <= _number(args[0], what) < 1 << 32:
                raise LoopError(f"{what}: p_threshold takes a 32-bit value")
            args = [_number(args[0], what)]
        elif action == "reset":
            if args[0] not in LOOP_DOMAINS:
                raise LoopError(f"{what}: a loop case resets only {', '.join(LOOP_DOMAINS)}")
        elif action == "transfer_reset":
            if (args[0] not in TRANSFER_DOMAINS or _number(args[1], what) < 0
                    or _number(args[2], what) % 20 or _number(args[2], what) < 320):
                raise LoopError(f"{what}: transfer_reset takes dsp or core, a delay in ns and a "
                                "hold of whole ctrl cycles, at least 320 ns")
            args = [args[0], _number(args[1], what), _number(args[2], what)]
        elif action == "spi_read":
            args = [_number(args[0], what)]
        elif action == "spi_write":
            # only the alarm registers, which change no state of the loop
            if _number(args[0], what) not in (REG_ALARM, REG_ALARM_MASK):
                raise LoopError(f"{what}: a loop case writes only ALARM and ALARM_MASK")
            args = [_number(args[0], what), _number(args[1], what)]
        elif action == "correction_pair":
            if not 0 <= _number(args[0], what) < adaptation.ANTENNAS * adaptation.SUBBANDS:
                raise LoopError(f"{what}: correction_pair takes an entry from 0 to 127")
            args = [_number(args[0], what)]
        elif action == "release_offset":
            if not 0 <= _number(args[0], what) < 4096:
                raise LoopError(f"{what}: release_offset takes a 12-bit value")
            args = [_number(args[0], what)]
        elif action == "sync_shift":
            args = [_number(args[0], what)]
        elif action in ("obs_link_stop", "obs_latency"):
            if _number(args[0], what) <= 0:
                raise LoopError(f"{what}: {action} takes a positive count")
            args = [_number(args[0], what)]
        elif action == "frontend_step":
            antenna = _number(args[0], what)
            if not 0 <= antenna < adaptation.ANTENNAS:
                raise LoopError(f"{what}: antenna must be 0 to 7")
            args = [antenna, _real(args[1], what), _real(args[2], what)]
        elif action == "frontend_subband_step":
            antenna = _number(args[0], what)
            subband = _number(args[1], what)
            if not 0 <= antenna < adaptation.ANTENNAS:
                raise LoopError(f"{what}: antenna must be 0 to 7")
            if not 0 <= subband < adaptation.SUBBANDS:
                raise LoopError(f"{what}: subband must be 0 to 15")
            args = [antenna, subband, _real(args[2], what), _real(args[3], what)]
        elif action == "frontend_delay":
            antenna = _number(args[0], what)
            if not 0 <= antenna < adaptation.ANTENNAS:
                raise LoopError(f"{what}: antenna must be 0 to 7")
            args = [antenna, _real(args[1], what)]
        elif action == "empty_subbands":
            try:
                subbands = ([] if args[0] == "none" else
                            [int(s) for s in str(args[0]).split(",")])
            except ValueError:
                raise LoopError(f"{what}: empty_subbands takes a list such as 2,7,13, "
                                "or none") from None
            if not all(0 <= s < adaptation.SUBBANDS for s in subbands):
                raise LoopError(f"{what}: subbands are 0 to 15")
            args = [subbands]
        parsed.append(LoopEvent(frame, word, action, args, timeline.event(frame, word)))
    return parsed


def apply_empty_subbands(layers, events, sizes):
    # Layer frames from the event's frame on carry zero in those subbands.
    empty = set()
    changes = {event.frame: event.args[0] for event in events if event.action == "empty_subbands"}
    result = []
    for frame, samples in enumerate(layers):
        if frame in changes:
            empty = set(changes[frame])
        samples = np.array(samples, dtype=np.int64)
        for subband in empty:
            first = subband * sizes.subband_width
            samples[:, first:first + sizes.subband_width] = 0
        result.append(samples)
    return result


# ---------------------------------------------------------------- capture record

@dataclass
class Capture:
    symbol: int
    antenna: int
    t0: float
    outcome: str = None
    time_ps: float = None
    discards_after: int = 0
    end_ps: float = None
    corr: np.ndarray = None
    alarm: int = None
    updates: int = None
    cal: list = None
    busy: bool = False
    seen: object = None
    cal_antenna: int = None
    cal_state: dict = None
    delay: int = None
    delay_alarm: bool = None


@dataclass
class Published:
    correction: np.ndarray = field(default_factory=forward.unity_corrections)
    alarm: np.ndarray = field(
        default_factory=lambda: np.zeros((adaptation.ANTENNAS, adaptation.SUBBANDS), dtype=bool))
    updates: list = field(default_factory=lambda: [0] * adaptation.ANTENNAS)
    calibration: np.ndarray = field(
        default_factory=lambda: np.zeros((adaptation.ANTENNAS, adaptation.SUBBANDS), dtype=np.int64))
    delta: np.ndarray = field(default_factory=lambda: np.zeros(adaptation.ANTENNAS, dtype=np.int64))
    delay_alarm: np.ndarray = field(default_factory=lambda: np.zeros(adaptation.ANTENNAS, dtype=bool))
    alarm_delay_seen: bool = False
    discards: int = 0
    lms_enable: int = 0
    calibrating: int = 0
    delay_mu: int = 0


# ---------------------------------------------------------------- closed loop

class ClosedLoop:

    def __init__(self, sizes, release_offset, host, layers, events, seed, latency_ps,
                 first_symbol=0, frontend_options=None):
        self.sizes = sizes
        self.timeline = Timeline(sizes, release_offset)
        self.frames = len(layers)
        self.first_symbol = first_symbol
        self.events = events
        self.margins = MarginCheck()

        if not 0 <= first_symbol < self.frames - 1:
            raise LoopError("obs_first_symbol must leave at least two observation frames")

        # observation latency per symbol, growing only
        self.latency = np.full(self.frames, float(latency_ps))
        for event in events:
            if event.action == "obs_latency":
                if event.args[0] < self.latency[event.frame]:
                    raise LoopError(f"obs_latency at frame {event.frame} shrinks the latency")
                self.latency[event.frame:] = event.args[0]
        shortest = (self.sizes.crc_word + 1) * CORE_PS
        if self.latency.min() <= shortest:
            raise LoopError(f"an observation latency below {shortest} ps starts before its "
                            "antenna frame has been received")

        self.dpd = np.zeros(self.frames, dtype=bool)
        self.crc_fault = np.zeros(self.frames, dtype=bool)
        self.steps = {}
        for event in events:
            if event.action == "dpd":
                self.dpd[event.frame:] = bool(event.args[0])
            elif event.action == "obs_crc":
                self.crc_fault[event.frame] = True
            elif event.action in STEP_ACTIONS:
                self.steps.setdefault(event.frame, []).append((event.action, event.args))

        rng = np.random.default_rng([seed, RNG_LOOP])
        options = dict(frontend_options or {})
        unknown = set(options) - FRONTEND_KEYS
        if unknown:
            raise LoopError(f"frontend keys {sorted(unknown)} unknown")
        self.frontend = FrontEnd(sizes, rng, **options)

        self.card = LoopCard(sizes, release_offset=release_offset,
                             fold_cycles=TIMING["fold_cycles"])
        for samples in layers:
            self.card.offer_layers(samples)
        self.card.start_running(host)

        self.adapt = adaptation.Adaptation(sizes.subband_width)
        self.config = {"lms_enable": 0, "mu": 3, "p_threshold": 1 << 20, "delay_mu": 0}
        # ALARM, of which only bit 8 is modelled, and the delay lines of the
        # outcomes are written only for a case that uses the term, so the other
        # cases keep the files of release 1.0.
        self.delay_term = any(event.action in DELAY_ACTIONS for event in events)
        self.published = Published()
        self.registers = []
        self.arrivals = []
        self._publish_all(0.0)

        self.captures = {}
        self.obs_words = {}
        self.step_reference = {}
        self.visit_errors = {}
        self.held_from = {}
        self.held_errors = {}
        self.busy_until = -math.inf
        self.active_run = None
        self.epoch = 0
        self.dsp_down = []
        self.core_resets = []
        self.transfer_resets = [event for event in events if event.action == "transfer_reset"]
        self.transfer_log = []
        self.sequence = 0
        self.queue = []
        self.last_time = 0.0
        self.samples_cache = {}
        self.last_decision = 0.0

    # ------------------------------------------------------------ registers

    def _log(self, time_ps, address, value):
        self.registers.append((time_ps, address, value & 0xFFFFFFFF))

    def _control(self):
        return self.published.lms_enable

    def _set_calibrating(self, time_ps, value):
        self.published.calibrating = value
        self._log(time_ps, REG_LMS_STATUS, value)

    def _publish_all(self, time_ps):
        self._log(time_ps, REG_CONTROL, self._control())
        self._log(time_ps, REG_LMS_STATUS, self.published.calibrating)
        self._log(time_ps, REG_OBS_DISCARD, self.published.discards)
        for a in range(adaptation.ANTENNAS):
            self._log(time_ps, REG_UPDATES + a, self.published.updates[a])
        for a in range(adaptation.ANTENNAS):
            self._log(time_ps, REG_CORR_ALARM + a, self._alarm_word(a))
        for a in range(adaptation.ANTENNAS):
            self._publish_antenna(time_ps, a, calibration=True)
        self._log(time_ps, REG_DELAY_MU, self.published.delay_mu)
        if self.delay_term:
            self._log(time_ps, REG_ALARM, 0)

    def _alarm_word(self, antenna):
        word = sum(1 << s for s in range(adaptation.SUBBANDS) if self.published.alarm[antenna, s])
        return word | (CORR_ALARM_DELAY if self.published.delay_alarm[antenna] else 0)

    def _publish_antenna(self, time_ps, antenna, calibration=False):
        for s in range(adaptation.SUBBANDS):
            entry = 16 * antenna + s
            real, imag = self.published.correction[antenna, s]
            self._log(time_ps, REG_CORRECTION_I + entry, fixed.to_unsigned(int(real), 32))
            self._log(time_ps, REG_CORRECTION_Q + entry, fixed.to_unsigned(int(imag), 32))
            if calibration:
                self._log(time_ps, REG_CALIBRATION + entry, int(self.published.calibration[antenna, s]))
        self._log(time_ps, REG_DELAY + antenna, fixed.to_unsigned(int(self.published.delta[antenna]), 32))

    def _set_discards(self, time_ps, value):
        self.published.discards = value
        self._log(time_ps, REG_OBS_DISCARD, value)

    # ------------------------------------------------------------ event queue

    def _push(self, time_ps, handler, *args):
        heapq.heappush(self.queue, (time_ps, self.sequence, handler, args))
        self.sequence += 1

    def _advance_card(self, time_ps):
        self.card.advance(int(time_ps // CORE_PS))

    # ------------------------------------------------------------ set-up

    def _plan_timing_changes(self):
        # A RELEASE_OFFSET write or a timer reload is taken only while the
        # release is idle, between the last payload read of one frame and the
        # payload word 0 read of the next, where it cuts no frame, and the
        # next marker must follow the CRC word of the frame before.
        tl = self.timeline
        margin = MARGINS["timing_change_ps"]
        for event in self.events:
            if event.action == "release_offset":
                when = event.time_ps + TIMING["spi_effect_ps"]
                value = event.args[0]
                label = f"release_offset {value} of frame {event.frame}"
                latest = when + TIMING["offset_to_release_cycles"] * CORE_PS
            elif event.action == "sync_shift":
                step = TIMING["sync_symbols"]
                first = int(event.time_ps // tl.symbol_ps) // step * step
                while tl.boundary(first) <= event.time_ps + margin:
                    first += step
                shift = tl.value_at(tl.shifts, first) + event.args[0]
                when = first * tl.symbol_ps + shift * CORE_PS
                label = f"sync_shift {event.args[0]} of frame {event.frame}, reload at symbol {first}"
                if when < event.time_ps + margin:
                    raise MarginError(f"{label} moves the sync_in pulse ahead of the event")
                latest = when
            else:
                continue
            before = max(n for n in range(self.frames + 8) if tl.word0_read(n) <= when)
            idle_from = tl.last_read(before)
            old_next = tl.word0_read(before + 1)
            if event.action == "release_offset":
                tl.offsets.append((before + 1, value))
            else:
                tl.shifts.append((first, shift))
            idle_until = min(old_next, tl.word0_read(before + 1))
            if not (idle_from + margin <= when and latest + margin <= idle_until - 3 * CORE_PS):
                raise MarginError(f"{label} takes effect at {_us(when)}, outside the idle time from "
                                  f"{_us(idle_from)} to {_us(idle_until)} less the margin of "
                                  f"{margin / 1000:.0f} ns")
            marker = tl.word0_read(before + 1) + TIMING["marker_after_read_cycles"] * CORE_PS
            if marker <= tl.crc_word(before) + margin:
                raise MarginError(f"{label} places the marker of symbol {before + 1} at "
                                  f"{_us(marker)}, not after the CRC word of symbol {before}")
            self._push(when, self._timing_change, event.action, event.args[0])

    def _timing_change(self, action, value):
        self._advance_card(self.queue_time)
        if action == "release_offset":
            self.card.release_offset = value

    def _schedule(self):
        tl = self.timeline
        symbols = self.frames
        self._plan_timing_changes()

        # sync_in, and the layer link up once frame 0 has gone
        horizon = symbols + 12 + int(self.latency.max() // tl.symbol_ps) + 8
        for n in range(0, horizon, TIMING["sync_symbols"]):
            self._push(tl.boundary(n), self._sync, n)
        self._push(tl.symbol_ps, self._layer_up)

        for n in range(self.first_symbol, symbols):
            marker = tl.antenna_marker(n) + self.latency[n]
            self._push(tl.descriptor(marker), self._descriptor, n)

        spi_times = []
        for event in self.events:
            effect = self._effect(event)
            if event.action in SPI_ACTIONS:
                end = event.time_ps + SPI_EXTRA_PS.get(event.action, 0)
                spi_times.append((event.time_ps, end, f"{event.action} event at frame {event.frame}"))
            if event.action in CONFIG_ACTIONS:
                arrival = effect + TIMING["config_to_dsp_ps"]
                self.margins.add("config", arrival, f"{event.action} reaching dsp")
                self._push(effect, self._config_write, event)
                self._push(arrival, self._config_arrival, event)
            elif event.action == "spi_write" and event.args[0] == REG_ALARM:
                self.margins.add("alarm_clear", effect, f"ALARM write of frame {event.frame}")
                self._push(effect, self._alarm_clear, event)
            elif event.action == "reset":
                assert_ps = effect + TIMING["reset_assert_ps"]
                label = f"{event.args[0]} reset of frame {event.frame}"
                if event.args[0] in ("dsp", "core"):
                    self._schedule_reset(event.args[0], assert_ps, label, event.args[0] + "_reset")
        spi_times.sort()
        for (_, first, first_label), (second, _, second_label) in zip(spi_times, spi_times[1:]):
            if second - first < MARGINS["spi_spacing_ps"]:
                raise MarginError(f"{second_label} starts {(second - first) / 1e6:.2f} us after "
                                  f"{first_label}, closer than the SPI spacing of "
                                  f"{MARGINS['spi_spacing_ps'] / 1e6:.0f} us")

        self.received = self._reception()

    def _schedule_reset(self, domain, assert_ps, label, kind, hold_ps=TIMING["reset_hold_ps"]):
        release_ps = assert_ps + hold_ps
        if domain == "dsp":
            ready = release_ps + TIMING["dsp_reload_cycles"] * DSP_PS
            self.dsp_down.append((assert_ps, ready))
            self.margins.add(kind, assert_ps, label + " asserted")
            self.margins.add("dsp_ready", ready, label + " reload done")
            self._push(assert_ps, self._dsp_reset, assert_ps, ready)
        else:
            self.core_resets.append(assert_ps)
            self.margins.add(kind, assert_ps, label + " asserted")
            self.margins.add(kind, release_ps, label + " released")
            self._push(assert_ps, self._core_reset_assert)
            restart = release_ps + TIMING["fold_after_release_cycles"] * CORE_PS
            self._push(restart, self._core_reset_release)

    def _place_transfer_reset(self, end_ps):
        # A transfer_reset takes the first correction transfer requested after
        # its event. The transfer is completed whatever the reset, so the
        # reset only has to be placed to the few ns that the margins need.
        if not self.transfer_resets or self.transfer_resets[0].time_ps > end_ps:
            return
        event = self.transfer_resets.pop(0)
        if end_ps - event.time_ps < MARGINS["event_ps"]:
            raise MarginError(f"transfer_reset of frame {event.frame} at {_us(event.time_ps)} lies "
                              f"{(end_ps - event.time_ps) / 1000:.0f} ns before the run end at "
                              f"{_us(end_ps)}, inside the margin of {MARGINS['event_ps'] / 1000:.0f} ns")
        domain, offset_ns, hold_ns = event.args
        request = end_ps + TIMING["request_after_end_ps"]
        assert_ps = request + offset_ns * 1000
        label = f"{domain} reset {offset_ns} ns into the transfer of the run ending at {_us(end_ps)}"
        self.transfer_log.append((domain, offset_ns, end_ps, assert_ps))
        self.margins.add("transfer_point", end_ps, f"run end at {_us(end_ps)}")
        self.margins.add("transfer_point", end_ps + TIMING["corr_update_ps"],
                         f"corr_update after the run end at {_us(end_ps)}")
        self._schedule_reset(domain, assert_ps, label, "transfer_" + domain, hold_ns * 1000)

    def _reception(self):
        # Which observation frames produce a descriptor, after the link starts,
        # each orx reset, clock stop and latency step.
        tl = self.timeline
        first, last = self.first_symbol, self.frames - 1
        word = tl.obs_word_ps
        marker = {n: tl.antenna_marker(n) + self.latency[n] for n in range(first, last + 1)}
        crc_end = {n: tl.crc_end(marker[n]) for n in marker}

        downs = []
        for event in self.events:
            effect = event.time_ps + TIMING["spi_effect_ps"]
            if event.action == "reset" and event.args[0] == "orx":
                begin = effect + TIMING["reset_assert_ps"]
                downs.append((begin, begin + TIMING["reset_hold_ps"], f"orx reset of frame {event.frame}"))
            elif event.action == "obs_link_stop":
                begin = event.time_ps
                downs.append((begin, begin + event.args[0] * word,
                              f"observation clock stop of frame {event.frame}"))
        # A frame that comes later than the stream period, after a latency
        # step, a timer reload or a RELEASE_OFFSET write, leaves its marker
        # missing at the expected word.
        for n in range(first + 1, last + 1):
            expected = marker[n - 1] + self.sizes.obs_frame_words * word
            if marker[n] < expected - 1:
                raise LoopError(f"the observation frame of symbol {n} comes "
                                f"{(expected - marker[n]) / 1000:.0f} ns early, which the "
                                "observation stream cannot give")
            if marker[n] > expected + 1:
                lost = expected + TIMING["loss_after_marker_words"] * word
                downs.append((lost, lost, f"missing observation marker before symbol {n}"))
        downs.sort()

        # A missing marker is declared on the word grid of the stream, which
        # the model knows to the wander, so it needs a smaller margin.
        for begin, end, label in downs:
            edge_margin = MARGINS["marker_loss_ps"] if begin == end else MARGINS["event_ps"]
            for n in marker:
                for edge, edge_label in ((begin, "starts"), (end, "ends")):
                    check_near(edge, f"{label} ({edge_label})", marker[n],
                               f"observation marker of symbol {n}", edge_margin)
                    check_near(edge, f"{label} ({edge_label})", crc_end[n],
                               f"observation CRC end of symbol {n}", edge_margin)

        # idle runs, each before the marker that follows it
        runs = [(-math.inf, marker[first], first)]
        runs += [(crc_end[n], marker[n + 1] if n < last else math.inf, n + 1)
                 for n in range(first, last + 1)]
        need = TIMING["lock_idle_words"] * word
        margin = MARGINS["event_ps"]

        up_from = [(-math.inf, first + 1)]
        for begin, end, label in downs:
            locked = None
            for run_start, run_end, following in runs:
                if run_end <= end:
                    continue
                if run_start >= end:
                    check_near(end, f"restart after the {label}", run_start,
                               f"idle words before symbol {following}", margin)
                    locked = following
                    break
                remaining = run_end - end
                if abs(remaining - need) < margin:
                    raise MarginError(f"the {label} at {_us(end)} leaves {remaining / 1000:.0f} ns "
                                      f"of idle words, within {margin / 1000:.0f} ns of the "
                                      f"{need / 1000:.0f} ns that bit lock needs")
                if remaining > need:
                    locked = following
                    break
            up_from.append((begin, (locked if locked is not None else last + 1) + 1))

        received = {}
        for n in marker:
            ok = all(not (begin <= crc_end[n] and end >= marker[n]) for begin, end, _ in downs)
            latest = [start for begin, start in up_from if begin <= marker[n]][-1]
            received[n] = ok and n >= latest
        return received

    # ------------------------------------------------------------ handlers

    def _sync(self, n):
        self._advance_card(self.queue_time)
        self.card.sync_pulse()
        self.margins.add("sync", self.queue_time, f"sync_in of symbol {n}")

    def _layer_up(self):
        self._advance_card(self.timeline.symbol_ps)
        self.card.layer_link(True)

    @staticmethod
    def _effect(event):
        extra = TIMING["read_frame_ps"] if event.action == "control_rmw" else 0
        return event.time_ps + extra + TIMING["spi_effect_ps"]

    def _config_write(self, event):
        # CONTROL[1] reads 0, so the write-back of a control_rmw never
        # calibrates.
        if event.action in ("lms_enable", "control_rmw"):
            self.published.lms_enable = event.args[0]
            self._log(self._effect(event), REG_CONTROL, self._control())
        elif event.action == "delay_mu":
            self.published.delay_mu = event.args[0]
            self._log(self._effect(event), REG_DELAY_MU, event.args[0])

    def _alarm_clear(self, event):
        # ALARM[8] sets again at once while a delay alarm stays set
        published = self.published
        if (event.args[1] & ALARM_DELAY and published.alarm_delay_seen
                and not published.delay_alarm.any()):
            published.alarm_delay_seen = False
            self._log(self.queue_time, REG_ALARM, 0)

    def _config_arrival(self, event):
        now = self._effect(event) + TIMING["config_to_dsp_ps"]
        for begin, ready in self.dsp_down:
            if begin - MARGINS["event_ps"] < now < ready + MARGINS["event_ps"]:
                raise MarginError(f"{event.action} of frame {event.frame} reaches dsp at {_us(now)}, "
                                  f"during the dsp reset from {_us(begin)} to {_us(ready)}")
        running = self.active_run[0].outcome if self.active_run is not None else "idle"
        self.arrivals.append((event, now, running))
        if event.action == "calibrate":
            self.adapt.calibrate()
            self._set_calibrating(now, 1)
        elif event.action in ("lms_enable", "control_rmw"):
            self.config["lms_enable"] = event.args[0]
        elif event.action in ("mu", "p_threshold", "delay_mu"):
            self.config[event.action] = event.args[0]

    def _dsp_ready(self, time_ps):
        return all(not begin <= time_ps < ready for begin, ready in self.dsp_down)

    def _dsp_reset(self, assert_ps, ready):
        self.epoch += 1
        if self.active_run is not None:
            capture, snapshot = self.active_run
            self.adapt = snapshot
            self.active_run = None
        for capture in self.captures.values():
            if capture.outcome is None or (capture.busy and capture.end_ps > assert_ps):
                capture.outcome = "dropped"
                capture.time_ps = capture.t0
                capture.discards_after = 0
                capture.busy = False
                capture.end_ps = None
        self.busy_until = -math.inf

        self.adapt.discarded = 0
        self.adapt.updates = [0] * adaptation.ANTENNAS
        self.adapt.calibration_queue = []
        self.adapt.calibration_sums = None
        self.published.updates = [0] * adaptation.ANTENNAS
        self._set_discards(assert_ps, 0)
        for a in range(adaptation.ANTENNAS):
            self._log(assert_ps, REG_UPDATES + a, 0)
        self._set_calibrating(assert_ps, 0)
        self.registers.append((assert_ps, "unavailable", ready))

    def _core_reset_assert(self):
        time_ps = self.queue_time
        self._advance_card(time_ps)
        self.card.hold_core_reset()

    def _core_reset_release(self):
        self._advance_card(self.queue_time)
        self.card.release_core_reset()

    def _corr_update(self, correction):
        self._advance_card(self.queue_time)
        self.margins.add("core_point", self.queue_time, "corr_update")
        self.margins.add("corr_update", self.queue_time, "corr_update")
        self.card.updating = True
        self.card.update_corrections(correction)
        self.card.updating = False

    # ------------------------------------------------------------ captures

    def _sent(self, n):
        if n not in self.samples_cache:
            self.samples_cache[n] = self.card.frames[n].payload_samples()
        return self.samples_cache[n]

    def _observation_words(self, n):
        for action, args in self.steps.get(n, []):
            antenna = args[0]
            before = self.frontend.air_gain(self.published.correction, 0.0)[antenna].copy()
            self.step_reference.setdefault(antenna, (n, before))
            if action == "frontend_step":
                self.frontend.step(*args)
            elif action == "frontend_subband_step":
                self.frontend.step(antenna, args[2], args[3], subbands=args[1])
            else:
                self.frontend.delay_step(*args)
        time_us = n * self.timeline.symbol_ps / 1e6
        words = self.frontend.observation_frame(n & 0xFFFF, self._sent(n), time_us,
                                                dpd=bool(self.dpd[n]))
        if self.crc_fault[n]:
            words[self.sizes.obs_payload_first + 7] ^= 0x0100
        return words

    def _slot_valid(self, n, time_ps, label):
        # A muted frame never gets a valid tag, so it is never correlated.
        if self.card.frames[n].mute:
            return False
        tl = self.timeline
        valid_from = tl.last_read(n) + TIMING["slot_valid_ps"]
        valid_until = (tl.word0_read(n + adaptation.SLOTS)
                       - TIMING["slot_drop_before_read_cycles"] * CORE_PS)
        margin = MARGINS["slot_cycles"] * DSP_PS
        check_near(time_ps, label, valid_from, f"slot of symbol {n} valid", margin)
        check_near(time_ps, label, valid_until, f"slot of symbol {n} invalid", margin)
        return valid_from <= time_ps < valid_until

    def _discard(self, capture, time_ps, outcome):
        self.adapt.discard()
        capture.outcome = outcome
        capture.time_ps = time_ps
        capture.discards_after = self.adapt.discarded
        self._set_discards(time_ps, self.adapt.discarded)

    def _descriptor(self, n):
        tl = self.timeline
        t0 = self.queue_time
        self._advance_card(t0)
        words = self._observation_words(n)
        self.obs_words[n] = words
        capture = Capture(n, self.frontend.antenna_for(n), t0)
        self.captures[n] = capture

        if self.received[n]:
            self.margins.add("t0", t0, f"descriptor of symbol {n}")
        if not self.received[n] or not self._dsp_ready(t0):
            capture.outcome = "dropped"
            capture.time_ps = t0
            capture.discards_after = self.adapt.discarded
            return
        self.margins.add("decision", t0, f"descriptor of symbol {n}")
        self.last_decision = max(self.last_decision, t0)

        seen = observation.observe(words, self.sizes)
        if not seen.clean_frame or seen.dpd:
            self._discard(capture, t0, "discard_unclean")
            return
        capture.seen = seen
        self._push(tl.correlation(t0), self._correlation, n, self.epoch)

    def _correlation(self, n, epoch):
        if epoch != self.epoch:
            return
        capture = self.captures[n]
        t_cs = self.queue_time
        label = f"correlation start of symbol {n}"
        self.margins.add("decision", t_cs, label)
        self.margins.add("busy_check", t_cs, label)
        if t_cs < self.busy_until:
            self._discard(capture, t_cs, "discard_busy")
            return
        if not self._slot_valid(n, t_cs, label):
            self._discard(capture, t_cs, "discard_slot")
            return
        self._push(self.timeline.recheck(t_cs), self._recheck, n, self.epoch)

    def _recheck(self, n, epoch):
        if epoch != self.epoch:
            return
        capture = self.captures[n]
        time_ps = self.queue_time
        label = f"tag recheck of symbol {n}"
        self.margins.add("decision", time_ps, label)
        if not self._slot_valid(n, time_ps, label):
            self._discard(capture, time_ps, "discard_recheck")
            return
        self._push(time_ps + DSP_PS, self._start, n, self.epoch)

    def _start(self, n, epoch):
        if epoch != self.epoch:
            return
        capture = self.captures[n]
        time_ps = self.queue_time
        label = f"engine start of symbol {n}"
        self.margins.add("decision", time_ps, label)
        self.margins.add("start", time_ps, label)

        adapt = self.adapt
        adapt.lms_enable = bool(self.config["lms_enable"])
        adapt.mu_shift = self.config["mu"]
        adapt.p_threshold = self.config["p_threshold"]
        adapt.delay_mu = self.config["delay_mu"]
        snapshot = copy.deepcopy(adapt)

        head = adapt.calibration_queue[0] if adapt.calibration_queue else None
        loaded = 0 if adapt.calibration_sums is None else adapt.calibration_sums[3]
        reference = self._sent(n)[capture.antenna]
        result = adapt.process(capture.seen, reference)
        if result == "calibrated":
            outcome = "finish" if loaded + 1 == adaptation.CALIBRATION_CAPTURES else "accumulate"
        elif result == "updated":
            outcome = "update"
        else:
            outcome = "idle"

        # The history keeps the cut frame as sent, but the word at which a
        # core reset cuts it is known only to a few words.
        if outcome != "idle" and self.card.frames[n].cut_from is not None:
            raise MarginError(f"{label} at {_us(time_ps)} runs {outcome} on the reference of "
                              f"symbol {n}, which a core reset cut at a word the model cannot "
                              "place exactly")
        capture.outcome = outcome
        capture.time_ps = time_ps
        capture.discards_after = adapt.discarded
        capture.seen = None
        run = RUN_CYCLES[outcome]
        if run == 0:
            return

        end = time_ps + run * DSP_PS
        capture.end_ps = end
        capture.busy = True
        self.busy_until = end
        self.active_run = (capture, snapshot)
        antenna = capture.antenna
        state = {
            "correction": adapt.correction.copy(),
            "alarm": adapt.alarm.copy(),
            "updates": list(adapt.updates),
            "calibration": [r.word() for r in adapt.calibration[head if head is not None else antenna]],
            "calibrating": int(adapt.calibrating),
            "delta": adapt.delta.copy(),
            "delay_alarm": adapt.delay_alarm.copy(),
        }
        if outcome == "update":
            capture.corr = adapt.correction[antenna].copy()
            capture.alarm = int(sum(1 << s for s in range(adaptation.SUBBANDS)
                                    if adapt.alarm[antenna, s]))
            capture.updates = adapt.updates[antenna]
            capture.delay = adaptation.delay_word(adapt.delta[antenna], adapt.turn[antenna])
            capture.delay_alarm = bool(adapt.delay_alarm[antenna])
        if outcome == "finish":
            capture.cal = state["calibration"]
            capture.cal_antenna = head
            _, _, _, power = adapt.last_sums
            capture.cal_state = {
                "alarm": adapt.alarm[head].copy(),
                "delay_alarm": bool(adapt.delay_alarm[head]),
                "delta": int(adapt.delta[head]),
                "delay_mu": adapt.delay_mu,
                "loaded": snapshot.calibration_sums[2] & (power >= adapt.p_threshold),
                "before": [r.word() for r in snapshot.calibration[head]],
            }
        self._push(end, self._end, n, self.epoch, state)

    def _end(self, n, epoch, state):
        if epoch != self.epoch:
            return
        capture = self.captures[n]
        time_ps = self.queue_time
        label = f"engine end of symbol {n}"
        self.margins.add("decision", time_ps, label)
        self.margins.add("run_end", time_ps, label)
        self.last_decision = max(self.last_decision, time_ps + TIMING["corr_update_ps"])
        self.active_run = None
        capture.busy = False
        published = self.published

        if capture.outcome == "update":
            antenna = capture.antenna
            published.correction = state["correction"]
            published.alarm = state["alarm"]
            published.updates = state["updates"]
            published.delta = state["delta"]
            published.delay_alarm = state["delay_alarm"]
            self._publish_antenna(time_ps, antenna)
            self._log(time_ps, REG_CORR_ALARM + antenna, self._alarm_word(antenna))
            self._log(time_ps, REG_UPDATES + antenna, published.updates[antenna])
            if self.delay_term and published.delay_alarm.any() and not published.alarm_delay_seen:
                published.alarm_delay_seen = True
                self._log(time_ps, REG_ALARM, ALARM_DELAY)
            update_time = time_ps + TIMING["corr_update_ps"]
            self.margins.add("decision", update_time, f"corr_update of symbol {n}")
            self._push(update_time, self._corr_update, state["correction"].copy())
            self._track_convergence(antenna)
            self._track_hold(antenna)
            self._place_transfer_reset(time_ps)

        if capture.outcome == "finish":
            antenna = capture.cal_antenna
            published.calibration[antenna] = state["calibration"]
            self.held_from[antenna] = published.correction[antenna].copy()
            self.held_errors[antenna] = []
            for s in range(adaptation.SUBBANDS):
                self._log(time_ps, REG_CALIBRATION + 16 * antenna + s, state["calibration"][s])
            if published.calibrating != state["calibrating"]:
                self._set_calibrating(time_ps, state["calibrating"])

    def _track_convergence(self, antenna):
        if antenna not in self.step_reference:
            return
        _, reference = self.step_reference[antenna]
        gain = self.frontend.air_gain(self.published.correction, 0.0)[antenna]
        ratio = gain / reference
        self.visit_errors.setdefault(antenna, []).append(
            (20 * np.log10(np.abs(ratio)), np.degrees(np.angle(ratio))))

    def _track_hold(self, antenna):
        # change of every correction since the antenna was last calibrated
        if antenna not in self.held_from:
            return
        ratio = (fixed.to_complex(self.published.correction[antenna])
                 / fixed.to_complex(self.held_from[antenna]))
        self.held_errors[antenna].append((np.abs(20 * np.log10(np.abs(ratio))).max(),
                                          np.abs(np.degrees(np.angle(ratio))).max()))

    # ------------------------------------------------------------ run

    def run(self):
        self._schedule()
        while self.queue:
            time_ps, _, handler, args = heapq.heappop(self.queue)
            self.queue_time = time_ps
            self.last_time = max(self.last_time, time_ps)
            handler(*args)
        self._advance_card(self.last_time)
        self._check_margins()
        for n, frame in enumerate(self.card.frames[:self.frames]):
            if frame.release_cycle * CORE_PS != self.timeline.word0_read(n):
                raise LoopError(f"symbol {n} released at {_us(frame.release_cycle * CORE_PS)}, the "
                                f"time line has {_us(self.timeline.word0_read(n))}")
        return self

    def _check_margins(self):
        tl = self.timeline
        margins = self.margins
        event = MARGINS["event_ps"]

        # fold end against the payload word 0 reads
        reads = [(tl.word0_read(n), f"payload word 0 read of symbol {n}")
                 for n in range(int(self.last_time // tl.symbol_ps) + 2)]
        for time_ps, label in reads:
            margins.add("word0", time_ps, label)
            margins.add("core_point", time_ps, label)
        for index, fold in enumerate(self.card.fold_log):
            if not fold["restart"]:
                margins.add("core_point", fold["start"] * CORE_PS, f"fold {index} start")
            if not fold["by_update"]:
                margins.add("fold_start", fold["start"] * CORE_PS, f"fold {index} start")
            if fold["cut"]:
                continue
            margins.add("fold_end", fold["end"] * CORE_PS, f"fold {index} end")
            margins.add("core_point", fold["end"] * CORE_PS, f"fold {index} end")
        margins.refuse_near("fold_end", "word0", MARGINS["fold_end_ps"])

        margins.refuse_near("busy_check", "run_end", MARGINS["busy_cycles"] * DSP_PS)
        margins.refuse_near("alarm_clear", "run_end", MARGINS["corr_update_ps"] + event)
        margins.refuse_near("dsp_reset", "decision", event)
        margins.refuse_near("dsp_ready", "t0", event)
        margins.refuse_near("config", "start", MARGINS["config_cycles"] * DSP_PS)
        margins.refuse_near("corr_update", "fold_start", MARGINS["corr_update_ps"])
        margins.refuse_near("core_reset", "core_point", event)
        margins.refuse_near("core_reset", "sync", event)
        self._check_transfer_margins()
        if self.transfer_resets:
            raise LoopError(f"transfer_reset of frame {self.transfer_resets[0].frame} found no "
                            "correction transfer after it")

    def _check_transfer_margins(self):
        # A reset inside a transfer is judged against every decision and core
        # point except the run end, the corr_update and the fold of its own
        # transfer, which it may meet in any cycle.
        margins = self.margins
        event = MARGINS["event_ps"]
        own = {label for _, label in margins.sets.get("transfer_point", [])}
        for kind, against in (("transfer_dsp", "decision"), ("transfer_core", "core_point"),
                              ("transfer_core", "sync")):
            kept = []
            for time_ps, label in margins.sets.get(against, []):
                if label in own or label.startswith(("engine end", "corr_update")):
                    continue
                if label.startswith("fold") and any(
                        0 <= time_ps - end <= TIMING["corr_update_ps"] + event
                        for _, _, end, _ in self.transfer_log):
                    continue
                kept.append((time_ps, label))
            margins.sets[against + "_transfer"] = kept
            margins.refuse_near(kind, against + "_transfer", event)

    # ------------------------------------------------------------ results

    def frame_rows(self):
        # The bank parity restarts after a core reset, because the reset
        # leaves the active bank to the RTL.
        rows = []
        reference_bank = {}
        resets = sorted(int(t // CORE_PS) for t in self.core_resets)
        for f in range(self.frames):
            frame = self.card.frames[f]
            epoch = bisect.bisect_left(resets, frame.release_cycle)
            if epoch not in reference_bank and not frame.mute:
                reference_bank[epoch] = frame.bank
            bank = frame.bank ^ reference_bank.get(epoch, frame.bank)
            rows.append({"frame": f, "symbol": frame.symbol_number, "mute": int(frame.mute),
                         "bank": bank, "check": int(frame.cut_from is None)})
        return rows

    def frame_words(self, f):
        frame = self.card.frames[f]
        if frame.mute:
            return [0] * self.sizes.payload_words
        cut = frame.cut_from
        frame.cut_from = None
        words = frame.payload_words()
        frame.cut_from = cut
        return words

    def outcome_lines(self):
        lines = []
        for n in sorted(self.captures):
            capture = self.captures[n]
            lines.append(f"obs {n} {capture.antenna} {capture.outcome} "
                         f"{int(round(capture.time_ps))} {capture.discards_after}")
            if capture.outcome == "update":
                parts = [f"{fixed.to_unsigned(int(v), 18):05x}" for v in capture.corr.reshape(-1)]
                lines.append(f"corr {capture.antenna} " + " ".join(parts))
                lines.append(f"alarm {capture.antenna} {capture.alarm:04x}")
                lines.append(f"updates {capture.antenna} {capture.updates}")
                if self.delay_term:
                    lines.append(f"delay {capture.antenna} {capture.delay:09x} "
                                 f"{int(capture.delay_alarm)}")
            if capture.outcome == "finish":
                lines.append(f"cal {capture.cal_antenna} " + " ".join(f"{w:08x}" for w in capture.cal))
            if capture.outcome in ("accumulate", "finish", "update"):
                lines.append(f"end {int(round(capture.end_ps))}")
        return lines

    def register_lines(self):
        lines = []
        for index, (time_ps, address, value) in sorted(enumerate(self.registers),
                                                       key=lambda item: (item[1][0], item[0])):
            if address == "unavailable":
                lines.append(f"{int(round(time_ps))} unavailable dsp {int(round(value))}")
            else:
                lines.append(f"{int(round(time_ps))} {address:04x} {value:08x}")
        return lines

    def end_time(self):
        last = max([t for t, _, _ in self.registers] + [self.last_decision])
        return int(round(last)) + 4_000_000

    def obs_frame_list(self):
        return [self.obs_words[n] for n in range(self.first_symbol, self.frames)]

    def summary(self):
        counts = {}
        for capture in self.captures.values():
            counts[capture.outcome] = counts.get(capture.outcome, 0) + 1
        converged = {a: converged_at(errors) for a, errors in self.visit_errors.items()}
        held = {a: (round(float(max((e[0] for e in errors), default=0.0)), 4),
                    round(float(max((e[1] for e in errors), default=0.0)), 3))
                for a, errors in self.held_errors.items()}
        summary = {"outcomes": counts, "converged_at": converged,
                   "transfer_resets": [f"{domain} {offset} ns after the request of the run ending at "
                                       f"{int(round(end))} ps" for domain, offset, end, _ in self.transfer_log],
                   "visits": {a: len(e) for a, e in self.visit_errors.items()},
                   "held_change": held,
                   "alarms": [self._alarm_word(a) for a in range(adaptation.ANTENNAS)],
                   "calibrating": self.published.calibrating}
        if self.delay_term:
            summary["delay_ns"] = [round(self.delay_ns(a), 3) for a in range(adaptation.ANTENNAS)]
        return summary

    def delay_ns(self, antenna):
        # delta as a chain delay at this numerology
        spacing_hz = self.sizes.subband_width * SAMPLE_RATE / self.sizes.fft_points
        turns = int(self.published.delta[antenna]) / (1 << adaptation.ANGLE_BITS)
        return turns / spacing_hz * 1e9


# ---------------------------------------------------------------- expectations

EXPECT_KEYS = {"calibrated", "converged", "alarm_antennas", "alarm_subbands", "static_error", "held",
               "written_in_update", "delay_alarm_antennas", "delay_ns", "in_range", "kept_at_calibration"}


def check_expectations(loop, expect):
    unknown = set(expect) - EXPECT_KEYS
    if unknown:
        raise LoopError(f"expect keys {sorted(unknown)} unknown")
    published = loop.published
    if expect.get("calibrated"):
        if published.calibrating or not np.all(published.calibration != 0):
            raise LoopError("the model did not calibrate every antenna and loaded subband")
    if "converged" in expect:
        antenna = expect["converged"]
        errors = loop.visit_errors.get(antenna, [])
        if not errors or converged_at(errors) is None:
            raise LoopError(f"antenna {antenna} did not converge to {CONVERGED_DB} dB and "
                            f"{CONVERGED_DEG} degrees within the case")
    if "alarm_antennas" in expect:
        wanted = set(expect["alarm_antennas"])
        seen = {a for a in range(adaptation.ANTENNAS) if published.alarm[a].any()}
        if seen != wanted:
            raise LoopError(f"alarms at the end on antennas {sorted(seen)}, expected {sorted(wanted)}")
    for antenna, subbands in expect.get("alarm_subbands", []):
        seen = np.flatnonzero(published.alarm[antenna]).tolist()
        if seen != sorted(subbands):
            raise LoopError(f"alarms of antenna {antenna} at the end on subbands {seen}, expected "
                            f"{sorted(subbands)}")
    for action in expect.get("written_in_update", []):
        arrivals = [(event, now, running) for event, now, running in loop.arrivals
                    if event.action == action]
        if not arrivals:
            raise LoopError(f"no {action} write in the case")
        for event, now, running in arrivals:
            if running != "update":
                raise LoopError(f"{action} of frame {event.frame} reaches dsp at {_us(now)} with the "
                                f"engine {running}, not inside an update")
    if "delay_alarm_antennas" in expect:
        wanted = set(expect["delay_alarm_antennas"])
        seen = {a for a in range(adaptation.ANTENNAS) if published.delay_alarm[a]}
        if seen != wanted:
            raise LoopError(f"delay alarms at the end on antennas {sorted(seen)}, expected "
                            f"{sorted(wanted)}")
    for antenna, ns, tolerance in expect.get("delay_ns", []):
        if abs(loop.delay_ns(antenna) - ns) > tolerance:
            raise LoopError(f"delta of antenna {antenna} is {loop.delay_ns(antenna):.3f} ns at the "
                            f"end, expected {ns} ns within {tolerance} ns")
    if expect.get("in_range"):
        # every correction that an update wrote, within the clamp's range
        for capture in loop.captures.values():
            if capture.outcome != "update":
                continue
            theta = fixed.to_complex(capture.corr) / forward.UNITY_CORRECTION
            db = np.abs(20 * np.log10(np.abs(theta))).max()
            deg = np.abs(np.degrees(np.angle(theta))).max()
            if db > adaptation.AMPLITUDE_LIMIT_DB + 2e-4 or deg > adaptation.PHASE_LIMIT_DEG + 2e-3:
                raise LoopError(f"update of symbol {capture.symbol} wrote a correction at {db:.4f} dB "
                                f"{deg:.3f} degrees, outside the clamp's range")
    for antenna, alarmed, empty in expect.get("kept_at_calibration", []):
        check_kept_at_calibration(loop, antenna, sorted(alarmed), sorted(empty))
    if "static_error" in expect:
        limit_db, limit_deg = expect["static_error"]
        theta = fixed.to_complex(published.correction) / forward.UNITY_CORRECTION
        error_db = np.abs(20 * np.log10(np.abs(theta))).max()
        error_deg = np.abs(np.degrees(np.angle(theta))).max()
        if error_db > limit_db or error_deg > limit_deg:
            raise LoopError(f"static error {error_db:.3f} dB {error_deg:.2f} degrees beyond "
                            f"{limit_db} dB {limit_deg} degrees")
    if "held" in expect:
        limit_db, limit_deg, least = expect["held"]
        for antenna in range(adaptation.ANTENNAS):
            errors = loop.held_errors.get(antenna, [])
            if len(errors) < least:
                raise LoopError(f"antenna {antenna} had {len(errors)} updates after its last "
                                f"calibration, fewer than {least}")
            error_db = max(e[0] for e in errors)
            error_deg = max(e[1] for e in errors)
            if error_db > limit_db or error_deg > limit_deg:
                raise LoopError(f"antenna {antenna} moved {error_db:.3f} dB {error_deg:.2f} degrees "
                                f"from its corrections at calibration, beyond {limit_db} dB "
                                f"{limit_deg} degrees")


def check_kept_at_calibration(loop, antenna, alarmed, empty):
    # last calibration of the antenna, with the delay term running
    finishes = [c for n, c in sorted(loop.captures.items())
                if c.outcome == "finish" and c.cal_antenna == antenna]
    if not finishes:
        raise LoopError(f"no calibration formed K of antenna {antenna}")
    capture = finishes[-1]
    state = capture.cal_state
    where = f"when K of antenna {antenna} is formed at symbol {capture.symbol}"
    seen = np.flatnonzero(state["alarm"]).tolist()
    if seen != alarmed:
        raise LoopError(f"subband alarms {seen} {where}, expected {alarmed}")
    if state["delay_alarm"]:
        raise LoopError(f"delay alarm set {where}, expected clear")
    if state["delay_mu"] == 0 or state["delta"] == 0:
        raise LoopError(f"DELAY_MU {state['delay_mu']} and delta {state['delta']} {where}, "
                        "expected both nonzero")
    low = np.flatnonzero(~state["loaded"]).tolist()
    if low != empty:
        raise LoopError(f"subbands {low} below P_THRESHOLD {where}, expected {empty}")

    kept = [s for s in range(adaptation.SUBBANDS) if capture.cal[s] == state["before"][s]]
    wanted = sorted(set(alarmed) | set(empty))
    if kept != wanted:
        raise LoopError(f"subbands {kept} keep K {where}, expected {wanted}")

    # an alarmed subband with an empty neighbour and a replaced one
    sides = [((s - 1) % adaptation.SUBBANDS, (s + 1) % adaptation.SUBBANDS) for s in alarmed]
    if not any((low_side in empty) != (high_side in empty)
               and low_side not in alarmed and high_side not in alarmed
               for low_side, high_side in sides):
        raise LoopError(f"no subband in alarm of antenna {antenna} lies between an empty subband and "
                        "one that takes a new K")


# ---------------------------------------------------------------- scenario entry

LOOP_KEYS = {"obs_latency_ns", "obs_first_symbol", "frontend", "expect"}


def build_loop(scenario, sizes, offset, host, layers):
    section = scenario["loop"]
    if not isinstance(section, dict) or set(section) - LOOP_KEYS:
        raise LoopError(f"loop section keys outside {sorted(LOOP_KEYS)}")
    if "obs_latency_ns" not in section:
        raise LoopError("loop section needs obs_latency_ns")
    timeline = Timeline(sizes, offset)
    events = parse_events(scenario.get("events", []), timeline, len(layers))
    latency_ps = int(round(_real(section["obs_latency_ns"], "obs_latency_ns") * 1000))
    first = section.get("obs_first_symbol", 0)
    if not (isinstance(first, int) and not isinstance(first, bool)):
        raise LoopError("obs_first_symbol must be an integer")
    loop = ClosedLoop(sizes, offset, host, layers, events, scenario["seed"], latency_ps,
                      first_symbol=first, frontend_options=section.get("frontend"))
    loop.run()
    check_expectations(loop, section.get("expect", {}))
    return loop, latency_ps


def case_lines(loop, latency_ps):
    return ["loop 1",
            f"obs_latency_ps {latency_ps}",
            f"obs_frames {loop.frames - loop.first_symbol}",
            f"obs_first_symbol {loop.first_symbol}",
            f"loop_end_ps {loop.end_time()}"]
