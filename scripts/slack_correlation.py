#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fit_layer_rc as rc

OPTIMISM_LIMIT = 25.0   # ps, at global route after its margin
ENDPOINTS = 1000

SLACK_TCL = r"""
suppress_message STA 1212
foreach library $::libraries { read_liberty $library }
if {$::netlist ne ""} {
    foreach lef $::lefs { read_lef $lef }
    read_verilog $::netlist
    link_design $::top
} else {
    read_db $::database
}

# CONSTRAINTS
set ::env(SDC_MODE) func
set ::clock_tree_built $::tree
cd $::root
read_sdc $::sdc
if {$::tree} { set_propagated_clock [all_clocks] }
sta::set_analysis_type_cmd on_chip_variation

# PARASITICS
# The SDC asks for clock arrivals, so the parasitics are loaded after it.
if {$::spef ne ""} {
    read_spef $::spef
} else {
    source $::stock
    source $::layer_rc
    estimate_parasitics $::estimate
}

set output [open $::output w]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    puts $output "[$end check_role]\t$pin\t[expr {[$end slack] * 1e12}]"
}
close $output
"""

STAGES = [
    ("placement", "3_place", "-placement", 0),
    ("cts", "4_cts", "-placement", 1),
    ("grt", "5_1_grt", "-global_routing", 1),
]
MARGIN_SETTINGS = {"placement": "SETUP_SLACK_MARGIN", "cts": "CTS_SETUP_MARGIN", "grt": "GRT_SETUP_MARGIN"}


def fail(message):
    print(f"error: {message}")
    print(f"CHECK slack_correlation FAIL error {OPTIMISM_LIMIT:g}")
    sys.exit(1)


def normal(name):
    return name.replace("\\", "")


def slacks(variables, scratch, name):
    output = scratch / f"{name}.tsv"
    output.unlink(missing_ok=True)
    variables = dict(variables, output=output)
    try:
        rc.run_openroad(SLACK_TCL, variables, scratch, name)
    except SystemExit as error:
        fail(str(error))
    found = {}
    for line in output.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"unreadable slack line in {output}: {line}")
        role, pin, slack = fields
        if role in ("setup", "output setup") and slack != "inf":
            found[normal(pin)] = float(slack)
    if not found:
        fail(f"no setup endpoints in {output}")
    return found


def flow_margins(config):
    """The stage margins that the flow sets, in ps."""
    text = Path(config).read_text() if Path(config).is_file() else ""
    margins = {}
    for stage, setting in MARGIN_SETTINGS.items():
        found = re.search(rf"^export\s+{setting}\s*\??=\s*(-?[\d.]+)", text, re.M)
        if not found:
            fail(f"{config} sets no {setting}")
        margins[stage] = float(found.group(1))
    return margins


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="Stage slack against sign-off slack over the worst endpoints.")
    parser.add_argument("--layer-rc", default="flow/kit/layer_rc_asap7.tcl")
    parser.add_argument("--results", default=rc.RESULTS)
    parser.add_argument("--netlist", default="build/signoff/row_lane/layout/final.v")
    parser.add_argument("--spef", default="build/signoff/row_lane/parasitics/SS.spef")
    parser.add_argument("--sdc", default="flow/constraints/row_lane.sdc")
    parser.add_argument("--config", default="flow/row_lane/config.mk")
    parser.add_argument("--top", default="row_lane")
    parser.add_argument("--stock", default=rc.STOCK_RC)
    parser.add_argument("--scratch", default="build/rcfit/correlation")
    parser.add_argument("--lib", action="append", default=[], help="slow Liberty of a macro; repeatable")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro; repeatable")
    arguments = parser.parse_args()

    scratch = Path(arguments.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    databases = {stage: Path(arguments.results) / f"{name}.odb" for stage, name, _, _ in STAGES}
    for path in [arguments.layer_rc, arguments.netlist, arguments.spef, arguments.sdc, arguments.stock,
                 *databases.values(), *arguments.lib, *arguments.lef]:
        if not Path(path).is_file():
            fail(f"no {path}")
    margins = flow_margins(arguments.config)

    try:
        libraries = " ".join(rc.slow_libraries() + [str(Path(path).resolve()) for path in arguments.lib])
    except SystemExit as error:
        fail(str(error))
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = sorted(platform.glob("asap7_tech_1x_*.lef")) + sorted(platform.glob("asap7sc7p5t_*_1x_*.lef"))
    lefs += [Path(path).resolve() for path in arguments.lef]
    if len(lefs) < 2:
        fail(f"no technology and cell LEF under {platform}")
    common = {"libraries": libraries, "lefs": " ".join(str(path) for path in lefs), "root": Path.cwd(), "sdc": Path(arguments.sdc).resolve(),
              "stock": Path(arguments.stock).resolve(), "layer_rc": Path(arguments.layer_rc).resolve(),
              "top": arguments.top, "netlist": "", "database": "", "spef": "", "estimate": ""}

    # SIGN-OFF REFERENCE
    reference = slacks(dict(common, netlist=Path(arguments.netlist).resolve(), spef=Path(arguments.spef).resolve(),
                            tree=1), scratch, "signoff")
    worst = sorted(reference, key=reference.get)[:ENDPOINTS]
    print(f"sign-off: {len(reference)} setup endpoints, worst {reference[worst[0]]:.1f} ps, "
          f"{len(worst)}th worst {reference[worst[-1]]:.1f} ps")

    # STAGES
    print(f"\n{'stage':10} {'found':>6} {'mean':>7} {'median':>7} {'p99':>7} {'max':>7} "
          f"{'margin':>7} {'after':>7} {'needed':>7}   stage minus sign-off slack, ps")
    after_margin = {}
    for stage, name, estimate, tree in STAGES:
        found = slacks(dict(common, database=databases[stage].resolve(), estimate=estimate, tree=tree), scratch, stage)
        missing = [pin for pin in worst if pin not in found]
        if len(missing) > 0.01 * len(worst):
            fail(f"{len(missing)} of the {len(worst)} worst endpoints are not timed at {stage}, first {missing[0]}")
        differences = [found[pin] - reference[pin] for pin in worst if pin in found]
        optimism = max(differences)
        needed = max(0.0, math.ceil(optimism - OPTIMISM_LIMIT))
        after_margin[stage] = optimism - margins[stage]
        print(f"{stage:10} {len(differences):6d} {sum(differences) / len(differences):+7.1f} "
              f"{quantile(differences, 0.5):+7.1f} {quantile(differences, 0.99):+7.1f} {optimism:+7.1f} "
              f"{margins[stage]:7.0f} {after_margin[stage]:+7.1f} {needed:7.0f}")

        # Spread of the differences, in 10 ps bins
        bins = {}
        for difference in differences:
            bins[math.floor(difference / 10) * 10] = bins.get(math.floor(difference / 10) * 10, 0) + 1
        print("           " + "  ".join(f"[{low:+d},{low + 10:+d}) {count}" for low, count in sorted(bins.items())))

    print(f"\n'margin' is the flow's setting in {arguments.config}, 'after' the worst optimism less that margin,")
    print(f"'needed' the least margin that keeps every endpoint within {OPTIMISM_LIMIT:g} ps of sign-off.")
    worst_after = after_margin["grt"]
    print(f"CHECK slack_correlation {'PASS' if worst_after <= OPTIMISM_LIMIT else 'FAIL'} {worst_after:.1f} {OPTIMISM_LIMIT:g}")
    sys.exit(0 if worst_after <= OPTIMISM_LIMIT else 1)


if __name__ == "__main__":
    main()
