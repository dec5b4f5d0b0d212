import os
import sys
import traceback
from pathlib import Path

# Keep BLAS to one thread, the model makes no matrix products
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import dmsc  # noqa: E402

RNG_SEED = 20240611


# HELPERS

def own_band_values(out):
    height, width = out.shape[:2]
    y, x = np.indices((height, width))
    return out[y, x, 4 * (y % 4) + (x % 4)]


def run_chain(raw, cfg):
    I = dmsc.gain(raw, cfg)
    G = dmsc.guide(I)
    a, d = dmsc.coefficients(I, G, cfg.lam)
    return I, G, a, d, dmsc.interpolate(a, d, G)


def tile_checker(height, width):
    y, x = np.indices((height, width))
    return ((y // 4 + x // 4) % 2).astype(np.int64)


def scalar_chain(I, lam):
    height, width = len(I), len(I[0])
    tiles, columns = height // 4, width // 4
    w = (1, 2, 2, 2, 1)

    def sample(y, x):
        y = -y if y < 0 else (y - 4 if y >= height else y)
        x = x + 4 if x < 0 else (x - 4 if x >= width else x)
        return I[y][x]

    G = [[(sum(w[i + 2] * w[j + 2] * sample(y + i, x + j)
               for i in range(-2, 3) for j in range(-2, 3)) + 32) >> 6
          for x in range(width)] for y in range(height)]

    a = np.zeros((tiles, columns, 4, 4), dtype=np.int64)
    d = np.zeros_like(a)
    for t in range(tiles):
        for c in range(columns):
            for p in range(4):
                for q in range(4):
                    sites = [(4 * min(max(tt, 0), tiles - 1) + p, 4 * min(max(cc, 0), columns - 1) + q)
                             for tt in (t - 1, t, t + 1) for cc in (c - 1, c, c + 1)]
                    s_i = sum(I[y][x] for y, x in sites)
                    s_g = sum(G[y][x] for y, x in sites)
                    s_ig = sum(I[y][x] * G[y][x] for y, x in sites)
                    s_gg = sum(G[y][x] ** 2 for y, x in sites)
                    N = 9 * s_ig - s_i * s_g
                    M = 9 * s_gg - s_g * s_g + lam
                    if N <= 0 or M == 0:
                        value = 0
                    elif N >= 4 * M:
                        value = 8191
                    else:
                        value = N * 2048 // M
                    y, x = 4 * t + p, 4 * c + q
                    a[t, c, p, q] = value
                    d[t, c, p, q] = I[y][x] - ((value * G[y][x] + 1024) >> 11)

    def corner(position, last):
        if position < 0:
            return 0, 0
        if position >> 2 >= last:
            return last, 0
        return position >> 2, position & 3

    out = np.zeros((height, width, 16), dtype=np.int64)
    for y in range(height):
        for x in range(width):
            for p in range(4):
                t0, fy = corner(y - p, tiles - 1)
                for q in range(4):
                    c0, fx = corner(x - q, columns - 1)
                    A = Dd = 0
                    for dy, wy in ((0, 4 - fy), (1, fy)):
                        for dx, wx in ((0, 4 - fx), (1, fx)):
                            if wy * wx:
                                A += wy * wx * a[t0 + dy, c0 + dx, p, q]
                                Dd += wy * wx * d[t0 + dy, c0 + dx, p, q]
                    value = ((A * G[y][x] + 16384) >> 15) + ((Dd + 8) >> 4)
                    out[y, x, 4 * p + q] = min(max(value, 0), 65535)
    return np.array(G), a, d, out


def beat_list(samples, first_user=True, tlast_width=None):
    beats = []
    for index, value in enumerate(samples):
        last = tlast_width is not None and index % tlast_width == tlast_width - 1
        beats.append((int(value), int(first_user and index == 0), int(last)))
    return beats


# CHECKS

def check_own_site():
    rng = np.random.default_rng(RNG_SEED)
    frames = []
    for height, width in ((8, 16), (16, 32), (32, 64), (12, 20)):
        gains = rng.integers(0, 0x4000, 16).tolist()
        lam = int(rng.choice([0, 1, 0x10000, 0xFFFFFFFF]))
        frames.append((rng.integers(0, 65536, (height, width)), dmsc.Config(gains, lam, width, height)))
        sparse = np.where(rng.random((height, width)) < 0.5, 0, 65535)
        frames.append((sparse, dmsc.Config(width=width, height=height, lam=0)))

    # Extreme residuals
    checker = tile_checker(32, 64)
    band0 = (np.indices((32, 64)) % 4 == 0).all(axis=0)
    steep = np.where(band0, 65535 * checker, 65535)
    opposed = np.where(band0, 65535 * checker, 65535 * (1 - checker))
    frames.append((steep, dmsc.Config(width=64, height=32)))
    frames.append((opposed, dmsc.Config(width=64, height=32)))

    d_low = d_high = 0
    a_values = set()
    for raw, cfg in frames:
        I, G, a, d, out = run_chain(raw, cfg)
        assert np.array_equal(own_band_values(out), I), f"own-site mismatch for {raw.shape}"
        assert d.min() >= -262140 and d.max() <= 65535, "d outside [-262140, 65535]"
        d_low = min(d_low, int(d.min()))
        d_high = max(d_high, int(d.max()))
        a_values.update(np.unique(a).tolist())

    assert d_low < -240000 and d_high == 65535, f"d range {d_low}..{d_high} misses the limits"
    assert 0 in a_values and 8191 in a_values


def check_scalar_transcription():
    rng = np.random.default_rng(RNG_SEED + 1)
    for height, width, lam in ((8, 16, 0), (12, 20, 0x10000), (16, 24, 12345678)):
        gains = rng.integers(0x800, 0x3000, 16).tolist()
        cfg = dmsc.Config(gains, lam, width, height)
        raw = rng.integers(0, 65536, (height, width))
        raw[rng.random((height, width)) < 0.2] = 0
        I, G, a, d, out = run_chain(raw, cfg)
        expected_G, expected_a, expected_d, expected_out = scalar_chain(I.tolist(), lam)
        assert np.array_equal(G, expected_G), "guide differs from the scalar chain"
        assert np.array_equal(a, expected_a), "a differs from the scalar chain"
        assert np.array_equal(d, expected_d), "d differs from the scalar chain"
        assert np.array_equal(out, expected_out), "output differs from the scalar chain"
        assert np.array_equal(dmsc.process_frame(raw, cfg), out)


def check_constant_frame():
    for value in (0, 1, 4097, 65534, 65535):
        for height, width in ((8, 16), (24, 40)):
            raw = np.full((height, width), value)
            out = dmsc.process_frame(raw, dmsc.Config(width=width, height=height))
            assert (out == value).all(), f"constant {value} not kept"


def check_gain():
    cfg = dmsc.Config(width=16, height=8)
    raw = np.zeros((8, 16), dtype=np.int64)
    cases = [
        (0, 0, 1, 0x800, 1),        # 0.5 rounds up
        (0, 1, 1, 0x7FF, 0),
        (1, 2, 3, 0x800, 2),        # 1.5 rounds up
        (1, 3, 5, 0x800, 3),        # 2.5 rounds up
        (2, 0, 0x8000, 0x2000, 65535),
        (2, 1, 0x7FFF, 0x2000, 65534),
        (3, 3, 65535, 0xFFFF, 65535),
        (3, 2, 1000, 0x1000, 1000),
    ]
    for p, q, sample, band_gain, _ in cases:
        cfg.gains[4 * p + q] = band_gain
        raw[4 + p, 12 + q] = sample
    I = dmsc.gain(raw, cfg)
    for p, q, sample, band_gain, expected in cases:
        assert I[4 + p, 12 + q] == expected, f"gain {band_gain:#x} on {sample} gave {I[4 + p, 12 + q]}"
    assert I.max() <= 65535


def check_guide_edges():
    # Rows 0 and 1 by hand, column weights sum to 8
    rows = np.array([100, 1000, 10000, 7, 3, 5, 11, 13])
    I = np.repeat(rows[:, None], 16, axis=1)
    G = dmsc.guide(I)
    assert G[0, 5] == (8 * (2 * 100 + 4 * 1000 + 2 * 10000) + 32) >> 6 == 3025
    assert G[1, 9] == (8 * (2 * 100 + 3 * 1000 + 2 * 10000 + 7) + 32) >> 6 == 2901

    # Left, right and bottom keep the phase
    rng = np.random.default_rng(RNG_SEED + 2)
    pattern = rng.integers(0, 65536, (4, 4))
    I = np.tile(pattern, (4, 6))
    weights = np.outer([1, 2, 2, 2, 1], [1, 2, 2, 2, 1])
    periodic = np.array([[(sum(weights[i, j] * pattern[(p + i - 2) % 4, (q + j - 2) % 4]
                                for i in range(5) for j in range(5)) + 32) >> 6
                          for q in range(4)] for p in range(4)])
    G = dmsc.guide(I)
    assert np.array_equal(G[2:], np.tile(periodic, (4, 6))[2:]), "phase-keeping edges differ"


def check_divide():
    M = np.array([1, 1000, 123457, 1 << 39, 5, 5, 7, 0, 0, 1000])
    N = np.array([4, 4000, 4 * 123457 + 9, 1 << 41, 0, -3, 27, 5, -5, 3999])
    expected = [8191, 8191, 8191, 8191, 0, 0, 27 * 2048 // 7, 0, 0, 3999 * 2048 // 1000]
    assert dmsc.divide(N, M).tolist() == expected

    rng = np.random.default_rng(RNG_SEED + 3)
    G = rng.integers(0, 16000, (8, 16))
    a, _ = dmsc.coefficients(4 * G, G, 0)
    assert (a == 8191).all(), "N = 4M must give 8191"
    a, _ = dmsc.coefficients(2 * G + 5, G, 0)
    assert (a == 4096).all(), "N = 2M must give 2.0"
    a, _ = dmsc.coefficients(65535 - G, G, 0)
    assert (a == 0).all(), "N < 0 must give 0"
    a, _ = dmsc.coefficients(G, np.full((8, 16), 777), 0)
    assert (a == 0).all(), "M = 0 must give 0"


def check_stream():
    width, height = 16, 8
    length = width * height
    rng = np.random.default_rng(RNG_SEED + 4)
    first = rng.integers(1, 65536, length)
    second = rng.integers(1, 65536, length)

    frames, status = dmsc.frames_from_stream(beat_list(first, tlast_width=width), width, height)
    assert status == set() and len(frames) == 1
    assert np.array_equal(frames[0], first.reshape(height, width))

    # Samples before the first tuser
    beats = beat_list([9, 8, 7], first_user=False, tlast_width=width) + beat_list(first, tlast_width=width)
    frames, status = dmsc.frames_from_stream(beats, width, height)
    assert status == {dmsc.DROPPED} and len(frames) == 1
    assert np.array_equal(frames[0], first.reshape(height, width))

    # Samples after the last frame
    beats = beat_list(first, tlast_width=width) + beat_list([4, 5], first_user=False)
    frames, status = dmsc.frames_from_stream(beats, width, height)
    assert status == {dmsc.DROPPED} and len(frames) == 1

    # Misplaced tlast
    beats = beat_list(first, tlast_width=width)
    beats[20] = (beats[20][0], 0, 1)
    beats[31] = (beats[31][0], 0, 0)
    frames, status = dmsc.frames_from_stream(beats, width, height)
    assert status == {dmsc.EOL_ERR} and len(frames) == 1
    assert np.array_equal(frames[0], first.reshape(height, width))

    # Mid-frame tuser
    beats = beat_list(first[:50], tlast_width=width) + beat_list(second, tlast_width=width)
    frames, status = dmsc.frames_from_stream(beats, width, height)
    assert status == {dmsc.SOF_EARLY} and len(frames) == 2
    cut = np.zeros(length, dtype=np.int64)
    cut[:50] = first[:50]
    assert np.array_equal(frames[0], cut.reshape(height, width))
    assert np.array_equal(frames[1], second.reshape(height, width))

    # All together, with a trailing incomplete frame left out
    beats = (beat_list([1, 2], first_user=False) + beat_list(first[:70], tlast_width=width)
             + beat_list(second, tlast_width=width) + beat_list([3], first_user=False)
             + beat_list(first[:10], tlast_width=width))
    beats[5] = (beats[5][0], 0, 1)
    frames, status = dmsc.frames_from_stream(beats, width, height)
    assert status == {dmsc.DROPPED, dmsc.SOF_EARLY, dmsc.EOL_ERR} and len(frames) == 2
    cut = np.zeros(length, dtype=np.int64)
    cut[:70] = first[:70]
    assert np.array_equal(frames[0], cut.reshape(height, width))
    assert np.array_equal(frames[1], second.reshape(height, width))


def check_registers():
    cfg = dmsc.Config.from_registers({0x08: (5 << 16) | 4095, 0x0C: 7, 0x04: 0, 0x40: 0x12345, 0x7C: 0x800})
    assert (cfg.width, cfg.height, cfg.lam, cfg.enable) == (2048, 8, 7, 0)
    assert cfg.gains[0] == 0x2345 and cfg.gains[15] == 0x800 and cfg.gains[1] == 0x1000
    cfg = dmsc.Config.from_registers({0x08: (2047 << 16) | 15})
    assert (cfg.width, cfg.height) == (16, 2044)
    assert dmsc.Config().gains == [0x1000] * 16 and dmsc.Config().lam == 0x10000

    word = dmsc.pack_pixel(np.arange(16) * 4096 + 1)
    assert word & 0xFFFF == 1 and (word >> 240) == 15 * 4096 + 1


# MAIN

def main():
    checks = [check_own_site, check_scalar_transcription, check_constant_frame, check_gain,
              check_guide_edges, check_divide, check_stream, check_registers]
    failed = []
    for check in checks:
        try:
            check()
            print(f"pass {check.__name__}")
        except Exception:
            failed.append(check.__name__)
            print(f"FAIL {check.__name__}")
            traceback.print_exc()
    print(f"{len(checks) - len(failed)} of {len(checks)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
