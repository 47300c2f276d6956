#!/usr/bin/env python3
"""Draw a small PNG of a placed database or DEF: outline, core, macros, cells and pins.

Run it with the Python that has the klayout module ($PYTHON_EXE). It reads the layout
through OpenROAD's Python, which it starts by itself.
"""
import argparse
import json
import os
import subprocess
import sys
import tempfile

COLOURS = {
    "die": 0xd8d8d8,
    "core": 0xffffff,
    "cell": 0x3a6ea5,
    "sram": 0xd9a441,
    "block": 0x5a9e5a,
    "strap": 0xa0a0a0,
    "pin": 0xc0392b,
}


# OPENROAD SIDE
def dump(source, lefs, out_path):
    import odb

    db = odb.dbDatabase.create()
    if source.endswith(".def"):
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), source)
    else:
        odb.read_db(db, source)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale]

    shapes = {"die": [box(block.getDieArea())], "core": [box(block.getCoreArea())],
              "cell": [], "sram": [], "block": [], "strap": [], "pin": []}
    for inst in block.getInsts():
        if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
            continue
        master = inst.getMaster()
        if master.isBlock():
            kind = "sram" if master.getName().startswith("fakeram") else "block"
        elif master.getType().startswith("CORE_SPACER") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        elif master.getType().startswith("CORE") or master.getType() == "ENDCAP":
            kind = "cell"
        else:
            continue
        shapes[kind].append(box(inst.getBBox()))

    # Only the highest supply layer is drawn, so that the straps stay readable.
    strap_boxes = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer()
                strap_boxes.setdefault(layer.getRoutingLevel(), []).append(box(wire))
    if strap_boxes:
        shapes["strap"] = strap_boxes[max(strap_boxes)]

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                shapes["pin"].append(box(pin_box))

    with open(out_path, "w") as out:
        json.dump({"name": block.getName(), "shapes": shapes}, out)


# KLAYOUT SIDE
def render(shapes, png, width, straps):
    import klayout.db as kdb
    import klayout.lay as lay

    die = shapes["die"][0]
    # Pins are a few nanometres wide, so each is drawn as a square of 1% of the die height.
    marker = 0.01 * (die[3] - die[1])
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("PICTURE")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    if not straps:
        shapes["strap"] = []
    for number, kind in enumerate(("die", "core", "strap", "cell", "sram", "block", "pin"), 1):
        layer = layout.layer(number, 0)
        for x1, y1, x2, y2 in shapes[kind]:
            if kind == "pin":
                cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
                x1, y1, x2, y2 = cx - marker, cy - marker, cx + marker, cy + marker
            top.shapes(layer).insert(kdb.DBox(x1, y1, x2, y2))

    view.show_layout(layout, False)
    for number, kind in enumerate(("die", "core", "strap", "cell", "sram", "block", "pin"), 1):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = COLOURS[kind]
        props.frame_color = 0x404040 if kind in ("die", "sram", "block") else COLOURS[kind]
        props.dither_pattern = 0
        if kind == "strap":
            props.transparent = True
        view.insert_layer(view.end_layers(), props)

    view.max_hier()
    view.zoom_box(kdb.DBox(*die).enlarged(0.01 * (die[2] - die[0])))
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="placed .odb, or .def with --lef")
    parser.add_argument("png", help="output picture")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell or macro LEF for a DEF")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--no-straps", action="store_true", help="leave out the supply straps")
    parser.add_argument("--dump", metavar="JSON", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump(args.source, args.lef, args.dump)
        return 0

    if args.source.endswith(".def") and not args.lef:
        parser.error("a DEF needs its LEFs (--lef)")
    if not os.path.exists(args.source):
        parser.error(f"{args.source} does not exist")

    with tempfile.TemporaryDirectory() as scratch:
        geometry = os.path.join(scratch, "layout.json")
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                   args.source, args.png, "--dump", geometry]
        for lef in args.lef:
            command += ["--lef", lef]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(geometry):
            sys.stderr.write(result.stdout + result.stderr)
            sys.exit(f"layout_picture: OpenROAD could not read {args.source}")
        with open(geometry) as data:
            layout = json.load(data)

    render(layout["shapes"], args.png, args.width, not args.no_straps)
    print(f"layout_picture: {layout['name']} drawn to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
