import argparse
import re

import klayout.db as db
import klayout.lay as lay

# UNITS
# The final database is flat, so a cell's unit is the prefix of its instance name. The first match wins.
UNITS = [
    ("CSI input, csi_rx", 0x8C564B, r"u_front_end/u_csi_rx/"),
    ("control, mse_control", 0xE377C2, r"(u_front_end/u_mse_control|u_core_reset)/"),
    ("conj lane 0, u_conj0", 0x2CA02C, r"u_front_end/u_conj0/"),
    ("conj lane 1, u_conj1", 0x9EDA6A, r"u_front_end/u_conj1/"),
    ("conj lane 2, u_conj2", 0x17BECF, r"u_front_end/u_conj2/"),
    ("background stage and SRAM", 0xBCBD22, r"u_front_end/u_background/"),
    ("history banks 0 to 5, SRAMs", 0x1F77B4, r"u_history/u_bank[0-5]/"),
    ("history packers, read select", 0xAEC7E8, r"u_history/"),
    ("hop scheduler", 0xFFD92F, r"u_hop_scheduler/"),
    ("Doppler lane 0, g_lane[0]", 0xD62728, r"g_lane\[0\]\.u_lane/"),
    ("Doppler lane 1, g_lane[1]", 0xFF7F0E, r"g_lane\[1\]\.u_lane/"),
    ("fabric clock domain", 0x00695C, r"(u_spectrum_tx/u_reader|u_fabric_reset)/"),
    ("spectrum_tx and FIFO", 0x9467BD, r"u_spectrum_tx/"),
    ("clock tree and top-level buffers", 0xBDBDBD, r""),
]
PIN_COLOR = 0x000000
TEXT_COLOR = 0x000000
LABEL_COLOR = 0xFFFFFF
DIE_COLOR = 0x505050
EMPTY_COLOR = 0xF2F2F2
MACRO_FRAME_COLOR = 0x202020

DBU = 0.001
PIN_DEPTH = 3.0
PIN_WIDTH = 0.45
TEXT_SIZE = 3.0
CHARACTER_WIDTH = 0.97
MARGIN = 7.0


def read_boxes(path):
    items = {"die": None, "cell": [], "macro": [], "pin": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die" and len(fields) == 5:
                items["die"] = db.DBox(*[float(value) for value in fields[1:]])
            elif fields[0] in ("cell", "macro", "pin") and len(fields) == 6:
                box = db.DBox(*[float(value) for value in fields[2:]])
                items[fields[0]].append((fields[1].replace("\\", ""), box))
            else:
                raise SystemExit(f"unit image: cannot read line {number} of {path}: {line.strip()}")
    if items["die"] is None or not items["cell"] or not items["macro"] or not items["pin"]:
        raise SystemExit(f"unit image: {path} lacks the die, cells, SRAMs or pins")
    return items


def unit_of(name):
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    raise SystemExit(f"unit image: no unit for {name}")


def text(shapes, string, x, y, rotation=db.DTrans.R0, halign=db.DText.HAlignLeft):
    label = db.DText(string, db.DTrans(rotation, x, y))
    label.size = TEXT_SIZE
    label.halign = halign
    shapes.insert(label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--run", required=True)
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()
    items = read_boxes(arguments.boxes)
    die = items["die"]

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("mse_units")
    empty_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)
    macro_frame_layer = layout.layer(102, 0)
    pin_layer = layout.layer(103, 0)
    text_layer = layout.layer(104, 0)
    label_layer = layout.layer(105, 0)
    unit_layers = [layout.layer(index, 0) for index in range(len(UNITS))]
    texts = top.shapes(text_layer)

    # CELLS BY UNIT
    counts = [0] * len(UNITS)
    regions = [db.Region() for _ in UNITS]
    for name, box in items["cell"]:
        unit = unit_of(name)
        counts[unit] += 1
        regions[unit].insert(box.to_itype(DBU))
    for name, box in items["macro"]:
        regions[unit_of(name)].insert(box.to_itype(DBU))
        top.shapes(macro_frame_layer).insert(box)
        bank = re.match(r"u_history/u_bank([0-5])/", name)
        label = f"bank {bank.group(1)}" if bank else "background"
        if len(label) * CHARACTER_WIDTH * TEXT_SIZE < box.width() - 2.0:
            text(top.shapes(label_layer), label, box.left + 1.0, box.top - TEXT_SIZE - 1.0)
        else:
            text(top.shapes(label_layer), label, box.left + TEXT_SIZE + 1.0, box.top - 1.0, rotation=db.DTrans.R90,
                 halign=db.DText.HAlignRight)
    for unit, region in enumerate(regions):
        top.shapes(unit_layers[unit]).insert(region.merged())

    # OUTLINE AND PINS
    # A pin is a fraction of a micron wide, so each is drawn as a bar from the die edge inward.
    top.shapes(empty_layer).insert(die)
    top.shapes(die_layer).insert(die)
    edges = {"south": [], "north": [], "west": [], "east": []}
    for name, box in items["pin"]:
        center = box.center()
        if box.bottom <= die.bottom + 0.5:
            edges["south"].append((name, center.x))
            bar = db.DBox(center.x - PIN_WIDTH / 2, die.bottom, center.x + PIN_WIDTH / 2, die.bottom + PIN_DEPTH)
        elif box.top >= die.top - 0.5:
            edges["north"].append((name, center.x))
            bar = db.DBox(center.x - PIN_WIDTH / 2, die.top - PIN_DEPTH, center.x + PIN_WIDTH / 2, die.top)
        elif box.left <= die.left + 0.5:
            edges["west"].append((name, center.y))
            bar = db.DBox(die.left, center.y - PIN_WIDTH / 2, die.left + PIN_DEPTH, center.y + PIN_WIDTH / 2)
        else:
            edges["east"].append((name, center.y))
            bar = db.DBox(die.right - PIN_DEPTH, center.y - PIN_WIDTH / 2, die.right, center.y + PIN_WIDTH / 2)
        top.shapes(pin_layer).insert(bar)

    # EDGE NOTES
    below = die.bottom - TEXT_SIZE - 1.5
    csi = [x for name, x in edges["south"] if name.startswith("s_csi_")]
    spectrum = [x for name, x in edges["south"] if name.startswith("m_spec_")]
    if csi:
        text(texts, f"s_csi, {len(csi)} pins from the south-west corner", min(csi), below)
    if spectrum:
        text(texts, f"m_spec, {len(spectrum)} pins from the south-east corner", max(spectrum), below,
             halign=db.DText.HAlignRight)
    if edges["west"]:
        west = [y for _, y in edges["west"]]
        text(texts, f"clocks, resets, scan: {len(west)} pins", die.left - 1.5, (min(west) + max(west)) / 2,
             rotation=db.DTrans.R90, halign=db.DText.HAlignCenter)
    for edge in ("north", "east"):
        if edges[edge]:
            print(f"unit image: {len(edges[edge])} pins on the {edge} edge")

    # SCALE AND LEGEND
    row = TEXT_SIZE * 1.8
    scale_y = below - 2.2 * TEXT_SIZE
    top.shapes(pin_layer).insert(db.DBox(die.left, scale_y, die.left + 50.0, scale_y + 0.8))
    text(texts, "50 um", die.left + 52.0, scale_y - 1.0)
    text(texts, f"mse, run {arguments.run}: {len(items['cell']):,} cells of the final database by unit",
         die.right, scale_y - 1.0, halign=db.DText.HAlignRight)
    entries = [(f"{label} ({counts[index]:,})", unit_layers[index]) for index, (label, _, _) in enumerate(UNITS)]
    entries.append(("signal pins, drawn 3 um long", pin_layer))
    columns = 3
    column_width = die.width() / columns
    per_column = (len(entries) + columns - 1) // columns
    legend_top = scale_y - row * 0.8
    for index, (label, layer) in enumerate(entries):
        x = die.left + (index // per_column) * column_width
        y = legend_top - row * (1 + index % per_column)
        top.shapes(layer).insert(db.DBox(x, y, x + 2.0 * TEXT_SIZE, y + TEXT_SIZE))
        text(texts, label, x + 2.0 * TEXT_SIZE + 1.5, y)
    bottom = legend_top - row * (per_column + 0.5)

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", str(TEXT_SIZE))
    view.show_layout(layout, False)
    view.clear_layers()
    order = [(empty_layer, EMPTY_COLOR, EMPTY_COLOR, 1)]
    order += [(unit_layers[index], color, color, 0) for index, (_, color, _) in enumerate(UNITS)]
    order += [(macro_frame_layer, None, MACRO_FRAME_COLOR, 1), (die_layer, None, DIE_COLOR, 2),
              (pin_layer, PIN_COLOR, PIN_COLOR, 0), (text_layer, TEXT_COLOR, TEXT_COLOR, 0),
              (label_layer, LABEL_COLOR, LABEL_COLOR, 0)]
    for layer, fill, frame, width in order:
        info = layout.get_info(layer)
        properties = lay.LayerProperties()
        properties.source = f"{info.layer}/{info.datatype}@1"
        if fill is None:
            properties.dither_pattern = 1
        else:
            properties.fill_color = fill
            properties.dither_pattern = 0
        properties.frame_color = frame
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    target = db.DBox(die.left - MARGIN, bottom, die.right + MARGIN, die.top + MARGIN / 2)
    height = int(round(arguments.width * target.height() / target.width()))
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 3, 0, target, False)
    print(f"unit image: {arguments.png}, {arguments.width} x {height} px, {len(items['cell'])} cells, "
          f"{len(items['macro'])} SRAMs, {len(items['pin'])} pin shapes, run {arguments.run}")


if __name__ == "__main__":
    main()
