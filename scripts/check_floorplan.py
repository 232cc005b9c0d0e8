#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import math
import os
import re
import sys

ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [" ".join(part.split()) for part in body.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = []
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)) if place else None
        components.append((words[1].replace("\\", ""), words[2], location))
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", item)
        if layer and place:
            pins[name] = (layer.group(1), float(place.group(2)) / units, float(place.group(3)) / units)
        else:
            pins[name] = None
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, _, step, _ = (float(v) for v in match.groups())
        rows.append((x / units, y / units, count * step / units))
    blockages = [[float(v) / units for v in box] for box in
                 re.findall(r"- PLACEMENT.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.S)]
    nets = {}
    for item in statements(text, "NETS"):
        words = item.split()
        nets[words[1].replace("\\", "")] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", item)]
    return die, components, pins, rows, blockages, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan_def")
    parser.add_argument("placed_def")
    parser.add_argument("chains")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    misses = []

    def expect(condition, message):
        if not condition:
            misses.append(message)

    setting = settings(args.settings)
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    sizes = lef_sizes([f"{platform}/lef/asap7sc7p5t_28_{v}_1x_220121a.lef" for v in ("L", "R", "SL")] +
                      [f"{platform}/lef/{m}.lef" for m in ("fakeram_256x128", "fakeram7_256x32")])
    margin = float(setting["core_margin"])
    halo = float(setting["macro_halo"])

    # outline and utilization at the start
    die, components, _, _, _, _ = read_def(args.floorplan_def)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    area = 0.0
    for _, master, _ in components:
        twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        width, height = sizes.get(twin, sizes.get(master, (0.0, 0.0)))
        area += width * height
    start = area / core_area
    aspect = core_width / core_height
    print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, start utilization {100 * start:.1f}%")
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    expect(abs(die_width - float(setting["die_width"])) < 0.001 and abs(die_height - float(setting["die_height"])) < 0.001,
           f"die {die_width:.3f} x {die_height:.3f} um is not the frozen outline {setting['die_width']} x {setting['die_height']} um")
    expect(1.38 <= die_width / die_height <= 1.42, f"die aspect ratio {die_width / die_height:.3f} is outside 1.38 to 1.42")
    expect(start <= float(setting["max_utilization"]),
           f"start utilization {100 * start:.1f}% is over {100 * float(setting['max_utilization']):.0f}%")

    # placed design
    die, components, pins, rows, blockages, nets = read_def(args.placed_def)
    placed_area = sum(math.prod(sizes.get(master, (0, 0))) for _, master, _ in components)
    print(f"placed utilization {100 * placed_area / core_area:.1f}%, {len(components)} instances")
    expect(placed_area / core_area <= 0.75, f"placed utilization {100 * placed_area / core_area:.1f}% is over 75%")
    unplaced = [name for name, _, location in components if location is None]
    expect(not unplaced, f"{len(unplaced)} instances are not placed, such as {unplaced[:3]}")

    # macros
    west = float(setting["west_column"])
    spine = float(setting["spine"])
    east = float(setting["east_column"])
    slot = (core_width - west - east - spine) / 4
    spine_left = core[0] + west + 2 * slot
    macros = [(name, master, location) for name, master, location in components if master.startswith("fakeram")]
    expect(len(macros) == 17, f"{len(macros)} macros, not 17")
    boxes = []
    for name, master, (x, y, orient) in macros:
        width, height = sizes[master]
        boxes.append((x, y, x + width, y + height))
        orientation = ORIENT[orient]
        expect(orientation in ("R0", "MY"), f"{name} is placed {orientation}, only R0 and MY keep its M4 pins in direction")
        if master == "fakeram7_256x32":
            expect(orientation == "MY" and abs(x - core[0]) < 0.01, f"mask macro {name} is not at the west core edge in MY")
            continue
        lane = re.search(r"u_bank\[(\d+)\]", name) or re.search(r"\[(\d+)\]\.u_bank", name)
        sram = re.search(r"u_sram([01])", name)
        if not lane or not sram:
            misses.append(f"bank macro {name} has no lane or bank number")
            continue
        lane, sram = int(lane.group(1)), int(sram.group(1))
        expect(orientation == ("MY" if sram == 0 else "R0"), f"{name} is {orientation}, u_sram{sram} belongs in {'MY' if sram == 0 else 'R0'}")
        if lane < 4:
            expect(abs(y + height - core[3]) < 0.3, f"{name} of stream 0 is not flush with the north core edge")
        else:
            expect(abs(y - core[1]) < 0.3, f"{name} of stream 1 is not flush with the south core edge")
        segment = lane % 4
        centre = x + width / 2
        expect((centre < spine_left) == (segment < 2), f"{name} of segment {segment} is on the wrong side of the spine")

    # keep-outs
    for box in boxes:
        covered = any(b[0] <= box[0] - halo + 1e-3 and b[1] <= box[1] - halo + 1e-3 and
                      b[2] >= min(box[2] + halo, die[2]) - 1e-3 and b[3] >= min(box[3] + halo, die[3]) - 1e-3 for b in blockages)
        expect(covered or any(b[0] <= box[0] and b[2] >= box[2] for b in blockages), f"macro at {box[:2]} has no keep-out of {halo} um")
    intruders = 0
    for name, master, location in components:
        if master.startswith("fakeram") or location is None or master not in sizes:
            continue
        x, y, _ = location
        width, height = sizes[master]
        for box in boxes:
            if x < box[2] + halo - 1e-3 and x + width > box[0] - halo + 1e-3 and y < box[3] + halo - 1e-3 and y + height > box[1] - halo + 1e-3:
                intruders += 1
                break
    expect(intruders == 0, f"{intruders} cells lie inside a macro's keep-out")

    # rows
    short = [row for row in rows if row[2] < float(setting["min_row_width"]) - 1e-3]
    expect(not short, f"{len(short)} row pieces are under {setting['min_row_width']} um, such as at {short[:1]}")

    # pins
    south_layers = setting["south_layers"].split()
    edge_layers = setting["edge_layers"].split()
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if pin is None:
            misses.append(f"pin {name} is not placed")
            continue
        layer, x, y = pin
        if name.startswith("det_"):
            side, layers = abs(x - die[0]) < 0.5, edge_layers
        elif name.startswith("dec_"):
            side, layers = abs(x - die[2]) < 0.5, edge_layers
        else:
            side, layers = abs(y - die[1]) < 0.5, south_layers
        expect(side, f"pin {name} at ({x:.2f}, {y:.2f}) is on the wrong edge")
        expect(layer in layers, f"pin {name} is on {layer}, not on {' or '.join(layers)}")
    clock = pins.get("core_clk")
    if clock:
        expect(clock[0] == "M7" and abs(clock[1] - (spine_left + spine / 2)) < 1.0, "core_clk is not on M7 at the south end of the spine")

    # routing layers
    expect(setting["max_routing_layer"] == "M7", f"signal routing tops out at {setting['max_routing_layer']}, not M7")
    high = [name for name, pin in pins.items() if pin and name not in ("VDD", "VSS") and pin[0] in ("M8", "M9")]
    expect(not high, f"signal pins above M7: {high[:3]}")

    # scan chains
    chains = [line.rstrip("\n").split("\t") for line in open(args.chains) if line.strip()]
    count = int(setting["scan_chain_count"])
    expect(len(chains) == count, f"{len(chains)} scan chains, not {count}")
    expect(sorted(int(c[0]) for c in chains) == list(range(count)), "scan chains are not numbered 0 to 15")
    cfg_chains = [c for c in chains if c[1] == "cfg"]
    expect(len(cfg_chains) >= 1, "no chain of its own for the cfg_clk flops")
    scan_flops = sum(1 for _, master, _ in components if master.startswith("SDFH"))
    expect(sum(int(c[2]) for c in chains) == scan_flops, f"chains hold {sum(int(c[2]) for c in chains)} flops, the design {scan_flops} scan flops")
    masters = {name: master for name, master, _ in components}
    pins_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            pins_of.setdefault(inst, {})[pin] = net

    def through_buffers(net, forward):
        """Members of a net, with buffers that repair put in seen through."""
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if masters.get(inst, "").startswith(("BUF", "HB")) and pin == ("A" if forward else "Y"):
                    todo.append(pins_of[inst]["Y" if forward else "A"])
                else:
                    found.append((inst, pin))
        return found

    for index in range(count):
        head = through_buffers(f"scan_in[{index}]", True)
        expect(any(pin == "SI" for _, pin in head), f"scan_in[{index}] reaches no scan input")
        tail = through_buffers(f"scan_out[{index}]", False)
        expect(any(inst.startswith("scan_out_gate_") for inst, _ in tail), f"scan_out[{index}] is not driven through its test_mode gate")

    if misses:
        for miss in misses:
            print(f"FAIL: {miss}")
        print(f"check_floorplan: {len(misses)} misses")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
