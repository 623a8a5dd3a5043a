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
# passed, and on the very files the hand-off is written from.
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
if report.get("verdict") != "PASS":
    problems.append(f"its verdict is {report.get('verdict')}")
inputs = report.get("inputs", {})
for path in args.files:
    if path not in inputs:
        problems.append(f"it did not read {path}")
    elif inputs[path] != sha256(path):
        problems.append(f"{path} has changed since")
if problems:
    sys.exit(f"sign-off run {args.run}: {'; '.join(problems)}")
print(f"sign-off run {args.run}: {args.level} PASS, {len(args.files)} inputs unchanged")
