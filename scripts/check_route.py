#!/usr/bin/env python3
"""Judge a routed stage: python3 scripts/check_route.py STAGE_DIR [PENDING [DRC_REPORT]]."""
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value)
    return figures


def main(stage, pending_path="signoff/pending", drc_path=None):
    stage = pathlib.Path(stage)
    pending = pending_keys(pathlib.Path(pending_path))
    failures = []

    figures = read_figures(stage / "checks.txt")
    shift_figures = read_figures(stage / "checks_shift.txt")
    needed = ["unrouted_nets", "unconnected_supply_pins", "misplaced_macros", "wiring_faults",
              "setup_slack_slow", "hold_slack_slow", "setup_slack_fast", "hold_slack_fast"]
    for name in needed:
        if name not in figures:
            failures.append(f"{name}: missing from checks.txt")
    for name in ["unrouted_nets", "unconnected_supply_pins", "misplaced_macros", "wiring_faults"]:
        if figures.get(name, 0) > 0:
            failures.append(f"{name}: {figures[name]:.0f}")

    # negative slack of either mode stands only where signoff/pending lists it
    for mode, values in [("func", figures), ("shift", shift_figures)]:
        for kind in ["setup", "hold"]:
            for corner in ["slow", "fast"]:
                name = f"{kind}_slack_{corner}"
                if name not in values:
                    if mode == "shift":
                        failures.append(f"{name}: missing from checks_shift.txt")
                    continue
                if values[name] < 0 and f"tdmap:slack:{kind}/{mode}/{corner}" not in pending:
                    failures.append(f"{mode} {kind} slack at {corner}: {values[name]:.1f} ps, not in {pending_path}")

    # unconstrained endpoints and constraints that match nothing
    setup_text = (stage / "check_setup.txt").read_text()
    unconstrained = re.search(r"(\d+) unconstrained endpoints?", setup_text)
    if unconstrained and int(unconstrained.group(1)) > 0:
        failures.append(f"{unconstrained.group(1)} unconstrained endpoints")
    log = (stage / f"{stage.name}.log").read_text(errors="replace")
    log += (stage / "shift_checks.log").read_text(errors="replace")
    for line in log.splitlines():
        if re.search(r"STA-\d+\].*(matches nothing|not found|no (ports|pins|cells|nets|clocks) match)", line):
            failures.append(f"constraint matches nothing: {line.strip()}")

    # router DRC
    drc = pathlib.Path(drc_path) if drc_path else stage / "drc_check.rpt"
    if not drc.exists():
        failures.append(f"{drc} missing")
    else:
        markers = len(re.findall(r"violation type", drc.read_text(), re.I))
        if markers and "tdmap:routing:router_violations" not in pending:
            failures.append(f"{markers} router DRC violations")

    for failure in failures:
        print(f"FLOW FAIL {failure}")
    if failures:
        return 1
    print(f"FLOW PASS {stage}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
