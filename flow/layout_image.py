# ============================================================================
# layout_image.py : PNG of the routed layout by RTL unit
# ============================================================================

# Run as: UCF_ODB=final.odb UCF_PNG=layout.png [UCF_SMALL_PNG=small.png] openroad -python -no_init -exit flow/layout_image.py

import collections
import os
import re

import odb
import klayout.db as kdb
import klayout.lay as klay

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["UCF_ODB"])
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# Colours
units = {
    "u_fill_path.window": 0x1f77b4,
    "u_fill_path.pack":   0x17becf,
    "u_fill_queue":       0xff7f0e,
    "u_lookup":           0x2ca02c,
    "u_replace":          0xd62728,
    "u_counters":         0x8c564b,
    "u_apb":              0xe377c2,
    "top level":          0x8f8f8f,
    "hold buffers":       0x9467bd,
    "repair buffers":     0xbcbd22,
    "spare cells":        0x00c000,
    "clock tree":         0x000000,
}
buffers = ("hold buffers", "repair buffers")
logic = [unit for unit in units if unit not in buffers and unit not in ("clock tree", "spare cells")]
macro_kinds = {
    "fakeram_256x128":   "data",
    "fakeram_256x64":    "tag",
    "fakeregfile_64x64": "fill queue",
}

# Class of a cell or net by its name
def class_of(name):
    first = name.split(".")[0]
    if name.startswith("spare_"):
        return "spare cells"
    if re.match(r"u_\w+_gate($|_u_gate_clone)", first) or re.match(r"(clkbuf|clkload|clock_delay|clock_late|eco_clock_repeat|delaybuf)", name):
        return "clock tree"
    if re.match(r"hold\d", name):
        return "hold buffers"
    if re.match(r"(place|input|output|wire|load_slew|enable_buffer|rebuffer|split)\d", name):
        return "repair buffers"
    for unit in logic:
        if name.startswith(unit + "."):
            return unit
    if re.match(r"_\d+_$", name) or first in ("u_fill_path", "u_fill_write", "u_data_array", "u_tag_array"):
        return None
    return "top level"

# Cells and macros
classes = {}
boxes = {}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
        classes[inst.getId()] = class_of(inst.getName())
        boxes[inst.getId()] = inst.getBBox()

# Netlist graph
# Scan, clock and wide control nets would tie every unit together, so only
# functional pins on nets of modest fanout count as connections.
labels = {cell: unit for cell, unit in classes.items() if unit in logic}
drivers = collections.defaultdict(set)
loads = collections.defaultdict(set)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    terms = [term for term in net.getITerms() if term.getInst().getId() in classes]
    if len(terms) > 64:
        continue
    sources = [term.getInst().getId() for term in terms if term.isOutputSignal()]
    sinks = [term.getInst().getId() for term in terms
             if term.isInputSignal() and term.getMTerm().getName() not in ("SI", "SE")]
    net_class = class_of(net.getName())
    for source in sources:
        loads[source].update(sinks)
        for sink in sinks:
            drivers[sink].add(source)
        if classes[source] is None and net_class in logic and net.getName().startswith("u_"):
            labels[source] = net_class

# Unit of unnamed logic
# Synthesis flattens the combinational cells to numbered names, so each one
# takes the unit of the cells it drives, or failing that of its drivers.
# Buffers pass the unit through and keep their own colour.
for graph in (drivers, loads):
    frontier = list(labels)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for neighbour in graph[cell]:
                if neighbour not in labels and classes[neighbour] in (None,) + buffers:
                    votes[neighbour][labels[cell]] += 1
        for cell, count in votes.items():
            labels[cell] = count.most_common(1)[0][0]
        frontier = list(votes)
for cell, unit in classes.items():
    if unit is None:
        classes[cell] = labels.get(cell, "top level")

# Layers
layout = kdb.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("ucf")
styles = [(unit, colour, 1) for unit, colour in units.items()]
styles += [("macro", 0xececec, 1), ("frame", 0x404040, 1), ("leaf routing", 0x303030, 1),
           ("trunk routing", 0x000000, 2), ("label", 0xffffff, 1)]
layer_of = {key: layout.layer(index + 1, 0) for index, (key, colour, width) in enumerate(styles)}

# Standard cells
# A spare cell is drawn 1.5 um larger on every side, or its cluster would
# be a few pixels wide
spare_margin = int(1.5 * micron)
for cell, unit in classes.items():
    box = boxes[cell]
    margin = spare_margin if unit == "spare cells" else 0
    top.shapes(layer_of[unit]).insert(kdb.Box(box.xMin() - margin, box.yMin() - margin,
                                              box.xMax() + margin, box.yMax() + margin))

# Macros
for inst in macros:
    box = inst.getBBox()
    shape = kdb.DBox(box.xMin(), box.yMin(), box.xMax(), box.yMax()) * layout.dbu
    kind = macro_kinds[inst.getMaster().getName()]
    top.shapes(layer_of["macro"]).insert(shape)
    top.shapes(layer_of["frame"]).insert(kdb.DPath([shape.p1, kdb.DPoint(shape.right, shape.bottom), shape.p2,
                                                    kdb.DPoint(shape.left, shape.top), shape.p1], 0.3))
    rotation = kdb.DTrans.R90 if shape.width() < 12 else kdb.DTrans.R0
    label = kdb.DText(kind, kdb.DTrans(rotation, shape.center().x, shape.center().y), 3.6 if kind != "fill queue" else 2.8, 2)
    label.halign = kdb.HAlign.HAlignCenter
    label.valign = kdb.VAlign.VAlignCenter
    top.shapes(layer_of["label"]).insert(label)

# Die outline
die = block.getDieArea()
die_box = kdb.DBox(die.xMin(), die.yMin(), die.xMax(), die.yMax()) * layout.dbu
top.shapes(layer_of["frame"]).insert(kdb.DPath([die_box.p1, kdb.DPoint(die_box.right, die_box.bottom), die_box.p2,
                                                kdb.DPoint(die_box.left, die_box.top), die_box.p1], 0.5))

# Clock routing
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    driver = [term.getInst().getName() for term in net.getITerms() if term.isOutputSignal()]
    trunk = not driver or re.match(r"(clkbuf_\d|clkbuf_regs|delaybuf)", driver[0])
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if not shape.isVia():
                box = kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                top.shapes(layer_of["trunk routing" if trunk else "leaf routing"]).insert(box)

# Legend
counts = collections.Counter(classes.values())
entries = [unit for unit in units if counts[unit]]
text_height = die_box.width() * 0.013
row_pitch = text_height * 1.9
column_width = die_box.width() / 3
legend_top = die_box.bottom - text_height * 0.8
for index, unit in enumerate(entries):
    x = die_box.left + (index % 3) * column_width
    y = legend_top - (index // 3 + 1) * row_pitch
    top.shapes(layer_of[unit]).insert(kdb.DBox(x, y, x + text_height * 1.6, y + text_height))
    # Short enough for the last column: the longer name ran past the frame
    name = "clock tree and wires" if unit == "clock tree" else unit
    top.shapes(layer_of["label"]).insert(kdb.DText(f"{name} ({counts[unit]:,})", kdb.DTrans(x + text_height * 2.2, y), text_height, 2))

macro_counts = collections.Counter(macro_kinds[inst.getMaster().getName()] for inst in macros)
note = (f"Cells counted in parentheses. Macros: data 256x128 ({macro_counts['data']}), tag 256x64 ({macro_counts['tag']}), "
        f"fill queue 64x64 register file ({macro_counts['fill queue']}).")
y = legend_top - ((len(entries) + 2) // 3 + 1) * row_pitch
top.shapes(layer_of["label"]).insert(kdb.DText(note, kdb.DTrans(die_box.left, y), text_height * 0.85, 2))
scene = kdb.DBox(die_box.left, y, die_box.right, die_box.top).enlarged(text_height)

# Drawing
# The view marks each text origin with a dot in the layer's frame colour, so
# the label layer is white and the text colour is set on its own.
view = klay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for key, colour, width in styles:
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_of[key]).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.max_hier()

for target, width in ((os.environ["UCF_PNG"], 1400), (os.environ.get("UCF_SMALL_PNG"), 1100)):
    if target:
        height = round(width * scene.height() / scene.width())
        view.save_image_with_options(target, width, height, 0, 2, 0, scene, False)
        print(f"layout image {target} {width} x {height}")
