# Picture of the areas where the release 1.1 ECO placed its cells
# usage: DEF=... IMAGE=... PLATFORM_DIR=... openroad -python -exit scripts/picture_eco.py

import os

import klayout.db as kdb
import klayout.lay as lay
import odb

PIXELS_PER_UM = 8.0
MARGIN_UM = 6.0
STYLES = [
    ("fill", 0xF2F2F2, 0xD0D0D0),
    ("cell", 0xB8B8B8, 0x808080),
    ("register", 0x56B4E9, 0x1F6FA8),
    ("new", 0xD55E00, 0x802000),
    ("wire", 0xD55E00, 0xD55E00),
    ("text", 0x202020, 0x202020),
]
FILL_MASTERS = ("FILLER", "DECAP", "TAPCELL")

db = odb.dbDatabase.create()
with open(os.path.join(os.environ["PLATFORM_DIR"], "lef.txt")) as lefs:
    for lef in lefs.read().split():
        odb.read_lef(db, lef)
block = odb.read_def(db.getTech(), os.environ["DEF"]).getBlock()
dbu = block.getDbUnitsPerMicron()

layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("eco")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(STYLES)}


def box(shape):
    return kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def centre(inst):
    shape = inst.getBBox()
    return kdb.Point((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)


# new cells, the registers that drive them or that they feed, and a line
# from each driver to each of its loads among them
new = [inst for inst in block.getInsts() if inst.getName().startswith("eco1_")]
partners = set()
for inst in new:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isOutputSignal():
            others = [other.getInst() for other in net.getITerms() if not other.isOutputSignal()]
        else:
            others = [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
        for other_inst in others:
            top.shapes(layers["wire"]).insert(kdb.Path([centre(inst), centre(other_inst)], int(0.04 * dbu)))
            if not other_inst.getName().startswith("eco1_"):
                partners.add(other_inst.getName())

# Each group of new cells and their partners gets a picture of its own.
groups = []
for inst in new + [block.findInst(name) for name in sorted(partners)]:
    shape = box(inst.getBBox())
    for index, group in enumerate(groups):
        if group.enlarged(int(30 * dbu), int(30 * dbu)).overlaps(shape):
            groups[index] = group + shape
            break
    else:
        groups.append(shape)
frames = [group.enlarged(int(MARGIN_UM * dbu), int(MARGIN_UM * dbu)) for group in groups]

for inst in block.getInsts():
    shape = box(inst.getBBox())
    if not any(frame.overlaps(shape) for frame in frames):
        continue
    name = inst.getName()
    if name.startswith("eco1_"):
        kind = "new"
    elif name in partners:
        kind = "register"
    elif inst.getMaster().getName().startswith(FILL_MASTERS):
        kind = "fill"
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(shape)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, fill, frame in STYLES:
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layers[name])
    node.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

prefix = os.path.splitext(os.environ["IMAGE"])[0]
for number, frame in enumerate(frames, start=1):
    area = kdb.DBox(frame.left / dbu, frame.bottom / dbu, frame.right / dbu, frame.top / dbu)
    image = f"{prefix}_{number}.png"
    view.save_image_with_options(image, int(area.width() * PIXELS_PER_UM), int(area.height() * PIXELS_PER_UM),
                                 0, 1, 0, area, False)
    print(f"picture_eco: {image}, {area.left:.1f} to {area.right:.1f} um in x, {area.bottom:.1f} to {area.top:.1f} um in y")
print(f"picture_eco: {len(new)} new cells, {len(partners)} cells they connect to")
