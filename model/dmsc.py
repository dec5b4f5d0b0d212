from dataclasses import dataclass, field

import numpy as np

# STATUS BITS

SOF_EARLY = 0
EOL_ERR = 1
DROPPED = 2

# REGISTER MAP

REG_CTRL = 0x04
REG_FRAME_SIZE = 0x08
REG_LAMBDA = 0x0C
REG_GAIN = 0x40

DEFAULT_GAIN = 0x1000
DEFAULT_LAMBDA = 0x00010000
DEFAULT_WIDTH = 2048
DEFAULT_HEIGHT = 1088

WEIGHTS = np.array([1, 2, 2, 2, 1], dtype=np.int64)


def _frame_size(value, low):
    return min(max(value & ~3, low), 2048)


@dataclass
class Config:
    gains: list = field(default_factory=lambda: [DEFAULT_GAIN] * 16)  # unsigned Q4.12
    lam: int = DEFAULT_LAMBDA
    width: int = DEFAULT_WIDTH
    height: int = DEFAULT_HEIGHT
    enable: int = 1

    @classmethod
    def from_registers(cls, regs):
        """Register-side set after the writes in regs, taken in iteration order."""
        cfg = cls()
        for address, value in regs.items():
            address &= 0xFC
            value &= 0xFFFFFFFF
            if address == REG_CTRL:
                cfg.enable = value & 1
            elif address == REG_FRAME_SIZE:
                cfg.width = _frame_size(value & 0xFFF, 16)
                cfg.height = _frame_size((value >> 16) & 0xFFF, 8)
            elif address == REG_LAMBDA:
                cfg.lam = value
            elif REG_GAIN <= address < REG_GAIN + 64:
                cfg.gains[(address - REG_GAIN) >> 2] = value & 0xFFFF
        return cfg


def _check_frame(array, name):
    array = np.asarray(array)
    if array.ndim != 2 or array.shape[0] % 4 or array.shape[1] % 4:
        raise ValueError(f"{name} must be an (H, W) array with H and W multiples of 4")
    if array.shape[0] < 8 or array.shape[1] < 16:
        raise ValueError(f"{name} is smaller than 16 x 8")
    return array.astype(np.int64)


# GAIN

def gain(raw, cfg):
    raw = _check_frame(raw, "raw")
    if raw.min() < 0 or raw.max() > 0xFFFF:
        raise ValueError("raw samples must be 16-bit")
    gains = np.asarray(cfg.gains, dtype=np.int64)
    if gains.shape != (16,) or gains.min() < 0 or gains.max() > 0xFFFF:
        raise ValueError("gains must be sixteen 16-bit values")
    height, width = raw.shape
    band_gain = np.tile(gains.reshape(4, 4), (height // 4, width // 4))
    return np.minimum(65535, (raw * band_gain + 2048) >> 12)


# GUIDE

def _edge_index(length, top_mirror):
    index = np.arange(-2, length + 2)
    index = np.where(index >= length, index - 4, index)
    if top_mirror:
        return np.where(index < 0, -index, index)
    return np.where(index < 0, index + 4, index)


def guide(I):
    I = _check_frame(I, "I")
    height, width = I.shape
    rows = I[_edge_index(height, top_mirror=True)]
    padded = rows[:, _edge_index(width, top_mirror=False)]

    # Separable sums are exact on integers
    horizontal = sum(WEIGHTS[j] * padded[:, j:j + width] for j in range(5))
    total = sum(WEIGHTS[i] * horizontal[i:i + height] for i in range(5))
    return (total + 32) >> 6


# COEFFICIENTS

def _sites(frame):
    height, width = frame.shape
    return frame.reshape(height // 4, 4, width // 4, 4).transpose(0, 2, 1, 3)


def _window_sum(values):
    tiles, columns = values.shape[:2]
    padded = np.pad(values, ((1, 1), (1, 1), (0, 0), (0, 0)), mode="edge")
    return sum(padded[i:i + tiles, j:j + columns] for i in range(3) for j in range(3))


def divide(N, M):
    """Q2.11 quotient of the regression divide."""
    N = np.asarray(N, dtype=np.int64)
    M = np.asarray(M, dtype=np.int64)
    quotient = (N * 2048) // np.where(M > 0, M, 1)
    a = np.where(N >= 4 * M, 8191, quotient)
    return np.where((N <= 0) | (M == 0), 0, a)


def coefficients(I, G, lam):
    I = _check_frame(I, "I")
    G = _check_frame(G, "G")
    if I.shape != G.shape:
        raise ValueError("I and G differ in shape")
    if not 0 <= lam <= 0xFFFFFFFF:
        raise ValueError("lambda must be 32-bit unsigned")
    site_I = _sites(I)
    site_G = _sites(G)

    # Statistics
    sum_I = _window_sum(site_I)
    sum_G = _window_sum(site_G)
    sum_IG = _window_sum(site_I * site_G)
    sum_GG = _window_sum(site_G * site_G)
    N = 9 * sum_IG - sum_I * sum_G
    M = 9 * sum_GG - sum_G * sum_G + lam

    # Divide and residual
    a = divide(N, M)
    d = site_I - ((a * site_G + 1024) >> 11)
    return a, d


# INTERPOLATION

def _corners(length, phase, last_tile):
    offset = np.arange(length) - phase
    tile = offset >> 2
    outside = (offset < 0) | (tile >= last_tile)
    first = np.clip(tile, 0, last_tile)
    fraction = np.where(outside, 0, offset & 3)
    second = np.minimum(first + 1, last_tile)  # only ever read with weight zero when clipped
    return first, second, fraction


def interpolate(a, d, G):
    G = _check_frame(G, "G")
    height, width = G.shape
    tiles, columns = height // 4, width // 4
    a = np.asarray(a, dtype=np.int64)
    d = np.asarray(d, dtype=np.int64)
    if a.shape != (tiles, columns, 4, 4) or d.shape != a.shape:
        raise ValueError("a and d must have shape (T, C, 4, 4) matching G")
    out = np.empty((height, width, 16), dtype=np.int64)

    for p in range(4):
        t0, t1, fy = _corners(height, p, tiles - 1)
        fy = fy[:, None]
        for q in range(4):
            c0, c1, fx = _corners(width, q, columns - 1)

            # Bilinear weights applied row then column, exact on integers
            band_a = a[:, :, p, q]
            band_d = d[:, :, p, q]
            rows_a = (4 - fy) * band_a[t0] + fy * band_a[t1]
            rows_d = (4 - fy) * band_d[t0] + fy * band_d[t1]
            A = (4 - fx) * rows_a[:, c0] + fx * rows_a[:, c1]
            Dd = (4 - fx) * rows_d[:, c0] + fx * rows_d[:, c1]

            value = ((A * G + 16384) >> 15) + ((Dd + 8) >> 4)
            out[:, :, 4 * p + q] = np.clip(value, 0, 65535)
    return out


# FRAME

def process_frame(raw, cfg):
    raw = np.asarray(raw)
    if raw.shape != (cfg.height, cfg.width):
        raise ValueError(f"raw frame is {raw.shape}, configuration is ({cfg.height}, {cfg.width})")
    I = gain(raw, cfg)
    G = guide(I)
    a, d = coefficients(I, G, cfg.lam)
    return interpolate(a, d, G)


def pack_pixel(out_yx):
    word = 0
    for band, value in enumerate(np.asarray(out_yx).tolist()):
        if not 0 <= value <= 0xFFFF:
            raise ValueError("band value out of 16-bit range")
        word |= value << (16 * band)
    return word


# INPUT STREAM

def frames_from_stream(beats, width, height):
    """Frames the engine completes from the beats it takes, and the status bits raised.

    A frame still incomplete at the end of the beats is left out, because the engine
    waits for its remaining samples and never completes it. Its tlast errors are
    still counted, since those samples are taken.
    """
    length = width * height
    if beats:
        data, tuser, tlast = (np.asarray(column, dtype=np.int64) for column in zip(*beats))
    else:
        data = tuser = tlast = np.zeros(0, dtype=np.int64)
    count = len(data)
    starts = np.flatnonzero(tuser)
    frames = []
    status = set()

    # Samples before the first frame and between frames
    position = 0
    while position < count:
        later = starts[starts >= position]
        if later.size == 0:
            status.add(DROPPED)
            break
        start = int(later[0])
        if start > position:
            status.add(DROPPED)

        # Frame body, cut short by the next tuser
        end = min(start + length, count)
        cut = later[(later > start) & (later < end)]
        if cut.size:
            end = int(cut[0])
            status.add(SOF_EARLY)
        taken = end - start
        line_end = (np.arange(taken) % width) == width - 1
        if np.any((tlast[start:end] != 0) != line_end):
            status.add(EOL_ERR)

        if cut.size or taken == length:
            frame = np.zeros(length, dtype=np.int64)
            frame[:taken] = data[start:end]
            frames.append(frame.reshape(height, width))
        position = end
    return frames, status
