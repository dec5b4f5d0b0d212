import argparse
import os
import sys
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.dmsc import Config, coefficients, gain, guide, pack_pixel, process_frame  # noqa: E402

# CASES
# Width, height, lambda, percentage of clocks without an advance, scene and seed.
CASES = [
    (64, 16, 0x00010000, 0, "scene", 1),
    (16, 8, 0x00000000, 25, "noise", 2),
    (2048, 8, 0xFFFFFFFF, 5, "scene", 3),
    (64, 16, 0x00000100, 10, "dominant", 4),
    (16, 8, 0x00000000, 0, "flat", 5),
    (48, 32, 0x00400000, 15, "noise", 6),
    (64, 16, 0x00000010, 0, "steps", 7),
    (16, 2048, 0x00001000, 5, "scene", 8),
]


def scene(rng, height, width):
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    band = 4 * (np.arange(height) % 4)[:, None] + (np.arange(width) % 4)[None, :]
    response = rng.uniform(0.3, 1.3, 16)
    light = 0.55 + 0.45 * np.sin(x / rng.uniform(5, 40) + rng.uniform(0, 6)) * np.cos(y / rng.uniform(3, 12))
    value = 30000 * light * response[band] + rng.normal(0, 400, (height, width))
    value = np.clip(np.rint(value), 0, 65535).astype(np.int64)
    spots = rng.integers(0, height * width, max(2, height * width // 50))
    value.flat[spots[::2]] = 65535
    value.flat[spots[1::2]] = 0
    return value


def raw_frame(kind, rng, height, width):
    if kind == "scene":
        return scene(rng, height, width)
    if kind == "noise":
        return rng.integers(0, 65536, (height, width))
    if kind == "flat":
        return np.full((height, width), int(rng.integers(0, 65536)), dtype=np.int64)
    if kind == "dominant":
        # One band carries most of the signal, which drives a to its limit
        value = rng.integers(0, 2000, (height, width))
        value[1::4, 2::4] = rng.integers(0, 65536, (height // 4, width // 4))
        return value
    if kind == "steps":
        value = np.where((np.arange(width)[None, :] // 6 + np.arange(height)[:, None] // 5) % 2, 60000, 3000)
        return value + rng.integers(0, 50, (height, width))
    raise ValueError(kind)


def gains(kind, rng):
    if kind == "flat":
        return [0x1000] * 16
    values = [int(v) for v in rng.integers(0x0400, 0x3000, 16)]
    if kind == "noise":
        values[int(rng.integers(0, 16))] = 0xFFFF
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = [str(len(CASES))]
    for width, height, lam, stall, kind, seed in CASES:
        rng = np.random.default_rng(seed)
        cfg = Config(gains=gains(kind, rng), lam=lam, width=width, height=height)
        raw = raw_frame(kind, rng, height, width)
        I = gain(raw, cfg)
        G = guide(I)
        out = process_frame(raw, cfg)
        a, _ = coefficients(I, G, lam)
        print(f"{width} x {height} {kind}: a = 0 at {np.count_nonzero(a == 0)}, "
              f"a = 8191 at {np.count_nonzero(a == 8191)} of {a.size} sites")
        lines.append(f"{width} {height} {lam:08x} {stall}")
        lines.extend(f"{v:04x}" for v in I.flatten().tolist())
        lines.extend(f"{v:04x}" for v in G.flatten().tolist())
        lines.extend(f"{pack_pixel(out[y, x]):064x}" for y in range(height) for x in range(width))
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
