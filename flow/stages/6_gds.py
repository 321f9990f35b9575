# GDS of the final DEF, streamed by KLayout with the platform's layer map.
# Cells come from the kit's GDS and stay instances; the SRAM macros, which
# have no GDS, keep their LEF pins.
# Variables (klayout -rd): design, out, tech, lefs, gds
import sys

import pya


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


# layer map and views
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The technology file names its LEF relative to the DEF's folder; name every
# LEF here instead, or the vias are lost with a warning only.
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

cell_layouts = []
for path in gds.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
lefdef.macro_layouts = cell_layouts

# design
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
if top is None:
    fail(f"no top cell in {design}")

# cells left without a drawing; vias are drawn from the LEF
drawn = set()
for cell_layout in cell_layouts:
    drawn.update(cell.name for cell in cell_layout.each_cell())
children = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in children - drawn if not name.startswith("VIA_"))
allowed = [name for name in missing if name.startswith(("fakeram", "fakeregfile"))]
unexpected = sorted(set(missing) - set(allowed))
if unexpected:
    fail(f"cells without GDS: {' '.join(unexpected)}")
print(f"gds: {len(drawn)} cells from the kit's GDS; LEF views only: {' '.join(allowed)}")

# No write time in the library and cell headers: two streams of one DEF
# are then equal byte for byte, so that a released GDS can be named by its
# sha256.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"gds: wrote {out}")
