#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from sram64_cases import build_case, hex_lines, read_hex, write_case

SYMBOLS = 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=Path, required=True, help="folder of ine_model.py")
    parser.add_argument("--cases", type=Path, required=True, help="the model's cases")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    sys.path.insert(0, str(args.model.resolve()))
    import ine_model

    # Every restart after rst_n runs the same stream from the same state, so
    # symbol 0's residual words after its third and fourth pass are the
    # earlier and later values of a word that a reset in pass 4 catches, and
    # its parameter words those that the write-back had reached.
    workload = args.cases / "workload"
    recorded = {}

    def after_symbol(symbol, replay):
        if symbol == 0:
            recorded["pass3"] = [ine_model.pack_memory(*value) for value in replay.pass_resid[2]]
            recorded["pass4"] = [ine_model.pack_memory(*value) for value in replay.pass_resid[3]]
            recorded["params0"] = replay.model.param_words()

    files, out_words = build_case(ine_model, workload, SYMBOLS, lambda symbol, model: {}, after_symbol)
    if out_words != read_hex(workload / "dec_out.hex")[:len(out_words)]:
        print("the replay of the workload stream differs from its case")
        return 1
    files["resid_pass3.hex"] = hex_lines(recorded["pass3"], 8)
    files["resid_pass4.hex"] = hex_lines(recorded["pass4"], 8)
    files["params_symbol0.hex"] = hex_lines(recorded["params0"], 8)
    write_case(args.out / "r1", files)
    print(f"wrote {args.out / 'r1'}: {SYMBOLS} symbols of the workload case, symbol 0's residual words after passes 3 and 4 and its parameter words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
