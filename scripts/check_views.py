#!/usr/bin/env python3
"""Checks that the block's hand-off views agree on its ports and pin positions."""

import argparse
import csv
import pathlib
import re
import sys

BIT = re.compile(r"^(\w+)\[(\d+)\]$")
NETLIST_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
EDGE_TOLERANCE = 0.05
POSITION_TOLERANCE = 0.002


def split_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def buses(bits):
    """{bit name: direction} to {base name: (direction, width)}, with the bits' directions agreeing."""
    found = {}
    for name, direction in bits.items():
        base, index = split_bit(name)
        entry = found.setdefault(base, [set(), 0])
        entry[0].add(direction)
        entry[1] = max(entry[1], (index or 0) + 1)
    return {base: ("/".join(sorted(directions)), width) for base, (directions, width) in found.items()}


def read_netlist(path, module):
    bits = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"module {module} ") or line.startswith(f"module {module}("):
                inside = True
            elif inside:
                match = NETLIST_PORT.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    if high is None:
                        bits[name] = direction
                    else:
                        for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            bits[f"{name}[{index}]"] = direction
                elif line.strip().startswith(("wire", "endmodule")) or re.match(r"^\s*\w+\s+\S+\s*\(", line):
                    break
    return bits


def read_liberty(path, cell):
    bits = {}
    widths = {}
    types = {}
    bus_name = None
    bus_direction = None
    pin_name = None
    text = path.read_text()
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        start = text.find(f"cell({cell})")
    if start < 0:
        start = text.find(f'cell("{cell}")')
    if start < 0:
        return None, None
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)', text[:start]):
        types[match.group(1)] = int(match.group(2))
    depth = 0
    for line in text[start:].splitlines():
        stripped = line.strip()
        match = re.match(r'bus\s*\(\s*"?([\w]+)"?\s*\)', stripped)
        if match:
            bus_name, bus_direction = match.group(1), None
        match = re.match(r"bus_type\s*:\s*\"?(\w+)\"?", stripped)
        if match and bus_name:
            widths[bus_name] = types.get(match.group(1))
        match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
        if match:
            pin_name = match.group(1)
            bits[pin_name] = bus_direction
        match = re.match(r"direction\s*:\s*(\w+)", stripped)
        if match:
            if pin_name and bits.get(pin_name) is None:
                bits[pin_name] = match.group(1)
            elif bus_name and not pin_name:
                bus_direction = match.group(1)
        depth += stripped.count("{") - stripped.count("}")
        if stripped.endswith("}"):
            if pin_name and depth <= (2 if bus_name else 1):
                pin_name = None
            if bus_name and depth <= 1:
                bus_name = None
        if depth <= 0 and stripped.endswith("}"):
            break
    return bits, widths


def read_liberty_supplies(path, cell):
    """The library's voltage maps, and the cell's pg_pin and pin groups with their supply attributes."""
    voltages = {}
    pg_pins = {}
    pins = {}
    stack = []
    for line in path.read_text().splitlines():
        stripped = line.strip()
        match = re.match(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*(?:,[^)]*)?\)\s*\{', stripped)
        if match:
            stack.append((match.group(1), match.group(2)))
        elif stack:
            match = re.match(r'voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-\d.]+)\s*\)', stripped)
            if match and len(stack) == 1:
                voltages[match.group(1)] = float(match.group(2))
            match = re.match(r'(\w+)\s*:\s*"?([\w.]+)"?\s*;', stripped)
            inside_cell = len(stack) >= 3 and stack[1] == ("cell", cell)
            if match and inside_cell and stack[-1][0] in ("pin", "pg_pin"):
                groups = pins if stack[-1][0] == "pin" else pg_pins
                groups.setdefault(stack[-1][1], {})[match.group(1)] = match.group(2)
            elif inside_cell and stack[-1][0] == "pin":
                pins.setdefault(stack[-1][1], {})
        stack = stack[:max(0, len(stack) - stripped.count("}"))] if "}" in stripped else stack
    return voltages, pg_pins, pins


def check_supplies(path, cell, fail):
    voltages, pg_pins, pins = read_liberty_supplies(path, cell)
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        if name not in voltages:
            fail(f"{path.name}: no voltage_map for {name}")
        group = pg_pins.get(name)
        if group is None:
            fail(f"{path.name}: no pg_pin {name}")
        elif group.get("pg_type") != kind or group.get("voltage_name") != name:
            fail(f"{path.name}: pg_pin {name} is {group.get('pg_type')} on {group.get('voltage_name')}, "
                 f"not {kind} on {name}")
    for attribute, supply in (("related_power_pin", "VDD"), ("related_ground_pin", "VSS")):
        lacking = sorted(name for name, attributes in pins.items() if attributes.get(attribute) != supply)
        if lacking:
            fail(f"{path.name}: {len(lacking)} of {len(pins)} signal pins without {attribute} {supply}, "
                 f"such as {lacking[0]}")
    return len(pins)


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def read_liberty_area(path, cell):
    text = path.read_text()
    match = re.search(rf'cell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{\s*area\s*:\s*([-\d.]+)\s*;', text)
    return float(match.group(1)) if match else None


def read_gds_outline(path, layer):
    """The top cell's shapes on the outline layer, each as a list of points in um."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    number, datatype = (int(value) for value in layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None or len(layout.top_cells()) != 1:
        return None
    outlines = []
    for shape in layout.top_cell().shapes(index).each():
        polygon = shape.polygon
        outlines.append([(point.x * layout.dbu, point.y * layout.dbu) for point in polygon.each_point_hull()])
    return outlines


def read_lef(path, macro):
    pins = {}
    size = None
    pin = None
    layer = None
    inside = False
    obstruction = None
    outlines = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[:1] == ["OBS"]:
            obstruction = True
        elif obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
        elif obstruction and words[:1] == ["POLYGON"]:
            values = [float(value) for value in words[1:] if value != ";"]
            outlines.setdefault(layer, []).append(list(zip(values[0::2], values[1::2])))
        elif obstruction and words == ["END"]:
            obstruction = None
        elif words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif pin and words[:1] == ["DIRECTION"]:
            pins[pin]["direction"] = words[1].lower()
        elif pin and words[:1] == ["USE"]:
            pins[pin]["use"] = words[1]
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"]:
            pins[pin]["shapes"].append((layer, *(float(value) for value in words[1:5])))
        elif words[:2] == ["END", pin]:
            pin = None
        elif words[:2] == ["END", macro]:
            break
    return size, pins, outlines


def edge_of(shape, size):
    _, left, bottom, right, top = shape
    width, height = size
    edges = []
    if abs(left) < EDGE_TOLERANCE:
        edges.append("west")
    if abs(right - width) < EDGE_TOLERANCE:
        edges.append("east")
    if abs(bottom) < EDGE_TOLERANCE:
        edges.append("south")
    if abs(top - height) < EDGE_TOLERANCE:
        edges.append("north")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="maardu_ecmp")
    parser.add_argument("--lef", type=pathlib.Path, required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--liberty", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--pin-order", type=pathlib.Path, required=True)
    parser.add_argument("--gds", type=pathlib.Path, help="the hand-off GDS, whose outline layer must be the LEF's outline")
    parser.add_argument("--outline-layer", default="235/0")
    parser.add_argument("--clock-pin", default="clk")
    arguments = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL  {text}")

    for path in [arguments.lef, arguments.netlist, arguments.pin_order, *arguments.liberty,
                 *([arguments.gds] if arguments.gds else [])]:
        if not path.is_file():
            print(f"check_views: cannot read {path}")
            sys.exit(1)

    # Pin order
    with open(arguments.pin_order) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows:
        print(f"check_views: no rows in {arguments.pin_order}")
        sys.exit(1)
    table = {row["port"]: row for row in rows}
    if len(table) != len(rows):
        fail(f"pin order: {len(rows) - len(table)} ports listed twice")
    views = {"pin order": {port: row["direction"] for port, row in table.items()}}

    # Netlist
    netlist = read_netlist(arguments.netlist, arguments.design)
    if not netlist:
        print(f"check_views: no ports of {arguments.design} in {arguments.netlist}")
        sys.exit(1)
    views["netlist"] = netlist
    netlist_widths = {base: width for base, (_, width) in buses(netlist).items()}

    # Abstract
    size, lef_pins, lef_outlines = read_lef(arguments.lef, arguments.design)
    if size is None or not lef_pins:
        print(f"check_views: no macro {arguments.design} in {arguments.lef}")
        sys.exit(1)
    if arguments.clock_pin not in lef_pins:
        fail(f"LEF: no clock pin {arguments.clock_pin}")
    elif lef_pins[arguments.clock_pin]["use"] != "CLOCK":
        fail(f"LEF: clock pin {arguments.clock_pin} is USE {lef_pins[arguments.clock_pin]['use']}, not CLOCK")

    # The outline: one L-shaped obstruction on every layer, the same in the GDS, its area in every model
    shapes = {tuple(map(tuple, polygon)) for polygons in lef_outlines.values() for polygon in polygons}
    if len(shapes) != 1 or any(len(polygons) != 1 for polygons in lef_outlines.values()):
        print(f"check_views: the LEF's obstructions are not one polygon on each layer ({len(shapes)} shapes)")
        sys.exit(1)
    outline = list(shapes.pop())
    outline_area = polygon_area(outline)
    print(f"LEF: outline of {len(outline)} corners on {len(lef_outlines)} layers, {outline_area:.3f} um2")
    if arguments.gds:
        gds_outlines = read_gds_outline(arguments.gds, arguments.outline_layer)
        if gds_outlines is None:
            print(f"check_views: no layer {arguments.outline_layer} or no single top cell in {arguments.gds}")
            sys.exit(1)
        if len(gds_outlines) != 1:
            fail(f"GDS: {len(gds_outlines)} shapes on the outline layer {arguments.outline_layer}, not one")
        elif {(round(x, 3), round(y, 3)) for x, y in gds_outlines[0]} != {(round(x, 3), round(y, 3)) for x, y in outline}:
            fail(f"GDS: the outline layer {arguments.outline_layer} has corners {gds_outlines[0]}, "
                 f"the LEF's outline {outline}")
        else:
            print(f"GDS: outline layer {arguments.outline_layer} is the LEF's outline")
    views["LEF"] = {name: pin["direction"] for name, pin in lef_pins.items()
                    if pin["use"] not in ("POWER", "GROUND")}
    supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    if supplies != ["VDD", "VSS"]:
        fail(f"LEF: supply pins {supplies}, not VDD and VSS")

    # Timing models
    for path in arguments.liberty:
        bits, widths = read_liberty(path, arguments.design)
        if not bits:
            print(f"check_views: no cell {arguments.design} in {path}")
            sys.exit(1)
        views[f"Liberty {path.name}"] = bits
        area = read_liberty_area(path, arguments.design)
        if area is None:
            fail(f"{path.name}: no area of cell {arguments.design}")
        elif abs(area - outline_area) > 0.01:
            fail(f"{path.name}: area {area:.3f} um2, the LEF's outline {outline_area:.3f} um2")
        signal_pins = check_supplies(path, arguments.design, fail)
        print(f"{path.name}: supply pins and the related pins of {signal_pins} signal pins checked")
        for base, width in widths.items():
            if netlist_widths.get(base) != width:
                fail(f"{path.name}: bus {base} is {width} bits wide, the netlist's {netlist_widths.get(base)}")

    # Same ports, directions and widths in every view
    reference = views["netlist"]
    reference_buses = buses(reference)
    for view, ports in views.items():
        if view == "netlist":
            continue
        missing = sorted(set(reference) - set(ports))
        extra = sorted(set(ports) - set(reference))
        if missing:
            fail(f"{view}: {len(missing)} ports of the netlist missing, such as {missing[0]}")
        if extra:
            fail(f"{view}: {len(extra)} ports the netlist lacks, such as {extra[0]}")
        turned = sorted(port for port in set(ports) & set(reference) if ports[port] != reference[port])
        if turned:
            fail(f"{view}: {len(turned)} ports with another direction, such as {turned[0]} "
                 f"({ports[turned[0]]}, netlist {reference[turned[0]]})")
        for base, (direction, width) in buses(ports).items():
            if base in reference_buses and reference_buses[base][1] != width:
                fail(f"{view}: {base} is {width} bits wide, the netlist's {reference_buses[base][1]}")
        print(f"{view}: {len(ports)} ports")

    # Each pin on the side, layer and place that the pin order gives
    misplaced = []
    for port, row in table.items():
        pin = lef_pins.get(port)
        if pin is None or not pin["shapes"]:
            continue
        matching = [shape for shape in pin["shapes"] if shape[0] == row["layer"]
                    and row["side"] in edge_of(shape, size)]
        if not matching:
            layers = sorted({shape[0] for shape in pin["shapes"]})
            sides = sorted({side for shape in pin["shapes"] for side in edge_of(shape, size)})
            misplaced.append(f"{port} in the LEF on {'/'.join(layers)} at the {'/'.join(sides) or 'inside'} "
                             f"edge, the pin order gives {row['layer']} at the {row['side']} edge")
            continue
        _, left, bottom, right, top = matching[0]
        x, y = float(row["x_um"]), float(row["y_um"])
        if not (left - POSITION_TOLERANCE <= x <= right + POSITION_TOLERANCE
                and bottom - POSITION_TOLERANCE <= y <= top + POSITION_TOLERANCE):
            misplaced.append(f"{port} in the LEF at ({(left + right) / 2:.3f}, {(bottom + top) / 2:.3f}), "
                             f"the pin order gives ({x:.3f}, {y:.3f})")
    for text in misplaced[:10]:
        fail(f"placement: {text}")
    if len(misplaced) > 10:
        fail(f"placement: {len(misplaced) - 10} more pins away from their place in the pin order")
    print(f"placement: {len(table) - len(misplaced)} of {len(table)} pins on the side, layer and place of the pin order")

    if failures:
        print(f"check_views: FAIL ({len(failures)} findings)")
        sys.exit(1)
    print("check_views: pass")


if __name__ == "__main__":
    main()
