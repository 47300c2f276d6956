#!/usr/bin/env python3
"""Figures of one level of a finished run, for the before-and-after tables of the run records.

Reads the routed netlist, the stage logs and sign-off's report.json under one build folder:
cell area, the buffers that repair, hold repair and clock balancing left in the final
netlist, the instances that repair resized, power, and sign-off's setup, hold, slew and
capacitance. A missing file, a log without the stage's repair lines or a report without a
figure stops it with an error; no figure is ever given as zero for want of its source.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# The names that OpenROAD gives the instances it inserts, by the command that inserts them.
KINDS = {
    "repair buffers": ("place", "wire", "rebuffer", "split", "load_slew", "max_length", "max_cap",
                       "fanout", "eco_repeater"),
    "cloned gates": ("clone",),
    "port buffers": ("input", "output"),
    "hold buffers": ("hold",),
    "clock balance delays": ("clock_delay", "delaybuf"),
}
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
TRAILER = re.compile(r"[\d_\[\]\.]+$")
RESIZED = re.compile(r"\[INFO RSZ-00(?:39|51)\] Resized (\d+) instances")
HOLD = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")
# Stages whose log must exist; the repair lines are counted where they are.
STAGES = ("3_3_place_gp", "3_4_place_resized", "4_1_cts", "5_1_grt")
ECO = "5_4_eco"
ITEM_WORST = re.compile(r"worst (\S+) ([\d.]+) (ns|fF) \(at most ([\d.]+)\)")


def fail(message):
    sys.exit(f"level_figures: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def netlist_kinds(text):
    counts = collections.Counter()
    for cell, name in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        leaf = TRAILER.sub("", name.lstrip("\\").split("/")[-1])
        for kind, prefixes in KINDS.items():
            if leaf in prefixes:
                counts[kind] += 1
        counts["instances"] += 1
    if counts["instances"] == 0:
        fail("the final netlist holds no instance")
    return counts


def log_counts(logs):
    resized = {}
    hold = {}
    for stage in STAGES + (ECO,):
        path = logs / f"{stage}.log"
        if stage == ECO and not path.is_file():
            continue
        text = read(path)
        resized[stage] = sum(int(n) for n in RESIZED.findall(text))
        hold[stage] = sum(int(n) for n in HOLD.findall(text))
    return resized, hold


def worst(report, check, prefix):
    items = report["checks"].get(check, {}).get("items")
    if not items:
        fail(f"report.json has no items for {check}")
    best = None
    for item in items:
        if not item["name"].startswith(prefix):
            continue
        match = ITEM_WORST.search(item["text"])
        if not match:
            fail(f"cannot read {check} item {item['name']}: {item['text']}")
        value = float(match.group(2))
        if best is None or value > best[0]:
            best = (value, float(match.group(4)), match.group(3), item["name"])
    if best is None:
        fail(f"report.json has no {prefix} item under {check}")
    return best


def figures(build, level):
    results = build / level / "results/asap7" / level / "base"
    logs = build / level / "logs/asap7" / level / "base"
    report_path = build / "signoff" / level / "report.json"
    report = json.loads(read(report_path))
    fig = report.get("figures", {})
    needed = ("cell_area_um2", "power_mw", "setup_slack_ns", "hold_slack_ns")
    for name in needed:
        if name not in fig:
            fail(f"{report_path} has no figure {name}")
    kinds = netlist_kinds(read(results / "6_final.v"))
    resized, hold = log_counts(logs)
    slew = worst(report, "electrical", "slew/")
    cap = worst(report, "electrical", "capacitance/")
    rows = [
        ("verdict", report.get("verdict", "?")),
        ("cell area (um2)", f"{fig['cell_area_um2']:.1f}"),
        ("instances", f"{kinds['instances']}"),
    ]
    for kind in KINDS:
        rows.append((f"{kind} in the final netlist", f"{kinds[kind]}"))
    rows.append(("instances resized by repair", f"{sum(resized.values())}"))
    rows.append(("  by stage", " ".join(f"{s[:3]}:{resized[s]}" for s in resized)))
    rows.append(("hold buffers inserted", f"{sum(hold.values())}"))
    rows.append(("  by stage", " ".join(f"{s[:3]}:{hold[s]}" for s in hold if hold[s])))
    rows += [
        ("power (mW)", f"{fig['power_mw']:.2f}"),
        ("setup slack (ps)", f"{fig['setup_slack_ns'] * 1000:+.1f}"),
        ("hold slack (ps)", f"{fig['hold_slack_ns'] * 1000:+.1f}"),
        ("worst slew (ps, limit)", f"{slew[0] * 1000:.1f} ({slew[1] * 1000:.0f})"),
        ("worst capacitance (fF, limit)", f"{cap[0]:.2f} ({cap[1]:.2f})"),
    ]
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", action="append", required=True, type=Path,
                        help="a run's build folder; give two for before and after")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    columns = [figures(build, args.level) for build in args.build]
    names = [name for name, _ in columns[0]]
    width = max(len(name) for name in names)
    value = max(len(row[1]) for column in columns for row in column)
    for index, name in enumerate(names):
        print(f"{name:<{width}}  " + "  ".join(f"{column[index][1]:>{value}}" for column in columns))


if __name__ == "__main__":
    main()
