# usage: klayout -zz -rd def=DEF -rd tech=LYT -rd lefs="LEF.." -rd cells="GDS.." -rd empty=REGEX -rd out=GDS -r flow/merge_gds.py
import re
import sys

import pya


# the layout tool ends with status 0 on sys.exit(message), so every stop names its status
def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def argument(name):
    value = globals().get(name)
    if not value:
        fail(f"-rd {name}= is missing")
    return value


def_file = argument("def")
out_file = argument("out")
lef_files = argument("lefs").split()
cell_files = argument("cells").split()
allowed_empty = re.compile(argument("empty"))

# the technology's own lef path is relative, so the full list is given here
technology = pya.Technology()
technology.load(argument("tech"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{def_file} gives {len(tops)} top cells")
top = tops[0]

# the kit's cell layouts replace the lef abstracts
library = pya.Layout()
for path in cell_files:
    library.read(path)
if abs(library.dbu - layout.dbu) > 1e-9:
    fail(f"cell layouts use a database unit of {library.dbu}, the design {layout.dbu}")

# cells of the lef macros; the other children of the top are vias
macros = set()
for path in lef_files:
    for line in open(path):
        words = line.split()
        if len(words) > 1 and words[0] == "MACRO":
            macros.add(words[1])

replaced = 0
abstract = []
missing = []
for cell_index in list(top.each_child_cell()):
    cell = layout.cell(cell_index)
    if cell.name not in macros:
        continue
    source = library.cell(cell.name)
    if source is None:
        if allowed_empty.match(cell.name):
            abstract.append(cell.name)
        else:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

layout.cleanup()
layout.write(out_file)
print(f"merge_gds: {top.name} with {replaced} cell layouts from {len(cell_files)} files,"
      f" lef abstracts kept for {' '.join(sorted(abstract)) or 'none'}, written to {out_file}")
