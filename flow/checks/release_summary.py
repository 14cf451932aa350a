import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True)
parser.add_argument("--runtimes", required=True)
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--signoff", default="build/signoff")
args = parser.parse_args()

failed = []

# VERDICTS
# A status file holds "NAME exit CODE SECONDS s". A missing or unreadable
# one fails, as does a sign-off run whose report is not SIGNOFF PASS.
names = [f"signoff-{level}" for level in args.levels]
names += sorted(
    name[: -len(".status")]
    for name in os.listdir(args.release)
    if name.endswith(".status") and name[: -len(".status")] not in names
)
print(f"{'result':8s} {'minutes':>8s}  check")
for name in names:
    path = os.path.join(args.release, f"{name}.status")
    verdict, minutes = "FAIL", "-"
    if not os.path.exists(path):
        note = "not run"
    else:
        fields = open(path).read().split()
        if len(fields) != 5 or fields[1] != "exit" or not fields[2].isdigit():
            note = f"unreadable status: {' '.join(fields)}"
        else:
            minutes = f"{int(fields[3]) / 60:.1f}"
            note = f"exit {fields[2]}"
            if fields[2] == "0":
                verdict = "PASS"
    if name.startswith("signoff-") and verdict == "PASS":
        level = name[len("signoff-"):]
        report = os.path.join(args.signoff, level, "report.json")
        try:
            result = json.load(open(report)).get("verdict")
        except (OSError, ValueError) as error:
            result = None
            note = f"no report: {error}"
        if result is None:
            verdict = "FAIL"
        elif result != "PASS":
            verdict = "FAIL"
            note = f"SIGNOFF {result}"
        else:
            note = "SIGNOFF PASS"
    if verdict != "PASS":
        failed.append(name)
    print(f"{verdict:8s} {minutes:>8s}  {name} ({note})")

# STAGE TIMES
# Every line of the build's time log, in order. The ECO stage has four.
print()
print(f"{'minutes':>8s} {'GB':>6s}  stage")
if not os.path.exists(args.runtimes):
    print(f"release_summary: FAIL, {args.runtimes} is missing")
    failed.append("runtimes")
else:
    for line in open(args.runtimes):
        fields = line.split()
        if len(fields) == 5 and fields[2] == "s" and fields[4] == "kB":
            print(f"{float(fields[1]) / 60:8.1f} {int(fields[3]) / 1048576:6.1f}  {fields[0]}")
        else:
            print(f"{'':8s} {'':6s}  {line.strip()}")
for name in ("started", "ended"):
    path = os.path.join(args.release, f"{name}.txt")
    if os.path.exists(path):
        print(open(path).read().strip())

if failed:
    print(f"release_summary: FAIL, {len(failed)} not passed: {' '.join(failed)}")
    sys.exit(1)
print("release_summary: PASS")
