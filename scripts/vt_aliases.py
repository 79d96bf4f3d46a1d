#!/usr/bin/env python3
"""Write LVT and SLVT modules that stand for the kit's RVT cell models in netlist simulation."""

import argparse
import re
import sys

FLAVOURS = ("L", "SL")


def modules(path):
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
        name, ports, body = match.groups()
        ports = [port.strip() for port in (ports or "").split(",") if port.strip()]
        directions = {}
        for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:reg\s+|wire\s+)?([^;]+);", body, re.M):
            for port in names.split(","):
                directions[port.strip()] = direction
        missing = [port for port in ports if port not in directions]
        if missing:
            raise ValueError(f"{path}: {name} has ports without a direction: {missing}")
        yield name, ports, directions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+", help="the kit's RVT cell model files")
    args = parser.parse_args()

    seen = set()
    lines = ["`timescale 1ns/10ps", ""]
    try:
        for path in args.models:
            for name, ports, directions in modules(path):
                if name in seen:
                    continue
                seen.add(name)
                for flavour in FLAVOURS:
                    lines.append(f"module {name}_ASAP7_75t_{flavour} ({', '.join(ports)});")
                    for port in ports:
                        lines.append(f"  {directions[port]} {port};")
                    connections = ", ".join(f".{port}({port})" for port in ports)
                    lines.append(f"  {name}_ASAP7_75t_R rvt ({connections});")
                    lines.append("endmodule")
                    lines.append("")
    except (OSError, ValueError) as error:
        print(f"vt_aliases: {error}", file=sys.stderr)
        return 1
    if not seen:
        print("vt_aliases: no RVT cell models found", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"vt_aliases: {len(seen)} cells, {len(seen) * len(FLAVOURS)} modules in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
