#!/usr/bin/env python3
"""Copy the released sources into a folder, apply the change's patches there,
and write a design.json whose paths name the copy."""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

SOURCES = ["rtl", "tb", "model", "design.json"]

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
parser.add_argument("patches", nargs="+")
args = parser.parse_args()

out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for source in SOURCES:
    if pathlib.Path(source).is_dir():
        shutil.copytree(source, out / source)
    else:
        shutil.copy2(source, out / source)

for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(out), "-i", str(pathlib.Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
    if list(out.rglob("*.rej")) or list(out.rglob("*.orig")):
        sys.exit(f"{patch} left rejected or fuzzed hunks")

design = json.loads((out / "design.json").read_text())

def local(path):
    copied = out / path
    return str(copied) if copied.exists() else path

design["files"] = [local(path) for path in design["files"]]
design["inc"] = [local(path) for path in design["inc"]]
design["bench"]["files"] = [local(path) for path in design["bench"]["files"]]
design["model"] = local(design["model"])
for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not pathlib.Path(path).is_file():
        sys.exit(f"design.json names {path}, which does not exist")
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"{len(args.patches)} patches applied in {out}")
