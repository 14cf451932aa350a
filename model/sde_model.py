#!/usr/bin/env python3
import argparse
import sys

import numpy as np

WIDTH = 320
HEIGHT = 240
TILE = 5
COLUMNS = WIDTH // TILE
ROWS = HEIGHT // TILE
TAPS = 16
FRAME_BEATS = WIDTH * HEIGHT // 2
OUTPUT_BEATS = COLUMNS * ROWS // 2
SCALE = 41943
MASK32 = 0xFFFFFFFF

PATTERN_RANDOM = 0
PATTERN_SMALL = 1
PATTERN_EXTREME = 2


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def signed16(value):
    value = np.asarray(value, dtype=np.int64) & 0xFFFF
    return value - ((value & 0x8000) << 1)


# PIXEL SOURCE

def mix32(value):
    value = np.asarray(value, dtype=np.uint64) & MASK32
    value ^= value >> np.uint64(16)
    value = (value * np.uint64(0x7FEB352D)) & MASK32
    value ^= value >> np.uint64(15)
    value = (value * np.uint64(0x846CA68B)) & MASK32
    value ^= value >> np.uint64(16)
    return value


def pixel_word(seed, pattern, x, y):
    """32-bit {Q, I} word of pixel (x, y); the bench uses the same formula."""
    x = np.asarray(x, dtype=np.uint64)
    y = np.asarray(y, dtype=np.uint64)
    base = (seed * 0x9E3779B9) & MASK32
    if pattern == PATTERN_EXTREME:
        region = (y // np.uint64(30)) * np.uint64(8) + x // np.uint64(40)
        sign = mix32(np.uint64(base) + region)
        i_part = np.where(sign & np.uint64(1), 0x8000, 0x7FFF)
        q_part = np.where(sign & np.uint64(2), 0x8000, 0x7FFF)
        return (q_part.astype(np.uint64) << np.uint64(16)) | i_part.astype(np.uint64)
    word = mix32(np.uint64(base) + y * np.uint64(512) + x)
    if pattern == PATTERN_SMALL:
        i_part = (signed16(word) >> 4) & 0xFFFF
        q_part = (signed16(word >> np.uint64(16)) >> 4) & 0xFFFF
        return (q_part.astype(np.uint64) << np.uint64(16)) | i_part.astype(np.uint64)
    return word


def frame_pixels(seed, pattern):
    y, x = np.mgrid[0:HEIGHT, 0:WIDTH]
    word = pixel_word(seed, pattern, x, y)
    return signed16(word), signed16(word >> np.uint64(16))


def input_beats(seed, pattern):
    y, b = np.mgrid[0:HEIGHT, 0:WIDTH // 2]
    low = pixel_word(seed, pattern, 2 * b, y)
    high = pixel_word(seed, pattern, 2 * b + 1, y)
    return ((high << np.uint64(32)) | low).reshape(-1)


# ARITHMETIC

def decimate(plane):
    return plane.reshape(ROWS, TILE, COLUMNS, TILE).sum(axis=(1, 3))


def check_kernel(coef):
    coef = np.asarray(coef, dtype=np.int64).reshape(4, TAPS)
    for k, taps in enumerate(coef):
        total = abs(int(taps[0])) + 2 * int(np.abs(taps[1:]).sum())
        if total > 1 << 15:
            raise ValueError(f"filter {k}: tap magnitude sum {total} exceeds 32768")
    return coef


def products(x, taps, axis):
    """Sum over taps of ((a + b) * f) >>> 6 along one axis, outside samples zero."""
    pad = [(0, 0), (0, 0)]
    pad[axis] = (TAPS - 1, TAPS - 1)
    padded = np.pad(x, pad)
    size = x.shape[axis]
    acc = np.zeros_like(x)
    for i in range(TAPS):
        a = np.take(padded, range(TAPS - 1 - i, TAPS - 1 - i + size), axis=axis)
        if i == 0:
            pre = a
        else:
            pre = a + np.take(padded, range(TAPS - 1 + i, TAPS - 1 + i + size), axis=axis)
        acc += (pre * int(taps[i])) >> 6
    return acc


def round_stage(acc):
    if np.abs(acc).max(initial=0) >= 1 << 31:
        raise OverflowError("accumulator leaves 32 bits")
    return sat((acc + (1 << 8)) >> 9, 21)


def one_pass(m, r, coef):
    t1 = round_stage(products(r, coef[0], axis=1))
    t2 = round_stage(products(r, coef[1], axis=1))
    s = round_stage(products(t1, coef[2], axis=0) + products(t2, coef[3], axis=0))
    return s, sat(m - s, 21)


def scatter(m, coef, passes):
    coef = check_kernel(coef)
    s = np.zeros_like(m)
    r = m.copy()
    for _ in range(passes):
        s, r = one_pass(m, r, coef)
    return s


def output_samples(s):
    return sat((s * SCALE + (1 << 19)) >> 20, 16)


def pack(i_plane, q_plane):
    words = ((q_plane & 0xFFFF) << 16) | (i_plane & 0xFFFF)
    words = words.astype(np.uint64).reshape(ROWS, COLUMNS // 2, 2)
    return (words[:, :, 1] << np.uint64(32) | words[:, :, 0]).reshape(-1)


def run_frame(seed, pattern, coef, passes):
    pixel_i, pixel_q = frame_pixels(seed, pattern)
    out_i = output_samples(scatter(decimate(pixel_i), coef, passes))
    out_q = output_samples(scatter(decimate(pixel_q), coef, passes))
    return pack(out_i, out_q)


# REGISTERS

CTRL = 0x0000
STATUS = 0x0001
ACTIVE = 0x0002
CYCLES = 0x0003
COEF_BASE = 0x0040

ENABLE = 1 << 0
COMMIT = 1 << 1
BUSY = 1 << 0
COMMIT_PENDING = 1 << 1
EARLY_SOF = 1 << 8
ORPHAN = 1 << 9
LOCKED_WRITE = 1 << 10
BAD_PASSES = 1 << 11
COLLISION = 1 << 12
STICKY = EARLY_SOF | ORPHAN | LOCKED_WRITE | BAD_PASSES | COLLISION


class Registers:
    """Register file as seen from the register port, after a core reset."""

    def __init__(self):
        self.enable = 0
        self.pending = False
        self.passes = 4
        self.active_passes = 4
        self.coef = [0] * 64
        self.active_coef = [0] * 64
        self.sticky = 0
        self.busy = 0
        self.frame_count = 0
        self.cycles = 0

    def write(self, addr, data):
        if addr == CTRL:
            passes = (data >> 4) & 7
            if self.pending:
                self.sticky |= LOCKED_WRITE
            elif 2 <= passes <= 6:
                self.passes = passes
            else:
                self.sticky |= BAD_PASSES
            self.enable = data & ENABLE
            if data & COMMIT:
                self.pending = True
        elif addr == STATUS:
            self.sticky &= ~(data & STICKY)
        elif COEF_BASE <= addr < COEF_BASE + 64:
            if self.pending:
                self.sticky |= LOCKED_WRITE
            else:
                self.coef[addr - COEF_BASE] = data & 0xFFFF

    def read(self, addr):
        if addr == CTRL:
            return self.enable | (COMMIT if self.pending else 0) | self.passes << 4
        if addr == STATUS:
            pending = COMMIT_PENDING if self.pending else 0
            return self.busy | pending | self.sticky | (self.frame_count & 0xFFFF) << 16
        if addr == ACTIVE:
            return self.active_passes
        if addr == CYCLES:
            return self.cycles
        if COEF_BASE <= addr < COEF_BASE + 64:
            return self.coef[addr - COEF_BASE]
        return 0

    def start_frame(self):
        """Start event of a frame: apply a pending commit, return the working set."""
        if self.pending:
            self.active_coef = list(self.coef)
            self.active_passes = self.passes
            self.pending = False
        return [int(signed16(c)) for c in self.active_coef], self.active_passes


# CASE FILES

def read_kernel(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(signed16(int(line, 16))))
    if len(values) != 64:
        raise ValueError(f"{path}: {len(values)} coefficients, expected 64")
    return values


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected output beats of one frame")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--pattern", type=int, default=PATTERN_RANDOM, choices=(0, 1, 2))
    parser.add_argument("--passes", type=int, default=4, choices=range(2, 7))
    parser.add_argument("--kernel", required=True, help="64 hex coefficients, index {filter, tap}")
    parser.add_argument("--input", action="store_true", help="print the input beats instead")
    args = parser.parse_args(argv)

    if args.input:
        beats = input_beats(args.seed, args.pattern)
    else:
        beats = run_frame(args.seed, args.pattern, read_kernel(args.kernel), args.passes)
    sys.stdout.write("".join(f"{int(b):016x}\n" for b in beats))


if __name__ == "__main__":
    main()
