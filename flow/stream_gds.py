import os
import re
import sys

import pya

# The kit has no layout for these, and they stay empty cells, black boxes
# for the decks.
EMPTY_ALLOWED = re.compile(r"^fake(ram|regfile)_")

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
config = options.lefdef_config

# The LEF files are given in full, because the .lyt names them relative to
# the DEF's folder and a DEF read from elsewhere would lose its vias.
config.lef_files = [tech_lef] + cell_lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = top.name

# CELL LAYOUTS
# Each LEF macro that the DEF placed is cleared of its abstract and takes the
# layout of the same name from the GDS files. Vias are cells too, and stay.
macros = set()
for lef in cell_lefs.split():
    with open(lef) as lines:
        for line in lines:
            found = re.match(r"^\s*MACRO\s+(\S+)", line)
            if found:
                macros.add(found.group(1))
used = set()
for instance in top.each_inst():
    if instance.cell.name in macros:
        used.add(instance.cell.name)
for name in used:
    layout.cell(name).clear()

# A block's GDS brings via cells named as the design's own. Where one holds
# other shapes, the block's copy is renamed after the block, since merging by
# name would replace the design's.
def shapes_of(cell):
    return sorted((cell.layout().get_info(index).to_s(), str(shape.bbox()))
                  for index in cell.layout().layer_indexes() for shape in cell.shapes(index).each())

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for number, gds in enumerate(cells.split()):
    incoming = pya.Layout()
    incoming.read(gds)
    renamed = []
    for cell in incoming.each_cell():
        if cell.name.startswith("VIA_") and layout.has_cell(cell.name):
            if shapes_of(cell) != shapes_of(layout.cell(cell.name)):
                renamed.append(cell)
    if renamed:
        block = incoming.top_cells()[0].name
        for cell in renamed:
            sys.stderr.write("stream: via %s of %s differs from the design's, kept as %s_%s\n"
                             % (cell.name, gds, block, cell.name))
            cell.name = "%s_%s" % (block, cell.name)
        renamed_gds = "%s.%d.gds" % (out, number)
        incoming.write(renamed_gds)
        layout.read(renamed_gds, merge)
        os.remove(renamed_gds)
    else:
        layout.read(gds, merge)

for cell in list(layout.top_cells()):
    if cell.name != design:
        cell.prune_cell()

missing = sorted(name for name in used
                 if layout.cell(name).is_empty() and not EMPTY_ALLOWED.match(name))
if missing:
    sys.stderr.write("stream: no layout for %d cells: %s\n" % (len(missing), " ".join(missing[:20])))
    sys.exit(1)

# CHECKS
# A DEF whose vias failed to resolve still reads, so the cuts of V2, which no
# cell layout holds, are counted and none stops the stream.
via_shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == 25 and info.datatype == 0:
        shapes = layout.begin_shapes(top, index)
        while not shapes.at_end():
            via_shapes += 1
            shapes.next()
if via_shapes == 0:
    sys.stderr.write("stream: the design has no via shapes; check the LEF paths\n")
    sys.exit(1)

# The GDS carries no dates, so that a stream of the same layout gives the
# same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print("stream: %s with %d instances, %d V2 cuts, written to %s"
      % (design, top.child_instances(), via_shapes, out))
