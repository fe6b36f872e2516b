import re
import sys

source, target = sys.argv[1:3]
port = sys.argv[3] if len(sys.argv) > 3 else "dec_out_data[0]"
text = open(source).read()

# The buffer that drives the port becomes an inverter of the same size.
pattern = r"\bsg13g2_buf_(\d+)(\s+\S+\s*\(\s*\.A\([^)]*\),\s*)\.X\(" + re.escape(port) + r"\)"
match = re.search(pattern, text)
if not match:
    raise SystemExit(f"{source}: no buffer drives {port}")
changed = f"sg13g2_inv_{match.group(1)}{match.group(2)}.Y({port})"
open(target, "w").write(text[:match.start()] + changed + text[match.end():])
print(f"{port}: the driving buffer is now an inverter")
