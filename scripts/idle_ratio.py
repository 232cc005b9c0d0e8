#!/usr/bin/env python3
"""Idle power ratio of the workload run: standard-cell power between symbols over that of back-to-back symbols."""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

FIGURES = ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")
WINDOWS = {"busy": ("busy_start_ns", "busy_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
SCOPE = ("tdmap_power_tb", "bench", "dut")
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)")
SAIF_ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")


class CheckError(Exception):
    pass


def run_logged(command, log, timeout):
    start = time.time()
    with open(log, "w") as out:
        try:
            subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{shlex.join(command[:2])} ran past {timeout} s (see {log})")
    return time.time() - start


def read_figures(log):
    figures = {}
    lines = open(log).read().splitlines()
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise CheckError(f"the workload run printed no FIGURE {', '.join(missing)} (see {log})")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise CheckError(f"the workload run did not pass on the netlist (see {log})")
    return figures


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_net_saif(path, window_ns):
    """Activity of the nets directly under the design scope, by plain name."""
    text = open(path).read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    scale = re.search(r"\(TIMESCALE 1 (ps|ns)\)", text)
    if not duration or not scale:
        raise CheckError(f"{path} has no DURATION or no TIMESCALE of 1 ps or 1 ns")
    ticks_per_ns = 1000 if scale.group(1) == "ps" else 1
    duration_ns = int(duration.group(1)) / ticks_per_ns
    if abs(duration_ns - window_ns) > 1.0:
        raise CheckError(f"{path} spans {duration_ns:.1f} ns, the window {window_ns:.1f} ns")

    nets = {}
    scope = []
    in_net = False
    for number, line in enumerate(text.splitlines(), 1):
        if in_net:
            match = SAIF_ENTRY.match(line)
            if line == ")":
                in_net = False
            elif not match:
                raise CheckError(f"{path} line {number} is not a net entry: {line[:80]}")
            elif tuple(scope) == SCOPE:
                nets[unescape(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4, 5))
        elif line.startswith("(INSTANCE "):
            scope.append(unescape(line.split(" ", 1)[1]))
        elif line == "(NET":
            in_net = True
        elif line == ")" and scope:
            scope.pop()
    if not nets:
        raise CheckError(f"{path} holds no net of {'.'.join(SCOPE)}")
    if not any(values[3] for values in nets.values()):
        raise CheckError(f"{path} holds no toggle, so its window is empty")
    return nets, int(duration.group(1)), scale.group(1)


def read_pins(netlist):
    text = open(netlist).read()
    body = re.search(r"^module\s+tdmap\s*\(.*?^endmodule", text, re.M | re.S)
    if not body:
        raise CheckError(f"{netlist} holds no module tdmap")
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body.group(0), re.M):
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{match.group(5)}[{bit}]")
        else:
            ports.add(match.group(5))
    instances = []
    for match in INSTANCE.finditer(body.group(0)):
        if match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        name = match.group(2).lstrip("\\")
        pins = []
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                pins += [(f"{pin}[{len(bits) - 1 - place}]", bit) for place, bit in enumerate(bits)]
            elif net.strip():
                pins.append((pin, net.strip().lstrip("\\")))
        instances.append((name, pins))
    if not instances:
        raise CheckError(f"{netlist} holds no instance")
    return ports, instances


def write_pin_saif(path, nets, ports, instances, duration, unit):
    """The simulator records nets. The power tool reads pins, so each pin gets the activity of its net."""
    def entry(name, values):
        return f"({name} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))"

    def saif_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    missing = set()
    written = 0
    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE 1 {unit})\n(DURATION {duration})\n")
        for name in SCOPE:
            out.write(f"(INSTANCE {name}\n")
        out.write("(NET\n")
        for port in sorted(ports):
            if port in nets:
                out.write(entry(saif_name(port), nets[port]) + "\n")
                written += 1
            else:
                missing.add(port)
        out.write(")\n")
        for name, pins in instances:
            out.write(f"(INSTANCE {saif_name(name)}\n(NET\n")
            for pin, net in pins:
                if net in nets:
                    out.write(entry(saif_name(pin), nets[net]) + "\n")
                    written += 1
                else:
                    missing.add(net)
            out.write(")\n)\n")
        out.write(")\n" * len(SCOPE) + ")\n")
    return written, missing


def read_power(text, log):
    groups = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 6 and words[0] in STANDARD_GROUPS + ("Macro", "Pad", "Total"):
            groups[words[0]] = float(words[4])
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    missing = [group for group in STANDARD_GROUPS + ("Total",) if group not in groups]
    if missing or not annotated or not unannotated:
        raise CheckError(f"a power report in {log} lacks {', '.join(missing) or 'its annotation lines'}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = 100.0 * int(annotated.group(1)) / pins if pins else 0.0
    return sum(groups[group] for group in STANDARD_GROUPS), groups, share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist that the simulator runs")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the same netlist, for power")
    parser.add_argument("--spef", default="",
                        help="extracted parasitics, or 'extract' to extract them from a routed DEF; "
                             "without them they are estimated from placement")
    parser.add_argument("--corner", default="TT", choices=("TT", "SS", "FF"))
    parser.add_argument("--sdc", default="constraints/tdmap_func.sdc")
    parser.add_argument("--out", required=True, help="folder for logs and activity files")
    parser.add_argument("--run", required=True, help="simulator command of the workload harness on the netlist")
    parser.add_argument("--window", required=True,
                        help="options added for one window, with {saif}, {from_ps}, {from_ns} and {to_ns}")
    parser.add_argument("--power", required=True, help="command that runs a Tcl script in OpenROAD or a tool that takes it")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle ratio in percent")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="smallest share of pins with activity, in percent")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    script_dir = os.path.dirname(os.path.abspath(__file__))
    try:
        for path in [args.netlist, args.layout, args.sdc] + ([args.spef] if args.spef not in ("", "extract") else []):
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")

        # whole workload on the netlist, for the window times
        log = os.path.join(args.out, "workload.log")
        seconds = run_logged(shlex.split(args.run), log, args.timeout)
        figures = read_figures(log)
        print(f"workload on the netlist: BENCH PASS in {seconds:.0f} s, "
              + ", ".join(f"{name} {figures[name]:.3f}" for name in FIGURES))

        ports, instances = read_pins(args.netlist)
        power = {}
        saifs = []
        for window, (start, end) in WINDOWS.items():
            begin_ns, end_ns = figures[start], figures[end]
            if end_ns <= begin_ns:
                raise CheckError(f"the {window} window is empty ({start} {begin_ns}, {end} {end_ns})")

            # activity of the window
            net_saif = os.path.join(args.out, f"{window}_nets.saif")
            options = args.window.format(saif=net_saif, from_ps=round(begin_ns * 1000), from_ns=begin_ns, to_ns=end_ns)
            log = os.path.join(args.out, f"{window}_sim.log")
            seconds = run_logged(shlex.split(args.run) + shlex.split(options), log, args.timeout)
            if not re.search(rf"^POWER WINDOW END {end_ns:.3f}", open(log).read(), re.M):
                raise CheckError(f"the {window} run did not reach the end of its window (see {log})")
            nets, duration, unit = read_net_saif(net_saif, end_ns - begin_ns)
            pin_saif = os.path.join(args.out, f"{window}_pins.saif")
            written, missing = write_pin_saif(pin_saif, nets, ports, instances, duration, unit)
            print(f"{window} window {begin_ns:.3f} to {end_ns:.3f} ns: {len(nets)} nets recorded in {seconds:.0f} s, "
                  f"{written} pins written, {len(missing)} nets without activity")

            saifs += [window, pin_saif]

        # power of both windows in one session
        log = os.path.join(args.out, "power.log")
        environment = dict(os.environ, CHECK_STEP="power", CHECK_DEF=args.layout, CHECK_SPEF=args.spef,
                           CHECK_CORNER=args.corner, CHECK_SDC=args.sdc, CHECK_SAIFS=" ".join(saifs),
                           CHECK_SPEF_OUT=os.path.join(args.out, "extracted.spef"),
                           CHECK_SCOPE="/".join(SCOPE))
        command = shlex.split(args.power) + [os.path.join(script_dir, "idle_ratio.tcl")]
        with open(log, "w") as out:
            try:
                result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment,
                                        timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"the power run ran past {args.timeout} s (see {log})")
        if result.returncode != 0:
            raise CheckError(f"the power run ended with {result.returncode} (see {log})")
        text = open(log).read()
        parasitics = re.search(r"^CHECK parasitics (\w+)", text, re.M)
        if not parasitics:
            raise CheckError(f"{log} does not say how the parasitics were found")
        clock_wire = re.search(r"^CHECK clock wire\n(?:.*\n)*?\s*Wire capacitance: ([\d.]+)", text, re.M)
        if not clock_wire or float(clock_wire.group(1)) <= 0.0:
            raise CheckError(f"core_clk has no wire capacitance in {log}, so the parasitics did not reach power")
        parts = re.split(r"^CHECK window (\w+)\n", text, flags=re.M)
        reports = dict(zip(parts[1::2], parts[2::2]))
        for window in WINDOWS:
            if window not in reports:
                raise CheckError(f"{log} holds no power report of the {window} window")
            power[window] = read_power(reports[window], log)
    except (CheckError, OSError) as error:
        print(f"idle_ratio: FAIL: {error}")
        return 1

    misses = []
    for window in WINDOWS:
        cells, groups, share = power[window]
        print(f"{window:4} standard cells {1000 * cells:8.3f} mW (sequential {1000 * groups['Sequential']:.3f}, "
              f"combinational {1000 * groups['Combinational']:.3f}, clock {1000 * groups['Clock']:.3f}), "
              f"macros {1000 * groups.get('Macro', 0.0):.3f} mW left out, {share:.1f}% of pins annotated")
        if share < args.min_annotated:
            misses.append(f"the {window} activity annotates {share:.1f}% of pins, under {args.min_annotated:g}%")
    busy, idle = power["busy"][0], power["idle"][0]
    if busy <= 0.0:
        misses.append("the busy window has no standard-cell power")
    ratio = 100.0 * idle / busy if busy > 0.0 else float("inf")
    note = "" if parasitics.group(1) == "extracted" else " (estimate: parasitics estimated from placement)"
    print(f"idle ratio {ratio:.2f}% at corner {args.corner}{note}")
    if ratio > args.limit:
        misses.append(f"idle ratio {ratio:.2f}% is over {args.limit:g}%")
    for miss in misses:
        print(f"idle_ratio: FAIL: {miss}")
    if misses:
        return 1
    print(f"idle_ratio: PASS: {ratio:.2f}% against at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
