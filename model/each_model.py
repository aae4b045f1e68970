import math
from collections import deque
from dataclasses import dataclass, field, replace

import numpy as np

WORD = 1 << 32
HALF = 1 << 31
ENERGY_MAX = WORD - 1
CHIP_CYCLES = 96
COMMAND_DEPTH = 8
CORE_PERIOD = 8.477
FAB_PERIOD = 10.0
GUARD = 40
CLIPPED_MAX = 0x7FFF
DEEPEST_QUEUE = 16
REPORT_WORDS = 17
SAMPLED_RESET = 1 << 31

LC_TAPS = sum(1 << bit for bit in (35, 33, 31, 27, 26, 25, 22, 21, 19, 18, 17, 16, 10, 7, 6, 5, 3, 2, 1, 0))
SI_TAPS = sum(1 << bit for bit in (13, 9, 8, 7, 5, 0))
SQ_TAPS = sum(1 << bit for bit in (12, 11, 10, 6, 5, 4, 3, 0))
SHORT_PERIOD = 1 << 15

RPT_DETECT = 1
RPT_ERROR = 2
RPT_EXPIRED = 3
RPT_RANGE = 4
RPT_BUSY = 5
RPT_OVERRUN = 6
RPT_STATUS = 7
RPT_TIME = 8

CMD_CONFIG = 1
CMD_TIME = 2
CMD_ATTEMPT = 3
CMD_STATUS = 4

ERR_OPCODE = 1
ERR_LENGTH = 2
ERR_FIELD = 3
ERR_BUSY = 4
ERR_ODD = 5

UNCOMPARED = None


def signed32(value):
    value %= WORD
    return value - WORD if value >= HALF else value


def chip_diff(a, b):
    return signed32(a - b)


def chip_less(a, b):
    return (a - b) % WORD >= HALF


# pn generators

def galois_step(state, bits, taps):
    feedback = (state >> (bits - 1)) & 1
    state = (state << 1) & ((1 << bits) - 1)
    if feedback:
        state ^= taps
    return state


# the zero state is the chip inserted after the run of 14 zeros, which the
# register holds as states 1 << 0 to 1 << 13
def short_step(state, taps):
    if state == 1 << 13:
        return 0
    if state == 0:
        return 1 << 14
    return galois_step(state, 15, taps)


def pn_bits(lc, si, sq, mask):
    long_bit = (lc & mask).bit_count() & 1
    return long_bit ^ ((si >> 14) & 1), long_bit ^ ((sq >> 14) & 1)


def pn_chips(lc, si, sq, mask, count, skip=0):
    for _ in range(skip):
        lc = galois_step(lc, 42, LC_TAPS)
        si = short_step(si, SI_TAPS)
        sq = short_step(sq, SQ_TAPS)
    ci = np.empty(count, np.int64)
    cq = np.empty(count, np.int64)
    for n in range(count):
        pi, pq = pn_bits(lc, si, sq, mask)
        ci[n] = 1 - 2 * pi
        cq[n] = 1 - 2 * pq
        lc = galois_step(lc, 42, LC_TAPS)
        si = short_step(si, SI_TAPS)
        sq = short_step(sq, SQ_TAPS)
    return ci, cq


def despread(i, q, ci, cq):
    return ci * i + cq * q, ci * q - cq * i


# arithmetic helpers

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, low=-128, high=127):
    return max(low, min(high, value))


# The symmetric range of address 3 bit 8 takes -127 as its lowest symbol, so
# that -128 and below leave as 0x81 and count as saturated.
def soft_symbol(value, symmetric=False):
    soft = saturate(value, -127 if symmetric else -128)
    return soft & 0xFF, soft != value


def walsh(index, length):
    return np.array([1 - 2 * ((index & u).bit_count() & 1) for u in range(length)], np.int64)


def energy_term(i_sum, q_sum):
    return (i_sum * i_sum + q_sum * q_sum) >> 10


def accumulate_grid(terms):
    grid = [0] * 512
    for term in terms:
        for t in range(512):
            grid[t] = min(ENERGY_MAX, grid[t] + int(term[t]))
    return grid


def update_noise(noise, mean, shift):
    if noise is None:
        return mean
    return noise + ((mean - noise) >> shift)


def strongest(grid, count=4):
    return sorted(range(len(grid)), key=lambda t: (-grid[t], t))[:count]


# the window mean and the noise mean are energies of one offset in one
# segment, in units of 1/128
def window_mean(grid, segments):
    return sum(grid) // (4 * segments)


def peak_search(grid, noise, factor, shift, segments):
    noise = update_noise(noise, window_mean(grid, segments), shift)
    threshold = (noise * segments * factor) >> 11
    paths = [(t, grid[t]) for t in strongest(grid) if grid[t] > threshold]
    return noise, threshold, paths


# configuration and attempts

@dataclass
class Config:
    factor: int = 0x30
    noise_shift: int = 2
    hdr_walsh: int = 1
    hdr_sf_log2: int = 6
    hdr_count: int = 4
    data_walsh: int = 2
    data_sf_log2: int = 5
    data_count: int = 8
    scale: int = 16
    symmetric: bool = False

    def frame_chips(self):
        return (self.hdr_count << self.hdr_sf_log2) + (self.data_count << self.data_sf_log2)

    def apply(self, word):
        address = (word >> 24) & 0x7F
        value = word & 0xFFFFFF
        if address == 0:
            self.factor = value & 0xFF
            self.noise_shift = (value >> 8) & 0xF
        elif address in (1, 2):
            sf_log2 = (value >> 8) & 0xF
            if not 2 <= sf_log2 <= 8:
                return False
            if address == 1:
                self.hdr_walsh, self.hdr_sf_log2, self.hdr_count = value & 0xFF, sf_log2, value >> 12
            else:
                self.data_walsh, self.data_sf_log2, self.data_count = value & 0xFF, sf_log2, value >> 12
        elif address == 3:
            self.scale = value & 0x1F
            self.symmetric = bool(value >> 8 & 1)
        else:
            return False
        return True


@dataclass
class Attempt:
    tag: int
    window: int
    segments: int
    header_start: int
    mask: int
    lc: int
    si: int
    sq: int
    config: Config = field(default_factory=Config)
    epoch: tuple = (0, 0)

    def frame_start(self):
        return (self.window + self.header_start) % WORD


def attempt_words(tag, window, segments, header_start, mask, lc, si, sq):
    return [
        header_word(CMD_ATTEMPT, 8, tag),
        window & 0xFFFFFF,
        (window >> 24) & 0xFF,
        (segments << 20) | header_start,
        mask & 0x1FFFFF,
        mask >> 21,
        lc & 0x1FFFFF,
        lc >> 21,
        si | (sq << 15),
    ]


def header_word(opcode, length, tag):
    return (1 << 31) | (opcode << 27) | (length << 16) | (tag << 8)


def config_word(address, value):
    return (address << 24) | value


# sample access and the two datapaths

class Samples:
    def __init__(self, data):
        self.data = np.asarray(data, np.int64)
        self.cache = {}

    def cached(self, key, compute):
        if key not in self.cache:
            self.cache[key] = compute()
        return self.cache[key]

    def instant(self, epoch, chip, offset):
        first_instant, first_chip = epoch
        return first_instant + 2 * ((chip - first_chip) % WORD) + offset

    def antenna(self, index, antenna):
        if np.min(index) < 0 or np.max(index) >= len(self.data):
            raise ValueError("sample instant outside the case")
        return self.data[index, 2 * antenna], self.data[index, 2 * antenna + 1]


def segment_sums(samples, attempt, segment, antenna):
    chip = (attempt.window + 256 * segment) % WORD
    ci, cq = pn_chips(attempt.lc, attempt.si, attempt.sq, attempt.mask, 256, 256 * segment)
    start = samples.instant(attempt.epoch, chip, 0)
    index = start + 2 * np.arange(256)[None, :] + np.arange(512)[:, None]
    i, q = samples.antenna(index, antenna)
    d_i, d_q = despread(i, q, ci[None, :], cq[None, :])
    return d_i.sum(axis=1), d_q.sum(axis=1)


def attempt_grid(samples, attempt):
    terms = []
    for segment in range(attempt.segments):
        for antenna in range(2):
            i_sum, q_sum = segment_sums(samples, attempt, segment, antenna)
            terms.append(energy_term(i_sum, q_sum))
    return accumulate_grid(terms)


def frame_layout(config):
    parts = []
    chip = 0
    for j in range(config.hdr_count):
        parts.append((chip, 1 << config.hdr_sf_log2, config.hdr_walsh, True))
        chip += 1 << config.hdr_sf_log2
    for j in range(config.data_count):
        parts.append((chip, 1 << config.data_sf_log2, config.data_walsh, False))
        chip += 1 << config.data_sf_log2
    return parts, chip


def demodulate(samples, attempt, offsets):
    return frame_symbols(samples, attempt, offsets)[0]


# scaled values z of a frame with the flags of each symbol
def frame_values(samples, attempt, offsets):
    config = attempt.config
    parts, length = frame_layout(config)
    if length == 0:
        return []
    ci, cq = pn_chips(attempt.lc, attempt.si, attempt.sq, attempt.mask, length, attempt.header_start)
    combined = np.zeros(len(parts), dtype=object)
    for offset in offsets:
        for antenna in range(2):
            index = samples.instant(attempt.epoch, attempt.frame_start(), offset) + 2 * np.arange(length)
            i, q = samples.antenna(index, antenna)
            d_i, d_q = despread(i, q, ci, cq)
            for n, (chip, sf, index_walsh, _) in enumerate(parts):
                v = walsh(index_walsh, sf)
                pilot_i = int(d_i[chip:chip + sf].sum())
                pilot_q = int(d_q[chip:chip + sf].sum())
                data_i = int((v * d_i[chip:chip + sf]).sum())
                data_q = int((v * d_q[chip:chip + sf]).sum())
                combined[n] += pilot_i * data_i + pilot_q * data_q
    values = []
    for n, (chip, sf, _, header) in enumerate(parts):
        shifted = round_shift(int(combined[n]), config.scale)
        values.append((shifted, int(n == 0), int(header), int(n == len(parts) - 1)))
    return values


# soft symbols of a frame in one range and, for each, whether it was saturated
def frame_symbols(samples, attempt, offsets, symmetric=False):
    symbols = []
    clipped = []
    for value, first, header, last in frame_values(samples, attempt, offsets):
        data, saturated = soft_symbol(value, symmetric)
        symbols.append((data, first, header, last))
        clipped.append(saturated)
    return symbols, clipped


# report packets

def detection_words(attempt, noise, threshold, paths, cycles=UNCOMPARED):
    words = [
        header_word(RPT_DETECT, 6 + 3 * len(paths), attempt.tag),
        (attempt.segments << 16) | len(paths),
        threshold & 0xFFFFFF,
        threshold >> 24,
        noise & 0xFFFFFF,
        noise >> 24,
        cycles,
    ]
    for offset, energy in paths:
        words += [offset, energy & 0xFFFFFF, energy >> 24]
    return words


def short_words(opcode, tag, value=None):
    if value is None:
        return [header_word(opcode, 0, tag)]
    return [header_word(opcode, 1, tag), value]


def status_words(tag, discarded, clipped, bits):
    return [header_word(RPT_STATUS, 4, tag), UNCOMPARED, UNCOMPARED, (clipped << 16) | discarded, bits]


def time_words(tag, chip):
    return [header_word(RPT_TIME, 2, tag), chip & 0xFFFFFF, chip >> 24]


# block timing

QUIET_TAIL_CYCLES = 40


@dataclass(frozen=True)
class Timing:
    lanes: int = 18
    stall: float = 0.01
    peak_cycles: int = 600
    finger_cycles_per_chip: int = 8
    command_delay: float = 0.25
    output_depth: int = 4
    busy_sets_done: bool = False
    start_overrun_sets_done: bool = True
    fab_reset_pauses: bool = True
    step: float = 0.5
    # core cycles a chip and the core period: 96 at 8.477 ns, or 100 at
    # 8.138 ns for the faster grade; a chip lasts 813.8 ns at both
    chip_cycles: int = CHIP_CYCLES
    core_period: float = CORE_PERIOD

    def stream_cycles(self):
        return 512 * math.ceil(512 / self.lanes) + self.lanes // 2 - 1

    # the count of a segment without stalls, from its first read to its last
    # energy write
    def quiet_cycles(self):
        return self.stream_cycles() + QUIET_TAIL_CYCLES

    def segment_chips(self):
        return self.stream_cycles() * (1 + self.stall) / self.chip_cycles

    def peak_chips(self):
        return self.peak_cycles / self.chip_cycles


NOMINAL = Timing()


# the block's timing is only approximated, so a case must give the same reports
# and symbols under each of these
def timing_variants(nominal=NOMINAL):
    return (
        nominal,
        replace(nominal, stall=0.05, peak_cycles=1200),
        replace(nominal, stall=0.0, peak_cycles=300),
        replace(nominal, finger_cycles_per_chip=16),
        replace(nominal, command_delay=2.0),
        replace(nominal, output_depth=0),
        replace(nominal, output_depth=DEEPEST_QUEUE),
        replace(nominal, busy_sets_done=True),
        replace(nominal, start_overrun_sets_done=False),
        replace(nominal, fab_reset_pauses=False),
    )


VARIANTS = timing_variants()


class Block:
    def __init__(self, samples, events, timing=NOMINAL):
        self.samples = samples if isinstance(samples, Samples) else Samples(samples)
        self.events = sorted(events, key=lambda event: event[0])
        self.timing = timing
        self.reports = []
        self.symbols = []
        self.margins = []
        self.epochs = []
        self.activity = []
        self.checks = []
        self.frame_count = 0
        self.flush_windows = []
        self.core_resets = []
        self.clips = []
        self.ranged = []
        self.switches = []
        self.handoffs = []
        self.holds = []
        self.flushed = []
        self.tau = 0.0
        self.pause = 0.0
        self.quiet = None
        self.ready = True
        self.held = None
        self.drained = None
        self.reset_core(0)

    # D, the chip time at which the finger engine last let go of an attempt,
    # and whether C - D has exceeded 960 since it last changed
    @property
    def done(self):
        return self.done_chip

    @done.setter
    def done(self, value):
        self.done_chip = value
        self.aged = False

    # resets

    def reset_core(self, instant):
        self.epoch = (instant, 0)
        self.epochs.append(self.epoch)
        self.chip = 0
        self.first = 0
        self.done = 0
        self.full = False
        self.loading = None
        self.noise = None
        self.config = Config()
        self.discarded = 0
        self.clipped = 0
        self.words = deque()

        # words read from the command FIFO since the flush, counting the filler
        # word that the bench enters after the reset
        self.taken = 1
        self.mode = "header"
        self.packet = None
        self.queue = []
        self.search = None
        self.slot = None
        self.grid_held = [0.0, 0.0]
        self.next_grid = 0
        self.peak = None
        self.hold = None
        self.finger = None

    def core_reset(self, instant, cycles):
        self.require_quiet("core reset")
        if self.held is not None and (self.held["whole"] or self.held["slot"] is not None):
            self.fail("core reset while reports wait behind the report FIFO")
        self.core_resets.append(self.tau)
        if self.finger is not None and self.finger["started"]:
            self.close_frame(cut=True, until=self.tau)
        self.pause += cycles / self.timing.chip_cycles
        self.tau += cycles / self.timing.chip_cycles
        frame_count = self.frame_count
        self.reset_core(instant)
        self.frame_count = frame_count
        self.activity.append((self.tau, self.activity_state()))

    # Bit 31 of a fabric reset's argument asks the bench to keep presenting
    # instants while the reset lasts, and the bits below it give its length
    # in clk_fab cycles.
    def fab_reset(self, instant, argument, commands=False):
        start = instant / 2 + self.pause
        self.run_until(start)
        self.require_quiet("fabric reset", core=False)
        sampled = bool(argument & SAMPLED_RESET)
        cycles = argument & ~SAMPLED_RESET
        length = cycles * FAB_PERIOD / (self.timing.chip_cycles * self.timing.core_period) + 0.1
        self.flush_windows.append((start, start + length))
        self.flush_held(start)

        # after a fabric reset, the commands of the instant reach the bench
        # before its filler word, which is then left out
        self.taken = 0 if commands else 1
        self.mode = "header"
        self.packet = None
        # the bench presents the next instant once the reset has ended, unless
        # the reset is sampled, and the variant without the pause covers a
        # bench that keeps sampling through every reset
        if self.timing.fab_reset_pauses and not sampled:
            self.run_until(start + length)
            self.pause += length

    # A pause holds the instant back by the given number of core cycles. A
    # segment that runs inside it takes no sample write and so never stalls.
    def hold_samples(self, instant, cycles):
        start = instant / 2 + self.pause
        length = cycles / self.timing.chip_cycles
        self.quiet = (start, start + length)
        self.run_until(start + length)
        self.quiet = None
        self.pause += length

    def require_quiet(self, what, core=True):
        for ready, word, instant in self.words:
            self.fail(f"{what} with command word {word:08x} still queued")
        if self.packet is not None and self.packet.get("held"):
            self.fail(f"{what} while an attempt packet is held")
        if not core:
            return
        if self.loading is not None:
            self.fail(f"{what} while a time load waits")
        if self.peak is not None or (self.hold is not None and self.finger is None):
            self.fail(f"{what} while a detection is passed on")
        if self.finger is not None and self.tau - self.finger["taken"] < GUARD:
            self.fail(f"{what} close to the start of a frame")
        search = self.search
        if self.slot is not None:
            self.fail(f"{what} while a search hands off")
        if search is not None:
            if search["state"] == "handoff":
                self.fail(f"{what} while a search hands off")
            elif search["state"] == "run" and search["segment"] == search["attempt"].segments - 1:
                finish = search["end"] + self.timing.peak_chips()
                if finish - self.tau < GUARD:
                    self.margin(finish - self.tau, f"{what} before a detection")

    # margins

    def margin(self, value, note):
        self.margins.append((value, note))

    def fail(self, note):
        self.margins.append((-1.0, note))

    # main loop

    def run(self):
        by_instant = {}
        for event in self.events:
            by_instant.setdefault(event[0], []).append(event[1:])
        end = max(instant for instant, kind, *_ in self.events if kind == "end")
        for n in range(end + 1):
            later = []
            for kind, *argument in by_instant.get(n, []):
                if kind == "core_reset":
                    self.core_reset(n, argument[0])
                elif kind == "fab_reset":
                    self.fab_reset(n, argument[0], any(event[0] == "cmd" for event in by_instant[n]))
                elif kind == "pause":
                    self.hold_samples(n, argument[0])
                else:
                    later.append((kind, argument))
            self.tau = n / 2 + self.pause
            self.instant = n
            self.capture(n)
            if self.loading is not None and n >= self.loading["boundary"] - 1:
                self.take_load()
            for kind, argument in later:
                if kind == "cmd":
                    self.words.append((self.tau + self.timing.command_delay, argument[0], n))
                elif kind == "ready":
                    if argument[0] and not self.ready and self.finger is not None:
                        start = (self.finger["attempt"].frame_start() + self.finger["processed"]) % WORD
                        self.margin(960 - chip_diff(self.chip, start), "symbol ready before an overrun")
                    self.ready = bool(argument[0])
                elif kind == "report_ready":
                    self.hold_reports(not argument[0])
            self.advance()
        self.end_tau = self.tau
        if self.held is not None:
            self.fail("rpt_ready still held low at the end instant")
        if not self.idle():
            self.fail("block still busy at the end instant")
        elif self.last_busy > self.end_tau - GUARD:
            self.margin(self.end_tau - self.last_busy, "idle before the end instant")
        self.check_activity()
        return self

    def capture(self, n):
        first_instant, first_chip = self.epoch
        if n < first_instant:
            self.chip = first_chip
        else:
            self.chip = (first_chip + 2 * ((n - first_instant + 1) // 4)) % WORD
        if chip_diff(self.chip, self.first) >= 1024:
            self.full = True
        if chip_diff(self.chip, self.done) > 960:
            self.aged = True

    def run_until(self, tau):
        while self.tau + self.timing.step <= tau:
            self.tau += self.timing.step
            self.advance()
        self.tau = tau
        self.advance()

    def advance(self):
        changed = True
        while changed:
            changed = self.parse() | self.step_search() | self.step_peak() | self.step_finger()
        self.log_activity()

    # activity log for status bits and time loads

    def activity_state(self):
        return (
            len(self.queue),
            self.search is not None or self.slot is not None,
            self.peak is not None,
            self.finger is not None or self.hold is not None,
        )

    def idle(self):
        return self.activity_state() == (0, False, False, False)

    def log_activity(self):
        state = self.activity_state()
        if not self.activity or self.activity[-1][1] != state:
            self.activity.append((self.tau, state))
        if not self.idle():
            self.last_busy = self.tau

    last_busy = 0.0
    instant = 0

    def state_near(self, tau):
        floor = max([reset for reset in self.core_resets if reset <= tau], default=-1.0)
        states = set()
        previous = None
        for when, state in self.activity:
            if when < floor:
                continue
            if when <= tau - GUARD:
                previous = state
            elif when <= tau + GUARD:
                states.add(state)
        if previous is not None:
            states.add(previous)
        return states

    def check_activity(self):
        for tau, kind, expected in self.checks:
            states = self.state_near(tau)
            if kind == "status":
                if len(states) != 1 or expected not in states:
                    self.fail(f"status at {tau:.1f} within {GUARD} chips of a change")
            elif kind == "idle":
                flags = {state == (0, False, False, False) for state in states}
                if flags != {expected}:
                    self.fail(f"time load at {tau:.1f} within {GUARD} chips of an idle change")
            elif kind == "clipped":
                self.check_clipped(tau)
        self.check_range()
        for tau in self.core_resets:
            for when, words in self.reports:
                if tau - GUARD < when <= tau:
                    self.fail(f"report at {when:.1f} close to the core reset at {tau:.1f}")

    # A status report counts the saturated symbols that entered the output
    # queue before it, so none may enter within GUARD chips of it. A core reset
    # clears the count, which makes the symbols before it irrelevant.
    def check_clipped(self, tau):
        floor = max([reset for reset in self.core_resets if reset <= tau], default=-1.0)
        for due, entered in self.clips:
            if due >= floor and due - GUARD < tau < entered + GUARD:
                self.fail(f"status at {tau:.1f} within {GUARD} chips of a saturated symbol due at {due:.1f}"
                          f" and entered at {entered:.1f}")

    # The range applies to each symbol as it enters the output queue, so no
    # symbol at -128 or below may enter within GUARD chips of a change.
    def check_range(self):
        for tau in self.switches:
            for due, entered in self.ranged:
                if due - GUARD < tau < entered + GUARD:
                    self.fail(f"range change at {tau:.1f} within {GUARD} chips of a symbol at -128 or below due at"
                              f" {due:.1f} and entered at {entered:.1f}")

    # reports

    def report(self, words, parser=False):
        for start, stop in self.flush_windows:
            if parser and self.tau >= stop:
                continue
            if start - GUARD < self.tau < stop + GUARD:
                if start + GUARD <= self.tau <= stop - GUARD:
                    self.discarded = min(self.discarded + 1, 0xFFFF)
                    return
                self.fail(f"report at {self.tau:.1f} close to the flush {start:.1f} to {stop:.1f}")
        self.send(words, parser)

    # report FIFO held full

    # While rpt_ready is held low, the report words fill the 16-word report
    # FIFO and the output register behind it. Only the parser's own reports
    # are followed: one that does not fit whole stays in the own-report slot
    # with its first words written, and the parser would stall on the next.
    # A unit's report would hold the unit back, which the model does not
    # time, so both fail the case.
    def send(self, words, parser):
        held = self.held
        if held is None:
            self.reports.append((self.tau, words))
            return
        if not parser:
            self.fail(f"report {words[0]:08x} of a unit at {self.tau:.1f} while rpt_ready is held low")
            return
        if held["slot"] is not None:
            self.fail(f"report {words[0]:08x} at {self.tau:.1f} behind a report waiting in the own-report slot")
            return
        written = min(len(words), held["room"])
        held["room"] -= written
        if written == len(words):
            held["whole"].append((self.tau, words))
        else:
            held["slot"] = (self.tau, words, written)

    def hold_reports(self, low):
        if low:
            if self.held is not None:
                self.fail(f"rpt_ready held low again at {self.tau:.1f}")
                return
            if self.reports:
                self.margin(self.tau - self.reports[-1][0], f"report before rpt_ready is held at {self.tau:.1f}")
            self.held = {"room": REPORT_WORDS, "whole": [], "slot": None}
            return
        held = self.held
        if held is None:
            self.fail(f"rpt_ready released at {self.tau:.1f} without a hold")
            return
        waiting = [words for tau, words in held["whole"]]
        if held["slot"] is not None:
            waiting.append(held["slot"][1])
        for words in waiting:
            self.reports.append((self.tau, words))
        if waiting:
            self.drained = self.tau
        self.held = None

    # At the start of a flush the words in the report FIFO are lost without a
    # count, and a report in the own-report slot is discarded and counted,
    # whether or not its first words were written.
    def flush_held(self, start):
        if self.drained is not None:
            self.margin(start - self.drained, f"rpt_ready released before the flush at {start:.1f}")
        held = self.held
        if held is None:
            return
        waiting = held["whole"] + ([held["slot"]] if held["slot"] is not None else [])
        for tau, words, *_ in waiting:
            self.margin(start - tau, f"report {words[0]:08x} held before the flush at {start:.1f}")
        self.flushed.append({"start": start, "lost": [words for tau, words in held["whole"]],
                             "discarded": held["slot"]})
        if held["slot"] is not None:
            self.discarded = min(self.discarded + 1, 0xFFFF)
        held.update(room=REPORT_WORDS, whole=[], slot=None)

    # command parser

    def parse(self):
        changed = False
        while True:
            if self.packet is not None and self.packet.get("held"):
                if not self.execute_attempt():
                    self.watch_hold()
                    return changed
                if self.holds and self.holds[-1]["end"] is None:
                    self.holds[-1]["end"] = self.tau
                changed = True
                continue
            if self.loading is not None or not self.words or self.words[0][0] > self.tau:
                return changed
            if any(start <= self.tau < stop for start, stop in self.flush_windows):
                return changed
            ready, word, instant = self.words.popleft()
            self.taken += 1
            self.take_word(word, instant)
            changed = True

    def take_word(self, word, instant):
        if word >> 31:
            if self.mode == "payload":
                self.report(short_words(RPT_ERROR, self.packet["tag"], ERR_LENGTH), parser=True)
                self.packet = None
            opcode = (word >> 27) & 0xF
            length = (word >> 16) & 0x3F
            tag = (word >> 8) & 0xFF
            expected = {CMD_CONFIG: range(1, 17), CMD_TIME: [2], CMD_ATTEMPT: [8], CMD_STATUS: [0]}
            if opcode not in expected:
                self.report(short_words(RPT_ERROR, tag, ERR_OPCODE), parser=True)
                self.mode = "discard"
            elif length not in expected[opcode]:
                self.report(short_words(RPT_ERROR, tag, ERR_LENGTH), parser=True)
                self.mode = "discard"
            else:
                self.packet = {"opcode": opcode, "tag": tag, "length": length, "payload": [], "instant": instant}
                self.mode = "payload"
                if length == 0:
                    self.execute()
        elif self.mode == "payload":
            self.packet["payload"].append(word & 0x7FFFFFFF)
            if len(self.packet["payload"]) == self.packet["length"]:
                self.execute()

    def execute(self):
        self.mode = "header"
        opcode = self.packet["opcode"]
        tag = self.packet["tag"]
        payload = self.packet["payload"]
        if opcode == CMD_CONFIG:
            symmetric = self.config.symmetric
            good = True
            for word in payload:
                good &= self.config.apply(word)
            if self.config.symmetric != symmetric:
                self.switches.append(self.tau)
            if not good:
                self.report(short_words(RPT_ERROR, tag, ERR_FIELD), parser=True)
        elif opcode == CMD_TIME:
            value = (payload[0] & 0xFFFFFF) | ((payload[1] & 0xFF) << 24)
            if value & 1:
                self.report(short_words(RPT_ERROR, tag, ERR_ODD), parser=True)
            elif not self.idle():
                self.checks.append((self.tau, "idle", False))
                self.report(short_words(RPT_ERROR, tag, ERR_BUSY), parser=True)
            else:
                self.checks.append((self.tau, "idle", True))

                # the load lands before the next instant and takes effect at
                # the first word boundary from there
                first_instant, first_chip = self.epoch
                words = -(-max(0, self.packet["instant"] + 1 - first_instant) // 4)
                self.loading = {"tag": tag, "value": value, "boundary": first_instant + 4 * words,
                                "replaced": (first_chip + 2 * words) % WORD}
                if self.instant >= self.loading["boundary"] - 1:
                    self.take_load()
        elif opcode == CMD_STATUS:
            waiting, searching, peak, finger = self.activity_state()
            bits = waiting | (searching << 2) | (peak << 3) | (finger << 4)
            self.checks.append((self.tau, "status", self.activity_state()))
            self.checks.append((self.tau, "clipped", None))

            # the count is taken and cleared even where a flush then discards the report
            clipped, self.clipped = self.clipped, 0
            self.report(status_words(tag, self.discarded, clipped, bits), parser=True)
        elif opcode == CMD_ATTEMPT:
            self.packet["held"] = True
            if not self.execute_attempt():
                self.holds.append({"tag": tag, "pointer": (self.taken - 1) % (2 * COMMAND_DEPTH),
                                   "start": self.tau, "full": None, "end": None})
            return
        self.packet = None

    def take_load(self):
        load = self.loading
        self.loading = None
        self.epoch = (load["boundary"], load["value"])
        self.epochs.append(self.epoch)
        self.first = load["value"]
        self.done = load["value"]
        self.full = False
        self.report_load(time_words(load["tag"], load["replaced"]))
        self.capture(self.instant)

    # A load outlives a fabric reset. It takes effect on a sample instant, so
    # its report is held to a margin of 12 core cycles from the end of a flush
    # rather than to GUARD, and is discarded and counted when the load takes
    # effect inside the flush.
    def report_load(self, words):
        margin = 12 / self.timing.chip_cycles
        for start, stop in self.flush_windows:
            if start - GUARD < self.tau < start + margin or stop - margin < self.tau < stop + margin:
                self.fail(f"time load at {self.tau:.2f} close to the flush {start:.2f} to {stop:.2f}")
            elif start <= self.tau <= stop:
                self.discarded = min(self.discarded + 1, 0xFFFF)
                return
        self.send(words, parser=True)

    def execute_attempt(self):
        payload = self.packet["payload"]
        tag = self.packet["tag"]
        segments = (payload[2] >> 20) & 0xFF
        header_start = payload[2] & 0xFFFFF
        if segments == 0 or header_start < 256 * segments:
            self.report(short_words(RPT_ERROR, tag, ERR_FIELD), parser=True)
            self.packet = None
            return True
        if len(self.queue) >= 2:
            return False
        attempt = Attempt(
            tag=tag,
            window=(payload[0] & 0xFFFFFF) | ((payload[1] & 0xFF) << 24),
            segments=segments,
            header_start=header_start,
            mask=(payload[3] & 0x1FFFFF) | ((payload[4] & 0x1FFFFF) << 21),
            lc=(payload[5] & 0x1FFFFF) | ((payload[6] & 0x1FFFFF) << 21),
            si=payload[7] & 0x7FFF,
            sq=(payload[7] >> 15) & 0x7FFF,
            config=replace(self.config),
            epoch=self.epoch,
        )
        self.packet = None
        ahead = chip_diff(attempt.frame_start(), self.chip)
        self.margin(abs(ahead - (1 << 20)), f"range of attempt {tag:02x}")
        if ahead > 1 << 20:
            self.report(short_words(RPT_RANGE, tag), parser=True)
            return True
        self.queue.append(attempt)
        return True

    # the held attempt keeps its last word at the head of the command FIFO, and
    # the read pointer stays on it, so the FIFO is full with a word waiting
    # outside once COMMAND_DEPTH more words have arrived
    def watch_hold(self):
        hold = self.holds[-1]
        arrived = sum(1 for ready, word, instant in self.words if ready <= self.tau)
        if hold["full"] is None and arrived >= COMMAND_DEPTH:
            hold["full"] = self.tau

    def fills(self):
        return [(hold["tag"], hold["pointer"], hold["end"] - hold["full"]) for hold in self.holds
                if hold["full"] is not None and hold["end"] is not None and hold["end"] > hold["full"]]

    # searcher

    def step_search(self):
        # the hand-off slot frees the searcher while its attempt waits for the
        # peak unit
        slot = self.slot
        if slot is not None and self.peak is None:
            attempt = slot["attempt"]
            self.handoffs.append((attempt.tag, slot["finished"], slot["entered"], self.tau, slot["peak_waiting"]))
            self.peak = {"attempt": attempt, "end": self.tau + self.timing.peak_chips(), "grid": slot["grid"],
                         "quiet": slot.get("quiet", False)}
            self.grid_held[slot["grid"]] = self.peak["end"]
            self.slot = None
            return True
        if self.search is None:
            if not self.queue:
                return False
            grid = self.next_grid
            if not self.grid_free(grid):
                grid ^= 1
                if not self.grid_free(grid):
                    return False
            self.next_grid = grid ^ 1
            self.search = {"attempt": self.queue.pop(0), "segment": 0, "state": "ready", "grid": grid}
            return True
        search = self.search
        attempt = search["attempt"]
        if search["state"] == "ready":
            base = (attempt.window + 256 * search["segment"]) % WORD
            age = chip_diff(self.chip, base)
            if chip_less(base, self.first) and not self.full:
                self.report(short_words(RPT_EXPIRED, attempt.tag, search["segment"]))
                self.search = None
                return True
            if age > 720:
                self.margin(age - 720, f"expired attempt {attempt.tag:02x}")
                self.report(short_words(RPT_EXPIRED, attempt.tag, search["segment"]))
                self.search = None
                return True
            if age > 511:
                self.margin(720 - age, f"segment {search['segment']} of attempt {attempt.tag:02x} in time")
                search["state"] = "run"
                search["end"] = self.tau + self.timing.segment_chips()
                quiet = False
                if self.quiet is not None and self.quiet[0] <= self.tau:
                    left = self.quiet[1] - search["end"]
                    self.margin(abs(left), f"segment {search['segment']} of attempt {attempt.tag:02x} in a pause")
                    quiet = left >= 0
                search["quiet"] = search.get("quiet", True) and quiet
                return True
            return False
        if search["state"] == "run" and self.tau >= search["end"]:
            search["segment"] += 1
            search["state"] = "ready" if search["segment"] < attempt.segments else "handoff"
            if search["state"] == "handoff":
                search["finished"] = self.tau
                search["peak_waiting"] = None if self.peak is None else self.peak.get("waiting")
            return True
        if search["state"] == "handoff" and self.slot is None:
            self.slot = dict(search, entered=self.tau)
            self.search = None
            return True
        return False

    def grid_free(self, grid):
        return self.grid_held[grid] <= self.tau and (self.slot is None or self.slot["grid"] != grid)

    # peak unit

    def step_peak(self):
        peak = self.peak
        if peak is None:
            return False
        if "paths" not in peak:
            if self.tau < peak["end"]:
                return False
            attempt = peak["attempt"]
            key = ("grid", attempt.window, attempt.segments, attempt.mask, attempt.lc, attempt.si, attempt.sq, attempt.epoch)
            grid = self.samples.cached(key, lambda: attempt_grid(self.samples, attempt))
            self.noise, threshold, paths = peak_search(grid, self.noise, attempt.config.factor, attempt.config.noise_shift,
                                                       attempt.segments)
            cycles = self.timing.quiet_cycles() if peak["quiet"] else UNCOMPARED
            self.report(detection_words(attempt, self.noise, threshold, paths, cycles))
            if not paths:
                self.peak = None
                return True
            peak["paths"] = [offset for offset, energy in paths]
            return True
        if self.hold is None:
            self.hold = (peak["attempt"], peak["paths"])
            self.peak = None
            return True
        peak.setdefault("waiting", self.tau)
        return False

    # finger engine

    def step_finger(self):
        if self.finger is None:
            if self.hold is None:
                return False
            attempt, offsets = self.hold
            self.hold = None
            start = attempt.frame_start()
            late = chip_diff(self.chip, start)
            behind = chip_diff(start, self.done)
            self.margin(abs(behind), f"busy test of attempt {attempt.tag:02x}")
            if behind < 0:
                self.margin(abs(chip_diff(self.chip, self.done) - 960), f"age of D at attempt {attempt.tag:02x}")
            if behind < 0 and not self.aged:
                self.report(short_words(RPT_BUSY, attempt.tag))
                if self.timing.busy_sets_done:
                    self.done = self.chip
                return True
            self.margin(abs(960 - late), f"overrun test at start of attempt {attempt.tag:02x}")
            if late > 960:
                self.report(short_words(RPT_OVERRUN, attempt.tag))
                if self.timing.start_overrun_sets_done:
                    self.done = self.chip
                return True
            parts, length = frame_layout(attempt.config)
            self.finger = {
                "attempt": attempt,
                "values": self.frame_values(attempt, offsets),
                "symbols": [],
                "parts": parts,
                "length": length,
                # the code generator steps H0 times, once a cycle, before the first chip
                "begin": self.tau + attempt.header_start / self.timing.chip_cycles + 0.2,
                "processed": 0,
                "free": 0,
                "due": [],
                "computed": 0,
                "sent": 0,
                "last": self.tau,
                "started": False,
                "taken": self.tau,
                "worst": -10**9,
            }
            return True
        finger = self.finger
        attempt = finger["attempt"]
        if finger["length"] == 0:
            self.finger = None
            self.done = self.chip
            return True
        if self.tau < finger["begin"]:
            finger["last"] = self.tau
            return False
        finger["started"] = True
        start = attempt.frame_start()
        stored = chip_diff(self.chip, start) - 256
        rate = self.timing.chip_cycles / self.timing.finger_cycles_per_chip
        limit = finger["processed"] + (self.tau - finger["last"]) * rate
        free = finger["free"] + (self.tau - finger["last"]) * rate
        finger["last"] = self.tau
        parts = finger["parts"]

        # where the output queue holds the engine back, a symbol enters it
        # later than it could have; due keeps the earliest time of each
        finger["free"] = max(finger["free"], min(finger["length"], stored, free))
        while len(finger["due"]) < len(parts):
            chip, sf, _, _ = parts[len(finger["due"])]
            if finger["free"] < chip + sf:
                break
            finger["due"].append(self.tau)

        if self.ready:
            finger["sent"] = finger["computed"]
        room = finger["sent"] + self.timing.output_depth + (1 if self.ready else 0)
        room_chip = parts[room][0] if room < len(parts) else finger["length"]
        processed = max(finger["processed"], min(finger["length"], stored, limit, room_chip))
        finger["processed"] = int(processed) if processed < finger["length"] else finger["length"]
        while finger["computed"] < len(parts):
            chip, sf, _, _ = parts[finger["computed"]]
            if finger["processed"] < chip + sf:
                break
            self.enter_symbol(finger, finger["computed"])
            finger["computed"] += 1
        if self.ready:
            finger["sent"] = finger["computed"]
        if finger["processed"] < finger["length"]:
            lag = chip_diff(self.chip, (start + finger["processed"]) % WORD)
            finger["worst"] = max(finger["worst"], lag)
            if lag > 960:
                self.report(short_words(RPT_OVERRUN, attempt.tag))
                self.close_frame(cut=True)
                self.done = self.chip
                return True
            return False
        if finger["sent"] < len(parts):
            return False
        self.margin(960 - finger["worst"], f"no overrun of attempt {attempt.tag:02x}")
        self.close_frame(cut=False)
        self.done = self.chip
        return True

    def frame_values(self, attempt, offsets):
        key = ("frame", attempt.window, attempt.header_start, attempt.mask, attempt.lc, attempt.si, attempt.sq,
               attempt.epoch, tuple(offsets), tuple(vars(attempt.config).items()))
        return self.samples.cached(key, lambda: frame_values(self.samples, attempt, offsets))

    # Saturated symbols count as they enter the output queue, and take the range
    # in force there. When a frame is cut, a symbol that was due but had not
    # entered may have entered in the block if it lies within the deepest queue
    # of the timing variants, so it stays open to the end of the frame, which a
    # core reset marks and an overrun does not.
    def enter_symbol(self, finger, index):
        saturated = self.queue_symbol(finger, index, self.tau)
        if saturated:
            self.clipped = min(self.clipped + 1, CLIPPED_MAX)

    def queue_symbol(self, finger, index, entered, due=True):
        value, first, header, last = finger["values"][index]
        data, saturated = soft_symbol(value, self.config.symmetric)
        finger["symbols"].append((data, first, header, last))
        if due:
            if saturated:
                self.clips.append((finger["due"][index], entered))
            if value <= -128:
                self.ranged.append((finger["due"][index], entered))
        return saturated

    def close_frame(self, cut, until=math.inf):
        finger = self.finger
        reach = min(len(finger["due"]), finger["sent"] + DEEPEST_QUEUE + 1)
        for index in range(finger["computed"], len(finger["values"])):
            self.queue_symbol(finger, index, until, index < reach)
        for data, first, header, last in finger["symbols"]:
            self.symbols.append(f"{self.frame_count} {data:02x} {first} {header} {last}")
        if cut:
            self.symbols.append(f"cut {self.frame_count}")
        self.frame_count += 1
        self.finger = None

    # results

    def report_lines(self):
        lines = []
        for tau, words in self.reports:
            lines.append(" ".join("xxxxxxxx" if word is None else f"{word:08x}" for word in words))
        return lines


def run_block(samples, events, timing=NOMINAL):
    return Block(samples, events, timing).run()
