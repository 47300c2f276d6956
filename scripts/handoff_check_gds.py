#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path


def fail(text):
    print(f"error: {text}")
    print("CHECK handoff_gds FAIL")
    sys.exit(1)


def read_def(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    units = die = None
    masters = collections.Counter()
    in_components = False
    with path.open() as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"{path}: the die is not a rectangle ({line.strip()})")
                die = numbers
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                masters[line.split()[2]] += 1
    if units is None or die is None or not masters:
        fail(f"{path}: no units, die area or components")
    return [value / units for value in die], masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the routed top")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=DEF",
                        help="a hardened block and its own routed DEF")
    parser.add_argument("--allow-empty", action="append", default=[], metavar="PATTERN",
                        help="masters that the platform has no layout for")
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        fail("this Python has no klayout module")
    if not arguments.gds.is_file():
        fail(f"cannot read {arguments.gds}")
    die, masters = read_def(arguments.def_file)

    layout = db.Layout()
    try:
        layout.read(str(arguments.gds))
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    failures = []

    # TOP CELL AND OUTLINE
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(f"top cells {tops}, expected only {arguments.top}")
    top = layout.top_cell()
    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    if any(abs(found - expected) > layout.dbu for found, expected in zip(outline, die)):
        failures.append(f"{arguments.top} spans {outline} um, the die {die} um")
    print(f"{arguments.top}: {box.width():.3f} x {box.height():.3f} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # PLACED INSTANCES
    # Every component of the DEF must stand in the top cell with its own layout.
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    empty = []
    for master, count in sorted(masters.items()):
        cell = layout.cell(master)
        if cell is None:
            failures.append(f"{master}: {count} in the DEF, no cell in the GDS")
            continue
        if placed[master] != count:
            failures.append(f"{master}: {count} in the DEF, {placed[master]} in the GDS")
        if cell.bbox().empty():
            if any(fnmatch.fnmatch(master, pattern) for pattern in arguments.allow_empty):
                empty.append(f"{master} ({count})")
            else:
                failures.append(f"{master}: the cell has no layout")
    print(f"{sum(masters.values())} instances of {len(masters)} masters in the DEF, "
          f"{sum(placed[master] for master in masters)} of them placed in the GDS")
    if empty:
        print(f"note: no layout in the platform for {', '.join(empty)}")

    # HARDENED BLOCKS
    for entry in arguments.block:
        name, _, block_def = entry.partition("=")
        block_die, block_masters = read_def(Path(block_def))
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"{name}: no cell in the GDS")
            continue
        box = cell.dbbox()
        span = [box.left, box.bottom, box.right, box.top]
        if any(abs(found - expected) > layout.dbu for found, expected in zip(span, block_die)):
            failures.append(f"{name} spans {span} um, its own die {block_die} um")
        inside = collections.Counter()
        for instance in cell.each_inst():
            inside[instance.cell.name] += instance.size()
        merged = sum(min(inside[master], count) for master, count in block_masters.items())
        if any(inside[master] != count for master, count in block_masters.items()):
            failures.append(f"{name}: {merged} of the {sum(block_masters.values())} instances of its DEF in the GDS")
        print(f"{name}: {placed[name]} placed, {box.width():.3f} x {box.height():.3f} um, "
              f"{merged} of the {sum(block_masters.values())} instances of its DEF merged")

    for line in failures[:20]:
        print(f"fail: {line}")
    print(f"CHECK handoff_gds {'FAIL' if failures else 'PASS'} {len(failures)}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
