#!/usr/bin/env python3
"""Draws the core, macros, standard cells and spare cells of a DEF as an SVG picture."""

import argparse
import re


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == macro:
                    macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    with open(args.def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    scale = args.width / (die[2] - die[0])
    height = (die[3] - die[1]) * scale

    def box(x, y, width, tall, colour):
        return (f'<rect x="{x * scale:.2f}" y="{height - (y + tall) * scale:.2f}" '
                f'width="{max(width * scale, 0.6):.2f}" height="{max(tall * scale, 0.6):.2f}" fill="{colour}"/>')

    cells = []
    macros = []
    spares = []
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        if master not in sizes or re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        width, tall = sizes[master]
        shape = (int(x) / units, int(y) / units, width, tall)
        if tall > 1.0:
            macros.append(shape)
        elif name.startswith("spare_"):
            spares.append(shape)
        else:
            cells.append(shape)

    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height:.0f}">',
             f'<rect x="0" y="0" width="{args.width}" height="{height:.0f}" fill="white" stroke="black"/>']
    lines += [box(*shape, "#c8c8c8") for shape in cells]
    lines += [box(*shape, "#5078a0") for shape in macros]
    lines += [box(shape[0] - 0.4, shape[1] - 0.4, shape[2] + 0.8, shape[3] + 0.8, "#d00000") for shape in spares]
    lines.append("</svg>")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(cells)} standard cells, {len(macros)} macros, {len(spares)} spare cells drawn")


if __name__ == "__main__":
    main()
