#!/usr/bin/env python3

import argparse
import bisect
import json
import math
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import correlation_split as split
import fit_layer_rc as rc

LONG_NET_UM = 20.0
SHORTEST_NET_UM = 2.0           # shorter nets are left out of the correlations
SMALLEST_FACTOR = 0.2
BANDS = 5


def fail(message):
    print(f"density_cap: error: {message}", file=sys.stderr)
    sys.exit(1)


split.fail = fail
split.sc.fail = fail


# GLOBAL-ROUTE OCCUPANCY
# Runs inside 'openroad -python', where odb is importable. Each gcell's demand is the number of
# nets whose guides cover it on the layer. The router's stored usage is kept beside it for
# comparison only, because it counts blocked tracks and a partial reroute after global route
# leaves it out of step with the guides.
def dump_occupancy(database, output):
    import odb

    if not Path(database).is_file():
        sys.exit(f"density_cap: no database {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None or len(grid.getGridX()) < 2:
        sys.exit(f"density_cap: no global-route grid in {database}")
    columns, rows = list(grid.getGridX()), list(grid.getGridY())

    def span(lines, low, high):
        return range(bisect.bisect_right(lines, low) - 1, bisect.bisect_right(lines, high - 1))

    covered = {}
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.isSpecial():
            continue
        cells = {}
        for guide in net.getGuides():
            name = guide.getLayer().getName()
            if name not in rc.FITTED_LAYERS:
                continue
            box = guide.getBox()
            found = cells.setdefault(name, set())
            for column in span(columns, box.xMin(), box.xMax()):
                found.update(column * len(rows) + row for row in span(rows, box.yMin(), box.yMax()))
        covered[net.getName().replace("\\", "")] = cells

    demand = {name: {} for name in rc.FITTED_LAYERS}
    for cells in covered.values():
        for name, found in cells.items():
            counts = demand[name]
            for cell in found:
                counts[cell] = counts.get(cell, 0) + 1

    # Gcells with no capacity (under macros and straps) carry no ratio.
    capacities = {}
    router = {}
    layers = {}
    for name in rc.FITTED_LAYERS:
        layer = db.getTech().findLayer(name)
        capacity, usage = {}, {}
        for column in range(len(columns)):
            for row in range(len(rows)):
                tracks = grid.getCapacity(layer, column, row)
                if tracks > 0:
                    capacity[column * len(rows) + row] = tracks
                    usage[column * len(rows) + row] = grid.getUsage(layer, column, row) / tracks
        if not capacity:
            sys.exit(f"density_cap: {database} holds no global-route capacity on {name}")
        capacities[name], router[name] = capacity, usage
        layers[name] = {"capacity": sum(capacity.values()), "router_usage": sum(usage[cell] * capacity[cell] for cell in capacity),
                        "guide_demand": sum(demand[name].get(cell, 0) for cell in capacity), "gcells": len(capacity)}

    nets = {}
    for net, cells in covered.items():
        found = {}
        for name, members in cells.items():
            kept = [cell for cell in members if cell in capacities[name]]
            if kept:
                found[name] = [sum(demand[name][cell] / capacities[name][cell] for cell in kept),
                               sum(router[name][cell] for cell in kept), len(kept)]
        nets[net] = found

    with open(output, "w") as handle:
        json.dump({"layers": layers, "gcell_um": (columns[1] - columns[0]) / block.getDbUnitsPerMicron(),
                   "nets": nets}, handle)


# FIGURES
def pearson(first, second):
    if len(first) < 3 or statistics.pstdev(first) == 0 or statistics.pstdev(second) == 0:
        return None
    return statistics.correlation(first, second)


def rms(values):
    return math.sqrt(sum(value * value for value in values) / len(values)) if values else None


def least_squares(rows, mean):
    """k with the layer figures kept, and the scale and k fitted together."""
    xs = [row["estimate"] * (row["occupancy"] - mean) for row in rows]
    errors = [row["extracted"] - row["estimate"] for row in rows]
    bottom = sum(x * x for x in xs)
    if bottom <= 0:
        fail("no spread of occupancy to fit")
    alone = sum(x * e for x, e in zip(xs, errors)) / bottom
    ee = sum(row["estimate"] ** 2 for row in rows)
    ex = sum(row["estimate"] * x for row, x in zip(rows, xs))
    ey = sum(row["estimate"] * row["extracted"] for row in rows)
    xy = sum(x * row["extracted"] for row, x in zip(rows, xs))
    determinant = ee * bottom - ex * ex
    scale = (ey * bottom - ex * xy) / determinant
    together = (ee * xy - ex * ey) / determinant
    return alone, scale, together


def factor(occupancy, model):
    if occupancy is None:
        return 1.0
    return max(SMALLEST_FACTOR, model["scale"] + model["k"] * (occupancy - model["mean"]))


def error_figures(rows, model):
    before = [row["extracted"] - row["estimate"] for row in rows]
    after = [row["extracted"] - row["estimate"] * factor(row["occupancy"], model) for row in rows]
    absolute_before = sum(abs(value) for value in before)
    absolute_after = sum(abs(value) for value in after)
    return {
        "nets": len(rows),
        "extracted_fF": sum(row["extracted"] for row in rows),
        "estimate_fF": sum(row["estimate"] for row in rows),
        "mean_error_before_fF": statistics.mean(before), "mean_error_after_fF": statistics.mean(after),
        "rms_before_fF": rms(before), "rms_after_fF": rms(after),
        "abs_before_fF": absolute_before, "abs_after_fF": absolute_after,
        "abs_removed": 1 - absolute_after / absolute_before if absolute_before else None,
        "relative_rms_before": rms([e / row["extracted"] for e, row in zip(before, rows) if row["extracted"] > 0]),
        "relative_rms_after": rms([e / row["extracted"] for e, row in zip(after, rows) if row["extracted"] > 0]),
        "improved": sum(1 for b, a in zip(before, after) if abs(a) < abs(b)) / len(rows),
    }


def correlations(rows, model):
    usable = [row for row in rows if row["length"] >= SHORTEST_NET_UM and row["estimate"] > 0]
    occupancy = [row["occupancy"] for row in usable]
    ratio = [row["extracted"] / row["estimate"] for row in usable]
    routed = [(row["occupancy"], row["extracted"] / row["routed_estimate"]) for row in usable if row["routed_estimate"] > 0]
    residual = [row["extracted"] / (row["estimate"] * factor(row["occupancy"], model)) for row in usable]
    return {"nets": len(usable), "r_ratio": pearson(occupancy, ratio),
            "r_routed_ratio": pearson([a for a, _ in routed], [b for _, b in routed]),
            "r_residual": pearson(occupancy, residual),
            "ratio_spread_before": statistics.pstdev(ratio) if len(ratio) > 1 else None,
            "ratio_spread_after": statistics.pstdev(residual) if len(residual) > 1 else None}


def bands(rows):
    usable = sorted((row for row in rows if row["length"] >= SHORTEST_NET_UM and row["estimate"] > 0),
                    key=lambda row: row["occupancy"])
    found = []
    for index in range(BANDS):
        group = usable[index * len(usable) // BANDS:(index + 1) * len(usable) // BANDS]
        if not group:
            continue
        routed = [row for row in group if row["routed_estimate"] > 0]
        found.append({"from": group[0]["occupancy"], "to": group[-1]["occupancy"], "nets": len(group),
                      "ratio": sum(row["extracted"] for row in group) / sum(row["estimate"] for row in group),
                      "routed_ratio": sum(row["extracted"] for row in routed) / sum(row["routed_estimate"] for row in routed),
                      "extracted_per_um": sum(row["extracted"] for row in routed) / sum(row["routed_length"] for row in routed)})
    return found


# THE SPLIT WITH A DENSITY VIEW
class Density(split.Split):
    def __init__(self, arguments):
        self.given = None
        if arguments.model:
            if not Path(arguments.model).is_file():
                fail(f"no model {arguments.model}")
            try:
                self.given = json.loads(Path(arguments.model).read_text())
                for key in ("k", "mean", "scale"):
                    self.given[key] = float(self.given[key])
            except (ValueError, KeyError, TypeError) as error:
                fail(f"unreadable model {arguments.model}: {error}")
            if self.given.get("measure", "router") != arguments.measure:
                fail(f"{arguments.model} was fitted to the {self.given.get('measure', 'router')} occupancy, "
                     f"not to the {arguments.measure} one")
        super().__init__(arguments)
        self.occupancy_file = self.scratch / "5_1_grt.occupancy.json"
        self.occupancy_file.unlink(missing_ok=True)
        for path in self.outputs("E0_density").values():
            path.unlink(missing_ok=True)

    def first_sessions(self):
        super().first_sessions()
        self.sessions.run([self.sessions.python("occupancy", [str(Path(__file__).resolve()), "--dump-occupancy",
                                                             str(self.grt.resolve()), str(self.occupancy_file)])])
        try:
            self.occupancy = json.loads(self.occupancy_file.read_text())
            self.occupancy["nets"] = {split.normal(name): value for name, value in self.occupancy["nets"].items()}
        except (OSError, ValueError, KeyError) as error:
            fail(f"unreadable occupancy {self.occupancy_file}: {error}")

    def read_extraction(self):
        super().read_extraction()
        self.phase("fitting the density term")
        self.net_table()
        self.fit_model()

    # Clock nets keep the plain estimate, since the term is fitted on signal nets only.
    def net_table(self):
        self.table_rows = {}
        for name, theirs in self.signoff_nets.items():
            ours, wires, lengths = self.estimate_nets.get(name), self.wires.get(name), self.basis.get(name)
            if theirs.get("substitute") or ours is None or wires is None or lengths is None or wires["type"] != "SIGNAL":
                continue
            layer_caps = {layer: self.figures[layer]["c"] * lengths[layer] for layer in rc.FITTED_LAYERS}
            occupied = self.occupancy["nets"].get(name, {})
            count = sum(entry[2] for entry in occupied.values())
            weight = sum(layer_caps.values())
            measures = {}
            for index, key in enumerate(("guides", "router")):
                overall = sum(entry[index] for entry in occupied.values()) / count if count else None
                if weight > 0 and overall is not None:
                    measures[key] = sum(cap * (occupied[layer][index] / occupied[layer][2] if layer in occupied else overall)
                                        for layer, cap in layer_caps.items()) / weight
                else:
                    measures[key] = overall
            occupancy = measures[self.arguments.measure]
            routed = wires["lengths"]
            self.table_rows[name] = {
                "net": name, "estimate": ours["total"], "extracted": theirs["total"], "occupancy": occupancy,
                "guide_occupancy": measures["guides"], "router_occupancy": measures["router"],
                "length": sum(lengths[layer] for layer in rc.FITTED_LAYERS), "layer_cap": weight,
                "routed_length": sum(routed.get(layer, 0.0) for layer in rc.FITTED_LAYERS),
                "routed_estimate": sum(self.figures[layer]["c"] * routed.get(layer, 0.0) for layer in rc.FITTED_LAYERS),
                "gcells": count, "fanout": theirs["loads"]}
        if not self.table_rows:
            fail("no signal net has an estimate, an extraction and global-route lengths")
        self.with_occupancy = [row for row in self.table_rows.values() if row["occupancy"] is not None]
        lost = len(self.table_rows) - len(self.with_occupancy)
        print(f"  {len(self.table_rows)} signal nets, {lost} of them with no guide on a gcell of capacity")
        with open(self.scratch / "density_nets.tsv", "w") as handle:
            keys = list(next(iter(self.table_rows.values())))
            handle.write("\t".join(keys) + "\n")
            for row in self.table_rows.values():
                handle.write("\t".join("" if row[key] is None else str(row[key]) for key in keys) + "\n")

    # The mean is the wire-weighted mean occupancy of this run's signal nets. A model given on the
    # command line is applied unchanged, mean included.
    def fit_model(self):
        rows = self.with_occupancy
        weight = sum(row["layer_cap"] for row in rows)
        mean = sum(row["layer_cap"] * row["occupancy"] for row in rows) / weight
        long_rows = [row for row in rows if row["length"] > LONG_NET_UM]
        alone, scale, together = least_squares(rows, mean)
        long_alone, long_scale, long_together = least_squares(long_rows, mean)
        self.own = {"mean": mean, "k": alone, "scale_k": [scale, together], "long_k": long_alone,
                    "long_scale_k": [long_scale, long_together]}
        if self.given:
            self.model = self.given
        else:
            source = {"fitted_on": str(Path(self.arguments.results).resolve()),
                      "layer_rc": str(Path(self.arguments.layer_rc).resolve())}
            source["measure"] = self.arguments.measure
            self.model = dict(k=alone, mean=mean, scale=1.0, **source)
            (self.scratch / "density_model.json").write_text(json.dumps(self.model, indent=1))
            (self.scratch / "density_model_scaled.json").write_text(
                json.dumps(dict(k=together, mean=mean, scale=scale, **source), indent=1))
        self.density = {row["net"]: factor(row["occupancy"], self.model) for row in rows}
        self.clamped = sum(1 for row in rows if self.model["scale"] + self.model["k"] * (row["occupancy"] - self.model["mean"])
                           < SMALLEST_FACTOR)
        print(f"  this run: mean occupancy {mean:.4f}, k {alone:+.4f} alone, scale {scale:.4f} with k {together:+.4f}; "
              f"long nets k {long_alone:+.4f}")
        print(f"  applied: k {self.model['k']:+.4f} about {self.model['mean']:.4f}, scale {self.model['scale']:.4f}"
              f"{', ' + str(self.clamped) + ' factors held at ' + str(SMALLEST_FACTOR) if self.clamped else ''}")

    def write_hybrids(self):
        super().write_hybrids()
        path = self.spefs["E0_density"] = self.scratch / "E0_density.spef"
        with open(path, "w") as handle:
            split.write_header(handle, self.extraction, self.arguments.top)
            for net, _ in split.in_step(self.estimate, self.no_via):
                name = split.normal(net.name)
                if name not in self.factors:
                    continue
                split.add_caps(net, self.restored[name])
                split.write_net(handle, net, self.density.get(name, 1.0))
            handle.write(self.files["substitutes"].read_text())

    def time_hybrids(self):
        super().time_hybrids()
        self.sessions.run([self.timing_job("E0_density", netlist=self.netlist, spef=self.spefs["E0_density"],
                                           focus=self.files["focus"], specs=self.files["specs"])])
        self.density_slacks, _ = split.read_slacks("E0_density", self.scratch, with_parts=False)
        self.density_paths = split.read_paths("E0_density", self.scratch)
        found = split.read_annotation("E0_density", self.scratch)
        reference = self.annotation["signoff"]
        if found["unannotated"] > reference["unannotated"] or found["partial"] > reference["partial"]:
            fail(f"E0_density: {found} drivers without full parasitics, against {reference} at sign-off")
        lost = [pin for pin in self.worst if pin not in self.density_slacks]
        if lost:
            fail(f"E0_density: {len(lost)} of the worst endpoints are not timed, first {lost[0]}")

    # REPORT
    def density_report(self):
        rows, model = self.with_occupancy, self.model
        long_rows = [row for row in rows if row["length"] > LONG_NET_UM]
        path_rows = [self.table_rows[name] for name in self.path_nets if name in self.table_rows
                     and self.table_rows[name]["occupancy"] is not None]
        groups = {"all signal nets": rows, f"over {LONG_NET_UM:g} um": long_rows, "nets of the traced paths": path_rows}
        figures = {label: {"errors": error_figures(group, model), "correlation": correlations(group, model)}
                   for label, group in groups.items()}
        self.density_figures = {"model": model, "this_run": self.own, "clamped": self.clamped, "groups": figures,
                                "bands": {label: bands(group) for label, group in groups.items() if label != "nets of the traced paths"},
                                "occupancy_layers": self.occupancy["layers"], "gcell_um": self.occupancy["gcell_um"]}
        top = self.arguments.top
        print(f"\n{top}: wire capacitance against global-route occupancy, k {model['k']:+.4f} about "
              f"{model['mean']:.4f}, scale {model['scale']:.4f}")
        table = []
        for label, found in figures.items():
            errors, correlation = found["errors"], found["correlation"]
            table.append([label, str(errors["nets"]), f"{errors['extracted_fF']:.0f}", f"{errors['estimate_fF']:.0f}",
                          f"{errors['mean_error_before_fF']:+.3f} / {errors['mean_error_after_fF']:+.3f}",
                          f"{errors['rms_before_fF']:.3f} / {errors['rms_after_fF']:.3f}",
                          f"{100 * errors['abs_removed']:.1f}%", f"{100 * errors['improved']:.0f}%",
                          split.plain(correlation["r_ratio"], 3), split.plain(correlation["r_routed_ratio"], 3),
                          split.plain(correlation["r_residual"], 3),
                          f"{split.plain(correlation['ratio_spread_before'], 3)} / "
                          f"{split.plain(correlation['ratio_spread_after'], 3)}"])
        print()
        print(split.list_table(f"Extracted less estimated wire C per net, before and after the density term, {top}",
                               ["Nets", "Count", "Extracted (fF)", "Estimate (fF)", "Mean error (fF)", "RMS error (fF)",
                                "Absolute error removed", "Nets improved", "r, occupancy to ratio",
                                "r, to ratio at routed length", "r, to ratio after", "Ratio spread"], table))
        for label, found in self.density_figures["bands"].items():
            print()
            print(split.list_table(f"Extracted over estimated C by occupancy band, {label}, {top}",
                                   ["Occupancy", "Nets", "Extracted / estimate", "Extracted / layer figures at routed length",
                                    "Extracted fF/um of routed wire"],
                                   [[f"{band['from']:.3f} to {band['to']:.3f}", str(band["nets"]), f"{band['ratio']:.3f}",
                                     f"{band['routed_ratio']:.3f}", f"{band['extracted_per_um']:.4f}"] for band in found]))

        worst = self.worst
        views = {"E0": self.timed["E0"][0], "E0_density": self.density_slacks, "E1": self.timed["E1"][0]}
        differences = {name: [slacks[pin] - self.reference[pin] for pin in worst] for name, slacks in views.items()}
        labels = {"E0": "E0, the global-route estimate", "E0_density": "E0 with the density term on wire C",
                  "E1": "E1, E0 with each net's wire C as extracted"}
        endpoint_rows = []
        for name, values in differences.items():
            spread = split.spread(values)
            endpoint_rows.append([labels[name], split.signed(spread["mean"]), split.plain(spread["stdev"]),
                                  split.signed(spread["p99"]), split.signed(spread["worst"])])
        print()
        print(split.list_table(f"Slack less sign-off slack, {top}, {len(worst)} worst endpoints (ps)",
                               ["Parasitics", "Mean", "Standard deviation", "99th percentile", "Worst"], endpoint_rows))
        capacitance = [a - b for a, b in zip(differences["E0"], differences["E1"])]
        remaining = [a - b for a, b in zip(differences["E0_density"], differences["E1"])]
        print(f"\nWire capacitance part (less E1): {statistics.mean(capacitance):+.1f} ps mean with E0, "
              f"{statistics.mean(remaining):+.1f} ps with the density term.")
        path_slacks = [path["slack"] - reference["slack"] for path, reference in
                       zip(self.density_paths, self.paths["signoff"])]
        print("Traced paths, E0_density less sign-off (ps): " + ", ".join(f"{value:+.1f}" for value in path_slacks))
        self.density_figures["endpoints"] = {name: split.spread(values) for name, values in differences.items()}
        self.density_figures["capacitance_part"] = {"E0": statistics.mean(capacitance),
                                                    "E0_density": statistics.mean(remaining)}
        self.density_figures["path_slacks"] = path_slacks
        (self.scratch / "density_cap.json").write_text(json.dumps(self.density_figures, indent=1))


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump-occupancy":
        dump_occupancy(sys.argv[2], sys.argv[3])
        return
    parser = argparse.ArgumentParser(description="Wire capacitance against global-route occupancy, with the "
                                                 "density term timed as one more view of correlation_split.py.")
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--results", required=True, help="ORFS results with 5_1_grt.odb and 6_final.odb")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stock", default=rc.STOCK_RC)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--model", help="density_model.json of the fit run, applied unchanged")
    parser.add_argument("--measure", choices=("guides", "router"), default="guides",
                        help="occupancy from the guides' own demand or from the router's stored usage")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--paths", type=int, default=split.PATHS)
    parser.add_argument("--endpoints", type=int, default=split.ENDPOINTS)
    parser.add_argument("--timeout", type=int, default=split.TIMEOUT)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    # One openroad session at a time, to leave the machine's other cores alone.
    split.SESSIONS_AT_ONCE = 1
    density = Density(arguments)
    density.first_sessions()
    density.read_estimate()
    density.read_extraction()
    density.write_hybrids()
    density.time_hybrids()
    density.compare_endpoints()
    density.trace_paths()
    density.report()
    density.density_report()
    density.record()


if __name__ == "__main__":
    main()
