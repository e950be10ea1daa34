# ----------------------------------------------------------------------
# gds_image.py
# Picture of a level's GDS by region
# ----------------------------------------------------------------------
# Run as: klayout -z -rd gds=GDS -rd out=PNG -rd width=W -rd height=H
#   -rd lefs="MACRO.lef ..." [-rd blocks=CELL,...]
#   [-rd stripes=OFFSET,PITCH,PERIOD,TRACKS] -r flow/gds_image.py
# Cells are drawn as their placement boxes, not as their shapes. The
# kit's SRAM models have no GDS, so the macros are drawn from their LEF
# sizes. The level's own cells beside its blocks take the colour of
# their side.
import pya

# ----------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------
BACKGROUND   = 0xFFFFFF
LEVEL_CELLS  = (0x6E6E6E, 0xD0D0D0)
BLOCK_CELLS  = 0xB4B4B4
WEST_CELLS   = (0x2E7D32, 0xA5D6A7)
EAST_CELLS   = (0x1565C0, 0x90CAF9)
MACROS       = 0xF08C1E
MACRO_FRAME  = 0x8A4A00
STRIPES      = 0xD22DB4
BLOCK_FRAME  = 0x000000

# Cells without logic, drawn lighter at the level; a block's cells are
# drawn alike
FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
def parameter(name, default=""):
    return globals().get(name, default)


def lef_sizes(paths):
    sizes = {}
    for path in paths.split():
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    if not sizes:
        raise RuntimeError(f"no macro size in {paths}")
    return sizes


layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
sizes = lef_sizes(parameter("lefs"))
block_names = [name for name in parameter("blocks").split(",") if name]
blocks = [layout.cell(name) for name in block_names]
if None in blocks:
    raise RuntimeError(f"{gds} lacks one of the blocks {block_names}")
boundary = layout.find_layer(100, 0)
if boundary is None:
    raise RuntimeError(f"{gds} has no cell boundary layer 100/0")

# ----------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------
# A standard cell is a child with a boundary shape. Each group goes to a
# layer of its own in the cell that holds it, so that both instances of
# a block show it.
def cell_regions(cell):
    logic = pya.Region()
    fill = pya.Region()
    macros = pya.Region()
    for inst in cell.each_inst():
        child = layout.cell(inst.cell_index)
        if child.name in sizes:
            width, height = sizes[child.name]
            macros.insert(pya.DBox(0, 0, width, height).transformed(inst.dcplx_trans).to_itype(dbu))
        elif child.name.startswith(FILL_PREFIXES):
            fill.insert(inst.bbox())
        elif not child.shapes(boundary).is_empty():
            logic.insert(inst.bbox())
    return logic.merged(), fill.merged(), macros


drawn = {}
for name in ("block cells", "cells", "fill", "west", "west fill", "east", "east fill", "macros",
             "frames", "stripes", "west frame", "east frame"):
    drawn[name] = layout.layer(pya.LayerInfo(1000 + len(drawn), 0))


def insert(cell, name, shapes):
    cell.shapes(drawn[name]).insert(shapes)


for block in blocks:
    logic, fill, macros = cell_regions(block)
    insert(block, "block cells", logic + fill)
    insert(block, "macros", macros)

logic, fill, macros = cell_regions(top)
insert(top, "macros", macros)
if all(cell.shapes(drawn["macros"]).is_empty() for cell in blocks + [top]):
    raise RuntimeError(f"{gds} places none of the macros {sorted(sizes)}")
die = top.bbox()
if blocks:
    block_indexes = [block.cell_index() for block in blocks]
    block_boxes = [inst.bbox() for inst in top.each_inst() if inst.cell_index in block_indexes]
    sides = {"west": pya.Box(die.left, die.bottom, min(box.left for box in block_boxes), die.top),
             "east": pya.Box(max(box.right for box in block_boxes), die.bottom, die.right, die.top)}
    for side, box in sides.items():
        insert(top, side, logic & pya.Region(box))
        insert(top, f"{side} fill", fill & pya.Region(box))
        insert(top, f"{side} frame", box)
    for box in block_boxes:
        insert(top, "frames", box)
else:
    insert(top, "cells", logic)
    insert(top, "fill", fill)
insert(top, "frames", die)
print(f"{top.name}: {logic.count()} logic cell areas, {macros.count()} macros at the level, "
      f"{len(blocks)} block cells")

# Reserved stripes of PERIOD tracks from the die's origin, as far as
# whole stripes fit
if parameter("stripes"):
    offset, pitch, period, tracks = [float(value) for value in stripes.split(",")]
    count = int((die.width() * dbu - offset) / pitch) + 1
    first = 0
    while first + tracks <= count:
        left = first * pitch
        insert(top, "stripes", pya.DBox(left, die.bottom * dbu, left + tracks * pitch, die.top * dbu).to_itype(dbu))
        first += int(period)

# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------
view = pya.LayoutView()
view.set_config("background-color", f"#{BACKGROUND:06x}")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = top.name
view.max_hier()
view.clear_layers()


def show(layer_index, colour, frame=None, pattern=0, width=1):
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = pattern
    properties.transparent = pattern > 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(drawn["block cells"], BLOCK_CELLS)
show(drawn["fill"], LEVEL_CELLS[1])
show(drawn["cells"], LEVEL_CELLS[0])
for side, colours in (("west", WEST_CELLS), ("east", EAST_CELLS)):
    show(drawn[f"{side} fill"], colours[1])
    show(drawn[side], colours[0])
show(drawn["macros"], MACROS, MACRO_FRAME)
show(drawn["stripes"], STRIPES, pattern=9)
show(drawn["west frame"], WEST_CELLS[0], pattern=1, width=2)
show(drawn["east frame"], EAST_CELLS[0], pattern=1, width=2)
show(drawn["frames"], BLOCK_FRAME, pattern=1, width=2)

view.zoom_box(pya.DBox(die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu).enlarged(1.0, 1.0))
view.save_image(out, int(width), int(height))
