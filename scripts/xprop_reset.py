#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import KIT_MODELS, CheckError, fakeram_model, kit_models, netlist_of  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TOP = "pronghorn_ecc"

CONTROL_OUTPUTS = {
    "host_tready": "core_clk",
    "host_restart": "core_clk",
    "host_error": "core_clk",
    "host_encoding": "core_clk",
    "ch0_tvalid": "ch_clk",
    "ch0_tuser": "ch_clk",
    "ch0_tlast": "ch_clk",
    "ch1_tvalid": "ch_clk",
    "ch1_tuser": "ch_clk",
    "ch1_tlast": "ch_clk",
}

# Both resets are held for 16 channel cycles. Checking starts 8 channel cycles into the
# pulse, well after both domains have closed their ports, and runs 64 channel cycles
# past the release.
RESET_CH_CYCLES = 16
CHECK_FROM_CH_CYCLE = 8
RUN_AFTER_RELEASE_CH_CYCLES = 64
CH_HALF_NS = 1.111

BENCH = """\
`timescale 1ns/1ps
module xprop_reset_tb;
  reg core_clk = 1'b0;
  reg ch_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ch_rst_n = 1'b0;
  reg checking = 1'b0;
  reg [127:0] host_tdata = '0;
  reg host_tuser = 1'b0;
  reg host_tlast = 1'b0;
  reg host_tvalid = 1'b0;
  reg ch0_tready = 1'b0;
  reg ch1_tready = 1'b0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [7:0] scan_in = '0;
  wire host_tready, host_restart, host_error, host_encoding;
  wire [63:0] ch0_tdata, ch1_tdata;
  wire ch0_tuser, ch0_tlast, ch0_tvalid, ch1_tuser, ch1_tlast, ch1_tvalid;
  wire [7:0] scan_out;
  integer core_samples = 0;
  integer ch_samples = 0;

  always begin
    #0.472 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  always begin
    #@CH_HALF@ ch_clk = 1'b1;
    #@CH_HALF@ ch_clk = 1'b0;
  end

  @TOP@ dut (.*);

  initial begin
    repeat (@CHECK_FROM@) @(posedge ch_clk);
    checking = 1'b1;
    repeat (@RESET_REST@) @(posedge ch_clk);
    #0.3;
    core_rst_n = 1'b1;
    ch_rst_n = 1'b1;
    $display("RELEASE %0t", $realtime);
    repeat (@AFTER@) @(posedge ch_clk);
    $display("SAMPLES %0d %0d", core_samples, ch_samples);
    $finish;
  end

  always @(posedge core_clk) if (checking) core_samples = core_samples + 1;
  always @(posedge ch_clk) if (checking) ch_samples = ch_samples + 1;

@MONITORS@
endmodule
"""

MONITOR = """\
  always @(posedge @CLOCK@) if (checking && (^@PORT@ === 1'bx)) $display("UNKNOWN @PORT@ %b %0t", @PORT@, $realtime);"""


def bench():
    monitors = "\n".join(MONITOR.replace("@PORT@", port).replace("@CLOCK@", clock) for port, clock in CONTROL_OUTPUTS.items())
    text = BENCH.replace("@MONITORS@", monitors).replace("@TOP@", TOP).replace("@CH_HALF@", str(CH_HALF_NS))
    text = text.replace("@CHECK_FROM@", str(CHECK_FROM_CH_CYCLE)).replace("@RESET_REST@", str(RESET_CH_CYCLES - CHECK_FROM_CH_CYCLE))
    return text.replace("@AFTER@", str(RUN_AFTER_RELEASE_CH_CYCLES))


def design_files(design_path):
    if not design_path.is_file():
        raise CheckError(f"no design file at {design_path}")
    design = json.loads(design_path.read_text())
    base = design_path.resolve().parent.parent
    paths = []
    for pattern in design["files"]:
        matches = sorted(base.glob(pattern))
        if not matches:
            raise CheckError(f"{design_path.name} names {pattern}, which matches no file")
        paths.extend(path for path in matches if path not in paths)
    return paths


# Ports of one module of a model file, for Yosys to keep the cell as a black box.
def stub(model_text, name):
    match = re.search(rf"^module {name}\b.*?^endmodule", model_text, re.S | re.M)
    if not match:
        raise CheckError(f"no module {name} in the model")
    header, body = match.group(0).split(";", 1)
    declarations = re.findall(r"^\s*(?:parameter|input|output)\b[^;]*;", body, re.M)
    return header + ";\n" + "\n".join(declarations) + "\nendmodule\n"


# Icarus cannot read the array parameters of the packages, so Yosys elaborates the RTL
# into plain Verilog with every register and the hierarchy kept. A mux with an unknown
# select then gives X where its inputs differ, which is stricter than an if statement.
def elaborate(work, fakeram, design_path):
    if shutil.which("yosys") is None:
        raise CheckError("yosys is not installed")
    seq = (KIT_MODELS / "asap7sc7p5t_SEQ_RVT_TT_220101.v").read_text()
    (work / "black_boxes.v").write_text(stub(fakeram.read_text(), "fakeram_256x64") + stub(seq, "ICGx1_ASAP7_75t_R"))
    output = work / f"{TOP}_rtl.v"
    sources = " ".join(str(path) for path in design_files(design_path))
    script = "\n".join([
        f"read_verilog -lib {work / 'black_boxes.v'}",
        f"read_slang --keep-hierarchy --ignore-assertions --top {TOP} {sources}",
        f"hierarchy -top {TOP}",
        "proc",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {output}",
    ])
    (work / "elaborate.ys").write_text(script + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "elaborate.log"), str(work / "elaborate.ys")],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise CheckError(f"yosys failed, see {work / 'elaborate.log'}")
    text = output.read_text()
    if re.search(r"\binitial\b", text):
        raise CheckError("the elaborated RTL holds initial values, which would hide unknown states")
    return [output]


def run(arguments):
    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")

    models = kit_models(work / "models", flop_delay_ns=0.05)
    fakeram = fakeram_model(work / "models/fakeram_256x64.v")
    if arguments.netlists:
        design = [netlist_of(Path(path), work, arguments.timeout).resolve() for path in arguments.netlists]
        for path in design:
            if not path.is_file():
                raise CheckError(f"no netlist at {path}")
        print(f"netlists: {' '.join(str(path) for path in design)}")
    else:
        design = elaborate(work, fakeram, Path(arguments.design))
        print(f"RTL of {arguments.design}, elaborated by Yosys into {design[0]}")

    (work / "xprop_reset_tb.sv").write_text(bench())
    sources = [str(work / "xprop_reset_tb.sv")] + [str(path) for path in design + models + [fakeram]]
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(work / "sim.vvp"), "-s", "xprop_reset_tb"] + sources,
                              capture_output=True, text=True, timeout=arguments.timeout)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        raise CheckError(f"iverilog failed, see {work / 'compile.log'}")
    with open(work / "sim.log", "w") as log:
        simulated = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                   timeout=arguments.timeout)
    if simulated.returncode != 0:
        raise CheckError(f"vvp exited with {simulated.returncode}, see {work / 'sim.log'}")

    unknown = {}
    samples = None
    release = None
    for line in (work / "sim.log").read_text().splitlines():
        if line.startswith("UNKNOWN "):
            _, port, value, time = line.split()
            unknown.setdefault(port, []).append(float(time) / 1000.0)
        elif line.startswith("SAMPLES "):
            samples = [int(count) for count in line.split()[1:]]
        elif line.startswith("RELEASE "):
            release = float(line.split()[1]) / 1000.0
    if samples is None or release is None or min(samples) == 0:
        raise CheckError(f"the simulation did not run to its end, see {work / 'sim.log'}")
    print(f"resets released at {release:.1f} ns, {samples[0]} core_clk and {samples[1]} ch_clk edges checked")
    for port in CONTROL_OUTPUTS:
        if port in unknown:
            times = unknown[port]
            print(f"{port}: unknown at {len(times)} edges, first at {times[0]:.1f} ns, last at {times[-1]:.1f} ns")
        else:
            print(f"{port}: known at every edge")
    return len(unknown)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of pronghorn_ecc in Icarus.")
    parser.add_argument("netlists", nargs="*", help="gate netlists or databases of the top and its blocks (default: the RTL)")
    parser.add_argument("--design", default=str(ROOT / f"designs/{TOP}.json"), help="design file that lists the RTL")
    parser.add_argument("--work", default=str(ROOT / "build/checks/xprop_reset"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    arguments = parser.parse_args()
    try:
        count = run(arguments)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print("CHECK xprop_reset FAIL error 0")
        return 1
    print(f"CHECK xprop_reset {'FAIL' if count else 'PASS'} {count} 0")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
