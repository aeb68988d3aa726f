#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : copy hand-off files and write their manifest
# ============================================================================
"""Copies finished files into a hand-off folder and writes manifest.txt.

    handoff_manifest.py --out DIR --title TEXT [--report JSON] [--run TEXT]
                        NAME=SOURCE=TARGET=LOG ...

Each file is copied from SOURCE under NAME. TARGET is the make target that
writes SOURCE and LOG the log of the run that made it. A missing source,
report or log stops the hand-off with the target to run; nothing is made
again here. A source that the sign-off report lists must have the content
that sign-off checked.
"""

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        fail("no git commit to name")
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    if status.returncode:
        fail("git status failed")
    return head.stdout.strip() + (" with uncommitted changes" if status.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--report")
    parser.add_argument("--report-target")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    entries = []
    for item in args.files:
        parts = item.split("=")
        if len(parts) != 4:
            fail(f"bad file entry {item}")
        entries.append(parts)
    for name, source, target, log in entries:
        if not Path(source).is_file():
            fail(f"{source} is missing: 'make {target}' writes it")
        if not Path(log).is_file():
            fail(f"{log} is missing: 'make {target}' writes it with {source}")

    lines = [args.title, f"commit {commit()}"]
    checked = {}
    if args.report:
        if not Path(args.report).is_file():
            fail(f"{args.report} is missing: 'make {args.report_target}' writes it")
        report = json.loads(Path(args.report).read_text())
        verdict = report.get("verdict")
        if verdict != "PASS":
            fail(f"{args.report} gives the verdict {verdict}, not PASS")
        checked = report.get("inputs", {})
        kind = "release run" if report.get("release") else "run"
        lines.append(f"sign-off {kind} {args.report}, verdict {verdict}, sha256 {sha256(args.report)}")

    # Origins go in comments, so that sha256sum -c reads the list.
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    sums = []
    for name, source, target, log in entries:
        digest = sha256(source)
        if source in checked and checked[source] != digest:
            fail(f"{source} differs from the file that {args.report} checked")
        shutil.copyfile(source, out / name)
        note = ", checked by sign-off" if source in checked else ""
        lines.append(f"{name}: {source}, make {target}, log {log}{note}")
        sums.append(f"{digest}  {name}")
    text = "".join(f"# {line}\n" for line in lines[1:])
    (out / "manifest.txt").write_text(f"# {args.title}\n{text}" + "\n".join(sums) + "\n")
    print(f"handoff: {len(entries)} files in {out}")


if __name__ == "__main__":
    main()
