#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import subprocess
import sys


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def checksum(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser(description="Lists every file of a hand-off folder with its commit and SHA-256.")
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("--out", default="MANIFEST.tsv")
options = parser.parse_args()

# COMMIT
# Local changes to tracked files mark the commit dirty, since the views may then differ from it.
commit = git("rev-parse", "HEAD").strip()
if git("status", "--porcelain", "--untracked-files=no").strip():
    commit += "-dirty"

# FILES
manifest = options.folder / options.out
files = sorted(path for path in options.folder.rglob("*") if path.is_file() and path != manifest)
if not files:
    sys.exit(f"{options.folder}: no files to list")
rows = ["file\tbytes\tcommit\tsha256"]
for path in files:
    rows.append(f"{path.relative_to(options.folder).as_posix()}\t{path.stat().st_size}\t{commit}\t{checksum(path)}")
manifest.write_text("\n".join(rows) + "\n")
print(f"{manifest}: {len(files)} files at {commit}")
