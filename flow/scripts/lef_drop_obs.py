"""Remove one layer's obstruction from a macro LEF, in place, keeping its pins."""
import re
import sys


def drop_layer(text, layer):
    lines = text.splitlines(keepends=True)
    result = []
    in_obs = False
    skipping = False
    dropped = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
            skipping = False
        elif in_obs and words[:1] == ["LAYER"]:
            skipping = words[1] == layer
            dropped += skipping
        if in_obs and skipping:
            continue
        result.append(line)
    if dropped == 0:
        raise SystemExit(f"lef_drop_obs: no {layer} obstruction found")
    return "".join(result)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: lef_drop_obs.py LEF LAYER")
    path, layer = sys.argv[1:]
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*OBS\b", text, re.MULTILINE):
        raise SystemExit(f"lef_drop_obs: {path} has no OBS section")
    with open(path, "w") as handle:
        handle.write(drop_layer(text, layer))


if __name__ == "__main__":
    main()
