#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
WIDTH = 1200
NAME_PROPERTY = 1

# the largest units get a colour each, the rest and the taps stay grey
PALETTE = [
    0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
    0xbcbd22, 0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173, 0x303030, 0xe6550d,
]
GREY = 0xc0c0c0
PIN = 0xd02020


def unit_of(name, master):
    name = name.replace("\\", "")
    if "_ASAP7_75t_" not in master:
        return name
    if name.startswith(("TAP_", "PHY_", "FILLER", "tie")):
        return None
    match = re.match(r"^([^.]+)\.", name)
    return match.group(1) if match else None


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    extra_lefs = sys.argv[3:]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + [
        os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
    ] + [os.path.abspath(path) for path in extra_lefs]
    config.instance_property_name = NAME_PROPERTY
    config.produce_via_geometry = False
    config.produce_labels = False
    config.produce_lef_labels = False

    source = db.Layout()
    source.read(def_path, options)
    placed = source.top_cell()

    # a flat picture: one box a cell, coloured by unit, with the signal pins
    layout = db.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell(placed.name)
    outline = layout.layer(999, 0)
    top.shapes(outline).insert(placed.bbox())
    boxes = {}
    sizes = macro_sizes(config.lef_files)
    for inst in placed.each_inst():
        if inst.cell.name not in sizes:
            continue
        # cells not placed yet sit at the origin
        if inst.trans.disp == db.Vector(0, 0):
            continue
        width, height = sizes[inst.cell.name]
        box = db.DBox(0, 0, width, height).to_itype(layout.dbu).transformed(inst.trans)
        unit = unit_of(str(inst.property(NAME_PROPERTY) or ""), inst.cell.name)
        boxes.setdefault(unit, []).append(box)

    ranked = sorted((unit for unit in boxes if unit is not None), key=lambda unit: (-len(boxes[unit]), unit))
    units = {unit: layout.layer(1001 + number, 0) for number, unit in enumerate(sorted(ranked[:len(PALETTE)]))}
    other = layout.layer(1000, 0)
    for unit, unit_boxes in boxes.items():
        layer = units.get(unit, other)
        for box in unit_boxes:
            top.shapes(layer).insert(box)
    pins = layout.layer(998, 0)
    regions = layout.layer(997, 0)
    for index in source.layer_indexes():
        name = source.get_info(index).name or ""
        if name in ("M4.PIN", "M5.PIN", "M7.PIN"):
            top.shapes(pins).insert(placed.shapes(index))
        elif name == "REGIONS":
            top.shapes(regions).insert(placed.shapes(index))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def show(layer, colour, dither):
        info = layout.get_info(layer)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)

    show(outline, 0x404040, 1)
    show(other, GREY, 0)
    for number, layer in enumerate(units.values()):
        show(layer, PALETTE[number], 0)
    show(regions, 0x000000, 1)
    show(pins, PIN, 0)

    view.zoom_fit()
    box = top.dbbox()
    height = max(40, round(WIDTH * box.height() / max(box.width(), 1e-3)))
    view.save_image(png_path, WIDTH, height)
    print(f"{png_path}: {WIDTH} x {height} px, units {', '.join(units)}")


if __name__ == "__main__":
    main()
