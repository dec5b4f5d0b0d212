import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.dmsc import (  # noqa: E402
    DROPPED, EOL_ERR, REG_CTRL, REG_FRAME_SIZE, REG_GAIN, REG_LAMBDA, SOF_EARLY, Config)

REG_ID = 0x00
REG_APPLY = 0x10
REG_STATUS = 0x14
ID_VALUE = 0x444D5343
STATUS_BIT = {SOF_EARLY: 1, EOL_ERR: 2, DROPPED: 4}
UNLISTED = [0x18, 0x1C, 0x20, 0x30, 0x3C, 0x80, 0xA4, 0xC0, 0xFC]
ORDINARY_LATENCY = 1
HANDSHAKE_LATENCY = 3


def pack(cfg):
    """Bits of the set as the RTL holds it: gains 15..0, lambda, width and height in tiles, enable."""
    value = 0
    for band in reversed(range(16)):
        value = (value << 16) | cfg.gains[band]
    value = (value << 32) | cfg.lam
    value = (value << 10) | (cfg.width // 4)
    value = (value << 10) | (cfg.height // 4)
    return (value << 1) | cfg.enable


class Script:
    def __init__(self):
        self.lines = []
        self.regs = {}

    def add(self, *fields):
        self.lines.append(" ".join(str(field) for field in fields))

    def write(self, address, value, latency=ORDINARY_LATENCY):
        self.add("write", f"{address:x}", f"{value:x}")
        if latency is not None:
            self.add("latency_max", latency)
        if address & 0xFC not in (REG_APPLY, REG_STATUS):
            self.regs.pop(address & 0xFC, None)
            self.regs[address & 0xFC] = value

    def read(self, address, value):
        self.add("read", f"{address:x}", f"{value:x}")
        self.add("latency_max", ORDINARY_LATENCY)

    def config(self):
        return Config.from_registers(self.regs)

    def read_all(self, busy=0, status=0):
        cfg = self.config()
        self.read(REG_ID, ID_VALUE)
        self.read(REG_CTRL, cfg.enable)
        self.read(REG_FRAME_SIZE, (cfg.height << 16) | cfg.width)
        self.read(REG_LAMBDA, cfg.lam)
        self.read(REG_APPLY, busy)
        self.read(REG_STATUS, status)
        for band in range(16):
            self.read(REG_GAIN + 4 * band, cfg.gains[band])
        for address in UNLISTED:
            self.read(address, 0)

    def apply(self, held=False):
        self.write(REG_APPLY, 1, latency=None)
        self.add("latency_min" if held else "latency_max", HANDSHAKE_LATENCY if held else ORDINARY_LATENCY)

    def sets(self, pending, active):
        self.add("pending", f"{pack(pending):x}")
        self.add("active", f"{pack(active):x}")

    def frame(self, rng, width, height, count=None, start=0, bad_tlast=None):
        beats = [(int(rng.integers(1 << 16)), int(y == 0 and x == 0), int(x == width - 1))
                 for y in range(height) for x in range(width)]
        if bad_tlast is not None:
            data, user, last = beats[bad_tlast]
            beats[bad_tlast] = (data, user, 1 - last)
        for data, user, last in beats[start:count]:
            self.add("beat", f"{data:x}", user, last)


def build(seed):
    rng = np.random.default_rng(seed)
    script = Script()
    default = Config()

    # Defaults after power-up
    script.add("release", 3)
    script.add("wait_reg", 5)
    script.read_all()
    script.sets(default, default)

    # Every register, with limits, ignored addresses and ignored low address bits
    for value in [0x0000_0000, 0x0FFF_0FFF, 0x0003_000F, 0x0801_0801, 0x0013_0027, 0x0440_0800]:
        script.write(REG_FRAME_SIZE, value)
        script.read(REG_FRAME_SIZE, (script.config().height << 16) | script.config().width)
    for address in UNLISTED:
        script.write(address, int(rng.integers(1 << 32)))
    script.write(REG_CTRL, 0xFFFF_FFFE)
    script.write(REG_CTRL | 3, 0x0000_0001)
    script.write(REG_LAMBDA | 1, int(rng.integers(1 << 32)))
    script.write(REG_LAMBDA, int(rng.integers(1 << 32)))
    for band in range(16):
        script.write(REG_GAIN + 4 * band + band % 4, int(rng.integers(1 << 32)))
    script.write(REG_FRAME_SIZE, (8 << 16) | 16)
    script.read_all()

    # Apply, and an APPLY write of 0
    script.apply()
    script.read(REG_APPLY, 1)
    script.add("wait_idle")
    script.add("wait_clk", 4)
    first = script.config()
    script.sets(first, first)
    script.write(REG_GAIN, 0x1234)
    script.write(REG_APPLY, 0)
    script.add("wait_reg", 20)
    script.sets(first, first)

    # Apply held behind an unfinished handshake
    script.apply()
    script.write(REG_GAIN + 4, 0x2345)
    script.apply(held=True)
    script.add("wait_idle")
    script.add("wait_clk", 4)
    second = script.config()
    script.sets(second, second)

    # Status events, read and cleared
    script.write(REG_CTRL, 1)
    script.write(REG_FRAME_SIZE, (8 << 16) | 16)
    script.apply()
    script.add("wait_idle")
    script.add("beat", "abcd", 0, 0)
    script.add("wait_clk", 10)
    script.read(REG_STATUS, STATUS_BIT[DROPPED])
    script.write(REG_STATUS, STATUS_BIT[DROPPED], latency=None)
    script.add("latency_min", HANDSHAKE_LATENCY)
    script.read(REG_STATUS, 0)
    script.frame(rng, 16, 8, bad_tlast=37)
    script.add("wait_frames_done")
    script.read(REG_STATUS, STATUS_BIT[EOL_ERR])
    script.frame(rng, 16, 8, count=21)
    script.frame(rng, 16, 8)
    script.add("wait_frames_done")
    script.read(REG_STATUS, STATUS_BIT[EOL_ERR] | STATUS_BIT[SOF_EARLY])
    script.write(REG_STATUS, STATUS_BIT[SOF_EARLY], latency=None)
    script.read(REG_STATUS, STATUS_BIT[EOL_ERR])
    script.write(REG_STATUS, 7, latency=None)
    script.read(REG_STATUS, 0)
    script.write(REG_STATUS, 0)

    # Enable off while idle, then on
    script.write(REG_CTRL, 0)
    script.apply()
    script.add("wait_idle")
    script.add("tready", 0)
    script.sets(script.config(), script.config())
    script.write(REG_CTRL, 1)
    script.apply()
    script.add("wait_idle")
    script.add("tready", 1)

    # A set applied during a frame waits for the frame's end
    running = script.config()
    script.frame(rng, 16, 8, count=40)
    script.write(REG_CTRL, 0)
    script.write(REG_LAMBDA, 0x5A5A_A5A5)
    script.apply()
    script.add("wait_idle")
    script.add("wait_clk", 8)
    stopped = script.config()
    script.sets(stopped, running)
    script.frame(rng, 16, 8, start=40)
    script.add("beat", "5555", 1, 0)
    script.add("wait_clk", 2000)
    script.add("idle", 1)
    script.sets(stopped, stopped)
    script.add("tready", 0)
    script.write(REG_CTRL, 1)
    script.apply()
    script.add("wait_idle")
    script.add("wait_clk", 4)
    script.add("idle", 0)
    script.frame(rng, 16, 8, start=1)
    script.add("wait_frames_done")
    script.add("tready", 1)

    # Apply while the core is in reset is acknowledged at once and replayed
    script.add("core_reset_on")
    script.add("wait_reg", 4)
    script.write(REG_GAIN + 8, 0x0ABC)
    script.apply()
    script.read(REG_APPLY, 1)
    script.write(REG_STATUS, 7)
    script.add("core_reset_off")
    script.add("wait_reg", 4)
    script.add("wait_idle")
    script.add("wait_clk", 4)
    replayed = script.config()
    script.sets(replayed, replayed)
    script.read(REG_STATUS, 0)

    # Short core reset replays the last applied set
    script.add("core_reset", 1)
    script.add("wait_reg", 4)
    script.add("wait_idle")
    script.add("wait_clk", 4)
    script.sets(replayed, replayed)

    # Core reset during a transfer
    script.write(REG_GAIN + 12, 0x0DEF)
    script.apply()
    script.add("core_reset", 2)
    script.add("wait_reg", 4)
    script.add("wait_idle")
    script.add("wait_clk", 4)
    interrupted = script.config()
    script.sets(interrupted, interrupted)

    # Register reset keeps the core's sets and status, then a core reset finds no valid set
    script.add("beat", "1111", 0, 0)
    script.add("wait_clk", 10)
    script.add("reg_reset", 3)
    script.regs = {}
    script.add("wait_reg", 5)
    script.read_all(status=STATUS_BIT[DROPPED])
    script.sets(interrupted, interrupted)
    script.add("core_reset", 3)
    script.add("wait_reg", 20)
    script.read(REG_APPLY, 0)
    script.sets(default, default)
    script.read(REG_STATUS, 0)
    script.write(REG_FRAME_SIZE, (8 << 16) | 16)
    script.apply()
    script.add("wait_idle")
    script.add("wait_clk", 4)
    script.sets(script.config(), script.config())
    return script.lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("script", type=Path)
    parser.add_argument("--seed", type=int, default=21)
    args = parser.parse_args()
    args.script.parent.mkdir(parents=True, exist_ok=True)
    args.script.write_text("\n".join(build(args.seed)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
