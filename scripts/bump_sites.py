#!/usr/bin/env python3
"""Bump sites of the chip grid over the block: the [power] sources for sign-off, from the die and the M9 straps in a DEF.

With --offset, each bump moves along its M9 strap by half its rail's M8 strap
pitch, midway between two M8 straps of its rail, the worst place that a chip
could give it on the same grid of sites.
"""
import argparse
import re
import sys

PITCH = 50.0
TOLERANCE = 0.005


def straps(text, net, layer="M9"):
    body = re.search(rf"^\s+- {net} .*?;\s*$", text[text.index("SPECIALNETS"):], re.S | re.M).group(0)
    found = []
    for x1, y1, x2, y2 in re.findall(rf"{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body):
        if layer == "M9":
            found.append((int(x1) / 1000, int(y1) / 1000, int(y2) / 1000))
        else:
            found.append(int(y1) / 1000)
    return sorted(set(found))


def main(path, offset):
    text = open(path).read()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not die:
        sys.exit(f"bump_sites: no DIEAREA in {path}")
    width, height = int(die.group(3)) / 1000, int(die.group(4)) / 1000
    print("[power]")

    # columns centred on the die, VDD an eighth of a pitch west of the centre and VSS an eighth east
    for net, shift in (("VDD", -PITCH / 8), ("VSS", PITCH / 8)):
        columns = straps(text, net)
        rows = straps(text, net, "M8")
        if not columns or not rows:
            sys.exit(f"bump_sites: no M9 or no M8 straps of {net} in {path}")
        first = (width / 2 + shift) % PITCH
        sites = []
        index = 0
        x = first
        while x < width:
            strap = [column for column in columns if abs(column[0] - x) <= TOLERANCE]
            if not strap:
                sys.exit(f"bump_sites: no M9 strap of {net} under the bump column at x = {x:.3f} um")
            _, low, high = strap[0]

            # Rows follow the die's centre line, every other column staggered by half
            # a pitch, and each bump sits where its column crosses an M8 strap of its
            # own rail. Half a strap pitch away, the thin M9 alone added about 12 mV.
            y = (height / 2 + (PITCH / 2 if index % 2 else 0)) % PITCH
            while y < height:
                row = min(rows, key=lambda strap: abs(strap - y))
                if offset:
                    half_pitch = min(b - a for a, b in zip(rows, rows[1:])) / 2
                    row = row + half_pitch if row + half_pitch <= high else row - half_pitch
                if low <= row <= high:
                    sites.append(f'["M9", {x:.3f}, {row:.3f}]')
                y += PITCH
            index += 1
            x += PITCH
        print(f"sources.{net} = [" + ", ".join(sites) + "]")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--offset", action="store_true", help="bumps half an M8 strap pitch off their crossings")
    args = parser.parse_args()
    main(args.def_file, args.offset)
