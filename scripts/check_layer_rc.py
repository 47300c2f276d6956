#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fit_layer_rc as rc

TOTAL_LIMIT = 5.0       # percent, every net
LAYER_LIMIT = 10.0      # percent, nets mostly on one layer

ESTIMATE_TCL = r"""
suppress_message STA 1212
foreach library $::libraries { read_liberty $library }
read_db $::database
read_sdc $::sdc
source $::stock
source $::layer_rc
set scene [sta::cmd_scene]
set nets [get_nets -hierarchical *]
set output [open $::output w]

estimate_parasitics -global_routing
foreach net $nets { puts $output "grt\t[get_full_name $net]\t[expr {[$net wire_capacitance $scene max] * 1e15}]" }

estimate_parasitics -placement
foreach net $nets { puts $output "placement\t[get_full_name $net]\t[expr {[$net wire_capacitance $scene max] * 1e15}]" }
close $output
"""


def fail(message):
    print(f"error: {message}")
    print(f"CHECK layer_rc FAIL error {TOTAL_LIMIT:g}")
    sys.exit(1)


def estimates(arguments, scratch):
    for path in (arguments.grt_odb, arguments.grt_sdc, arguments.stock, arguments.layer_rc):
        if not Path(path).is_file():
            fail(f"no {path}")
    output = scratch / "estimate.tsv"
    output.unlink(missing_ok=True)
    variables = {"libraries": " ".join(rc.slow_libraries()), "database": Path(arguments.grt_odb).resolve(),
                 "sdc": Path(arguments.grt_sdc).resolve(), "stock": Path(arguments.stock).resolve(),
                 "layer_rc": Path(arguments.layer_rc).resolve(), "output": output}
    try:
        rc.run_openroad(ESTIMATE_TCL, variables, scratch, "estimate")
    except SystemExit as error:
        fail(str(error))
    found = {"grt": {}, "placement": {}}
    for line in output.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in found:
            fail(f"unreadable estimate line: {line}")
        found[fields[0]][fields[1].replace("\\", "")] = float(fields[2])
    if not found["grt"]:
        fail(f"no estimates in {output}")
    return found


def error_percent(estimated, extracted):
    return 100.0 * (estimated / extracted - 1.0)


def main():
    parser = argparse.ArgumentParser(description="Global-route capacitance estimate against OpenRCX extraction.")
    parser.add_argument("layer_rc", help="set_layer_rc file sourced after the stock one")
    parser.add_argument("--odb", default=f"{rc.RESULTS}/6_final.odb")
    parser.add_argument("--spef", default=f"{rc.RESULTS}/6_final.spef")
    parser.add_argument("--grt-odb", default=f"{rc.RESULTS}/5_1_grt.odb")
    parser.add_argument("--grt-sdc", default=f"{rc.RESULTS}/5_1_grt.sdc")
    parser.add_argument("--stock", default=rc.STOCK_RC)
    parser.add_argument("--scratch", default="build/rcfit/check")
    arguments = parser.parse_args()

    scratch = Path(arguments.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    for path in (arguments.odb, arguments.spef):
        if not Path(path).is_file():
            fail(f"no {path}")
    try:
        spef = rc.read_spef(arguments.spef)
        wires = rc.read_wires(arguments.odb, scratch)
    except SystemExit as error:
        fail(str(error))
    found = estimates(arguments, scratch)
    grt = found["grt"]

    common = [name for name in spef if name in grt]
    missing = len(spef) - len(common)
    if missing > 0.01 * len(spef):
        fail(f"{missing} of {len(spef)} extracted nets are not in {arguments.grt_odb}")

    # TOTAL
    extracted = sum(spef[name][0] for name in common)
    estimated = sum(grt[name] for name in common)
    total = error_percent(estimated, extracted)
    print(f"nets compared: {len(common)} ({missing} extracted nets not in the global-route database)")
    print(f"{'group':10} {'nets':>6} {'estimated fF':>13} {'extracted fF':>13} {'error %':>8} {'limit %':>8}")
    print(f"{'total':10} {len(common):6d} {estimated:13.1f} {extracted:13.1f} {total:+8.2f} {TOTAL_LIMIT:8.1f}")
    figures = [(abs(total), TOTAL_LIMIT)]

    # LAYERS
    samples = rc.classify(wires, spef)
    for layer in rc.FITTED_LAYERS:
        group = [name for name in samples[layer] if name in grt]
        if len(group) < rc.FEWEST_NETS:
            print(f"{layer:10} {len(group):6d} not judged, fewer than {rc.FEWEST_NETS} nets run mostly on it")
            continue
        layer_extracted = sum(spef[name][0] for name in group)
        layer_estimated = sum(grt[name] for name in group)
        error = error_percent(layer_estimated, layer_extracted)
        print(f"{layer:10} {len(group):6d} {layer_estimated:13.1f} {layer_extracted:13.1f} {error:+8.2f} {LAYER_LIMIT:8.1f}")
        figures.append((abs(error), LAYER_LIMIT))
    if len(figures) == 1:
        fail("no layer has enough nets to judge")

    # PLACEMENT ESTIMATE
    # Not judged, because placement and the tree change the nets before routing.
    for kind in ("SIGNAL", "CLOCK"):
        group = [name for name in common if wires.get(name, {}).get("type") == kind and name in found["placement"]]
        if group:
            placed = sum(found["placement"][name] for name in group)
            routed = sum(spef[name][0] for name in group)
            print(f"placement estimate, {kind.lower()} nets: {placed:.1f} fF against {routed:.1f} fF "
                  f"({error_percent(placed, routed):+.2f}%)")

    worst, limit = max(figures, key=lambda pair: pair[0] / pair[1])
    passed = all(figure <= bound for figure, bound in figures)
    print(f"CHECK layer_rc {'PASS' if passed else 'FAIL'} {worst:.2f} {limit:g}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
