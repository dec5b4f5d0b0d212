import argparse
import json
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.dmsc import (  # noqa: E402
    DROPPED, EOL_ERR, REG_CTRL, REG_FRAME_SIZE, REG_GAIN, REG_LAMBDA, SOF_EARLY, Config,
    frames_from_stream, gain, guide, process_frame)

G = 64
PAD_ROWS = 10
LAUNCH_OFFSET = 13    # advances from a position's FIFO pop to its load into the partitions
SKID_OFFSET = 30      # advances from a position's FIFO pop to the skid write of its output pixel
STATUS_BIT = {SOF_EARLY: 1, EOL_ERR: 2, DROPPED: 4}

CASES = {
    "edges_64x16": dict(width=64, height=16, frames=3, seed=11, gap=0.0, ready=100, full_rate=True),
    "edges_2048x8": dict(width=2048, height=8, frames=2, seed=12, gap=0.0, ready=100, full_rate=True),
    "min_16x8": dict(width=16, height=8, frames=3, seed=13, gap=0.0, ready=100, full_rate=True),
    "skid_64x16": dict(width=64, height=16, frames=3, seed=14, gap=0.3, ready=40, full_rate=False),
    "skid_2048x8": dict(width=2048, height=8, frames=1, seed=15, gap=0.05, ready=70, full_rate=False),
    "errors_32x8": dict(width=32, height=8, frames=0, seed=16, gap=0.1, ready=60, full_rate=False, errors=True),
    "stray_16x8": dict(width=16, height=8, frames=4, seed=18, gap=0.0, ready=100, full_rate=True, stray=True),
    "starved_64x16": dict(width=64, height=16, frames=2, seed=20, gap=0.0, ready=100, full_rate=False, starve=80),
    "sensor_2048x1088": dict(width=2048, height=1088, frames=1, seed=17, gap=0.0, ready=100, full_rate=True,
                             stub=False),
}


def case_config(rng, width, height):
    gains = [int(value) for value in rng.integers(0x0400, 0x2800, 16)]
    gains[int(rng.integers(16))] = 0xFFFF
    gains[int(rng.integers(16))] = 0
    regs = {REG_CTRL: 1, REG_FRAME_SIZE: (height << 16) | width, REG_LAMBDA: int(rng.integers(0, 1 << 32))}
    for band, value in enumerate(gains):
        regs[REG_GAIN + 4 * band] = value
    return regs


def frame_beats(raw):
    height, width = raw.shape
    return [(int(raw[y, x]), int(y == 0 and x == 0), int(x == width - 1))
            for y in range(height) for x in range(width)]


def random_frame(rng, width, height):
    return rng.integers(0, 1 << 16, (height, width))


def error_stream(rng, width, height):
    """Complete frames with dropped samples, early frame starts and tlast errors between them."""
    beats = [(int(v), 0, 0) for v in rng.integers(0, 1 << 16, 5)]
    beats += frame_beats(random_frame(rng, width, height))

    # Wrong tlast inside a line and a missing one at a line end
    frame = frame_beats(random_frame(rng, width, height))
    frame[width // 2] = (frame[width // 2][0], 0, 1)
    frame[3 * width - 1] = (frame[3 * width - 1][0], 0, 0)
    beats += frame

    beats += [(int(v), 0, int(v) & 1) for v in rng.integers(0, 1 << 16, 3)]

    # Frame cut short by the next frame start
    beats += frame_beats(random_frame(rng, width, height))[: 2 * width + 5]
    beats += frame_beats(random_frame(rng, width, height))[:width]
    beats += frame_beats(random_frame(rng, width, height))
    return beats


def generate(name, out_dir):
    case = CASES[name]
    rng = np.random.default_rng(case["seed"])
    width, height = case["width"], case["height"]
    regs = case_config(rng, width, height)
    if case.get("errors"):
        beats = error_stream(rng, width, height)
    else:
        beats = []
        for frame in range(case["frames"]):
            beats += frame_beats(random_frame(rng, width, height))
            # Samples with tuser low right after a frame's last sample wait out its padding
            if case.get("stray") and frame < case["frames"] - 1:
                beats += [(int(v), 0, 0) for v in rng.integers(0, 1 << 16, frame % 3 + 1)]

    out_dir.mkdir(parents=True, exist_ok=True)
    with open(out_dir / "config.txt", "w") as file:
        for address, value in regs.items():
            file.write(f"{address:x} {value:x}\n")
    with open(out_dir / "beats.txt", "w") as file:
        for index, (data, user, last) in enumerate(beats):
            gap = int(rng.integers(1, 6)) if rng.random() < case["gap"] else 0
            # Output row y - 10 is written during input row y. A long gap in input rows 10 and later stops the
            # output after its pixel 2 on even rows and pixel 1 on odd ones, so that m_axis_tvalid falls just
            # after a frame's first pixel or a line's last pixel has left the skid buffer.
            if case.get("starve"):
                y, x = divmod(index % (width * height), width)
                if y >= PAD_ROWS and x == SKID_OFFSET + 3 - y % 2:
                    gap = case["starve"]
            file.write(f"{gap} {data:x} {user} {last}\n")
    (out_dir / "case.json").write_text(json.dumps({"name": name, "regs": regs, "beats": beats}))
    print(f"+ready={case['ready']} +seed={case['seed']}")


class Failures:
    def __init__(self):
        self.count = 0

    def add(self, text):
        self.count += 1
        if self.count <= 20:
            print("MISMATCH", text)


def check_broadcast(log_path, cfg, frames, fails):
    width, height = cfg.width, cfg.height
    line = width + G
    frame_length = (height + PAD_ROWS) * line
    expected = []
    for raw in frames:
        I = gain(raw, cfg)
        expected.append((I, guide(I)))

    checked = {"raw": 0, "guide": 0, "out_guide": 0, "positions": 0}
    with open(log_path) as file:
        for text in file:
            advance, raw_hex, guide_hex, out_hex, col, row, last_col, last_row, lam_hex = text.split()
            position = int(advance) - LAUNCH_OFFSET
            if position < 0:
                continue
            frame, offset = divmod(position, frame_length)
            if frame >= len(frames):
                fails.add(f"advance {advance}: broadcast beyond the last frame")
                break
            y_in, x = divmod(offset, line)
            r = y_in - 2
            where = f"frame {frame} r {r} x {x}"
            if (int(col), int(row)) != (x, y_in):
                fails.add(f"{where}: position {col},{row}")
            if (int(last_col), int(last_row)) != (width // 4 - 1, height // 4 - 1):
                fails.add(f"{where}: last tiles {last_col},{last_row}")
            if int(lam_hex, 16) != cfg.lam:
                fails.add(f"{where}: lambda {lam_hex}")
            checked["positions"] += 1
            I, Gd = expected[frame]
            if 0 <= r < height and x < width:
                if int(raw_hex, 16) != I[r, x]:
                    fails.add(f"{where}: bc_raw {raw_hex} expected {I[r, x]:x}")
                if int(guide_hex, 16) != Gd[r, x]:
                    fails.add(f"{where}: bc_guide {guide_hex} expected {Gd[r, x]:x}")
                checked["raw"] += 1
                checked["guide"] += 1
            if 0 <= r - 8 < height and x < width:
                if int(out_hex, 16) != Gd[r - 8, x]:
                    fails.add(f"{where}: bc_out_guide {out_hex} expected {Gd[r - 8, x]:x}")
                checked["out_guide"] += 1
    return checked


def check_output(out_path, cfg, frames, full_rate, fails):
    width, height = cfg.width, cfg.height
    beats = []
    status = errors = quiet = None
    cover = (0, 0, 0)
    with open(out_path) as file:
        for text in file:
            fields = text.split()
            if fields[0] == "beat":
                beats.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16)))
            elif fields[0] == "status":
                status = int(fields[1])
            elif fields[0] == "cover":
                cover = tuple(int(field) for field in fields[1:])
            elif fields[0] == "errors":
                errors = int(fields[1])
            elif fields[0] == "quiet":
                quiet = int(fields[1])

    guides = [guide(gain(raw, cfg)) for raw in frames]
    if len(beats) != len(frames) * width * height:
        fails.add(f"{len(beats)} output beats for {len(frames)} frames of {width} x {height}")
    for index, (cycle, user, last, data) in enumerate(beats[: len(frames) * width * height]):
        frame, offset = divmod(index, width * height)
        y, x = divmod(offset, width)
        where = f"output frame {frame} y {y} x {x}"
        if user != int(y == 0 and x == 0) or last != int(x == width - 1):
            fails.add(f"{where}: tuser {user} tlast {last}")
        Gd = guides[frame]
        for band in range(16):
            p, q = divmod(band, 4)
            value = (data >> (16 * band)) & 0xFFFF
            want = [int(Gd[y, x]), x, y + PAD_ROWS, q][p]
            if value != want:
                fails.add(f"{where}: band {band} holds {value:x}, expected {want:x}")
                break
        if full_rate and x > 0 and cycle != beats[index - 1][0] + 1:
            fails.add(f"{where}: beat at cycle {cycle} after {beats[index - 1][0]}")
    if full_rate and cover[0]:
        fails.add(f"{cover[0]} clocks without an advance inside a frame at full rate")
    if not quiet:
        fails.add(f"{quiet} clocks checked with m_axis_tvalid low")
    return status, errors, len(beats), cover, quiet


def check_real(name, out_dir):
    case = json.loads((out_dir / "case.json").read_text())
    regs = {int(address): value for address, value in case["regs"].items()}
    cfg = Config.from_registers(regs)
    frames, _ = frames_from_stream([tuple(beat) for beat in case["beats"]], cfg.width, cfg.height)
    fails = Failures()
    lines = [line.split() for line in open(out_dir / "out.txt")]
    beats = [line for line in lines if line[0] == "beat"]
    totals = {line[0]: int(line[1]) for line in lines if line[0] in ("quiet", "errors")}
    if totals.get("errors") != 0 or not totals.get("quiet"):
        fails.add(f"bench errors {totals.get('errors')}, {totals.get('quiet')} clocks checked with m_axis_tvalid low")
    if len(beats) != len(frames) * cfg.width * cfg.height:
        fails.add(f"{len(beats)} output beats for {len(frames)} frames")
    pixels = [process_frame(raw, cfg) for raw in frames]
    for index, (_, _, cycle, user, last, data) in enumerate([["beat", ""] + beat[1:] for beat in beats]):
        frame, offset = divmod(index, cfg.width * cfg.height)
        if frame >= len(frames):
            break
        y, x = divmod(offset, cfg.width)
        if int(user) != int(y == 0 and x == 0) or int(last) != int(x == cfg.width - 1):
            fails.add(f"frame {frame} y {y} x {x}: tuser {user} tlast {last}")
        data = int(data, 16)
        for band in range(16):
            value = (data >> (16 * band)) & 0xFFFF
            if value != pixels[frame][y, x, band]:
                fails.add(f"frame {frame} y {y} x {x} band {band}: {value:x}, expected {pixels[frame][y, x, band]:x}")
    print(f"{name} with the partitions: {len(frames)} frames, {len(beats)} output beats")
    if fails.count:
        print(f"{name} with the partitions: FAIL, {fails.count} mismatches")
        return 1
    print(f"{name} with the partitions: PASS")
    return 0


def check(name, out_dir):
    case = json.loads((out_dir / "case.json").read_text())
    regs = {int(address): value for address, value in case["regs"].items()}
    cfg = Config.from_registers(regs)
    frames, status_bits = frames_from_stream([tuple(beat) for beat in case["beats"]], cfg.width, cfg.height)
    fails = Failures()

    checked = check_broadcast(out_dir / "bcast.txt", cfg, frames, fails)
    status, errors, beat_count, cover, quiet = check_output(out_dir / "out.txt", cfg, frames, CASES[name]["full_rate"], fails)
    expected_status = sum(STATUS_BIT[bit] for bit in status_bits)
    if status != expected_status:
        fails.add(f"STATUS {status}, expected {expected_status}")
    if errors != 0:
        fails.add(f"bench reported {errors} errors")

    summary = ", ".join(f"{count} {field}" for field, count in checked.items())
    print(f"{name}: {len(frames)} frames, {beat_count} output beats, broadcast checked {summary}, "
          f"status {status}")
    print(f"{name}: {cover[0]} stalled clocks in frames, skid full on {cover[1]}, FIFO full on {cover[2]}, "
          f"{quiet} clocks with m_axis_tvalid low")
    if fails.count:
        print(f"{name}: FAIL, {fails.count} mismatches")
        return 1
    print(f"{name}: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["list", "list-real", "gen", "check", "check-real"])
    parser.add_argument("name", nargs="?")
    parser.add_argument("dir", nargs="?", type=Path)
    args = parser.parse_args()
    if args.action == "list":
        print(" ".join(name for name, case in CASES.items() if case.get("stub", True)))
        return 0
    if args.action == "list-real":
        print(" ".join(CASES))
        return 0
    if args.action == "gen":
        generate(args.name, args.dir)
        return 0
    if args.action == "check-real":
        return check_real(args.name, args.dir)
    return check(args.name, args.dir)


if __name__ == "__main__":
    sys.exit(main())
