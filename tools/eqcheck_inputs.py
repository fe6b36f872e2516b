import argparse
import pathlib
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out_dir")
parser.add_argument("--top", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--hints", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--wall", type=int, default=1200)
args = parser.parse_args()

out_dir = pathlib.Path(args.out_dir)
inputs = out_dir / "in"
inputs.mkdir(parents=True, exist_ok=True)

# NETLIST COPY
# An output that the reference lacks leaves the port list and stays as a
# wire, so that its driver is kept.
text = pathlib.Path(args.netlist).read_text()
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    raise SystemExit(f"{args.netlist}: no module {args.top}")
ports = [port.strip() for port in header.group(1).split(",")]
for name in args.remove_port:
    if name not in ports:
        raise SystemExit(f"{args.netlist}: {args.top} has no port {name}")
    ports.remove(name)
body = text[header.end():]
for name in args.remove_port:
    body, count = re.subn(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                          r"wire \g<1>" + name + ";", body, count=1)
    if count != 1:
        raise SystemExit(f"{args.netlist}: no declaration of output {name}")
module = f"module {args.top} (" + ",\n    ".join(ports) + ");"
(inputs / "net.v").write_text(text[:header.start()] + module + body)

# HINTS
shutil.rmtree(inputs / "stages", ignore_errors=True)
shutil.copytree(args.hints, inputs / "stages")

# JOB
template = (pathlib.Path(__file__).parent / "eqcheck_job.yaml").read_text()
liberty = ", ".join(f"'{path}'" for path in args.lib)
job = template.format(top=args.top, liberty=liberty, threads=args.threads, wall=args.wall)
(out_dir / "job.yaml").write_text(job)
