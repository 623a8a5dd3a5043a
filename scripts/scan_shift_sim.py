#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

CHECK = "scan shift simulation"
BENCHES = {
    "srs_partition": ("srs_partition_scan_tb", "tb/scan/srs_partition_scan_tb.sv"),
    "hillock_srs": ("hillock_srs_scan_tb", "tb/scan/hillock_srs_scan_tb.sv"),
}
BENCH_FILES = ["tb/scan/scan_pkg.sv", "tb/scan/scan_lane.sv"]
LANE = re.compile(r"scan chain (\d+): length (\d+), shifted (\d+), compared (\d+), "
                  r"mismatches (\d+), unknown (\d+)$")
# Every lane compares at least the bench's flush of 256 bits behind its
# longest chain; fewer means the run stopped early.
LEAST_COMPARED = 256


class CheckFailed(Exception):
    pass


def scan_width(netlist, level):
    text = Path(netlist).read_text()
    module = re.search(rf"^module {level} \(.*?^endmodule", text, re.S | re.M)
    if not module:
        raise CheckFailed(f"no module {level} in {netlist}")
    port = re.search(r"^\s*input \[(\d+):0\] scan_in;", module.group(0), re.M)
    if not port:
        raise CheckFailed(f"{level} in {netlist} has no scan_in bus")
    return int(port.group(1)) + 1


def chain_lengths(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("chain\t"):
        raise CheckFailed(f"{path} has no header line")
    lengths = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8 or not fields[0].isdigit() or not fields[4].isdigit():
            raise CheckFailed(f"{path}: line not understood: {line}")
        lengths[int(fields[0])] = int(fields[4])
    return lengths


def write_file_list(path, models, files):
    entries = [line.strip() for line in Path(models).read_text().splitlines() if line.strip()]
    entries += files
    for entry in entries:
        if not Path(entry).is_file():
            raise CheckFailed(f"missing file {entry}")
    Path(path).write_text("\n".join(entries) + "\n")


def simulate(command, log, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"the simulation timed out after {timeout} s")
        except OSError as error:
            raise CheckFailed(f"the simulator did not start: {error}")


def judge(log, lengths, code):
    lanes = {}
    for line in Path(log).read_text().splitlines():
        if line.startswith("scan chain"):
            match = LANE.match(line)
            if not match:
                raise CheckFailed(f"result line not understood: {line}")
            chain, length, shifted, compared, mismatches, unknown = map(int, match.groups())
            if chain in lanes:
                raise CheckFailed(f"chain {chain} reported twice")
            lanes[chain] = (length, compared, mismatches, unknown)
        elif re.search(r"\b(error|fatal)\b", line, re.I):
            raise CheckFailed(f"the simulation reported: {line.strip()}")
    if code != 0:
        raise CheckFailed(f"the simulation ended with exit code {code}")
    missing = sorted(set(lengths) - set(lanes))
    if missing:
        raise CheckFailed(f"no result for chains {missing}")
    bad = []
    for chain, (length, compared, mismatches, unknown) in sorted(lanes.items()):
        if length != lengths.get(chain):
            bad.append(f"chain {chain} ran with length {length}")
        elif compared < LEAST_COMPARED:
            bad.append(f"chain {chain} compared only {compared} bits")
        elif mismatches or unknown:
            bad.append(f"chain {chain} (length {length}): {mismatches} mismatches, "
                       f"{unknown} unknown of {compared}")
    compared = sum(lane[1] for lane in lanes.values())
    return bad, compared


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments:
        sys.exit("usage: scan_shift_sim.py OPTIONS -- SIMULATOR COMMAND")
    split = arguments.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(BENCHES))
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--file", action="append", default=[], help="other netlists and models")
    parser.add_argument("--models", required=True, help="list of the cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--note", default="", help="added to the verdict, e.g. how the run differs")
    options = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    result = out / "result.txt"
    result.unlink(missing_ok=True)
    start = time.monotonic()
    level = f"{options.level} ({options.note})" if options.note else options.level
    try:
        for path in (options.chains, options.netlist):
            if not Path(path).is_file():
                raise CheckFailed(f"missing file {path}")
        width = scan_width(options.netlist, options.level)
        lengths = chain_lengths(options.chains)
        if sorted(lengths) != list(range(width)):
            raise CheckFailed(f"{options.chains} describes chains {sorted(lengths)}, "
                              f"the netlist has {width}")
        top, bench = BENCHES[options.level]
        write_file_list(out / "files.f", options.models,
                        options.file + [options.netlist] + BENCH_FILES + [bench])
        code = simulate(command, out / "sim.log", options.timeout)
        bad, compared = judge(out / "sim.log", lengths, code)
        seconds = time.monotonic() - start
        if bad:
            raise CheckFailed(f"{len(bad)} of {width} chains wrong: " + "; ".join(bad[:4]))
        line = (f"{CHECK} PASS: {level}, {width} of {width} chains, "
                f"{compared} bits compared, 0 mismatches, 0 unknown, {seconds:.0f} s")
    except (CheckFailed, OSError) as error:
        line = f"{CHECK} FAIL: {level}, {error}"
    print(line)
    result.write_text(line + "\n")
    sys.exit(0 if " PASS: " in line else 1)


if __name__ == "__main__":
    main()
