#!/usr/bin/env python3
"""Small PNG of a placed level: partitions, SRAMs, flops, other cells and pins.

    openroad -python -no_splash -exit scripts/layout_picture.py DATABASE PICTURE [WIDTH]

openroad's save_image fails without a display (GUI-0078, also with
QT_QPA_PLATFORM=offscreen), so the boxes are taken from the database here and
drawn by KLayout's Python module in a second interpreter ($PYTHON_EXE).
"""
import json
import os
import subprocess
import sys
import tempfile

COLORS = {
    "die": 0x303030,
    "cell": 0x5a8f3c,
    "flop": 0x9fd36b,
    "partition": 0x3565b5,
    "sram": 0xd9822b,
    "pin": 0xf03030,
}


def collect(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    boxes = {kind: [] for kind in COLORS}
    die = block.getDieArea()
    boxes["die"].append([die.xMin(), die.yMin(), die.xMax(), die.yMax()])
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getPlacementStatus() == "NONE":
            continue
        if master.isBlock():
            kind = "partition" if master.getName().startswith("hte_") else "sram"
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        else:
            kind = "flop" if master.isSequential() else "cell"
        box = inst.getBBox()
        boxes[kind].append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                boxes["pin"].append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
    return block.getDbUnitsPerMicron(), boxes


def render(boxes_path, picture, width):
    import klayout.db as kdb
    import klayout.lay as klay

    with open(boxes_path) as handle:
        data = json.load(handle)
    layout = kdb.Layout()
    layout.dbu = 1.0 / data["micron"]
    top = layout.create_cell("picture")
    view = klay.LayoutView()
    index = view.create_layout(False)
    for number, kind in enumerate(COLORS):
        layer = layout.layer(number + 1, 0)
        for box in data["boxes"][kind]:
            # Pins are a few nm wide, so they are drawn 1 um deep into the die to show at this scale
            if kind == "pin":
                box = grow_pin(box, data["boxes"]["die"][0], data["micron"])
            top.shapes(layer).insert(kdb.Box(*box))
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for number, (kind, color) in enumerate(COLORS.items()):
        properties = klay.LayerProperties()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    die = data["boxes"]["die"][0]
    height = max(60, round(width * (die[3] - die[1]) / (die[2] - die[0])) + 8)
    view.save_image(picture, width, height)


def grow_pin(box, die, micron):
    depth = micron
    x0, y0, x1, y1 = box
    if y0 - die[1] < depth:
        return [x0, die[1], x1, die[1] + depth]
    if die[3] - y1 < depth:
        return [x0, die[3] - depth, x1, die[3]]
    if x0 - die[0] < depth:
        return [die[0], y0, die[0] + depth, y1]
    return [die[2] - depth, y0, die[2], y1]


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "--render":
        render(sys.argv[2], sys.argv[3], int(sys.argv[4]))
        return
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: layout_picture.py DATABASE PICTURE [WIDTH]")
    database, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 1000
    if not os.path.isfile(database):
        sys.exit(f"layout_picture: missing {database}")
    micron, boxes = collect(database)
    python = os.environ.get("PYTHON_EXE", "python3")
    with tempfile.NamedTemporaryFile("w", suffix=".json", delete=False) as handle:
        json.dump({"micron": micron, "boxes": boxes}, handle)
    try:
        subprocess.run([python, os.path.abspath(__file__), "--render", handle.name, picture, str(width)], check=True)
    finally:
        os.remove(handle.name)
    size = os.path.getsize(picture)
    counts = ", ".join(f"{len(boxes[kind])} {kind}" for kind in COLORS if kind != "die")
    print(f"layout_picture: {picture} ({size // 1024} kB) from {database}: {counts}")
    if size > 300 * 1024:
        sys.exit("layout_picture: the picture is over 300 kB")


main()
