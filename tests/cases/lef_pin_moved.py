import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r"^  PIN irq\n.*?^  END irq\n", text, re.S | re.M)
if not pin:
    raise SystemExit(f"{source}: no pin irq")


# Pin irq moves one site along the north edge.
def shift(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
    return f"RECT  {x0 + 0.48:g} {y0:g} {x1 + 0.48:g} {y1:g} ;"


moved, count = re.subn(r"RECT\s+([-0-9. ]+?)\s*;", shift, pin.group(0))
if count == 0:
    raise SystemExit(f"{source}: pin irq has no rectangle")
open(target, "w").write(text[:pin.start()] + moved + text[pin.end():])
print(f"pin irq moved by 0.48 um in {target}")
