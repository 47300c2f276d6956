#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fit_layer_rc as rc

OPTIMISM_LIMIT = 25.0   # ps, at global route after its margin
ENDPOINTS = 1000
PARTS = ["launch", "data", "capture", "rest"]
LOWER_LAYERS = ("M2", "M3", "M4")

SLACK_TCL = r"""
set_thread_count $::threads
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

# ENDPOINTS
proc normal {name} { string map {\\ {}} $name }
proc ps {seconds} { expr {$seconds * 1e12} }
proc cell {pin} {
    if {[$pin is_top_level_port]} { return port }
    get_property [get_cells -of_objects $pin] ref_name
}

set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]

# Without a list of endpoints, the paths are written for the worst ones by the caller's rule:
# the last setup end of each pin counts, and ties at the cut are all kept.
set wanted [dict create]
if {$::focus ne ""} {
    set handle [open $::focus]
    foreach name [split [string trim [read $handle]] \n] { dict set wanted $name 1 }
    close $handle
} else {
    set last [dict create]
    foreach end $ends {
        if {[$end check_role] ni {setup {output setup}}} continue
        set slack [ps [$end slack]]
        if {$slack ne "inf"} { dict set last [normal [get_full_name [$end pin]]] $slack }
    }
    set values [lsort -real [dict values $last]]
    set cut [lindex $values [expr {min($::count, [llength $values]) - 1}]]
    dict for {name slack} $last { if {$slack <= $cut} { dict set wanted $name 1 } }
}

set output [open $::output w]
set focus_ends {}
foreach end $ends {
    set path [$end path]
    set start [[$path start_path] pin]
    if {[$end check_role] in {setup {output setup}} && [dict exists $wanted [normal [get_full_name [$end pin]]]]} {
        lappend focus_ends $end
    }
    puts $output [join [list [$end check_role] [get_full_name [$end pin]] [ps [$end slack]] [ps [$end data_arrival_time]] \
        [ps [$end data_required_time]] [ps [$end margin]] [ps [$path arrival]] [$end is_path_delay] \
        [ps [$end target_clk_delay]] [get_full_name $start] [cell $start] [cell [$end pin]]] \t]
}
close $output

# The report gives the clock arrival at the launching pin along the path itself.
sta::set_report_path_format json
sta::redirect_file_begin $::paths
sta::report_path_ends $focus_ends
sta::redirect_file_end
sta::set_report_path_format full
"""

STAGES = [
    ("placement", "3_place", "-placement", 0),
    ("cts", "4_cts", "-placement", 1),
    ("grt", "5_1_grt", "-global_routing", 1),
]
MARGIN_SETTINGS = {"placement": "SETUP_SLACK_MARGIN", "cts": "CTS_SETUP_MARGIN", "grt": "GRT_SETUP_MARGIN"}
FIELDS = 12


def fail(message):
    print(f"error: {message}")
    print(f"CHECK slack_correlation FAIL error {OPTIMISM_LIMIT:g}")
    sys.exit(1)


def normal(name):
    return name.replace("\\", "")


def slacks(variables, scratch, name):
    """Each endpoint's slack (ps), and the parts of its path for those written out in full."""
    output = scratch / f"{name}.tsv"
    paths = scratch / f"{name}.paths.json"
    output.unlink(missing_ok=True)
    paths.unlink(missing_ok=True)
    variables = dict(variables, output=output, paths=paths)
    try:
        rc.run_openroad(SLACK_TCL, variables, scratch, name)
    except SystemExit as error:
        fail(str(error))
    found = {}
    values = {}
    for line in output.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != FIELDS:
            fail(f"unreadable slack line in {output}: {line}")
        role, pin, slack = fields[:3]
        if role in ("setup", "output setup") and slack != "inf":
            found[normal(pin)] = float(slack)
            try:
                values[normal(pin)] = [float(value) for value in fields[2:9]] + fields[9:]
            except ValueError:
                fail(f"unreadable slack line in {output}: {line}")
    if not found:
        fail(f"no setup endpoints in {output}")
    return found, path_parts(paths, values, variables["tree"])


def path_parts(paths, values, tree):
    """Launch and capture clock latency, data delay and the rest of each path in the report (ps)."""
    text = paths.read_text() if paths.is_file() else ""
    try:
        report = json.JSONDecoder().raw_decode(text[text.index("{"):])[0]["checks"]
    except (ValueError, KeyError) as error:
        fail(f"unreadable path report {paths}: {error}")
    ends = {}
    for check in report:
        ends[normal(check["endpoint"])] = check
    parts = {}
    for pin, check in ends.items():
        if pin not in values:
            continue
        slack, arrival, required, setup, raw, path_delay, capture, start, start_cell, end_cell = values[pin]
        if abs(check["slack"] * 1e12 - slack) > 0.01 + 1e-3 * abs(slack):
            fail(f"the path report of {pin} is not the path timed, "
                 f"slack {check['slack'] * 1e12:.2f} against {slack:.2f} ps")
        # With ideal clocks the report's clock pin arrival is not a latency, which is zero there.
        clock = check.get("source_clock_path") or []
        launch = clock[-1]["arrival"] * 1e12 if clock and tree else 0.0
        data = raw - launch
        if data < -0.5:
            fail(f"the data delay of {pin} comes out negative ({data:.1f} ps)")
        launch_used = arrival - data
        # A set_max_delay -ignore_clock_latency drops both latencies.
        if path_delay and abs(launch_used) < 1e-3 and launch > 0:
            capture = 0.0
        parts[pin] = {"slack": slack, "launch": launch_used, "data": data, "capture": capture,
                      "rest": required - capture, "setup": setup, "crpr": check.get("crpr", 0.0) * 1e12,
                      "start": normal(start), "start_cell": start_cell, "end_cell": end_cell,
                      "launch_nets": clock_nets(clock), "capture_nets": clock_nets(check.get("target_clock_path") or []),
                      "data_wire": sum(steps(check.get("source_path") or [], wires=True))}
        used = tree and abs(launch_used) > 1e-3
        parts[pin]["launch_wire"] = sum(steps(clock, wires=True)) if used else 0.0
        capture_points = check.get("target_clock_path") or []
        parts[pin]["capture_wire"] = sum(steps(capture_points, wires=True)) if tree and capture else 0.0
    return parts


def steps(points, wires):
    """Delays of a reported path (ps), over its nets or over its cell arcs."""
    for before, after in zip(points, points[1:]):
        if (before["instance"] != after["instance"]) == wires:
            yield (after["arrival"] - before["arrival"]) * 1e12


def clock_nets(points):
    """The nets of a clock path, from the clock port to the register."""
    names = []
    for point in points:
        net = normal(point.get("net", point["pin"]))
        if not names or names[-1] != net:
            names.append(net)
    return names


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


def timing_views(libs, lefs, fail):
    """The slow Liberty and the LEFs that time a netlist, the macros' own added."""
    try:
        libraries = " ".join(rc.slow_libraries() + [str(Path(path).resolve()) for path in libs])
    except SystemExit as error:
        fail(str(error))
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    found = sorted(platform.glob("asap7_tech_1x_*.lef")) + sorted(platform.glob("asap7sc7p5t_*_1x_*.lef"))
    if len(found) < 2:
        fail(f"no technology and cell LEF under {platform}")
    return libraries, found + [Path(path).resolve() for path in lefs]


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


# ROUTING OF THE CLOCK NETS
# Runs inside 'openroad -python', where odb is importable.
def dump_guides(database, output):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None or len(grid.getGridX()) < 2:
        sys.exit(f"no global-route grid in {database}")
    columns = grid.getGridX()
    step = statistics.median(after - before for before, after in zip(columns, columns[1:]))
    edges = {"all": {}, "clock": {}}
    for net in block.getNets():
        kind = net.getSigType()
        if kind not in ("SIGNAL", "CLOCK") or net.isSpecial():
            continue
        for guide in net.getGuides():
            box = guide.getBox()
            layer = guide.getLayer()
            span = box.xMax() - box.xMin() if layer.getDirection() == "HORIZONTAL" else box.yMax() - box.yMin()
            count = max(0, round(span / step) - 1)
            for group in ("all", "clock") if kind == "CLOCK" else ("all",):
                edges[group][layer.getName()] = edges[group].get(layer.getName(), 0) + count
    with open(output, "w") as handle:
        json.dump({"gcell_um": step / block.getDbUnitsPerMicron(), "edges": edges}, handle)


def read_guides(database, scratch, threads):
    output = scratch / (Path(database).stem + ".guides.json")
    output.unlink(missing_ok=True)
    command = ["openroad", "-python", "-no_splash", "-threads", str(threads), "-exit", str(Path(__file__).resolve()),
               "--dump-guides", str(database), str(output)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not output.is_file():
        fail(f"reading the route guides of {database} failed:\n{result.stdout[-2000:]}")
    return json.loads(output.read_text())


def route_resources(log):
    """Each layer's resource and demand from the last congestion report of a global-route log."""
    if not Path(log).is_file():
        fail(f"no global-route log {log}")
    tables = re.findall(r"Final congestion report:\n.*\n-+\n((?:\S+\s+\d+\s+\d+\s+[\d.]+%.*\n)+)", Path(log).read_text())
    if not tables:
        fail(f"no congestion report in {log}")
    resources = {}
    for row in tables[-1].splitlines():
        layer, resource, demand = row.split()[:3]
        if layer != "Total":
            resources[layer] = (int(resource), int(demand))
    return resources


# BREAKDOWN
def kind(cell):
    if cell == "port":
        return "port"
    if cell.startswith("fakeram"):
        return "SRAM"
    if cell == "row_lane":
        return "lane"
    if cell.startswith("ICG"):
        return "gate"
    return "register"


def lower_share(nets, wires):
    routed = [sum(wires[net]["lengths"].values()) for net in nets]
    lower = [sum(wires[net]["lengths"].get(layer, 0.0) for layer in LOWER_LAYERS) for net in nets]
    return sum(lower) / sum(routed) if sum(routed) > 0 else 0.0


def bucket(value, edges, unit=""):
    for low, high in zip(edges, edges[1:]):
        if low <= value < high:
            return f"{low:g}-{high:g}{unit}" if math.isfinite(high) else f"{low:g}{unit} and up"
    return f"below {edges[0]:g}{unit}"


def breakdown(worst, reference, stage):
    """Each endpoint's difference split into parts, as stage minus sign-off contributions to slack."""
    rows = {}
    for pin in worst:
        if pin not in stage:
            continue
        ours, theirs = stage[pin], reference[pin]
        row = {"launch": theirs["launch"] - ours["launch"], "data": theirs["data"] - ours["data"],
               "capture": ours["capture"] - theirs["capture"], "rest": ours["rest"] - theirs["rest"],
               "setup": theirs["setup"] - ours["setup"], "crpr": ours["crpr"] - theirs["crpr"],
               "total": ours["slack"] - theirs["slack"]}
        if abs(sum(row[part] for part in PARTS) - row["total"]) > 0.01:
            fail(f"the parts of {pin} do not add up to its slack difference")
        row["data_wire"] = theirs["data_wire"] - ours["data_wire"]
        row["launch_wire"] = theirs["launch_wire"] - ours["launch_wire"]
        row["capture_wire"] = ours["capture_wire"] - theirs["capture_wire"]
        row["same_start"] = ours["start"] == theirs["start"]
        rows[pin] = row
    return rows


def print_spread(label, rows):
    print(f"{label:10} {'part':8} {'mean':>7} {'stdev':>7} {'p1':>7} {'p99':>7} {'min':>7} {'max':>7} {'leads':>6}")
    leads = {part: 0 for part in PARTS}
    for row in rows.values():
        leads[max(PARTS, key=lambda part: abs(row[part]))] += 1
    for part in PARTS + ["setup", "crpr", "total"]:
        values = [row[part] for row in rows.values()]
        lead = f"{leads[part]:6d}" if part in leads else ""
        print(f"{'':10} {part:8} {statistics.mean(values):+7.1f} {statistics.pstdev(values):7.1f} "
              f"{quantile(values, 0.01):+7.1f} {quantile(values, 0.99):+7.1f} {min(values):+7.1f} {max(values):+7.1f} {lead}")


def print_groups(title, rows, key):
    groups = {}
    for pin, row in rows.items():
        groups.setdefault(key(pin), []).append(row)
    print(f"\n{title:40} {'ends':>5} " + " ".join(f"{part:>7}" for part in PARTS + ["total"]))
    for name, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        print(f"{name:40} {len(members):5d} "
              + " ".join(f"{statistics.mean(row[part] for row in members):+7.1f}" for part in PARTS + ["total"]))


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump-guides":
        dump_guides(sys.argv[2], sys.argv[3])
        return

    parser = argparse.ArgumentParser(description="Stage slack against sign-off slack over the worst endpoints.")
    parser.add_argument("--layer-rc", default="flow/kit/layer_rc_row_lane.tcl")
    parser.add_argument("--results", default=rc.RESULTS)
    parser.add_argument("--grt-log", help="log of global route; by default the one beside the results")
    parser.add_argument("--netlist", default="build/signoff/row_lane/layout/final.v")
    parser.add_argument("--spef", default="build/signoff/row_lane/parasitics/SS.spef")
    parser.add_argument("--sdc", default="flow/constraints/row_lane.sdc")
    parser.add_argument("--config", default="flow/row_lane/config.mk")
    parser.add_argument("--top", default="row_lane")
    parser.add_argument("--stock", default=rc.STOCK_RC)
    parser.add_argument("--scratch", default="build/rcfit/correlation")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--lib", action="append", default=[], help="slow Liberty of a macro; repeatable")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro; repeatable")
    arguments = parser.parse_args()

    scratch = Path(arguments.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    databases = {stage: Path(arguments.results) / f"{name}.odb" for stage, name, _, _ in STAGES}
    final = Path(arguments.results) / "6_final.odb"
    grt_log = Path(arguments.grt_log or str(Path(arguments.results).resolve() / "5_1_grt.log").replace("/results/", "/logs/", 1))
    for path in [arguments.layer_rc, arguments.netlist, arguments.spef, arguments.sdc, arguments.stock, final,
                 *databases.values(), *arguments.lib, *arguments.lef]:
        if not Path(path).is_file():
            fail(f"no {path}")
    margins = flow_margins(arguments.config)
    resources = route_resources(grt_log)

    libraries, lefs = timing_views(arguments.lib, arguments.lef, fail)
    common = {"threads": arguments.threads, "libraries": libraries, "lefs": " ".join(str(path) for path in lefs),
              "root": Path.cwd(), "sdc": Path(arguments.sdc).resolve(),
              "stock": Path(arguments.stock).resolve(), "layer_rc": Path(arguments.layer_rc).resolve(),
              "top": arguments.top, "netlist": "", "database": "", "spef": "", "estimate": "",
              "focus": "", "count": ENDPOINTS}

    # SIGN-OFF REFERENCE
    reference, reference_parts = slacks(dict(common, netlist=Path(arguments.netlist).resolve(),
                                             spef=Path(arguments.spef).resolve(), tree=1), scratch, "signoff")
    worst = sorted(reference, key=reference.get)[:ENDPOINTS]
    print(f"sign-off: {len(reference)} setup endpoints, worst {reference[worst[0]]:.1f} ps, "
          f"{len(worst)}th worst {reference[worst[-1]]:.1f} ps")
    unreported = [pin for pin in worst if pin not in reference_parts]
    if unreported:
        fail(f"{len(unreported)} of the worst endpoints have no path report at sign-off, first {unreported[0]}")
    focus = scratch / "worst.txt"
    focus.write_text("\n".join(worst) + "\n")

    # STAGES
    print(f"\n{'stage':10} {'found':>6} {'mean':>7} {'median':>7} {'p99':>7} {'max':>7} "
          f"{'margin':>7} {'after':>7} {'needed':>7}   stage minus sign-off slack, ps")
    after_margin = {}
    stage_parts = {}
    for stage, name, estimate, tree in STAGES:
        found, stage_parts[stage] = slacks(dict(common, database=databases[stage].resolve(), estimate=estimate,
                                                tree=tree, focus=focus), scratch, stage)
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

    # PARTS OF THE DIFFERENCE
    print("\nStage minus sign-off slack of each endpoint, split into what each part adds to it (ps): launch clock")
    print("latency and data delay (sign-off less stage), capture clock latency and the rest (stage less sign-off).")
    print("The rest is the setup time and CRPR, uncertainty being the same. 'leads' counts the endpoints on which")
    print("the part is the largest in size.")
    rows = {}
    for stage, _, _, _ in STAGES:
        rows[stage] = breakdown(worst, reference_parts, stage_parts[stage])
        if len(rows[stage]) < 0.99 * len(worst):
            fail(f"only {len(rows[stage])} of the {len(worst)} worst endpoints have a path report at {stage}")
        print()
        print_spread(f"{stage} {len(rows[stage])}", rows[stage])
    grt = rows["grt"]
    print("\nMean over the endpoints at grt of what the nets give to each part, the cell arcs giving the rest (ps):")
    for part in ("launch", "data", "capture"):
        wire = statistics.mean(row[f"{part}_wire"] for row in grt.values())
        print(f"  {part:8} nets {wire:+7.1f}  cells {statistics.mean(row[part] for row in grt.values()) - wire:+7.1f}")

    try:
        wires = {normal(name): value for name, value in rc.read_wires(final, scratch).items()}
    except SystemExit as error:
        fail(str(error))
    clock_path_nets = {net for pin in grt for side in ("launch_nets", "capture_nets") for net in reference_parts[pin][side]}
    unknown = sorted(clock_path_nets - set(wires))
    if unknown:
        fail(f"{len(unknown)} clock nets of the worst paths are not in {final}, first {unknown[0]}")

    def layers(side):
        return lambda pin: bucket(100 * lower_share(reference_parts[pin][side], wires), [0, 50, 75, 90, math.inf], "%")

    def capture_fanout(pin):
        nets = reference_parts[pin]["capture_nets"]
        return bucket(wires[nets[-1]]["pins"] - 1, [1, 9, 17, 33, math.inf]) if nets else "no clock path"

    def path_kind(pin):
        part = reference_parts[pin]
        return f"{kind(part['start_cell'])} to {kind(part['end_cell'])}"

    def lane_side(pin):
        part = reference_parts[pin]
        lanes = [name for name, cell in (("start", part["start_cell"]), ("end", part["end_cell"])) if cell == "row_lane"]
        return "lane " + " and ".join(lanes) if lanes else "top only"

    def clock_root(pin):
        nets = reference_parts[pin]["capture_nets"] or reference_parts[pin]["launch_nets"]
        return nets[0] if nets else "unclocked"

    def block(pin):
        names = pin.split("/")[:-1]
        if kind(reference_parts[pin]["end_cell"]) in ("register", "gate"):
            names = names[:-1]
        if not names:
            return "top"
        return "/".join(names[:2]) if names[0] == "u_output_assembler" else names[0]

    def start_side(pin):
        return "same as sign-off" if grt[pin]["same_start"] else "other than sign-off"

    print("\nMean of each part at grt, by group of endpoints (ps)")
    print_groups("worst startpoint", grt, start_side)
    print_groups("block of the endpoint", grt, block)
    print_groups("kind of path", grt, path_kind)
    print_groups("lane pins", grt, lane_side)
    print_groups("capture clock", grt, clock_root)
    print_groups("launch clock wire on M2 to M4", grt, layers("launch_nets"))
    print_groups("capture clock wire on M2 to M4", grt, layers("capture_nets"))
    print_groups("loads on the capture leaf net", grt, capture_fanout)

    print("\nEndpoints where each part adds most at grt (ps)")
    for part in PARTS:
        for pin in sorted(grt, key=lambda pin: -grt[pin][part])[:3]:
            print(f"  {part:8} {grt[pin][part]:+7.1f} of {grt[pin]['total']:+7.1f}  {pin}")

    # CLOCK WIRES
    clock_lengths = {}
    for value in wires.values():
        if value["type"] == "CLOCK":
            for layer, length in value["lengths"].items():
                clock_lengths[layer] = clock_lengths.get(layer, 0.0) + length
    total = sum(clock_lengths.values())
    if total <= 0:
        fail(f"no clock wire in {final}")
    guides = read_guides(databases["grt"].resolve(), scratch, arguments.threads)
    print(f"\nClock nets: {sum(value['type'] == 'CLOCK' for value in wires.values())}, routed {total:.0f} um in "
          f"{final.name}, {100 * sum(clock_lengths.get(layer, 0.0) for layer in LOWER_LAYERS) / total:.1f}% on M2 to M4.")
    print(f"Global-route use in gcell edges ({guides['gcell_um']:.2f} um): guides of {databases['grt'].name} "
          f"against the final congestion report of {grt_log.name}.")
    print(f"{'layer':6} {'routed um':>10} {'share':>6} {'resource':>9} {'demand':>8} {'guides':>8} {'clock':>7} "
          f"{'of res.':>7} {'of dem.':>7}")
    for layer in sorted(set(resources) | set(clock_lengths), key=lambda name: (len(name), name)):
        resource, demand = resources.get(layer, (0, 0))
        if not resource and not clock_lengths.get(layer):
            continue
        clock = guides["edges"]["clock"].get(layer, 0)
        print(f"{layer:6} {clock_lengths.get(layer, 0.0):10.0f} {100 * clock_lengths.get(layer, 0.0) / total:5.1f}% "
              f"{resource:9d} {demand:8d} {guides['edges']['all'].get(layer, 0):8d} {clock:7d} "
              f"{100 * clock / resource if resource else 0:6.2f}% {100 * clock / demand if demand else 0:6.2f}%")

    worst_after = after_margin["grt"]
    print(f"CHECK slack_correlation {'PASS' if worst_after <= OPTIMISM_LIMIT else 'FAIL'} {worst_after:.1f} {OPTIMISM_LIMIT:g}")
    sys.exit(0 if worst_after <= OPTIMISM_LIMIT else 1)


if __name__ == "__main__":
    main()
