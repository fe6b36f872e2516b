# SIZE and signal pins (name, direction, layers and rectangles) of two LEF
# views of one block. Exit 1 on a difference, 2 on a file that can't be read.
import argparse
import sys


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            layer = None
            pins[pin] = {"direction": None, "shapes": []}
        elif pin is None:
            continue
        elif words[:2] == ["END", pin]:
            pin = None
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            corners = tuple(round(float(value) * 1000) for value in words[1:5])
            pins[pin]["shapes"].append((layer, corners))
    for shapes in pins.values():
        shapes["shapes"].sort()
    return size, pins


def shape_text(shapes):
    return ", ".join(f"{layer} ({' '.join(f'{value / 1000:g}' for value in corners)})" for layer, corners in shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="the LEF whose outline and pins must be kept")
    parser.add_argument("lef", help="the LEF to compare with it")
    args = parser.parse_args()

    views = []
    for path in (args.reference, args.lef):
        try:
            size, pins = read_lef(path)
        except (OSError, ValueError, IndexError) as error:
            print(f"LEF FAIL cannot read {path}: {error}")
            return 2
        if size is None or not pins:
            print(f"LEF FAIL {path} has no SIZE or no pins")
            return 2
        views.append((size, pins))
    (reference_size, reference_pins), (size, pins) = views

    problems = []
    if size != reference_size:
        problems.append(f"size {size[0]} x {size[1]}, not {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference_pins) - set(pins)):
        problems.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(reference_pins)):
        problems.append(f"pin {name} added")
    for name in sorted(set(pins) & set(reference_pins)):
        old, new = reference_pins[name], pins[name]
        if new["direction"] != old["direction"]:
            problems.append(f"pin {name} direction {new['direction']}, not {old['direction']}")
        if new["shapes"] != old["shapes"]:
            problems.append(f"pin {name} shapes {shape_text(new['shapes'])}, not {shape_text(old['shapes'])}")

    for problem in problems:
        print(f"LEF FAIL {problem}")
    if problems:
        print(f"LEF FAIL {args.lef} differs from {args.reference}")
        return 1
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"LEF PASS size {size[0]} x {size[1]}, {len(pins)} pins with {shapes} shapes, "
          f"directions and layers as in {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
