import sys

import pya

# LAYERS
# Drawing layers of the signal metals and their vias, with the colour of the wire that the change
# added. Wire that it removed is drawn in grey outline, and wire that it kept is left out.
LAYERS = [
    ("Metal2", 10, 0, 0x2f6fd0),
    ("Metal3", 30, 0, 0x20a040),
    ("Metal4", 50, 0, 0xd08020),
    ("Metal5", 67, 0, 0xc02020),
    ("Via1", 19, 0, 0x404040),
    ("Via2", 29, 0, 0x404040),
    ("Via3", 49, 0, 0x404040),
    ("Via4", 66, 0, 0x404040),
]
BOUNDARY = (189, 4)


def argument(name, default=None):
    value = globals().get(name)
    return default if value in (None, "") else value


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def region(layout, top, layer, datatype, window):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = pya.Region(top.begin_shapes_rec_touching(index, window))
    return shapes & pya.Region(window)


def main():
    base_path = argument("base")
    new_path = argument("new")
    out_path = argument("out")
    if not base_path or not new_path or not out_path:
        raise RuntimeError("give -rd base=GDS -rd new=GDS -rd out=PNG")
    x0, y0, x1, y1 = [float(value) for value in argument("window", "40 0 720 380").split()]
    width = int(argument("width", "1100"))

    base, base_top = read(base_path)
    new, new_top = read(new_path)
    window = pya.Box(int(x0 / new.dbu), int(y0 / new.dbu), int(x1 / new.dbu), int(y1 / new.dbu))

    # DIFFERENCE BY LAYER
    picture = pya.Layout()
    picture.dbu = new.dbu
    cell = picture.create_cell("eco")
    styles = []
    boundary = region(new, new_top, BOUNDARY[0], BOUNDARY[1], window)
    target = picture.layer(BOUNDARY[0], BOUNDARY[1])
    cell.shapes(target).insert(boundary)
    styles.append((target, 0xe4e4e4, 0xffffff, 1, "cells"))
    added_total = 0
    for name, layer, datatype, colour in LAYERS:
        old = region(base, base_top, layer, datatype, window)
        now = region(new, new_top, layer, datatype, window)
        added = now - old
        removed = old - now
        added_total += added.area()
        for part, suffix, fill, frame, dither in (
                (removed, "removed", 0xffffff, 0x909090, 1),
                (added, "added", colour, colour, 0)):
            if part.is_empty():
                continue
            target = picture.layer(pya.LayerInfo(layer, datatype + {"removed": 200, "added": 300}[suffix]))
            cell.shapes(target).insert(part)
            styles.append((target, frame, fill, dither, "%s %s" % (name, suffix)))
        print("eco picture: %s added %.2f um2, removed %.2f um2" % (
            name, added.area() * new.dbu ** 2, removed.area() * new.dbu ** 2))
    if added_total == 0:
        raise RuntimeError("no wire differs inside the window")

    # DRAWING
    view = pya.LayoutView()
    view.show_layout(picture, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()
    for target, frame, fill, dither, label in styles:
        properties = pya.LayerPropertiesNode()
        properties.source_layer = picture.get_info(target).layer
        properties.source_datatype = picture.get_info(target).datatype
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.width = 1 if label == "cells" else 2
        properties.name = label
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
    height = int(width * (y1 - y0) / (x1 - x0))
    view.save_image(out_path, width, height)
    print("eco picture: wrote %s, %d x %d px, window %.0f %.0f %.0f %.0f um" % (out_path, width, height, x0, y0, x1, y1))


try:
    main()
except Exception as error:
    print("eco picture: FAIL %s" % error)
    sys.exit(1)
