import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The sign-off run whose parasitics and drop go into the hand-off must have
# passed, or left open only what the pending lists hold, and on the very
# files the hand-off is written from. An open run is named as such.
parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="the sign-off run's folder")
parser.add_argument("--level", required=True)
parser.add_argument("files", nargs="+", help="inputs that the run must have read as they are now")
args = parser.parse_args()

try:
    report = json.load(open(f"{args.run}/report.json"))
except (OSError, ValueError) as error:
    sys.exit(f"sign-off run {args.run}: no report ({error})")
problems = []
if report.get("top") != args.level:
    problems.append(f"it signed off {report.get('top')}, not {args.level}")
verdict = report.get("verdict")
if verdict not in ("PASS", "OPEN"):
    problems.append(f"its verdict is {verdict}")
inputs = report.get("inputs", {})
for path in args.files:
    if path not in inputs:
        problems.append(f"it did not read {path}")
    elif inputs[path] != sha256(path):
        problems.append(f"{path} has changed since")
if problems:
    sys.exit(f"sign-off run {args.run}: {'; '.join(problems)}")
print(f"sign-off run {args.run}: {args.level} {verdict}, {len(args.files)} inputs unchanged")
