#!/usr/bin/env python3

import argparse
import glob
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a stage's input digest to STAMP, touching it only when the digest changes.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files, which must exist, or glob patterns, which may match none")
    parser.add_argument("--value", action="append", default=[], help="a setting that the stage reads")
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    for value in arguments.value:
        digest.update(b"value\0" + value.encode() + b"\0")

    for pattern in arguments.inputs:
        if any(mark in pattern for mark in "*?["):
            digest.update(b"pattern\0" + pattern.encode() + b"\0")
            files = [Path(match) for match in sorted(glob.glob(pattern)) if Path(match).is_file()]
        elif Path(pattern).is_file():
            files = [Path(pattern)]
        else:
            sys.exit(f"stamp: {pattern} does not exist, so {arguments.stamp} can't be computed")
        for path in files:
            digest.update(b"file\0" + str(path).encode() + b"\0" + path.read_bytes())

    stamp = Path(arguments.stamp)
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: inputs of {stamp.name} changed")


if __name__ == "__main__":
    main()
