#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# report_gates.py : clock gates and gated flops by unit
# ------------------------------------------------------------------------------
"""Counts the clock gates of a netlist and the flops behind them, by unit.

A flop belongs to the unit of its instance name. A gate belongs to the unit
that holds most of its flops, which are found by following the gated clock
through buffers and inverters and through further gates."""

import argparse
import collections
import re
import sys

UNITS = [
    ("ingest", r"u_ingest\."),
    ("lane {}", r"g_lane\[(\d+)\]\."),
    ("rounder", r"u_round\."),
    ("retirement", r"u_retire\."),
    ("compare", r"u_compare\."),
    ("registers", r"u_regs\."),
    ("register port", r"u_cfg_port\."),
    ("spare", r"spare_"),
]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*(?:\[\d+\])?)\s*\)")


def unit_of(name):
    name = name.lstrip("\\")
    for label, pattern in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "top"


def read_netlist(path):
    text = open(path).read()
    body = text[text.find(");") + 2:]
    cells = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells.append((master, name.strip(), connections))
    return cells


def read_locations(path):
    locations = {}
    units = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                locations[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if not locations:
        sys.exit(f"report_gates: no placed component in {path}")
    return locations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--stage", default="synthesis")
    parser.add_argument("--def", dest="def_file", help="placed DEF: distance of each gate to its bank")
    parser.add_argument("--out")
    parser.add_argument("--gate-pattern", default=r"^ICG")
    parser.add_argument("--flop-pattern", default=r"^(DFF|SDF)")
    parser.add_argument("--buffer-pattern", default=r"^(BUF|INV|HB|CKINV)")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"report_gates: no cells read from {args.netlist}")

    loads = collections.defaultdict(list)
    tied = set()
    gates = {}
    flops = {}
    for master, name, pins in cells:
        if re.match(args.gate_pattern, master):
            gates[name] = pins
            loads[pins.get("CLK")].append(("gate", name))
        elif re.match(args.flop_pattern, master):
            flops[name] = pins
            loads[pins.get("CLK")].append(("flop", name))
        elif master.startswith("TIE"):
            tied.update(pins.values())
        elif re.match(args.buffer_pattern, master) and "A" in pins and "Y" in pins:
            loads[pins["A"]].append(("buffer", pins["Y"]))
    if not gates:
        sys.exit("report_gates: no clock gate in the netlist")

    def behind(net, seen):
        found = []
        for kind, item in loads.get(net, []):
            if kind == "flop":
                found.append(item)
            elif kind == "buffer" and item not in seen:
                seen.add(item)
                found.extend(behind(item, seen))
        return found

    locations = read_locations(args.def_file) if args.def_file else {}
    distances = collections.defaultdict(list)

    gated = set()
    table = collections.defaultdict(lambda: [0, 0, 0, 0])
    for name, pins in gates.items():
        own = behind(pins.get("GCLK"), set())
        placed = [locations[flop.lstrip("\\")] for flop in own if flop.lstrip("\\") in locations]
        if locations and placed and name.lstrip("\\") in locations:
            x = sum(point[0] for point in placed) / len(placed)
            y = sum(point[1] for point in placed) / len(placed)
            gate_x, gate_y = locations[name.lstrip("\\")]
            distances[unit_of(own[0])].append(abs(gate_x - x) + abs(gate_y - y))
        gated.update(own)
        units = collections.Counter(unit_of(flop) for flop in own)
        unit = units.most_common(1)[0][0] if units else unit_of(name)
        table[unit][0] += 1
        if pins.get("SE") in tied or pins.get("SE") in ("1'b0", "1'b1", None):
            table[unit][3] += 1

    # Flops behind a lane's gate and an inferred gate count once.
    for net in [pins.get("GCLK") for pins in gates.values()]:
        for kind, item in loads.get(net, []):
            if kind == "gate":
                gated.update(behind(gates[item].get("GCLK"), set()))

    for flop in flops:
        table[unit_of(flop)][2] += 1
        if flop in gated:
            table[unit_of(flop)][1] += 1

    order = [label for label, _ in UNITS]
    def key(unit):
        base = re.sub(r" \d+$", " {}", unit)
        return (order.index(base) if base in order else len(order), unit)

    lines = [f"# clock gates by unit at {args.stage}: {args.netlist}",
             f"{'unit':<16}{'gates':>7}{'gated flops':>13}{'flops':>8}{'share':>8}{'SE tied':>9}"]
    totals = [0, 0, 0, 0]
    for unit in sorted(table, key=key):
        row = table[unit]
        share = 100.0 * row[1] / row[2] if row[2] else 0.0
        lines.append(f"{unit:<16}{row[0]:>7}{row[1]:>13}{row[2]:>8}{share:>7.1f}%{row[3]:>9}")
        totals = [a + b for a, b in zip(totals, row)]
    share = 100.0 * totals[1] / totals[2]
    lines.append(f"{'total':<16}{totals[0]:>7}{totals[1]:>13}{totals[2]:>8}{share:>7.1f}%{totals[3]:>9}")
    if locations:
        lines.append("")
        lines.append("# distance of each gate to the centre of its flops, um")
        lines.append(f"{'unit':<16}{'gates':>7}{'mean':>8}{'max':>8}")
        for unit in sorted(distances, key=key):
            values = distances[unit]
            lines.append(f"{unit:<16}{len(values):>7}{sum(values) / len(values):>8.1f}{max(values):>8.1f}")
    report = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(report)
    print(report, end="")


if __name__ == "__main__":
    main()
