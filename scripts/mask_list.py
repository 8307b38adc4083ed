import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

# METAL AND VIA LAYERS
# A metal-only change may remake these masks, with every datatype they carry. Any other layer,
# and a layer that the kit does not name, is a base layer.
METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
VIAS = {"Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}


class MaskListError(Exception):
    pass


def argument(name, default=None):
    value = globals().get(name)
    if value is None or value == "":
        return default
    return value


def layer_names(path):
    if not os.path.isfile(path):
        raise MaskListError("layer properties %s not found" % path)
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0].strip()
        name = (entry.findtext("name") or "").strip()
        if not name or "/" not in source:
            continue
        layer, datatype = source.split("/", 1)
        if layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name
    return names


def kind_of(name):
    stem = name.split(".")[0]
    if stem in METALS:
        return "metal"
    if stem in VIAS:
        return "via"
    return "base"


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise MaskListError("%s not found" % path)
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskListError("%s cannot be read: %s" % (path, error))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise MaskListError("%s has no cell %s" % (path, top_name))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise MaskListError("%s has %d top cells (%s), name one with -rd top=NAME" %
                                (path, len(tops), " ".join(cell.name for cell in tops)))
        top = tops[0]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


# Texts make no mask, but a moved or renamed pin label is still a difference, so they are
# compared as a flat multiset of string and position.
def texts_of(layout, top, index):
    texts = collections.Counter()
    if index is None:
        return texts
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = pya.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def layers_with_texts(layout, layers):
    found = set()
    for cell in layout.each_cell():
        for key, index in layers.items():
            if key in found:
                continue
            for _ in cell.shapes(index).each(pya.Shapes.STexts):
                found.add(key)
                break
    return found


def main():
    start = time.time()

    # INPUTS
    base_path = argument("base")
    new_path = argument("new")
    if not base_path or not new_path:
        raise MaskListError("give both GDS files: -rd base=FILE -rd new=FILE")
    top_name = argument("top")
    table_path = argument("table")
    threads = int(argument("threads", "4"))
    properties = argument("layers")
    if not properties:
        if "PDK_ROOT" not in os.environ:
            raise MaskListError("PDK_ROOT is not set and no -rd layers=FILE is given")
        properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout",
                                  "tech", "sg13g2.lyp")
    names = layer_names(properties)

    base_layout, base_top, base_layers = read_layout(base_path, top_name)
    new_layout, new_top, new_layers = read_layout(new_path, top_name)
    if abs(base_layout.dbu - new_layout.dbu) > 1e-9:
        raise MaskListError("database units differ: %g um and %g um" % (base_layout.dbu, new_layout.dbu))
    dbu = base_layout.dbu
    print("mask list: base %s (top %s), new %s (top %s), %d threads" %
          (base_path, base_top.name, new_path, new_top.name, threads))

    # LAYER BY LAYER XOR
    # Deep mode keeps the standard cells and SRAM macros as cells, so a flat XOR of their arrays is
    # avoided. An instance moved in the top cell still shows, on every layer that its cell draws.
    store = pya.DeepShapeStore()
    store.threads = threads
    text_layers = layers_with_texts(base_layout, base_layers) | layers_with_texts(new_layout, new_layers)

    rows = []
    print("%-8s %-22s %-6s %14s %9s %6s" % ("layer", "name", "kind", "xor_um2", "polygons", "texts"))
    for key in sorted(set(base_layers) | set(new_layers)):
        base_index = base_layers.get(key)
        new_index = new_layers.get(key)
        base_region = pya.Region() if base_index is None else pya.Region(base_top.begin_shapes_rec(base_index), store)
        new_region = pya.Region() if new_index is None else pya.Region(new_top.begin_shapes_rec(new_index), store)
        difference = base_region ^ new_region
        area = difference.area() * dbu * dbu
        polygons = difference.count()

        texts = 0
        if key in text_layers:
            base_texts = texts_of(base_layout, base_top, base_index)
            new_texts = texts_of(new_layout, new_top, new_index)
            texts = sum(((base_texts - new_texts) + (new_texts - base_texts)).values())

        name = names.get(key, "%d/%d" % key)
        row = {
            "layer": "%d/%d" % key,
            "name": name,
            "kind": kind_of(name),
            "area": area,
            "polygons": polygons,
            "texts": texts,
            "differs": polygons > 0 or texts > 0,
        }
        rows.append(row)
        print("%-8s %-22s %-6s %14.4f %9d %6d" %
              (row["layer"], name, row["kind"], area, polygons, texts), flush=True)

    # TABLE
    if table_path:
        with open(table_path, "w") as table:
            table.write("layer\tname\tkind\txor_area_um2\txor_polygons\ttexts_differing\tdiffers\n")
            for row in rows:
                table.write("%s\t%s\t%s\t%.4f\t%d\t%d\t%s\n" %
                            (row["layer"], row["name"], row["kind"], row["area"], row["polygons"],
                             row["texts"], "yes" if row["differs"] else "no"))

    # SUMMARY AND VERDICT
    differing = [row for row in rows if row["differs"]]
    base_rows = [row for row in differing if row["kind"] == "base"]
    masks = []
    for row in differing:
        stem = row["name"].split(".")[0]
        if row["kind"] != "base" and stem not in masks:
            masks.append(stem)
    print("mask list: %d layers compared, %d differ (%d metal, %d via, %d base) in %.0f s" %
          (len(rows), len(differing), sum(row["kind"] == "metal" for row in differing),
           sum(row["kind"] == "via" for row in differing), len(base_rows), time.time() - start))
    print("mask list: masks to make again: %s" % (" ".join(masks) if masks else "none"))
    if base_rows:
        print("mask list: FAIL, base layers differ: %s" %
              " ".join("%s(%s)" % (row["name"], row["layer"]) for row in base_rows))
        return 1
    print("mask list: PASS, only metal and via layers differ")
    return 0


try:
    status = main()
except Exception as error:
    print("mask list: FAIL, %s" % error)
    status = 1
sys.exit(status)
