#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

KEYWORDS = {"begin", "end", "else", "if", "logic", "input", "output", "posedge", "negedge", "always_ff",
            "always_comb", "assign", "localparam", "parameter"}
STRUCTURE = re.compile(r"^\s*(always_ff\s*@\(.*\)\s*begin|always_comb\s*begin|end(\s+else\s+begin)?|begin|endmodule|end\s*else\s*begin)?\s*(//.*)?$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+.*[,;]?\s*(//.*)?$|^\s*logic\b[^=()]*;\s*(//.*)?$")
CONNECTION = re.compile(r"^(\s*\.\w+\s*\()(.*)(\)\s*,?\s*(//.*)?)$")
CONDITION = re.compile(r"^(\s*(?:end\s+else\s+)?(?:else\s+)?if\s*\()(.*)(\)\s*begin\s*(//.*)?)$")
ASSIGNMENT = re.compile(r"^(\s*[\w\[\]:.]+\s*(?:<=|=)\s*)(.*?)(;\s*(//.*)?)$")
PARAMETER = re.compile(r"^(\s*localparam\s+logic\s*\[(\d+):0\]\s*(\w+)\s*=\s*)(.*?)(;\s*(//.*)?)$")
CONSTANT = re.compile(r"^(\d*'[bdh][0-9a-fA-F_]+|'[01]|\d+)$")
LITERAL = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xzXZ]+|'[01xz]|\d+")
NAME = re.compile(r"[A-Za-z_]\w*(\s*\[[^\]]*\])?")


def changed_lines(patch_text):
    """Added lines of RTL files, with their line numbers in the patched file."""
    lines = []
    path = None
    number = 0
    for raw in patch_text.splitlines():
        if raw.startswith("+++ "):
            name = raw[4:].split("\t")[0].strip()
            name = name.split("/", 1)[1] if "/" in name else name
            path = name if name.startswith("rtl/") and name.endswith((".sv", ".v")) else None
            continue
        if raw.startswith("--- "):
            continue
        hunk = re.match(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", raw)
        if hunk:
            number = int(hunk.group(1))
            continue
        if raw.startswith("diff ") or raw.startswith("Only in"):
            path = None
            continue
        if path is None:
            continue
        if raw.startswith("+"):
            lines.append((path, number, raw[1:]))
            number += 1
        elif raw.startswith("-") or raw.startswith("\\"):
            continue
        else:
            number += 1
    return lines


def tokens(expr):
    """Operators and operands of an expression, with their spans."""
    found = []
    position = 0
    previous = None
    brace = 0
    while position < len(expr):
        char = expr[position]
        if char.isspace():
            position += 1
            continue
        literal = LITERAL.match(expr, position)
        if literal and (char.isdigit() or char == "'"):
            found.append(("literal", literal.start(), literal.end(), brace))
            previous = "operand"
            position = literal.end()
            continue
        name = NAME.match(expr, position)
        if name:
            end = name.end()
            following = expr[end:].lstrip()
            word = expr[name.start():end].split("[")[0].strip()
            if following.startswith("(") or following.startswith("'") or word in KEYWORDS:
                previous = "call"
            else:
                found.append(("operand", name.start(), end, brace))
                previous = "operand"
            position = end
            continue
        for symbol in ("&&", "||", "~^", "^~", "&", "|", "^", "!", "~"):
            if expr.startswith(symbol, position):
                unary = previous not in ("operand", "close")
                found.append(("unary" if unary else "binary", position, position + len(symbol), brace))
                previous = "operator"
                position += len(symbol)
                break
        else:
            if char in ")]":
                previous = "close"
            elif char == "{":
                brace += 1
                previous = "open"
            elif char == "}":
                brace -= 1
                previous = "close"
            else:
                previous = "open"
            position += 1
    return found


def expression_mutants(expr):
    swaps = {"&": "|", "|": "&", "^": "~^", "~^": "^", "^~": "^", "&&": "||", "||": "&&"}
    mutants = []
    for kind, start, end, brace in tokens(expr):
        text = expr[start:end]
        if kind == "binary":
            mutants.append((f"operator {text} to {swaps[text]} at {start}", expr[:start] + swaps[text] + expr[end:]))
        elif kind == "unary" and text in ("!", "~"):
            mutants.append((f"operator {text} removed at {start}", expr[:start] + expr[end:]))
        elif kind == "unary":
            mutants.append((f"reduction {text} to {swaps[text]} at {start}", expr[:start] + swaps[text] + expr[end:]))
        elif kind == "operand":
            for value in ("0", "1"):
                stuck = f"1'b{value}" if brace > 0 else f"'{value}"
                mutants.append((f"{text} stuck at {value}", expr[:start] + stuck + expr[end:]))
    concatenation = re.fullmatch(r"\s*\{\s*([\w\[\]]+)\s*,\s*([\w\[\]]+)\s*\}\s*", expr)
    if concatenation:
        first, second = concatenation.groups()
        mutants.append((f"concatenation order swapped", "{" + second + ", " + first + "}"))
    return mutants


def line_mutants(text, previous):
    """Mutants of one added line as (head, expression, tail, [(change, new expression)]); None when the line is not understood."""
    if STRUCTURE.match(text) or DECLARATION.match(text):
        return text, "", "", []
    parameter = PARAMETER.match(text)
    if parameter:
        head, msb, name, value, tail = parameter.group(1), int(parameter.group(2)), parameter.group(3), parameter.group(4), parameter.group(5)
        width = msb + 1
        return head, value, tail, [(f"{name} bit {bit} flipped", f"({value}) ^ {width}'h{1 << bit:x}") for bit in range(width)]
    for pattern in (CONNECTION, CONDITION):
        match = pattern.match(text)
        if match:
            head, expr, tail = match.group(1), match.group(2), match.group(3)
            return head, expr, tail, expression_mutants(expr)
    assignment = ASSIGNMENT.match(text)
    if assignment:
        head, expr, tail = assignment.group(1), assignment.group(2), assignment.group(3)
        target = head.split("<=")[0].split("=")[0].strip()
        if CONSTANT.match(expr.strip()):
            mutants = [(f"constant {expr.strip()} inverted", f"~({expr})")]
            if re.search(r"\bif\s*\(\s*!\s*\w*rst\w*\s*\)", previous):
                mutants.append((f"reset of {target} lost", target))
            return head, expr, tail, mutants
        return head, expr, tail, expression_mutants(expr)
    return None


def header_end(lines, line):
    """Line and column just after the header of the module holding a line, or None."""
    start = None
    for index in range(line - 1, -1, -1):
        if re.match(r"^\s*module\s+\w+", lines[index]):
            start = index
            break
    if start is None:
        return None
    depth = 0
    statement = ""
    for index in range(start, line):
        code = lines[index].split("//")[0]
        for column, char in enumerate(code):
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            elif char == ";" and depth == 0:
                if re.search(r"\bimport\b[^()]*$", statement):
                    statement = ""
                    continue
                return index, column + 1
            statement += char
        statement += " "
    return None


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None, time.time() - started
    return status, time.time() - started


def bench_passed(log):
    lines = [line.rstrip() for line in Path(log).read_text(errors="replace").splitlines()]
    text = "\n".join(lines)
    if "BENCH FAIL" in text or "%Error" in text or "Assertion failed" in text:
        return False
    lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    return bool(lines) and lines[-1].strip() == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description="Mutants on the changed RTL lines of a patch, against the bench's tests of the change.")
    parser.add_argument("patch", help="patch of the change, applied with patch -p1 to rtl/ tb/ model/ macros/ design.json")
    parser.add_argument("plusargs", nargs="+", help="one bench run per argument, such as +test=credit_stall")
    parser.add_argument("--root", default=".", help="project root holding the committed sources")
    parser.add_argument("--work", default="build/eco_mutants", help="build folder")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds before a run counts as hung")
    parser.add_argument("--equivalent", action="append", default=[], metavar="PATH:LINE:CHANGE=REASON",
                        help="a mutant shown equal to the design, which may survive")
    args = parser.parse_args()

    equivalent = {}
    for entry in args.equivalent:
        place, _, reason = entry.partition("=")
        if not reason.strip() or place.count(":") < 2:
            print(f"eco mutants: an equivalent mutant needs PATH:LINE:CHANGE=REASON, not {entry}")
            return 1
        equivalent[place.strip()] = reason.strip()

    root = Path(args.root).resolve()
    patch = Path(args.patch).resolve()
    work = Path(args.work)
    if not work.is_absolute():
        work = root / work
    if not patch.is_file():
        print(f"eco mutants: no patch {patch}")
        return 1

    # CHANGED LINES
    changed = changed_lines(patch.read_text())
    if not changed:
        print(f"eco mutants: {patch} changes no RTL line")
        return 1
    plan = []
    unparsed = []
    previous = ""
    for path, number, text in changed:
        parsed = line_mutants(text, previous)
        previous = text
        if parsed is None:
            unparsed.append((path, number, text))
            continue
        if parsed[3]:
            plan.append((path, number, text) + parsed)
    for path, number, text in unparsed:
        print(f"eco mutants: cannot parse {path}:{number}: {text.strip()}")
    if unparsed:
        return 1
    total = sum(len(entry[-1]) for entry in plan)
    if total == 0:
        print("eco mutants: the changed RTL lines give no mutant")
        return 1

    # PATCHED COPY
    source = work / "src"
    if work.exists():
        shutil.rmtree(work)
    source.mkdir(parents=True)
    for name in ("rtl", "tb", "model", "macros"):
        shutil.copytree(root / name, source / name)
    shutil.copy(root / "design.json", source / "design.json")
    applied = subprocess.run(["patch", "-p1", "-s", "-i", str(patch)], cwd=source, capture_output=True, text=True)
    if applied.returncode != 0:
        print(f"eco mutants: {patch} does not apply:\n{applied.stdout}{applied.stderr}")
        return 1
    known = {f"{path}:{number}:{change}" for path, number, _, _, _, _, mutants in plan for change, _ in mutants}
    for place in equivalent:
        if place not in known:
            print(f"eco mutants: the equivalent mutant {place} is not among the mutants")
            return 1
    for path, number, text, _, _, _, _ in plan:
        lines = (source / path).read_text().splitlines()
        if number > len(lines) or lines[number - 1] != text:
            print(f"eco mutants: {path}:{number} of the patched copy is not the patch's line")
            return 1

    # MUTANT SCHEMATA
    # Every mutant goes into the one build behind the selector eco_mutant, read
    # from +eco_mutant=N at time 0. Each mutated expression becomes a chain of
    # (eco_mutant == N) ? mutant : ... : original, so 0 leaves the patched design.
    # A mutated localparam turns into a wire of the same width.
    mutants = []
    edits = {}
    for path, number, text, head, expr, tail, line_changes in plan:
        chain = ""
        for change, mutated in line_changes:
            mutants.append((path, number, change))
            chain += f"(eco_mutant == {len(mutants)}) ? ({mutated}) : "
        parameter = PARAMETER.match(text)
        if parameter:
            indent = text[:len(text) - len(text.lstrip())]
            head = f"{indent}wire [{parameter.group(2)}:0] {parameter.group(3)} = "
        edits.setdefault(path, {})[number] = f"{head}{chain}({expr}){tail}"
    for path, lines_edited in edits.items():
        lines = (source / path).read_text().splitlines()
        if any(re.search(r"\beco_mutant\b", line) for line in lines):
            print(f"eco mutants: {path} already uses the name eco_mutant")
            return 1
        headers = set()
        for number in lines_edited:
            place = header_end(lines, number)
            if place is None:
                print(f"eco mutants: no module header found above {path}:{number}")
                return 1
            headers.add(place)
        for number, text in lines_edited.items():
            lines[number - 1] = text
        # Appended to the header's own line so that line numbers stay as in the patch.
        for index, column in headers:
            lines[index] = (lines[index][:column] + " int eco_mutant = 0; initial if (!$value$plusargs(\"eco_mutant=%d\", eco_mutant))"
                            " eco_mutant = 0;" + lines[index][column:])
        (source / path).write_text("\n".join(lines) + "\n")

    design = json.loads((source / "design.json").read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    # The kit's clock gate, from its function: the enable is latched while CLK is low.
    cells = work / "cells.sv"
    cells.write_text("module ICGx1_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);\n"
                     "  logic enable_latched;\n"
                     "  always_latch if (!CLK) enable_latched = ENA | SE;\n"
                     "  assign GCLK = CLK & enable_latched;\n"
                     "endmodule\n")
    macros = sorted(str(path) for path in (source / "macros").glob("*.v"))
    files = [str(cells)] + macros + [str(source / name) for name in design["files"] + bench["files"]]
    build = work / "build"
    build.mkdir()
    build_command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                     "-Wno-ZERODLY", "-DFUNCTIONAL", "--top-module", bench["top"], "-o", "bench",
                     "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.jobs), "--Mdir", str(build / "obj"),
                     "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + [f"-I{source / folder}" for folder in ("rtl", "tb", "model")] + files
    print(f"eco mutants: {len(changed)} changed RTL lines, {total} mutants, runs {' | '.join(args.plusargs)}", flush=True)
    status, _ = run(build_command, build / "build.log", 1800)
    if status != 0:
        print(f"eco mutants: the build with every mutant failed, see {build / 'build.log'}")
        return 1

    def bench_run(selector, index):
        plusargs = args.plusargs[index]
        folder = work / ("reference" if selector == 0 else f"mutant{selector}")
        folder.mkdir(exist_ok=True)
        log = folder / f"run{index}.log"
        command = [str(build / "obj" / "bench")] + plusargs.split() + [f"+period_ns={period}", f"+eco_mutant={selector}"]
        status, _ = run(command, log, args.timeout)
        if status is None:
            return f"{plusargs} hung"
        if status != 0 or not bench_passed(log):
            return f"{plusargs} failed"
        return None

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        # REFERENCE
        reference = [pool.submit(bench_run, 0, index) for index in range(len(args.plusargs))]
        failed = [result for result in (future.result() for future in reference) if result]
        if failed:
            print(f"eco mutants: the build does not pass with no mutant selected: {', '.join(failed)}")
            return 1

        # MUTANTS
        runs = [[pool.submit(bench_run, selector, index) for index in range(len(args.plusargs))]
                for selector in range(1, len(mutants) + 1)]
        survivors = 0
        listed = 0
        for (path, line, change), futures in zip(mutants, runs):
            failed = [result for result in (future.result() for future in futures) if result]
            if failed:
                verdict = "caught (" + ", ".join(failed) + ")"
            elif f"{path}:{line}:{change}" in equivalent:
                verdict = "survived, equivalent: " + equivalent[f"{path}:{line}:{change}"]
                listed += 1
            else:
                verdict = "SURVIVED"
                survivors += 1
            print(f"{path}:{line}: {change}: {verdict}", flush=True)

    caught = len(mutants) - survivors - listed
    print(f"eco mutants: {len(mutants)} mutants, {caught} caught, {listed} equivalent, {survivors} survived")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
