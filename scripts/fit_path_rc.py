#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import correlation_split as split
import fit_layer_rc as rc

VIA_GROUPS = {"V1-V3": ["V1", "V2", "V3"], "V4-V5": ["V4", "V5"], "V6-V7": ["V6", "V7"]}
SHORTEST_OHMS = 1.0          # loads closer than this to their driver, pins only, are left out

# UNIT ESTIMATES
# With one ohm per um on one layer and nothing elsewhere, the estimate's resistance from a
# driver to a load is the route's length on that layer; with one ohm per cut of one group, it
# is the number of those cuts on the way.
UNIT_TCL = r"""
suppress_message STA 1212
foreach library $::libraries { read_liberty $library }
read_db $::database
read_sdc $::sdc
source $::stock
source $::layer_rc
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
set cuts {}
foreach group $::groups { lappend cuts {*}[lrange $group 1 end] }

proc unit {layer_ohms cut_ohms file} {
    foreach layer $::routing {
        set_layer_rc -layer $layer -resistance [expr {$layer eq $layer_ohms ? 1e-3 : 0}]
    }
    foreach cut $::cuts { set_layer_rc -via $cut -resistance [expr {$cut in $cut_ohms ? 1e-3 : 0}] }
    estimate_parasitics -global_routing -spef_file $file
}

foreach layer $::layers { unit $layer {} $::scratch/unit_$layer.spef }
foreach group $::groups { unit {} [lrange $group 1 end] $::scratch/unit_[lindex $group 0].spef }
"""


def fail(message):
    sys.exit(f"fit_path_rc: {message}")


def path_ohms(net, delimiter):
    """Resistance from the driver to each load pin, by the timer's pin names."""
    drivers, loads = split.driver_and_loads(net)
    if len(drivers) != 1 or not loads:
        return {}
    ohms = {}
    for pin in loads:
        value = split.resistance(net, pin[1])
        if value is not None:
            ohms[split.pin_name(pin, delimiter)] = value
    return ohms


def read_paths(path, nets=None):
    spef = split.Spef(path)
    result = {}
    for net in spef.nets():
        name = split.normal(net.name)
        if nets is None or name in nets:
            result[name] = path_ohms(net, spef.delimiter)
    return result


def main():
    parser = argparse.ArgumentParser(description="Refit per-layer and per-cut resistance to the extracted "
                                                 "driver-to-load resistance, keeping a layer RC file's capacitance.")
    parser.add_argument("--layer-rc", required=True, help="layer RC file whose capacitance is kept")
    parser.add_argument("--spef", required=True, help="extraction of the routed level")
    parser.add_argument("--grt-odb", required=True)
    parser.add_argument("--grt-sdc", required=True)
    parser.add_argument("--odb", required=True, help="routed database of the extraction")
    parser.add_argument("--stock", default=rc.STOCK_RC)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", required=True, help="run and level, for the generated header")
    parser.add_argument("--scratch", default="build/rcfit/path")
    arguments = parser.parse_args()

    scratch = Path(arguments.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    for path in (arguments.layer_rc, arguments.spef, arguments.grt_odb, arguments.grt_sdc, arguments.stock, arguments.odb):
        if not Path(path).is_file():
            fail(f"no {path}")
    layers, wires = rc.read_layer_rc(arguments.layer_rc)
    fitted = [layer for layer in rc.FITTED_LAYERS if layer in layers]
    groups = " ".join("{" + " ".join([name] + cuts) + "}" for name, cuts in VIA_GROUPS.items())
    rc.run_openroad(UNIT_TCL, {"libraries": " ".join(rc.slow_libraries()), "database": Path(arguments.grt_odb).resolve(),
                               "sdc": Path(arguments.grt_sdc).resolve(), "stock": Path(arguments.stock).resolve(),
                               "layer_rc": Path(arguments.layer_rc).resolve(), "layers": " ".join(fitted),
                               "groups": groups, "scratch": scratch.resolve()}, scratch, "unit")

    # WIRES
    # Each layer takes the per-um resistance of the routed wires, fitted with the cuts to each
    # net's summed extracted resistance. Fitted to driver-to-load resistance instead, the layers
    # and the cuts trade against each other on the many short nets.
    wires = {split.normal(name): net for name, net in rc.read_wires(arguments.odb, scratch).items()}
    summed = {name: ohms for name, (_, ohms) in rc.read_spef(arguments.spef).items()}
    physical, count, residual = split.via_fit(wires, summed, list(VIA_GROUPS.values()))
    print(f"routed wires of {count} nets against their summed extracted resistance, residual {residual:.1f} ohm")
    figures = {layer: physical[layer] for layer in fitted if layer in physical}

    # CUTS
    # One row for each load: its extracted resistance from the driver, less the layers' share
    # of its estimated route, against its estimated cuts of each group. The sum is unweighted,
    # so long nets, whose resistance sets the delay, count most.
    extracted = read_paths(arguments.spef)
    basis = {}
    for key in fitted + list(VIA_GROUPS):
        for net, loads in read_paths(scratch / f"unit_{key}.spef", extracted).items():
            for pin, value in loads.items():
                basis.setdefault((net, pin), {})[key] = value
    keys = fitted + list(VIA_GROUPS)
    rows, targets = [], []
    for (net, pin), values in basis.items():
        target = extracted.get(net, {}).get(pin)
        if target is None or len(values) != len(keys) or target < SHORTEST_OHMS:
            continue
        rows.append([values[key] for key in keys])
        targets.append(target)
    if len(rows) < 100:
        fail(f"only {len(rows)} loads are found in both the estimate and {arguments.spef}")
    # One factor on the kit's per-cut figures: detailed route adds cuts that the global route
    # does not have, about in proportion to its own, and the groups above V3 are too few in the
    # lane to be fitted apart.
    stock, _ = rc.read_layer_rc(arguments.stock)
    wire_part = [sum(row[keys.index(layer)] * figures.get(layer, layers[layer]["r"]) for layer in fitted) for row in rows]
    cut_part = [sum(row[keys.index(group)] * stock[cuts[0]]["r"] for group, cuts in VIA_GROUPS.items()) for row in rows]
    factor = rc.solve([[value] for value in cut_part], [target - wire for target, wire in zip(targets, wire_part)])[0]
    figures.update({group: factor * stock[cuts[0]]["r"] for group, cuts in VIA_GROUPS.items()})
    print(f"cuts: {factor:.3f} times the kit's figures")

    before = [sum(row[index] * (layers.get(key, stock.get(key, {})).get("r") if key in fitted
                                else stock[VIA_GROUPS[key][0]]["r"]) for index, key in enumerate(keys)) for row in rows]
    after = [sum(row[index] * figures.get(key, 0.0) for index, key in enumerate(keys)) for row in rows]
    total = sum(targets)
    print(f"{len(rows)} loads, extracted resistance {total / 1e3:.1f} kohm in sum")
    print(f"estimate before {100 * (sum(before) / total - 1):+.2f}%, after {100 * (sum(after) / total - 1):+.2f}%")
    print(f"{'figure':8} {'before':>9} {'fitted':>9}")
    for key in keys:
        old = layers[key]["r"] if key in fitted else stock[VIA_GROUPS[key][0]]["r"]
        print(f"{key:8} {old:9.2f} {figures.get(key, float('nan')):9.2f}")
    if any(value <= 0 for value in figures.values()):
        fail(f"a fitted resistance is not positive: {figures}")

    # OUTPUT
    text = Path(arguments.layer_rc).read_text().splitlines()
    lines = [text[0], f"# Resistance refitted by scripts/fit_path_rc.py to the driver-to-load resistance of "
                      f"{arguments.source}. Do not edit."]
    for line in text[1:]:
        if line.startswith("# Resistance refitted by") or line == "# CUTS":
            continue
        if line.startswith("set_layer_rc -via") or line.startswith("# The kit's figures times"):
            continue
        found = re.match(r"set_layer_rc -layer (\S+) -resistance \S+ (.*)$", line)
        if found and found.group(1) in figures:
            line = f"set_layer_rc -layer {found.group(1)} -resistance {figures[found.group(1)] / 1e3:.5E} {found.group(2)}"
        lines.append(line)
    while lines[-1] == "":
        lines.pop()
    lines += ["", "# CUTS", f"# The kit's figures times {factor:.3f}, for the cuts that detailed route adds."]
    for group, cuts in VIA_GROUPS.items():
        if group in figures:
            lines += [f"set_layer_rc -via {cut} -resistance {figures[group] / 1e3:.5E}" for cut in cuts]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
