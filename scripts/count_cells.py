#!/usr/bin/env python3
"""Cell counts of a synthesized or placed netlist: kinds, threshold flavours and flops."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
FLAVOUR = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KINDS = [
    ("flop", re.compile(r"^(S?DFF|SDF)")),
    ("latch", re.compile(r"^(DHL|DLL)")),
    ("clock gate", re.compile(r"^ICG")),
    ("buffer", re.compile(r"^(BUF|HB)")),
    ("inverter", re.compile(r"^(INV|CKINV)")),
    ("tie", re.compile(r"^TIE")),
    ("adder", re.compile(r"^(FA|HA|MAJ)")),
]


def main(path):
    text = open(path).read()
    cells = [m.group(1) for m in INSTANCE.finditer(text) if m.group(1) not in ("module", "input", "output", "wire", "assign")]
    std = [c for c in cells if "_ASAP7_75t_" in c]
    macros = collections.Counter(c for c in cells if c.startswith("fakeram"))
    flavours = collections.Counter(FLAVOUR[c.rsplit("_", 1)[1]] for c in std)
    kinds = collections.Counter(next((k for k, rx in KINDS if rx.match(c)), "logic") for c in std)
    print(f"cells {len(std)}")
    for name, count in sorted(macros.items()):
        print(f"macro {name} {count}")
    for kind, count in kinds.most_common():
        print(f"kind {kind} {count}")
    for flavour, count in sorted(flavours.items()):
        print(f"vt {flavour} {count} {100.0 * count / max(len(std), 1):.1f}%")
    for cell, count in collections.Counter(std).most_common(25):
        print(f"cell {cell} {count}")


if __name__ == "__main__":
    main(sys.argv[1])
