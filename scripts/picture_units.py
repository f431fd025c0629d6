# Layout picture of a DEF with the cells shaded by unit
# usage: DEF=... IMAGE=... PLATFORM_DIR=... openroad -python -exit scripts/picture_units.py

import collections
import os

import klayout.db as kdb
import klayout.lay as lay
import odb

# unit, legend text and colour, in the order of the data flow
UNITS = [
    ("u_ingress", "ingress", 0xE69F00),
    ("u_stream_lookup", "stream lookup", 0xF0E442),
    ("u_region_check", "region check and lanes", 0x009E73),
    ("u_delivery", "delivery: buffer, queues, egress", 0x56B4E9),
    ("u_fault_log", "fault log", 0xD55E00),
    ("u_config", "configuration (AXI4-Lite)", 0xCC79A7),
]
OTHER_COLOUR = 0xB0B0B0
SRAM_FRAME = 0x202020
PIN_COLOUR = 0x404040
STRAP_COLOUR = 0xD4D4D4
SPARE_COLOUR = 0xE8001C
# Spare cell groups (release 2.1) are drawn as a square of this size around
# their cells, because a group is only a few microns wide.
SPARE_MARK_UM = 5.0
TEXT_COLOUR = 0x202020

# nets with more loads than this (resets, scan enable, clock gate enables)
# pass no unit on
FANOUT_LIMIT = 24

PIXELS_PER_UM = 2.0
PIN_LENGTH = 3.0

db = odb.dbDatabase.create()
with open(os.path.join(os.environ["PLATFORM_DIR"], "lef.txt")) as lefs:
    for lef in lefs.read().split():
        odb.read_lef(db, lef)
block = odb.read_def(db.getTech(), os.environ["DEF"]).getBlock()
dbu = block.getDbUnitsPerMicron()

instances = [inst for inst in block.getInsts()
             if not inst.getMaster().isFiller() and inst.getMaster().getType() != "CORE_WELLTAP"]
by_name = {inst.getName(): inst for inst in instances}
unit_names = [unit for unit, _, _ in UNITS]


def unit_of(name):
    """Unit named by the first level of an instance name, as registers and SRAMs keep it."""
    first = name.split(".")[0]
    for unit in unit_names:
        if first == unit or first.startswith(unit + "_"):
            return unit
    return None


# Synthesis keeps unit names only on registers and SRAMs. Every other cell
# takes the unit that most of its nearest named neighbours belong to,
# spreading out from the registers one cell a step over the signal nets.
unit = {}
for inst in instances:
    found = unit_of(inst.getName())
    if found:
        unit[inst.getName()] = found
frontier = [by_name[name] for name in unit]
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for inst in frontier:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            neighbours = net.getITerms()
            if len(neighbours) > FANOUT_LIMIT:
                continue
            for other in neighbours:
                name = other.getInst().getName()
                if name in by_name and name not in unit:
                    votes[name][unit[inst.getName()]] += 1
    for name, count in votes.items():
        unit[name] = count.most_common(1)[0][0]
    frontier = [by_name[name] for name in votes]

# drawing, one layer a kind
layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("impu_units")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
    return layers[name]


def box(inst_box):
    return kdb.Box(inst_box.xMin(), inst_box.yMin(), inst_box.xMax(), inst_box.yMax())


spare_groups = collections.defaultdict(list)
for inst in instances:
    if inst.getMaster().isBlock():
        top.shapes(layer("sram_" + (unit_of(inst.getName()) or "other"))).insert(box(inst.getBBox()))
    elif inst.getName().startswith("spare_"):
        spare_groups[inst.getName().rsplit("_", 1)[0]].append(inst.getBBox())
    else:
        top.shapes(layer(unit.get(inst.getName(), "other"))).insert(box(inst.getBBox()))
mark = int(SPARE_MARK_UM * dbu / 2)
for boxes in spare_groups.values():
    x = (min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) // 2
    y = (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) // 2
    top.shapes(layer("spare")).insert(kdb.Box(x - mark, y - mark, x + mark, y + mark))

for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == "M7":
                top.shapes(layer("strap")).insert(box(wire))

die = block.getDieArea()
top.shapes(layer("die")).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
reach = int(PIN_LENGTH * dbu)
half = int(0.3 * dbu)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        pin = bpin.getBBox()
        x = (pin.xMin() + pin.xMax()) // 2
        y = (pin.yMin() + pin.yMax()) // 2
        if pin.xMin() <= die.xMin():
            mark = kdb.Box(die.xMin() - reach, y - half, die.xMin(), y + half)
        elif pin.xMax() >= die.xMax():
            mark = kdb.Box(die.xMax(), y - half, die.xMax() + reach, y + half)
        elif pin.yMin() <= die.yMin():
            mark = kdb.Box(x - half, die.yMin() - reach, x + half, die.yMin())
        else:
            mark = kdb.Box(x - half, die.yMax(), x + half, die.yMax() + reach)
        top.shapes(layer("pin")).insert(mark)

# text as polygons, so that it scales with the picture
text_generator = kdb.TextGenerator.default_generator()


def text(string, x_um, y_um, height_um, vertical=False, centred=False):
    region = text_generator.text(string, layout.dbu, height_um / text_generator.dheight())
    if centred:
        region.move(-region.bbox().width() // 2, 0)
    rotation = kdb.Trans.R90 if vertical else kdb.Trans.R0
    top.shapes(layer("text")).insert(region.transformed(kdb.Trans(rotation, int(x_um * dbu), int(y_um * dbu))))


width = die.dx() / dbu
height = die.dy() / dbu
text("rx (ingress)", -PIN_LENGTH - 1.5, height / 2 - 20, 5, vertical=True)
text("tx (egress)", width + PIN_LENGTH + 7.5, height / 2 - 20, 5, vertical=True)
text("cfg", width - 15, height + PIN_LENGTH + 1.5, 5, centred=True)
text("clocks, resets, scan", 2, -PIN_LENGTH - 7, 5)

# The lane channels are the wide gaps between the region tables' columns.
columns = sorted({(inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in instances
                  if inst.getMaster().getName() == "fakeram7_64x256"})
for (_, left), (right, _) in zip(columns, columns[1:]):
    if right - left > 20 * dbu:
        text("lane channel", (left + right) / 2 / dbu, height + PIN_LENGTH + 1.5, 5, centred=True)

# payload direction, along the south edge
arrow_y = -PIN_LENGTH - 5
arrow = [(90, -0.4), (176, -0.4), (176, -2), (182, 0), (176, 2), (176, 0.4), (90, 0.4)]
top.shapes(layer("text")).insert(kdb.DPolygon([kdb.DPoint(x, arrow_y + y) for x, y in arrow]))
text("payload", 136, arrow_y - 8, 4.5, centred=True)

# legend beside the east edge
legend_x = width + 20
swatch = 6.0
entries = [(name, label, kdb.DBox(0, 0, swatch, swatch)) for name, label, _ in UNITS]
entries += [
    ("other", "clock tree and unassigned", kdb.DBox(0, 0, swatch, swatch)),
    ("sram_other", "SRAM, tinted by unit", kdb.DBox(0, 0, swatch, swatch)),
    ("strap", "M7 supply straps", kdb.DBox(0, 2.5, swatch, 3.5)),
    ("pin", "pins", kdb.DBox(0, 2.7, PIN_LENGTH, 3.3)),
]
if spare_groups:
    entries.append(("spare", "spare cell groups", kdb.DBox(0.5, 0.5, swatch - 0.5, swatch - 0.5)))
for index, (name, label, sample) in enumerate(entries):
    y = height - 8 - index * 10
    top.shapes(layer(name)).insert(sample.moved(legend_x, y))
    text(label, legend_x + swatch + 3, y + 0.5, 4.5)


def tint(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    mixed = [int(value + (255 - value) * share) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# Each layer is drawn over the ones before it. The straps lie over the
# SRAMs and under the cells, so they show in the gaps between cells.
styles = [("die", 0xFFFFFF, 0x000000, 1)]
for name, _, colour in UNITS:
    styles.append(("sram_" + name, tint(colour, 0.6), SRAM_FRAME, 0))
styles.append(("sram_other", 0xE0E0E0, SRAM_FRAME, 0))
styles.append(("strap", STRAP_COLOUR, STRAP_COLOUR, 0))
styles.append(("other", OTHER_COLOUR, OTHER_COLOUR, 0))
for name, _, colour in UNITS:
    styles.append((name, colour, colour, 0))
styles += [("spare", SPARE_COLOUR, 0x000000, 0), ("pin", PIN_COLOUR, PIN_COLOUR, 0),
           ("text", TEXT_COLOUR, TEXT_COLOUR, 0)]
for name, fill, frame, pattern in styles:
    if name not in layers:
        continue
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layers[name])
    node.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 1 if name.startswith("sram") or name in ("die", "spare") else 0
    view.insert_layer(view.end_layers(), node)

frame = top.dbbox().enlarged(4, 4)
view.save_image_with_options(os.environ["IMAGE"], int(frame.width() * PIXELS_PER_UM), int(frame.height() * PIXELS_PER_UM),
                             0, 1, 0, frame, False)
print(f"picture_units: {len(unit)} of {len(instances)} cells by unit, {len(spare_groups)} spare groups marked, "
      f"{os.environ['IMAGE']}")
