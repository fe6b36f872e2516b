#!/usr/bin/env python3
"""Standard-cell power of one activity window by group, unit and register bank."""

import argparse
import collections
import os
import re
import sys

FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d")
GATE = re.compile(r"sg13g2_s?lgcp_\d")
MACRO = os.environ.get("SRAM_MASTER", "RM_IHPSG13_1P_512x32_c2_bm_bist")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "COUT", "SUM"}


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    cells = {}
    for match in instance.finditer(body):
        ref, name, pins = match.groups()
        name = name.lstrip("\\").strip()
        connections = {}
        for pin_match in pin.finditer(pins):
            connections[pin_match.group(1)] = pin_match.group(2).strip().lstrip("\\")
        cells[name] = (ref, connections)
    return cells


def read_saif(path):
    toggles = {}
    duration = None
    line_pattern = re.compile(r"^\s*\((\S+)\s+\(T0.*\(TC\s+(\d+)\)")
    for line in open(path):
        if duration is None:
            found = re.search(r"\(DURATION\s+(\d+)\)", line)
            if found:
                duration = int(found.group(1))
        match = line_pattern.match(line)
        if match:
            toggles[match.group(1).replace("\\", "")] = int(match.group(2))
    return toggles, duration


def bank_name(cell):
    name = re.sub(r"\$_\w+$", "", cell)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="per-instance file of scripts/power_instances.tcl")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--banks", type=int, default=40, help="register banks listed")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    toggles, duration = read_saif(args.saif)
    cycles = duration / args.period_ps

    power = {}
    for line in open(args.power):
        fields = line.split()
        power[fields[0]] = [float(value) for value in fields[2:6]]
    missing = [name for name in cells if name not in power]
    if missing or len(power) != len(cells):
        sys.exit(f"BREAKDOWN FAIL {len(missing)} netlist cells without power, {len(power)} powered, {len(cells)} read")

    # CONNECTIVITY
    driver = {}
    loads = collections.defaultdict(list)
    for name, (ref, pins) in cells.items():
        for pin_name, net in pins.items():
            if pin_name in OUTPUT_PINS or (ref == MACRO and pin_name.startswith("A_DOUT")):
                driver[net] = name
            else:
                loads[net].append(name)

    # CLOCK NETWORK
    # Cells whose outputs reach only clock pins, found from the flops' and
    # gates' clock pins back towards the ports.
    clock_cells = set()
    frontier = [pins.get("CLK") for ref, pins in cells.values()
                if FLOP.match(ref) or GATE.match(ref) or ref == MACRO]
    frontier = [net for net in frontier if net]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            continue
        ref, pins = cells[source]
        clock_cells.add(source)
        input_net = pins.get("CLK") if GATE.match(ref) else pins.get("A")
        if input_net:
            frontier.append(input_net)

    # the clock gate (or root) that each clock cell sits below
    def gate_above(name):
        while True:
            ref, pins = cells[name]
            net = pins.get("CLK") if GATE.match(ref) else pins.get("A")
            source = driver.get(net)
            if source is None:
                return "root " + (net or "?")
            if GATE.match(cells[source][0]):
                return source
            name = source

    def group_of(name, ref):
        if FLOP.match(ref):
            return "flops"
        if GATE.match(ref):
            return "clock gates"
        if name in clock_cells:
            return "clock buffers"
        if name.startswith("hold"):
            return "hold buffers"
        if re.match(r"(rebuffer|fanout|load_slew|split|input|output|max_cap|wire)\d", name):
            return "repair buffers"
        if ref.startswith("sg13g2_tie"):
            return "ties"
        return "logic"

    # UNIT OF EACH LOGIC CELL
    # The registers, macros and ports that a cell feeds, found forwards; its
    # power is shared equally among their units.
    memo = {}

    def reached_units(name):
        if name in memo:
            return memo[name]
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            ref, pins = cells[current]
            if not expanded:
                memo_pending = []
                for pin_name, net in pins.items():
                    if pin_name in OUTPUT_PINS:
                        for load in loads.get(net, []):
                            load_ref = cells[load][0]
                            if not (FLOP.match(load_ref) or load_ref == MACRO or GATE.match(load_ref)) \
                                    and load not in memo:
                                memo_pending.append(load)
                stack.append((current, True))
                stack.extend((load, False) for load in memo_pending)
                continue
            units = set()
            for pin_name, net in pins.items():
                if pin_name not in OUTPUT_PINS:
                    continue
                if not loads.get(net):
                    units.add("ports")
                for load in loads.get(net, []):
                    load_ref = cells[load][0]
                    if FLOP.match(load_ref) or GATE.match(load_ref):
                        units.add(unit_of(load))
                    elif load_ref == MACRO:
                        units.add("u_mem")
                    else:
                        units |= memo.get(load, set())
            memo[current] = frozenset(units) or frozenset({"unloaded"})
        return memo[name]

    sys.setrecursionlimit(10000)
    by_group = collections.Counter()
    by_group_count = collections.Counter()
    clock_split = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    by_gate = collections.defaultdict(lambda: [0, 0.0])
    banks = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "clocked": 0.0, "changed": 0.0})
    for name, (ref, pins) in cells.items():
        if ref == MACRO:
            continue
        total = power[name][3]
        group = group_of(name, ref)
        by_group[group] += total
        by_group_count[group] += 1
        if group in ("clock buffers", "clock gates"):
            clock_split[group + " internal"] += power[name][0]
            clock_split[group + " switching (wire and pins below)"] += power[name][1]
            clock_split[group + " leakage"] += power[name][2]
        if group in ("flops", "clock gates"):
            by_unit[unit_of(name)][group] += total
        elif group == "clock buffers":
            gate = gate_above(name)
            by_gate[gate][0] += 1
            by_gate[gate][1] += total
            by_unit[unit_of(gate) if not gate.startswith("root") else "root"][group] += total
        else:
            units = reached_units(name)
            for unit in units:
                by_unit[unit][group] += total / len(units)
        if group == "flops":
            bank = banks[bank_name(name)]
            bank["flops"] += 1
            bank["power"] += total
            bank["clocked"] += toggles.get(pins.get("CLK", ""), 0) / 2 / cycles
            bank["changed"] += toggles.get(pins.get("Q", ""), 0) / cycles

    # FLOP ENERGY PER CLOCK EDGE
    # Least squares over every flop: power = clock events x e_clock + output
    # changes x e_data, per second.
    frequency = 1e12 / args.period_ps
    sxx = sxy = syy = sxp = syp = 0.0
    for name, (ref, pins) in cells.items():
        if not FLOP.match(ref):
            continue
        x = toggles.get(pins.get("CLK", ""), 0) / 2 / cycles * frequency
        y = toggles.get(pins.get("Q", ""), 0) / cycles * frequency
        p = power[name][0] + power[name][1]
        sxx += x * x
        sxy += x * y
        syy += y * y
        sxp += x * p
        syp += y * p
    # A window in which no flop output changes (a quiet line) has no fit.
    determinant = sxx * syy - sxy * sxy
    fitted = determinant > 1e-9 * max(sxx * syy, 1e-30)
    e_clock = (sxp * syy - syp * sxy) / determinant if fitted else 0.0
    e_data = (syp * sxx - sxp * sxy) / determinant if fitted else 0.0

    total = sum(by_group.values())
    print(f"window {duration / 1e6:.3f} us, {cycles:.0f} cycles of {args.period_ps / 1000:.3f} ns")
    print(f"standard cells {total * 1e3:.3f} mW")
    print()
    print("== by group")
    for group, value in by_group.most_common():
        print(f"{group:16s} {by_group_count[group]:6d} cells {value * 1e3:8.3f} mW")
    print()
    print("== clock network")
    for part, value in sorted(clock_split.items()):
        print(f"{part:48s} {value * 1e3:8.3f} mW")
    print()
    print("== by unit (logic and buffers by the registers they feed; clock buffers by the gate above)")
    groups = ["flops", "clock gates", "clock buffers", "logic", "repair buffers", "hold buffers", "ties"]
    print(f"{'unit':14s}" + "".join(f"{group:>16s}" for group in groups) + f"{'total':>10s}")
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        row = by_unit[unit]
        print(f"{unit:14s}" + "".join(f"{row[group] * 1e3:16.3f}" for group in groups)
              + f"{sum(row.values()) * 1e3:10.3f}")
    print()
    if fitted:
        print(f"== flop energy: {e_clock * 1e15:.1f} fJ a clock edge, {e_data * 1e15:.1f} fJ an output change (fit)")
    else:
        print("== flop energy: no fit, since no flop output changes in the window; idle-edge figures are 0")
    print()
    print("== register banks (clocked and changed: cycles a flop, as a share of all cycles)")
    print(f"{'bank':44s} {'flops':>6s} {'mW':>8s} {'clocked':>8s} {'changed':>8s} {'idle-edge mW':>13s}")
    listed = sorted(banks.items(), key=lambda item: -item[1]["power"])
    for name, bank in listed[:args.banks]:
        clocked = bank["clocked"] / bank["flops"]
        changed = bank["changed"] / bank["flops"]
        wasted = max(bank["clocked"] - bank["changed"], 0) * frequency * e_clock
        print(f"{name:44s} {bank['flops']:6d} {bank['power'] * 1e3:8.3f} {clocked:8.3f} {changed:8.3f} {wasted * 1e3:13.3f}")
    print()
    print("== clock gates and the root: buffers below each, heaviest first")
    for gate, (count, value) in sorted(by_gate.items(), key=lambda item: -item[1][1])[:args.banks]:
        ref, pins = cells.get(gate, ("", {}))
        enable = toggles.get(pins.get("GCLK", ""), 0) / 2 / cycles if pins else 1.0
        print(f"{gate:56s} {count:5d} buffers {value * 1e3:8.3f} mW  open {enable:.3f}")


if __name__ == "__main__":
    main()
