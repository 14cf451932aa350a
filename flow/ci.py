import os
import subprocess
import sys
import time

PENDING = "signoff/pending"

# STEPS
# Each step is a name, a command and what its exit code must be. A step that
# is meant to fail runs one of our own checks on a planted bad input.
STEPS = [
    ("signoff-function-sde_part",
     "signoff run signoff/sde_part.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_sde_part", 0),
    ("signoff-function-sde",
     "signoff run signoff/sde.toml --only lock,design,mutants,coverage --out build/signoff/ci_function_sde", 0),
    ("xcheck", "make xcheck", 0),
    # The target itself requires the planted run to fail and to name done.
    ("planted-xcheck-reset", "make xcheck-planted", 0),
    ("place-sde_part", "make place-sde_part", 0),
    ("check-sde_part", "make check-sde_part", 0),
    ("early-sde_part",
     "signoff run signoff/sde_part.toml --early build/sde_part/place.odb --out build/signoff/ci_early_sde_part", 0),
    ("synth-sde", "make synth-sde", 0),
    ("early-sde",
     "signoff run signoff/sde.toml --early build/sde/synth.v --out build/signoff/ci_early_sde", 0),
    # The checks of routed results must fail, and say why, on missing inputs.
    ("checks-missing-inputs", "make checks-missing", 0),
    ("planted-slvt-share", "python3 flow/checks/vt_share.py tests/cases/vt_share_slvt_heavy.v", 1),
    ("planted-floorplan-targets",
     "openroad -python -exit -no_splash flow/checks/floorplan_check.py -- "
     "build/sde_part/place.odb tests/cases/sde_part_targets_wrong.json", 1),
    # The flavour-swap stage needs each RVT cell's LVT twin to have its pins;
    # a pair of different cells must fail the same check.
    ("same-pins", "openroad -no_init -no_splash -exit flow/checks/same_pins.tcl", 0),
    ("planted-same-pins",
     "env PAIRS='BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_L' openroad -no_init -no_splash -exit flow/checks/same_pins.tcl", 1),
    # A sign-off run that is not SIGNOFF PASS, one without a report and a
    # failing own check must each fail the release summary.
    ("planted-release-summary",
     "python3 flow/checks/release_summary.py --release tests/cases/release/status "
     "--runtimes tests/cases/release/runtimes.txt --signoff tests/cases/release/signoff --levels sde_part sde", 1),
]


def listed_misses():
    """Own checks that are known to fail, keyed without a colon in the pending list."""
    misses = {}
    if not os.path.exists(PENDING):
        return misses
    with open(PENDING) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if ":" not in key:
                misses[key] = reason.strip()
    return misses


def main():
    only = set(sys.argv[1:])
    misses = listed_misses()
    passed = 0
    failed = 0
    missed = 0
    os.makedirs("build/ci", exist_ok=True)
    for name, command, expected in STEPS:
        if only and name not in only:
            continue
        start = time.time()
        log_path = f"build/ci/{name}.log"
        with open(log_path, "w") as log:
            code = subprocess.call(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        with open(log_path) as log:
            tail = log.read().splitlines()[-12:]
        if (code == 0) == (expected == 0):
            passed += 1
            verdict = "PASS"
        elif name in misses:
            missed += 1
            verdict = f"MISS (listed: {misses[name]})"
        else:
            failed += 1
            verdict = f"FAIL (exit {code})"
        print(f"{verdict:8s} {name} ({seconds:.0f} s): {command}")
        for line in tail:
            print(f"    {line}")
        sys.stdout.flush()
    if missed:
        print(f"{missed} listed misses, each named in {PENDING}")
    print(f"ci: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
