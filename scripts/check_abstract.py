#!/usr/bin/env python3
"""Hold the hand-off LEF abstract to the pin order file and the integration notes."""

import argparse
import csv
import re
import sys

TOLERANCE = 0.005
SIDES = ("west", "east", "south", "north")


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def read_lef(path):
    macros = []
    pins = {}
    obstructions = []
    pin = None
    in_obs = False
    layer = None
    size = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macros.append(words[1])
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise Unreadable(f"{path}:{number}: origin {words[1]} {words[2]} is not 0 0")
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
            elif keyword == "DIRECTION" and pin:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and pin:
                pin["use"] = words[1].upper()
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and (pin or in_obs) and layer:
                values = [float(value) for value in words[1:5]]
                box = (layer, min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                (pin["shapes"] if pin else obstructions).append(box)
            elif keyword == "END":
                if len(words) > 1 and pin is not None and words[1] in pins:
                    pin = None
                elif len(words) == 1 and in_obs:
                    in_obs = False
                layer = None if len(words) == 1 else layer
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN",
                             "CLASS", "ORIGIN", "SYMMETRY", "SITE", "SHAPE", "PORT", "DIRECTION", "USE"):
                continue
            else:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, not one")
    if size is None:
        raise Unreadable(f"{path}: no SIZE")
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return size, pins, obstructions


def read_pin_order(path):
    pins = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["pin", "direction", "edge", "layer", "x_um", "y_um"]:
            raise Unreadable(f"{path}: header is {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise Unreadable(f"{path}:{number}: {len(row)} fields, not 6")
            name, direction, edge, layer, x, y = row
            try:
                place = (float(x), float(y))
            except ValueError:
                raise Unreadable(f"{path}:{number}: place '{x} {y}' is not a number")
            pin = pins.setdefault(name, {"direction": direction, "places": []})
            if pin["direction"] != direction:
                raise Unreadable(f"{path}:{number}: {name} has a second direction {direction}")
            pin["places"].append((layer, place[0], place[1], edge))
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return pins


def read_section(path, title):
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.fullmatch(r"=+", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        raise Unreadable(f"{path}: no section '{title}'")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and re.fullmatch(r"=+", lines[index + 1].strip()):
            end = index
            break
    return lines[start:end]


def read_list_table(lines):
    rows = []
    in_table = False
    for line in lines:
        if line.startswith(".. list-table::"):
            if in_table:
                raise Unreadable("the Pins section holds more than one table")
            in_table = True
            continue
        if not in_table:
            continue
        if re.match(r"\s*:[\w-]+:", line) or not line.strip():
            continue
        row_start = re.match(r"\s*\* - (.*)$", line)
        cell_start = re.match(r"\s+- (.*)$", line)
        if row_start:
            rows.append([row_start.group(1)])
        elif cell_start and rows:
            rows[-1].append(cell_start.group(1))
        elif line.startswith("   ") and rows:
            rows[-1][-1] += " " + line.strip()
        else:
            break
    if not rows:
        raise Unreadable("the Pins section has no pin table")
    return rows


def bus_key(name):
    match = re.fullmatch(r"([^\[]*)(?:\[(\d+)\])?", name)
    return (match.group(1), int(match.group(2) or 0))


def read_order(text):
    # the pins of a table row in their order, as names, bus ranges and patterns, and the way they run
    literals = re.findall(r"``([^`]+)``", text)
    parts = re.split(r"``[^`]+``", text)
    if not literals:
        raise Unreadable(f"no pins named in '{text}'")
    direction = re.fullmatch(r"(at the middle|from the middle (?:northward|southward|eastward|westward)|"
                             r"from (?:west|east|north|south) to (?:west|east|north|south))\.?", parts[-1].strip())
    if parts[0].strip() or not direction:
        raise Unreadable(f"cannot read '{text}'")
    separators = [part.strip() for part in parts[1:-1]]
    for separator in separators:
        if separator not in (",", "then", "and", "to"):
            raise Unreadable(f"cannot read '{separator}' in '{text}'")

    groups = []
    index = 0
    while index < len(literals):
        pattern = literals[index]
        if index < len(separators) and separators[index] == "to":
            first, last = bus_key(pattern), bus_key(literals[index + 1])
            if first[0] != last[0] or "[" not in pattern:
                raise Unreadable(f"'{pattern}' to '{literals[index + 1]}' is not a bus")
            groups.append([f"{first[0]}[{bit}]" for bit in range(first[1], last[1] + 1)])
            index += 2
        elif "*" in pattern:
            groups.append(re.compile(re.escape(pattern).replace(r"\*", ".*")))
            index += 1
        else:
            groups.append([pattern])
            index += 1
    return groups, direction.group(1)


def expand_order(groups, names):
    ordered = []
    for group in groups:
        if isinstance(group, list):
            ordered += group
        else:
            ordered += sorted((name for name in names if group.fullmatch(name)), key=bus_key)
    return ordered


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def touched_sides(box, size):
    _, x0, y0, x1, y1 = box
    distances = (x0, size[0] - x1, y0, size[1] - y1)
    return [side for side, distance in zip(SIDES, distances) if abs(distance) <= TOLERANCE]


def uncovered(boxes, size):
    # slabs between every x edge, each checked for gaps in y
    xs = sorted({0.0, size[0]} | {min(max(x, 0.0), size[0]) for box in boxes for x in (box[0], box[2])})
    gaps = []
    for left, right in zip(xs, xs[1:]):
        if right - left <= 1e-9:
            continue
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left + 1e-9 and box[2] >= right - 1e-9)
        reach = 0.0
        for bottom, top in spans + [(size[1], size[1])]:
            if bottom > reach + 1e-9:
                gaps.append((left, reach, right, min(bottom, size[1])))
            reach = max(reach, top)
    return gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True, help="pin order file of the hand-off")
    parser.add_argument("--notes", required=True, help="integration notes")
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    check = Checker()

    try:
        settings = read_settings(args.settings)
        size, lef_pins, obstructions = read_lef(args.lef)
        order_pins = read_pin_order(args.pins)
        pin_lines = read_section(args.notes, "Pins")
        table = read_list_table(pin_lines)
        margin = float(settings["core_margin"])
        strap_pitch = float(settings["top_strap_pitch"])
        top_signal_layer = layer_number(settings["max_routing_layer"])
        if top_signal_layer is None:
            raise Unreadable(f"max_routing_layer {settings['max_routing_layer']} is not a metal layer")
    except (OSError, KeyError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL cannot read the inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    # pins of the abstract, in the form of the pin order file
    supply_uses = ("POWER", "GROUND")
    lef_places = {}
    for name, pin in lef_pins.items():
        places = []
        for box in pin["shapes"]:
            if pin["use"] in supply_uses:
                edge = "over_block"
            else:
                sides = touched_sides(box, size)
                edge = sides[0] if len(sides) == 1 else "no edge" if not sides else "corner"
            places.append((box[0], (box[1] + box[3]) / 2, (box[2] + box[4]) / 2, edge))
        check.check(places, f"LEF pin {name} has no shape")
        lef_places[name] = {"direction": pin["direction"], "places": places}

    # abstract against the pin order file, one to one
    for name in sorted(set(lef_places) - set(order_pins)):
        check.check(False, f"pin {name} is in the LEF but not in the pin order file")
    for name in sorted(set(order_pins) - set(lef_places)):
        check.check(False, f"pin {name} is in the pin order file but not in the LEF")
    for name in sorted(set(lef_places) & set(order_pins)):
        lef, order = lef_places[name], order_pins[name]
        check.check(lef["direction"] == order["direction"],
                    f"pin {name} is {lef['direction']} in the LEF and {order['direction']} in the pin order file")
        if len(lef["places"]) == 1 and len(order["places"]) == 1:
            (layer, x, y, edge), (order_layer, order_x, order_y, order_edge) = lef["places"][0], order["places"][0]
            check.check(layer == order_layer,
                        f"pin {name} is on {layer} in the LEF and on {order_layer} in the pin order file")
            check.check(abs(x - order_x) <= TOLERANCE and abs(y - order_y) <= TOLERANCE,
                        f"pin {name} is at ({x:.3f}, {y:.3f}) in the LEF "
                        f"and ({order_x:.3f}, {order_y:.3f}) in the pin order file")
            check.check(edge == order_edge,
                        f"pin {name} is on the {edge} edge in the LEF and {order_edge} in the pin order file")
            continue

        # a pin of many shapes, each shape matched to a row of its own
        rest = list(order["places"])
        for layer, x, y, edge in lef["places"]:
            match = next((place for place in rest if place[0] == layer and place[3] == edge
                          and abs(place[1] - x) <= TOLERANCE and abs(place[2] - y) <= TOLERANCE), None)
            if check.check(match, f"pin {name} has a {layer} shape at ({x:.3f}, {y:.3f}) in the LEF "
                                  f"that the pin order file lacks"):
                rest.remove(match)
        for layer, x, y, _ in rest:
            check.check(False, f"pin {name} has a {layer} row at ({x:.3f}, {y:.3f}) in the pin order file "
                               f"that the LEF lacks")

    # pin table of the notes against both
    header = [cell.strip().lower() for cell in table[0]]
    needed = ("edge", "layers", "count", "order")
    if not check.check(all(column in header for column in needed),
                       f"the pin table has columns {header}, not {', '.join(needed)}"):
        table = table[:1]
    rows = []
    for cells in table[1:]:
        if not check.check(len(cells) == len(header), f"pin table row {cells} has {len(cells)} cells"):
            continue
        row = dict(zip(header, (cell.strip() for cell in cells)))
        layers = re.findall(r"M\d+", row["layers"])
        count = row["count"].replace(",", "")
        if not check.check(row["edge"] in SIDES and layers and count.isdigit(),
                           f"pin table row '{row['edge']}, {row['layers']}, {row['count']}' cannot be read"):
            continue
        try:
            groups, direction = read_order(row["order"])
        except Unreadable as error:
            check.check(False, f"pin table row {row['edge']} {row['layers']}: {error}")
            continue
        rows.append((row["edge"], layers, int(count), row["order"].split("``")[1], groups, direction))

    for source, pins in (("LEF", lef_places), ("pin order file", order_pins)):
        signal = {name: pin["places"][0] for name, pin in pins.items()
                  if pin["places"] and pin["places"][0][3] != "over_block"}
        listed = set()
        for edge, layers, count, first_pin, groups, direction in rows:
            names = expand_order(groups, signal)
            label = f"{source}, {edge} row {first_pin}"
            missing = [name for name in names if name not in signal]
            check.check(not missing, f"{label}: {len(missing)} pins of the row are missing, first {missing[:1]}")
            names = [name for name in names if name in signal]
            check.check(len(names) == count, f"{label}: {len(names)} pins, the notes give {count}")
            twice = sorted(listed & set(names), key=bus_key)
            check.check(not twice, f"{label}: {len(twice)} pins are also in another row, first {twice[:1]}")
            listed |= set(names)

            wrong_edge = [name for name in names if signal[name][3] != edge]
            check.check(not wrong_edge, f"{label}: {len(wrong_edge)} pins off the {edge} edge, first {wrong_edge[:1]}")
            wrong_layer = [name for name in names if signal[name][0] not in layers]
            check.check(not wrong_layer, f"{label}: {len(wrong_layer)} pins off {', '.join(layers)}, first {wrong_layer[:1]}")

            # place along the edge and the middle of it
            along = 2 if edge in ("west", "east") else 1
            middle = size[along - 1] / 2
            places = {name: signal[name][along] for name in names}
            if direction == "at the middle":
                far = [name for name in names if abs(places[name] - middle) > 0.1]
                check.check(not far, f"{label}: {far[:1]} is not at the middle of the {edge} edge")
                continue
            if direction.startswith("from the middle"):
                upward = direction.endswith(("northward", "eastward"))
                wrong_half = [name for name in names if (places[name] > middle) != upward]
                check.check(not wrong_half,
                            f"{label}: {len(wrong_half)} pins on the wrong side of the middle, first {wrong_half[:1]}")
            else:
                upward = direction.startswith(("from west", "from south"))
            placed = sorted(names, key=lambda name: places[name], reverse=not upward)
            for index, (got, want) in enumerate(zip(placed, names)):
                if not check.check(got == want, f"{label}: pin {index + 1} {direction} is {got}, the notes give {want}"):
                    break
            if len(layers) > 1:
                repeats = [second for first, second in zip(placed, placed[1:])
                           if signal[first][0] == signal[second][0]]
                check.check(not repeats,
                            f"{label}: layers do not alternate at {len(repeats)} pins, first {repeats[:1]}")
        unlisted = sorted(set(signal) - listed, key=bus_key)
        check.check(not unlisted,
                    f"{source}: {len(unlisted)} signal pins are in no row of the pin table, first {unlisted[:1]}")

    # signal obstructions, every layer a signal may use, open only at a pin
    for number in range(1, top_signal_layer + 1):
        layer = f"M{number}"
        boxes = [box[1:] for box in obstructions if box[0] == layer]
        boxes += [box[1:] for pin in lef_pins.values() for box in pin["shapes"] if box[0] == layer]
        gaps = uncovered(boxes, size)
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in gaps)
        first = ", ".join(f"{value:.3f}" for value in gaps[0]) if gaps else ""
        check.check(not gaps, f"{layer} is open over {area:.3f} um2 of the block, first at ({first})")

    # supply pins, on the layers that the notes give and across the whole core
    supply_text = " ".join(line.strip() for line in pin_lines if not line.startswith(" "))
    sentences = [sentence for sentence in re.split(r"\.\s", supply_text) if "supply pins" in sentence]
    supply_layers = sorted({layer for sentence in sentences for layer in re.findall(r"\bM\d+\b", sentence)})
    check.check(supply_layers, "the Pins section does not say on which layers the supply pins are")
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in supply_uses}
    check.check(sorted(supplies) == ["VDD", "VSS"], f"supply pins are {sorted(supplies)}, not VDD and VSS")
    core = (margin, margin, size[0] - margin, size[1] - margin)
    for name, pin in sorted(supplies.items()):
        layers = sorted({box[0] for box in pin["shapes"]})
        check.check(layers == supply_layers,
                    f"supply pin {name} is on {', '.join(layers)}, the notes give {', '.join(supply_layers) or 'none'}")
        for layer in layers:
            straps = [box[1:] for box in pin["shapes"] if box[0] == layer]
            short = [box for box in straps
                     if not (box[0] <= core[0] + TOLERANCE and box[2] >= core[2] - TOLERANCE)
                     and not (box[1] <= core[1] + TOLERANCE and box[3] >= core[3] - TOLERANCE)]
            check.check(not short,
                        f"supply pin {name}: {len(short)} {layer} straps do not cross the core, first {short[:1]}")
            across = 1 if straps and straps[0][2] - straps[0][0] > straps[0][3] - straps[0][1] else 0
            lows = sorted(box[across] for box in straps)
            highs = sorted(box[across + 2] for box in straps)
            steps = [second - first for first, second in zip(lows, lows[1:])]
            spread = (lows[0] - core[across] <= strap_pitch + TOLERANCE
                      and core[across + 2] - highs[-1] <= strap_pitch + TOLERANCE
                      and all(step <= strap_pitch + TOLERANCE for step in steps))
            check.check(spread,
                        f"supply pin {name}: {layer} straps leave a gap of more than {strap_pitch} um in the core")

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
