#!/usr/bin/env python3
"""Bump sites of the chip grid over the block: the [power] sources for sign-off, from the grid's M9 straps in a DEF."""
import re
import sys

PITCH = 50.0


def straps(text, net):
    body = re.search(rf"^\s+- {net} .*?;\s*$", text[text.index("SPECIALNETS"):], re.S | re.M).group(0)
    found = []
    for x1, y1, x2, y2 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body):
        found.append((int(x1) / 1000, int(y1) / 1000, int(y2) / 1000))
    return sorted(found)


def main(path):
    text = open(path).read()
    print("[power]")
    for index, net in enumerate(("VDD", "VSS")):
        columns = straps(text, net)
        if not columns:
            sys.exit(f"bump_sites: no M9 straps of {net} in {path}")
        # every other strap carries a bump column, and the two rails are staggered by half the bump pitch
        step = max(1, round(PITCH / (columns[1][0] - columns[0][0]))) if len(columns) > 1 else 1
        sites = []
        for column, (x, low, high) in enumerate(columns[index % 2::step]):
            y = low + PITCH / 2 + (PITCH / 2 if column % 2 else 0)
            while y < high:
                sites.append(f'["M9", {x:.3f}, {y:.3f}]')
                y += PITCH
        print(f"sources.{net} = [" + ", ".join(sites) + "]")


if __name__ == "__main__":
    main(sys.argv[1])
