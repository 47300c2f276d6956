#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

FITTED_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
DOMINANT_SHARE = 0.8        # a net counts for a layer when this share of its length is on it
SHORTEST_NET_UM = 1.0
FEWEST_NETS = 20            # below this a layer keeps the stock figures

RESULTS = "build/row_lane/results/asap7/row_lane/base"
STOCK_RC = "/opt/orfs/flow/platforms/asap7/setRC.tcl"


# WIRES FROM THE DATABASE
# Runs inside 'openroad -python', where odb is importable.
def dump_wires(database, output):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    per_um = block.getDbUnitsPerMicron()

    nets = {}
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.isSpecial():
            continue
        lengths = {}
        vias = {}
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    box = shape.shape
                    if box.isVia():
                        via = box.getTechVia() or box.getVia()
                        bottom = via.getBottomLayer().getName()
                        cut = "V" + bottom[1:]
                        vias[cut] = vias.get(cut, 0) + 1
                        continue
                    # A segment's rectangle runs half a width past each end point.
                    width = box.xMax() - box.xMin()
                    height = box.yMax() - box.yMin()
                    layer = box.getTechLayer().getName()
                    lengths[layer] = lengths.get(layer, 0.0) + (max(width, height) - min(width, height)) / per_um
        nets[net.getName().replace("\\", "")] = {
            "type": net.getSigType(),
            "pins": len(net.getITerms()) + len(net.getBTerms()),
            "lengths": lengths,
            "vias": vias,
        }

    with open(output, "w") as handle:
        json.dump(nets, handle)


def read_wires(database, scratch):
    output = scratch / (Path(database).stem + ".wires.json")
    if not Path(database).is_file():
        sys.exit(f"fit_layer_rc: no database {database}")
    command = ["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()),
               "--dump-wires", str(database), str(output)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=dict(os.environ, OMP_NUM_THREADS="4"))
    if result.returncode != 0 or not output.is_file():
        sys.exit(f"fit_layer_rc: reading wires of {database} failed:\n{result.stdout[-2000:]}")
    with open(output) as handle:
        return json.load(handle)


# ESTIMATOR LENGTHS
# With a unit capacitance on one layer and none elsewhere, each net's estimated wire capacitance
# is its estimated length on that layer. The same trick with set_wire_rc gives the Steiner length.
BASIS_TCL = r"""
suppress_message STA 1212
foreach library $::libraries { read_liberty $library }
read_db $::database
read_sdc $::sdc
source $::stock
set scene [sta::cmd_scene]
set nets [get_nets -hierarchical *]
set results [dict create]

foreach layer $::layers {
    foreach other $::layers { set_layer_rc -layer $other -capacitance [expr {$other eq $layer}] }
    estimate_parasitics -global_routing
    foreach net $nets { dict lappend results [get_full_name $net] [expr {[$net wire_capacitance $scene max] * 1e15}] }
}

set_wire_rc -signal -resistance 0 -capacitance 1
set_wire_rc -clock -resistance 0 -capacitance 1
estimate_parasitics -placement
foreach net $nets { dict lappend results [get_full_name $net] [expr {[$net wire_capacitance $scene max] * 1e15}] }

set output [open $::output w]
dict for {name values} $results { puts $output [join [concat [list $name] $values] \t] }
close $output
"""


def slow_libraries():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    libraries = sorted(str(path) for path in folder.glob("asap7sc7p5t_*VT_SS_nldm_*.lib*"))
    if not libraries:
        sys.exit(f"fit_layer_rc: no slow Liberty files under {folder}")
    return libraries


def run_openroad(script, variables, scratch, name):
    """Runs a Tcl text with the given globals, four threads, and fails on any error."""
    path = scratch / f"{name}.tcl"
    header = "".join(f"set ::{key} {{{value}}}\n" for key, value in variables.items())
    path.write_text(header + script)
    log = scratch / f"{name}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-threads", "4", "-exit", str(path)],
                                stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^(\[ERROR|Error)", text, re.M):
        sys.exit(f"{name}: openroad failed, see {log}")
    return log


def read_basis(database, sdc, stock, scratch):
    """Each net's estimated length (um) on each layer at global route, and its Steiner length."""
    for path in (database, sdc, stock):
        if not Path(path).is_file():
            sys.exit(f"fit_layer_rc: no {path}")
    output = scratch / (Path(database).stem + ".basis.tsv")
    run_openroad(BASIS_TCL, {"libraries": " ".join(slow_libraries()), "database": Path(database).resolve(),
                             "sdc": Path(sdc).resolve(), "stock": Path(stock).resolve(),
                             "layers": " ".join(FITTED_LAYERS), "output": output}, scratch, "basis")
    basis = {}
    for line in output.read_text().splitlines():
        fields = line.split("\t")
        values = [float(value) for value in fields[1:]]
        if len(values) != len(FITTED_LAYERS) + 1:
            sys.exit(f"fit_layer_rc: unreadable basis line: {line}")
        basis[fields[0].replace("\\", "")] = {"lengths": dict(zip(FITTED_LAYERS, values)), "steiner": values[-1]}
    if not basis:
        sys.exit(f"fit_layer_rc: no nets in {output}")
    return basis


# EXTRACTED PARASITICS
def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    if not Path(path).is_file():
        sys.exit(f"fit_layer_rc: no SPEF {path}")
    names = {}
    nets = {}
    scale = {"PF": 1e3, "FF": 1.0}
    cap_scale = None
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, number, unit = line.split()
                cap_scale = float(number) * scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                if line.split()[2].upper() != "OHM" or float(line.split()[1]) != 1.0:
                    sys.exit(f"fit_layer_rc: {path} has resistance in {line.split()[1:]}")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                current = names.get(key, key).replace("\\", "")
                nets[current] = [float(total) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    nets[current][1] += float(fields[3])
            elif current is None and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    if cap_scale is None or not nets:
        sys.exit(f"fit_layer_rc: {path} has no *C_UNIT or no nets")
    return nets


# STOCK FIGURES
def read_layer_rc(path):
    if not Path(path).is_file():
        sys.exit(f"no layer RC file {path}")
    layers = {}
    wires = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(";")[0].split()
        if not fields or fields[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        if fields[0] == "set_wire_rc":
            kind = "clock" if "-clock" in fields else "signal"
            values = [field for field in fields[1:] if field not in ("-clock", "-signal")]
            wires[kind] = dict(zip(values[0::2], values[1::2]))
            continue
        options = dict(zip(fields[1::2], fields[2::2]))
        name = options.get("-layer") or options.get("-via")
        entry = layers.setdefault(name, {})
        # The kit's units are kohm and fF, and ohm is used here.
        if "-resistance" in options:
            entry["r"] = float(options["-resistance"]) * 1e3
        if "-capacitance" in options:
            entry["c"] = float(options["-capacitance"])
    return layers, wires


# LEAST SQUARES
def solve(rows, values):
    """Unknowns x of rows . x = values, by the normal equations."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        if abs(matrix[column][column]) < 1e-12:
            raise ValueError("singular fit")
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


def dominant_layer(lengths):
    total = sum(lengths.get(layer, 0.0) for layer in FITTED_LAYERS)
    if total < SHORTEST_NET_UM:
        return None
    layer = max(FITTED_LAYERS, key=lambda name: lengths.get(name, 0.0))
    return layer if lengths.get(layer, 0.0) >= DOMINANT_SHARE * total else None


def via_ohms(stock, vias):
    return sum(count * stock.get(cut, {}).get("r", 0.0) for cut, count in vias.items())


def classify(wires, spef):
    """The nets that run mostly on each layer, by their routed wires."""
    samples = {layer: [] for layer in FITTED_LAYERS}
    for name, net in wires.items():
        layer = dominant_layer(net["lengths"]) if name in spef else None
        if layer:
            samples[layer].append(name)
    return samples


def fit(wires, basis, spef, stock):
    """Per-layer figures that make the global-route estimate match extraction.

    One least-squares row per layer sums the nets that run mostly on it, and one more sums every
    net. Each row is taken relative to its extracted sum. Fitting net by net lets the many short
    nets, whose estimate carries a fixed offset at the pins, pull every layer far too low.
    """
    samples = classify(wires, spef)
    fitted = [layer for layer in FITTED_LAYERS if len(samples[layer]) >= FEWEST_NETS]
    if not fitted:
        sys.exit("fit_layer_rc: no layer has enough nets to fit")
    every = [name for name in basis if name in spef and name in wires]
    groups = [[name for name in samples[layer] if name in basis] for layer in fitted] + [every]

    results = {}
    for key, extracted in (("c", lambda name: spef[name][0]),
                           ("r", lambda name: spef[name][1] - via_ohms(stock, wires[name]["vias"]))):
        rows = []
        for group in groups:
            target = sum(extracted(name) for name in group)
            fixed = sum(basis[name]["lengths"][layer] * stock[layer][key] for name in group for layer in FITTED_LAYERS
                        if layer not in fitted)
            rows.append(([sum(basis[name]["lengths"][layer] for name in group) / target for layer in fitted],
                         1.0 - fixed / target))
        results[key] = dict(zip(fitted, solve([row for row, _ in rows], [value for _, value in rows])))

    layers = {}
    for layer in FITTED_LAYERS:
        layers[layer] = dict(stock[layer], fitted=layer in fitted, nets=len(samples[layer]))
        if layer in fitted:
            layers[layer].update(c=results["c"][layer], r=results["r"][layer])
    return layers, samples


def physical_fit(wires, spef, stock, samples):
    """Per-um figures of the routed wires themselves, net by net, for comparison only."""
    fitted = [layer for layer in FITTED_LAYERS if len(samples[layer]) >= FEWEST_NETS]
    used = [name for layer in fitted for name in samples[layer]]
    rows = [[wires[name]["lengths"].get(layer, 0.0) for layer in fitted] for name in used]
    capacitance = solve(rows, [spef[name][0] for name in used])
    resistance = solve(rows, [spef[name][1] - via_ohms(stock, wires[name]["vias"]) for name in used])
    return {layer: (c, r) for layer, c, r in zip(fitted, capacitance, resistance)}


def wire_rc(wires, basis, spef, stock, kind):
    """Extracted capacitance and wire resistance over Steiner length, for one kind of net."""
    length = cap = res = 0.0
    for name, net in wires.items():
        if net["type"] != kind or name not in spef or name not in basis:
            continue
        length += basis[name]["steiner"]
        cap += spef[name][0]
        res += spef[name][1] - via_ohms(stock, net["vias"])
    if length <= 0.0:
        return None
    return {"c": cap / length, "r": res / length, "length": length}


def write_tcl(path, layers, signal, clock, stock_wires, source):
    lines = [f"# Generated by scripts/fit_layer_rc.py from the OpenRCX extraction of {source}. Do not edit.", ""]
    lines.append("# ROUTING LAYERS")
    for layer in FITTED_LAYERS:
        entry = layers[layer]
        note = f"  ;# {entry['nets']} nets" if entry["fitted"] else "  ;# stock, too few nets here to fit"
        lines.append(f"set_layer_rc -layer {layer} -resistance {entry['r'] / 1e3:.5E} -capacitance {entry['c']:.5E}{note}")
    lines.append("")
    lines.append("# ESTIMATES BEFORE ROUTING")
    for kind, figures in (("signal", signal), ("clock", clock)):
        if figures is None:
            stock_kind = stock_wires[kind]
            lines.append(f"set_wire_rc -{kind} -resistance {stock_kind['-resistance']} "
                         f"-capacitance {stock_kind['-capacitance']}  ;# stock, no routed {kind} nets")
        else:
            lines.append(f"set_wire_rc -{kind} -resistance {figures['r'] / 1e3:.5E} -capacitance {figures['c']:.5E}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump-wires":
        dump_wires(sys.argv[2], sys.argv[3])
        return

    parser = argparse.ArgumentParser(description="Fit per-layer R and C to an OpenRCX extraction.")
    parser.add_argument("--odb", default=f"{RESULTS}/6_final.odb")
    parser.add_argument("--spef", default=f"{RESULTS}/6_final.spef")
    parser.add_argument("--grt-odb", default=f"{RESULTS}/5_1_grt.odb")
    parser.add_argument("--grt-sdc", default=f"{RESULTS}/5_1_grt.sdc")
    parser.add_argument("--level", nargs=5, action="append", default=[],
                        metavar=("NAME", "ODB", "SPEF", "GRT_ODB", "GRT_SDC"),
                        help="a level to fit on, in place of --odb, --spef, --grt-odb and --grt-sdc; repeatable")
    parser.add_argument("--stock", default=STOCK_RC)
    parser.add_argument("--out", default="flow/kit/layer_rc_row_lane.tcl")
    parser.add_argument("--scratch", default="build/rcfit")
    parser.add_argument("--source", default="row_lane (6_final)")
    arguments = parser.parse_args()

    scratch = Path(arguments.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    if not Path(arguments.stock).is_file():
        sys.exit(f"fit_layer_rc: no stock layer RC {arguments.stock}")
    stock, stock_wires = read_layer_rc(arguments.stock)

    # Each level's nets are keyed by the level's name, so that the levels' nets stay apart.
    levels = arguments.level or [["", arguments.odb, arguments.spef, arguments.grt_odb, arguments.grt_sdc]]
    spef, wires, basis = {}, {}, {}
    for name, odb_path, spef_path, grt_odb, grt_sdc in levels:
        prefix = f"{name}/" if len(levels) > 1 else ""
        level_scratch = scratch / name if name else scratch
        level_scratch.mkdir(parents=True, exist_ok=True)
        spef.update({prefix + key: value for key, value in read_spef(spef_path).items()})
        wires.update({prefix + key: value for key, value in read_wires(odb_path, level_scratch).items()})
        basis.update({prefix + key: value for key, value in read_basis(grt_odb, grt_sdc, arguments.stock,
                                                                        level_scratch).items()})

    layers, samples = fit(wires, basis, spef, stock)
    physical = physical_fit(wires, spef, stock, samples)
    signal = wire_rc(wires, basis, spef, stock, "SIGNAL")
    clock = wire_rc(wires, basis, spef, stock, "CLOCK")
    write_tcl(arguments.out, layers, signal, clock, stock_wires, arguments.source)

    # FIGURES
    print(f"{'layer':6} {'nets':>5} {'C stock':>8} {'C fit':>8} {'C wire':>8} {'R stock':>8} {'R fit':>8} {'R wire':>8}")
    for layer in FITTED_LAYERS:
        entry = layers[layer]
        wire_c, wire_r = physical.get(layer, (float("nan"), float("nan")))
        print(f"{layer:6} {entry['nets']:5d} {stock[layer]['c']:8.4f} {entry['c']:8.4f} {wire_c:8.4f} "
              f"{stock[layer]['r']:8.2f} {entry['r']:8.2f} {wire_r:8.2f}{'' if entry['fitted'] else '  stock'}")
    print("C in fF/um, R in ohm/um. 'wire' is the per-um figure of the routed wires, for comparison.")
    for kind, figures in (("signal", signal), ("clock", clock)):
        if figures:
            print(f"{kind:6} {figures['length']:9.1f} um Steiner, {figures['c']:.4f} fF/um, {figures['r']:.2f} ohm/um")
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
