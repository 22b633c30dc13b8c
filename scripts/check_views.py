#!/usr/bin/env python3
"""The top's hand-off views against its floorplan and netlist."""

import argparse
import re
import sys
from pathlib import Path

GRID_UM = 0.001
BLOCKED_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYER = "M9"


def planned_edge(name):
    if name.startswith("adc_") or name == "core_clk":
        return "west"
    if name.startswith("fec_"):
        return "east"
    return "south"


def read_floorplan(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words:
            figures[words[0]] = [float(word) for word in words[1:]]
    return figures


def read_pins(path):
    pins = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5:
            name, edge, layer, x, y = words
            pins[name] = (edge, layer, float(x), float(y))
    return pins


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", match.group(2))
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.M | re.S)
    layer = None
    for line in (block.group(1) if block else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(map(float, words[1:5])))
    return (tuple(map(float, size.groups())) if size else None), pins, obstructions


def bits(name, high, low):
    if high is None:
        return [name]
    step = 1 if int(high) >= int(low) else -1
    return [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]


def read_netlist_ports(path, module):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        return None
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.replace("\n", " ").split(","):
            for bit in bits(name.strip(), high or None, low or None):
                ports[bit] = direction
    return ports


def read_liberty_pins(path):
    text = Path(path).read_text()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    pins = {name: direction for name, direction in
            re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text)}
    return cells, pins


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    touching = []
    if abs(x0) <= GRID_UM:
        touching.append("west")
    if abs(x1 - width) <= GRID_UM:
        touching.append("east")
    if abs(y0) <= GRID_UM:
        touching.append("south")
    if abs(y1 - height) <= GRID_UM:
        touching.append("north")
    return touching


def covers(boxes, box):
    return any(x0 <= box[0] + GRID_UM and y0 <= box[1] + GRID_UM and x1 >= box[2] - GRID_UM
               and y1 >= box[3] - GRID_UM for x0, y0, x1, y1 in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--floorplan", required=True, help="the floorplan's outline report")
    parser.add_argument("--pins", required=True, help="the floorplan's pin report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--design", default="blackthorn")
    args = parser.parse_args()

    results = []

    def report(name, problems, passed):
        results.append(not problems)
        detail = passed if not problems else f"{len(problems)} problems, such as " + "; ".join(problems[:4])
        print(f"check: {name:<17} {'pass' if not problems else 'FAIL'}  {detail}")

    try:
        floorplan = read_floorplan(args.floorplan)
        planned = read_pins(args.pins)
        size, lef_pins, obstructions = read_lef(args.lef)
        ports = read_netlist_ports(args.netlist, args.design)
    except (OSError, ValueError, KeyError) as error:
        print(f"check: views             FAIL  unreadable input ({error})")
        sys.exit(1)

    width, height = floorplan["die_um"]
    problems = []
    if size is None:
        problems.append("no SIZE in the abstract")
    elif abs(size[0] - width) > GRID_UM or abs(size[1] - height) > GRID_UM:
        problems.append(f"abstract {size[0]} x {size[1]} um, floorplan {width} x {height} um")
    report("outline", problems, f"{width:.3f} x {height:.3f} um")

    problems = []
    signals = {name: shapes for name, (use, shapes) in lef_pins.items() if use == "SIGNAL"}
    if not planned:
        problems.append("the floorplan lists no pins")
    for name, (edge, layer, x, y) in sorted(planned.items()):
        if edge != planned_edge(name):
            problems.append(f"{name} planned on the {edge} edge, not the {planned_edge(name)}")
        shapes = signals.get(name)
        if not shapes:
            problems.append(f"{name} missing")
            continue
        if any(shape[0] != layer for shape in shapes):
            problems.append(f"{name} on {sorted({shape[0] for shape in shapes})}, planned {layer}")
        if not any(edge in edge_of(shape, width, height) for shape in shapes):
            problems.append(f"{name} not on the {edge} edge")
        centres = [((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2) for shape in shapes]
        if not any(abs(cx - x) <= GRID_UM and abs(cy - y) <= GRID_UM for cx, cy in centres):
            problems.append(f"{name} moved from {x} {y}")
    for name in sorted(set(signals) - set(planned)):
        problems.append(f"{name} not in the floorplan")
    edges = {}
    for edge, layer, _, _ in planned.values():
        edges[(edge, layer)] = edges.get((edge, layer), 0) + 1
    report("pin_sides", problems,
           f"{len(planned)} signal pins, " + ", ".join(f"{count} {edge} {layer}" for (edge, layer), count in sorted(edges.items())))

    problems = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in lef_pins:
            problems.append(f"no {net} pin")
            continue
        if lef_pins[net][0] != use:
            problems.append(f"{net} is {lef_pins[net][0]}")
        layers = sorted({shape[0] for shape in lef_pins[net][1]})
        if layers != [SUPPLY_LAYER]:
            problems.append(f"{net} on {layers}")
    report("supply_pins", problems,
           "VDD {} and VSS {} straps, all on {}".format(
               len(lef_pins.get("VDD", ("", []))[1]), len(lef_pins.get("VSS", ("", []))[1]), SUPPLY_LAYER))

    problems = []
    keepout = floorplan.get("keepout_um")
    if not keepout:
        problems.append("the floorplan gives no keep-out")
    for layer in BLOCKED_LAYERS:
        boxes = obstructions.get(layer, [])
        if not covers(boxes, (0.0, 0.0, width, height)):
            problems.append(f"{layer} not blocked over the outline")
        if keepout and not covers(boxes, keepout):
            problems.append(f"{layer} leaves the keep-out open")
    for layer, boxes in obstructions.items():
        for x0, y0, x1, y1 in boxes:
            if x0 < -GRID_UM or y0 < -GRID_UM or x1 > width + GRID_UM or y1 > height + GRID_UM:
                problems.append(f"{layer} blocked past the outline")
                break
    report("obstructions", problems,
           f"{BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} blocked over the outline and the keep-out "
           f"{' '.join(f'{value:g}' for value in keepout or [])}")

    if ports is None:
        report("liberty_pins", [f"no module {args.design} in {args.netlist}"], "")
    for lib in args.lib if ports is not None else []:
        problems = []
        try:
            cells, pins = read_liberty_pins(lib)
        except OSError as error:
            cells, pins = [], {}
            problems.append(f"unreadable ({error})")
        if cells != [args.design]:
            problems.append(f"cells {cells}, not {args.design} alone")
        for name in sorted(set(ports) - set(pins)):
            problems.append(f"{name} missing")
        for name in sorted(set(pins) - set(ports)):
            problems.append(f"{name} not a port")
        for name in sorted(set(pins) & set(ports)):
            if pins[name] != ports[name]:
                problems.append(f"{name} {pins[name]}, the netlist's {ports[name]}")
        report("liberty_pins", problems, f"{Path(lib).name}: {len(pins)} pins, the netlist's {len(ports)} ports")

    if all(results):
        print("check: all view checks pass")
    else:
        print("check: the views FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
