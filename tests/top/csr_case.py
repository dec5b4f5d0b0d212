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
        self.wrong = {}

    def add(self, *fields, wrong=None):
        """A line given a wrong form is changed to it in one variant of the script, which must fail."""
        if wrong is not None:
            self.wrong[len(self.lines)] = " ".join(str(field) for field in wrong)
        self.lines.append(" ".join(str(field) for field in fields))

    def variants(self):
        for index, text in self.wrong.items():
            yield self.lines[:index] + [text] + self.lines[index + 1:]

    def write(self, address, value, latency=ORDINARY_LATENCY):
        self.add("write", f"{address:x}", f"{value:x}")
        if latency is not None:
            self.add("latency_max", latency)
        if address & 0xFC not in (REG_APPLY, REG_STATUS):
            self.regs.pop(address & 0xFC, None)
            self.regs[address & 0xFC] = value

    def read(self, address, value, wrong=None):
        self.add("read", f"{address:x}", f"{value:x}",
                 wrong=None if wrong is None else ("read", f"{address:x}", f"{wrong:x}"))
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

    def sets(self, pending, active, wrong=None):
        self.add("pending", f"{pack(pending):x}", wrong=None if wrong is None else ("pending", f"{pack(wrong):x}"))
        self.add("active", f"{pack(active):x}")

    def settle(self):
        self.add("wait_idle")
        self.add("wait_clk", 4)

    def start(self):
        """Both resets released, then a 16 x 8 frame size applied."""
        self.add("release", 3)
        self.add("wait_reg", 5)
        self.write(REG_FRAME_SIZE, (8 << 16) | 16)
        self.apply()
        self.settle()
        self.sets(self.config(), self.config())

    def stray(self, rng):
        self.add("beat", f"{int(rng.integers(1 << 16)):x}", 0, 0)

    def frame(self, rng, width, height, count=None, start=0, bad_tlast=None):
        beats = [(int(rng.integers(1 << 16)), int(y == 0 and x == 0), int(x == width - 1))
                 for y in range(height) for x in range(width)]
        if bad_tlast is not None:
            data, user, last = beats[bad_tlast]
            beats[bad_tlast] = (data, user, 1 - last)
        for data, user, last in beats[start:count]:
            self.add("beat", f"{data:x}", user, last)


def registers(rng):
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
    return script


def stray_padding(rng):
    script = Script()
    script.start()

    # One sample after the last sample of a frame
    script.frame(rng, 16, 8)
    script.stray(rng)
    script.add("idle", 0)
    script.add("status_until_idle", 0, wrong=("status_until_idle", STATUS_BIT[DROPPED]))
    script.add("wait_frames_done")
    script.read(REG_STATUS, STATUS_BIT[DROPPED], wrong=0)
    script.write(REG_STATUS, STATUS_BIT[DROPPED], latency=None)
    script.read(REG_STATUS, 0)

    # Three samples and the next frame's first fill the FIFO during the padding
    script.frame(rng, 16, 8)
    for _ in range(3):
        script.stray(rng)
    script.frame(rng, 16, 8, count=1)
    script.add("tready", 0, wrong=("tready", 1))
    script.add("idle", 0)
    script.add("status_until_idle", 0)
    script.frame(rng, 16, 8, start=1)
    script.add("idle", 0, wrong=("idle", 1))
    script.add("wait_frames_done")
    script.read(REG_STATUS, STATUS_BIT[DROPPED], wrong=STATUS_BIT[DROPPED] | STATUS_BIT[SOF_EARLY])
    return script


def flags(script, rng):
    """All three status flags raised: a tlast error, an early frame start, then a stray sample."""
    script.frame(rng, 16, 8, bad_tlast=37)
    script.frame(rng, 16, 8, count=21)
    script.frame(rng, 16, 8)
    script.add("wait_frames_done")
    script.stray(rng)
    script.add("wait_clk", 10)
    script.read(REG_STATUS, 7)


def write_bits(rng):
    script = Script()
    script.start()
    applied = script.config()

    # APPLY acts on bit 0 only
    script.write(REG_GAIN + 4 * 5, 0x1357)
    changed = script.config()
    for value in [0xFFFF_FFFE, 0x0000_0002, 0x8000_0000]:
        script.write(REG_APPLY, value)
        script.add("wait_reg", 20)
        script.read(REG_APPLY, 0)
        script.sets(applied, applied, wrong=changed if value == 0xFFFF_FFFE else None)
    script.write(REG_APPLY, 0xFFFF_FFFF)
    script.read(REG_APPLY, 1)
    script.settle()
    script.sets(changed, changed)

    # STATUS acts on bits 2..0 only, and a mask of 0 does nothing
    flags(script, rng)
    script.add("write", f"{REG_STATUS:x}", "0")
    script.add("latency_max", ORDINARY_LATENCY, wrong=("latency_min", ORDINARY_LATENCY + 1))
    script.read(REG_STATUS, 7)
    script.write(REG_STATUS, 0xFFFF_FFF8)
    script.add("wait_reg", 20)
    script.read(REG_STATUS, 7, wrong=0)
    script.write(REG_STATUS, 0xFFFF_FFFC, latency=None)
    script.add("latency_min", HANDSHAKE_LATENCY)
    script.read(REG_STATUS, 3, wrong=7)
    script.write(REG_STATUS, 0xAAAA_AAA9, latency=None)
    script.read(REG_STATUS, 2)
    script.write(REG_STATUS, 0x0000_000A, latency=None)
    script.read(REG_STATUS, 0)
    return script


def status_delay(rng):
    script = Script()
    script.start()

    # Reads back to back while the core sets flags and a core reset clears them
    script.add("watch_begin", 4, wrong=("watch_begin", 3))
    for _ in range(12):
        script.add("wait_clk", int(rng.integers(0, 16)))
        script.stray(rng)
        script.add("wait_clk", int(rng.integers(40, 80)))
        script.add("core_reset", int(rng.integers(1, 4)))
        script.add("wait_clk", int(rng.integers(40, 80)))
    for _ in range(2):
        script.frame(rng, 16, 8, bad_tlast=int(rng.integers(128)))
        script.add("wait_frames_done")
        script.frame(rng, 16, 8, count=int(rng.integers(2, 100)))
        script.frame(rng, 16, 8)
        script.add("wait_frames_done")
        script.add("core_reset", 2)
        script.add("wait_clk", 60)
    script.add("watch_end")
    return script


def reg_release(rng):
    script = Script()
    script.start()
    applied = script.config()
    script.add("release_reference", 3)
    script.regs = {}

    # BUSY and STATUS in the first two cycles, and in the third
    script.stray(rng)
    script.add("wait_clk", 10)
    script.read(REG_APPLY, 0)
    script.read(REG_STATUS, STATUS_BIT[DROPPED])
    for cycle, busy, status in [(1, 1, 0), (2, 1, 0), (3, 0, STATUS_BIT[DROPPED])]:
        script.add("release_read", 3, cycle, f"{REG_APPLY:x}", busy,
                   wrong=("release_read", 3, cycle, f"{REG_APPLY:x}", 1 - busy) if cycle == 2 else None)
        script.add("seen_max", cycle - 1)
        script.add("release_read", 3, cycle, f"{REG_STATUS:x}", f"{status:x}",
                   wrong=("release_read", 3, cycle, f"{REG_STATUS:x}", STATUS_BIT[DROPPED]) if cycle == 2 else None)
        script.add("seen_max", cycle - 1)

    # APPLY started in either cycle waits for both, then sends the register-side set, now the defaults
    for cycle in [1, 2]:
        script.sets(applied, applied)
        script.add("release_write", 3, cycle, f"{REG_APPLY:x}", 1)
        script.add("seen_min", 2, wrong=("seen_max", 1) if cycle == 1 else None)
        script.settle()
        script.sets(Config(), Config())
        script.write(REG_FRAME_SIZE, (8 << 16) | 16)
        script.apply()
        script.settle()
        script.regs = {}

    # STATUS write started in either cycle clears the flags only after both
    for cycle in [1, 2]:
        script.stray(rng)
        script.add("wait_clk", 10)
        script.read(REG_STATUS, STATUS_BIT[DROPPED])
        script.add("release_write", 3, cycle, f"{REG_STATUS:x}", 7)
        script.add("seen_min", 2)
        script.add("status_change_min", 1, wrong=("status_change_max", 0) if cycle == 1 else None)
        script.read(REG_STATUS, 0)
    return script


def withdraw(rng):
    script = Script()
    script.start()
    applied = script.config()

    # APPLY withdrawn while it waits behind a transfer
    script.apply()
    script.write(REG_GAIN + 4 * 9, 0x0777)
    changed = script.config()
    script.add("withdraw", 1, f"{REG_APPLY:x}", 1, 1)
    script.settle()
    script.add("wait_reg", 20)
    script.read(REG_APPLY, 0)
    script.sets(applied, applied, wrong=changed)
    script.add("core_reset", 2)
    script.add("wait_reg", 4)
    script.settle()
    script.sets(applied, applied, wrong=changed)
    script.apply()
    script.settle()
    script.sets(changed, changed)

    # STATUS write withdrawn after its handshake started
    script.frame(rng, 16, 8, bad_tlast=50)
    script.add("wait_frames_done")
    script.stray(rng)
    script.add("wait_clk", 10)
    script.read(REG_STATUS, STATUS_BIT[DROPPED] | STATUS_BIT[EOL_ERR])
    script.add("withdraw", 1, f"{REG_STATUS:x}", STATUS_BIT[DROPPED], 2)
    script.add("wait_reg", 30)
    script.read(REG_STATUS, STATUS_BIT[EOL_ERR], wrong=STATUS_BIT[DROPPED] | STATUS_BIT[EOL_ERR])
    script.write(REG_STATUS, STATUS_BIT[EOL_ERR])
    script.add("wait_reg", 30)
    script.read(REG_STATUS, STATUS_BIT[EOL_ERR], wrong=0)
    script.write(REG_STATUS, STATUS_BIT[EOL_ERR], latency=None)
    script.add("latency_min", HANDSHAKE_LATENCY)
    script.read(REG_STATUS, 0)

    # A core reset, then a register reset, clears the mark
    for reset in ["core_reset", "reg_reset"]:
        script.stray(rng)
        script.add("wait_clk", 10)
        script.add("withdraw", 1, f"{REG_STATUS:x}", STATUS_BIT[DROPPED], 2)
        script.add("wait_reg", 30)
        script.read(REG_STATUS, 0)
        script.add(reset, 3)
        script.add("wait_reg", 10)
        script.stray(rng)
        script.add("wait_clk", 10)
        script.read(REG_STATUS, STATUS_BIT[DROPPED])
        script.write(REG_STATUS, STATUS_BIT[DROPPED], latency=None)
        script.add("latency_min", HANDSHAKE_LATENCY)
        script.read(REG_STATUS, 0, wrong=STATUS_BIT[DROPPED])
    return script


RUNS = {
    "registers": (registers, 21),
    "stray_padding": (stray_padding, 22),
    "write_bits": (write_bits, 23),
    "status_delay": (status_delay, 24),
    "reg_release": (reg_release, 25),
    "withdraw": (withdraw, 26),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["list", "gen"])
    parser.add_argument("name", nargs="?", choices=list(RUNS))
    parser.add_argument("dir", nargs="?", type=Path)
    args = parser.parse_args()
    if args.action == "list":
        print(" ".join(RUNS))
        return 0
    make, seed = RUNS[args.name]
    script = make(np.random.default_rng(seed))
    args.dir.mkdir(parents=True, exist_ok=True)
    (args.dir / "script.txt").write_text("\n".join(script.lines) + "\n")
    for index, lines in enumerate(script.variants()):
        (args.dir / f"wrong_{index}.txt").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
