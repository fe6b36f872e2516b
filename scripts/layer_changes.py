# Shapes changed on each layer, and cells changed, between two DEF files.
# Exit 1 when a cell differs, a held layer changed or a file can't be read.
import argparse
import re
import sys
from collections import Counter


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
        if name in ("COMPONENTS", "NETS") and not match:
            raise ValueError(f"{path} has no {name} section")
        found[name] = match.group(1) if match else ""
    return found


def via_layers(vias_text):
    layers = {}
    for entry in vias_text.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        cut = re.search(r"\+ LAYERS \S+ (\S+) \S+", entry)
        if name and cut:
            layers[name.group(1)] = cut.group(1)
    return layers


def cut_layer(via, defined):
    if via in defined:
        return defined[via]
    match = re.match(r"(?i)((?:top)?via\d)", via)
    if not match:
        raise ValueError(f"via {via} has no known cut layer")
    return match.group(1)


def shapes(nets_text, defined):
    counted = Counter()
    for entry in nets_text.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        body = re.sub(r"\s+", " ", entry)
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\b", body)[1:]:
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            rest = " ".join(words[1:])
            rest = re.sub(r"\+ (?:SHAPE|MASK) \S+|TAPERRULE \S+|\bTAPER\b|STYLE \d+|\bVIRTUAL\b", "", rest)
            points = re.findall(r"\([^)]*\)", rest)
            tail = re.sub(r"\([^)]*\)", "", rest).split()
            via = tail[-1] if tail and not tail[-1].isdigit() and tail[-1] not in ("RECT", "+") else None
            if "RECT" in tail or len(points) >= 2 or (points and via is None):
                counted[(layer, name.group(1), segment.strip())] += 1
            if via:
                counted[(cut_layer(via, defined), name.group(1), segment.strip())] += 1
    return counted


def components(text):
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", text, re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        cells[match.group(1)] = (match.group(2), place.groups() if place else None)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--hold", nargs="*", default=[])
    args = parser.parse_args()
    try:
        start, final = sections(args.start), sections(args.final)
        defined = via_layers(start["VIAS"]) | via_layers(final["VIAS"])
        before = shapes(start["NETS"], defined) + shapes(start["SPECIALNETS"], defined)
        after = shapes(final["NETS"], defined) + shapes(final["SPECIALNETS"], defined)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    removed = before - after
    added = after - before
    layers = sorted({key[0] for key in removed} | {key[0] for key in added} | set(args.hold))
    nets = {key[1] for key in removed} | {key[1] for key in added}
    failed = False
    print(f"{'layer':10} {'removed':>8} {'added':>8}")
    for layer in layers:
        gone = sum(count for key, count in removed.items() if key[0] == layer)
        new = sum(count for key, count in added.items() if key[0] == layer)
        held = layer in args.hold
        print(f"{layer:10} {gone:8d} {new:8d}{'  held' if held else ''}")
        if held and (gone or new):
            failed = True
    print(f"nets with changed wiring: {len(nets)}")

    # Cells are compared by master, place and orientation, so a renamed spare
    # counts as unchanged.
    cells_before = Counter(components(start["COMPONENTS"]).values())
    cells_after = Counter(components(final["COMPONENTS"]).values())
    moved = sum((cells_before - cells_after).values()) + sum((cells_after - cells_before).values())
    print(f"cells added, removed, moved or resized: {moved}")
    if moved:
        failed = True
    print("FAIL" if failed else "PASS", "metal-only change" if not failed else "not a metal-only change")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
