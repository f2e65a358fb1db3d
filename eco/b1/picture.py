# A revision's routed top with the cells that its ECO added marked: the partitions as
# outlines, the start's cells in grey and the added cells in red, each drawn as a
# 1.5 um square so that a lone cell shows at this scale.
# klayout -zz -r eco/b1/picture.py -rd start=B0.def -rd final=B1.def -rd lefs="A.lef B.lef" -rd image=OUT.png
import re

import klayout.db as db
import klayout.lay as lay

MARK = 1.5


def components(path):
    cells = {}
    units = 1000
    die = None
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if place:
                    cells[fields[1]] = (fields[2], int(place.group(1)) / units, int(place.group(2)) / units)
    return cells, die


def sizes(paths):
    found = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    found[macro] = (float(fields[1]), float(fields[3]))
    return found


start, _ = components(start)
final, die = components(final)
blocks = sizes(lefs.split())

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pwc_b1")
outline = layout.layer(1, 0)
partition = layout.layer(2, 0)
old = layout.layer(3, 0)
added = layout.layer(4, 0)

top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))
count = 0
for name, (master, x, y) in final.items():
    if master in blocks:
        width, height = blocks[master]
        top.shapes(partition).insert(db.DBox(x, y, x + width, y + height))
    elif master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    elif name in start:
        top.shapes(old).insert(db.DBox(x, y, x + 0.3, y + 0.27))
    else:
        top.shapes(added).insert(db.DBox(x - MARK / 2, y - MARK / 2, x + MARK / 2, y + MARK / 2))
        count += 1
print(f"{count} added cells marked")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else view.show_layout(layout, False)
for layer, color, frame, pattern in ((outline, 0xffffff, 0x000000, 0),
                                     (partition, 0xd8d8e8, 0x404060, 0),
                                     (old, 0xb0b0b0, 0xb0b0b0, 0),
                                     (added, 0xe00000, 0xe00000, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(die[0], die[1], die[2], die[3]).enlarged(5, 5))
width = 800
height = int(width * (die[3] - die[1] + 10) / (die[2] - die[0] + 10))
view.save_image(image, width, height)
