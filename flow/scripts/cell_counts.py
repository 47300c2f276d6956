#!/usr/bin/env python3

import re
import sys
from pathlib import Path

SECTION = re.compile(r"^=== (.+) ===$", re.M)
CELLS = re.compile(r"^\s+(\d+)\s+([\d.]+) cells$", re.M)
CELL_LINE = re.compile(r"^\s+(\d+)\s+[\d.]+\s+(\w+?)_ASAP7_75t_(R|L|SL)$", re.M)
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
STAT_WORDS = {"wires", "ports", "submodules", "memories", "processes", "cells"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_counts.py synth_stat.txt")
    text = Path(sys.argv[1]).read_text()
    marks = list(SECTION.finditer(text))
    if not marks:
        sys.exit(f"cell_counts: {sys.argv[1]} holds no module statistics")

    rows = []
    flavours = {name: 0 for name in FLAVOURS.values()}
    for number, mark in enumerate(marks):
        name = mark.group(1)
        if name == "design hierarchy":
            continue
        body = text[mark.end():marks[number + 1].start() if number + 1 < len(marks) else len(text)]
        cells = CELLS.search(body)
        if not cells:
            sys.exit(f"cell_counts: no cell count for {name}")
        flops = 0
        for count, base, flavour in CELL_LINE.findall(body):
            flavours[FLAVOURS[flavour]] += int(count)
            if base.startswith(("DFF", "SDF")):
                flops += int(count)
        module, _, instance = name.lstrip("\\").partition("$")
        rows.append((module, instance or "-", int(cells.group(1)), float(cells.group(2)), flops))

    # Macros: SRAMs are counted among their module's cells, hardened blocks only as submodules.
    local = text.split("=== design hierarchy ===")[0]
    modules = {mark.group(1).lstrip("\\").partition("$")[0] for mark in marks}
    macros = {}
    for count, name in re.findall(r"^\s+(\d+)\s+[\d.]+\s+(fakeram\w+)$", local, re.M):
        macros[name] = macros.get(name, 0) + int(count)
    for count, name in re.findall(r"^\s+(\d+)\s+-\s+(\w+)$", local, re.M):
        if name not in modules | STAT_WORDS:
            macros[name] = macros.get(name, 0) + int(count)

    total_cells = sum(row[2] for row in rows)
    print(f"{'module':<22} {'instance':<44} {'cells':>7} {'area_um2':>10} {'flops':>6}")
    for module, instance, cells, area, flops in sorted(rows, key=lambda row: -row[2]):
        print(f"{module:<22} {instance:<44} {cells:>7} {area:>10.1f} {flops:>6}")
    print(f"{'total':<22} {'':<44} {total_cells:>7} {sum(row[3] for row in rows):>10.1f} {sum(row[4] for row in rows):>6}")
    mix = ", ".join(f"{name} {100.0 * count / max(1, total_cells):.0f}%" for name, count in flavours.items())
    print(f"Vt mix: {mix}")
    if macros:
        print("macros: " + ", ".join(f"{count} {name}" for name, count in sorted(macros.items())))


if __name__ == "__main__":
    main()
