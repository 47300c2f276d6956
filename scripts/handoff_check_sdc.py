#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

ENDPOINTS = Path(__file__).resolve().parent / "handoff_endpoints.tcl"


def fail(text):
    print(f"error: {text}")
    print("CHECK handoff_sdc FAIL")
    sys.exit(1)


# Every reading of an SDC gets a session of its own. The reference-pin guard of the port budgets
# keys on pin objects, which a new link can hand out again.
def endpoints(name, sdc, mode, strict, arguments):
    environment = {key: value for key, value in os.environ.items() if key != "SDC_MODE"}
    if mode:
        environment["SDC_MODE"] = mode
    environment.update({
        "ENDPOINTS_CORNERS": " ".join(arguments.corners), "ENDPOINTS_NETLIST": str(arguments.netlist),
        "ENDPOINTS_SDC": str(sdc), "ENDPOINTS_STRICT": "1" if strict else "0",
        "ENDPOINTS_COUNT": str(arguments.count),
    })
    for corner in arguments.corners:
        environment[f"ENDPOINTS_LIBS_{corner}"] = str(arguments.libs / f"libs_{corner}.txt")
        environment[f"ENDPOINTS_SPEF_{corner}"] = str(arguments.views / f"pronghorn_ecc_{corner}.spef")
    log = arguments.scratch / f"{name}.log"
    command = ["sta", "-no_init", "-exit", "-threads", str(arguments.threads), str(ENDPOINTS)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=arguments.timeout)
    except FileNotFoundError:
        fail("sta is not on the PATH")
    except subprocess.TimeoutExpired:
        fail(f"the {name} session ran past {arguments.timeout} s")
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in result.stdout.splitlines() if line.startswith(("error:", "Error"))]
    if result.returncode != 0 or errors:
        fail(f"the {name} session failed ({errors[0] if errors else 'exit ' + str(result.returncode)}), see {log}")
    found = []
    for line in result.stdout.splitlines():
        if line.startswith("ENDPOINT "):
            words = line.split()
            if len(words) != 5:
                fail(f"unparsed line in {log}: {line}")
            found.append((words[1], words[2], words[3], float(words[4])))
    if not found:
        fail(f"the {name} session timed no endpoint, see {log}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path, help="the folder of the hand-off views")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path, help="the committed SDC")
    parser.add_argument("--libs", required=True, type=Path, help="the folder of the Liberty lists")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--count", type=int, default=200, help="endpoints of each path group, corner and side")
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
    parser.add_argument("--scratch", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.scratch.mkdir(parents=True, exist_ok=True)

    # The written SDC must give every endpoint the slack of the committed SDC in its mode.
    # write_sdc keeps four decimals of a ps, which the tolerance covers.
    failures = 0
    for mode in arguments.modes:
        written = arguments.views / f"pronghorn_ecc_{mode}.sdc"
        expected = endpoints(f"committed_{mode}", arguments.sdc, mode, False, arguments)
        found = endpoints(f"written_{mode}", written, None, True, arguments)
        if len(expected) != len(found):
            print(f"fail: {mode}: {len(expected)} endpoints from {arguments.sdc}, {len(found)} from {written}")
            failures += 1
        largest = 0.0
        mismatches = []
        for (corner, side, endpoint, slack), (_, _, other_endpoint, other_slack) in zip(expected, found):
            largest = max(largest, abs(other_slack - slack))
            if abs(other_slack - slack) > arguments.tolerance:
                mismatches.append(f"{mode} {corner} {side}: {endpoint} {slack:.3f} ps from the SDC, "
                                  f"{other_endpoint} {other_slack:.3f} ps written")
        for line in mismatches[:10]:
            print(f"fail: {line}")
        failures += len(mismatches)
        setup = min(entry[3] for entry in found if entry[1] == "max")
        hold = min(entry[3] for entry in found if entry[1] == "min")
        print(f"{mode:<6} {len(found)} endpoints compared, largest difference {largest:.4f} ps, "
              f"worst setup {setup:.2f} ps, worst hold {hold:.2f} ps")
    print(f"CHECK handoff_sdc {'FAIL' if failures else 'PASS'} {failures}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
