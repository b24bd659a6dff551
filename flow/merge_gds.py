# ----------------------------------------------------------------------------
# merge_gds.py : GDS of the routed DEF with cell and SRAM layouts
# ----------------------------------------------------------------------------
#
# Run in KLayout's batch mode:
#   klayout -zz -r flow/merge_gds.py -rd design=DEF -rd gds=OUT -rd platform=DIR -rd lefs="A B" -rd layouts="C D"

import sys

import klayout.db as db


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# Reader settings
# The platform's technology gives the layer map. LEFs and layouts are named
# with full paths, because the technology file looks for LEFs beside the
# DEF, and a DEF read from elsewhere would lose its vias with only a warning.
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"
config.lef_files = lefs.split()
config.macro_layout_files = layouts.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
config.create_other_layers = False
options.lefdef_config = config

# Design
layout = db.Layout()
layout.read(design, options)

tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells: {', '.join(cell.name for cell in tops)}")
top = tops[0]

# Every placed master must come with a layout of its own.
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).bbox().empty()})
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

vias = sum(1 for index in top.each_child_cell() if layout.cell(index).name.startswith("VIA_"))
print(f"merge_gds: top {top.name}, {top.child_instances()} instances, "
      f"{len(list(top.each_child_cell()))} child cells, {vias} via cells")

layout.write(gds)
