# grade/design.json, lp/design.json and sram64/design.json from design.json. --check compares the
# files with what would be written and exits 1 on a difference.
import argparse
import copy
import decimal
import difflib
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
NOTE = "written by scripts/derive_design.py from design.json; change design.json and run the script"
LP_SOURCES = "build/lp/src/"
SRAM64_SOURCES = "build/sram64/src/"


def grade(base):
    settings = (ROOT / "flow/derivative_132mhz.tcl").read_text()
    found = re.search(r"^set clk_period_ns\s+([0-9.]+)", settings, re.M)
    if not found:
        sys.exit("flow/derivative_132mhz.tcl: no clk_period_ns")
    clk = decimal.Decimal(found.group(1))
    periods = {"clk": clk, "axi_clk": 2 * clk}

    design = copy.deepcopy(base)
    for clock in design["clocks"]:
        clock["period_ns"] = clock["target_ns"] = float(periods[clock["port"]])
    return design


# The copy's sources, with the revision's LLR queue after the reciprocal,
# and the bench, cases and model of the copy.
def low_power(base, sources=LP_SOURCES):
    design = copy.deepcopy(base)
    files = []
    for name in base["files"]:
        files.append(sources + name)
        if name == "rtl/ine_recip.sv":
            files.append(sources + "rtl/ine_llr_queue.sv")
    if len(files) != len(base["files"]) + 1:
        sys.exit("design.json: no rtl/ine_recip.sv to place the LLR queue after")
    design["files"] = files

    bench = design["bench"]
    bench["files"] = [sources + name for name in bench["files"]]
    bench["data"] = [sources + name for name in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={sources}tests/cases" for entry in bench["plusargs"]]
    design["model"] = sources + design["model"]
    return design


# The low-power revision's design in its own copy, with the 512x64 macro and
# its wrapper in place of the 512x32.
def memory_derivative(base):
    design = low_power(base, SRAM64_SOURCES)
    old = SRAM64_SOURCES + "rtl/ine_sram_512x32.sv"
    if old not in design["files"] or base["macros"] != ["RM_IHPSG13_1P_512x32_c2_bm_bist"]:
        sys.exit("design.json: no 512x32 wrapper or macro to replace")
    design["files"][design["files"].index(old)] = SRAM64_SOURCES + "rtl/ine_sram_512x64.sv"
    design["macros"] = ["RM_IHPSG13_1P_512x64_c2_bm_bist"]
    return design


def text_of(design):
    return json.dumps({"generated": NOTE, **design}, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare the files with what would be written, and fail on a difference")
    parser.add_argument("--dir", default=str(ROOT), help="folder that holds grade/, lp/ and sram64/ (default: the repository)")
    args = parser.parse_args()

    base = json.loads((ROOT / "design.json").read_text())
    outputs = {"grade/design.json": text_of(grade(base)), "lp/design.json": text_of(low_power(base)),
               "sram64/design.json": text_of(memory_derivative(base))}

    folder = pathlib.Path(args.dir)
    differing = 0
    for name, text in outputs.items():
        path = folder / name
        if not args.check:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print(f"{name} written")
            continue
        old = path.read_text() if path.exists() else ""
        if old == text:
            print(f"{name} up to date")
            continue
        differing += 1
        print(f"{name} differs from what scripts/derive_design.py writes:")
        diff = difflib.unified_diff(old.splitlines(), text.splitlines(), name, "derived", lineterm="", n=1)
        for line in list(diff)[:20]:
            print(f"  {line}")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
