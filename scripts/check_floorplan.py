#!/usr/bin/env python3
"""Hold placed levels and the flow's settings to the floorplan and scan targets.

    check_floorplan.py --level TOP.odb flow/pronghorn_ecc/config.mk \\
                       --level LANE.odb flow/row_lane/config.mk

The first level is the top. A level may be a DEF, given with its LEFs (--lef).
"""
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile

SETTINGS = ["DESIGN_NAME", "DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]
MACRO_SETTINGS = ["MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "SRAM_PIN_CHANNEL",
                  "SRAM_PAGE_PATTERN", "SRAM_BANK_PATTERN"]

UTILISATION_TARGET = 48.0
UTILISATION_TOLERANCE = 2.0
DIE_RATIO = 1.6
DIE_RATIO_TOLERANCE = 0.01
PIN_CHANNEL_MIN = 15.0
CHANNEL_MIN = 14.0
ABUT = 0.1                       # um; closer macros count as abutting

# Signal layers, supply pin layer and scan chain clocks of each level.
PLAN = {
    "pronghorn_ecc": {"signal": ("M2", "M7"), "supply": "M9",
                      "chains": ["core_clk"] * 7 + ["ch_clk"]},
    "row_lane": {"signal": ("M2", "M5"), "supply": "M6", "chains": ["core_clk"]},
}

# Pin sides, first match wins. The lane's sides are those of its own outline.
PIN_SIDES = {
    "pronghorn_ecc": [("host_*", "west"), ("core_clk", "west"), ("core_rst_n", "west"),
                      ("ch0_*", "east"), ("ch1_*", "east"), ("ch_clk", "east"),
                      ("ch_rst_n", "east"), ("scan_*", "south"), ("test_mode", "south")],
    "row_lane": [("word_*", "north"), ("start_*", "north"), ("*", "south")],
}

# Orientation of an SRAM by row and by the side that its pins face.
SRAM_ORIENT = {("north", "east"): "MY", ("north", "west"): "R0",
               ("south", "east"): "R180", ("south", "west"): "MX"}

# Orientation of a lane by its quarter of the cluster.
LANE_ORIENT = {("north", "west"): "R0", ("north", "east"): "MY",
               ("south", "west"): "MX", ("south", "east"): "R180"}

BUFFER_PREFIXES = ("BUF", "INV", "HB", "CKINV")
FLOP_PREFIXES = ("DFF", "SDF")
SCAN_PREFIXES = ("SDF",)
CLOCK_GATE_PREFIXES = ("ICG",)


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, level, name, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{level:<14} {name:<22} {'PASS' if ok else 'FAIL'}  {text}")

    def note(self, level, name, text):
        print(f"{level:<14} {name:<22} ----  {text}")


# DATABASE ACCESS
def read_level(odb, path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def shrunk(box):
    return (box[0] + 0.001, box[1] + 0.001, box[2] - 0.001, box[3] - 0.001)


def inside(inner, outer, tolerance=1e-6):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def is_sram(master):
    return master.isBlock() and master.getName().startswith("fakeram")


def layer_index(tech, name):
    layer = tech.findLayer(name)
    if layer is None:
        raise RuntimeError(f"layer {name} is not in the technology")
    return layer.getRoutingLevel()


# UTILISATION AND OUTLINE
def cell_area(block):
    """Standard cells and taps. Filler and decap cells, which fill the rows at the end of
    the flow, are left out."""
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if (master.isBlock() or master.getType().startswith("CORE_SPACER")
                or master.getName().startswith(("FILLER", "DECAP"))):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return area


def check_outline(report, name, block, settings):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    for key, actual in (("DIE_AREA", die), ("CORE_AREA", core)):
        wanted = tuple(float(v) for v in settings[key].split())
        ok = len(wanted) == 4 and all(abs(a - w) < 0.001 for a, w in zip(actual, wanted))
        report.item(name, key.lower(), ok, f"database {fmt_box(actual)}, settings {settings[key]}")
    return die, core


def fmt_box(box):
    return " ".join(f"{v:.3f}" for v in box)


def check_top_outline(report, name, die, core):
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    report.item(name, "die_ratio", abs(ratio / DIE_RATIO - 1) <= DIE_RATIO_TOLERANCE,
                f"{width:.3f} x {height:.3f} um, {ratio:.4f} (target {DIE_RATIO} within "
                f"{DIE_RATIO_TOLERANCE:.0%})")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    even = abs(margins[0] - margins[2]) < 0.001 and abs(margins[1] - margins[3]) < 0.001
    margin_ratio = margins[0] / margins[1] if margins[1] > 0 else float("inf")
    report.item(name, "core_margins", even and abs(margin_ratio / DIE_RATIO - 1) <= DIE_RATIO_TOLERANCE,
                "west, south, east, north " + " ".join(f"{m:.3f}" for m in margins)
                + f" um, x over y {margin_ratio:.4f}")


def check_utilisation(report, name, block, core, level_cells, judged):
    sram_area = 0.0
    outline_area = 0.0
    flat_cells = cell_area(block)
    missing = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if is_sram(master):
            sram_area += area
        else:
            outline_area += area
            if master.getName() in level_cells:
                flat_cells += level_cells[master.getName()]
            else:
                missing.add(master.getName())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    flat = 100 * (flat_cells + sram_area) / core_area
    if missing:
        report.item(name, "flat_utilisation", False,
                    "no database given for block " + ", ".join(sorted(missing)))
    else:
        low, high = UTILISATION_TARGET - UTILISATION_TOLERANCE, UTILISATION_TARGET + UTILISATION_TOLERANCE
        text = (f"{flat:.1f}% (target {UTILISATION_TARGET:.0f} +- {UTILISATION_TOLERANCE:.0f}): "
                f"cells {flat_cells:,.0f} um2 over all levels, SRAM {sram_area:,.0f} um2, "
                f"core {core_area:,.0f} um2")
        if judged:
            report.item(name, "flat_utilisation", low <= flat <= high, text)
        else:
            report.note(name, "flat_utilisation", text + ", not judged at this stage")
    outline = 100 * (cell_area(block) + sram_area + outline_area) / core_area
    report.note(name, "utilisation_pct", f"{outline:.1f}% as sign-off counts it, with lane outlines "
                                         f"({outline_area:,.0f} um2)")


# MACROS
def pin_side(block, master, orient):
    """Side of the placed outline that a macro's signal pins lie on."""
    width, height = master.getWidth(), master.getHeight()
    sides = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if shape.xMin() == 0:
                    sides.add("west")
                elif shape.xMax() == width:
                    sides.add("east")
                elif shape.yMin() == 0:
                    sides.add("south")
                elif shape.yMax() == height:
                    sides.add("north")
    if len(sides) != 1:
        return None
    side = sides.pop()
    if orient in ("MY", "R180") and side in ("west", "east"):
        side = "east" if side == "west" else "west"
    if orient in ("MX", "R180") and side in ("north", "south"):
        side = "north" if side == "south" else "south"
    return side


def check_macros(report, name, block, core, settings):
    missing = [key for key in MACRO_SETTINGS if not settings.get(key)]
    if missing:
        report.item(name, "macro_settings", False, "settings lack " + ", ".join(missing))
        return
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    page_pattern = re.compile(settings["SRAM_PAGE_PATTERN"])
    bank_pattern = re.compile(settings["SRAM_BANK_PATTERN"])
    channel = float(settings["SRAM_PIN_CHANNEL"])
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    srams = [inst for inst in macros if is_sram(inst.getMaster())]
    lanes = [inst for inst in macros if not is_sram(inst.getMaster())]

    # Placement and core
    loose = [m.getName() for m in macros if m.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    outside = [m.getName() for m in macros if not inside(box_um(block, m.getBBox()), core)]
    report.item(name, "macros_fixed", not loose, f"{len(macros) - len(loose)} of {len(macros)} fixed"
                + (": loose " + ", ".join(loose[:4]) if loose else ""))
    report.item(name, "macros_in_core", not outside, f"{len(macros) - len(outside)} of {len(macros)} inside"
                + (": outside " + ", ".join(outside[:4]) if outside else ""))

    # SRAM rows
    rows = {0: {}, 1: {}}
    unnamed = []
    for inst in srams:
        page = page_pattern.search(inst.getName())
        bank = bank_pattern.search(inst.getName())
        if page is None or int(page.group(1)) not in rows:
            unnamed.append(inst.getName())
            continue
        rows[int(page.group(1))][int(bank.group(1)) if bank else "redundancy"] = inst
    complete = not unnamed and all(sorted(rows[p], key=str) == sorted(list(range(8)) + ["redundancy"], key=str)
                                   for p in rows)
    report.item(name, "sram_names", complete,
                f"{len(srams)} SRAMs, eight banks and a redundancy SRAM a page" if complete else
                f"{len(srams)} SRAMs, pages found {[sorted(rows[p], key=str) for p in rows]}"
                + (f", unnamed {unnamed[:3]}" if unnamed else ""))
    if not complete:
        return

    for page, row_name in ((0, "north"), (1, "south")):
        row = rows[page]
        order = [row[b] for b in range(8)] + [row["redundancy"]]
        boxes = [box_um(block, inst.getBBox()) for inst in order]
        # place_macro puts the pins on the M4 tracks, so flush means within one track pitch.
        tolerance = 0.05
        if row_name == "north":
            flush = all(abs(b[3] - core[3]) <= tolerance for b in boxes)
        else:
            flush = all(abs(b[1] - core[1]) <= tolerance for b in boxes)
        report.item(name, f"sram_row_{row_name}", flush,
                    f"page {page} flush with the {row_name} core edge" if flush else
                    f"page {page} edges " + " ".join(f"{b[3] if row_name == 'north' else b[1]:.3f}" for b in boxes))

        wrong = []
        for position, inst in enumerate(order):
            facing = "east" if position % 2 == 0 else "west"
            wanted = SRAM_ORIENT[(row_name, facing)]
            side = pin_side(block, inst.getMaster(), inst.getOrient())
            if inst.getOrient() != wanted or side != facing:
                wrong.append(f"{inst.getName()} {inst.getOrient()} (pins {side})")
        report.item(name, f"sram_orient_{row_name}", not wrong,
                    "pairs face their pin channels, redundancy faces east" if not wrong else
                    "; ".join(wrong[:3]))

        gaps = []
        bad = []
        for position in range(len(order) - 1):
            gap = boxes[position + 1][0] - boxes[position][2]
            gaps.append(gap)
            if position % 2 == 0 and position < 8:
                if gap < max(PIN_CHANNEL_MIN, channel) - 0.001:
                    bad.append(f"pin channel {position}-{position + 1} {gap:.2f} um")
            elif abs(gap) > ABUT:
                bad.append(f"backs {position}-{position + 1} {gap:.2f} um apart")
        report.item(name, f"sram_channels_{row_name}", not bad,
                    "gaps " + " ".join(f"{g:.2f}" for g in gaps) + " um" + ("; " + "; ".join(bad) if bad else ""))

    # Lanes
    if lanes:
        south_top = max(box_um(block, i.getBBox())[3] for i in rows[1].values())
        north_bottom = min(box_um(block, i.getBBox())[1] for i in rows[0].values())
        lane_boxes = [box_um(block, inst.getBBox()) for inst in lanes]
        centre_x = (min(b[0] for b in lane_boxes) + max(b[2] for b in lane_boxes)) / 2
        centre_y = (min(b[1] for b in lane_boxes) + max(b[3] for b in lane_boxes)) / 2
        wrong = []
        for inst, box in zip(lanes, lane_boxes):
            row_name = "north" if (box[1] + box[3]) / 2 > centre_y else "south"
            # A middle column, with an odd number of columns, counts as west.
            column = "west" if (box[0] + box[2]) / 2 <= centre_x + (box[2] - box[0]) / 4 else "east"
            wanted = LANE_ORIENT[(row_name, column)]
            if inst.getOrient() != wanted or not (box[1] >= south_top and box[3] <= north_bottom):
                wrong.append(f"{inst.getName()} {inst.getOrient()} in the {row_name}-{column}")
        report.item(name, "lane_cluster", not wrong,
                    f"{len(lanes)} lanes between the SRAM rows, mirrored about the cluster centre"
                    if not wrong else "; ".join(wrong[:3]))

    # Vertical channels between macros, and to the core edges
    narrow = []
    for inst in macros:
        box = box_um(block, inst.getBBox())
        east = core[2] - box[2]
        for other in macros:
            other_box = box_um(block, other.getBBox())
            if other is inst or other_box[0] < box[2] - ABUT or other_box[1] >= box[3] or other_box[3] <= box[1]:
                continue
            east = min(east, other_box[0] - box[2])
        west = box[0] - core[0]
        for gap in (east, west):
            if ABUT < gap < CHANNEL_MIN:
                narrow.append(f"{gap:.2f} um beside {inst.getName()}")
    report.item(name, "channels", not narrow,
                f"no channel under {CHANNEL_MIN:.0f} um between macros or to the core edge"
                if not narrow else "; ".join(narrow[:3]))

    # Halos
    # Rows inside a halo would let the legalizer put cells there. Cells are judged too once
    # they sit on rows, but not after global placement alone, which may still overlap a halo.
    halos = [tuple(box_um(block, m.getBBox())[i] + d for i, d in enumerate((-halo_x, -halo_y, halo_x, halo_y)))
             for m in macros]
    rows_by_y = {}
    bad_rows = 0
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        rows_by_y.setdefault(round(box[1], 3), []).append(box)
        if any(overlaps(shrunk(box), halo) for halo in halos):
            bad_rows += 1
    intruders = 0
    off_rows = 0
    example = ""
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        box = box_um(block, inst.getBBox())
        if not any(inside(box, row, 0.001) for row in rows_by_y.get(round(box[1], 3), [])):
            off_rows += 1
        if any(overlaps(shrunk(box), halo) for halo in halos):
            intruders += 1
            example = example or inst.getName()
    if off_rows:
        report.item(name, "halos", bad_rows == 0,
                    f"{bad_rows} rows inside {halo_x} x {halo_y} um of a macro; cells not judged, "
                    f"{off_rows} are not on a row yet")
    else:
        report.item(name, "halos", bad_rows == 0 and intruders == 0,
                    f"{bad_rows} rows and {intruders} cells inside {halo_x} x {halo_y} um of a macro"
                    + (f", e.g. {example}" if example else ""))


# PINS AND LAYERS
def check_pins(report, name, block):
    rules = PIN_SIDES.get(name)
    if rules is None:
        report.item(name, "pin_sides", False, "no pin sides are planned for this design")
        return
    die = box_um(block, block.getDieArea())
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        wanted = next((side for pattern, side in rules if fnmatch.fnmatchcase(bterm.getName(), pattern)), None)
        sides = set()
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                box = box_um(block, shape)
                if abs(box[0] - die[0]) < 0.001:
                    sides.add("west")
                elif abs(box[2] - die[2]) < 0.001:
                    sides.add("east")
                elif abs(box[1] - die[1]) < 0.001:
                    sides.add("south")
                elif abs(box[3] - die[3]) < 0.001:
                    sides.add("north")
                else:
                    sides.add("inside")
        if wanted is None or sides != {wanted}:
            wrong.append(f"{bterm.getName()} on {','.join(sorted(sides)) or 'no pin'} (wanted {wanted})")
    report.item(name, "pin_sides", not wrong, f"{count} signal pins on their sides" if not wrong
                else f"{len(wrong)} of {count} misplaced: " + "; ".join(wrong[:4]))


def check_layers(report, name, odb, db, block, settings):
    plan = PLAN.get(name)
    if plan is None:
        report.item(name, "routing_layers", False, "no routing layers are planned for this design")
        return
    tech = db.getTech()
    low, high = plan["signal"]
    ok = settings["MIN_ROUTING_LAYER"] == low and settings["MAX_ROUTING_LAYER"] == high
    report.item(name, "routing_settings", ok,
                f"signals on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']} (planned {low} to {high})")
    low_level, high_level = layer_index(tech, low), layer_index(tech, high)

    supply_pins = set()
    signal_pins = set()
    for bterm in block.getBTerms():
        layers = {shape.getTechLayer().getName() for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
        (supply_pins if bterm.getSigType() in ("POWER", "GROUND") else signal_pins).update(layers)
    report.item(name, "supply_pins", supply_pins == {plan["supply"]},
                f"supply pins on {', '.join(sorted(supply_pins)) or 'nothing'} (planned {plan['supply']})")
    stray = sorted(l for l in signal_pins if not low_level <= layer_index(tech, l) <= high_level)
    report.item(name, "signal_pin_layers", not stray,
                f"signal pins on {', '.join(sorted(signal_pins))}" + (f"; outside {low} to {high}" if stray else ""))

    supply_wires = set()
    signal_wires = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        supply_wires.add(wire.getTechLayer().getName())
        elif net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                if opcode == odb.dbWireDecoder.PATH:
                    signal_wires.add(decoder.getLayer().getName())
    top_supply = max(supply_wires, key=lambda l: layer_index(tech, l)) if supply_wires else None
    report.item(name, "supply_layers", top_supply == plan["supply"],
                f"supply grid on {', '.join(sorted(supply_wires, key=lambda l: layer_index(tech, l))) or 'nothing'}")
    if signal_wires:
        # The router reaches cell pins on M1, so only layers above the top one are stray.
        stray = sorted(l for l in signal_wires if layer_index(tech, l) > high_level)
        report.item(name, "signal_layers", not stray, f"signal wires on {', '.join(sorted(signal_wires))}"
                    + (f"; above {high}" if stray else ""))
    else:
        report.note(name, "signal_layers", "not routed yet, routing layers judged from the settings")

    # Top nets cross a hardened block above its own routing layers.
    for master in {inst.getMaster() for inst in block.getInsts()
                   if inst.getMaster().isBlock() and not is_sram(inst.getMaster())}:
        blocked = {shape.getTechLayer().getName() for shape in master.getObstructions()
                   if shape.getTechLayer().getType() == "ROUTING"}
        for mterm in master.getMTerms():
            if mterm.getSigType() == "SIGNAL":
                blocked.update(g.getTechLayer().getName() for p in mterm.getMPins() for g in p.getGeometry())
        above = sorted(l for l in blocked if layer_index(tech, l) > layer_index(tech, "M5"))
        report.item(name, f"{master.getName()}_abstract", not above,
                    f"blocks {', '.join(sorted(blocked, key=lambda l: layer_index(tech, l)))}"
                    + (f", so top nets cannot cross on {', '.join(above)}" if above else
                       ", so top nets cross on M6 and M7"))


# SCAN
def master_name(inst):
    return inst.getMaster().getName()


def output_nets(inst):
    return [it.getNet() for it in inst.getITerms() if it.isOutputSignal() and it.getNet() is not None]


def clock_root(net):
    """Port that drives a clock net, traced back through buffers, inverters and clock gates."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        ports = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst()
        if master_name(source).startswith(CLOCK_GATE_PREFIXES):
            upstream = source.findITerm("CLK")
        elif master_name(source).startswith(BUFFER_PREFIXES):
            upstream = next((it for it in source.getITerms() if it.isInputSignal()), None)
        else:
            return None
        net = upstream.getNet() if upstream else None
    return None


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


def next_links(net, block_chains):
    """Scan inputs reached from a net through buffers and inverters."""
    links = []
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                links.append(("port", bterm.getName(), None))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if master_name(inst).startswith(SCAN_PREFIXES) and pin == "SI":
                links.append(("flop", inst, None))
            elif inst.getMaster().isBlock() and pin == "scan_in" and inst.getMaster().getName() in block_chains:
                links.append(("block", inst, None))
            elif master_name(inst).startswith(BUFFER_PREFIXES):
                queue.extend(output_nets(inst))
    return links


def trace_chain(block, start_net, block_chains):
    flops = []
    clocks = set()
    seen = set()
    net = start_net
    while True:
        links = next_links(net, block_chains)
        ports = [l for l in links if l[0] == "port"]
        cells = [l for l in links if l[0] != "port"]
        if len(cells) > 1:
            return None, flops, clocks, f"forks into {len(cells)} scan inputs"
        if not cells:
            ends = [p[1] for p in ports if p[1].startswith("scan_out")]
            if ends:
                return ends[0], flops, clocks, ""
            return None, flops, clocks, "ends at " + (ports[0][1] if ports else "no scan output")
        kind, inst, _ = cells[0]
        if inst.getName() in seen:
            return None, flops, clocks, "loops"
        seen.add(inst.getName())
        if kind == "flop":
            flops.append(inst)
            clocks.add(clock_root(pin_net(inst, "CLK")))
            outputs = output_nets(inst)
            net = outputs[0] if outputs else None
        else:
            length, _ = block_chains[inst.getMaster().getName()]
            flops.extend([inst] * length)
            clocks.add(clock_root(pin_net(inst, "core_clk")))
            net = pin_net(inst, "scan_out")
        if net is None:
            return None, flops, clocks, f"stops at {inst.getName()}"


def module_name(inst):
    module = inst.getModule()
    return module.getName().split("$")[0] if module is not None else ""


def find_synchronizers(block, flops, module, first_stage):
    """Names of the flops of the synchronizer module, or of any hierarchy with a first stage."""
    if len(block.getModules()) > 1:
        return {inst.getName() for inst in flops if module_name(inst) == module}
    # A DEF has no modules. Synthesis names the second stage after its output, so every flop
    # that shares a hierarchy with a first stage counts.
    prefixes = {inst.getName().rpartition("/")[0] for inst in flops
                if inst.getName().rpartition("/")[2].startswith(first_stage)}
    return {inst.getName() for inst in flops if inst.getName().rpartition("/")[0] in prefixes}


def check_scan(report, name, block, synchronizers, block_chains, judge):
    flops = [inst for inst in block.getInsts() if master_name(inst).startswith(FLOP_PREFIXES)]
    synchronizing = find_synchronizers(block, flops, *synchronizers)
    scan = [inst for inst in flops if master_name(inst).startswith(SCAN_PREFIXES)]
    expected = len(flops) - len(synchronizing)
    plain = [inst for inst in flops if inst not in scan and inst.getName() not in synchronizing]
    summary = (f"{len(scan)} scan flops of {expected} ({len(flops)} flops less "
               f"{len(synchronizing)} synchronizer flops)")
    if not judge:
        report.note(name, "scan_flops", summary + "; not judged, scan not inserted yet (--no-scan)")
        return None
    report.item(name, "scan_flops", expected > 0 and not plain,
                summary + (f"; not scan: {', '.join(i.getName() for i in plain[:3])}" if plain else ""))

    inputs = sorted((b for b in block.getBTerms() if b.getName().startswith("scan_in")),
                    key=lambda b: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", b.getName())])
    plan = PLAN.get(name, {}).get("chains", [])
    chains = []
    problems = []
    on_chain = 0
    for index, bterm in enumerate(inputs):
        end, members, clocks, problem = trace_chain(block, bterm.getNet(), block_chains)
        if end is None:
            problems.append(f"{bterm.getName()} {problem}")
            continue
        own = sum(1 for m in members if not m.getMaster().isBlock())
        on_chain += own
        clocks.discard(None)
        if index < len(plan) and clocks != {plan[index]}:
            problems.append(f"{bterm.getName()} holds {', '.join(sorted(clocks)) or 'no traced clock'}, "
                            f"planned {plan[index]}")
        chains.append((bterm.getName(), end, len(members), clocks))
        report.note(name, "scan_chain", f"{bterm.getName()} to {end}: {len(members)} flops on "
                                        f"{', '.join(sorted(clocks)) or 'no traced clock'}")
    wanted = len(plan) if plan else None
    mixed = [c[0] for c in chains if len(c[3]) > 1]
    empty = [c[0] for c in chains if c[2] == 0]
    ok = (wanted is not None and len(chains) == wanted and not problems and not mixed and not empty
          and on_chain == len(scan))
    report.item(name, "scan_chains", ok,
                f"{len(chains)} chains (planned {wanted}), {on_chain} of {len(scan)} scan flops on them"
                + (f"; {'; '.join(problems[:3])}" if problems else "")
                + (f"; clocks mixed on {', '.join(mixed)}" if mixed else "")
                + (f"; no flop on {', '.join(empty)}" if empty else ""))
    if len(chains) == 1:
        return chains[0][2], chains[0][3]
    return None


# MAIN
def analyse(config):
    import odb
    report = Report()
    synchronizers = (config["synchronizers"], config["first_stage"])
    level_cells = {}
    block_chains = {}
    levels = []
    for path, settings in config["levels"]:
        db, block = read_level(odb, path, config["lefs"])
        levels.append((path, settings, db, block))

    # Hardened blocks first, so that the top can count their cells and chains.
    for path, settings, db, block in reversed(levels):
        name = block.getName()
        if name != settings["DESIGN_NAME"]:
            report.item(name, "design", False, f"{path} holds {name}, its settings are for {settings['DESIGN_NAME']}")
            continue
        print(f"{name:<14} {'database':<22} ----  {path}")
        die, core = check_outline(report, name, block, settings)
        is_top = path == config["levels"][0][0] and any(i.getMaster().isBlock() for i in block.getInsts())
        if is_top:
            check_top_outline(report, name, die, core)
            check_utilisation(report, name, block, core, level_cells, config["judge_utilisation"])
            check_macros(report, name, block, core, settings)
        else:
            level_cells[name] = cell_area(block)
            report.note(name, "cell_area", f"{level_cells[name]:,.1f} um2 with taps, "
                                           f"{100 * level_cells[name] / ((core[2] - core[0]) * (core[3] - core[1])):.1f}% of its core")
        check_pins(report, name, block)
        check_layers(report, name, odb, db, block, settings)
        chain = check_scan(report, name, block, synchronizers, block_chains, config["scan"])
        if chain is not None and not is_top:
            block_chains[name] = chain
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def read_settings(config_path):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set")
    command = ["make", "-s", "--no-print-directory", "-C", flow_home,
               f"DESIGN_CONFIG={os.path.abspath(config_path)}"] + [f"print-{key}" for key in SETTINGS + MACRO_SETTINGS]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    settings = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(":")
        if key in SETTINGS + MACRO_SETTINGS:
            settings[key] = value.strip()
    missing = [key for key in SETTINGS if not settings.get(key)]
    if result.returncode != 0 or missing:
        raise RuntimeError(f"settings of {config_path} lack {', '.join(missing) or 'nothing'}: "
                           f"{result.stderr.strip()[-300:]}")
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", nargs=2, action="append", metavar=("DATABASE", "CONFIG"),
                        help="placed .odb or .def of a level and its config.mk; the top first")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF level")
    parser.add_argument("--synchronizers", default="sync_cell", metavar="MODULE",
                        help="module whose flops are synchronizers and stay out of the chains")
    parser.add_argument("--first-stage", default="first_stage", metavar="NAME",
                        help="register name of a synchronizer's first stage, for a DEF")
    parser.add_argument("--no-scan", action="store_true", help="report the scan counts without judging them")
    parser.add_argument("--utilisation-note", action="store_true",
                        help="report flat utilization without judging it, for a database after the clock tree")
    parser.add_argument("--analyse", metavar="JSON", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.analyse:
        with open(args.analyse) as data:
            return analyse(json.load(data))

    if not args.level:
        parser.error("give at least the top with --level")
    try:
        levels = []
        for database, config_path in args.level:
            if not os.path.exists(database):
                raise RuntimeError(f"{database} does not exist")
            levels.append((os.path.abspath(database), read_settings(config_path)))
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"check_floorplan: cannot run: {error}")
        print("check_floorplan: 0 passed, 1 failed")
        return 2

    with tempfile.TemporaryDirectory() as scratch:
        config = os.path.join(scratch, "check.json")
        with open(config, "w") as out:
            json.dump({"levels": levels, "lefs": [os.path.abspath(l) for l in args.lef],
                       "synchronizers": args.synchronizers, "first_stage": args.first_stage,
                       "scan": not args.no_scan, "judge_utilisation": not args.utilisation_note}, out)
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                                 "--analyse", config], text=True, capture_output=True)
    lines = [l for l in result.stdout.splitlines() if not l.startswith(("[WARNING ORD-0039]", "OpenROAD"))]
    print("\n".join(lines))
    if result.returncode not in (0, 1) or not any(l.startswith("check_floorplan:") for l in lines):
        sys.stderr.write(result.stderr[-2000:])
        print("check_floorplan: the analysis did not finish")
        print("check_floorplan: 0 passed, 1 failed")
        return 2
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
