#!/usr/bin/env python3
"""Power, cell area and slack of a routed database by cell group, from the busy window of the workload run."""
import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys
import time

GROUPS = {"clock": "clock network", "register": "registers", "logic": "logic", "hold": "hold buffers",
          "sram": "SRAM macros"}
FLAVOURS = ("L", "R", "SL")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SETUP_BINS = (0, 10, 20, 50, 100, 200, 400)
HOLD_BINS = (0, 5, 10, 20, 50, 100)
TOLERANCE = 0.001

# label, step of the Tcl script, constraints
SESSIONS = (("power", "power", "func"), ("setup", "setup", "func"), ("hold_func", "hold", "func"),
            ("hold_shift", "hold", "shift"))
MARKERS = {"power": ("activity", "clock network", "power written"), "setup": ("setup written",),
           "hold_func": ("hold written",), "hold_shift": ("hold written",)}


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def bin_names(edges):
    names = [f"<{edges[0]}"]
    names += [f"{low}-{high}" for low, high in zip(edges, edges[1:])]
    return names + [f">{edges[-1]}"]


def bin_of(value, edges):
    for place, edge in enumerate(edges):
        if value < edge:
            return place
    return len(edges)


def run_session(command, environment, log, timeout):
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the layout session ran past {timeout} s (see {log})")
    text = open(log).read()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-5:])
        raise CheckError(f"the layout session ended with {result.returncode} (see {log}):\n{tail}")
    return text, time.time() - start


def read_table(path, header):
    with open(path) as source:
        if source.readline().rstrip("\n").split("\t") != header:
            raise CheckError(f"{path} does not start with the columns {', '.join(header)}")
        rows = [line.rstrip("\n").split("\t") for line in source]
    if not rows:
        raise CheckError(f"{path} holds no row")
    return rows


def read_json(path):
    try:
        with open(path) as source:
            return json.load(source)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path} is not a power report ({error})")


def slack(value):
    """Slack in ps, or None where no path is timed."""
    if value in ("", "INF", "-INF"):
        return None
    number = float(value)
    return None if abs(number) >= 1e20 else number


def group_power(cells, report, corner):
    """Sums of each group's internal, switching and leakage power in watts."""
    sums = {group: [0.0, 0.0, 0.0] for group in GROUPS}
    seen = set()
    for entry in report:
        name = plain(entry["name"])
        if name not in cells:
            raise CheckError(f"the {corner} power report names {name}, which the database lacks")
        seen.add(name)
        group = cells[name][1]
        values = (entry["internal"], entry["switching"], entry["leakage"])
        if group == "physical":
            if any(values):
                raise CheckError(f"fill or tap cell {name} has power at {corner}")
            continue
        for place, value in enumerate(values):
            sums[group][place] += value
    missing = [name for name, cell in cells.items() if cell[1] != "physical" and name not in seen]
    if missing:
        raise CheckError(f"the {corner} power report lacks {len(missing)} cells, {missing[0]} first")
    return sums


def compare(label, total, reported):
    if reported <= 0.0:
        raise CheckError(f"report_power gives no {label}")
    difference = abs(total - reported) / reported
    if difference > TOLERANCE:
        raise CheckError(f"the groups add up to {1000 * total:.4f} mW of {label}, report_power gives "
                         f"{1000 * reported:.4f} mW ({100 * difference:.3f}% apart)")
    return difference


def mw(values):
    return "".join(f"{1000 * value:11.4f}" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--saif", required=True, help="pin activity of the busy window")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the same DEF")
    parser.add_argument("--scope", default="tdmap_power_tb/bench/dut")
    parser.add_argument("--func-sdc", default="constraints/tdmap_func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/tdmap_shift.sdc")
    parser.add_argument("--out", required=True, help="folder for power_report.txt and its tables")
    parser.add_argument("--layout-tool", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--min-annotated", type=float, default=95.0,
                        help="smallest share of pins with activity, in percent")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = os.path.join(args.out, "power_report")
    os.makedirs(work, exist_ok=True)
    report_path = os.path.join(args.out, "power_report.txt")
    for name in [report_path] + [os.path.join(work, name) for name in os.listdir(work)]:
        if os.path.isfile(name):
            os.remove(name)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_report.tcl")
    try:
        for path in (args.layout, args.saif, args.spef, args.func_sdc, args.shift_sdc):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CheckError(f"{path} does not exist or is empty")
        for path in (args.saif, args.spef):
            if os.path.getmtime(path) < os.path.getmtime(args.layout):
                raise CheckError(f"{path} is older than {args.layout}")

        logs = {}
        seconds = {}
        for label, step, sdc in SESSIONS:
            environment = dict(os.environ, CHECK_STEP=step, CHECK_LABEL=label, CHECK_DEF=args.layout,
                               CHECK_SAIF=args.saif, CHECK_SPEF=args.spef, CHECK_SCOPE=args.scope,
                               CHECK_SDC=args.shift_sdc if sdc == "shift" else args.func_sdc, CHECK_OUT=work)
            log = os.path.join(work, f"{label}.log")
            logs[label], seconds[label] = run_session(shlex.split(args.layout_tool) + [script], environment,
                                                      log, args.timeout)
            missing = [marker for marker in MARKERS[label] if not re.search(rf"^CHECK {marker}", logs[label], re.M)]
            if missing:
                raise CheckError(f"the {label} session did not reach {', '.join(missing)} (see {log})")
            print(f"{label} session: {seconds[label]:.0f} s")

            # activity
            if label == "power":
                annotated = re.search(r"^saif\s+(\d+)", logs[label], re.M)
                unannotated = re.search(r"^unannotated\s+(\d+)", logs[label], re.M)
                if not annotated or not unannotated:
                    raise CheckError(f"the power session printed no activity annotation (see {log})")
                pins = int(annotated.group(1)) + int(unannotated.group(1))
                share = 100.0 * int(annotated.group(1)) / pins if pins else 0.0
                if share < args.min_annotated:
                    raise CheckError(f"{args.saif} annotates {share:.1f}% of pins, under {args.min_annotated:g}%")

        # groups
        cells = {}
        for name, master, group, area in read_table(os.path.join(work, "cells.tsv"),
                                                    ["name", "master", "group", "area_um2"]):
            cells[plain(name)] = (master, group, float(area))
        counts = collections.Counter(cell[1] for cell in cells.values())
        empty = [GROUPS[group] for group in GROUPS if not counts[group]]
        if empty:
            raise CheckError(f"no cell falls in the group of {', '.join(empty)}")

        # The trace covers both modes, so it must match the timer's clock
        # network of func and shift together.
        traced = {name for name, cell in cells.items() if cell[1] == "clock"}
        timed = set()
        for label in ("power", "hold_shift"):
            timed |= {plain(row[0]) for row in read_table(os.path.join(work, f"timed_clock_{label}.tsv"), ["name"])}
        if traced != timed:
            apart = sorted(traced ^ timed)
            raise CheckError(f"the traced clock network and the timer's differ in {len(apart)} cells, {apart[0]} first")

        # power by group
        power = {}
        totals = {}
        for corner in ("TT", "SS"):
            power[corner] = group_power(cells, read_json(os.path.join(work, f"power_cells_{corner}.json")), corner)
            reported = read_json(os.path.join(work, f"power_{corner}.json"))
            if "Total" not in reported:
                raise CheckError(f"the {corner} power report has no total")
            totals[corner] = reported["Total"]
        differences = {
            "TT": compare("total power at TT", sum(sum(values) for values in power["TT"].values()),
                          totals["TT"]["total"]),
            "SS": compare("leakage at SS", sum(values[2] for values in power["SS"].values()),
                          totals["SS"]["leakage"]),
        }
        for group, label in GROUPS.items():
            if sum(power["TT"][group]) <= 0.0 or power["SS"][group][2] <= 0.0:
                raise CheckError(f"the {label} have no power at TT or no leakage at SS")

        # area by threshold voltage
        area = collections.defaultdict(lambda: [0, 0.0])
        flavours = {}
        for name, (master, group, cell_area) in cells.items():
            if group in ("physical", "sram"):
                continue
            flavour = FLAVOUR.search(master)
            if not flavour:
                raise CheckError(f"{name} ({master}) has no threshold voltage suffix")
            flavours[name] = flavour.group(1)
            area[flavour.group(1)][0] += 1
            area[flavour.group(1)][1] += cell_area

        # setup slack of the data cells
        setup = collections.defaultdict(collections.Counter)
        untimed = collections.Counter()
        timed_cells = 0
        for name, value in read_table(os.path.join(work, "setup_cells.tsv"), ["name", "slack_ps"]):
            name = plain(name)
            if name not in flavours:
                raise CheckError(f"the setup table names {name}, which is no standard cell of the database")
            if cells[name][1] == "clock":
                continue
            value = slack(value)
            if value is None:
                untimed[flavours[name]] += 1
            else:
                setup[bin_of(value, SETUP_BINS)][flavours[name]] += 1
                timed_cells += 1
        if not timed_cells:
            raise CheckError("no data cell has a setup slack")

        # hold slack at the chain ends
        hold = {}
        for label in ("hold_func", "hold_shift"):
            hold[label] = {plain(pin): slack(value)
                           for pin, value in read_table(os.path.join(work, f"{label}.tsv"), ["pin", "slack_ps"])}
        if set(hold["hold_func"]) != set(hold["hold_shift"]):
            raise CheckError("the two hold sessions found different chain ends")
        design = {}
        for label, kind in (("setup", "setup"), ("hold_func", "hold"), ("hold_shift", "hold")):
            worst = re.search(rf"^CHECK {kind} written, worst (\S+) ps", logs[label], re.M)
            if not worst:
                raise CheckError(f"the {label} session gave no worst slack")
            design[label] = float(worst.group(1))
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"power_report: FAIL: {error}")
        return 1

    sessions = ", ".join(f"{label} {seconds[label]:.0f} s" for label, _, _ in SESSIONS)
    lines = [f"Power report of {args.layout}", "",
             f"Activity: {args.saif} (busy window of the workload run), {share:.1f}% of pins annotated.",
             f"Parasitics: {args.spef}.",
             f"Clock network: {counts['clock']} cells, traced from core_clk, cfg_clk and scan_clk through buffers,",
             "inverters, clock muxes and gate clock pins, the same cells as drive the timer's clock network",
             "in func and shift.",
             f"Layout sessions: {sessions}.", ""]

    lines += ["Power at TT in mW",
              f"{'group':16}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}"]
    for group, label in GROUPS.items():
        values = power["TT"][group]
        lines.append(f"{label:16}{counts[group]:8d}{mw(values)}{mw([sum(values)])}")
    sums = [sum(values[place] for values in power["TT"].values()) for place in range(3)]
    lines.append(f"{'total':16}{sum(counts[group] for group in GROUPS):8d}{mw(sums)}{mw([sum(sums)])}")
    lines.append(f"{'report_power':16}{'':8}"
                 f"{mw(totals['TT'][key] for key in ('internal', 'switching', 'leakage', 'total'))}"
                 f"   ({100 * differences['TT']:.4f}% apart)")
    lines.append("")

    leakage_ss = sum(values[2] for values in power["SS"].values())
    lines += ["Leakage in mW, at SS with the same netlist, parasitics and activity (the activity only sets",
              "the state of each cell, which leakage depends on little)",
              f"{'group':16}{'TT':>11}{'SS':>11}"]
    for group, label in GROUPS.items():
        lines.append(f"{label:16}{mw([power['TT'][group][2], power['SS'][group][2]])}")
    lines.append(f"{'total':16}{mw([sums[2], leakage_ss])}")
    lines.append(f"{'report_power':16}{mw([totals['TT']['leakage'], totals['SS']['leakage']])}"
                 f"   ({100 * differences['SS']:.4f}% apart at SS)")
    lines.append("")

    cell_count = sum(count for count, _ in area.values())
    cell_area = sum(value for _, value in area.values())
    lines += ["Standard cells by threshold voltage (fill, tap and decap cells left out)",
              f"{'flavour':16}{'cells':>8}{'share':>8}{'area um2':>12}{'share':>8}"]
    for flavour in FLAVOURS:
        count, value = area[flavour]
        lines.append(f"{flavour:16}{count:8d}{100 * count / cell_count:7.1f}%{value:12.2f}"
                     f"{100 * value / cell_area:7.1f}%")
    lines.append(f"{'total':16}{cell_count:8d}{'':8}{cell_area:12.2f}")
    lines.append("")

    lines += ["Setup slack at SS in func mode, worst over the pins of each data cell, in ps "
              f"(design worst {design['setup']:.1f})",
              f"{'slack':16}" + "".join(f"{flavour:>8}" for flavour in FLAVOURS) + f"{'all':>8}"]
    for place, name in enumerate(bin_names(SETUP_BINS)):
        row = setup[place]
        lines.append(f"{name:16}" + "".join(f"{row[flavour]:8d}" for flavour in FLAVOURS) + f"{sum(row.values()):8d}")
    lines.append(f"{'no path':16}" + "".join(f"{untimed[flavour]:8d}" for flavour in FLAVOURS)
                 + f"{sum(untimed.values()):8d}")
    lines.append("")

    ends = len(hold["hold_func"])
    lines += [f"Hold slack at FF at the {ends} pins that the hold buffer chains end on, in ps",
              f"{'slack':16}{'func':>8}{'shift':>8}"]
    bins = {label: collections.Counter(bin_of(value, HOLD_BINS) for value in values.values() if value is not None)
            for label, values in hold.items()}
    for place, name in enumerate(bin_names(HOLD_BINS)):
        lines.append(f"{name:16}{bins['hold_func'][place]:8d}{bins['hold_shift'][place]:8d}")
    lines.append(f"{'no path':16}" + "".join(f"{ends - sum(bins[label].values()):8d}"
                                             for label in ("hold_func", "hold_shift")))
    worst = [min((value for value in hold[label].values() if value is not None), default=None)
             for label in ("hold_func", "hold_shift")]
    lines.append(f"{'worst':16}" + "".join(f"{value:8.1f}" if value is not None else f"{'none':>8}"
                                           for value in worst))
    lines.append(f"{'design worst':16}{design['hold_func']:8.1f}{design['hold_shift']:8.1f}")

    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power_report: PASS: {report_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
