#!/usr/bin/env python3

import argparse
import heapq
import json
import os
import re
import signal
import statistics
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fit_layer_rc as rc
import slack_correlation as sc

ENDPOINTS = 1000
PATHS = 20
SESSIONS_AT_ONCE = 2
TIMEOUT = 4 * 3600              # s, one openroad session
CAP_TOLERANCE = 0.005           # relative, a net's capacitance in the timer against its SPEF
CONTROL_TOLERANCE = 0.05        # ps, rewritten extraction against sign-off
VIA_CANDIDATE_OHMS = 50.0       # resistors below this are counted by value

# Parasitics put on the sign-off netlist. E0, E1, E2 and sign-off form a chain whose steps add up.
HYBRIDS = {
    "E0": "global-route estimate",
    "E1": "E0 with each net's wire C scaled to extraction",
    "E2": "E1 with each net's R scaled to the extracted Elmore delays",
    "E0_no_via": "E0 with no via resistance",
    "E0_routed": "E0 scaled to each net's routed length per layer",
}
CHAIN = {
    "wire capacitance": ("E0", "E1"),
    "driver-to-load resistance": ("E1", "E2"),
    "topology, C along the tree, coupling": ("E2", "signoff"),
}
ASIDE = {
    "vias in the estimate": ("E0", "E0_no_via"),
    "routed length and layers": ("E0", "E0_routed"),
}
SPEF_WARNING = r"^\[WARNING STA-\d+\] .*\.spef\b"

# Appended to the slack script of slack_correlation.py, which leaves the design timed.
EXTRA_TCL = r"""
set scene [sta::cmd_scene]

# ANNOTATION
if {$::spef ne ""} {
    sta::redirect_file_begin $::annotation
    report_parasitic_annotation
    sta::redirect_file_end
}

# PIN CAPACITANCES
if {$::pin_caps ne ""} {
    set handle [open $::pin_caps w]
    foreach pin [get_pins -hierarchical *] {
        set port [$pin liberty_port]
        if {$port ne "NULL" && [get_property $pin direction] ne "internal"} {
            puts $handle "[get_full_name $pin]\t[get_property $port capacitance]"
        }
    }
    close $handle
}

# WORST PATHS
# A path is written as its data points with their edges, so that every other set of parasitics
# can time exactly the same path.
proc edge_option {edge kind} { return "-[expr {$edge eq {^} ? {rise} : {fall}}]_$kind" }

proc object {name} {
    set found [get_pins -quiet $name]
    if {[llength $found] == 0} { set found [get_ports -quiet $name] }
    if {[llength $found] != 1} { error "no single pin or port $name" }
    return $found
}

# The time that the first data point counts from: the launching clock pin's arrival, or at an
# input the clock arrival at its reference pin plus the input delay. Only the report gives the
# latter, so its line before the startpoint is read.
proc launch_time {end start} {
    sta::redirect_string_begin
    sta::report_path_end $end
    set lines [split [sta::redirect_string_end] \n]
    set previous ""
    foreach line $lines {
        if {[regexp {^\s*\S+\s+\S+\s+[v^]\s+(\S+)\s} $line -> pin] && $pin eq $start} {
            if {![regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s} $previous -> time]} { error "no launch time before $start" }
            return $time
        }
        set previous $line
    }
    error "no startpoint $start in the report of its path"
}

if {$::specs_out ne ""} {
    set ranked [lsort -real -index 0 [lmap end $focus_ends { list [$end slack] $end }]]
    set handle [open $::specs_out w]
    foreach item [lrange $ranked 0 [expr {$::path_count - 1}]] {
        set end [lindex $item 1]
        set start [[[$end path] start_path] pin]
        set fields [list [$start is_top_level_port]]
        set seen 0
        foreach point [get_property $end points] {
            if {[$point pin] eq $start} { set seen 1 }
            if {$seen} { lappend fields [get_full_name [$point pin]] [$point edge] }
        }
        if {!$seen} { error "the start of the path to [get_full_name [$end pin]] is not among its points" }
        puts $handle [join $fields \t]
    }
    close $handle
    set ::specs $::specs_out
}

if {$::specs ne ""} {
    sta::set_report_path_digits 4
    set handle [open $::specs]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set output [open $::path_lines w]
    close [open $::path_report w]
    set index 0
    foreach line $lines {
        set fields [split $line \t]
        set port [lindex $fields 0]
        set pairs [lrange $fields 1 end]
        set last [expr {[llength $pairs] / 2 - 1}]
        set options {}
        set position 0
        foreach {name edge} $pairs {
            if {$position == 0 && $port} {
                lappend options [edge_option $edge from] [object $name]
            } elseif {$position == $last} {
                lappend options [edge_option $edge to] [object $name]
            } else {
                lappend options [edge_option $edge through] [object $name]
            }
            incr position
        }
        set found [find_timing_paths -path_delay max {*}$options -group_path_count 1 -endpoint_path_count 1]
        if {[llength $found] != 1} { error "path $index: [llength $found] paths found to [lindex $pairs end-1]" }

        # Each search frees the paths of the one before, so every path is reported at once.
        set end [lindex $found 0]
        sta::set_report_path_format json
        sta::redirect_file_append_begin $::path_report
        sta::report_path_ends $found
        sta::redirect_file_end
        sta::set_report_path_format full
        puts $output [join [list PATH $index [ps [$end slack]] [ps [$end data_arrival_time]] \
            [ps [$end data_required_time]] [ps [$end target_clk_delay]] [launch_time $end [lindex $pairs 0]]] \t]
        foreach point [get_property $end points] {
            set pin [$point pin]
            set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
            set slew [get_property $pin [expr {[$point edge] eq "^" ? "slew_max_rise" : "slew_max_fall"}]]
            puts $output [join [list POINT $index [get_full_name $pin] [$point edge] [ps [$point arrival]] $slew \
                [$pin is_driver] [get_full_name $net]] \t]
            if {[$pin is_driver]} {
                set loads 0
                foreach other [get_pins -quiet -of_objects $net] { if {[$other is_load]} { incr loads } }
                foreach other [get_ports -quiet -of_objects $net] {
                    if {[get_property $other direction] eq "output"} { incr loads }
                }
                puts $output [join [list NET $index [get_full_name $pin] [get_full_name $net] \
                    [expr {[$net wire_capacitance $scene max] * 1e15}] [expr {[$net pin_capacitance $scene max] * 1e15}] \
                    $loads] \t]
            }
        }
        incr index
    }
    close $output
}
"""

# The cut-count file gives the wires no resistance and each cut layer a resistance of its own
# number of ohms, so that every resistor in it names its cut.
ESTIMATE_TCL = r"""
# ESTIMATES AS SPEF
source $::stock
source $::layer_rc
estimate_parasitics -global_routing -spef_file $::estimate_spef

foreach cut $::cuts { set_layer_rc -via $cut -resistance 0 }
estimate_parasitics -global_routing -spef_file $::no_via_spef

foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { set_layer_rc -layer [$layer getName] -resistance 0 -capacitance 0 }
}
set handle [open $::cut_names w]
set ohms 0
foreach cut $::cuts {
    incr ohms
    set_layer_rc -via $cut -resistance [expr {$ohms * 1e-3}]
    puts $handle "$cut\t$ohms"
}
close $handle
estimate_parasitics -global_routing -spef_file $::cut_spef
"""


def fail(message):
    print(f"correlation_split: error: {message}", file=sys.stderr)
    sys.exit(1)


sc.fail = fail


# OPENROAD SESSIONS
class Sessions:
    """Openroad sessions run a few at a time, each with its own log and time limit."""

    def __init__(self, scratch, threads, timeout):
        self.scratch = scratch
        self.threads = threads
        self.timeout = timeout
        self.running = []

    def tcl(self, name, script, variables, forbidden=None):
        path = self.scratch / f"{name}.tcl"
        path.write_text("".join(f"set ::{key} {{{value}}}\n" for key, value in variables.items()) + script)
        return name, ["openroad", "-no_splash", "-threads", str(self.threads), "-exit", str(path)], forbidden

    def python(self, name, arguments):
        return name, ["openroad", "-python", "-no_splash", "-threads", str(self.threads), "-exit", *arguments], None

    def run(self, jobs):
        pending = list(jobs)
        try:
            while pending or self.running:
                while pending and len(self.running) < SESSIONS_AT_ONCE:
                    name, command, forbidden = pending.pop(0)
                    log = self.scratch / f"{name}.log"
                    handle = open(log, "w")
                    process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True,
                                               env=dict(os.environ, OMP_NUM_THREADS=str(self.threads)))
                    self.running.append((name, process, handle, log, forbidden, time.time()))
                    print(f"  {name} started (pid {process.pid})", flush=True)
                time.sleep(1)
                for entry in list(self.running):
                    name, process, handle, log, forbidden, started = entry
                    if process.poll() is None:
                        if time.time() - started > self.timeout:
                            fail(f"{name}: no result after {self.timeout} s, see {log}")
                        continue
                    handle.close()
                    self.running.remove(entry)
                    lines = log.read_text(errors="replace").splitlines()
                    errors = [line for line in lines if line.startswith(("[ERROR", "Error"))]
                    if forbidden:
                        errors += [line for line in lines if re.search(forbidden, line)]
                    if process.returncode != 0 or errors:
                        fail(f"{name}: openroad failed (exit {process.returncode}), see {log}:\n"
                             + "\n".join(errors[:5] or lines[-20:]))
                    print(f"  {name} done in {time.time() - started:.0f} s", flush=True)
        finally:
            self.stop()

    def stop(self):
        for _, process, handle, _, _, _ in self.running:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
            handle.close()
        self.running = []


# SPEF
C_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
R_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class Net:
    __slots__ = ("name", "total", "pins", "caps", "resistors", "coordinates")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.pins = []              # (I or P, name, direction, rest of the line)
        self.caps = []              # (node, other node or None, fF)
        self.resistors = []         # (node, node, ohm)
        self.coordinates = {}


class Spef:
    """A SPEF file read one net at a time, with names resolved and values in fF and ohm."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            fail(f"no SPEF {path}")
        self.header = {}
        self.names = {}
        self.ports = []
        self.c_scale = None
        self.r_scale = None
        self.delimiter = ":"

    def resolve(self, token):
        if token.startswith("*") and token[1:2].isdigit():
            split = token.find(self.delimiter)
            key = token if split < 0 else token[:split]
            if key not in self.names:
                raise ValueError(f"unknown name {key}")
            return self.names[key] + ("" if split < 0 else token[split:])
        return token

    def nets(self):
        section = None
        net = None
        with open(self.path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                key = fields[0]
                try:
                    if key == "*D_NET":
                        if self.c_scale is None or self.r_scale is None:
                            raise ValueError("a net before *C_UNIT and *R_UNIT")
                        if net is not None:
                            raise ValueError(f"net {net.name} has no *END")
                        net = Net(self.resolve(fields[1]), float(fields[2]) * self.c_scale)
                        section = "net"
                    elif key in ("*CONN", "*CAP", "*RES") and net:
                        section = key
                    elif key == "*END" and net:
                        yield net
                        net = None
                        section = None
                    elif key in ("*I", "*P") and section == "*CONN":
                        name = self.resolve(fields[1])
                        net.pins.append((key[1], name, fields[2], fields[3:]))
                        if "*C" in fields:
                            at = fields.index("*C")
                            net.coordinates[name] = (float(fields[at + 1]), float(fields[at + 2]))
                    elif key == "*N" and section == "*CONN":
                        at = fields.index("*C")
                        net.coordinates[self.resolve(fields[1])] = (float(fields[at + 1]), float(fields[at + 2]))
                    elif section == "*CAP" and len(fields) in (3, 4) and key.isdigit():
                        other = self.resolve(fields[2]) if len(fields) == 4 else None
                        net.caps.append((self.resolve(fields[1]), other, float(fields[-1]) * self.c_scale))
                    elif section == "*RES" and len(fields) == 4 and key.isdigit():
                        net.resistors.append((self.resolve(fields[1]), self.resolve(fields[2]),
                                              float(fields[3]) * self.r_scale))
                    elif net is None and key in HEADER_KEYS:
                        self.header[key] = line.rstrip("\n")
                        if key == "*C_UNIT":
                            self.c_scale = float(fields[1]) * C_UNITS[fields[2].upper()]
                        elif key == "*R_UNIT":
                            self.r_scale = float(fields[1]) * R_UNITS[fields[2].upper()]
                        elif key == "*DELIMITER":
                            self.delimiter = fields[1]
                    elif net is None and key in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                        section = key
                    elif section == "*NAME_MAP" and len(fields) == 2 and key[1:].isdigit():
                        self.names[key] = fields[1]
                    elif section == "*PORTS" and len(fields) >= 2:
                        self.ports.append([self.resolve(key)] + fields[1:])
                    elif section in ("*POWER_NETS", "*GROUND_NETS"):
                        pass
                    else:
                        raise ValueError("not expected here")
                except (ValueError, IndexError, KeyError) as error:
                    fail(f"{self.path}:{number}: unreadable SPEF line ({error}): {line.strip()[:200]}")
        if net is not None:
            fail(f"{self.path}: the file ends inside net {net.name}")
        if self.c_scale is None:
            fail(f"{self.path} has no *C_UNIT")


def in_step(first, second):
    """Nets of two SPEF files written from one database, which must list the same nets in order."""
    others = second.nets()
    for net in first.nets():
        other = next(others, None)
        if other is None or other.name != net.name:
            fail(f"{second.path} does not list the nets of {first.path} in the same order")
        yield net, other
    if next(others, None) is not None:
        fail(f"{second.path} has more nets than {first.path}")


def normal(name):
    return name.replace("\\", "")


def pin_name(pin, delimiter):
    """A SPEF pin as the timer names it (instance/pin)."""
    kind, name, _, _ = pin
    if kind == "P":
        return normal(name)
    split = name.rfind(delimiter)
    return normal(name[:split] + "/" + name[split + 1:])


def spef_node(net, pin, delimiter):
    for entry in net.pins:
        if pin_name(entry, delimiter) == pin:
            return entry[1]
    fail(f"pin {pin} is not on net {net.name} in the SPEF")


def driver_and_loads(net):
    drivers = [pin for pin in net.pins if (pin[0] == "I" and pin[2] == "O") or (pin[0] == "P" and pin[2] == "I")]
    loads = [pin for pin in net.pins if (pin[0] == "I" and pin[2] == "I") or (pin[0] == "P" and pin[2] == "O")]
    both = [pin for pin in net.pins if pin[2] == "B"]
    if not drivers and both:
        drivers, both = both[:1], both[1:]
    return drivers, loads + both


def node_caps(net, scale=1.0):
    """Capacitance at each node of a net, coupling counted as grounded at the net's own node."""
    own = {pin[1] for pin in net.pins}
    prefix = net.name + ":"
    caps = {}
    for node, other, value in net.caps:
        if other is not None and not (node in own or node.startswith(prefix)):
            node = other
        caps[node] = caps.get(node, 0.0) + value * scale
    return caps


def pin_node_caps(net, bare):
    """Capacitance that the estimate counts in a net's total but writes on no node.

    The estimate's SPEF leaves out the capacitance at pin nodes, which is half of each pin
    segment's, while its *D_NET total keeps it. It is put back on the pins in proportion to the
    wire resistance that joins each pin, taken from the estimate without vias.
    """
    lost = net.total - sum(value for _, _, value in net.caps)
    if lost <= 1e-6 * max(net.total, 1.0):
        return {}
    weights = {pin[1]: 0.0 for pin in net.pins}
    for a, b, ohms in bare.resistors:
        for node in (a, b):
            if node in weights:
                weights[node] += ohms
    total = sum(weights.values())
    if total <= 0:
        return {pin: lost / len(weights) for pin in weights}
    return {pin: lost * weight / total for pin, weight in weights.items() if weight > 0}


def add_caps(net, caps):
    net.caps.extend((node, None, value) for node, value in caps.items())


def write_header(handle, spef, top):
    for key in HEADER_KEYS:
        if key == "*C_UNIT":
            handle.write("*C_UNIT 1 FF\n")
        elif key == "*R_UNIT":
            handle.write("*R_UNIT 1 OHM\n")
        elif key == "*DESIGN":
            handle.write(f'*DESIGN "{top}"\n')
        elif key in spef.header:
            handle.write(spef.header[key] + "\n")
    if spef.ports:
        handle.write("\n*PORTS\n" + "".join(" ".join(fields) + "\n" for fields in spef.ports))
    handle.write("\n")


def write_net(handle, net, cap_scale=1.0, res_scale=1.0):
    caps = node_caps(net, cap_scale)
    handle.write(f"*D_NET {net.name} {sum(caps.values()):.6g}\n*CONN\n")
    for kind, name, direction, rest in net.pins:
        handle.write(" ".join([f"*{kind}", name, direction] + rest) + "\n")
    if caps:
        handle.write("*CAP\n" + "".join(f"{index} {node} {value:.6g}\n"
                                        for index, (node, value) in enumerate(caps.items(), 1)))
    if net.resistors:
        handle.write("*RES\n" + "".join(f"{index} {a} {b} {ohms * res_scale:.6g}\n"
                                        for index, (a, b, ohms) in enumerate(net.resistors, 1)))
    handle.write("*END\n\n")


# RC NETWORKS
def solve(resistors, currents, ground):
    """Node voltages of a resistor network with the ground node held at zero and currents injected.

    With node capacitances as the currents the voltages are Elmore delays, and with a unit current
    at one node its voltage is the resistance to it. Zero-ohm resistors join their nodes, trees are
    solved in two sweeps and meshes by node elimination.
    """
    parent = {}

    def find(node):
        root = node
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(node, node) != root:
            parent[node], node = root, parent[node]
        return root

    for a, b, ohms in resistors:
        if ohms <= 1e-9:
            parent[find(a)] = find(b)
    adjacency = {}
    for a, b, ohms in resistors:
        a, b = find(a), find(b)
        if ohms <= 1e-9 or a == b:
            continue
        adjacency.setdefault(a, {})
        adjacency.setdefault(b, {})
        adjacency[a][b] = adjacency[a].get(b, 0.0) + 1.0 / ohms
        adjacency[b][a] = adjacency[b].get(a, 0.0) + 1.0 / ohms
    root = find(ground)
    adjacency.setdefault(root, {})
    injected = {}
    for node, current in currents.items():
        injected[find(node)] = injected.get(find(node), 0.0) + current

    order = [root]
    upstream = {root: None}
    for node in order:
        for other in adjacency[node]:
            if other not in upstream:
                upstream[other] = node
                order.append(other)
    voltages = {root: 0.0}
    if sum(len(adjacency[node]) for node in order) // 2 == len(order) - 1:
        downstream = {node: injected.get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            downstream[upstream[node]] += downstream[node]
        for node in order[1:]:
            voltages[node] = voltages[upstream[node]] + downstream[node] / adjacency[node][upstream[node]]
    else:
        graph = {node: dict(adjacency[node]) for node in order}
        load = {node: injected.get(node, 0.0) for node in order}
        heap = [(len(graph[node]), node) for node in order if node != root]
        heapq.heapify(heap)
        steps = []
        while heap:
            degree, node = heapq.heappop(heap)
            if node not in graph or degree != len(graph[node]):
                continue
            neighbours = graph.pop(node)
            total = sum(neighbours.values())
            steps.append((node, neighbours, total, load[node]))
            items = list(neighbours.items())
            for i, (a, ga) in enumerate(items):
                del graph[a][node]
                load[a] += load[node] * ga / total
                for c, gc in items[i + 1:]:
                    graph[a][c] = graph[a].get(c, 0.0) + ga * gc / total
                    graph[c][a] = graph[c].get(a, 0.0) + ga * gc / total
            for a in neighbours:
                if a != root:
                    heapq.heappush(heap, (len(graph[a]), a))
        for node, neighbours, total, current in reversed(steps):
            voltages[node] = (current + sum(g * voltages[other] for other, g in neighbours.items())) / total
    nodes = set(currents) | set(parent) | set(adjacency)
    return {node: voltages[find(node)] for node in nodes if find(node) in voltages}


def elmore(net, pin_caps, delimiter, floating=None):
    """Elmore delay (ps) from the driver to each load pin, pin capacitances included."""
    drivers, loads = driver_and_loads(net)
    if len(drivers) != 1 or not loads:
        return None
    caps = node_caps(net)
    for pin in loads:
        name = pin_name(pin, delimiter)
        if pin[0] == "I" and name not in pin_caps:
            fail(f"no pin capacitance for {name}")
        caps[pin[1]] = caps.get(pin[1], 0.0) + pin_caps.get(name, 0.0)
    voltages = solve(net.resistors, caps, drivers[0][1])
    if floating is not None:
        lost = sum(value for node, value in caps.items() if node not in voltages)
        if lost > 0.01 * sum(caps.values()):
            floating[net.name] = lost
    return {pin[1]: voltages[pin[1]] * 1e-3 for pin in loads if pin[1] in voltages}


def resistance(net, load):
    drivers, _ = driver_and_loads(net)
    if len(drivers) != 1:
        return None
    return solve(net.resistors, {load: 1.0}, drivers[0][1]).get(load)


# TIMING RESULTS
def read_slacks(name, scratch, tree=1, with_parts=True):
    """Each setup endpoint's slack (ps) and, for those written in full, the parts of its path."""
    output = scratch / f"{name}.tsv"
    if not output.is_file():
        fail(f"{name}: no {output}")
    found = {}
    values = {}
    for line in output.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != sc.FIELDS:
            fail(f"unreadable slack line in {output}: {line}")
        role, pin, slack = fields[:3]
        if role in ("setup", "output setup") and slack != "inf":
            try:
                found[normal(pin)] = float(slack)
                values[normal(pin)] = [float(value) for value in fields[2:9]] + fields[9:]
            except ValueError:
                fail(f"unreadable slack line in {output}: {line}")
    if not found:
        fail(f"no setup endpoints in {output}")
    parts = sc.path_parts(scratch / f"{name}.paths.json", values, tree) if with_parts else {}
    return found, parts


def read_annotation(name, scratch):
    path = scratch / f"{name}.annotation.txt"
    text = path.read_text() if path.is_file() else ""
    counts = {}
    for label, key in (("unannotated drivers", "unannotated"), ("partially unannotated drivers", "partial")):
        found = [line for line in text.splitlines() if re.fullmatch(rf"Found \d+ {label}\.", line.strip())]
        if len(found) != 1:
            fail(f"{name}: no parasitic annotation report in {path}")
        counts[key] = int(found[0].split()[1])
    return counts


def read_paths(name, scratch):
    """The traced paths: slack, launch time, and each data point's arrival, slew and net."""
    lines = (scratch / f"{name}.path_lines.tsv").read_text().splitlines()
    paths = []
    for line in lines:
        fields = line.split("\t")
        try:
            if fields[0] == "PATH":
                paths.append({"slack": float(fields[2]), "arrival": float(fields[3]), "required": float(fields[4]),
                              "capture": float(fields[5]), "launch": float(fields[6]), "points": [], "nets": {}})
            elif fields[0] == "POINT":
                paths[int(fields[1])]["points"].append({
                    "pin": normal(fields[2]), "edge": fields[3], "arrival": float(fields[4]), "slew": float(fields[5]),
                    "driver": fields[6] == "1", "net": normal(fields[7])})
            elif fields[0] == "NET":
                paths[int(fields[1])]["nets"][normal(fields[2])] = {
                    "net": normal(fields[3]), "wire": float(fields[4]), "pin": float(fields[5]), "loads": int(fields[6])}
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{name}: unreadable path line {line}")

    # The report carries four digits only, so it serves as a check on the timer's own figures.
    text = (scratch / f"{name}.path_report.json").read_text()
    checks = []
    decoder = json.JSONDecoder()
    position = text.find("{")
    try:
        while position >= 0:
            report, position = decoder.raw_decode(text, position)
            checks += report["checks"]
            position = text.find("{", position)
    except (ValueError, KeyError) as error:
        fail(f"{name}: unreadable path report ({error})")
    if len(checks) != len(paths):
        fail(f"{name}: {len(checks)} paths reported against {len(paths)} timed")
    for path, check in zip(paths, checks):
        path["endpoint"] = normal(check["endpoint"])
        reported = [(normal(point["pin"]), point["arrival"] * 1e12, point["slew"] * 1e12) for point in check["source_path"]]
        if abs(check["slack"] * 1e12 - path["slack"]) > 1e-3 * abs(path["slack"]) + 0.01 or \
                [pin for pin, _, _ in reported] != [point["pin"] for point in path["points"]]:
            fail(f"{name}: the path report to {path['endpoint']} is not the path timed")
        for (pin, arrival, slew), point in zip(reported, path["points"]):
            if abs(arrival - point["arrival"]) > 2e-3 * abs(arrival) + 0.01 or abs(slew - point["slew"]) > 2e-3 * slew + 0.01:
                fail(f"{name}: {pin} reads {point['arrival']:.2f} and {point['slew']:.2f} ps in the timer, "
                     f"{arrival:.2f} and {slew:.2f} ps in the report")
    return paths


def stages(path):
    """Driver and load pairs of a data path, with the driving cell's delay and the wire's.

    At an input port the timer puts the SDC's driving cell into the wire delay.
    """
    points = path["points"]
    found = []
    for index in range(len(points) - 1):
        driver, load = points[index], points[index + 1]
        if not driver["driver"] or load["driver"]:
            continue
        previous = points[index - 1]["arrival"] if index > 0 else path["launch"]
        found.append({"driver": driver["pin"], "load": load["pin"], "net": load["net"],
                      "cell": driver["arrival"] - previous, "wire": load["arrival"] - driver["arrival"],
                      "slew": load["slew"]})
    return found


# FIGURES
def spread(values):
    return {"mean": statistics.mean(values), "stdev": statistics.pstdev(values), "p99": sc.quantile(values, 0.99),
            "p1": sc.quantile(values, 0.01), "worst": max(values), "least": min(values)}


def variance_share(part, total):
    """The part's share of the total's variance, which adds up to one over parts that add up."""
    mean_part, mean_total = statistics.mean(part), statistics.mean(total)
    variance = sum((value - mean_total) ** 2 for value in total)
    if variance == 0:
        return 0.0
    return sum((a - mean_part) * (b - mean_total) for a, b in zip(part, total)) / variance


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def signed(value, digits=1):
    return "n/a" if value is None else f"{value:+.{digits}f}"


def plain(value, digits=1):
    return "n/a" if value is None else f"{value:.{digits}f}"


def short(name, width):
    return name if len(name) <= width else "..." + name[3 - width:]


def via_fit(wires, extracted, groups):
    """Per-um wire and per-cut via resistance that best explain each net's summed extracted resistance."""
    layers = sorted({layer for net in wires.values() for layer in net["lengths"]}, key=lambda name: (len(name), name))
    names = [name for name in wires if name in extracted and sum(wires[name]["lengths"].values()) > 0]
    rows = [[wires[name]["lengths"].get(layer, 0.0) for layer in layers]
            + [sum(wires[name]["vias"].get(cut, 0) for cut in group) for group in groups] for name in names]
    values = [extracted[name] for name in names]
    keep = [i for i in range(len(rows[0])) if any(row[i] for row in rows)]
    fitted = dict(zip(keep, rc.solve([[row[i] for i in keep] for row in rows], values)))
    residual = statistics.pstdev(value - sum(row[i] * fitted[i] for i in keep) for row, value in zip(rows, values))
    labels = layers + ["-".join(group) for group in groups]
    return {labels[i]: fitted[i] for i in keep}, len(names), residual


def routed_scales(routed, estimated, vias, figures):
    """Capacitance and resistance scales that take a net from its global-route lengths and cuts to its routed ones."""
    if routed is None or estimated is None:
        return None
    layers = rc.FITTED_LAYERS
    cap_routed = sum(figures[layer]["c"] * routed["lengths"].get(layer, 0.0) for layer in layers)
    cap_grt = sum(figures[layer]["c"] * estimated[layer] for layer in layers)
    res_routed = sum(figures[layer]["r"] * routed["lengths"].get(layer, 0.0) for layer in layers)
    res_routed += sum(figures.get(cut, {}).get("r", 0.0) * count for cut, count in routed["vias"].items())
    res_grt = sum(figures[layer]["r"] * estimated[layer] for layer in layers)
    res_grt += sum(figures.get(cut, {}).get("r", 0.0) * count for cut, count in vias.items())
    if cap_grt <= 0 or res_grt <= 0:
        return None
    return cap_routed / cap_grt, res_routed / res_grt


# THE SPLIT
class Split:
    def __init__(self, arguments):
        self.arguments = arguments
        self.began = time.time()
        self.scratch = Path(arguments.scratch or f"build/correlation_split/{arguments.top}").resolve()
        self.scratch.mkdir(parents=True, exist_ok=True)
        results = Path(arguments.results)
        self.grt = results / "5_1_grt.odb"
        self.grt_sdc = results / "5_1_grt.sdc"
        self.final = results / "6_final.odb"
        for path in [arguments.layer_rc, arguments.netlist, arguments.spef, arguments.sdc, arguments.stock,
                     self.grt, self.grt_sdc, self.final, *arguments.lib, *arguments.lef]:
            if not Path(path).is_file():
                fail(f"no {path}")
        if not 1 <= arguments.threads <= 4:
            fail("--threads must be 1 to 4")
        libraries, lefs = sc.timing_views(arguments.lib, arguments.lef, fail)
        self.stock, _ = rc.read_layer_rc(arguments.stock)
        fitted, _ = rc.read_layer_rc(arguments.layer_rc)
        self.figures = {name: dict(self.stock.get(name, {}), **fitted.get(name, {}))
                        for name in set(self.stock) | set(fitted)}
        self.cuts = sorted((name for name in self.stock if name.startswith("V")), key=lambda name: int(name[1:]))
        self.sessions = Sessions(self.scratch, arguments.threads, arguments.timeout)
        self.netlist = Path(arguments.netlist).resolve()
        self.common = {
            "threads": arguments.threads, "libraries": libraries, "lefs": " ".join(str(path) for path in lefs),
            "root": Path.cwd(), "sdc": Path(arguments.sdc).resolve(), "stock": Path(arguments.stock).resolve(),
            "layer_rc": Path(arguments.layer_rc).resolve(), "top": arguments.top, "netlist": "", "database": "",
            "spef": "", "estimate": "", "focus": "", "count": arguments.endpoints, "tree": 1, "pin_caps": "",
            "specs": "", "specs_out": "", "path_count": arguments.paths}
        self.files = {key: self.scratch / name for key, name in (
            ("specs", "paths.spec"), ("pin_caps", "pin_caps.tsv"), ("E0", "E0.estimate.spef"),
            ("no_via", "no_via.estimate.spef"), ("cuts", "cuts.estimate.spef"), ("cut_names", "cut_names.tsv"),
            ("wires", "6_final.wires.json"), ("basis", "5_1_grt.basis.tsv"), ("focus", "worst.txt"),
            ("own", "E0_own_netlist.spef"), ("substitutes", "signoff_nets.spef"), ("control", "control.spef"))}
        for path in self.files.values():
            path.unlink(missing_ok=True)
        for name in ["signoff", "grt", "control", "grt_spef", *HYBRIDS]:
            for path in self.outputs(name).values():
                path.unlink(missing_ok=True)

    def outputs(self, name):
        return {key: self.scratch / f"{name}.{suffix}" for key, suffix in (
            ("output", "tsv"), ("paths", "paths.json"), ("annotation", "annotation.txt"),
            ("path_lines", "path_lines.tsv"), ("path_report", "path_report.json"))}

    def phase(self, text):
        print(f"{text} (at {time.time() - self.began:.0f} s)", flush=True)

    def timing_job(self, name, **settings):
        return self.sessions.tcl(name, sc.SLACK_TCL + EXTRA_TCL, dict(self.common, **self.outputs(name), **settings),
                                 SPEF_WARNING)

    # SIGN-OFF AND GLOBAL ROUTE
    def first_sessions(self):
        arguments, files = self.arguments, self.files
        self.phase(f"{arguments.top}: sign-off reference, global-route estimate, routed wires")
        jobs = [
            self.timing_job("signoff", netlist=self.netlist, spef=Path(arguments.spef).resolve(),
                            pin_caps=files["pin_caps"], specs_out=files["specs"]),
            self.sessions.tcl("grt", sc.SLACK_TCL + EXTRA_TCL + ESTIMATE_TCL, dict(
                self.common, **self.outputs("grt"), database=self.grt.resolve(), estimate="-global_routing",
                estimate_spef=files["E0"], no_via_spef=files["no_via"], cut_spef=files["cuts"],
                cut_names=files["cut_names"], cuts=" ".join(self.cuts))),
            self.sessions.python("wires", [str(Path(rc.__file__).resolve()), "--dump-wires", str(self.final.resolve()),
                                           str(files["wires"])]),
            self.sessions.tcl("basis", rc.BASIS_TCL, {
                "libraries": " ".join(rc.slow_libraries()), "database": self.grt.resolve(),
                "sdc": self.grt_sdc.resolve(), "stock": Path(arguments.stock).resolve(),
                "layers": " ".join(rc.FITTED_LAYERS), "output": files["basis"]}),
        ]
        self.sessions.run(jobs)

        self.reference, self.reference_parts = read_slacks("signoff", self.scratch)
        self.worst = sorted(self.reference, key=self.reference.get)[:arguments.endpoints]
        missing = [pin for pin in self.worst if pin not in self.reference_parts]
        if missing:
            fail(f"{len(missing)} of the worst endpoints have no path report at sign-off, first {missing[0]}")
        files["focus"].write_text("\n".join(self.worst) + "\n")
        self.raw, _ = read_slacks("grt", self.scratch, with_parts=False)
        self.annotation = {"signoff": read_annotation("signoff", self.scratch)}
        self.paths = {"signoff": read_paths("signoff", self.scratch)}
        for path in self.paths["signoff"]:
            if abs(path["slack"] - self.reference[path["endpoint"]]) > 0.01:
                fail(f"the worst path to {path['endpoint']} times {path['slack']:.2f} ps when traced, "
                     f"against {self.reference[path['endpoint']]:.2f} ps")
        self.path_nets = {stage["net"] for path in self.paths["signoff"] for stage in stages(path)}
        print(f"  sign-off: {len(self.reference)} setup endpoints, worst {self.reference[self.worst[0]]:.1f} ps, "
              f"{len(self.worst)}th worst {self.reference[self.worst[-1]]:.1f} ps")

        self.pin_caps = {}
        for line in files["pin_caps"].read_text().splitlines():
            name, value = line.split("\t")
            self.pin_caps[normal(name)] = float(value)
        if not self.pin_caps:
            fail(f"no pin capacitances in {files['pin_caps']}")
        self.wires = {normal(name): value for name, value in json.loads(files["wires"].read_text()).items()}
        self.basis = {}
        for line in files["basis"].read_text().splitlines():
            fields = line.split("\t")
            try:
                values = [float(value) for value in fields[1:]]
            except ValueError:
                values = []
            if len(values) != len(rc.FITTED_LAYERS) + 1:
                fail(f"unreadable line in {files['basis']}: {line}")
            self.basis[normal(fields[0])] = dict(zip(rc.FITTED_LAYERS, values))
        self.cut_ohms = {}
        for line in files["cut_names"].read_text().splitlines():
            name, ohms = line.split("\t")
            self.cut_ohms[int(ohms)] = name

    # ESTIMATE
    # The estimate without vias comes in step, so that the pin capacitance it drops can be put back.
    def read_estimate(self):
        self.phase("reading the estimate")
        self.estimate = Spef(self.files["E0"])
        self.no_via = Spef(self.files["no_via"])
        self.estimate_nets = {}
        self.restored = {}
        self.kept = {}
        with open(self.files["own"], "w") as own:
            for net, bare in in_step(self.estimate, self.no_via):
                if own.tell() == 0:
                    write_header(own, self.estimate, self.arguments.top)
                name = normal(net.name)
                self.restored[name] = pin_node_caps(net, bare)
                add_caps(net, self.restored[name])
                add_caps(bare, self.restored[name])
                write_net(own, net)
                self.estimate_nets[name] = {"pins": frozenset(pin_name(pin, self.estimate.delimiter) for pin in net.pins),
                                            "total": sum(value for _, _, value in net.caps)}
                if name in self.path_nets:
                    self.kept[name] = (net, bare)
        if not self.estimate_nets:
            fail(f"no nets in {self.files['E0']}")
        print(f"  {len(self.estimate_nets)} nets, {sum(sum(caps.values()) for caps in self.restored.values()):.1f} fF "
              f"put back at the pins of {sum(1 for caps in self.restored.values() if caps)}")

        self.grt_vias = {}
        for net in Spef(self.files["cuts"]).nets():
            counts = Counter()
            for _, _, ohms in net.resistors:
                if ohms > 1e-6:
                    number = round(ohms)
                    if abs(ohms - number) > 1e-3 or number not in self.cut_ohms:
                        fail(f"{self.files['cuts']}: net {net.name} has a resistor of {ohms} ohm, which names no cut")
                    counts[self.cut_ohms[number]] += 1
            self.grt_vias[normal(net.name)] = dict(counts)

    # SIGN-OFF EXTRACTION
    # Nets that the estimate lacks, or whose pins differ from its own, keep sign-off's network in
    # every hybrid, so that they drop out of the comparison.
    def read_extraction(self):
        self.phase("reading the sign-off extraction")
        extraction = self.extraction = Spef(self.arguments.spef)
        self.signoff_nets = {}
        self.extracted_kept = {}
        self.floating = {"signoff": {}, "E1": {}}
        self.resistor_values = Counter()
        self.same_place = []
        self.taken = Counter()
        with open(self.files["substitutes"], "w") as substitutes, open(self.files["control"], "w") as control:
            for net in extraction.nets():
                if control.tell() == 0:
                    self.check_names()
                    write_header(control, extraction, self.arguments.top)
                write_net(control, net)
                name = normal(net.name)
                total = sum(node_caps(net).values())
                if abs(total - net.total) > CAP_TOLERANCE * net.total + 1e-4:
                    fail(f"{self.arguments.spef}: net {net.name} totals {net.total:.5f} fF against {total:.5f} fF "
                         f"in its lines")
                self.signoff_nets[name] = {
                    "total": total, "resistance": sum(ohms for _, _, ohms in net.resistors),
                    "elmore": elmore(net, self.pin_caps, extraction.delimiter, self.floating["signoff"]),
                    "loads": len(driver_and_loads(net)[1])}
                for a, b, ohms in net.resistors:
                    if ohms < VIA_CANDIDATE_OHMS:
                        self.resistor_values[f"{ohms:.4g}"] += 1
                    if a in net.coordinates and net.coordinates[a] == net.coordinates.get(b):
                        self.same_place.append(ohms)
                ours = self.estimate_nets.get(name)
                if ours is None or ours["pins"] != frozenset(pin_name(pin, extraction.delimiter) for pin in net.pins):
                    self.taken["missing from the estimate" if ours is None else "with other pins"] += 1
                    self.signoff_nets[name]["substitute"] = True
                    write_net(substitutes, net)
                if name in self.path_nets:
                    self.extracted_kept[name] = net
        self.estimate_only = [name for name in self.estimate_nets if name not in self.signoff_nets]
        unknown = sorted(self.path_nets - set(self.signoff_nets))
        if unknown:
            fail(f"{len(unknown)} nets of the worst paths are not in {self.arguments.spef}, first {unknown[0]}")
        unknown = sorted(name for name in self.path_nets - set(self.kept) if not self.signoff_nets[name].get("substitute"))
        if unknown:
            fail(f"{len(unknown)} nets of the worst paths are not in the estimate, first {unknown[0]}")
        print(f"  {len(self.signoff_nets)} nets; sign-off's network kept for "
              + (", ".join(f"{count} {reason}" for reason, count in self.taken.items()) or "none")
              + f"; {len(self.estimate_only)} estimated nets are not extracted")

    # Sign-off writes its SPEF with | as the divider. The netlist is flat, so the / in its names is
    # part of each name, and the estimate's names match it as they are.
    def check_names(self):
        for key in ("*DELIMITER", "*BUS_DELIMITER"):
            ours, theirs = self.estimate.header.get(key, ""), self.extraction.header.get(key, "")
            if ours.split() != theirs.split():
                fail(f"the estimate and the extraction differ in {key}: {ours} against {theirs}")

    # HYBRIDS
    def write_hybrids(self):
        self.phase("writing the hybrids")
        self.spefs = {name: self.scratch / f"{name}.spef" for name in HYBRIDS}
        handles = {name: open(path, "w") for name, path in self.spefs.items()}
        for handle in handles.values():
            write_header(handle, self.extraction, self.arguments.top)
        self.factors = {}
        self.unscaled = Counter()
        for net, bare in in_step(self.estimate, self.no_via):
            name = normal(net.name)
            theirs = self.signoff_nets.get(name)
            if theirs is None or theirs.get("substitute"):
                continue
            add_caps(net, self.restored[name])
            add_caps(bare, self.restored[name])
            ours = self.estimate_nets[name]

            # A net with no estimated wire gets the extracted capacitance at its driver.
            cap_scale = theirs["total"] / ours["total"] if ours["total"] > 0 else 1.0
            with_cap = net
            if ours["total"] <= 0 and theirs["total"] > 0:
                self.unscaled["no estimated capacitance"] += 1
                drivers, _ = driver_and_loads(net)
                with_cap = Net(net.name, 0.0)
                with_cap.pins, with_cap.resistors = net.pins, net.resistors
                with_cap.caps = [((drivers or net.pins)[0][1], None, theirs["total"])]

            res_scale = 1.0
            if theirs["elmore"] and net.resistors:
                scaled = Net(net.name, 0.0)
                scaled.pins, scaled.resistors = net.pins, net.resistors
                scaled.caps = [(node, other, value * cap_scale) for node, other, value in with_cap.caps]
                delays = elmore(scaled, self.pin_caps, self.estimate.delimiter, self.floating["E1"])
                if delays and sum(delays.values()) > 0 and sum(theirs["elmore"].values()) > 0:
                    res_scale = sum(theirs["elmore"].values()) / sum(delays.values())
                else:
                    self.unscaled["no Elmore delay to match"] += 1
            elif theirs["loads"]:
                self.unscaled["no resistor or no driver"] += 1

            routed = routed_scales(self.wires.get(name), self.basis.get(name), self.grt_vias.get(name, {}), self.figures)
            if routed is None:
                self.unscaled["no routed or estimated length"] += 1
                routed = (1.0, 1.0)
            self.factors[name] = {"cap": cap_scale, "res": res_scale, "routed_cap": routed[0], "routed_res": routed[1]}
            write_net(handles["E0"], net)
            write_net(handles["E1"], with_cap, cap_scale)
            write_net(handles["E2"], with_cap, cap_scale, res_scale)
            write_net(handles["E0_no_via"], bare)
            write_net(handles["E0_routed"], net, *routed)
        with open(self.files["substitutes"]) as substitutes:
            text = substitutes.read()
        for handle in handles.values():
            handle.write(text)
            handle.close()
        print(f"  {len(self.factors)} nets from the estimate"
              + "".join(f", {count} with {reason}" for reason, count in self.unscaled.items()))

    # HYBRID TIMING
    # The control is sign-off's extraction as rewritten here, which must time exactly as sign-off.
    # The estimate read back on its own database shows what the SPEF itself changes.
    def time_hybrids(self):
        self.phase("timing the hybrids")
        focus, specs = self.files["focus"], self.files["specs"]
        jobs = [self.timing_job(name, netlist=self.netlist, spef=self.spefs[name], focus=focus, specs=specs)
                for name in HYBRIDS]
        jobs.append(self.timing_job("control", netlist=self.netlist, spef=self.files["control"], focus=focus))
        jobs.append(self.timing_job("grt_spef", database=self.grt.resolve(), spef=self.files["own"], focus=focus))
        self.sessions.run(jobs)

        self.timed = {"signoff": (self.reference, self.reference_parts)}
        for name in HYBRIDS:
            self.timed[name] = read_slacks(name, self.scratch)
            self.paths[name] = read_paths(name, self.scratch)
        for name in [*HYBRIDS, "control", "grt_spef"]:
            self.annotation[name] = found = read_annotation(name, self.scratch)
            reference = self.annotation["signoff"]
            if found["unannotated"] > reference["unannotated"] or found["partial"] > reference["partial"]:
                fail(f"{name}: {found} drivers without full parasitics, against {reference} at sign-off")
        for name in HYBRIDS:
            lost = [pin for pin in self.worst if pin not in self.timed[name][0] or pin not in self.timed[name][1]]
            if lost:
                fail(f"{name}: {len(lost)} of the worst endpoints are not timed, first {lost[0]}")
        control, _ = read_slacks("control", self.scratch, with_parts=False)
        lost = [pin for pin in self.worst if pin not in control]
        if lost:
            fail(f"control: {len(lost)} of the worst endpoints are not timed, first {lost[0]}")
        self.control_error = max(abs(control[pin] - self.reference[pin]) for pin in self.worst)
        if self.control_error > CONTROL_TOLERANCE:
            fail(f"sign-off's extraction as rewritten here times up to {self.control_error:.2f} ps from sign-off")
        self.read_back, _ = read_slacks("grt_spef", self.scratch, with_parts=False)
        lost = [pin for pin in self.worst if pin not in self.raw or pin not in self.read_back]
        if len(lost) > 0.01 * len(self.worst):
            fail(f"{len(lost)} of the worst endpoints are not timed at global route, first {lost[0]}")

    # ENDPOINTS
    def compare_endpoints(self):
        worst, reference = self.worst, self.reference
        self.rows = {name: [self.timed[name][0][pin] - reference[pin] for pin in worst] for name in HYBRIDS}
        self.rows["signoff"] = [0.0] * len(worst)
        self.total = self.rows["E0"]
        self.steps = {label: [a - b for a, b in zip(self.rows[first], self.rows[second])]
                      for label, (first, second) in {**CHAIN, **ASIDE}.items()}
        both = [pin for pin in worst if pin in self.raw and pin in self.read_back]
        self.raw_difference = [self.raw[pin] - reference[pin] for pin in both]
        self.netlist_change = [self.read_back[pin] - self.timed["E0"][0][pin] for pin in both]
        self.spef_change = [self.raw[pin] - self.read_back[pin] for pin in both]
        self.parts = {}
        for name in ["E0", "E1", "E2"]:
            theirs, ours = self.reference_parts, self.timed[name][1]
            self.parts[name] = {
                "launch clock": [theirs[pin]["launch"] - ours[pin]["launch"] for pin in worst],
                "data-path nets": [theirs[pin]["data_wire"] - ours[pin]["data_wire"] for pin in worst],
                "data-path cells": [(theirs[pin]["data"] - theirs[pin]["data_wire"])
                                    - (ours[pin]["data"] - ours[pin]["data_wire"]) for pin in worst],
                "capture clock": [ours[pin]["capture"] - theirs[pin]["capture"] for pin in worst],
                "setup time and CRPR": [ours[pin]["rest"] - theirs[pin]["rest"] for pin in worst],
            }

    # PATHS NET BY NET
    def trace_paths(self):
        self.table = []
        for index, path in enumerate(self.paths["signoff"]):
            by_stage = {name: stages(self.paths[name][index]) for name in self.paths}
            pins = [(stage["driver"], stage["load"]) for stage in by_stage["signoff"]]
            for name, found in by_stage.items():
                if [(stage["driver"], stage["load"]) for stage in found] != pins:
                    fail(f"{name}: the path to {path['endpoint']} runs through other pins than at sign-off")
            for position, stage in enumerate(by_stage["signoff"]):
                self.table.append(self.net_row(index, path, position, stage, by_stage))

    def net_row(self, index, path, position, stage, by_stage):
        net = stage["net"]
        theirs = self.extracted_kept[net]
        load = spef_node(theirs, stage["load"], self.extraction.delimiter)
        row = {"path": index, "endpoint": path["endpoint"], "net": net, "driver": stage["driver"],
               "load": stage["load"], "signoff_network": bool(self.signoff_nets[net].get("substitute"))}
        timer = {name: self.paths[name][index]["nets"].get(stage["driver"]) for name in ("E0", "E1", "signoff")}
        if None in timer.values():
            fail(f"no net figures for the driver {stage['driver']}")
        if abs(timer["signoff"]["pin"] - timer["E0"]["pin"]) > 1e-6:
            fail(f"net {net}: pin capacitance {timer['E0']['pin']:.4f} fF with E0, {timer['signoff']['pin']:.4f} "
                 f"at sign-off")
        row["fanout"] = timer["signoff"]["loads"]
        row["pin_cap"] = timer["signoff"]["pin"]
        row["wire_cap"] = {name: timer[name]["wire"] for name in ("E0", "signoff")}
        parsed = {"E0": self.signoff_nets[net]["total"] if row["signoff_network"] else self.estimate_nets[net]["total"],
                  "E1": self.signoff_nets[net]["total"], "signoff": self.signoff_nets[net]["total"]}
        for name in parsed:
            if abs(parsed[name] - timer[name]["wire"]) > CAP_TOLERANCE * parsed[name] + 1e-3:
                fail(f"net {net}: wire capacitance {timer[name]['wire']:.4f} fF in the timer with {name}, "
                     f"{parsed[name]:.4f} fF in its SPEF")

        if row["signoff_network"]:
            ours, bare, node, delimiter = theirs, theirs, load, self.extraction.delimiter
        else:
            (ours, bare), delimiter = self.kept[net], self.estimate.delimiter
            node = spef_node(ours, stage["load"], delimiter)
        row["resistance"] = {"E0": resistance(ours, node), "E0_no_via": resistance(bare, node),
                             "signoff": resistance(theirs, load)}
        row["elmore"] = {"E0": (elmore(ours, self.pin_caps, delimiter) or {}).get(node),
                         "signoff": (self.signoff_nets[net]["elmore"] or {}).get(load)}
        routed = self.wires.get(net)
        if routed is None:
            fail(f"net {net} is not in {self.final}")
        row["vias"] = {"grt": sum(self.grt_vias.get(net, {}).values()), "routed": sum(routed["vias"].values())}
        row["lengths"] = {"grt": {layer: self.basis.get(net, {}).get(layer, 0.0) for layer in rc.FITTED_LAYERS},
                          "routed": dict(routed["lengths"])}
        row["factors"] = self.factors.get(net)
        for key in ("cell", "wire", "slew"):
            row[key] = {name: by_stage[name][position][key] for name in by_stage}
        return row

    def stage_sum(self, first, second):
        """What a step adds to the optimism along the traced paths' data stages."""
        return sum(row["cell"][second] + row["wire"][second] - row["cell"][first] - row["wire"][first]
                   for row in self.table)

    def path_sum(self, first, second):
        return sum(a["slack"] - b["slack"] for a, b in zip(self.paths[first], self.paths[second]))

    # REPORT
    def report(self):
        arguments, count = self.arguments, len(self.paths["signoff"])
        print(f"\n{arguments.top}: slack less sign-off slack over the {len(self.worst)} worst setup endpoints at "
              f"sign-off (ps)")
        labels = {"E0": "E0, the global-route estimate", "E1": "E1, E0 with each net's wire C as extracted",
                  "E2": "E2, E1 with each net's R matched to the extracted Elmore delays",
                  "E0_no_via": "E0 with no via resistance", "E0_routed": "E0 scaled to the routed length per layer"}
        rows = []
        for label, values in [(f"5_1_grt.odb on its own netlist ({len(self.raw_difference)} endpoints)",
                               self.raw_difference)] + [(labels[name], self.rows[name]) for name in HYBRIDS]:
            figures = spread(values)
            rows.append([label, signed(figures["mean"]), plain(figures["stdev"]), signed(figures["p99"]),
                         signed(figures["worst"])])
        print()
        print(list_table(f"Slack less sign-off slack, {arguments.top}, {len(self.worst)} worst endpoints (ps)",
                         ["Parasitics", "Mean", "Standard deviation", "99th percentile", "Worst"], rows))

        def cause(label, values, pair=None):
            row = [label, signed(statistics.mean(values)), plain(statistics.pstdev(values)),
                   f"{100 * variance_share(values, self.total):.0f}%"]
            return row + ([signed(self.stage_sum(*pair)), signed(self.path_sum(*pair))] if pair else ["", ""])

        summary = [cause(label, self.steps[label], pair) for label, pair in CHAIN.items()]
        summary.append(cause("total, E0 less sign-off", self.total, ("E0", "signoff")))
        summary += [cause(f"{label} (aside)", self.steps[label], pair) for label, pair in ASIDE.items()]
        summary.append(["pin capacitance (one netlist throughout)", "+0.0", "0.0", "0%", "+0.0", "+0.0"])
        summary.append(cause("netlist change after global route (aside)", self.netlist_change)[:3] + [""] * 3)
        summary.append(cause("estimate through SPEF (aside)", self.spef_change)[:3] + [""] * 3)
        for part, values in self.parts["E0"].items():
            row = cause(f"of the total: {part}", values)
            key = {"data-path nets": "wire", "data-path cells": "cell"}.get(part)
            if key:
                row[4] = signed(sum(line[key]["signoff"] - line[key]["E0"] for line in self.table))
            summary.append(row)
        print()
        print(list_table(f"E0 less sign-off slack by cause, {arguments.top} (ps)",
                         ["Cause", f"Mean over {len(self.worst)} endpoints", "Standard deviation",
                          "Share of the variance", f"{count} worst paths, data stages",
                          f"{count} worst paths, slack"], summary))
        slews = [row["slew"]["signoff"] - row["slew"]["E0"] for row in self.table]
        if slews:
            print(f"\nSlew at the loads of the traced nets, sign-off less E0: mean {statistics.mean(slews):+.2f} ps, "
                  f"from {min(slews):+.2f} to {max(slews):+.2f} ps.")
        self.report_nets()
        self.report_vias()
        print(f"\nE2 scales each net's resistors by the sum over its loads of the extracted Elmore delay over E1's.")
        if self.unscaled:
            print("Nets left unscaled: " + ", ".join(f"{number} with {reason}" for reason, number in self.unscaled.items()))
        ratios = {key: [factor[key] for factor in self.factors.values()] for key in ("cap", "res", "routed_cap", "routed_res")}
        if self.factors:
            print("Scales over the nets, median and 10% to 90%: "
                  + ", ".join(f"{key} {statistics.median(values):.3f} ({sc.quantile(values, 0.1):.3f} to "
                              f"{sc.quantile(values, 0.9):.3f})" for key, values in ratios.items()))
        print(f"Checks: sign-off's extraction as rewritten here within {self.control_error:.3f} ps of sign-off; "
              f"nets with over 1% of their capacitance off the driver's network: "
              + ", ".join(f"{len(nets)} at {name}" for name, nets in self.floating.items()))

    def report_nets(self):
        count = len(self.paths["signoff"])
        print(f"\nNets of the {count} worst sign-off paths, E0 against sign-off's extraction. C in fF, R driver to "
              f"load in ohm (Rv of it vias), Elmore and delays in ps, lengths in um. A net marked * keeps "
              f"sign-off's network. At an input port the wire delay holds the SDC's driving cell.")
        header = (f"{'net':36} {'fo':>3} {'Cpin':>5} {'Cw E0':>6} {'ext':>6} {'R E0':>6} {'Rv':>4} {'ext':>6} "
                  f"{'Elm E0':>6} {'ext':>6} {'cuts grt':>8} {'rt':>4} {'len grt':>7} {'rt':>6} {'cell E0':>7} "
                  f"{'ext':>6} {'wire E0':>7} {'ext':>6} {'slew E0':>7} {'ext':>6}")
        last = None
        for row in self.table:
            if row["path"] != last:
                last = row["path"]
                reference = self.paths["signoff"][last]["slack"]
                print(f"\npath {last + 1} to {row['endpoint']}: sign-off slack {reference:+.1f} ps, less sign-off: "
                      + ", ".join(f"{name} {self.paths[name][last]['slack'] - reference:+.1f}" for name in HYBRIDS))
                print(header)
            name = short(row["net"], 35) + ("*" if row["signoff_network"] else "")
            resistances = row["resistance"]
            via_part = None if None in (resistances["E0"], resistances["E0_no_via"]) else \
                resistances["E0"] - resistances["E0_no_via"]
            print(f"{name:36} {row['fanout']:3d} {row['pin_cap']:5.2f} {row['wire_cap']['E0']:6.2f} "
                  f"{row['wire_cap']['signoff']:6.2f} {plain(resistances['E0'], 0):>6} {plain(via_part, 0):>4} "
                  f"{plain(resistances['signoff'], 0):>6} {plain(row['elmore']['E0'], 2):>6} "
                  f"{plain(row['elmore']['signoff'], 2):>6} {row['vias']['grt']:8d} {row['vias']['routed']:4d} "
                  f"{sum(row['lengths']['grt'].values()):7.1f} {sum(row['lengths']['routed'].values()):6.1f} "
                  f"{row['cell']['E0']:7.1f} {row['cell']['signoff']:6.1f} {row['wire']['E0']:7.1f} "
                  f"{row['wire']['signoff']:6.1f} {row['slew']['E0']:7.1f} {row['slew']['signoff']:6.1f}")

        layers = sorted({layer for row in self.table for layer in row["lengths"]["routed"]} | set(rc.FITTED_LAYERS),
                        key=lambda name: (len(name), name))
        print(f"\nLength on each layer of the same nets, global route / routed (um)")
        print(f"{'path':>4} {'net':36} " + " ".join(f"{layer:>11}" for layer in layers))
        for row in self.table:
            cells = []
            for layer in layers:
                estimated = row["lengths"]["grt"].get(layer)
                cells.append(f"{'-' if estimated is None else f'{estimated:.1f}'}/"
                             f"{row['lengths']['routed'].get(layer, 0.0):.1f}")
            print(f"{row['path'] + 1:4d} {short(row['net'], 36):36} " + " ".join(f"{cell:>11}" for cell in cells))

    # Cut layers with the same kit resistance are fitted as one.
    def report_vias(self):
        groups = []
        for cut in self.cuts:
            if groups and abs(self.stock[groups[-1][0]]["r"] - self.stock[cut]["r"]) < 1e-9:
                groups[-1].append(cut)
            else:
                groups.append([cut])
        used = [group for group in groups if any(net["vias"].get(cut) for net in self.wires.values() for cut in group)]
        extracted = {name: net["resistance"] for name, net in self.signoff_nets.items()}
        fit, nets, residual = via_fit(self.wires, extracted, used)
        self.via_figures = {"fit": fit, "nets": nets, "residual_ohm": residual}
        print(f"\nVias. The estimate gives each cut the kit's resistance ("
              + ", ".join(f"{'-'.join(group)} {self.stock[group[0]]['r']:.1f}" for group in groups) + " ohm).")
        print(f"The summed extracted resistance of {nets} routed nets, fitted to their routed length on each layer "
              f"and their cuts (residual {residual:.1f} ohm):")
        print("  " + ", ".join(f"{label} {value:.2f} {'ohm/um' if label.startswith('M') else 'ohm'}"
                               for label, value in fit.items()))
        common = self.resistor_values.most_common(8)
        self.via_figures["common_resistors"] = common
        print(f"Most common extracted resistors below {VIA_CANDIDATE_OHMS:g} ohm: "
              + ", ".join(f"{value} ohm x{number}" for value, number in common))
        for group in used:
            ohms = self.stock[group[0]]["r"]
            exact = {multiple: sum(number for value, number in self.resistor_values.items()
                                   if abs(float(value) - multiple * ohms) < 0.01) for multiple in (1, 2, 3)}
            routed = sum(net["vias"].get(cut, 0) for net in self.wires.values() for cut in group)
            self.via_figures[f"exact_{'-'.join(group)}"] = exact
            print(f"  exactly 1, 2, 3 x {ohms:.1f} ohm: " + ", ".join(str(exact[k]) for k in (1, 2, 3))
                  + f" resistors; routed {'-'.join(group)} cuts {routed}")
        if self.same_place:
            print(f"{len(self.same_place)} extracted resistors join two nodes at one place, "
                  f"mean {statistics.mean(self.same_place):.2f} ohm.")
        else:
            print("The extraction writes no node coordinates, so vias cannot be found by place.")
        grt_cuts = sum(sum(counts.values()) for counts in self.grt_vias.values())
        routed_cuts = sum(sum(net["vias"].values()) for name, net in self.wires.items() if name in self.grt_vias)
        self.via_figures.update(grt_cuts=grt_cuts, routed_cuts=routed_cuts)
        print(f"Cuts over the nets of both: {grt_cuts} at global route, {routed_cuts} routed.")

    # FIGURES
    def record(self):
        def step(label, pair):
            return dict(spread(self.steps[label]), variance_share=variance_share(self.steps[label], self.total),
                        path_stages=self.stage_sum(*pair), path_slack=self.path_sum(*pair))

        record = {
            "top": self.arguments.top, "endpoints": len(self.worst), "paths": len(self.paths["signoff"]),
            "inputs": {key: str(value) for key, value in vars(self.arguments).items()},
            "nets": {"from_estimate": len(self.factors), "signoff_network": dict(self.taken),
                     "estimate_only": len(self.estimate_only), "unscaled": dict(self.unscaled),
                     "pin_caps_put_back_fF": sum(sum(caps.values()) for caps in self.restored.values())},
            "annotation": self.annotation,
            "difference": {"raw": spread(self.raw_difference), **{name: spread(self.rows[name]) for name in HYBRIDS}},
            "steps": {label: step(label, pair) for label, pair in {**CHAIN, **ASIDE}.items()},
            "netlist_change": spread(self.netlist_change),
            "estimate_through_spef": spread(self.spef_change),
            "parts": {name: {part: dict(spread(values), variance_share=variance_share(values, self.total))
                             for part, values in found.items()} for name, found in self.parts.items()},
            "checks": {"control_ps": self.control_error,
                       "floating_capacitance_nets": {name: len(nets) for name, nets in self.floating.items()}},
            "vias": self.via_figures,
            "path_slacks": {name: [path["slack"] for path in paths] for name, paths in self.paths.items()},
            "path_nets": self.table,
            "per_endpoint": {pin: {"signoff": self.reference[pin], "raw": self.raw.get(pin),
                                   **{name: self.timed[name][0][pin] for name in HYBRIDS}} for pin in self.worst},
            "runtime_s": time.time() - self.began,
        }
        output = self.scratch / "correlation_split.json"
        output.write_text(json.dumps(record, indent=1))
        print(f"\nruntime {time.time() - self.began:.0f} s, figures in {output}")


def main():
    parser = argparse.ArgumentParser(description="Global-route slack against sign-off slack, split into causes "
                                                 "by putting parasitics one after another on the sign-off netlist.")
    parser.add_argument("--layer-rc", default="flow/kit/layer_rc_row_lane.tcl")
    parser.add_argument("--results", default=rc.RESULTS, help="ORFS results with 5_1_grt.odb and 6_final.odb")
    parser.add_argument("--netlist", default="build/signoff/row_lane/layout/final.v")
    parser.add_argument("--spef", default="build/signoff/row_lane/parasitics/SS.spef")
    parser.add_argument("--sdc", default="flow/constraints/row_lane.sdc")
    parser.add_argument("--top", default="row_lane")
    parser.add_argument("--stock", default=rc.STOCK_RC)
    parser.add_argument("--scratch", help="work folder, by default build/correlation_split/TOP")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--paths", type=int, default=PATHS, help="worst sign-off paths traced net by net")
    parser.add_argument("--endpoints", type=int, default=ENDPOINTS, help="worst sign-off endpoints compared")
    parser.add_argument("--timeout", type=int, default=TIMEOUT, help="limit of one openroad session, s")
    parser.add_argument("--lib", action="append", default=[], help="slow Liberty of a macro; repeatable")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro; repeatable")
    split = Split(parser.parse_args())
    split.first_sessions()
    split.read_estimate()
    split.read_extraction()
    split.write_hybrids()
    split.time_hybrids()
    split.compare_endpoints()
    split.trace_paths()
    split.report()
    split.record()


if __name__ == "__main__":
    main()
