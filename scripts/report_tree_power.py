#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# report_tree_power.py : clock tree power by level and gating
# ------------------------------------------------------------------------------
"""Sums the power of the clock tree of clk by level, apart for the free tree
and for the branches behind clock gates. Levels count buffers and gates from
the clock port; a flop's clock pin is charged to the flop, not to the tree."""

import argparse
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import report_gates  # noqa: E402


def read_power(path):
    power = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        power[fields[0]] = float(fields[5]) * 1e3
    if not power:
        sys.exit(f"report_tree_power: no instance power in {path}")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out")
    args = parser.parse_args()

    power = read_power(args.power)
    loads = collections.defaultdict(list)
    outputs = {}
    for master, name, pins in report_gates.read_netlist(args.netlist):
        if master.startswith("ICG"):
            loads[pins.get("CLK")].append(("gate", name))
            outputs[name] = pins.get("GCLK")
        elif re.match(r"^(BUF|INV|HB)", master) and "A" in pins and "Y" in pins:
            loads[pins["A"]].append(("buffer", name))
            outputs[name] = pins["Y"]

    table = collections.defaultdict(lambda: [0, 0.0])
    missing = []

    def walk(net, level, behind):
        for kind, name in loads.get(net, []):
            key = name.lstrip("\\").replace("\\", "")
            if key not in power:
                missing.append(key)
                continue
            branch = "free" if behind == 0 else "behind a gate"
            row = table[(level, branch, kind)]
            row[0] += 1
            row[1] += power[key]
            walk(outputs[name], level + 1, behind + (kind == "gate"))

    walk(args.clock, 1, 0)
    if missing:
        sys.exit(f"report_tree_power: {len(missing)} tree cells have no power, such as {missing[0]}")
    if not table:
        sys.exit(f"report_tree_power: no tree below {args.clock}")

    lines = [f"# clock tree of {args.clock} by level: {args.netlist}",
             f"{'level':>5}  {'branch':<14}{'kind':<8}{'cells':>7}{'mW':>9}"]
    totals = collections.defaultdict(float)
    for (level, branch, kind), (count, milliwatts) in sorted(table.items()):
        lines.append(f"{level:>5}  {branch:<14}{kind:<8}{count:>7}{milliwatts:>9.3f}")
        totals[branch] += milliwatts
    for branch, milliwatts in sorted(totals.items()):
        lines.append(f"total  {branch:<22}{'':>7}{milliwatts:>9.3f}")
    report = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(report)
    print(report, end="")


if __name__ == "__main__":
    main()
