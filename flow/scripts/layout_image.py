"""Small PNG of a placed DEF: macros, blocks, cells by kind, supply straps and pins."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

# kind: (fill colour, frame colour, dither pattern)
STYLE = {
    "straps": (0xD0D0D0, 0xD0D0D0, 0),
    "macro": (0x4060C0, 0x102060, 0),
    "block": (0x60A060, 0x205020, 0),
    "logic": (0xE0A040, 0xE0A040, 0),
    "register": (0xC03030, 0xC03030, 0),
    "buffer": (0x30A0A0, 0x30A0A0, 0),
    "tap": (0x808080, 0x808080, 0),
    "blockage": (0xFF00FF, 0xFF00FF, 5),
    "pins": (0x000000, 0x000000, 0),
    "outline": (0xFFFFFF, 0x000000, 1),
}


def kind(name, blocks):
    if name in blocks:
        return "block"
    if name.startswith("fake"):
        return "macro"
    if name.startswith("TAPCELL"):
        return "tap"
    if name.startswith(("DFF", "SDF", "ICG")):
        return "register"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[])
    parser.add_argument("--size", type=int, default=900)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # LEF paths would count from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    config.produce_obstructions = False
    options.lefdef_config = config
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()
    sizes = lef_sizes(args.lef)

    image = db.Layout()
    image.dbu = source.dbu
    canvas = image.create_cell("layout")
    layers = {name: image.layer(index + 1, 0, name) for index, name in enumerate(STYLE)}

    # Cells by kind, as their LEF outlines
    for instance in top.each_inst():
        name = source.cell(instance.cell_index).name.split("$")[0]
        if name not in sizes:
            continue  # supply vias
        width, height = sizes[name]
        box = db.DBox(0, 0, width, height).to_itype(source.dbu)
        canvas.shapes(layers[kind(name, args.block)]).insert(box.transformed(instance.trans))

    # Supply straps, blockages, pins and the die
    for info in source.layer_infos():
        index = source.layer(info)
        shapes = top.shapes(index)
        name = info.name or ""
        if name == "PLACEMENT_BLK":
            target = "blockage"
        elif name.endswith(".PIN"):
            # Supply straps are block pins too: only short shapes are signal pins
            for shape in shapes.each():
                box = shape.bbox()
                long_side = max(box.width(), box.height()) * source.dbu
                canvas.shapes(layers["straps" if long_side > 3 else "pins"]).insert(shape)
            continue
        elif name == "DIEAREA":
            target = "outline"
        elif name.startswith("M") and name[1:].isdigit() and int(name[1:]) >= 5:
            target = "straps"
        else:
            continue
        canvas.shapes(layers[target]).insert(shapes)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(image, False)
    view.active_cellview_index = index
    for name, (fill, frame, dither) in STYLE.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{list(STYLE).index(name) + 1}/0@{index + 1}"
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = canvas.dbbox()
    height = max(200, int(args.size * box.height() / max(box.width(), 1e-9)))
    view.save_image(args.png, args.size, height)
    print(f"wrote {args.png} ({args.size} x {height})")


if __name__ == "__main__":
    main()
