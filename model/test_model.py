import functools
import sys
import tempfile
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import each_model as model  # noqa: E402
import gen_cases  # noqa: E402

LONG_CODE = [42, 35, 33, 31, 27, 26, 25, 22, 21, 19, 18, 17, 16, 10, 7, 6, 5, 3, 2, 1, 0]
SHORT_I = [15, 13, 9, 8, 7, 5, 0]
SHORT_Q = [15, 12, 11, 10, 6, 5, 4, 3, 0]


# plain lfsr on bit lists

class Register:
    def __init__(self, exponents, value):
        self.size = exponents[0]
        self.exponents = exponents[1:]
        self.bits = [(value >> k) & 1 for k in range(self.size)]

    def step(self):
        feedback = self.bits[-1]
        self.bits = [0] + self.bits[:-1]
        if feedback:
            for exponent in self.exponents:
                self.bits[exponent] ^= 1

    def value(self):
        return sum(bit << k for k, bit in enumerate(self.bits))


# the I and Q pilot recursions of IS-95, each chip from the 15 before it
PILOT_I = [15, 10, 8, 7, 6, 2]
PILOT_Q = [15, 12, 11, 10, 9, 5, 4, 3]


def pilot_sequence(delays):
    # one period from the 1 that follows the run of 15 zeros, with the zero
    # inserted after the 14 zeros of the maximal-length sequence
    chips = [0] * 14 + [1]
    while len(chips) < 14 + 32767:
        chips.append(sum(chips[-delay] for delay in delays) & 1)
    return chips[14:] + [0]


@functools.cache
def pilot(code):
    # The plain register walks the 32,767 nonzero states from 1 << 14, which
    # outputs the 1 after the run of zeros, and the zero state names the
    # inserted chip.
    exponents, delays = {"i": (SHORT_I, PILOT_I), "q": (SHORT_Q, PILOT_Q)}[code]
    register = Register(exponents, 1 << 14)
    phases = {0: 32767}
    for phase in range(32767):
        phases[register.value()] = phase
        register.step()
    return pilot_sequence(delays), phases


def pilot_bits(code, state, count):
    sequence, phases = pilot(code)
    return [sequence[(phases[state] + n) % 32768] for n in range(count)]


def reference_chips(lc, si, sq, mask, count):
    long_code = Register(LONG_CODE, lc)
    short_i = pilot_bits("i", si, count)
    short_q = pilot_bits("q", sq, count)
    mask_bits = [(mask >> k) & 1 for k in range(42)]
    chips = []
    for n in range(count):
        long_bit = 0
        for bit, selected in zip(long_code.bits, mask_bits):
            long_bit ^= bit & selected
        chips.append((1 - 2 * (long_bit ^ short_i[n]), 1 - 2 * (long_bit ^ short_q[n])))
        long_code.step()
    return chips


def short_bits(si, sq, count, skip=0):
    ci, cq = model.pn_chips(0, si, sq, 0, count, skip)
    return ((1 - ci) // 2).tolist(), ((1 - cq) // 2).tolist()


def zero_runs(bits):
    # lengths of the runs of zeros in one period, taken as a cycle
    start = bits.index(1)
    runs = []
    length = 0
    for bit in bits[start:] + bits[:start + 1]:
        if bit:
            if length:
                runs.append(length)
            length = 0
        else:
            length += 1
    return runs


def test_taps():
    assert model.SI_TAPS == 0x23A1
    assert model.SQ_TAPS == 0x1C79
    register = Register(LONG_CODE, 1 << 41)
    register.step()
    assert model.LC_TAPS == register.value()


def test_short_code_period():
    for taps in (model.SI_TAPS, model.SQ_TAPS):
        state = 1
        seen = set()
        for step in range(1, 32770):
            seen.add(state)
            state = model.short_step(state, taps)
            if state == 1:
                break
        assert step == 32768 and len(seen) == 32768, (step, len(seen))


def test_short_codes_are_pilot_sequences():
    # The reference is a maximal-length sequence, each nonzero 15-chip window
    # once, with one zero inserted into its run of 14 zeros. The model gives
    # it for a whole period and more from 1 << 14, with one run of 15 zeros
    # and no longer run.
    bits_i, bits_q = short_bits(1 << 14, 1 << 14, 32768 + 40)
    for code, bits in (("i", bits_i), ("q", bits_q)):
        sequence, phases = pilot(code)
        plain = sequence[:32767] + sequence[:14]
        windows = {tuple(plain[n:n + 15]) for n in range(32767)}
        assert len(windows) == 32767 and (0,) * 15 not in windows
        assert sorted(zero_runs(sequence))[-2:] == [13, 15] and len(set(phases.values())) == 32768
        assert bits == sequence + sequence[:40], code
        runs = zero_runs(bits[:32768])
        assert max(runs) == 15 and runs.count(15) == 1 and runs.count(14) == 0, (code, sorted(runs)[-3:])


def test_short_codes_at_every_phase():
    # the chips from each of the 32,768 states against the pilot sequence at
    # that state's phase
    for state in range(32768):
        bits_i, bits_q = short_bits(state, state, 16)
        assert bits_i == pilot_bits("i", state, 16), hex(state)
        assert bits_q == pilot_bits("q", state, 16), hex(state)


def test_inserted_chip():
    # 1 << 13 ends the 14 zeros of the register, the zero state is the
    # inserted zero, and 1 << 14 the 1 after it
    assert short_bits(1 << 13, 1 << 13, 3) == ([0, 0, 1], [0, 0, 1])
    assert short_bits(0, 0, 2) == ([0, 1], [0, 1])
    assert short_bits(1, 1, 16) == ([0] * 15 + [1], [0] * 15 + [1])
    for code in "iq":
        assert pilot(code)[1][0] == 32767 and pilot(code)[1][1 << 13] == 32766

    # every other state steps as the plain register
    for taps in (model.SI_TAPS, model.SQ_TAPS):
        assert model.short_step(1 << 13, taps) == 0 and model.short_step(0, taps) == 1 << 14
        plain = [state for state in range(32768)
                 if model.short_step(state, taps) != model.galois_step(state, 15, taps)]
        assert plain == [0, 1 << 13], plain


def test_skip_across_inserted_chip():
    # the chips after a skip over the inserted chip, and the states that
    # place the inserted chip for the cases
    lc, mask = 0x2A5A5A5A5A5, 0x155555AAAAA
    for si, sq in [(0x0040, 0x2000), (0, 1), (0x51D0, 0x4000)]:
        full = model.pn_chips(lc, si, sq, mask, 300)
        assert list(zip(*[chips.tolist() for chips in full])) == reference_chips(lc, si, sq, mask, 300)
        for skip in (1, 6, 7, 8, 14, 15, 16, 17, 200):
            ci, cq = model.pn_chips(lc, si, sq, mask, 300 - skip, skip)
            assert ci.tolist() == full[0][skip:].tolist() and cq.tolist() == full[1][skip:].tolist(), skip
    for chip in (0, 1, 40, 256, 5000, 32767, 32768 + 77):
        for code, taps in (("i", model.SI_TAPS), ("q", model.SQ_TAPS)):
            state = gen_cases.inserted_at(taps, chip)
            assert pilot(code)[1][state] == (32767 - chip) % 32768, (code, chip)


def test_first_chips():
    state = 1
    for _ in range(13):
        state = model.short_step(state, model.SI_TAPS)
    assert state == 1 << 13
    state = model.short_step(model.short_step(state, model.SI_TAPS), model.SI_TAPS)
    assert state == 1 << 14
    assert model.short_step(state, model.SI_TAPS) == 0x23A1

    for lc, si, sq, mask in [(1, 1, 1, (1 << 42) - 1),
                             (0x2A5A5A5A5A5, 0x1234, 0x7FFF, 0x155555AAAAA),
                             (0x3FFFFFFFFFF, 0x4000, 0x0001, 0x00000000001),
                             (0x0F0F0F0F0F0, 0x0000, 0x0100, 0x3FF00FF00FF)]:
        expected = reference_chips(lc, si, sq, mask, 300)
        ci, cq = model.pn_chips(lc, si, sq, mask, 300)
        assert list(zip(ci.tolist(), cq.tolist())) == expected
        ci, cq = model.pn_chips(lc, si, sq, mask, 40, 260)
        assert list(zip(ci.tolist(), cq.tolist())) == expected[260:]


def test_despread():
    assert model.despread(10, -3, 1, -1) == (13, 7)
    assert model.despread(10, -3, -1, 1) == (-13, -7)
    assert model.despread(127, 127, 1, 1) == (254, 0)
    assert model.despread(-128, -128, 1, 1) == (-256, 0)
    assert model.despread(-128, 127, -1, 1) == (255, 1)


def test_rounding():
    assert model.round_shift(5, 1) == 3
    assert model.round_shift(-5, 1) == -2
    assert model.round_shift(-6, 2) == -1
    assert model.round_shift(6, 2) == 2
    assert model.round_shift(7, 0) == 7
    assert model.round_shift(-(1 << 37), 31) == -64
    assert model.saturate(model.round_shift(1000, 2)) == 127
    assert model.saturate(model.round_shift(-515, 2)) == -128
    assert model.saturate(model.round_shift(-511, 2)) == -128
    assert model.saturate(model.round_shift(-509, 2)) == -127
    assert model.saturate(-129) == -128
    assert model.saturate(127) == 127


def test_symmetric_range():
    plain = [model.soft_symbol(value) for value in (-129, -128, -127, 127, 128)]
    assert plain == [(0x80, True), (0x80, False), (0x81, False), (0x7F, False), (0x7F, True)], plain
    symmetric = [model.soft_symbol(value, True) for value in (-129, -128, -127, 127, 128)]
    assert symmetric == [(0x81, True), (0x81, True), (0x81, False), (0x7F, False), (0x7F, True)], symmetric


def test_energy_and_grid():
    assert model.energy_term(65536, 65536) == (1 << 23)
    assert model.energy_term(-1023, 0) == 1022
    assert model.energy_term(31, 7) == 0
    terms = [np.full(512, (1 << 24) - 1, np.int64)] * 300
    grid = model.accumulate_grid(terms)
    assert grid[0] == (1 << 32) - 1


def test_sort_ties():
    grid = [0] * 512
    grid[5] = grid[3] = 900
    grid[200] = 1000
    grid[100] = grid[400] = 500
    assert model.strongest(grid) == [200, 3, 5, 100]
    noise, threshold, paths = model.peak_search(grid, 100 * 128, 0x30, 2, 1)
    assert (noise, threshold) == (9837, 230)
    assert paths == [(200, 1000), (3, 900), (5, 900), (100, 500)]


def test_threshold():
    grid = [10] * 512
    grid[7] = 40
    noise, threshold, paths = model.peak_search(grid, None, 0, 2, 1)
    assert (noise, threshold) == (1287, 0)
    assert paths == [(7, 40), (0, 10), (1, 10), (2, 10)]
    noise, threshold, paths = model.peak_search(grid, None, 255, 2, 1)
    assert (noise, threshold) == (1287, 160)
    assert paths == []
    noise, threshold, paths = model.peak_search(grid, 1000 * 128, 0x30, 2, 1)
    assert (noise, threshold) == (96321, 2257)
    noise, threshold, paths = model.peak_search(grid, None, 255, 2, 3)
    assert (noise, threshold) == (429, 160)
    assert model.update_noise(1000, 997, 1) == 998
    assert model.update_noise(0, (1 << 32) - 1, 0) == (1 << 32) - 1

    # largest energies at the most segments
    noise, threshold, paths = model.peak_search([255 << 24] * 512, None, 255, 0, 255)
    assert noise == 1 << 31
    assert threshold == 255 * 255 << 20 and threshold < 1 << 36


def test_noise_across_segment_counts():
    # noise of 1,000 an offset and segment, factor 4.0, noise shift 4
    def grid(segments, path=0):
        energies = [1000 * segments] * 512
        energies[100] += path
        return energies

    noise, threshold, paths = model.peak_search(grid(8), None, 0x40, 4, 8)
    assert (noise, threshold, paths) == (128000, 32000, [])
    noise, threshold, paths = model.peak_search(grid(1, 9000), noise, 0x40, 4, 1)
    assert (noise, threshold, paths) == (128140, 4004, [(100, 10000)])

    noise, threshold, paths = model.peak_search(grid(1), None, 0x40, 4, 1)
    assert (noise, threshold, paths) == (128000, 4000, [])
    noise, threshold, paths = model.peak_search(grid(8), noise, 0x40, 4, 8)
    assert (noise, threshold, paths) == (128000, 32000, [])


def test_config_register():
    config = model.Config()
    assert config.frame_chips() == 4 * 64 + 8 * 32
    assert config.apply(model.config_word(1, 0x00A403))
    assert (config.hdr_walsh, config.hdr_sf_log2, config.hdr_count) == (3, 4, 10)
    assert not config.apply(model.config_word(2, 0x000901))
    assert not config.apply(model.config_word(4, 0))
    assert config.data_sf_log2 == 5
    assert not config.symmetric
    assert config.apply(model.config_word(3, 0xFFFEEC))
    assert (config.scale, config.symmetric) == (12, False)
    assert config.apply(model.config_word(3, 0x00010D))
    assert (config.scale, config.symmetric) == (13, True)


# search energies against direct loops

def small_case(seed, instants):
    rng = np.random.default_rng(seed)
    return rng.integers(-128, 128, (instants, 4))


def test_search_against_loops():
    data = small_case(1, 2000)
    samples = model.Samples(data)
    attempt = model.Attempt(tag=1, window=7, segments=1, header_start=256,
                            mask=0x2B0F00FF0F1, lc=0x1F3C5A96E01, si=0x5A5A, sq=0x0F0F, epoch=(3, 0))
    grid = model.attempt_grid(samples, attempt)
    chips = reference_chips(attempt.lc, attempt.si, attempt.sq, attempt.mask, 256)
    for t in range(512):
        energy = 0
        for antenna in range(2):
            sum_i = sum_q = 0
            for c in range(256):
                h = 2 * (attempt.window + c) + t
                i, q = data[3 + h, 2 * antenna], data[3 + h, 2 * antenna + 1]
                ci, cq = chips[c]
                sum_i += ci * i + cq * q
                sum_q += ci * q - cq * i
            energy += (sum_i * sum_i + sum_q * sum_q) >> 10
        assert grid[t] == energy, t


def test_finger_against_loops():
    data = small_case(2, 3000)
    samples = model.Samples(data)
    config = model.Config(hdr_walsh=1, hdr_sf_log2=2, hdr_count=3, data_walsh=5, data_sf_log2=3,
                          data_count=2, scale=9)
    attempt = model.Attempt(tag=2, window=11, segments=1, header_start=300, mask=0x155,
                            lc=0x2AAAAAAAAAA, si=0x7001, sq=0x00FE, config=config, epoch=(0, 0))
    offsets = [4, 301]
    symbols = model.demodulate(samples, attempt, offsets)
    chips = reference_chips(attempt.lc, attempt.si, attempt.sq, attempt.mask, 300 + 28)[300:]
    layout = [(4, 1, True)] * 3 + [(8, 5, False)] * 2
    start = 0
    expected = []
    for n, (sf, index, header) in enumerate(layout):
        total = 0
        for offset in offsets:
            for antenna in range(2):
                pilot_i = pilot_q = data_i = data_q = 0
                for u in range(sf):
                    h = 2 * (attempt.window + attempt.header_start + start + u) + offset
                    i, q = data[h, 2 * antenna], data[h, 2 * antenna + 1]
                    ci, cq = chips[start + u]
                    d_i, d_q = ci * i + cq * q, ci * q - cq * i
                    v = -1 if bin(index & u).count("1") % 2 else 1
                    pilot_i += d_i
                    pilot_q += d_q
                    data_i += v * d_i
                    data_q += v * d_q
                total += pilot_i * data_i + pilot_q * data_q
        soft = max(-128, min(127, (total + 256) >> 9))
        expected.append((soft & 0xFF, int(n == 0), int(header), int(n == 4)))
        start += sf
    assert symbols == expected


# command framing

def run_commands(words):
    events = [(2, "cmd", word) for word in words] + [(100, "end", 0)]
    block = model.Block(np.zeros((101, 4), np.int64), events).run()
    return block.report_lines()


def test_framing():
    header = model.header_word
    lines = run_commands([
        0x00000005,
        header(9, 1, 0x11), 0x1,
        header(model.CMD_TIME, 3, 0x12), 0x2, 0x3, 0x4,
        header(model.CMD_ATTEMPT, 8, 0x13), 0x1, 0x2,
        header(model.CMD_STATUS, 0, 0x14),
        header(model.CMD_TIME, 2, 0x15), 0x7, 0x0,
        header(model.CMD_CONFIG, 2, 0x16), model.config_word(3, 5), model.config_word(9, 0),
        header(model.CMD_ATTEMPT, 8, 0x17), 0, 0, (0 << 20) | 256, 1, 0, 1, 0, 1,
        header(model.CMD_ATTEMPT, 8, 0x18), 0, 0, (1 << 20) | 255, 1, 0, 1, 0, 1,
        header(model.CMD_ATTEMPT, 8, 0x19), 0, 0x10, (1 << 20) | 256, 1, 0, 1, 0, 1,
    ])
    assert lines == [
        "90011100 00000001",
        "90011200 00000002",
        "90011300 00000002",
        "b8041400 xxxxxxxx xxxxxxxx 00000000 00000000",
        "90011500 00000005",
        "90011600 00000003",
        "90011700 00000003",
        "90011800 00000003",
        "a0001900",
    ], lines


def fifo_fill(padding):
    words = []
    for tag in range(4):
        words += model.attempt_words(0x20 + tag, 8 * tag, 1, 256, 1, 1, 1, 1)
    events = [(2, "cmd", word) for word in words + [0] * padding] + [(1500, "end", 0)]
    return model.Block(np.zeros((1501, 4), np.int64), events).run().fills()


def test_command_fifo_fill():
    # 0x23 is held behind one searching and two queued attempts, and its last
    # word is the 37th one read, counting the filler word of the bench
    fills = fifo_fill(8)
    assert [(tag, pointer) for tag, pointer, length in fills] == [(0x23, 4)], fills
    assert fills[0][2] > 600, fills
    assert fifo_fill(7) == []


# attempts waiting behind a busy finger engine

def test_waiting_attempts():
    header = model.header_word
    config = model.config_word
    data = small_case(3, 4200)
    events = [(2, "cmd", word) for word in [header(model.CMD_CONFIG, 3, 0x30), config(0, 0x200),
                                            config(1, 0x1201), config(2, 0x1202)]]

    # 0x31 holds the engine until its frame has been stored at chip 1,364, and
    # the frame of 0x32 follows it; 0x33 starts after 0x32 has been
    # demodulated, and 0x34 and 0x35 before the end of 0x33
    attempts = [(0x31, 0, 1100, 4), (0x32, 157, 1400, 4), (0x33, 314, 1700, 4), (0x34, 471, 1710, 680),
                (0x35, 628, 1710, 840), (0x36, 600, 856, 1000)]
    for n, (tag, window, frame, chip) in enumerate(attempts):
        words = model.attempt_words(tag, window, 1, frame - window, 0x2B0F00FF0F1 + n, 0x1F3C5A96E01, 0x5A5A, 0x0F0F)
        events += [(2 * chip, "cmd", word) for word in words]
    events += [(2 * 1000, "cmd", word) for word in [header(model.CMD_CONFIG, 1, 0x37), config(3, 9)]]
    events += [(2 * 1320, "cmd", header(model.CMD_STATUS, 0, 0x38)), (4100, "end", 0)]
    block = model.Block(data, events).run()

    first = {}
    for tau, words in block.reports:
        first.setdefault(((words[0] >> 27) & 0xF, (words[0] >> 8) & 0xFF), (tau, words))
    assert sorted(first) == [(1, 0x31), (1, 0x32), (1, 0x33), (1, 0x34), (1, 0x35), (3, 0x36), (5, 0x34), (5, 0x35),
                             (7, 0x38)], sorted(first)
    assert first[(7, 0x38)][1][4] == 0x1D

    # 0x32 is held and 0x33 is in the peak unit when 0x31 ends, 0x34 in the
    # hand-off slot and 0x35 in the searcher, and 0x36 expires behind them
    searches = {tag: (finished, slotted, handed) for tag, finished, slotted, handed, waiting in block.handoffs}
    finished, release, handed = searches[0x35]
    assert first[(1, 0x33)][0] + 300 < release < first[(1, 0x34)][0]
    assert searches[0x34][1] + 200 < searches[0x34][2] == release
    assert finished + 40 < release <= first[(3, 0x36)][0] < release + 40
    assert finished < 600 + 720 < release

    # each held frame keeps its own paths and configuration
    frames = []
    for n in range(3):
        tag, window, frame, chip = attempts[n]
        words = first[(1, tag)][1]
        offsets = [words[7 + 3 * p] for p in range(words[1] & 7)]
        attempt = model.Attempt(tag=tag, window=window, segments=1, header_start=frame - window,
                                mask=0x2B0F00FF0F1 + n, lc=0x1F3C5A96E01, si=0x5A5A, sq=0x0F0F,
                                config=model.Config(factor=0, hdr_walsh=1, hdr_sf_log2=2, hdr_count=1,
                                                    data_walsh=2, data_sf_log2=2, data_count=1))
        frames += [f"{n} {symbol:02x} {first_flag} {header_flag} {last}"
                   for symbol, first_flag, header_flag, last in model.demodulate(model.Samples(data), attempt, offsets)]
    assert block.symbols == frames, block.symbols


# time loads

def test_time_load_boundary():
    header = model.header_word
    load = [header(model.CMD_TIME, 2, 0x10), 0x1000, 0x00]
    status = [header(model.CMD_STATUS, 0, 0x11)]
    events = [(8, "cmd", word) for word in load + status]
    events += [(23, "cmd", word) for word in [header(model.CMD_TIME, 2, 0x12), 0x345678, 0x12]]
    events += [(30, "cmd", word) for word in [header(model.CMD_TIME, 2, 0x13), 0xFFFFFE, 0xFF]]
    events += [(60, "end", 0)]
    block = model.Block(np.zeros((61, 4), np.int64), events).run()

    # The first load lands after instant 8, the first of a word, and takes
    # effect at 12 once instants 9 to 11 complete the word. The status packet
    # behind it waits. Instant 23 closes a word, so the second load takes
    # effect at 24. Instant 30 is the third of a word, so the last load waits
    # for instant 31.
    assert block.epochs == [(0, 0), (12, 0x1000), (24, 0x12345678), (32, 0xFFFFFFFE)], block.epochs
    assert block.report_lines() == [
        "c0021000 00000006 00000000",
        "b8041100 xxxxxxxx xxxxxxxx 00000000 00000000",
        "c0021200 00001006 00000000",
        "c0021300 0034567c 00000012",
    ], block.report_lines()
    assert block.chip == 12


def test_time_load_across_fab_reset():
    header = model.header_word
    events = [(8, "cmd", word) for word in [header(model.CMD_TIME, 2, 0x20), 0x2000, 0x00]]
    events += [(60, "cmd", header(model.CMD_STATUS, 0, 0x21)), (80, "end", 0)]

    # The load lands after instant 8 and a reset falls before instant 10. A
    # short reset ends before instant 11 completes the word, so the report is
    # sent. With samples arriving during a long reset the word completes
    # inside the flush, and the report is discarded and counted.
    short = events + [(10, "fab_reset", 0x10)]
    block = model.Block(np.zeros((81, 4), np.int64), short).run()
    assert block.epochs == [(0, 0), (12, 0x2000)], block.epochs
    assert block.report_lines() == [
        "c0022000 00000006 00000000",
        "b8042100 xxxxxxxx xxxxxxxx 00000000 00000000",
    ], block.report_lines()
    assert all(value >= 0 for value, note in block.margins), block.margins

    long = events + [(10, "fab_reset", 0x400)]
    timing = replace(model.NOMINAL, fab_reset_pauses=False)
    block = model.Block(np.zeros((81, 4), np.int64), long, timing).run()
    assert block.epochs == [(0, 0), (12, 0x2000)], block.epochs
    assert block.report_lines() == ["b8042100 xxxxxxxx xxxxxxxx 00000001 00000000"], block.report_lines()
    assert all(value >= 0 for value, note in block.margins), block.margins

    # a load that takes effect as the flush ends has no sure outcome
    block = model.Block(np.zeros((81, 4), np.int64), events + [(10, "fab_reset", 0x20)], timing).run()
    assert any(note.startswith("time load at") for value, note in block.margins if value < 0), block.margins


def test_time_load_across_sampled_fab_reset():
    # A reset flagged as sampled keeps the instants coming at every timing,
    # so the load takes effect inside the flush, as in the long reset above.
    # The load must be read before the reset, so commands are at most 0.4
    # chip late.
    header = model.header_word
    events = [(8, "cmd", word) for word in [header(model.CMD_TIME, 2, 0x20), 0x2000, 0x00]]
    events += [(60, "cmd", header(model.CMD_STATUS, 0, 0x21)), (80, "end", 0)]
    events += [(10, "fab_reset", model.SAMPLED_RESET | 0x80)]
    for timing in model.VARIANTS:
        timing = replace(timing, command_delay=min(timing.command_delay, 0.4))
        block = model.Block(np.zeros((81, 4), np.int64), events, timing).run()
        assert block.epochs == [(0, 0), (12, 0x2000)], block.epochs
        assert block.pause == 0.0, block.pause
        assert block.report_lines() == ["b8042100 xxxxxxxx xxxxxxxx 00000001 00000000"], block.report_lines()
        assert all(value >= 0 for value, note in block.margins), block.margins

    # held back by the bench, the same reset ends before the word completes
    block = model.Block(np.zeros((81, 4), np.int64), events[:-1] + [(10, "fab_reset", 0x80)]).run()
    assert block.pause > 1.5 and len(block.report_lines()) == 2, (block.pause, block.report_lines())


# chip time 2^31 and more after F and D

class Advanced(model.Block):
    # moves the chip-time counter by a step between two words, as a deposit in
    # the rtl does, and leaves F and D where they are
    def __init__(self, samples, events, instant, step):
        self.advance_instant = instant
        self.advance_step = step
        super().__init__(samples, events)

    def capture(self, n):
        if n == self.advance_instant:
            first_instant, first_chip = self.epoch
            assert (n - first_instant) % 4 == 0
            self.epoch = (first_instant, (first_chip + self.advance_step) % model.WORD)
            self.advance_instant = None
        super().capture(n)


def far_attempt(step, header_start, load=None, fill=1200):
    header = model.header_word
    frame = [header(model.CMD_CONFIG, 3, 0x01), model.config_word(0, 0x200),
             model.config_word(1, 0x2201), model.config_word(2, 0x2202)]
    events = [(2, "cmd", word) for word in frame]
    first_instant = 0
    if load is not None:
        events += [(3, "cmd", word) for word in [header(model.CMD_TIME, 2, 0x02), load & 0xFFFFFF, load >> 24]]
        first_instant = 4

    # the ring is full and C - D is above 960 when the counter moves
    instant = first_instant + 2 * fill
    chip = ((load or 0) + fill + step) % model.WORD
    window = (chip + 32) % model.WORD
    words = model.attempt_words(0x81, window, 1, header_start, 0x155, 0x2AAAAAAAAAA, 0x7001, 0x00FE)
    events += [(instant + 2, "cmd", word) for word in words] + [(instant + 3000, "end", 0)]
    block = Advanced(small_case(3, instant + 3001), events, instant, step).run()

    lines = block.report_lines()
    kinds = [int(line.split()[0], 16) >> 27 & 0xF for line in lines]
    assert kinds == ([model.RPT_TIME] if load is not None else []) + [model.RPT_DETECT], lines
    assert int(lines[-1].split()[1], 16) & 7 == 4, lines
    assert [line.split()[-3:] for line in block.symbols] == [["1", "1", "0"], ["0", "1", "0"], ["0", "0", "0"],
                                                              ["0", "0", "1"]], block.symbols
    return window, (window + header_start) % model.WORD, block


def test_window_after_half_wrap():
    # the window and the header lie more than 2^31 chips after F = D = 0,
    # which a bare modulo comparison takes for chips before them
    window, frame, block = far_attempt(1 << 31, 256)
    assert block.first == 0 and model.chip_less(window, block.first)
    assert model.chip_diff(frame, 0) < 0


def test_window_across_wrap():
    # the counter wraps to 0 within the span of the search
    window, frame, block = far_attempt(model.WORD - 2048, 256, fill=1800)
    assert model.chip_less(window, 0) and (window + 511) % model.WORD < window


def test_header_after_half_wrap():
    # after a load of T the window lies less than 2^31 after F = T, but the
    # header lies more than 2^31 after D = T
    load = 0x100
    window, frame, block = far_attempt((1 << 31) - 2048, 1024, load)
    assert not model.chip_less(window, load)
    assert model.chip_less(frame, load)


# ring-full flag across a core reset

class KeepsFull(model.Block):
    # a core reset that leaves the ring-full flag set, and a record of the
    # attempts whose search starts
    def __init__(self, samples, events):
        self.searched = set()
        super().__init__(samples, events)

    def reset_core(self, instant):
        full = getattr(self, "full", False)
        super().reset_core(instant)
        self.full = full

    def step_search(self):
        changed = super().step_search()
        if self.search is not None and self.search["state"] == "run":
            self.searched.add(self.search["attempt"].tag)
        return changed


def test_reset_clears_ring_full():
    # the window of 0x46 ends at F = 0 after a core reset that follows more
    # than 1,024 chips, so the guard test alone would let it be searched
    with tempfile.TemporaryDirectory() as folder:
        block = gen_cases.reset_core(gen_cases.Run(Path(folder), check=False))
    reset = next(instant for instant, kind, argument in block.events if kind == "core_reset")
    assert reset >= 2 * 1024
    assert [words[0] >> 27 & 0xF for tau, words in block.reports if (words[0] >> 8) & 0xFF == 0x46] == [
        model.RPT_EXPIRED]

    # with the flag left set the search starts, and the run stops before the
    # search needs the chips from before the reset, which the case does not hold
    events = [event for event in block.events if event[0] < reset + 200 and event[1] != "end"]
    mutant = KeepsFull(block.samples, events + [(reset + 200, "end", 0)]).run()
    assert 0x46 in mutant.searched
    assert all(words[0] >> 27 & 0xF != model.RPT_EXPIRED for tau, words in mutant.reports)


# saturated symbols in the status report

def clip_run(statuses, extra=(), block_class=model.Block):
    # Every path is reported at factor 0, and at scale shift 0 every symbol
    # saturates. The frame starts at chip 560, so its symbols enter the output
    # queue as their last chips are stored: eight header symbols of spreading
    # factor 4 at chips 820 to 848, and two data symbols of 128 at 976 and 1,104.
    header = model.header_word
    config = model.config_word
    events = [(2, "cmd", word) for word in [header(model.CMD_CONFIG, 3, 0x40), config(0, 0), config(1, 0x8201),
                                            config(2, 0x2702), header(model.CMD_CONFIG, 1, 0x41), config(3, 0)]]
    events += [(4, "cmd", word) for word in model.attempt_words(0x42, 0, 1, 560, 0x2B0F00FF0F1, 0x1F3C5A96E01,
                                                                0x5A5A, 0x0F0F)]
    events += [(2 * chip, "cmd", header(model.CMD_STATUS, 0, tag)) for tag, chip in statuses]
    events += list(extra) + [(2500, "end", 0)]
    return block_class(small_case(4, 2501), events).run()


def status_fields(block):
    return {words[0] >> 8 & 0xFF: (words[3] >> 16, words[3] & 0xFFFF) for tau, words in block.reports
            if words[0] >> 27 & 0xF == model.RPT_STATUS}


def test_clipped_count():
    block = clip_run([(0x50, 740), (0x51, 912), (0x52, 1040), (0x53, 1150)])
    assert all(value >= 0 for value, note in block.margins), block.margins
    assert block.frame_count == 1 and sum(1 for line in block.symbols if line.split()[1] in ("7f", "80")) == 10
    assert status_fields(block) == {0x50: (0, 0), 0x51: (8, 0), 0x52: (1, 0), 0x53: (1, 0)}, status_fields(block)
    line = [line for line in block.report_lines() if line.startswith("b8045100")]
    assert line == ["b8045100 xxxxxxxx xxxxxxxx 00080000 00000010"], line


def test_clipped_count_at_the_edge():
    # a symbol enters the queue within GUARD chips of the request, so the
    # count has no sure outcome
    block = clip_run([(0x50, 740), (0x51, 980)])
    notes = [note for value, note in block.margins if value < 0]
    assert notes and all("saturated symbol" in note for note in notes), block.margins
    assert any("due at 975.5" in note for note in notes), notes


def test_clipped_count_after_core_reset():
    # the reset at chip 880 cuts the frame after its header and clears the
    # count; the chip time starts again from 0 there
    block = clip_run([(0x50, 740), (0x51, 900)], extra=[(1760, "core_reset", 0x40)])
    assert all(value >= 0 for value, note in block.margins), block.margins
    assert status_fields(block) == {0x50: (0, 0), 0x51: (0, 0)}, status_fields(block)
    assert block.symbols[-1] == "cut 0" and len(block.clips) == 8, (block.symbols, block.clips)


class ClippedNearEnd(model.Block):
    # starts the count 4 below its end, as a deposit in the rtl does
    def reset_core(self, instant):
        super().reset_core(instant)
        self.clipped = model.CLIPPED_MAX - 4


def test_clipped_count_saturates():
    block = clip_run([(0x51, 912), (0x52, 1040)], block_class=ClippedNearEnd)
    assert all(value >= 0 for value, note in block.margins), block.margins
    assert status_fields(block) == {0x51: (0x7FFF, 0), 0x52: (1, 0)}, status_fields(block)
    assert model.status_words(0x51, 0xFFFF, 0x7FFF, 0)[3] == 0x7FFFFFFF


def held_run(statuses, fills, reset, release=None, hold=1820):
    # rpt_ready is held low from chip 910 and released two chips after a
    # short fabric reset; headers of an unknown opcode give error reports of
    # two words each, one chip before the status request of tag 0x51
    header = model.header_word
    extra = [(hold, "report_ready", 0)]
    extra += [(1822, "cmd", header(9, 0, 0x60 + n)) for n in range(fills)]
    extra += [(reset, "fab_reset", 0x10), (release or reset + 4, "report_ready", 1)]
    return clip_run(statuses, extra=sorted(extra, key=lambda event: event[0]))


def test_discarded_status_loses_its_count():
    # The status report of 0x51 takes the eight header symbols and writes
    # three of its words behind 14 words of error reports, which fill the
    # report FIFO and its output register. The flush at chip 1040 loses the
    # errors uncounted and discards 0x51 with its count. 0x53 counts it and
    # the two data symbols after the load, one of them before the flush.
    block = held_run([(0x50, 740), (0x51, 912), (0x53, 1150)], 7, 2080)
    assert all(value >= model.GUARD for value, note in block.margins), block.margins
    assert status_fields(block) == {0x50: (0, 0), 0x53: (2, 1)}, status_fields(block)
    assert all(words[0] >> 27 & 0xF != model.RPT_ERROR for tau, words in block.reports), block.report_lines()
    flushed = block.flushed[0]
    tau, words, written = flushed["discarded"]
    assert len(flushed["lost"]) == 7 and words[0] == model.header_word(model.RPT_STATUS, 4, 0x51) and written == 3

    # without the flush every held report leaves once rpt_ready rises
    block = held_run([(0x50, 740), (0x51, 912), (0x53, 1150)], 7, 2080, release=1960)
    assert status_fields(block) == {0x50: (0, 0), 0x51: (8, 0), 0x53: (2, 0)}, status_fields(block)
    assert sum(words[0] >> 27 & 0xF == model.RPT_ERROR for tau, words in block.reports) == 7

    # with eight errors the header of 0x51 is the last word that fits; with
    # nine, 0x51 would wait in the parser behind the error in the slot, which
    # the model does not follow
    block = held_run([(0x50, 740), (0x51, 912), (0x53, 1150)], 8, 2080)
    assert block.flushed[0]["discarded"][2] == 1 and status_fields(block)[0x53] == (2, 1), status_fields(block)
    block = held_run([(0x50, 740), (0x51, 912), (0x53, 1150)], 9, 2080)
    assert any("own-report slot" in note for value, note in block.margins if value < 0), block.margins


def test_held_reports_need_margins():
    # a flush within GUARD chips of the load has no sure outcome
    block = held_run([(0x50, 740), (0x51, 912), (0x53, 1150)], 7, 1860)
    assert any(value < model.GUARD and "held before the flush" in note for value, note in block.margins)

    # a hold across the detection report stops the model, as does one that
    # lasts to the end
    block = held_run([(0x50, 740), (0x51, 912), (0x53, 1150)], 7, 2080, hold=1200)
    assert any("of a unit" in note for value, note in block.margins if value < 0), block.margins
    block = clip_run([(0x50, 740)], extra=[(1820, "report_ready", 0)])
    assert any("end instant" in note for value, note in block.margins if value < 0), block.margins


# the symmetric range of address 3 bit 8

def range_run(events, end=100):
    events = sorted(events + [(end, "end", 0)], key=lambda event: event[0])
    return model.Block(np.zeros((end + 1, 4), np.int64), events).run()


def range_packet(tag, symmetric, more=()):
    words = [model.config_word(3, 16 | symmetric << 8)] + list(more)
    return [model.header_word(model.CMD_CONFIG, len(words), tag)] + words


def test_range_with_its_packet():
    # the bit in the first word of two takes effect with the last word
    packet = range_packet(0x10, 1, [model.config_word(0, 0x230)])
    block = range_run([(2, "cmd", word) for word in packet[:2]] + [(40, "cmd", packet[2])])
    assert block.config.symmetric and block.switches == [20.5], block.switches
    block = range_run([(2, "cmd", word) for word in packet[:2]] + [(40, "cmd", packet[2])], end=30)
    assert not block.config.symmetric and not block.switches

    # a packet cut by a header is lost with its error report, and one ended
    # by the flush of a fabric reset is lost without one
    status = model.header_word(model.CMD_STATUS, 0, 0x11)
    block = range_run([(2, "cmd", word) for word in packet[:2]] + [(4, "cmd", status)])
    assert not block.config.symmetric and block.report_lines()[0] == "90011000 00000002", block.report_lines()
    block = range_run([(2, "cmd", word) for word in packet[:2]] + [(10, "fab_reset", 0x10), (10, "cmd", packet[2])])
    assert not block.config.symmetric and not block.report_lines(), block.report_lines()

    # a word of an unknown address gives error code 3, and the bit beside it
    # is still applied
    block = range_run([(2, "cmd", word) for word in range_packet(0x12, 1, [model.config_word(9, 0)])])
    assert block.config.symmetric and block.report_lines() == ["90011200 00000003"], block.report_lines()

    # a core reset returns the bit to 0
    block = range_run([(2, "cmd", word) for word in range_packet(0x13, 1)] + [(20, "core_reset", 0x40)])
    assert not block.config.symmetric and block.switches == [1.5], block.switches


class FixedValues(model.Block):
    # the frame of clip_run with the scaled values given, eight header symbols
    # and two data symbols
    values = [-129, -128, -127, 127, 128, -128, 0, 3, -128, -140]

    def frame_values(self, attempt, offsets):
        last = len(self.values) - 1
        return [(value, int(n == 0), int(n < 8), int(n == last)) for n, value in enumerate(self.values)]


def frame_bytes(block):
    return [line.split()[1] for line in block.symbols if not line.startswith("cut")]


def test_range_of_each_symbol():
    # set before the frame, the range leaves -128 and below as 0x81 and
    # counts them as saturated
    statuses = [(0x50, 740), (0x51, 912), (0x52, 1150)]
    setting = [(3, "cmd", word) for word in range_packet(0x43, 1)]
    block = clip_run(statuses, extra=setting, block_class=FixedValues)
    assert all(value >= 0 for value, note in block.margins), block.margins
    assert frame_bytes(block) == ["81", "81", "81", "7f", "7f", "81", "00", "03", "81", "81"], block.symbols
    assert status_fields(block) == {0x50: (0, 0), 0x51: (4, 0), 0x52: (2, 0)}, status_fields(block)

    # set at chip 912, between the header and the data, it applies to the data
    # symbols alone, which an attempt accepted before keeps no copy of
    switch = [(1824, "cmd", word) for word in range_packet(0x43, 1)]
    block = clip_run(statuses[:1] + [(0x51, 920), (0x52, 1150)], extra=switch, block_class=FixedValues)
    assert all(value >= 0 for value, note in block.margins), block.margins
    assert frame_bytes(block) == ["80", "80", "81", "7f", "7f", "80", "00", "03", "81", "81"], block.symbols
    assert status_fields(block) == {0x50: (0, 0), 0x51: (2, 0), 0x52: (2, 0)}, status_fields(block)

    # a change within GUARD chips of a symbol at -128 or below has no sure
    # outcome
    block = clip_run(statuses[:1], extra=[(1920, "cmd", word) for word in range_packet(0x43, 1)],
                     block_class=FixedValues)
    notes = [note for value, note in block.margins if value < 0]
    assert notes and all(note.startswith("range change") for note in notes), block.margins
    assert any("due at 975.5" in note for note in notes), notes


class AboveRange(FixedValues):
    values = [-127, 0, 5, 127, 128, -100, 0, 3, -128, -140]


def test_range_change_near_other_symbols():
    # a change at chip 830, among header symbols above -128, has a sure outcome
    block = clip_run([(0x50, 740)], extra=[(1660, "cmd", word) for word in range_packet(0x43, 1)],
                     block_class=AboveRange)
    assert all(value >= 0 for value, note in block.margins), block.margins
    assert frame_bytes(block) == ["81", "00", "05", "7f", "7f", "9c", "00", "03", "81", "81"], block.symbols


def test_range_after_core_reset():
    # The decoder takes no symbol from chip 800, so the output queue fills
    # with the first header symbols, and the reset at chip 880 cuts the frame.
    # The symbols after the cut are listed in the range in force at the reset,
    # those that were due may have entered the queue up to the reset, and the
    # range is 0 afterwards.
    setting = [(3, "cmd", word) for word in range_packet(0x43, 1)]
    block = clip_run([(0x50, 740)], extra=setting + [(1600, "ready", 0), (1760, "core_reset", 0x40)],
                     block_class=FixedValues)
    assert all(value >= 0 for value, note in block.margins), block.margins
    assert frame_bytes(block) == ["81", "81", "81", "7f", "7f", "81", "00", "03", "81", "81"], block.symbols
    assert block.symbols[-1] == "cut 0" and not block.config.symmetric
    assert block.ranged == [(819.5, 819.5), (823.5, 823.5), (839.5, 879.5)], block.ranged


def quiet_run(pause):
    # noise only, an attempt at window 100 taken at chip 710 with all its
    # samples stored, and a pause of the given length after that instant
    rng = np.random.default_rng(7)
    samples = rng.integers(-16, 16, (2000, 4))
    events = [(2, "cmd", word) for word in [model.header_word(model.CMD_CONFIG, 1, 0x40), model.config_word(0, 255)]]
    events += [(1420, "cmd", word) for word in model.attempt_words(0x42, 100, 1, 256, 0x2B0F00FF0F1, 0x1F3C5A96E01,
                                                                   0x5A5A, 0x0F0F)]
    events += [(1421, "pause", pause), (1900, "end", 0)]
    return model.Block(samples, events).run()


def detection_cycles(block):
    return [words[6] for tau, words in block.reports if words[0] >> 27 & 0xF == model.RPT_DETECT]


def test_quiet_segment_count():
    block = quiet_run(224 * model.CHIP_CYCLES)
    assert all(value >= model.GUARD for value, note in block.margins), block.margins
    assert detection_cycles(block) == [512 * 29 + 8 + 40], detection_cycles(block)

    # a pause that ends well before the segment leaves the count open
    block = quiet_run(100 * model.CHIP_CYCLES)
    assert all(value >= model.GUARD for value, note in block.margins), block.margins
    assert detection_cycles(block) == [None], detection_cycles(block)

    # a pause that ends within GUARD chips of the segment's end is no sure
    # outcome
    block = quiet_run(170 * model.CHIP_CYCLES)
    assert any(value < model.GUARD and "in a pause" in note for value, note in block.margins), block.margins


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    for name, function in tests:
        function()
    print(f"{len(tests)} model tests passed")


if __name__ == "__main__":
    main()
