#!/usr/bin/env python3
"""Phase evidence: the whole bench at several core periods and start phases
of hclk, on the RTL and the netlists in the simulator and on the RTL in
Verilator.

Every run must pass, must report the period and the phase that were asked,
to the ps, and must print the same bench lines as the same run on every
other design. A deliberate fault of the RTL must make its run fail.

The simulator's command comes in as a template with the fields {files},
{top}, {seed}, {timescale} and {plusargs}. The output folder receives
results.csv, summary.txt, the file lists and one log a run; the last line
printed is "phase evidence: PASS ..." or "phase evidence: FAIL ...".
"""
import argparse
import csv
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from decimal import Decimal, InvalidOperation
from pathlib import Path

CHECK = "phase evidence"
REFERENCE = "rtl"
VERILATOR_DESIGN = "rtl-verilator"
FAULT_DESIGN = "rtl-fault"

CLK_APPLIED = re.compile(r"clk: period (\d+\.\d+) ns applied \((\d+) ps, high (\d+) ps\), "
                         r"rising edges at (\d+\.\d+) ns \+ k \* (\d+\.\d+) ns")
HCLK_APPLIED = re.compile(r"hclk: phase (-?\d+\.\d+) ns applied, half period (\d+\.\d+) ns, "
                          r"first rising edge at (-?\d+\.\d+) ns")
STALL_AFTER_CLEAR = re.compile(r"stall over (-?\d+) cycles after the clear")
WAITED_A_FABRIC_CYCLE = "posted a fabric cycle later"

# Lines of the bench that fail a run, and the simulators' error reports.
FAILING = [
    ("BENCH FAIL", re.compile(r"BENCH FAIL")),
    ("bench error", re.compile(r"ERROR cycle")),
    ("simulator error", re.compile(r"^(ERROR|FATAL):")),
    ("simulator error", re.compile(r"^\S+:\d+: (error|fatal)\b", re.I)),
    ("Verilator error", re.compile(r"%(Error|Fatal)")),
    ("assertion", re.compile(r"Assertion failed")),
    ("assertion", re.compile(r"\$error")),
]
# Lines of the simulators, not of the bench: left out of the comparison.
NOT_THE_BENCH = [
    re.compile(r"^\S+:\d+: warning"),
    re.compile(r"^- (\S+:\d+: |S i m u l a t i o n|V e r i l a t i o n|Verilator)"),
    re.compile(r"^%Warning"),
]


class CheckFailed(Exception):
    pass


def to_ps(text, what):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise CheckFailed(f"{what} {text!r} is not a number")
    ps = value * 1000
    if ps != ps.to_integral_value():
        raise CheckFailed(f"{what} {text} ns is not a whole number of ps")
    return int(ps)


def ns_text(ps):
    return f"{ps / 1000:.3f}"


def run_name(plusargs):
    """+test=long,credit_stall -> test_long_credit_stall, for file names"""
    return re.sub(r"[^A-Za-z0-9_.-]+", "_", plusargs.strip().lstrip("+")).strip("_")


def read_list(path):
    if not Path(path).is_file():
        raise CheckFailed(f"missing file list {path}")
    return [line.strip() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.strip().startswith("//")]


def write_list(path, entries):
    missing = [entry for entry in entries if not Path(entry).is_file()]
    if missing:
        raise CheckFailed(f"missing file {missing[0]}" +
                          (f" and {len(missing) - 1} more" if len(missing) > 1 else "") +
                          f", for {Path(path).name}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(entries) + "\n")


class Run:
    """One run of the bench: its design, its point of the matrix, its command and log."""

    def __init__(self, design, period_ps, phase_ps, seed, plusargs, log, bench_phase_ps=None):
        self.design = design
        self.period_ps = period_ps
        self.phase_ps = phase_ps
        self.seed = seed
        self.plusargs = plusargs
        self.log = Path(log)
        # the phase given to the bench; differs from phase_ps only on a bad input
        self.bench_phase_ps = phase_ps if bench_phase_ps is None else bench_phase_ps
        self.command = None
        self.code = None
        self.seconds = None
        self.timed_out = False
        self.start_error = None
        self.verdict = None
        self.reasons = []
        self.first_error = None
        self.lines = None
        self.text = ""

    @property
    def key(self):
        return (self.period_ps, self.phase_ps, self.seed, self.plusargs)

    def bench_plusargs(self):
        words = shlex.split(self.plusargs) + [f"+period_ns={ns_text(self.period_ps)}"]
        if self.bench_phase_ps is not None:
            words.append(f"+hclk_phase_ns={ns_text(self.bench_phase_ps)}")
        return words + [f"+seed={self.seed}"]

    def describe(self):
        phase = "default" if self.phase_ps is None else ns_text(self.phase_ps)
        return f"{self.design} {ns_text(self.period_ps)} ns, phase {phase}, seed {self.seed}, {self.plusargs}"


def execute(run, limit_s):
    """Runs the command in a session of its own; a run past the limit is killed."""
    run.log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with open(run.log, "w") as output:
        try:
            process = subprocess.Popen(run.command, stdout=output, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
        except OSError as error:
            run.start_error = f"did not start: {error}"
            run.seconds = 0.0
            return run
        try:
            run.code = process.wait(timeout=limit_s)
        except subprocess.TimeoutExpired:
            run.timed_out = True
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
            process.wait()
            run.code = process.returncode
    run.seconds = time.monotonic() - start
    return run


def bench_lines(text):
    return [line.rstrip() for line in text.splitlines()
            if not any(pattern.search(line) for pattern in NOT_THE_BENCH)]


def check_applied(run, lines):
    """The clk and hclk lines must show what was asked, to the ps."""
    reasons = []
    clk = [line for line in lines if line.startswith("clk: period")]
    hclk = [line for line in lines if line.startswith("hclk: phase")]
    if not clk:
        reasons.append("no clk applied line")
    for line in clk:
        match = CLK_APPLIED.fullmatch(line)
        if not match:
            reasons.append(f"clk applied line not understood: {line}")
            continue
        shown = {to_ps(match.group(1), "period"), int(match.group(2)), to_ps(match.group(5), "period")}
        if shown != {run.period_ps}:
            reasons.append(f"asked period {ns_text(run.period_ps)} ns, the bench applied: {line}")
        if int(match.group(3)) + to_ps(match.group(4), "low phase") != int(match.group(2)):
            reasons.append(f"clk applied line does not add up: {line}")
    if not hclk:
        reasons.append("no hclk applied line")
    for line in hclk:
        match = HCLK_APPLIED.fullmatch(line)
        if not match:
            reasons.append(f"hclk applied line not understood: {line}")
            continue
        phase = to_ps(match.group(1), "phase")
        if run.phase_ps is not None and phase != run.phase_ps:
            reasons.append(f"asked phase {ns_text(run.phase_ps)} ns, the bench applied: {line}")
        if phase + to_ps(match.group(2), "half period") != to_ps(match.group(3), "first edge"):
            reasons.append(f"hclk applied line does not add up: {line}")
    if len(clk) > 1 or len(hclk) > 1:
        reasons.append(f"{len(clk)} clk and {len(hclk)} hclk applied lines, not one of each")
    return reasons


def read_log(run):
    if not run.log.is_file():
        return None
    return run.log.read_text(errors="replace")


def judge(run, expect_fail=False):
    """PASS, or FAIL with its reasons. With expect_fail (a fault run),
    CAUGHT when the bench fails with an error of its own, else MISSED."""
    reasons = []
    text = read_log(run)
    if run.start_error:
        reasons.append(run.start_error)
    if run.timed_out:
        reasons.append(f"timed out after {run.seconds:.0f} s")
    if text is None:
        reasons.append(f"no log {run.log}")
        text = ""
    elif not text.strip():
        reasons.append("empty log")
    run.text = text
    lines = text.splitlines()
    run.lines = bench_lines(text)
    try:
        reasons += check_applied(run, [line.rstrip() for line in lines])
    except CheckFailed as error:
        reasons.append(str(error))
    failing = []
    for line in lines:
        for name, pattern in FAILING:
            if pattern.search(line):
                failing.append((name, line.strip()))
                break
    errors = [line for name, line in failing if name == "bench error"]
    run.first_error = errors[0] if errors else (failing[0][1] if failing else None)
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    bench_failed = any(name == "BENCH FAIL" for name, _ in failing)
    if expect_fail:
        if run.timed_out or run.start_error or not text.strip():
            pass
        elif passed:
            reasons.append("the bench passed with the fault")
        elif not bench_failed:
            reasons.append("no BENCH FAIL line")
        elif not errors:
            reasons.append("BENCH FAIL without an ERROR line of the bench")
        run.verdict = "MISSED" if reasons else "CAUGHT"
    else:
        if run.code not in (0, None) and not run.timed_out:
            reasons.append(f"exit status {run.code}")
        if not passed:
            reasons.append("no BENCH PASS line")
        for name, line in failing:
            reasons.append(f"{name}: {line}")
            break
        if len(failing) > 1:
            reasons.append(f"{len(failing)} failing lines in all")
        run.verdict = "FAIL" if reasons else "PASS"
    run.reasons = reasons
    return run


def compare(runs):
    """Every design against the reference, key by key: the first differing line."""
    by_key = defaultdict(dict)
    for run in runs:
        by_key[run.key][run.design] = run
    mismatches = []
    for key in sorted(by_key, key=lambda k: (k[0], k[1], k[2], k[3])):
        designs = by_key[key]
        present = [d for d, r in designs.items() if r.log.is_file()]
        if not present:
            continue
        reference = REFERENCE if REFERENCE in present else sorted(present)[0]
        expected = designs[reference].lines
        for design in sorted(designs):
            if design == reference or design not in present:
                continue
            lines = designs[design].lines
            if lines == expected:
                continue
            index = next((i for i, (a, b) in enumerate(zip(expected, lines)) if a != b),
                         min(len(expected), len(lines)))
            mismatches.append({
                "key": key, "reference": reference, "design": design, "line": index + 1,
                "expected": expected[index] if index < len(expected) else "<end of output>",
                "found": lines[index] if index < len(lines) else "<end of output>"})
    return mismatches


def fill_template(template, files, top, seed, timescale, plusargs):
    words = []
    for word in shlex.split(template):
        if word == "{plusargs}":
            words += plusargs
            continue
        words.append(word.replace("{files}", str(files)).replace("{top}", top)
                     .replace("{seed}", str(seed)).replace("{timescale}", timescale))
    return words


def patched_paths(patch):
    paths = []
    for line in Path(patch).read_text().splitlines():
        if line.startswith("+++ ") and not line.startswith("+++ /dev/null"):
            path = line[4:].split("\t")[0].strip()
            paths.append(path.split("/", 1)[1] if "/" in path else path)
    return paths


def prepare_fault(args, rtl_entries, out):
    """A copy of the RTL with the patch applied, and its file list."""
    fault_dir = out / "fault"
    if fault_dir.exists():
        shutil.rmtree(fault_dir)
    rtl_dir = Path(args.rtl_dir)
    if not rtl_dir.is_dir():
        raise CheckFailed(f"missing RTL folder {rtl_dir}")
    if not Path(args.fault).is_file():
        raise CheckFailed(f"missing fault patch {args.fault}")
    shutil.copytree(rtl_dir, fault_dir / rtl_dir)
    patch = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(fault_dir), "-i",
                            str(Path(args.fault).resolve())], capture_output=True, text=True)
    (fault_dir / "patch.log").write_text(patch.stdout + patch.stderr)
    if patch.returncode != 0:
        raise CheckFailed(f"the fault patch does not apply, see {fault_dir / 'patch.log'}")
    touched = patched_paths(args.fault)
    entries = []
    for entry in rtl_entries:
        inside = Path(os.path.normpath(entry))
        entries.append(str(fault_dir / inside) if inside.parts[:1] == rtl_dir.parts[:1] else entry)
    moved = [path for path in touched if str(fault_dir / path) in entries]
    if not touched or len(moved) != len(touched):
        raise CheckFailed(f"the patch touches {', '.join(touched) or 'nothing'}, "
                          f"not all of it in the simulated files")
    write_list(out / "lists" / "fault.f", entries)
    return out / "lists" / "fault.f", touched


def build_verilator(args, rtl_list, top, timescale, out):
    """One build of the bench in Verilator; returns the binary, or raises."""
    obj = out / "verilator" / "obj"
    obj.mkdir(parents=True, exist_ok=True)
    binary = obj / "bench"
    if binary.exists():
        binary.unlink()
    command = shlex.split(args.verilator) + ["--top-module", top, "--timescale", timescale,
                                              "-Mdir", str(obj), "-o", "bench", "-f", str(rtl_list)]
    if any(word.startswith("-march") or "march=native" in word for word in command):
        raise CheckFailed("the Verilator build must not be compiled for the host's CPU alone")
    build = Run("verilator build", 0, 0, 0, "build", out / "verilator" / "build.log")
    build.command = command
    (out / "verilator" / "build.cmd").write_text(shlex.join(command) + "\n")
    execute(build, args.build_limit_s)
    if build.start_error:
        raise CheckFailed(f"the Verilator build {build.start_error}")
    if build.timed_out:
        raise CheckFailed(f"the Verilator build timed out after {build.seconds:.0f} s")
    if build.code != 0 or not binary.is_file():
        raise CheckFailed(f"the Verilator build failed (exit status {build.code}), see {build.log}")
    return binary


def words(text):
    return text.split() if text else []


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--design-json", required=True)
    parser.add_argument("--rtl-list", required=True, help="the RTL bench's file list")
    parser.add_argument("--rtl-dir", default="rtl", help="the RTL folder, copied for the fault")
    parser.add_argument("--cell-models", help="list of the cell models, for the netlists")
    parser.add_argument("--macro-model", action="append", default=[], help="the macros' models")
    parser.add_argument("--package", action="append", default=[], help="RTL the bench imports")
    parser.add_argument("--netlist", action="append", default=[],
                        help="NAME=TOP_NETLIST,PARTITION_NETLIST, one design a netlist pair")
    parser.add_argument("--simulate", required=True, help="the simulator's command template")
    parser.add_argument("--verilator", help="Verilator's command and options, for the RTL")
    parser.add_argument("--periods", required=True, help="core periods in ns")
    parser.add_argument("--phases", required=True, help="start phases of hclk in ns")
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--fault", help="patch of the RTL that its run must catch")
    parser.add_argument("--fault-run", default="+test=long,credit_stall")
    parser.add_argument("--fault-periods", default="1.111 1.000")
    parser.add_argument("--fault-seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--run-limit-s", type=int, default=600)
    parser.add_argument("--build-limit-s", type=int, default=1800)
    parser.add_argument("--skew-phase-ps", type=int, default=0,
                        help="bad input: the bench of --skew-design gets the asked phase plus this")
    parser.add_argument("--skew-design", default=VERILATOR_DESIGN)
    parser.add_argument("--judge-only", action="store_true",
                        help="judge the logs already in the output folder, run nothing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.monotonic()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []  # failures of the check itself, not of a run

    try:
        design = json.loads(Path(args.design_json).read_text())
        bench = design["bench"]
        top = bench["top"]
        design_top = design.get("top") or top
        timescale = bench.get("timescale") or "1ns/1ps"
        matrix_runs = list(bench.get("plusargs") or [])
        bench_files = list(bench["files"])
        if not matrix_runs:
            raise CheckFailed(f"no runs of the bench in {args.design_json}")
        periods = [to_ps(p, "period") for p in words(args.periods)]
        phases = [to_ps(p, "phase") for p in words(args.phases)]
        seeds = [int(s) for s in words(args.seeds)]
        fault_periods = [to_ps(p, "fault period") for p in words(args.fault_periods)]
        if not periods or not phases or not seeds:
            raise CheckFailed("the matrix is empty: give periods, phases and seeds")
        if min(periods) <= 0:
            raise CheckFailed("a period must be above 0")
        if args.jobs < 1:
            raise CheckFailed("at least one job")

        # file lists: the RTL as the bench's own target builds it, and each netlist pair
        rtl_entries = read_list(args.rtl_list)
        lists = {REFERENCE: out / "lists" / "rtl.f"}
        if not args.judge_only:
            write_list(lists[REFERENCE], rtl_entries)
        netlists = {}
        for item in args.netlist:
            name, _, files = item.partition("=")
            top_netlist, _, partition_netlist = files.partition(",")
            if not name or not top_netlist or not partition_netlist:
                raise CheckFailed(f"--netlist {item}: not NAME=TOP,PARTITION")
            netlists[name] = (top_netlist, partition_netlist)
            lists[name] = out / "lists" / f"{name}.f"
        if netlists and not args.cell_models:
            raise CheckFailed("netlists need the list of the cell models")
        for name, (top_netlist, partition_netlist) in netlists.items():
            entries = (read_list(args.cell_models) + args.macro_model
                       + [partition_netlist, top_netlist] + args.package + bench_files)
            if not args.judge_only:
                write_list(lists[name], entries)
        for field in ("{files}", "{top}", "{plusargs}"):
            if field not in args.simulate:
                raise CheckFailed(f"the simulator's template has no {field}")
    except (CheckFailed, KeyError, ValueError, OSError) as error:
        text = f"{CHECK}: FAIL, the check cannot run: {error}"
        (out / "results.csv").unlink(missing_ok=True)
        (out / "summary.txt").write_text(text + "\n")
        print(text)
        return 1

    designs = [REFERENCE] + list(netlists) + ([VERILATOR_DESIGN] if args.verilator else [])
    runs = []
    for design_name in designs:
        for period in periods:
            for phase in phases:
                for seed in seeds:
                    for plusargs in matrix_runs:
                        log = (out / "logs" / design_name /
                               f"p{ns_text(period)}_h{ns_text(phase)}_s{seed}_{run_name(plusargs)}.log")
                        skew = args.skew_phase_ps if design_name == args.skew_design else 0
                        runs.append(Run(design_name, period, phase, seed, plusargs, log, phase + skew))
    fault_runs = []
    touched = []
    if args.fault:
        if args.fault_run not in matrix_runs:
            problems.append(f"the fault's run {args.fault_run} is not a run of the bench")
        for period in fault_periods:
            log = out / "logs" / FAULT_DESIGN / f"p{ns_text(period)}_s{args.fault_seed}_{run_name(args.fault_run)}.log"
            run = Run(FAULT_DESIGN, period, None, args.fault_seed, args.fault_run, log)
            run.bench_phase_ps = None  # the bench's own phase
            fault_runs.append(run)
        if not fault_runs:
            problems.append("no period for the fault's runs")

    total = len(runs) + len(fault_runs)
    done = [0]
    lock = threading.Lock()

    def one(run):
        execute(run, args.run_limit_s)
        with lock:
            done[0] += 1
            if done[0] % max(1, total // 20) == 0 or done[0] == total:
                print(f"{CHECK}: {done[0]} of {total} runs done, {time.monotonic() - started:.0f} s",
                      flush=True)
        return run

    if not args.judge_only:
        print(f"{CHECK}: {len(runs)} runs on {len(designs)} designs ({', '.join(designs)}), "
              f"{len(fault_runs)} with the fault, {args.jobs} jobs", flush=True)
        for run in runs:
            if run.design == VERILATOR_DESIGN:
                continue
            run.command = fill_template(args.simulate, lists[run.design], top, run.seed, timescale,
                                        run.bench_plusargs())
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            build = pool.submit(build_verilator, args, lists[REFERENCE], top, timescale, out) \
                if args.verilator else None
            futures = []
            if args.fault:
                try:
                    fault_list, touched = prepare_fault(args, rtl_entries, out)
                    for run in fault_runs:
                        run.command = fill_template(args.simulate, fault_list, top, run.seed, timescale,
                                                    run.bench_plusargs())
                        futures.append(pool.submit(one, run))
                except CheckFailed as error:
                    problems.append(f"fault: {error}")
                    for run in fault_runs:
                        run.start_error = f"not run: {error}"
            futures += [pool.submit(one, run) for run in runs if run.design != VERILATOR_DESIGN]
            if build is not None:
                try:
                    binary = build.result()
                    for run in runs:
                        if run.design == VERILATOR_DESIGN:
                            run.command = ([str(binary)] + run.bench_plusargs()
                                           + [f"+verilator+seed+{run.seed}"])
                            futures.append(pool.submit(one, run))
                except CheckFailed as error:
                    problems.append(str(error))
                    for run in runs:
                        if run.design == VERILATOR_DESIGN:
                            run.start_error = f"not run: {error}"
            for future in futures:
                future.result()
    elif args.fault:
        touched = patched_paths(args.fault) if Path(args.fault).is_file() else []

    for run in runs:
        judge(run)
    for run in fault_runs:
        judge(run, expect_fail=True)
    mismatches = compare(runs)
    wall = time.monotonic() - started

    # results.csv
    with open(out / "results.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["design", "period", "phase", "seed", "run", "verdict", "log", "reason"])
        for run in runs + fault_runs:
            writer.writerow([run.design, ns_text(run.period_ps),
                             "default" if run.phase_ps is None else ns_text(run.phase_ps),
                             run.seed, run.plusargs, run.verdict, str(run.log), "; ".join(run.reasons)])

    failed = [run for run in runs if run.verdict != "PASS"]
    missed = [run for run in fault_runs if run.verdict != "CAUGHT"]

    # statistics
    report = []
    say = report.append
    say(f"Phase evidence of {design_top}, bench {top}")
    say("")
    say(f"periods {', '.join(ns_text(p) for p in periods)} ns; hclk phases "
        f"{', '.join(ns_text(p) for p in phases)} ns; seeds {', '.join(map(str, seeds))}; "
        f"{len(matrix_runs)} runs of the bench")
    say(f"designs: {', '.join(designs)} (reference {REFERENCE}); {len(runs)} runs, "
        f"{len(runs) - len(failed)} passed, {len(failed)} failed; wall time {wall:.0f} s")
    if args.judge_only:
        say("judged from the logs already in the output folder; nothing was run")
    if args.skew_phase_ps:
        say(f"BAD INPUT: the bench of {args.skew_design} gets each asked phase "
            f"{args.skew_phase_ps:+d} ps")
    for name, (top_netlist, partition_netlist) in netlists.items():
        say(f"netlists of {name}: {top_netlist}, {partition_netlist}")
    say("")
    say("Runs by design and period")
    say(f"  {'design':<16} {'period':>7} {'runs':>6} {'passed':>7} {'failed':>7}")
    for design_name in designs:
        for period in periods:
            subset = [r for r in runs if r.design == design_name and r.period_ps == period]
            good = sum(1 for r in subset if r.verdict == "PASS")
            say(f"  {design_name:<16} {ns_text(period):>7} {len(subset):>6} {good:>7} {len(subset) - good:>7}")
    say("")
    say("Applied lines (distinct, with the number of runs that printed them)")
    applied = Counter()
    for run in runs:
        for line in run.lines or []:
            if line.startswith("clk: period") or line.startswith("hclk: phase"):
                applied[line] += 1
    for line, count in sorted(applied.items()):
        say(f"  {count:>5}  {line}")
    if not applied:
        say("  none")
        problems.append("no applied line in any log")
    say("")
    say(f"Held writes that waited a fabric cycle (lines with \"{WAITED_A_FABRIC_CYCLE}\"), "
        "all runs and seeds")
    say(f"  {'period':>7} {'phase':>6} " + " ".join(f"{d:>14}" for d in designs))
    for period in periods:
        for phase in phases:
            counts = []
            for design_name in designs:
                counts.append(sum(sum(1 for line in r.lines or [] if WAITED_A_FABRIC_CYCLE in line)
                                  for r in runs if r.design == design_name and r.period_ps == period
                                  and r.phase_ps == phase))
            say(f"  {ns_text(period):>7} {ns_text(phase):>6} " + " ".join(f"{c:>14}" for c in counts))
    say("")
    stall_runs = [r for r in runs if "credit_stall" in r.plusargs]
    say("Credit-stall run: \"stall over N cycles after the clear\", N seen")
    if stall_runs:
        say(f"  {'period':>7} {'phase':>6} {'N from':>7} {'to':>4}  values")
        every = set()
        for period in periods:
            for phase in phases:
                values = set()
                for run in stall_runs:
                    if run.period_ps != period or run.phase_ps != phase:
                        continue
                    for line in run.lines or []:
                        if "after the clear" in line and "stall over" in line:
                            match = STALL_AFTER_CLEAR.search(line)
                            if not match:
                                problems.append(f"{run.describe()}: line not understood: {line}")
                                continue
                            values.add(int(match.group(1)))
                if values:
                    say(f"  {ns_text(period):>7} {ns_text(phase):>6} {min(values):>7} {max(values):>4}  "
                        f"{' '.join(map(str, sorted(values)))}")
                else:
                    say(f"  {ns_text(period):>7} {ns_text(phase):>6}       none")
                    problems.append(f"no stall after the clear at {ns_text(period)} ns, phase {ns_text(phase)}")
                every |= values
        if every:
            say(f"  all: {min(every)} to {max(every)}")
    else:
        say("  the bench has no credit-stall run")
        problems.append("no credit-stall run in the bench's runs")
    say("")
    say("Simulator lines left out of the comparison (distinct, with counts)")
    dropped = defaultdict(Counter)
    for run in runs:
        for line in (run.text or "").splitlines():
            if any(pattern.search(line) for pattern in NOT_THE_BENCH):
                line = line.strip()
                if line.startswith("- "):
                    line = re.sub(r"\d+(\.\d+)?", "N", line)
                dropped[run.design][line] += 1
    if not dropped:
        say("  none")
    for design_name in designs:
        for line, count in sorted(dropped[design_name].items(), key=lambda item: -item[1])[:8]:
            say(f"  {design_name:<16} {count:>6}  {line}")
        if len(dropped[design_name]) > 8:
            say(f"  {design_name:<16} and {len(dropped[design_name]) - 8} more distinct lines")
    say("")
    say(f"Comparison of the bench lines against {REFERENCE}: {len(mismatches)} mismatches")
    if mismatches:
        groups = Counter((item["design"], item["key"][3]) for item in mismatches)
        say("  by design and run:")
        for (design_name, plusargs), count in sorted(groups.items()):
            say(f"    {design_name:<16} {plusargs:<26} {count:>5}")
        say("  each, with its first differing line:")
    for item in mismatches:
        period, phase, seed, plusargs = item["key"]
        say(f"  {item['design']} against {item['reference']}, {ns_text(period)} ns, phase {ns_text(phase)}, "
            f"seed {seed}, {plusargs}: line {item['line']}")
        say(f"      {item['reference']}: {item['expected']}")
        say(f"      {item['design']}: {item['found']}")
    say("")
    if args.fault:
        say(f"Fault {args.fault} (touches {', '.join(touched) or 'nothing'}), "
            f"{args.fault_run}, seed {args.fault_seed}, the bench's own phase")
        for run in fault_runs:
            line = f"  {ns_text(run.period_ps)} ns: {run.verdict}"
            if run.first_error:
                line += f", first error: {run.first_error}"
            if run.reasons:
                line += f" ({'; '.join(run.reasons)})"
            say(line)
            fails = [l.strip() for l in (run.text or "").splitlines() if l.startswith("BENCH ")]
            if fails:
                say(f"      {fails[-1]}")
        say("")
    say(f"Failed runs: {len(failed)}")
    for run in failed:
        say(f"  {run.describe()}: {'; '.join(run.reasons)}")
        if run.first_error:
            say(f"      first error: {run.first_error}")
        say(f"      log {run.log}")
    if problems:
        say("")
        say("Problems of the check")
        for problem in problems:
            say(f"  {problem}")

    passed = not failed and not mismatches and not missed and not problems and bool(runs)
    parts = [f"{len(runs) - len(failed)} of {len(runs)} runs passed on {len(designs)} designs",
             f"{len(mismatches)} mismatches"]
    if args.fault:
        parts.append(f"fault caught in {len(fault_runs) - len(missed)} of {len(fault_runs)} runs")
    if problems:
        parts.append(f"{len(problems)} problems of the check")
    parts.append(f"wall {wall:.0f} s")
    say("")
    last = f"{CHECK}: {'PASS' if passed else 'FAIL'} {', '.join(parts)}"
    say(last)
    (out / "summary.txt").write_text("\n".join(report) + "\n")

    # the essentials on the console; the whole report is in summary.txt
    for run in failed[:20]:
        print(f"{CHECK}: failed: {run.describe()}: {'; '.join(run.reasons)}")
    if len(failed) > 20:
        print(f"{CHECK}: and {len(failed) - 20} more failed runs")
    for item in mismatches[:20]:
        period, phase, seed, plusargs = item["key"]
        print(f"{CHECK}: mismatch: {item['design']} against {item['reference']}, {ns_text(period)} ns, "
              f"phase {ns_text(phase)}, seed {seed}, {plusargs}, line {item['line']}: "
              f"{item['expected']!r} / {item['found']!r}")
    if len(mismatches) > 20:
        print(f"{CHECK}: and {len(mismatches) - 20} more mismatches")
    for run in fault_runs:
        print(f"{CHECK}: fault at {ns_text(run.period_ps)} ns: {run.verdict}"
              + (f", {run.first_error}" if run.first_error else "")
              + (f" ({'; '.join(run.reasons)})" if run.reasons else ""))
    for problem in problems:
        print(f"{CHECK}: {problem}")
    print(f"{CHECK}: summary in {out / 'summary.txt'}, results in {out / 'results.csv'}")
    print(last)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
