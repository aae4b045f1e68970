import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import each_model as model  # noqa: E402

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


def reference_chips(lc, si, sq, mask, count):
    long_code = Register(LONG_CODE, lc)
    short_i = Register(SHORT_I, si)
    short_q = Register(SHORT_Q, sq)
    mask_bits = [(mask >> k) & 1 for k in range(42)]
    chips = []
    for _ in range(count):
        long_bit = 0
        for bit, selected in zip(long_code.bits, mask_bits):
            long_bit ^= bit & selected
        chips.append((1 - 2 * (long_bit ^ short_i.bits[14]), 1 - 2 * (long_bit ^ short_q.bits[14])))
        long_code.step()
        short_i.step()
        short_q.step()
    return chips


def test_taps():
    assert model.SI_TAPS == 0x23A1
    assert model.SQ_TAPS == 0x1C79
    register = Register(LONG_CODE, 1 << 41)
    register.step()
    assert model.LC_TAPS == register.value()


def test_short_code_period():
    for taps in (model.SI_TAPS, model.SQ_TAPS):
        state = 1
        for step in range(1, 32768):
            state = model.galois_step(state, 15, taps)
            if state == 1:
                break
        assert step == 32767


def test_first_chips():
    state = model.galois_step(1, 15, model.SI_TAPS)
    for _ in range(13):
        state = model.galois_step(state, 15, model.SI_TAPS)
    assert state == 1 << 14
    assert model.galois_step(state, 15, model.SI_TAPS) == 0x23A1

    for lc, si, sq, mask in [(1, 1, 1, (1 << 42) - 1),
                             (0x2A5A5A5A5A5, 0x1234, 0x7FFF, 0x155555AAAAA),
                             (0x3FFFFFFFFFF, 0x4000, 0x0001, 0x00000000001)]:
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


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    for name, function in tests:
        function()
    print(f"{len(tests)} model tests passed")


if __name__ == "__main__":
    main()
