#!/usr/bin/env python3
"""Write a sign-off configuration for the static IR drop with the bumps off
their strap crossings: a release's configuration, with the design file's
[power] sources replaced by those of scripts/bump_sites.py --offset.

    ir_offset_config.py CONFIG DESIGN_TOML SOURCES OUT
"""
import pathlib
import re
import sys


def main(config_path, design_path, sources_path, out_path):
    config = pathlib.Path(config_path).read_text()
    design = pathlib.Path(design_path).read_text()
    sources = pathlib.Path(sources_path).read_text()
    if not re.search(r"^sources\.VDD = ", sources, re.M) or not re.search(r"^sources\.VSS = ", sources, re.M):
        sys.exit(f"ir_offset_config: no VDD and VSS sources in {sources_path}")
    kept = [line for line in design.splitlines() if not line.startswith(("sources.", "[power]"))]
    if len(kept) != len(design.splitlines()) - 3:
        sys.exit(f"ir_offset_config: expected one [power] table with two sources lines in {design_path}")
    includes = re.search(r"^include = \[(.*)\]$", config, re.M)
    design_line = re.search(r"^design = .*$", config, re.M)
    files = re.search(r"^\[files\]\n(?:[a-z]+ = .*\n)+", config, re.M)
    if not includes or not design_line or not files:
        sys.exit(f"ir_offset_config: no include, design or [files] in {config_path}")
    limits = [name.strip().strip('"') for name in includes.group(1).split(",")]
    limits = [name for name in limits if name != design_path]
    text = "include = [" + ", ".join(f'"{name}"' for name in limits) + "]\n"
    text += design_line.group(0) + "\n\n" + "\n".join(kept) + "\n\n" + files.group(0) + "\n" + sources
    pathlib.Path(out_path).write_text(text)


if __name__ == "__main__":
    main(*sys.argv[1:])
