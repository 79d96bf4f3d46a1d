#!/usr/bin/env python3
"""Threshold mix, hold-buffer area, utilization and instance kinds of a layout stage."""

import argparse
import fnmatch
import re
import sys

PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}


class Report:
    def __init__(self, stage):
        self.stage = stage
        self.failures = 0

    def line(self, name, value, unit, limit, verdict):
        if verdict == "FAIL":
            self.failures += 1
        print(f"{self.stage:<12} {name:<44} {value:9.2f} {unit:<3} {limit:<18} {verdict}")

    def at_most(self, name, value, unit, limit, strict=False):
        passed = value < limit if strict else value <= limit
        self.line(name, value, unit, f"limit {'<' if strict else '<='} {limit:g}", "PASS" if passed else "FAIL")


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], {"class": "", "size": None})
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "END" and len(words) == 2:
                    macro = None
                    site = None
                elif macro is not None and words[0] == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        macro["size"] = size
                    elif site is not None:
                        sites[site] = size
    return masters, sites


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        raise ValueError(f"{path} has no units or no components")
    units = float(units.group(1))
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not components or not rows:
        raise ValueError(f"{path} has no components or no rows")
    return units, [(name.replace("\\", ""), master) for name, master in components], rows


def core_area(units, rows, sites):
    """The core is the box around every row, since rows are only cut around macros."""
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = sites[site]
        x, y = int(x) / units, int(y) / units
        x_low, y_low = min(x_low, x), min(y_low, y)
        x_high = max(x_high, x + max(int(count_x) - 1, 0) * int(step_x) / units + width)
        y_high = max(y_high, y + max(int(count_y) - 1, 0) * int(step_y) / units + height)
    return (x_high - x_low) * (y_high - y_low)


def area_of(masters, master):
    if master not in masters or masters[master]["size"] is None:
        raise ValueError(f"no LEF size for {master}")
    width, height = masters[master]["size"]
    return width * height


def placed_area(components, masters):
    """Cell and macro area, fill and spacers aside."""
    total = 0.0
    for _, master in components:
        kind = masters.get(master, {}).get("class", "")
        if kind.split()[-1:] == ["SPACER"]:
            continue
        total += area_of(masters, master)
    return total


# cells that the layout adds, by the names that the flow's steps give them
ADDED_KINDS = [
    ("spare cells and their ties", ["spare_*"]),
    ("scan lockup latches", ["scan_lockup_*"]),
    ("clock tree buffers", ["clkbuf_*", "pclk*_tree_*", "*.u_macro_clock_feed", "*.u_macro_clock_buffer",
                            "*_clock_inverter", "eco1_u_port*_spare*", "eco1_feed_*", "eco1_delay_*"]),
    ("scan enable and chain buffers", ["eco1_scan_*"]),
    ("port buffers", ["input*", "output*"]),
    ("repair buffers and ties", ["rebuffer*", "load_slew*", "remap*", "split*", "wire*", "max_length*",
                                 "*$_DFF_*_[0-9]*", "*$_SDFF*_[0-9]*"]),
]


def read_netlist_instances(path):
    """Instance names of a flat structural netlist."""
    with open(path) as handle:
        text = handle.read()
    names = re.findall(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M)
    names = {name.lstrip("\\") for name in names} - {"module"}
    if not names:
        raise ValueError(f"{path} has no instances")
    return names


def read_added_cells(path):
    """Cells that an ECO's netlist change adds, from its list of changes."""
    added = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["change", "cell"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2:
                raise ValueError(f"{path}: unparsed line {line!r}")
            if fields[0] == "added":
                added.add(fields[1].replace("\\", ""))
    if not added:
        raise ValueError(f"{path} lists no added cells")
    return added


def instance_kinds(components, masters, synthesized, hold_names, hold_pattern):
    """Count the placed instances by what put them there."""
    kinds = {}
    for name, master in components:
        kind = masters.get(master, {}).get("class", "")
        classes = set(kind.split()[1:])
        if kind.startswith("BLOCK"):
            label = "macros"
        elif "SPACER" in classes or master.startswith(("FILLER", "DECAP")):
            continue
        elif classes & PHYSICAL_CLASSES:
            label = "taps"
        elif (name in hold_names) if hold_names is not None else fnmatch.fnmatchcase(name, hold_pattern):
            label = "hold and delay cells"
        elif name in synthesized:
            sequential = master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))
            if master.startswith("SDF"):
                label = "synthesized registers, as scan flip-flops"
            elif sequential:
                label = "synthesized registers, not scanned"
            else:
                label = "synthesized logic"
        else:
            label = next((kind_name for kind_name, patterns in ADDED_KINDS
                          if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), "other added cells")
        kinds[label] = kinds.get(label, 0) + 1
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the stage")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-pattern", default="hold*",
                        help="instance names that the hold repair gives its buffers")
    parser.add_argument("--hold-list", help="hold-buffer instance names in the first column, header 'instance'")
    parser.add_argument("--start-utilization", type=float, default=0.54)
    parser.add_argument("--netlist-changes",
                        help="an ECO's list of netlist changes; the cells that it adds are the patched "
                             "netlist's, under the names that the netlist update gave them")
    parser.add_argument("--netlist", nargs="+",
                        help="synthesized netlists, to split the instances by kind: the released one and, "
                             "for an ECO, the patched one, whose cells the ECO adds")
    args = parser.parse_args()
    report = Report(args.stage)

    try:
        masters, sites = read_lefs(args.lef)
        units, components, rows = read_def(args.layout)
        start_units, start_components, start_rows = read_def(args.floorplan)
        hold_names = None
        if args.hold_list:
            with open(args.hold_list) as handle:
                listed = [line.split() for line in handle if line.strip()]
            hold_names = {row[0].replace("\\", "") for row in listed if row[0] != "instance"}

        logic_cells = 0
        slvt_cells = 0
        cell_area = 0.0
        hold_area = 0.0
        hold_count = 0
        for name, master in components:
            kind = masters.get(master, {}).get("class", "")
            if kind.startswith("BLOCK") or set(kind.split()[1:]) & PHYSICAL_CLASSES:
                continue
            area = area_of(masters, master)
            logic_cells += 1
            cell_area += area
            if master.endswith("_ASAP7_75t_SL"):
                slvt_cells += 1
            held = name in hold_names if hold_names is not None else fnmatch.fnmatchcase(name, args.hold_pattern)
            if held:
                hold_count += 1
                hold_area += area
        if logic_cells == 0:
            raise ValueError(f"{args.layout} has no logic cells")

        kinds = None
        if args.netlist:
            synthesized = set().union(*(read_netlist_instances(path) for path in args.netlist))
            if args.netlist_changes:
                synthesized |= read_added_cells(args.netlist_changes)
            kinds = instance_kinds(components, masters, synthesized, hold_names, args.hold_pattern)

        start = placed_area(start_components, masters) / core_area(start_units, start_rows, sites)
        final = placed_area(components, masters) / core_area(units, rows, sites)
    except (OSError, ValueError, KeyError) as error:
        print(f"{args.stage}: cannot measure: {error}")
        return 2

    source = f"list {args.hold_list}" if hold_names is not None else f"names {args.hold_pattern}"
    print(f"{args.stage}: {logic_cells} cells without taps and fill, {hold_count} hold buffers by {source}")
    if hold_names is not None and hold_count != len(hold_names):
        print(f"{args.stage}: note: {len(hold_names) - hold_count} listed hold buffers are no longer in the layout")
    report.at_most("SLVT share of cells", 100.0 * slvt_cells / logic_cells, "%", 25)
    report.at_most("hold-buffer share of cell area", 100.0 * hold_area / cell_area, "%", 10, strict=True)
    start_verdict = "PASS" if abs(start - args.start_utilization) <= 0.005 else "FAIL"
    report.line("starting utilization", 100.0 * start, "%",
                f"target {100 * args.start_utilization:g} +-0.5", start_verdict)
    report.line("utilization", 100.0 * final, "%", "no limit", "INFO")
    if kinds is not None:
        order = ["synthesized logic", "synthesized registers, as scan flip-flops", "synthesized registers, not scanned",
                 "scan lockup latches", "clock tree buffers", "scan enable and chain buffers",
                 "hold and delay cells", "port buffers",
                 "repair buffers and ties", "spare cells and their ties", "other added cells", "taps", "macros"]
        for label in order:
            print(f"{args.stage:<12} {'instances: ' + label:<56} {kinds.get(label, 0):9d}")
        print(f"{args.stage:<12} {'instances: all, fill aside':<56} {sum(kinds.values()):9d}")
    print(f"{args.stage}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
