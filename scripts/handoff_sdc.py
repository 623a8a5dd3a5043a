import argparse
import re
import sys

SOURCE_LINE = re.compile(r"^\s*source\s+(constraints/\S+\.sdc)\s*$")
DRIVER_LINE = re.compile(r"^\s*set_driving_cell\b")


# The project's own SDC files are inlined where they are sourced, so that the
# result stands alone. The sign-off command's own SDC procedures stay a
# source line, since they are installed with that command and are not part
# of the project.
def inline(path, seen):
    if path in seen:
        sys.exit(f"{path} sources itself")
    try:
        with open(path) as sdc:
            lines = sdc.read().splitlines()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    result = []
    for line in lines:
        match = SOURCE_LINE.match(line)
        if match:
            result.append(f"# from {match.group(1)}")
            result.extend(inline(match.group(1), seen | {path}))
            result.append(f"# end of {match.group(1)}")
        else:
            result.append(line)
    return result


parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("out")
parser.add_argument("--no-driving-cells", action="store_true",
                    help="drop set_driving_cell, for the timing models")
args = parser.parse_args()

lines = inline(args.sdc, set())
if args.no_driving_cells:
    kept = [line for line in lines if not DRIVER_LINE.match(line)]
    if len(kept) == len(lines):
        sys.exit(f"{args.sdc}: no set_driving_cell line to drop")
    lines = kept
if any(SOURCE_LINE.match(line) for line in lines):
    sys.exit(f"{args.sdc}: a source line is left")

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
