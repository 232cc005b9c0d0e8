#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF, against the limit."""
import argparse
import collections
import os
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro:
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
    return classes


def masters_of_verilog(path):
    text = open(path).read()
    masters = [match.group(1) for match in VERILOG_INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]
    if not re.search(r"^\s*module\s", text, re.M):
        raise ValueError(f"{path} holds no module")
    return masters


def masters_of_def(path):
    masters = []
    declared = None
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            declared = int(line.split()[1])
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = DEF_COMPONENT.match(line)
            if match:
                masters.append(match.group(2))
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        raise ValueError(f"{path} declares {declared} components and {len(masters)} were read")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            masters = masters_of_def(args.design)
        elif args.design.endswith((".v", ".sv")):
            masters = masters_of_verilog(args.design)
        else:
            raise ValueError(f"{args.design} is neither a netlist nor a DEF")
    except (OSError, ValueError) as error:
        print(f"slvt_share: FAIL: {error}")
        return 1

    classes = lef_classes([f"{args.platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")])

    # Fill, decap and tap cells hold no logic and the flow picks their
    # flavour by name, so they are counted apart and not judged.
    logic = collections.Counter()
    physical = collections.Counter()
    unknown = collections.Counter()
    macros = 0
    for master in masters:
        match = CELL.match(master)
        if not match:
            if master.startswith("fakeram"):
                macros += 1
            else:
                unknown[master] += 1
            continue
        if master not in classes:
            unknown[master] += 1
            continue
        flavour = FLAVOURS[match.group(2)]
        if classes[master] in ("CORE SPACER", "CORE WELLTAP"):
            physical[flavour] += 1
        else:
            logic[flavour] += 1

    if unknown:
        print(f"slvt_share: FAIL: {sum(unknown.values())} instances of masters that are neither kit cells nor macros, "
              f"such as {', '.join(sorted(unknown)[:3])}")
        return 1
    total = sum(logic.values())
    if total == 0:
        print(f"slvt_share: FAIL: no standard cell found in {args.design}")
        return 1

    share = 100.0 * logic["SLVT"] / total
    everything = total + sum(physical.values())
    share_all = 100.0 * (logic["SLVT"] + physical["SLVT"]) / everything
    print(f"design {args.design}")
    print(f"standard cells {total}, macros {macros}, fill, decap and tap cells {sum(physical.values())} (not judged)")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if logic[flavour] or physical[flavour]:
            print(f"{flavour:5} {logic[flavour]:7d} {100.0 * logic[flavour] / total:5.1f}%   fill, decap and tap {physical[flavour]}")
    print(f"SLVT share {share:.1f}% of standard cells ({share_all:.1f}% with fill, decap and tap)")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {verdict}: {share:.1f}% against at most {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
