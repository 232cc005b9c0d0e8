#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched netlist and check its length and polarity."""
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]*)\s*\)")
RESULT = re.compile(r"^SCAN chain (\d+) (PASS|FAIL): (.*)$", re.M)


class CheckError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"^module\s+tdmap\s*\(.*?^endmodule", text, re.M | re.S)
    if not body:
        raise CheckError(f"{path} holds no module tdmap")
    masters = {}
    pins = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(body.group(0)):
        if match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        name = plain(match.group(2))
        masters[name] = match.group(1)
        pins[name] = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
        for pin, net in pins[name].items():
            loads[net].append((name, pin))
    return masters, pins, loads


def trace_chain(index, masters, pins, loads):
    """Flops from scan_in[index] to scan_out[index], through repair buffers and inverters.

    Returns the flop names and the number of inversions on the way.
    """
    flops = []
    inversions = 0
    net = f"scan_in[{index}]"
    gate = f"scan_out_gate_{index}"
    while True:
        # every scan input and chain gate that this net reaches through buffers
        reached = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, inverted = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads.get(current, []):
                master = masters[name]
                if pin == "SI" or (name == gate and pin == "A"):
                    reached.append((name, inverted))
                elif re.match(r"(BUF|HB)", master) and pin == "A" and "Y" in pins[name]:
                    todo.append((pins[name]["Y"], inverted))
                elif re.match(r"INV", master) and pin == "A" and "Y" in pins[name]:
                    todo.append((pins[name]["Y"], inverted + 1))
        if len(reached) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            raise CheckError(f"chain {index} reaches {len(reached)} scan inputs after {where}")
        name, inverted = reached[0]
        inversions += inverted
        if name == gate:
            return flops, inversions
        if name in flops:
            raise CheckError(f"chain {index} loops at {name}")
        if not masters[name].startswith("SDFH") or "QN" not in pins[name]:
            raise CheckError(f"chain {index} passes {name} ({masters[name]}), which is no scan flop with QN")
        flops.append(name)
        inversions += 1
        net = pins[name]["QN"]


def read_chain_report(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path} line {number} is not a chain line: {line.strip()}")
        chains[int(fields[0])] = (fields[1], int(fields[2]), plain(fields[3]), plain(fields[4]))
    return chains


def cut_chain(netlist, out_path, flop):
    """Copy of the netlist with the scan input of one flop left open."""
    text = open(netlist).read()
    escaped = re.escape("\\" + flop + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", flop) else re.escape(flop) + r"\s"
    pattern = re.compile(r"(" + escaped + r"\s*\((?:[^;]*?))\.SI\([^)]*\)", re.S)
    cut, count = pattern.subn(r"\1.SI()", text, count=1)
    if count != 1:
        raise CheckError(f"no scan input of {flop} found to cut")
    with open(out_path, "w") as out:
        out.write(cut)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--chains", required=True, help="the flow's chain report, e.g. scan_chains.txt beside the DEF")
    parser.add_argument("--out", required=True, help="folder for the chain table and the log")
    parser.add_argument("--run", required=True,
                        help="simulator command of the scan harness, with {netlist} and {table} in it")
    parser.add_argument("--count", type=int, default=16, help="number of chains")
    parser.add_argument("--cut", type=int, help="open the scan input in the middle of this chain first")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    misses = []
    try:
        report = read_chain_report(args.chains)
        if sorted(report) != list(range(args.count)):
            raise CheckError(f"the chain report lists chains {sorted(report)}, not 0 to {args.count - 1}")
        masters, pins, loads = read_netlist(args.netlist)

        # lengths from the report, polarity from the netlist
        table = []
        for index in range(args.count):
            branch, length, first, last = report[index]
            flops, inversions = trace_chain(index, masters, pins, loads)
            if len(flops) != length or flops[0] != first or flops[-1] != last:
                misses.append(f"chain {index} in the netlist has {len(flops)} flops from {flops[0]} to {flops[-1]}, "
                              f"the report {length} from {first} to {last}")
            table.append((index, length, inversions % 2, flops))
            print(f"chain {index:2d} {branch:7} {length:5d} flops, {inversions} inversions")

        netlist = args.netlist
        if args.cut is not None:
            flops = table[args.cut][3]
            victim = flops[len(flops) // 2]
            netlist = os.path.join(args.out, "cut.v")
            cut_chain(args.netlist, netlist, victim)
            print(f"chain {args.cut} cut at the scan input of {victim} (flop {len(flops) // 2 + 1} of {len(flops)})")

        table_path = os.path.join(args.out, "chains.txt")
        with open(table_path, "w") as out:
            for index, length, invert, _ in table:
                out.write(f"{index} {length} {invert}\n")

        # shift
        log = os.path.join(args.out, "scan_shift.log")
        command = shlex.split(args.run.format(netlist=netlist, table=table_path))
        with open(log, "w") as out:
            try:
                subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"the shift ran past {args.timeout} s (see {log})")
        text = open(log).read()
        results = {int(index): (verdict, detail) for index, verdict, detail in RESULT.findall(text)}
        for index in range(args.count):
            if index not in results:
                misses.append(f"chain {index} has no result in {log}")
            elif results[index][0] != "PASS":
                misses.append(f"chain {index}: {results[index][1]}")
            else:
                print(f"chain {index:2d} shift: {results[index][1]}")
        if not re.search(r"^SCAN (PASS|FAIL):", text, re.M):
            misses.append(f"the shift did not finish (see {log})")
    except (CheckError, OSError) as error:
        misses.append(str(error))

    for miss in misses:
        print(f"scan_shift: FAIL: {miss}")
    if misses:
        return 1
    print(f"scan_shift: PASS: {args.count} chains shifted at their lengths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
