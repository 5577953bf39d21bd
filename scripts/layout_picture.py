# ----------------------------------------------------------------------------
# layout_picture.py
# Picture of a placed or routed usrx database
# ----------------------------------------------------------------------------

# Runs inside OpenROAD, which reads the database, and draws with the KLayout
# Python module, since OpenROAD's own save_image needs a display:
#   openroad -python -exit scripts/layout_picture.py DATABASE PICTURE

import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

database_path, picture_path = sys.argv[1], sys.argv[2]
width_pixels = 1500

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()

layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell(block.getName())

# Drawing order and colors, background first
styles = [
    ("die",      0x404040, 0xffffff, 1),
    ("cell",     0x9a9aa4, 0x9a9aa4, 0),
    ("flop",     0x3c6ec8, 0x3c6ec8, 0),
    ("slvt",     0xdc3c3c, 0xdc3c3c, 0),
    ("clock",    0x00b0b0, 0x00b0b0, 0),
    ("macro",    0x28285a, 0x28285a, 0),
    ("reserved", 0xc08000, 0xf0c040, 5),
    ("pin",      0x00a000, 0x00a000, 0),
]
layers = {name: layout.layer(index + 1, 0) for index, (name, *_) in enumerate(styles)}


def add_box(kind, box):
    top.shapes(layers[kind]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))


die = block.getDieArea()
top.shapes(layers["die"]).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))

# Instances
for inst in block.getInsts():
    if inst.getPlacementStatus() == "NONE":
        continue
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        kind = "macro"
    elif master.getType() != "CORE":
        continue
    elif name.startswith("ICG") or inst.getName().startswith(("clkbuf", "delaybuf")):
        kind = "clock"
    elif name.endswith("_ASAP7_75t_SL"):
        kind = "slvt"
    elif name.startswith(("SDF", "DFF")):
        kind = "flop"
    else:
        kind = "cell"
    add_box(kind, inst.getBBox())

# M7 reservation
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
        add_box("reserved", box)

# Signal pins, widened to stay visible
grow = 3 * block.getDbUnitsPerMicron() // 4
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        top.shapes(layers["pin"]).insert(
            kdb.Box(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))

# Rendering
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, frame, fill, dither in styles:
    properties = klay.LayerPropertiesNode()
    properties.source = "%d/0@1" % (list(layers).index(name) + 1)
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

height_pixels = round(width_pixels * die.dy() / die.dx())
view.save_image(picture_path, width_pixels, height_pixels)
print("layout picture: %s, %d x %d pixels" % (picture_path, width_pixels, height_pixels))
