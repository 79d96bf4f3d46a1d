"""Delay and leakage of the buffers and hold cells in each threshold flavour, from the kit's Liberty.

Writes one row a cell: the late delay at the slow corner, the early delay at the fast and at the
slow corner, at an input slew and load typical of a hold chain, and the leakage at the slow corner.
The ECO 2 plan scales a cell's delay in the layout by these to foretell its delay in another flavour.
"""
import argparse
import bisect
import gzip
import re
import sys

FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
FAMILIES = ("HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2", "BUFx3", "BUFx4", "BUFx5", "BUFx6f")


def table_value(index_1, index_2, values, slew, load):
    """Bilinear reading of a delay table at one slew and load."""
    def position(axis, value):
        at = max(0, min(len(axis) - 2, bisect.bisect_left(axis, value) - 1))
        return at, (value - axis[at]) / (axis[at + 1] - axis[at])
    i, a = position(index_1, slew)
    j, b = position(index_2, load)
    return ((1 - a) * (1 - b) * values[i][j] + a * (1 - b) * values[i + 1][j]
            + (1 - a) * b * values[i][j + 1] + a * b * values[i + 1][j + 1])


def read_cells(path, slew, load):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = list(re.finditer(r"\n  cell\s*\(\s*\"?(\w+)\"?\s*\)", text))
    cells = {}
    for number, start in enumerate(starts):
        name = start.group(1)
        if not name.split("_ASAP7")[0] in FAMILIES:
            continue
        body = text[start.end():starts[number + 1].start() if number + 1 < len(starts) else len(text)]
        delays = []
        for kind in ("cell_rise", "cell_fall"):
            found = re.search(kind + r"\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                              r"\s*values\s*\((.*?)\)\s*;", body, re.S)
            if not found:
                raise ValueError(f"{path}: no {kind} table for {name}")
            index_1 = [float(value) for value in found.group(1).split(",")]
            index_2 = [float(value) for value in found.group(2).split(",")]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", found.group(3))]
            delays.append(table_value(index_1, index_2, rows, slew, load))
        leakage = [float(value) for value in re.findall(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([\d.eE+-]+)", body)]
        if not leakage:
            raise ValueError(f"{path}: no leakage for {name}")
        cells[name] = (max(delays), min(delays), max(leakage))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--slew-slow", type=float, default=30.0)
    parser.add_argument("--slew-fast", type=float, default=15.0)
    parser.add_argument("--load", type=float, default=0.8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rows = []
    try:
        for library, flavour in FLAVOURS.items():
            slow = read_cells(f"{args.lib_dir}/asap7sc7p5t_INVBUF_{library}_SS_nldm_220122.lib.gz", args.slew_slow, args.load)
            fast = read_cells(f"{args.lib_dir}/asap7sc7p5t_INVBUF_{library}_FF_nldm_220122.lib.gz", args.slew_fast, args.load)
            for name in sorted(slow):
                late_slow, early_slow, leakage = slow[name]
                rows.append((name, name.split("_ASAP7")[0], flavour, late_slow, fast[name][1], early_slow, leakage))
    except (OSError, ValueError, KeyError) as error:
        print(f"cannot read the flavours: {error}")
        return 2
    if len(rows) != len(FAMILIES) * len(FLAVOURS):
        print(f"cannot read the flavours: {len(rows)} cells found, {len(FAMILIES) * len(FLAVOURS)} expected")
        return 2
    with open(args.out, "w") as handle:
        handle.write("cell\tfamily\tflavour\tlate_slow_ps\tearly_fast_ps\tearly_slow_ps\tleakage_slow\n")
        for row in rows:
            handle.write("\t".join([row[0], row[1], row[2]] + [f"{value:.3f}" for value in row[3:]]) + "\n")
    print(f"flavours: {len(rows)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
