import re
import sys
from collections import Counter

# Standard cells of a routed DEF by threshold voltage, with taps, fillers
# and spare cells left out, as the cell-share check counts them.
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+_ASAP7_75t_(R|L|SL))\b")

for path in sys.argv[1:]:
    counts = Counter()
    try:
        with open(path) as def_file:
            for line in def_file:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, vt = match.groups()
                if master.startswith(("TAPCELL", "FILLER", "DECAP")) or re.match(r"spare_\d+_", name):
                    continue
                counts[vt] += 1
    except OSError as error:
        sys.exit(f"cannot read {path}: {error}")
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{path}: no standard cell found")
    shares = ", ".join(f"{vt} {counts[vt]} ({100.0 * counts[vt] / total:.2f}%)" for vt in ("R", "L", "SL"))
    print(f"{path}: {total} cells, {shares}")
