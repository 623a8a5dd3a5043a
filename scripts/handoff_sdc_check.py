"""Hand-off SDCs against the sign-off's constraints.

Each hand-off SDC is read in a timer session of its own, with the level's
routed netlist and one corner's cells and nothing sourced
(scripts/handoff_sdc_check.tcl). The check fails on an error or a warning
while the SDC is read, on a session that does not finish, and where the
constraints that the session then holds differ from those that the sign-off
run wrote for the same mode and corner, line by line after both are written
out by the timer. Prints one PASS or FAIL line and writes it to
OUT_DIR/result.txt.
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

MESSAGE = re.compile(r"\b(warning|error)\b", re.IGNORECASE)


def constraint_lines(path):
    with open(path) as sdc:
        return sorted(line.rstrip() for line in sdc
                      if line.strip() and not line.lstrip().startswith("#"))


def run_session(job, args):
    env = dict(os.environ, LEVEL=job["level"], CORNER=job["corner"], SDC=job["sdc"],
               NETLIST=job["netlist"], OUT=job["written"], PLATFORM_DIR=args.platform_dir)
    if job.get("partition_lib"):
        env["PARTITION_LIB"] = job["partition_lib"]
    for path in (job["written"], job["log"]):
        if os.path.exists(path):
            os.remove(path)
    try:
        with open(job["log"], "w") as log:
            status = subprocess.run([args.sta, "-no_init", "-exit", args.session], env=env, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.limit).returncode
    except subprocess.TimeoutExpired:
        return f"{job['name']}: no end after {args.limit} s"
    with open(job["log"]) as log:
        text = log.read()
    if status != 0 or "session ended" not in text:
        last = [line for line in text.splitlines() if line.strip()][-1:] or ["(no output)"]
        return f"{job['name']}: the session failed ({last[0].strip()})"
    reading = text.split("\nreading ", 1)[-1].split("\nread the SDC", 1)[0].splitlines()[1:]
    messages = [line.strip() for line in reading if MESSAGE.search(line)]
    if messages:
        return f"{job['name']}: {len(messages)} messages while reading ({messages[0]})"
    ours = constraint_lines(job["written"])
    theirs = constraint_lines(job["signed_off"])
    only_ours = sorted(set(ours) - set(theirs))
    only_theirs = sorted(set(theirs) - set(ours))
    with open(job["diff"], "w") as diff:
        diff.writelines(f"hand-off\t{line}\n" for line in only_ours)
        diff.writelines(f"sign-off\t{line}\n" for line in only_theirs)
    if ours != theirs:
        return (f"{job['name']}: {len(only_ours)} lines only in the hand-off's, {len(only_theirs)} only "
                f"in the sign-off's (see {job['diff']})")
    job["lines"] = len(ours)
    return None


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--handoff-dir", required=True, help="the level's hand-off folder")
parser.add_argument("--signoff", required=True, help="the level's sign-off run")
parser.add_argument("--out-dir", required=True)
parser.add_argument("--modes", default="func shift bist")
parser.add_argument("--corners", default="ss tt ff")
parser.add_argument("--partition-dir", help="the partition's hand-off folder, for the top")
parser.add_argument("--sdc", help="check this file in place of each hand-off SDC (a bad input)")
parser.add_argument("--platform-dir", required=True)
parser.add_argument("--sta", default="sta")
parser.add_argument("--session", default=os.path.join(os.path.dirname(__file__), "handoff_sdc_check.tcl"))
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--limit", type=int, default=1800, help="seconds a session may take")
args = parser.parse_args()

os.makedirs(args.out_dir, exist_ok=True)
start = time.time()
jobs = []
for mode in args.modes.split():
    for corner in args.corners.split():
        name = f"{args.level}_{mode}_{corner}"
        job = {
            "name": name, "level": args.level, "corner": corner.upper(),
            "sdc": args.sdc or os.path.join(args.handoff_dir, f"{name}.sdc"),
            "netlist": os.path.join(args.handoff_dir, f"{args.level}.v"),
            "signed_off": os.path.join(args.signoff, "timing", mode, corner.upper(), "effective.sdc"),
            "written": os.path.join(args.out_dir, f"{name}.sdc"),
            "log": os.path.join(args.out_dir, f"{name}.log"),
            "diff": os.path.join(args.out_dir, f"{name}.diff"),
        }
        if args.level == "hillock_srs":
            job["partition_lib"] = os.path.join(args.partition_dir or "", f"srs_partition_{mode}_{corner}.lib")
        jobs.append(job)

failures = []
for job in jobs:
    for key in ("sdc", "netlist", "signed_off") + (("partition_lib",) if "partition_lib" in job else ()):
        if not os.path.isfile(job[key]):
            failures.append(f"{job['name']}: missing {job[key]}")
if not failures:
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        failures = [failure for failure in pool.map(lambda job: run_session(job, args), jobs) if failure]

seconds = time.time() - start
if failures:
    line = (f"hand-off SDC FAIL: {args.level}, {len(failures)} of {len(jobs)} SDCs: "
            + "; ".join(failures[:3]))
else:
    lines = sum(job["lines"] for job in jobs)
    line = (f"hand-off SDC PASS: {args.level}, {len(jobs)} SDCs read alone with no message, "
            f"{lines} constraint lines equal to the sign-off's, {seconds:.0f} s")
print(line)
with open(os.path.join(args.out_dir, "result.txt"), "w") as result:
    result.write(line + "\n")
sys.exit(0 if not failures else 1)
