#!/usr/bin/env python3
import argparse
import re
import sys


def chain_members(chain_file, chain):
    members = []
    current = None
    for line in open(chain_file):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
        elif current == chain:
            members.append(fields[0])
    return members


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--case", required=True, help="file with 'chain N position M'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    case = re.search(r"chain\s+(\d+)\s+position\s+(\d+)", open(args.case).read())
    if not case:
        sys.exit(f"{args.case}: no 'chain N position M' line")
    chain, position = int(case.group(1)), int(case.group(2))

    members = chain_members(args.chains, chain)
    if not 1 <= position <= len(members):
        sys.exit(f"chain {chain} has {len(members)} flops, no position {position}")
    name = verilog_name(members[position - 1])

    # The scan data pin of that flop loses its net, so the simulator sees it
    # floating and everything behind it in the chain goes unknown.
    text = open(args.netlist).read()
    start = text.find(" " + name + " (")
    if start < 0:
        sys.exit(f"instance {name.strip()} not found in {args.netlist}")
    end = text.find(");", start)
    cell = text[start:end]
    cut, count = re.subn(r"\.SCD\([^()]*\)", ".SCD()", cell)
    if count != 1:
        sys.exit(f"instance {name.strip()} has {count} SCD connections")
    open(args.out, "w").write(text[:start] + cut + text[end:])
    print(f"chain {chain} cut at position {position} of {len(members)}: {name.strip()}")


if __name__ == "__main__":
    main()
