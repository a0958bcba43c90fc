#!/usr/bin/env python3
"""Patched copy of the sources for the readback ECO.

Copies rtl/ and tb/ into the target folder, applies the ECO's patches there and writes a
design.json whose RTL, bench and model paths point into the copy.
"""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, out / folder)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(pathlib.Path(patch).resolve())],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
            sys.stderr.write(result.stderr)
            sys.exit(f"FAIL: {patch} does not apply cleanly")

    design = json.loads(pathlib.Path("design.json").read_text())

    def moved(path):
        if path.startswith("rtl/") or path.startswith("tb/") or path == "tb":
            return str(out / path)
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    design["model"] = moved(design["model"])
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"PASS: {len(args.patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
