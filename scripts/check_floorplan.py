#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2).strip("{}")
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {"components": {}, "pins": {}, "blockages": []}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout["die"] = die

    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            layout["components"][name] = (match.group(2), float(match.group(3)) / units,
                                          float(match.group(4)) / units, match.group(5))

    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and layer and place:
            layout["pins"][name.group(1).replace("\\", "")] = (
                layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units)

    blockages = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if blockages:
        for entry in blockages.group(1).split(";"):
            rect = re.search(r"PLACEMENT.*?SOFT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             entry, re.S)
            if rect:
                layout["blockages"].append([float(v) / units for v in rect.groups()])
    return layout


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--chains", required=True, help="scan chain list of the stitch stage")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    check = Checker()

    margin = float(settings["core_margin"])
    halo = float(settings["macro_halo"])
    die = placed["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    middle_y = (core[1] + core[3]) / 2
    middle_x = (core[0] + core[2]) / 2
    tolerance = 0.05

    # starting utilization of cells and macros over the core
    area = 0.0
    for name, (master, _, _, _) in floorplan["components"].items():
        width, height = sizes[master]
        area += width * height
    with open(args.floorplan) as handle:
        text = handle.read()
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if match and match.group(1).replace("\\", "") not in floorplan["components"]:
            width, height = sizes[match.group(2)]
            area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    target = float(settings["core_utilization"])
    allowed = float(settings["core_utilization_tolerance"])
    print(f"starting utilization {utilization:.4f} of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core "
          f"({area:.1f} um2 of cells and macros)")
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {(die[2] - die[0]) * (die[3] - die[1]):.1f} um2")
    check.check(abs(utilization - target) <= allowed,
                f"starting utilization {utilization:.4f} is outside {target} +- {allowed}")

    # the outline is the fixed one of the settings
    for label, layout in (("floorplan", floorplan), ("placed", placed)):
        width, height = layout["die"][2] - layout["die"][0], layout["die"][3] - layout["die"][1]
        check.check(abs(width - (float(settings["core_width"]) + 2 * margin)) <= 1e-3
                    and abs(height - (float(settings["core_height"]) + 2 * margin)) <= 1e-3,
                    f"{label} die is {width:.3f} x {height:.3f} um, not the fixed outline")
    width, height = core[2] - core[0], core[3] - core[1]
    check.check(abs(width / height - float(settings["core_aspect"])) <= 0.02,
                f"core is {width:.2f} x {height:.2f} um, not {settings['core_aspect']}:1 wide")

    # macro rows, orientation and bank order
    banks = {}
    stores = {}
    macros = []
    for name, (master, x, y, orient) in placed["components"].items():
        bank = re.search(r"u_port([01])\.u_(pack|unpack)_queue\.u_bank([0-3])", name)
        store = re.search(r"u_port([01])\.u_(ob|ib)_boundary", name)
        if master == "fakeram_256x64" and bank:
            banks[(int(bank.group(1)), bank.group(2), int(bank.group(3)))] = (x, y, orient)
        elif master == "fakeram7_64x28" and store:
            stores[(int(store.group(1)), store.group(2))] = (x, y, orient)
        if master in ("fakeram_256x64", "fakeram7_64x28"):
            macros.append((name, master, x, y))
    check.check(len(banks) == 16, f"{len(banks)} packing and unpacking banks found, not 16")
    check.check(len(stores) == 4, f"{len(stores)} boundary stores found, not 4")
    bank_width, bank_height = sizes["fakeram_256x64"]
    for (port, queue, index), (x, y, orient) in sorted(banks.items()):
        label = f"u_port{port}.u_{queue}_queue.u_bank{index}"
        if port == 0:
            check.check(abs(y + bank_height - core[3]) <= tolerance, f"{label} is not flush with the north core edge")
            check.check(orient == "N", f"{label} is {orient}, not R0")
        else:
            check.check(abs(y - core[1]) <= tolerance, f"{label} is not flush with the south core edge")
            check.check(orient == "FS", f"{label} is {orient}, not MX")
    for port in (0, 1):
        order = [banks.get((port, queue, index), (None,))[0] for queue in ("pack", "unpack") for index in range(4)]
        if None not in order:
            check.check(order == sorted(order), f"port {port} banks are not packing 0-3 then unpacking 0-3 from west to east")
            check.check(abs(order[-1] + bank_width - core[2]) <= tolerance,
                        f"port {port} unpacking bank 3 is not flush with the east core edge")
    store_width, store_height = sizes["fakeram7_64x28"]
    for (port, path), (x, y, orient) in sorted(stores.items()):
        label = f"u_port{port}.u_{path}_boundary"
        centre_x, centre_y = x + store_width / 2, y + store_height / 2
        check.check((centre_x < middle_x) == (path == "ob"), f"{label} is in the wrong half of the band")
        check.check((centre_y > middle_y) == (port == 0), f"{label} is outside its port's half")
        check.check(orient == ("N" if port == 0 else "FS"), f"{label} is {orient}")

    # keep-outs: no cell within a macro's halo, and a soft blockage in front of every macro's pins
    keepouts = []
    for name, master, x, y in macros:
        w, h = sizes[master]
        keepouts.append((name, x - halo + 1e-3, y - halo + 1e-3, x + w + halo - 1e-3, y + h + halo - 1e-3))
    cells_by_column = defaultdict(list)
    for name, (master, x, y, orient) in placed["components"].items():
        if master in ("fakeram_256x64", "fakeram7_64x28"):
            continue
        w, h = sizes.get(master, (0.0, 0.0))
        cells_by_column[int(x // 20)].append((name, x, y, x + w, y + h))
    intruders = 0
    for name, x1, y1, x2, y2 in keepouts:
        for column in range(int(x1 // 20) - 1, int(x2 // 20) + 1):
            for cell, cx1, cy1, cx2, cy2 in cells_by_column.get(column, []):
                if cx1 < x2 and x1 < cx2 and cy1 < y2 and y1 < cy2:
                    intruders += 1
    check.check(intruders == 0, f"{intruders} cells lie within a macro halo")
    for name, master, x, y in macros:
        w, h = sizes[master]
        covered = any(abs(b[2] - (x - halo)) <= tolerance and b[1] <= y + tolerance and b[3] >= y + h - tolerance
                      for b in placed["blockages"])
        check.check(covered, f"{name} has no pin channel blockage on its west side")

    # pin sides, halves, layers and bus order
    max_layer = layer_number(settings["max_routing_layer"])
    check.check(max_layer is not None and max_layer <= 7, f"signals may route up to {settings['max_routing_layer']}")
    buses = defaultdict(list)
    for name, (layer, x, y) in placed["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        number = layer_number(layer)
        check.check(number is not None and 1 <= number <= 7, f"pin {name} is on {layer}")
        if name.startswith(("sw0_", "sw1_", "rst_sw_n")):
            side = "east"
        elif name.startswith(("lk0_", "lk1_", "clk_sw")):
            side = "west"
        elif name.startswith(("scan_", "test_mode")):
            side = "north"
        else:
            check.check(False, f"pin {name} has no side in the floorplan")
            continue
        at = {"east": abs(x - die[2]) <= 0.2, "west": abs(x - die[0]) <= 0.2, "north": abs(y - die[3]) <= 0.2}
        check.check(at[side], f"pin {name} is not on the {side} edge")
        if name.startswith(("sw0_", "lk0_")):
            check.check(y > middle_y, f"pin {name} is not in port 0's half")
        elif name.startswith(("sw1_", "lk1_")):
            check.check(y < middle_y, f"pin {name} is not in port 1's half")
        elif name in ("rst_sw_n", "clk_sw"):
            check.check(abs(y - middle_y) <= 1.0, f"pin {name} is not at the middle of its edge")
        bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if bus:
            buses[bus.group(1)].append((int(bus.group(2)), x if side == "north" else y))
    for bus, bits in buses.items():
        places = [place for _, place in sorted(bits)]
        check.check(places == sorted(places) or places == sorted(places, reverse=True),
                    f"bus {bus} is not in bit order along its edge")

    # scan chains: count, balance, halves, lockups where the tree changes, and their ends
    chains = defaultdict(list)
    with open(args.chains) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").replace("\\", "").split("\t")))
            chains[int(row["chain"])].append(row)
    expected = int(settings["scan_chains"])
    check.check(sorted(chains) == list(range(expected)), f"chains {sorted(chains)} are not 0 to {expected - 1}")
    lockup_cell = settings["scan_lockup_cell"]
    lengths = {}
    for chain, rows in chains.items():
        rows.sort(key=lambda row: int(row["position"]))
        flops = [row for row in rows if row["cell"] != lockup_cell]
        lengths[chain] = len(flops)
        for before, after in zip(rows, rows[1:]):
            if after["cell"] == lockup_cell:
                continue
            if before["cell"] == lockup_cell:
                continue
            check.check(before["clock_root"] == after["clock_root"],
                        f"chain {chain} passes from {before['instance']} to {after['instance']} between trees without a lockup latch")
        check.check(not re.search(r"u_rstgen|reset_sync", flops[-1]["instance"]),
                    f"chain {chain} ends on a synchronizer")
        heights = sorted(placed["components"][row["instance"]][2] for row in flops
                         if row["instance"] in placed["components"])
        check.check(len(heights) == len(flops), f"chain {chain} names flip-flops that the placed layout lacks")
        if heights:
            median = heights[len(heights) // 2]
            north = chain < expected // 2
            check.check((median > middle_y) == north,
                        f"chain {chain} lies in the wrong half ({median:.1f} um against the midline at {middle_y:.1f})")
    if lengths:
        check.check(max(lengths.values()) - min(lengths.values()) <= 1,
                    f"chain lengths run from {min(lengths.values())} to {max(lengths.values())}")

    print(f"{check.passes} passed, {len(check.failures)} failed")
    for failure in check.failures:
        print(f"FAIL {failure}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
