#!/usr/bin/env python3

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_files.py designs/NAME.json")
    design = Path(sys.argv[1]).resolve()
    root = design.parent.parent
    files = json.loads(design.read_text()).get("files") or []
    paths = []
    for name in files:
        matches = sorted(root.glob(name))
        if not matches:
            sys.exit(f"design_files: {name} in {design.name} names no file")
        paths.extend(str(path) for path in matches if str(path) not in paths)
    print(" ".join(paths))


if __name__ == "__main__":
    main()
