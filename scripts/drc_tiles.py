# The kit's extra DRC rules on a large GDS, in tiles run side by side.
#
# Each tile is cut from the layout with a halo on every side and checked flat
# on its own. Cutting leaves false markers along the cut, so a marker counts
# only if its centre lies in the tile's own area, which the halo surrounds.
# Every place of the die lies in the own area of exactly one tile. The halo
# is wider than the reach of every rule on the layers that the block has; the
# pad, MIM and laser rules reach further, on layers that the block lacks.
import argparse
import concurrent.futures
import hashlib
import os
import shutil
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


def cut_tile(layout, top, box, path):
    index = layout.clip(top.cell_index(), box)
    tile = db.Layout()
    tile.dbu = layout.dbu
    tile.create_cell("tile").copy_tree(layout.cell(index))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    tile.write(path, options)
    layout.delete_cell(index)
    with open(path, "rb") as gds:
        return hashlib.sha256(gds.read()).hexdigest()


def run_tile(deck, gds, report, log):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", "topcell=tile",
               "-rd", f"report={report}", "-rd", "run_mode=flat", "-rd", "threads=1", "-rd", f"log={log}"]
    with open(log + ".out", "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def markers(report, own):
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None or root.find("categories") is None:
        raise ValueError(f"{report} has no categories or items section")
    found = []
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        text = " ".join(value.text or "" for value in item.find("values").findall("value"))
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", text)]
        if len(numbers) < 2:
            raise ValueError(f"{report}: a {rule} marker has no coordinates")
        x = sum(numbers[0::2]) / len(numbers[0::2])
        y = sum(numbers[1::2]) / len(numbers[1::2])
        if own.left <= x < own.right and own.bottom <= y < own.top:
            found.append((rule, x, y))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--tile", type=float, default=400.0)
    parser.add_argument("--halo", type=float, default=40.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reuse", help="tiles of another level's run, taken where a tile is the same byte for byte")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.dbbox()
    columns = max(1, round(die.width() / args.tile))
    rows = max(1, round(die.height() / args.tile))
    tiles = []
    for row in range(rows):
        for column in range(columns):
            own = db.DBox(die.left + column * die.width() / columns, die.bottom + row * die.height() / rows,
                          die.left + (column + 1) * die.width() / columns, die.bottom + (row + 1) * die.height() / rows)
            if column == columns - 1:
                own.right = die.right + 1
            if row == rows - 1:
                own.top = die.top + 1
            name = f"tile_{row}_{column}"
            digest = cut_tile(layout, top, own.enlarged(args.halo, args.halo), os.path.join(args.out, name + ".gds"))
            with open(os.path.join(args.out, name + ".sha256"), "w") as out:
                out.write(digest + "\n")
            tiles.append((name, own))
    print(f"{len(tiles)} tiles of about {die.width() / columns:.0f} x {die.height() / rows:.0f} um, halo {args.halo} um")

    # A tile whose cut is the same byte for byte as one that another level's
    # run checked has the same result, so its report is taken from there.
    reused = set()
    if args.reuse:
        for name, _ in tiles:
            before = os.path.join(args.reuse, name)
            if not (os.path.exists(before + ".sha256") and os.path.exists(before + ".lyrdb")):
                continue
            if open(before + ".sha256").read() == open(os.path.join(args.out, name + ".sha256")).read():
                shutil.copy(before + ".lyrdb", os.path.join(args.out, name + ".lyrdb"))
                reused.add(name)
        print(f"{len(reused)} tiles the same as in {args.reuse}, taken from there")

    status = {name: 0 for name in reused}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_tile, args.deck, os.path.join(args.out, name + ".gds"),
                               os.path.join(args.out, name + ".lyrdb"), os.path.join(args.out, name + ".log")): name
                   for name, _ in tiles if name not in reused}
        for future in concurrent.futures.as_completed(futures):
            status[futures[future]] = future.result()

    counted = Counter()
    places = []
    failed = False
    for name, own in tiles:
        report = os.path.join(args.out, name + ".lyrdb")
        if status[name] != 0 or not os.path.exists(report):
            print(f"FAIL {name}: the deck exited {status[name]} or wrote no report")
            failed = True
            continue
        try:
            found = markers(report, own)
        except (OSError, ValueError, ElementTree.ParseError) as error:
            print(f"FAIL {name}: {error}")
            failed = True
            continue
        for rule, x, y in found:
            counted[rule] += 1
            places.append(f"{rule} {x:.3f} {y:.3f} {name}")
        os.remove(os.path.join(args.out, name + ".gds"))

    with open(os.path.join(args.out, "markers.txt"), "w") as out:
        out.write("\n".join(places) + ("\n" if places else ""))
    for rule, count in sorted(counted.items()):
        print(f"MARKER {rule} {count}")
    total = sum(counted.values())
    minutes = (time.time() - start) / 60
    verdict = "FAIL" if failed or total else "PASS"
    print(f"{verdict} {total} markers in {len(tiles)} tiles ({len(tiles) - len(reused)} checked here), {minutes:.0f} min ({args.gds})")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
