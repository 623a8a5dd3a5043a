import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--failed", default="", help="views that could not be written")
parser.add_argument("--reference", help="an earlier release's manifest to compare with")
args = parser.parse_args()

try:
    commit = git("rev-parse", "HEAD")
    dirty = bool(git("status", "--porcelain"))
except (OSError, subprocess.CalledProcessError) as error:
    sys.exit(f"manifest: no commit ({error})")

manifest = os.path.join(args.folder, "manifest.tsv")
rows = []
for root, folders, files in os.walk(args.folder):
    folders.sort()
    for name in sorted(files):
        path = os.path.join(root, name)
        if path == manifest or name.endswith(".new"):
            continue
        rows.append((os.path.relpath(path, args.folder), os.path.getsize(path), sha256(path)))
if not rows:
    sys.exit(f"manifest: no views in {args.folder}")

# REFERENCE
# Each file against the reference's file of the same path, by hash. A file of
# the reference that is missing here gets a row of its own with no size or
# hash.
reference = {}
reference_commit = "unknown"
if args.reference:
    try:
        with open(args.reference) as table:
            lines = [line.rstrip("\n") for line in table]
    except OSError as error:
        sys.exit(f"manifest: no reference ({error})")
    if lines and lines[0].startswith("# commit "):
        reference_commit = lines[0].split()[2][:12]
    lines = [line for line in lines if not line.startswith("#")]
    # A manifest written against a reference has a fourth column, its state.
    if not lines or lines[0] not in ("path\tbytes\tsha256", "path\tbytes\tsha256\treference"):
        sys.exit(f"manifest: {args.reference} is no manifest")
    columns = len(lines[0].split("\t"))
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != columns or len(fields[2]) != 64:
            sys.exit(f"manifest: {args.reference}, row {number} not understood: {line}")
        reference[fields[0]] = fields[2]
    if not reference:
        sys.exit(f"manifest: {args.reference} lists no files")

states = {}
if args.reference:
    for path, _, digest in rows:
        if path not in reference:
            states[path] = "new"
        else:
            states[path] = "unchanged" if reference[path] == digest else "changed"
missing = sorted(set(reference) - {path for path, _, _ in rows})

with open(manifest + ".new", "w") as out:
    out.write(f"# commit {commit}{' dirty' if dirty else ''}\n")
    failed = args.failed.split()
    out.write(f"# views not written: {' '.join(failed) if failed else 'none'}\n")
    if not args.reference:
        out.write("path\tbytes\tsha256\n")
        out.writelines(f"{path}\t{size}\t{digest}\n" for path, size, digest in rows)
    else:
        out.write(f"# reference: {args.reference}, commit {reference_commit}\n")
        out.write("path\tbytes\tsha256\treference\n")
        out.writelines(f"{path}\t{size}\t{digest}\t{states[path]}\n" for path, size, digest in rows)
        out.writelines(f"{path}\t\t\tmissing\n" for path in missing)
os.replace(manifest + ".new", manifest)
print(f"manifest: {len(rows)} files, {sum(size for _, size, _ in rows) / 1e6:.0f} MB, "
      f"commit {commit[:12]}{' dirty' if dirty else ''}")
if args.reference:
    counts = {state: sum(1 for value in states.values() if value == state) for state in ("unchanged", "changed", "new")}
    print(f"manifest against {args.reference}: {counts['unchanged']} unchanged, {counts['changed']} changed, "
          f"{counts['new']} new, {len(missing)} missing")
    for state in ("changed", "new"):
        for path in sorted(path for path, value in states.items() if value == state):
            print(f"  {state}: {path}")
    for path in missing:
        print(f"  missing: {path}")
