import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", nargs="*", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# the LEF files are named in full, so that no path in the technology file counts from the DEF
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# The cells of the LEF macros hold only their abstract views, which give way to the cells' own
# layout. Vias are cells too and stay as read.
macros = set()
for path in args.lef:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

library_cells = {}
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        library_cells.setdefault(cell.name, cell)

empty = []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    source = library_cells.get(cell.name)
    if source is None:
        empty.append(cell.name)
        continue
    cell.copy_tree(source)

unexpected = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
for name in empty:
    print(f"no layout for {name}, left empty")
if unexpected:
    sys.exit(f"cells without layout: {' '.join(unexpected)}")

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(args.out, save_options)
print(f"wrote {args.out}: top {top.name}, {len(library_cells)} library cells, {len(empty)} left empty")
