#!/usr/bin/env python3
import argparse
import json
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOTAL_LIMIT_PERCENT = 3.0
SHARES = {"row_lane": 0.75, "pronghorn_ecc": 2.25}


def drop(path, level):
    if not path.is_file():
        raise ValueError(f"no sign-off report at {path}")
    report = json.loads(path.read_text())
    if report.get("early"):
        raise ValueError(f"{path} is from an early run, which does not measure IR drop")
    if report.get("name") != level:
        raise ValueError(f"{path} is the report of {report.get('name')}, not {level}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ValueError(f"{path} has no ir_drop_pct figure")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of row_lane and pronghorn_ecc from their sign-off reports, added up against the whole block's limit.")
    parser.add_argument("--lane", default=str(ROOT / "build/signoff/row_lane/report.json"))
    parser.add_argument("--top", default=str(ROOT / "build/signoff/pronghorn_ecc/report.json"))
    arguments = parser.parse_args()

    try:
        drops = {"row_lane": drop(Path(arguments.lane), "row_lane"),
                 "pronghorn_ecc": drop(Path(arguments.top), "pronghorn_ecc")}
    except (ValueError, OSError) as error:
        print(f"error: {error}")
        print(f"CHECK ir_share FAIL error {TOTAL_LIMIT_PERCENT:g}")
        return 1

    # Sign-off holds each level to its own share. Only the sum is judged here.
    for level, value in drops.items():
        print(f"{level}: {value:.3f}% (share {SHARES[level]:g}%)")
    total = sum(drops.values())
    missed = total > TOTAL_LIMIT_PERCENT
    print(f"CHECK ir_share {'FAIL' if missed else 'PASS'} {total:.3f} {TOTAL_LIMIT_PERCENT:g}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
