#!/usr/bin/env python3
"""Targets of the power recovery that sign-off does not measure, judged on a power report."""
import argparse
import re
import sys


def read_report(path):
    text = open(path).read()
    figures = {}

    leakage = re.search(r"^Leakage in mW.*?^group\s+TT\s+SS\n(.*?)^total", text, re.M | re.S)
    if not leakage:
        raise ValueError("no leakage table")
    standard = 0.0
    groups = 0
    for line in leakage.group(1).splitlines():
        words = line.split()
        if not words or words[0] == "SRAM":
            continue
        if len(words) < 3:
            raise ValueError(f"unread leakage line: {line}")
        standard += float(words[-1])
        groups += 1
    if groups != 4:
        raise ValueError(f"{groups} standard cell groups in the leakage table, not 4")
    figures["leakage_ss_mw"] = standard

    hold = re.search(r"^hold buffers\s+(\d+)\s", text, re.M)
    if not hold:
        raise ValueError("no hold buffer line in the power table")
    figures["hold_buffers"] = int(hold.group(1))

    total = re.search(r"^total\s+\d+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)$", text, re.M)
    if not total:
        raise ValueError("no total line in the power table")
    figures["power_tt_mw"] = float(total.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--leakage-ss-mw", type=float, required=True,
                        help="most standard-cell leakage at SS, SRAM macros left out")
    parser.add_argument("--hold-buffers", type=int, required=True, help="most hold buffers")
    args = parser.parse_args()

    try:
        figures = read_report(args.report)
    except (OSError, ValueError) as error:
        sys.exit(f"recover_targets: FAIL: {args.report}: {error}")

    misses = []
    print(f"standard-cell leakage at SS {figures['leakage_ss_mw']:.4f} mW (at most {args.leakage_ss_mw:g})")
    if figures["leakage_ss_mw"] > args.leakage_ss_mw:
        misses.append("standard-cell leakage at SS")
    print(f"hold buffers {figures['hold_buffers']} (at most {args.hold_buffers})")
    if figures["hold_buffers"] > args.hold_buffers:
        misses.append("hold buffers")
    print(f"power at TT with the busy activity {figures['power_tt_mw']:.3f} mW (not a target here)")
    if misses:
        sys.exit(f"recover_targets: FAIL: {', '.join(misses)} over the target")
    print("recover_targets: PASS")


if __name__ == "__main__":
    main()
