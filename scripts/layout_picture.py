#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy as np
import klayout.db as db
import klayout.lay as lay

REGIONS = ["input", "bank0", "bank1", "output"]
REGION_NAMES = {
    "input": "input",
    "bank0": "bank0 (stream 0)",
    "bank1": "bank1 (stream 1)",
    "output": "output",
}
REGION_COLORS = {
    "input": (0x2b, 0x7b, 0xc4),
    "bank0": (0x2e, 0x9b, 0x4a),
    "bank1": (0xe0, 0x7b, 0x17),
    "output": (0x8e, 0x4f, 0xc0),
}
OTHER_CELLS = (0x9a, 0x9a, 0x9a)
TRUNK_COLOR = (0xe0, 0x10, 0x10)
MACRO_FRAME = (0x30, 0x30, 0x30)
PIN_COLOR = (0x20, 0x20, 0x20)

TRUNK_NETS = ["trunk_root", "ungated_root"]
TRUNK_NAME = re.compile(r"(trunk_\w+|ungated_root\w*)")
MUX = "u_clocks.u_mux_core.u_cell"
GATES = {region: f"u_clocks.u_cg_{region}.u_cell" for region in REGIONS}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
THROUGH = {"A": "Y", "CLK": "GCLK"}
THROUGH_MASTER = re.compile(r"^(BUF|HB|INV|ICG)")


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def hex_color(rgb):
    return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no LEF {path}")
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "outputs": set(), "block": False}
            elif name is None:
                continue
            elif words[0] == "CLASS" and len(words) > 1 and pin is None:
                masters[name]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def route_points(words):
    # wire points of one route statement
    points = []
    index = 1
    last = [None, None]
    while index < len(words):
        word = words[index]
        if word == "RECT":
            index += 7
            continue
        if word == "(":
            values = []
            index += 1
            while words[index] != ")":
                values.append(words[index])
                index += 1
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = [x, y]
            points.append((x, y))
        index += 1
    return points


def read_def(path, masters):
    if not Path(path).is_file():
        fail(f"no DEF {path}")
    units = 1000
    die = None
    cells = {}
    pins = []
    nets = {}
    outputs = {}
    routes = {}
    trunk_cells = set()
    section = None
    statement = []
    net = None
    routed = False
    keep = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    units = int(words[3])
                elif head == "DIEAREA":
                    die = [int(words[2]) / units, int(words[3]) / units,
                           int(words[6]) / units, int(words[7]) / units]
                elif head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                statement += words
                if words[-1] != ";":
                    continue
                words, statement = statement, []
                name, master = words[1], words[2]
                if PHYSICAL.match(master):
                    continue
                for place in ("PLACED", "FIXED"):
                    if place in words:
                        at = words.index(place)
                        x, y = int(words[at + 2]) / units, int(words[at + 3]) / units
                        orient = words[at + 5]
                        break
                else:
                    continue
                if master not in masters:
                    fail(f"no LEF macro for {master}")
                width, height = masters[master]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells[name] = (master, x, y, width, height)
                if TRUNK_NAME.fullmatch(name) or name == MUX or name in GATES.values():
                    trunk_cells.add(name)

            elif section == "PINS":
                statement += words
                if words[-1] != ";":
                    continue
                if "PLACED" in statement or "FIXED" in statement:
                    place = "PLACED" if "PLACED" in statement else "FIXED"
                    at = statement.index(place)
                    pins.append((statement[1], int(statement[at + 2]) / units,
                                 int(statement[at + 3]) / units))
                statement = []

            elif section == "NETS":
                if head == "-":
                    net = words[1]
                    nets[net] = []
                    routed = False
                    words = words[2:]
                    head = words[0] if words else ""
                if head == "(" and not routed:
                    for at in range(len(words) - 3):
                        if words[at] == "(" and words[at + 3] == ")":
                            instance, pin = words[at + 1], words[at + 2]
                            nets[net].append((instance, pin))
                            if instance in cells and pin in masters[cells[instance][0]]["outputs"]:
                                outputs[(instance, pin)] = net
                elif head in ("+", "NEW") and len(words) > 1:
                    if head == "+" and words[1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        continue
                    if head == "+":
                        words = words[1:]
                    if not routed:
                        routed = True
                        keep = TRUNK_NAME.fullmatch(net) or any(
                            instance in trunk_cells and (instance, pin) in outputs for instance, pin in nets[net])
                    if keep:
                        points = route_points(words)
                        segments = routes.setdefault(net, [])
                        for start, end in zip(points, points[1:]):
                            segments.append((start[0] / units, start[1] / units,
                                             end[0] / units, end[1] / units))
    if die is None:
        fail(f"no DIEAREA in {path}")
    return die, cells, pins, nets, outputs, routes, trunk_cells


def trace_regions(cells, nets, outputs, masters):
    # cells below each regional gate
    region_of = {}
    for region, gate in GATES.items():
        start = outputs.get((gate, "GCLK"))
        if start is None:
            fail(f"gate {gate} drives no net")
        todo = [start]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in nets.get(net, []):
                if instance not in cells:
                    continue
                master = cells[instance][0]
                if pin in masters[master]["outputs"]:
                    continue
                region_of[instance] = region
                if THROUGH_MASTER.match(master) and pin in THROUGH:
                    below = outputs.get((instance, THROUGH[pin]))
                    if below is not None:
                        todo.append(below)
    return region_of


def density_image(die, cells, masters, region_of, pitch):
    # cell density tinted by clock region
    columns = int(np.ceil((die[2] - die[0]) / pitch))
    rows = int(np.ceil((die[3] - die[1]) / pitch))
    classes = [None] + REGIONS
    area = np.zeros((len(classes), rows, columns))
    for name, (master, x, y, width, height) in cells.items():
        if masters[master]["block"]:
            continue
        column = min(int((x + width / 2 - die[0]) / pitch), columns - 1)
        row = min(int((y + height / 2 - die[1]) / pitch), rows - 1)
        area[classes.index(region_of.get(name)), row, column] += width * height

    # cells are smaller than a pixel, so their areas are smoothed over five
    # pixels to avoid a speckled fill
    kernel = np.array([1.0, 4.0, 6.0, 4.0, 1.0]) / 16.0
    for axis in (1, 2):
        padded = np.pad(area, [(2, 2) if a == axis else (0, 0) for a in range(3)], mode="edge")
        length = area.shape[axis]
        area = sum(weight * np.take(padded, range(shift, shift + length), axis=axis)
                   for shift, weight in enumerate(kernel))

    colors = np.array([OTHER_CELLS] + [REGION_COLORS[r] for r in REGIONS], dtype=float) / 255.0
    total = area.sum(axis=0)
    mixed = np.einsum("krc,kd->rcd", area, colors) / np.maximum(total, 1e-9)[:, :, None]
    strength = np.clip(total / (pitch * pitch), 0.0, 1.0)[:, :, None] * 0.55
    pixels = 1.0 - strength * (1.0 - mixed)

    image = lay.Image(columns, rows,
                      pixels[:, :, 0].ravel().tolist(),
                      pixels[:, :, 1].ravel().tolist(),
                      pixels[:, :, 2].ravel().tolist())
    image.min_value = 0.0
    image.max_value = 1.0
    image.pixel_width = pitch
    image.pixel_height = pitch
    image.trans = db.DCplxTrans(1.0, 0.0, False, db.DVector(die[0], die[1]))
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    die, cells, pins, nets, outputs, routes, trunk_cells = read_def(args.def_file, masters)

    # trunk nets and cells
    for name in [MUX] + list(GATES.values()):
        if name not in cells:
            fail(f"no instance {name} in {args.def_file}")
    for prefix in TRUNK_NETS:
        if not any(net.startswith(prefix) for net in nets):
            fail(f"no trunk net {prefix} in {args.def_file}")
    region_of = trace_regions(cells, nets, outputs, masters)

    # before routing, a trunk net is drawn straight from its driver to each load
    trunk_nets = {net for net in nets if TRUNK_NAME.fullmatch(net)}
    trunk_nets |= {net for (instance, pin), net in outputs.items() if instance in trunk_cells}
    for net in trunk_nets - {net for net in routes if routes[net]}:
        centres = {}
        for instance, pin in nets[net]:
            if instance in cells:
                master, x, y, width, height = cells[instance]
                centres[instance] = (x + width / 2, y + height / 2, (instance, pin) in outputs)
        drivers = [centre[:2] for centre in centres.values() if centre[2]]
        if drivers:
            routes[net] = [drivers[0] + centre[:2] for centre in centres.values() if not centre[2]]

    # sizes are in points, the pixels of a picture 480 wide, so a wider
    # picture is the same drawing at a finer pitch
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    side = 24
    top = 6
    bottom = 56
    point = die_width / (480 - 2 * side)
    pixel = point * 480 / args.width
    picture_height = int(round((top + bottom + die_height / point) * args.width / 480))
    frame = db.DBox(die[0] - side * point, die[1] - bottom * point,
                    die[2] + side * point, die[3] + top * point)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("picture")
    styles = []

    def layer(fill, outline=None):
        number = len(styles) + 1
        styles.append((number, fill, outline if outline is not None else fill))
        return cell.shapes(layout.layer(number, 0))

    def box(shapes, x, y, width, height):
        shapes.insert(db.DBox(x, y, x + width, y + height))

    def text(string, x, y, size, rotation=0, centre=False):
        label = db.DText(string, db.DTrans(rotation, False, x, y))
        label.size = size * point
        label.font = 2
        if centre:
            label.halign = db.HAlign.HAlignCenter
        label_shapes.insert(label)

    def light(rgb, share):
        return tuple(int(255 - share * (255 - c)) for c in rgb)

    die_shapes = layer(None, (0x50, 0x50, 0x50))
    die_shapes.insert(db.DBox(*die))

    # macros tinted by clock region
    macro_shapes = {region: layer(light(REGION_COLORS[region], 0.45), MACRO_FRAME) for region in REGIONS}
    macro_shapes[None] = layer(light(OTHER_CELLS, 0.45), MACRO_FRAME)
    macros = 0
    for name, (master, x, y, width, height) in cells.items():
        if masters[master]["block"]:
            box(macro_shapes[region_of.get(name)], x, y, width, height)
            macros += 1

    # pins as ticks outside the die
    pin_shapes = layer(PIN_COLOR)
    trunk_shapes = layer(TRUNK_COLOR)
    tick = 5 * point
    half = 0.5 * point
    for name, x, y in pins:
        shapes = trunk_shapes if name == "core_clk" else pin_shapes
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(gaps, key=gaps.get)
        if edge == "west":
            box(shapes, die[0] - tick, y - half, tick, 2 * half)
        elif edge == "east":
            box(shapes, die[2], y - half, tick, 2 * half)
        elif edge == "south":
            box(shapes, x - half, die[1] - tick, 2 * half, tick)
        else:
            box(shapes, x - half, die[3], 2 * half, tick)

    # trunk routes and cells
    wire = 2.2 * point
    for net, segments in routes.items():
        for x0, y0, x1, y1 in segments:
            trunk_shapes.insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], wire, wire / 2, wire / 2))
    for name in trunk_cells - set(GATES.values()):
        master, x, y, width, height = cells[name]
        box(trunk_shapes, x + width / 2 - 2 * point, y + height / 2 - 2 * point, 4 * point, 4 * point)

    # each gate's marker stands just above it; gates that sit closer together
    # than a few markers are wide form one group, whose markers are spread 4
    # points apart in placement order around the group's centre
    gate_shapes = {region: layer(REGION_COLORS[region], (0, 0, 0)) for region in REGIONS}
    groups = []
    for region in sorted(REGIONS, key=lambda region: cells[GATES[region]][1]):
        x, y = cells[GATES[region]][1], cells[GATES[region]][2]
        for group in groups:
            if any(abs(x - cells[GATES[other]][1]) < 16 * point and abs(y - cells[GATES[other]][2]) < 16 * point
                   for other in group):
                group.append(region)
                break
        else:
            groups.append([region])
    for group in groups:
        centre_x = sum(cells[GATES[region]][1] + cells[GATES[region]][3] / 2 for region in group) / len(group)
        base_y = max(cells[GATES[region]][2] + cells[GATES[region]][4] for region in group) + 2 * point
        for index, region in enumerate(group):
            box(gate_shapes[region], centre_x + (index - len(group) / 2) * 4 * point, base_y, 4 * point, 9 * point)

    # labels take the view's text colour and sit on a white layer, because the
    # viewer also marks each text origin with a dot in the layer colour
    label_shapes = layer((0xff, 0xff, 0xff))
    middle_y = (die[1] + die[3]) / 2
    text("detector", die[0] - 8 * point, middle_y, 11, rotation=1, centre=True)
    text("decoder", die[2] + 19 * point, middle_y, 11, rotation=1, centre=True)
    register_x = [x for name, x, y in pins if name.startswith("cfg_")]
    clock_x = [x for name, x, y in pins if name == "core_clk"]
    if register_x:
        text("register port", sum(register_x) / len(register_x), die[1] - 17 * point, 10, centre=True)
    if clock_x:
        text("core_clk", clock_x[0] + 4 * point, die[1] - 17 * point, 10)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#202020")
    view.resize(args.width, picture_height)
    view.zoom_box(frame)

    # legend
    rows = [
        [(REGION_NAMES[region], "region", region) for region in REGIONS],
        [("other cells", "cells", None), ("SRAM", "macro", None),
         ("clock trunk", "trunk", None), ("regional gates", "gates", None)],
    ]
    for row, entries in enumerate(rows):
        widths = []
        for name, kind, region in entries:
            label = db.DText(name, db.DTrans())
            label.size = 10 * point
            label.font = 2
            widths.append(18 * point + lay.TextInfo(view).bbox(label).right)
        gap = (frame.width() - 16 * point - sum(widths)) / (len(entries) - 1)
        x = frame.left + 8 * point
        y = die[1] - (36 + 15 * row) * point
        for (name, kind, region), width in zip(entries, widths):
            if kind == "region":
                box(layer(light(REGION_COLORS[region], 0.55)), x, y, 14 * point, 9 * point)
            elif kind == "cells":
                box(layer(light(OTHER_CELLS, 0.55)), x, y, 14 * point, 9 * point)
            elif kind == "macro":
                box(layer(light(OTHER_CELLS, 0.45), MACRO_FRAME), x, y, 14 * point, 9 * point)
            elif kind == "trunk":
                box(trunk_shapes, x, y + 3.5 * point, 14 * point, 2.2 * point)
            else:
                for index, gate_region in enumerate(REGIONS):
                    box(gate_shapes[gate_region], x + index * 3.5 * point, y, 3.5 * point, 9 * point)
            text(name, x + 18 * point, y + 0.5 * point, 10)
            x += width + gap

    view.clear_layers()
    for number, fill, outline in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.dither_pattern = 0 if fill is not None else 1
        properties.fill_color = hex_color(fill or (0xff, 0xff, 0xff))
        properties.frame_color = hex_color(outline)
        properties.width = max(1, round(args.width / 480))
        view.insert_layer(view.end_layers(), properties)
    view.insert_image(density_image(die, cells, masters, region_of, pixel))
    view.save_image_with_options(args.png_file, args.width, picture_height, 0, 3, 0, frame, False)

    counts = {region: sum(1 for r in region_of.values() if r == region) for region in REGIONS}
    print(f"layout_picture: {args.png_file} {args.width}x{picture_height}, {macros} macros, {len(pins)} pins, "
          f"trunk nets {sorted(routes)}, cells by region {counts}")


if __name__ == "__main__":
    main()
