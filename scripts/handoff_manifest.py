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

with open(manifest + ".new", "w") as out:
    out.write(f"# commit {commit}{' dirty' if dirty else ''}\n")
    failed = args.failed.split()
    out.write(f"# views not written: {' '.join(failed) if failed else 'none'}\n")
    out.write("path\tbytes\tsha256\n")
    out.writelines(f"{path}\t{size}\t{digest}\n" for path, size, digest in rows)
os.replace(manifest + ".new", manifest)
print(f"manifest: {len(rows)} files, {sum(size for _, size, _ in rows) / 1e6:.0f} MB, "
      f"commit {commit[:12]}{' dirty' if dirty else ''}")
