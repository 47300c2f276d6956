#!/usr/bin/env python3
import argparse
import re
import sys
import subprocess
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import CheckError, netlist_of, read_netlists, top_module  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PERCENT = 32.0
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")     # no logic: taps, fill and decap
MACRO = re.compile(r"^fakeram")


def count(modules, module, totals, left_out, macros, multiplier=1):
    for master, name, _ in module.instances:
        cell = KIT_CELL.match(master)
        if cell and PHYSICAL.match(cell.group(1)):
            left_out[cell.group(1)] += multiplier
        elif cell:
            totals[cell.group(2)] += multiplier
        elif master in modules:
            count(modules, modules[master], totals, left_out, macros, multiplier)
        elif MACRO.match(master):
            macros[master] += multiplier
        else:
            raise CheckError(f"{module.name}/{name} is a {master}, which is neither a kit cell nor a module of the netlists")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells in a gate netlist, counted through its hardened blocks.")
    parser.add_argument("netlists", nargs="+", help="the level's netlist or database, then those of its hardened blocks")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--work", default=str(ROOT / "build/checks/vt_mix"), help="folder for netlists written from databases")
    arguments = parser.parse_args()

    try:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        modules = read_netlists([netlist_of(Path(path), work, 600) for path in arguments.netlists])
        top = top_module(modules, arguments.top)
        totals = Counter()
        left_out = Counter()
        macros = Counter()
        count(modules, top, totals, left_out, macros)
        cells = sum(totals.values())
        if cells == 0:
            raise CheckError(f"{top.name} holds no standard cell")
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print(f"CHECK vt_mix FAIL error {LIMIT_PERCENT:g}")
        return 1

    print(f"{top.name}: {cells} standard cells")
    print("  ".join(f"{flavor} {totals[flavor]} ({100.0 * totals[flavor] / cells:.1f}%)" for flavor in ("R", "L", "SL")))
    if left_out:
        print("left out: " + ", ".join(f"{number} {name}" for name, number in sorted(left_out.items())))
    if macros:
        print("macros: " + ", ".join(f"{number} {name}" for name, number in sorted(macros.items())))
    share = 100.0 * totals["SL"] / cells
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"CHECK vt_mix {verdict} {share:.1f} {LIMIT_PERCENT:g}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
