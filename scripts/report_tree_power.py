#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# report_tree_power.py : clock tree power by level and gating
# ------------------------------------------------------------------------------
"""Sums the power of the clock tree of clk by level, apart for the free tree
and for the branches behind clock gates, or with --kinds by kind of tree cell.
Levels count buffers and gates from the clock port; a flop's clock pin is
charged to the flop, not to the tree."""

import argparse
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import report_gates  # noqa: E402


def fail(message):
    print(f"FAIL report_tree_power: {message}")
    sys.exit(1)


def read_power(path):
    try:
        stream = open(path)
    except OSError:
        fail(f"not run: missing {path}")
    power = {}
    for number, line in enumerate(stream, 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        try:
            if len(fields) != 6:
                raise ValueError
            power[fields[0]] = float(fields[5]) * 1e3
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line.strip()[:120]}")
    if not power:
        fail(f"no instance power in {path}")
    return power


# ==============================================================================
# tree cells by kind
# ==============================================================================
# The kinds of the clock tree report: the clock stage names its padding and
# split leaves clkpad_N, its SRAM clock buffers clkbuf_memory_N and the
# cfg_clk chain cfg_clk_delay_N. The tree builder's buffers are told apart by
# their loads.
KINDS = [("top", "root and top buffers"), ("branch", "buffers behind gates"), ("gate", "clock gates"),
         ("leaf", "leaf buffers"), ("pad_gate", "padding in front of gates"),
         ("pad_leaf", "padding in front of leaves"), ("split", "split leaves"), ("memory", "SRAM clock buffers"),
         ("chain", "cfg_clk chain"), ("cfg", "cfg_clk tree, other")]
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC_DFF)")


def tree_kinds(netlist, power, clock, cfg_clock, figures):
    loads = collections.defaultdict(list)
    outputs = {}
    masters = {}
    register_nets = collections.defaultdict(list)
    for master, name, pins in report_gates.read_netlist(netlist):
        key = name.lstrip("\\").replace("\\", "")
        masters[key] = master
        if master.startswith("ICG"):
            loads[pins.get("CLK")].append(key)
            outputs[key] = pins.get("GCLK")
        elif re.match(r"^(BUF|INV|HB)", master) and "A" in pins and "Y" in pins:
            loads[pins["A"]].append(key)
            outputs[key] = pins["Y"]
        elif REGISTER.match(master) and "CLK" in pins:
            register_nets[pins["CLK"]].append(key)

    def kind_of(name, behind):
        master = masters[name]
        net = outputs[name]
        if master.startswith("ICG"):
            return "gate"
        if name.startswith("clkbuf_memory_"):
            return "memory"
        if name.startswith("clkpad_"):
            if register_nets.get(net):
                return "split"
            if len(loads.get(net, [])) != 1:
                fail(f"padding buffer {name} drives {len(loads.get(net, []))} tree cells and no register")
            below = kind_of(loads[net][0], behind)
            if below in ("gate", "pad_gate"):
                return "pad_gate"
            if below in ("leaf", "split", "pad_leaf"):
                return "pad_leaf"
            fail(f"padding buffer {name} lies in front of {loads[net][0]} ({below})")
        if register_nets.get(net):
            return "leaf"
        if not loads.get(net):
            fail(f"{name} ({master}) drives no register or tree cell")
        return "top" if behind == 0 else "branch"

    table = {kind: [0, 0.0] for kind, _ in KINDS}
    registers = {"free": [0, 0.0], "behind a gate": [0, 0.0]}
    missing = []
    seen = set()

    def walk(net, behind, tree):
        for name in register_nets.get(net, []):
            if tree == "clk":
                row = registers["free" if behind == 0 else "behind a gate"]
                row[0] += 1
                row[1] += power.get(name, 0.0)
                if name not in power:
                    missing.append(name)
        for name in loads.get(net, []):
            if name in seen:
                continue
            seen.add(name)
            if name not in power:
                missing.append(name)
                continue
            if tree == "clk":
                kind = kind_of(name, behind)
            else:
                kind = "chain" if name.startswith("cfg_clk_delay_") else "cfg"
            table[kind][0] += 1
            table[kind][1] += power[name]
            walk(outputs[name], behind + masters[name].startswith("ICG"), tree)

    walk(clock, 0, "clk")
    walk(cfg_clock, 0, "cfg")
    if missing:
        fail(f"{len(missing)} cells of the clock trees have no power, such as {missing[0]}")
    for kind in ("top", "gate", "leaf"):
        if table[kind][0] == 0:
            fail(f"no {dict(KINDS)[kind]} found below {clock}")
    if registers["free"][0] + registers["behind a gate"][0] == 0:
        fail(f"no register found below {clock}")

    tree_total = sum(milliwatts for _, milliwatts in table.values())
    lines = [f"# clock trees of {clock} and {cfg_clock} by kind: {netlist}",
             f"{'kind':<30}{'cells':>7}{'mW':>9}"]
    for kind, label in KINDS:
        lines.append(f"{label:<30}{table[kind][0]:>7}{table[kind][1]:>9.3f}")
    lines.append(f"{'tree cells':<30}{sum(count for count, _ in table.values()):>7}{tree_total:>9.3f}")

    # The timer's clock group holds the cells on clock networks, so it must be
    # the sum of both trees.
    if figures:
        clock_group = None
        try:
            for line in open(figures):
                fields = line.split()
                if fields and fields[0] == "clock":
                    clock_group = float(fields[4]) * 1e3
        except (OSError, IndexError, ValueError):
            fail(f"not run: no clock group in {figures}")
        if clock_group is None:
            fail(f"not run: no clock group in {figures}")
        lines.append(f"{'clock group of the power run':<30}{'':>7}{clock_group:>9.3f}")
        if abs(clock_group - tree_total) > 0.01 * clock_group:
            fail(f"tree cells sum to {tree_total:.3f} mW, the clock group of {figures} to {clock_group:.3f} mW")

    # Cell power does not split a register's power by pin, so the registers
    # are given whole.
    for branch, (count, milliwatts) in registers.items():
        lines.append(f"{'registers of ' + clock + ', ' + branch:<30}{count:>7}{milliwatts:>9.3f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--cfg-clock", default="cfg_clk")
    parser.add_argument("--kinds", action="store_true", help="by kind of tree cell rather than by level")
    parser.add_argument("--figures", help="group figures of the power run, held against the trees' sum")
    parser.add_argument("--out")
    args = parser.parse_args()

    power = read_power(args.power)
    if args.kinds:
        report = tree_kinds(args.netlist, power, args.clock, args.cfg_clock, args.figures)
        if args.out:
            open(args.out, "w").write(report)
        print(report, end="")
        print(f"PASS report_tree_power: clock trees by kind, table in {args.out or 'the output'}")
        return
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
        fail(f"{len(missing)} tree cells have no power, such as {missing[0]}")
    if not table:
        fail(f"no tree below {args.clock}")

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
