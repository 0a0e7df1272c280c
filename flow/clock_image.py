import sys

import klayout.db as db
import klayout.lay as lay

# python flow/clock_image.py DUMP PNG
dump_file, png_file = sys.argv[1:3]

# class: colour, line width in pixels, least mark size in um
# Lower levels come first, so higher ones are drawn on top.
levels = {
    "gate": (0xb030c0, 1, 1.0),
    "leaf": (0x3090e0, 1, 1.0),
    "tree": (0x20a0a0, 1, 1.0),
    "cfg_clk": (0x907050, 1, 1.0),
    "branch": (0x30a030, 2, 1.5),
    "tap": (0xf08000, 3, 2.0),
    "trunk": (0xd02020, 5, 2.0),
}

def darker(color):
    return sum(int(((color >> shift) & 0xff) * 0.6) << shift for shift in (16, 8, 0))


view = lay.LayoutView()
cellview = view.cellview(view.create_layout(True))
layout = cellview.layout()
layout.dbu = 0.001
top = layout.create_cell("clock")

die_layer = layout.layer(1, 0)
cell_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
wire_layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(levels)}
mark_layers = {name: layout.layer(10 + index, 1) for index, name in enumerate(levels)}

die = None
counts = {}
with open(dump_file) as dump:
    for number, line in enumerate(dump, 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind in ("wire", "line", "mark") and len(fields) == 6 and fields[1] in levels:
            level = fields[1]
            x0, y0, x1, y1 = map(float, fields[2:])
        elif kind in ("die", "cell", "macro") and len(fields) == 5:
            x0, y0, x1, y1 = map(float, fields[1:])
        else:
            sys.exit(f"{dump_file}:{number}: unexpected line: {line.rstrip()}")
        counts[kind] = counts.get(kind, 0) + 1
        box = db.DBox(x0, y0, x1, y1)
        if kind == "die":
            die = box
            top.shapes(die_layer).insert(box)
        elif kind == "cell":
            top.shapes(cell_layer).insert(box)
        elif kind == "macro":
            top.shapes(macro_layer).insert(box)
        elif kind == "wire":
            top.shapes(wire_layers[level]).insert(box)
        elif kind == "line":
            top.shapes(wire_layers[level]).insert(db.DEdge(x0, y0, x1, y1))
        else:
            size = levels[level][2]
            top.shapes(mark_layers[level]).insert(box.enlarged(max(size - box.width(), 0) / 2, max(size - box.height(), 0) / 2))

if die is None or not (counts.get("wire") or counts.get("line")):
    sys.exit(f"{dump_file}: no die or no clock net")

# legend below the die
text_layer = layout.layer(4, 0)
labels = {"trunk": "trunk", "tap": "tap", "branch": "branch", "leaf": "leaf", "gate": "clock gate", "tree": "pad or other", "cfg_clk": "cfg_clk tree"}
x = die.left
y = die.bottom - 4
for name, label in labels.items():
    if top.shapes(wire_layers[name]).is_empty() and top.shapes(mark_layers[name]).is_empty():
        continue
    top.shapes(wire_layers[name]).insert(db.DEdge(x, y, x + 6, y))
    top.shapes(mark_layers[name]).insert(db.DBox(x + 3, y, x + 3, y).enlarged(levels[name][2] / 2))
    top.shapes(text_layer).insert(db.DText(label, db.DTrans(x + 7.5, y - 1.2)))
    x += 40

styles = [
    (cell_layer, 0xececec, 0xececec, 0, 0),
    (macro_layer, 0xffffff, 0x6070a0, 1, 2),
    (die_layer, 0x000000, 0x000000, 1, 1),
    # The text layer is white so that the origin dots vanish, the labels take text-color.
    (text_layer, 0xffffff, 0xffffff, 1, 1),
]
for name, (color, width, size) in levels.items():
    styles.append((wire_layers[name], color, color, 0, width))
for name, (color, width, size) in levels.items():
    styles.append((mark_layers[name], color, darker(color), 0, 1))

cellview.cell = top
view.clear_layers()
for index, fill, frame, pattern, width in styles:
    info = layout.get_info(index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.max_hier()
extent = db.DBox(die.left - 1, die.bottom - 7, die.right + 1, die.top + 1)
view.zoom_box(extent)
width = 1200
height = round(width * extent.height() / extent.width())
view.save_image(png_file, width, height)
print(" ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
