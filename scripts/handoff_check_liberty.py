#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

BOUNDARY = Path(__file__).resolve().parent / "handoff_boundary.tcl"
WRAPPER = "handoff_wrapper"


def fail(text):
    print(f"error: {text}")
    print("CHECK handoff_liberty FAIL")
    sys.exit(1)


def run_session(name, environment, scratch, threads, timeout):
    log = scratch / f"{name}.log"
    command = ["sta", "-no_init", "-exit", "-threads", str(threads), str(BOUNDARY)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail("sta is not on the PATH")
    except subprocess.TimeoutExpired:
        fail(f"the {name} session ran past {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "error:" in result.stdout:
        errors = [line for line in result.stdout.splitlines() if line.startswith(("error:", "Error"))]
        fail(f"the {name} session failed ({errors[:1] or 'exit ' + str(result.returncode)}), see {log}")
    return result.stdout


def parse_session(text):
    clocks, loads, paths = [], [], {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "CLOCK":
            clocks.append((words[1], float(words[2]), words[3]))
        elif words[0] == "LOAD":
            loads.append((words[1], float(words[2])))
        elif words[0] == "PATH":
            if len(words) == 5 and words[4] == "none":
                paths[(words[1], words[3])] = None
            elif len(words) == 8:
                paths[(words[1], words[3])] = (words[2], words[4], float(words[5]), float(words[6]), float(words[7]))
            else:
                fail(f"unparsed line: {line}")
    return clocks, loads, paths


# The wrapper has the ports of the routed netlist, each on the model's pin of the same name.
def write_wrapper(netlist, top, path):
    text = netlist.read_text()
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*(?:wire|[A-Za-z_]\w*\s+\S+\s*\()", text,
                       re.S | re.M)
    if not header:
        fail(f"no module {top} in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", header.group(2), re.M)
    if not declarations:
        fail(f"no port declarations of {top} in {netlist}")
    names = []
    lines = []
    for direction, width, name in declarations:
        name = name.strip()
        names.append(name)
        lines.append(f"  {direction} {width} {name};".replace("  ;", ";"))
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    path.write_text(f"module {WRAPPER} ({', '.join(names)});\n" + "\n".join(lines) +
                    f"\n  {top} block (\n{connections}\n  );\nendmodule\n")
    return len(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--liberty", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--libs", required=True, help="the corner's Liberty files, separated by spaces")
    parser.add_argument("--top", default="pronghorn_ecc")
    parser.add_argument("--input-tolerance", type=float, default=1.0, help="ps, setup and hold at the inputs")
    parser.add_argument("--output-tolerance", type=float, default=1.0,
                        help="ps, clock to output, beyond the delay of the route into the pin")
    parser.add_argument("--scratch", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    for path in (arguments.liberty, arguments.netlist, arguments.spef, arguments.sdc):
        if not path.is_file():
            fail(f"cannot read {path}")
    scratch = arguments.scratch
    scratch.mkdir(parents=True, exist_ok=True)
    base = {key: value for key, value in os.environ.items() if key != "SDC_MODE"}

    # FLAT TOP
    flat_text = run_session(f"flat_{arguments.corner}", {
        **base, "BOUNDARY_ROLE": "flat", "BOUNDARY_NETLIST": str(arguments.netlist),
        "BOUNDARY_TOP": arguments.top, "BOUNDARY_LIBS": arguments.libs,
        "BOUNDARY_SPEF": str(arguments.spef), "BOUNDARY_SDC": str(arguments.sdc),
    }, scratch, arguments.threads, arguments.timeout)
    clocks, loads, flat = parse_session(flat_text)
    if not clocks or not flat:
        fail("the flat session reported no clock or no port")

    # MODEL
    # Each launch time of the flat paths becomes an input delay, and each required time an
    # output delay, so that both sessions time the same boundary.
    wrapper = scratch / f"{WRAPPER}.v"
    port_count = write_wrapper(arguments.netlist, arguments.top, wrapper)
    periods = {name: period for name, period, _ in clocks}
    constraints = [f"CLOCK {name} {period} {source}" for name, period, source in clocks]
    constraints += [f"LOAD {name} {load}" for name, load in loads]
    for (name, side), entry in sorted(flat.items()):
        if entry is None or entry[1] == "unclocked":
            continue
        direction, clock, _, time, _ = entry
        if direction == "input":
            constraints.append(f"INPUT {name} {side} {clock} {time}")
        elif side == "max":
            constraints.append(f"OUTPUT {name} max {clock} {periods[clock] - time:.3f}")
        else:
            constraints.append(f"OUTPUT {name} min {clock} {-time:.3f}")
    constraint_file = scratch / f"model_{arguments.corner}.txt"
    constraint_file.write_text("\n".join(constraints) + "\n")
    model_text = run_session(f"model_{arguments.corner}", {
        **base, "BOUNDARY_ROLE": "model", "BOUNDARY_NETLIST": str(wrapper), "BOUNDARY_TOP": WRAPPER,
        "BOUNDARY_LIBS": str(arguments.liberty), "BOUNDARY_CONSTRAINTS": str(constraint_file),
    }, scratch, arguments.threads, arguments.timeout)
    _, _, model = parse_session(model_text)

    # COMPARISON
    # The model holds the route from the last driver to an output pin as a capacitance and
    # loses its resistance, so its clock to output may read early by up to that route's delay.
    # It has one clock-to-output table for each edge, from the late analysis, so the early
    # figure (output hold at the receiver) is printed and not judged.
    checks = {("input", "max"): "setup", ("input", "min"): "hold",
              ("output", "max"): "clock to output", ("output", "min"): "output hold"}
    tolerances = {"setup": arguments.input_tolerance, "hold": arguments.input_tolerance,
                  "clock to output": arguments.output_tolerance}
    failures = []
    skipped = []
    groups = {}
    largest = {}
    worst_route = [0.0, "", 0.0]
    for key, entry in sorted(flat.items()):
        name, side = key
        if key not in model:
            failures.append(f"{name} {side}: the model session did not report the port")
            continue
        other = model[key]
        if entry is not None and entry[1] == "unclocked":
            skipped.append(f"{name} {side}")
            continue
        if entry is None or other is None:
            if (entry is None) != (other is None):
                failures.append(f"{name} {side}: timed {'in the model only' if entry is None else 'flat only'}")
            continue
        if other[1] != entry[1]:
            failures.append(f"{name} {side}: clock {other[1]} in the model, {entry[1]} flat")
            continue
        check = checks[(entry[0], side)]
        difference = other[2] - entry[2]
        largest[check] = max(largest.get(check, 0.0), abs(difference))
        early = late = tolerances.get(check)
        if check == "clock to output":
            early += entry[4]
            if abs(difference) > worst_route[0]:
                worst_route[:] = [abs(difference), name, entry[4]]
        if early is not None and not -late <= difference <= early:
            failures.append(f"{name} {check}: slack {other[2]:.2f} ps in the model, {entry[2]:.2f} ps flat")
        group = (re.sub(r"\[\d+\]$", "[*]", name), check)
        flat_worst, model_worst, gap, route = groups.get(group, (None, None, 0.0, 0.0))
        groups[group] = (entry[2] if flat_worst is None else min(flat_worst, entry[2]),
                         other[2] if model_worst is None else min(model_worst, other[2]),
                         difference if abs(difference) > abs(gap) else gap,
                         max(route, entry[4]))

    # REPORT
    print(f"corner {arguments.corner}: {port_count} ports in the wrapper, {len(groups)} port groups")
    print("Worst slack of each port group, flat and with the model, the largest difference (model")
    print("less flat) and the longest route into a pin of the group.")
    print(f"{'port':<16} {'check':<16} {'flat ps':>9} {'model ps':>9} {'diff ps':>8} {'route ps':>9}")
    for (name, check), (flat_worst, model_worst, gap, route) in sorted(groups.items()):
        print(f"{name:<16} {check:<16} {flat_worst:9.2f} {model_worst:9.2f} {gap:8.3f} {route:9.1f}")
    for check in ("setup", "hold", "clock to output", "output hold"):
        limit = f"tolerance {tolerances[check]} ps" if check in tolerances else "not judged"
        if check == "clock to output":
            limit += f" and the route into the pin ({worst_route[1]}: route {worst_route[2]:.1f} ps)"
        print(f"{check}: largest difference {largest.get(check, 0.0):.3f} ps, {limit}")
    if skipped:
        print(f"not compared, bounded by set_max_delay without a clock: {', '.join(skipped)}")
    for line in failures[:40]:
        print(f"fail: {line}")
    if len(failures) > 40:
        print(f"fail: {len(failures) - 40} more")
    worst = max(largest.get(check, 0.0) for check in tolerances)
    print(f"CHECK handoff_liberty_{arguments.corner} {'FAIL' if failures else 'PASS'} {worst:.3f}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
