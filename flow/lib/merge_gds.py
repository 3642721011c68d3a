# run as: klayout -zz -r flow/lib/merge_gds.py -rd lyt=LYT -rd def_file=DEF -rd gds=OUT -rd lefs="LEF ..." -rd cells="GDS ..." -rd empty=REGEX
import re
import sys

import pya

tech = pya.Technology.create_technology("asap7_merge")
tech.load(lyt)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the kit's drawn cells replace the outlines that LEF gave
libraries = []
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

missing = []
allowed = re.compile(empty)
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or cell.is_proxy():
        continue
    source = None
    for library in libraries:
        if library.has_cell(cell.name):
            source = library.cell(cell.name)
            break
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
    elif allowed.fullmatch(cell.name):
        cell.clear()
    elif not cell.is_leaf() or cell.bbox().empty() is False:
        missing.append(cell.name)

if missing:
    print("merge_gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(gds)
print(f"merge_gds: wrote {gds} with top cell {top.name}")
