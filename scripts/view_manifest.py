#!/usr/bin/env python3
"""Manifest of a level's hand-off folder: each file's size and SHA-256, and the commit it was built from."""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(repo, *args):
    result = subprocess.run(["git", "-C", str(repo), *args], capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"git {' '.join(args)} failed in {repo}: {result.stderr.strip()}")
    return result.stdout


def checkout(repo):
    commit = git(repo, "rev-parse", "HEAD").strip()
    changes = git(repo, "status", "--porcelain").splitlines()
    return commit, not changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", type=Path, required=True, help="manifest, written in the folder of the files")
    parser.add_argument("--repo", type=Path, default=ROOT)
    parser.add_argument("files", type=Path, nargs="+")
    args = parser.parse_args()

    folder = args.out.parent.resolve()
    faults = []
    for path in args.files:
        if path.resolve().parent != folder:
            faults.append(f"{path}: not in {folder}")
        elif not path.is_file():
            faults.append(f"{path}: missing")
        elif path.stat().st_size == 0:
            faults.append(f"{path}: empty")
    if faults:
        print("\n".join(faults), file=sys.stderr)
        return 1

    commit, clean = checkout(args.repo)
    manifest = {
        "level": args.level,
        "commit": commit,
        "clean": clean,
        "files": [{"name": path.name, "bytes": path.stat().st_size, "sha256": sha256(path)}
                  for path in sorted(args.files, key=lambda path: path.name)],
    }

    # A failed run must not leave a manifest that make takes for current.
    partial = args.out.with_name(args.out.name + ".new")
    partial.write_text(json.dumps(manifest, indent=2) + "\n")
    partial.replace(args.out)
    print(f"{args.out}: {len(manifest['files'])} files, commit {commit[:12]}, "
          f"{'clean' if clean else 'modified'} checkout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
