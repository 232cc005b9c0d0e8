#!/usr/bin/env python3
"""Where the hold buffers of a routed DEF sit: the pins that their chains end on, by pin and by unit."""
import collections
import re
import sys


def main(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = dict(re.findall(r"^\s+- (\S+) (\S+)", components, re.M))
    if not masters:
        sys.exit(f"hold_buffers: no components in {path}")
    holds = {name for name in masters if re.fullmatch(r"hold\d+", name)}

    # pins of each net, and the net on each output pin
    nets_section = text[text.index("\nNETS"):text.index("END NETS")]
    loads = {}
    output_net = {}
    for match in re.finditer(r"^\s+- (\S+)((?:\s+\( \S+ \S+ \))+)", nets_section, re.M):
        net = match.group(1)
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        loads[net] = pins
        for inst, pin in pins:
            if inst in holds and pin == "Y":
                output_net[inst] = net

    # each hold buffer counts once for the kind of pin its chain ends on
    srams = {name for name, master in masters.items() if master.startswith("fakeram")}

    def end_kinds(inst, seen):
        kinds = set()
        for load, pin in loads[output_net[inst]]:
            if load == inst:
                continue
            if load in holds:
                if load not in seen:
                    seen.add(load)
                    kinds |= end_kinds(load, seen)
                continue
            if load == "PIN":
                kinds.add(("top", "output port"))
                continue
            name = load.replace("\\", "")
            unit = re.sub(r"\[\d+\]", "", name.split(".")[0]) if "." in name else "logic at the top"
            if load in srams:
                kinds.add((unit, "SRAM input"))
            elif pin in ("SI", "D"):
                kinds.add((unit, f"flop {pin}"))
            else:
                kinds.add((unit, "logic input"))
        return kinds

    by_kind = collections.Counter()
    by_unit = collections.Counter()
    for inst in holds:
        if inst not in output_net:
            sys.exit(f"hold_buffers: {inst} drives no net")
        kinds = end_kinds(inst, {inst})
        if not kinds:
            sys.exit(f"hold_buffers: the chain of {inst} ends on no pin")
        for unit, kind in kinds:
            by_kind[kind] += 1 / len(kinds)
            by_unit[unit, kind] += 1 / len(kinds)

    cells = sum(1 for master in masters.values() if not re.match(r"(FILLER|TAPCELL|DECAP)", master))
    print(f"{len(holds)} hold buffers among {cells} cells (fill and taps left out) in {path}")
    print("buffers by the pin their chain ends on")
    for kind, count in by_kind.most_common():
        print(f"  {kind:14} {count:8.0f}")
    print("buffers by unit and pin")
    for (unit, kind), count in by_unit.most_common(12):
        print(f"  {unit:18} {kind:14} {count:8.0f}")


if __name__ == "__main__":
    main(sys.argv[1])
