#!/usr/bin/env python3
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import sde_model  # noqa: E402

TAPS = sde_model.TAPS


def scaled(profile, total):
    """Integer taps with |f0| + 2 * sum |f1..f15| at most total."""
    profile = np.asarray(profile, dtype=float)
    weight = abs(profile[0]) + 2 * np.abs(profile[1:]).sum()
    return [int(v) for v in np.trunc(profile * total / weight)]


def scatter_kernel(seed):
    rng = np.random.default_rng(seed)
    taps = np.arange(TAPS)
    kernel = []
    for k in range(4):
        width = rng.uniform(2.0, 9.0)
        profile = np.exp(-taps / width) * rng.uniform(0.7, 1.0, TAPS)
        if k % 2:
            profile = -profile * rng.uniform(0.2, 0.6)
        kernel += scaled(profile, rng.integers(20000, 32768))
    return kernel


def outer_kernel():
    kernel = [0] * 64
    kernel[0 * TAPS + 15] = 15000
    kernel[1 * TAPS + 14] = -9000
    kernel[1 * TAPS + 15] = 7000
    kernel[2 * TAPS + 15] = 16000
    kernel[3 * TAPS + 13] = -12000
    kernel[3 * TAPS + 15] = 4000
    return kernel


def saturating_kernel():
    kernel = [0] * 64
    kernel[0 * TAPS] = -32768
    kernel[1 * TAPS] = -32768
    kernel[2 * TAPS] = 32767
    kernel[3 * TAPS] = 32767
    return kernel


def rounding_kernel():
    # Centre taps only, for the extreme pattern. The row product of a coarse
    # sample of 25 x 32767 with 30802 lies two units of 2^-15 below a step of P,
    # and that step carries T1 over its rounding half, so a product that is off
    # by a few units in any lane moves T1. v1 close to one takes the step on to S.
    kernel = [0] * 64
    kernel[0 * TAPS] = 30802
    kernel[2 * TAPS] = 32742
    return kernel


CASES = {
    "workload": (0x5DE0001, sde_model.PATTERN_RANDOM, 4, scatter_kernel(11)),
    "edges": (0x5DE0002, sde_model.PATTERN_RANDOM, 2, outer_kernel()),
    "saturate": (0x5DE0003, sde_model.PATTERN_EXTREME, 6, saturating_kernel()),
    "rounding": (0x5DE0006, sde_model.PATTERN_EXTREME, 2, rounding_kernel()),
}


def write_case(name, seed, pattern, passes, kernel):
    beats = sde_model.run_frame(seed, pattern, kernel, passes)
    lines = [
        "// made by tests/cases/make_cases.py",
        "// seed, pattern, passes",
        f"{seed:016x}",
        f"{pattern:016x}",
        f"{passes:016x}",
        "// coefficients, index {filter, tap}",
    ]
    lines += [f"{c & 0xFFFF:016x}" for c in kernel]
    lines.append("// output beats")
    lines += [f"{int(b):016x}" for b in beats]
    (HERE / f"{name}.hex").write_text("\n".join(lines) + "\n")


def main():
    for name, (seed, pattern, passes, kernel) in CASES.items():
        sde_model.check_kernel(kernel)
        write_case(name, seed, pattern, passes, kernel)


if __name__ == "__main__":
    main()
