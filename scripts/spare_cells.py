#!/usr/bin/env python3
"""Spare-cell clusters of a layout and the distance from the standard cells to each spare kind."""

import argparse
import re
import sys

import numpy


def read_lefs(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                elif macro is not None and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro is not None and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, outputs


def read_connections(path, names):
    """The net on each pin of the named instances."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise ValueError(f"{path} has no nets")
    pins = {name: {} for name in names}
    for entry in section.group(1).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+ ROUTED")[0]):
            inst = inst.replace("\\", "")
            if inst in pins:
                pins[inst][pin] = net
    return pins


def read_placed(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        raise ValueError(f"{path} has no units or no components")
    units = float(units.group(1))
    entries = section.group(2).split(";")
    placed = []
    for entry in entries:
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            raise ValueError(f"{path}: unplaced or unparsed component: {entry[:80]!r}")
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise ValueError(f"{path}: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        placed.append((name.replace("\\", ""), master, int(x) / units + width / 2, int(y) / units + height / 2))
    if len(placed) != int(section.group(1)):
        raise ValueError(f"{path}: {len(placed)} components read of {section.group(1)}")
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--list", required=True, help="the spare stage's list: cluster, origin, x, y, instance, cell")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--figures-only", action="store_true",
                        help="print the distances of the free spares without judging them, for a layout whose fixes used spares")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="largest allowed distance (um, x plus y) from a standard cell to a spare of each kind")
    parser.add_argument("--max-distance-band", type=float, required=True,
                        help="the same for the standard cells of the band between the macro rows")
    parser.add_argument("--flop-limits", nargs=2, type=float, required=True, metavar=("BAND", "ALL"),
                        help="the two limits for spare flip-flops, which stand only by an ungated clock leaf")
    parser.add_argument("--row-macro", required=True, help="the macro whose rows bound the band")
    parser.add_argument("--physical", nargs="*", default=["TAPCELL*", "FILLER*", "DECAP*"])
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lef)
    placed = read_placed(args.def_path, sizes)
    by_name = {name: (master, x, y) for name, master, x, y in placed}

    clusters = {}
    with open(args.list) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["cluster", "origin", "x_um", "y_um", "instance", "cell"]:
            raise ValueError(f"{args.list}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{args.list}: unparsed line {line!r}")
            cluster, origin, _, _, name, cell = fields
            if name not in by_name or by_name[name][0] != cell:
                raise ValueError(f"{name} ({cell}) is listed but not placed in {args.def_path}")
            match = re.fullmatch(r"spare_\d+_([a-z]+?)(\d+)", name)
            if not match:
                raise ValueError(f"{name}: not a spare name")
            _, x, y = by_name[name]
            clusters.setdefault(int(cluster), {"origin": origin, "cells": []})["cells"].append((x, y))
    spare_names = {name for name in by_name if name.startswith("spare_")}
    listed = sum(len(cluster["cells"]) for cluster in clusters.values())
    if listed != len(spare_names):
        raise ValueError(f"{len(spare_names)} spare cells in the layout, {listed} in the list")

    # a spare is free while every input is on its cluster's tie net and its output is open
    connections = read_connections(args.def_path, spare_names)
    used = {}
    for name in sorted(spare_names):
        master = by_name[name][0]
        match = re.fullmatch(r"spare_\d+_([a-z]+?)(\d+)", name)
        if match.group(1) == "tie":
            continue
        pins = connections[name]
        inputs = {pin: net for pin, net in pins.items() if pin not in outputs[master] and pin != "CLK"}
        driven = [pin for pin in pins if pin in outputs[master]]
        if driven or any(not re.fullmatch(r"spare_\d+_low\d+", net) for net in inputs.values()):
            used[name] = pins
    for name, pins in used.items():
        print(f"used: {name} ({by_name[name][0]}) " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
    kinds = {}
    for name in spare_names - set(used):
        match = re.fullmatch(r"spare_\d+_([a-z]+?)(\d+)", name)
        if match.group(1) == "tie":
            continue
        kinds.setdefault(match.group(1), []).append(by_name[name][1:])

    # the band lies between the row of row macros below the core's middle and the row above it
    rows = [(y - sizes[master][1] / 2, y + sizes[master][1] / 2) for name, master, x, y in placed if master == args.row_macro]
    if not rows:
        raise ValueError(f"no {args.row_macro} in {args.def_path}")
    middle = (min(low for low, _ in rows) + max(high for _, high in rows)) / 2
    below = [high for low, high in rows if high <= middle]
    above = [low for low, high in rows if low >= middle]
    if not below or not above:
        raise ValueError(f"the {args.row_macro} macros do not form two rows")
    band = (max(below), min(above))

    physical = re.compile("|".join(pattern.replace("*", ".*") for pattern in args.physical))
    logic = numpy.array([(x, y) for name, master, x, y in placed
                         if not name.startswith("spare_") and not physical.fullmatch(master)
                         and master in sizes and sizes[master][1] < 1.0])
    if not len(logic):
        raise ValueError("no standard cells found")

    print(f"{'cluster':>7}  {'x_um':>7}  {'y_um':>7}  {'cells':>5}  origin")
    for index in sorted(clusters):
        cells = numpy.array(clusters[index]["cells"])
        x, y = cells.mean(axis=0)
        print(f"{index:>7}  {x:7.1f}  {y:7.1f}  {len(cells):>5}  {clusters[index]['origin']}")

    in_band = (logic[:, 1] > band[0]) & (logic[:, 1] < band[1])
    failures = 0
    print(f"\nband: y {band[0]:.1f} to {band[1]:.1f} um, {int(in_band.sum())} of {len(logic)} standard cells")
    print(f"\n{'kind':<6} {'free':>6}  {'band_um':>7}  {'limit':>5}  {'all_um':>7}  {'limit':>5}  {'furthest at x,y':>15}  verdict")
    for kind in sorted(kinds):
        spares = numpy.array(kinds[kind])
        nearest = numpy.full(len(logic), numpy.inf)
        for start in range(0, len(spares), 64):
            block = spares[start:start + 64]
            distance = (numpy.abs(logic[:, None, 0] - block[None, :, 0])
                        + numpy.abs(logic[:, None, 1] - block[None, :, 1])).min(axis=1)
            nearest = numpy.minimum(nearest, distance)
        worst = int(nearest.argmax())
        worst_band = float(nearest[in_band].max())
        limit_band, limit_all = args.max_distance_band, args.max_distance
        if kind == "flop":
            limit_band, limit_all = args.flop_limits
        verdict = "PASS" if nearest[worst] <= limit_all and worst_band <= limit_band else "FAIL"
        if args.figures_only:
            verdict = "-"
        failures += verdict == "FAIL"
        print(f"{kind:<6} {len(spares):>6}  {worst_band:7.1f}  {limit_band:5g}  {nearest[worst]:7.1f}  "
              f"{limit_all:5g}  {logic[worst][0]:7.1f},{logic[worst][1]:7.1f}  {verdict}")
    print(f"\nspare cells: {len(spare_names)} in {len(clusters)} clusters, {len(used)} used, "
          f"{len(logic)} standard cells measured against the free spares")
    if failures:
        print(f"spare cells: {failures} kinds lie further from a standard cell than the limits")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
