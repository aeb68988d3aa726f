#!/usr/bin/env python3
# ============================================================================
# eco_tree.py : patched copy of the frozen sources
# ============================================================================
"""Copies the RTL, constraints, model, bench, cases and model tests into a
folder, applies an ECO's patches there in order, writes the cases again from
the patched model and a design description whose paths lead into the copy.

    eco_tree.py PATCH [PATCH ...] FOLDER
"""

import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["rtl", "constraints", "model", "tb", "tests/cases", "tests/model"]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: eco_tree.py PATCH [PATCH ...] FOLDER")
    patches, folder = [Path(arg) for arg in sys.argv[1:-1]], Path(sys.argv[-1])
    if folder.exists():
        shutil.rmtree(folder)
    for source in SOURCES:
        shutil.copytree(source, folder / source)

    # Each patch must apply whole, without fuzz or offsets, on the ones
    # before it.
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "-d", str(folder), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"eco_tree: {patch} does not apply cleanly\n{result.stderr}")
        for stray in list(folder.rglob("*.orig")) + list(folder.rglob("*.rej")):
            sys.exit(f"eco_tree: {stray} left by {patch}")

    cases = subprocess.run([sys.executable, str(folder / "model/gen_cases.py"), "--out", str(folder / "tests/cases")],
                           capture_output=True, text=True)
    if cases.returncode != 0:
        sys.exit(f"eco_tree: the patched model's cases failed\n{cases.stdout}{cases.stderr}")

    # Paths in the copy's design description count from the project's root,
    # where sign-off runs the bench, and each run reads the copy's cases.
    design = json.load(open("design.json"))
    prefix = lambda path: str(folder / path)
    design["files"] = [prefix(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefix(path) for path in bench["files"]]
    bench["data"] = [prefix(path) for path in bench["data"]]
    bench["plusargs"] = [f"{plusargs} +cases={folder / 'tests/cases'}" for plusargs in bench["plusargs"]]
    design["model"] = prefix(design["model"])
    with open(folder.parent / "design.json", "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco_tree: {folder} patched, cases written, {folder.parent / 'design.json'} describes it")


if __name__ == "__main__":
    main()
