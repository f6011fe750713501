#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_units.py : sign-off power of the block by unit
# ------------------------------------------------------------------------------
import argparse
import collections
import gzip
import json
import os
import re
import sys
import tomllib

TOLERANCE = 0.01
CLASSES = ("clock", "sequential", "combinational")
REPORT_FIGURES = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
                  "combinational": "combinational_power_mw", "macro": "macro_power_mw"}
SHARED_TREE = "shared tree"
OTHER = "top level, other"


def stop(message):
    sys.exit("FAIL power_units: %s" % message)


# ==============================================================================
# Liberty
# ==============================================================================
# Only what the clock tracing needs is read: pin directions, clock pins, and
# whether a cell holds state or gates a clock.
Cell = collections.namedtuple("Cell", "pins clocks sequential gate_clock")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as stream:
            return stream.read()
    except OSError as error:
        stop("cannot read %s (%s)" % (path, error))


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            pins = {}
            clocks = set()
            gate_clock = None
            heads = list(re.finditer(r'\n\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', body))
            for pin_index, head in enumerate(heads):
                pin_end = heads[pin_index + 1].start() if pin_index + 1 < len(heads) else len(body)
                segment = body[head.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                if not direction:
                    stop("no direction of %s/%s in %s" % (name, head.group(1), path))
                pins[head.group(1)] = direction.group(1)
                if re.search(r"\n\s*clock\s*:\s*true", segment):
                    clocks.add(head.group(1))
                if re.search(r"clock_gate_clock_pin\s*:\s*true", segment):
                    gate_clock = head.group(1)
            sequential = bool(re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body))
            cells[name] = Cell(pins, clocks, sequential, gate_clock)
    return cells


# ==============================================================================
# netlist
# ==============================================================================
Instance = collections.namedtuple("Instance", "name master pins")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = read_text(path)
    body = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not body:
        stop("no module in %s" % path)
    ports = {}
    instances = []
    for statement in body.group(3).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            bits = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in bits.group(3).split(","):
                name = plain(name)
                if bits.group(1) is None:
                    ports[name] = keyword
                else:
                    high, low = int(bits.group(1)), int(bits.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (name, bit)] = keyword
            continue
        if keyword in ("wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            stop("assign statements are not read (%s)" % statement[:60])
        head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not head:
            stop("unparsed statement in %s: %s" % (path, statement[:80]))
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", head.group(3)):
            nets = nets.strip()
            if nets.startswith("{"):
                members = [plain(net) for net in nets.strip("{}").split(",")]
            elif nets:
                members = [plain(nets)]
            else:
                members = []
            pins[pin] = [net for net in members if net and not re.match(r"\d+'[bhd]", net)]
        instances.append(Instance(plain(head.group(2)), head.group(1), pins))
    return ports, instances


# ==============================================================================
# units
# ==============================================================================
def unit_of_name(name):
    lane = re.match(r"g_lane\[(\d+)\]\.", name)
    if lane:
        return "lane %s" % lane.group(1)
    for prefix, unit in (("u_ingest.", "ingest"), ("u_round.", "rounder"), ("u_retire.", "retirement"),
                         ("u_compare.", "compare"), ("u_regs.", "registers"), ("u_cfg_port.", "registers")):
        if name.startswith(prefix):
            return unit
    return None


def majority(counts, strict):
    if not counts:
        return None
    best = max(counts.values())
    if strict and best * 2 <= sum(counts.values()):
        return None
    return min(unit for unit, count in counts.items() if count == best)


def attribute(ports, instances, cells, clock_ports):
    drivers = {}
    loads = collections.defaultdict(list)
    for index, instance in enumerate(instances):
        cell = cells[instance.master]
        for pin, nets in instance.pins.items():
            direction = cell.pins.get(pin)
            if direction is None:
                stop("%s has no pin %s in Liberty (%s)" % (instance.master, pin, instance.name))
            for net in nets:
                if direction == "output":
                    drivers[net] = index
                else:
                    loads[net].append((index, pin))

    standard = [re.search(r"_ASAP7_75t_", instance.master) is not None for instance in instances]

    # Clock network: from the clock ports through every cell that is not a
    # register, and through a clock gate from its clock pin. A cell is part
    # of the tree when it drives clock nets alone, as the timer groups it.
    clock_nets = set()
    frontier = [port for port in clock_ports if port in ports]
    if not frontier:
        stop("none of the clock ports %s is in the netlist" % " ".join(clock_ports))
    tree_children = collections.defaultdict(set)
    leaf_sinks = collections.defaultdict(list)
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        source = drivers.get(net)
        for index, pin in loads[net]:
            instance = instances[index]
            cell = cells[instance.master]
            passes = standard[index] and (not cell.sequential or pin == cell.gate_clock)
            if not passes:
                leaf_sinks[source].append(index)
                continue
            tree_children[source].add(index)
            for out_pin, nets in instance.pins.items():
                if cell.pins[out_pin] == "output":
                    frontier.extend(nets)

    tree = set()
    for index, instance in enumerate(instances):
        outputs = [net for pin, nets in instance.pins.items()
                   if cells[instance.master].pins[pin] == "output" for net in nets]
        if standard[index] and outputs and all(net in clock_nets for net in outputs):
            tree.add(index)

    named = [unit_of_name(instance.name) for instance in instances]
    unit = {}
    klass = {}
    for index, instance in enumerate(instances):
        cell = cells[instance.master]
        if not standard[index]:
            klass[index] = "macro"
        elif index in tree:
            klass[index] = "clock"
        elif cell.sequential:
            klass[index] = "sequential"
        else:
            klass[index] = "combinational"
        if klass[index] in ("macro", "sequential"):
            unit[index] = named[index] or OTHER

    # Tree cells: the unit of the majority of the registers and memories that
    # they clock, through further tree cells.
    sinks_below = {}

    def sinks(index):
        if index not in sinks_below:
            found = collections.Counter(unit.get(sink, OTHER) for sink in leaf_sinks.get(index, []))
            for child in tree_children.get(index, ()):
                if child in tree and child != index:
                    found.update(sinks(child))
            sinks_below[index] = found
        return sinks_below[index]

    sys.setrecursionlimit(max(10000, 4 * len(tree)))
    for index in tree:
        unit[index] = majority(sinks(index), strict=True) or SHARED_TREE

    # Logic: named cells keep their unit. The others take the unit that most
    # of their loads belong to, working back from the registers, and a cell
    # that loads no unit (a port's output buffer) takes its drivers' unit.
    logic = [index for index in klass if klass[index] == "combinational"]
    for index in logic:
        if named[index]:
            unit[index] = named[index]
    open_cells = {index for index in logic if index not in unit}
    fanout = {}
    fanin = {}
    for index in open_cells:
        outs = []
        ins = []
        for pin, nets in instances[index].pins.items():
            for net in nets:
                if cells[instances[index].master].pins[pin] == "output":
                    outs.extend(load for load, _ in loads[net])
                elif net in drivers:
                    ins.append(drivers[net])
        fanout[index] = outs
        fanin[index] = ins

    waiting = {}
    drivers_open = collections.defaultdict(list)
    for index in open_cells:
        open_loads = {load for load in fanout[index] if load in open_cells}
        waiting[index] = len(open_loads)
        for load in open_loads:
            drivers_open[load].append(index)
    ready = [index for index, count in waiting.items() if count == 0]
    unplaced = []
    while ready:
        index = ready.pop()
        counts = collections.Counter(unit[load] for load in fanout[index]
                                     if unit.get(load) not in (None, OTHER, SHARED_TREE))
        choice = majority(counts, strict=False)
        if choice:
            unit[index] = choice
        else:
            unplaced.append(index)
        for driver in drivers_open[index]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    looped = [index for index in open_cells if waiting[index] > 0]

    for index in unplaced + looped:
        counts = collections.Counter(unit[driver] for driver in fanin[index]
                                     if unit.get(driver) not in (None, OTHER, SHARED_TREE))
        unit[index] = majority(counts, strict=False) or OTHER
    return klass, unit, len(looped)


# ==============================================================================
# power
# ==============================================================================
def read_power(path):
    rows = {}
    try:
        with open(path) as stream:
            head = stream.readline().rstrip("\n").split("\t")
            if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                stop("unexpected columns in %s: %s" % (path, " ".join(head)))
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 6:
                    stop("unparsed line %d of %s" % (number, path))
                rows[fields[0]] = (fields[1], float(fields[4]), float(fields[5]))
    except OSError as error:
        stop("cannot read %s (%s)" % (path, error))
    if not rows:
        stop("no instance in %s" % path)
    return rows


def unit_order(units):
    lanes = sorted((unit for unit in units if unit.startswith("lane ")), key=lambda unit: int(unit.split()[1]))
    order = ["ingest"] + lanes + ["rounder", "retirement", "compare", "registers", OTHER, SHARED_TREE]
    return [unit for unit in order if unit in units]


def table(heads, rows, align):
    widths = [max(len(str(row[column])) for row in rows + [heads]) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).rjust(width) if side == "r" else str(cell).ljust(width)
                 for cell, width, side in zip(row, widths, align)]
        return "  ".join(cells).rstrip()

    return [rule, line(heads), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description="sign-off power by unit")
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every cell and memory")
    parser.add_argument("--limits", help="limits file whose power.macro_mw the sign-off adds to each memory")
    parser.add_argument("--clocks", nargs="+", default=["clk", "cfg_clk"])
    parser.add_argument("--name", default="fpc")
    parser.add_argument("output", help=".rst file written")
    options = parser.parse_args()

    for path in [options.power, options.report, options.netlist] + options.liberty:
        if not os.path.isfile(path):
            stop("missing %s" % path)
    cells = read_liberty(options.liberty)
    ports, instances = read_netlist(options.netlist)
    missing = sorted({instance.master for instance in instances if instance.pins and instance.master not in cells})
    if missing:
        stop("no Liberty view of %s" % ", ".join(missing))
    instances = [instance for instance in instances if instance.pins or instance.master in cells]
    klass, unit, looped = attribute(ports, instances, cells, options.clocks)

    rows = read_power(options.power)
    try:
        with open(options.report) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, KeyError, ValueError) as error:
        stop("no figures in %s (%s)" % (options.report, error))
    fixed = {}
    if options.limits:
        with open(options.limits, "rb") as stream:
            fixed = tomllib.load(stream).get("power", {}).get("macro_mw", {})

    # ---------------------------------------------------------------- sums
    power = collections.defaultdict(float)
    leakage = collections.defaultdict(float)
    totals = collections.defaultdict(float)
    memories = collections.defaultdict(list)
    unmatched = [instance.name for instance in instances if instance.name not in rows]
    if unmatched:
        stop("%d netlist instances are not in %s, first %s" % (len(unmatched), options.power, unmatched[0]))
    netlist_names = {instance.name for instance in instances}
    for name, (master, _, total) in rows.items():
        if name not in netlist_names and total != 0.0:
            stop("%s (%s) draws power but is not in %s" % (name, master, options.netlist))
    for index, instance in enumerate(instances):
        master, leak, total = rows[instance.name]
        group = klass[index]
        owner = unit[index]
        if group == "macro":
            added = float(fixed.get(master, 0.0))
            memories[owner].append((instance.name, master, total * 1e3, added))
            totals["macro"] += total * 1e3 + added
            continue
        power[owner, group] += total * 1e3
        leakage[owner] += leak * 1e3
        totals[group] += total * 1e3

    # ---------------------------------------------------------------- check against the report
    compared = []
    failed = []
    for group in CLASSES + ("macro",):
        reported = figures.get(REPORT_FIGURES[group])
        if reported is None:
            stop("%s has no %s" % (options.report, REPORT_FIGURES[group]))
        difference = (totals[group] - reported) / reported if reported else 0.0
        compared.append((group, totals[group], reported, difference))
        if abs(difference) > TOLERANCE:
            failed.append(group)
        print("power_units: %-13s %8.3f mW, report %8.3f mW, %+.2f %%" % (group, totals[group], reported,
                                                                           100 * difference))

    # ---------------------------------------------------------------- document
    units = unit_order({owner for owner, _ in power} | set(memories))
    cell_units = [owner for owner in units if any((owner, group) in power for group in CLASSES)]
    heads = ("Unit", "Registers", "Clock tree", "Logic", "Total", "Leakage (uW)", "SRAM (estimate)")
    body = []
    for owner in cell_units:
        registers, tree, logic = (power[owner, group] for group in ("sequential", "clock", "combinational"))
        sram = sum(liberty + added for _, _, liberty, added in memories.get(owner, []))
        body.append((owner, "%.3f" % registers, "%.3f" % tree, "%.3f" % logic, "%.3f" % (registers + tree + logic),
                     "%.2f" % (leakage[owner] * 1e3), "%.2f" % sram if owner in memories else "-"))
    cell_total = sum(totals[group] for group in CLASSES)
    body.append(("total", "%.3f" % totals["sequential"], "%.3f" % totals["clock"], "%.3f" % totals["combinational"],
                 "%.3f" % cell_total, "%.2f" % (sum(leakage.values()) * 1e3), "%.2f" % totals["macro"]))

    memory_rows = []
    for owner in units:
        for name, master, liberty, added in memories.get(owner, []):
            memory_rows.append(("``%s``" % name, master, owner, "%.2f" % liberty, "%.2f" % added,
                                "%.2f" % (liberty + added)))
    memory_rows.append(("total", "", "", "%.2f" % sum(float(row[3]) for row in memory_rows),
                        "%.2f" % sum(float(row[4]) for row in memory_rows), "%.2f" % totals["macro"]))

    check_rows = [(group, "%.3f" % ours, "%.3f" % reported, "%+.2f %%" % (100 * difference))
                  for group, ours, reported, difference in compared]
    check_rows.append(("cells and SRAMs", "%.3f" % (cell_total + totals["macro"]),
                       "%.3f" % figures.get("power_mw", 0.0),
                       "%+.2f %%" % (100 * ((cell_total + totals["macro"]) / figures["power_mw"] - 1))
                       if figures.get("power_mw") else "-"))

    title = "%s power by unit" % options.name
    lines = [
        ".. Generated by scripts/power_units.py from %s and %s; not edited by hand." % (options.power, options.netlist),
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1 Power by unit",
        "===============",
        "",
        "The figures are the sign-off power run's own, at its workload, at TT and",
        "with the extracted parasitics, summed over the instances of each unit. The",
        "register unit holds the register file and the register port. The SRAMs are",
        "given apart, because their views are typical only and the sign-off adds a",
        "fixed figure to each, so their power is an estimate. The following table",
        "gives the power of each unit in mW and its leakage in uW.",
        "",
    ]
    lines += table(heads, body, "lrrrrrr")
    lines += [
        "",
        "2 Classes",
        "=========",
        "",
        "Each cell falls in one class, as the timer groups it. A cell whose outputs",
        "all lie on the clock network, traced from the clock ports through buffers,",
        "inverters and the clock gates' clock pins, is part of the clock tree. A",
        "clock tree cell belongs to the unit that holds more than half of the",
        "registers and memories it clocks, and otherwise to the shared tree. Any",
        "other cell that holds state is a register, of the unit its name gives. The",
        "rest is logic. Logic cells whose name gives a unit keep it, and every other",
        "logic cell takes the unit that most of its loads belong to (a tie goes to",
        "the first in the table). A cell that loads no unit, such as an output port's",
        "buffer, takes the unit of its drivers, and otherwise counts as top level.",
        "",
        "3 SRAMs",
        "=======",
        "",
        "The power of each SRAM is the one its Liberty view gives at the workload",
        "plus the fixed figure of the sign-off limits, in mW, as the following table",
        "shows.",
        "",
    ]
    lines += table(("Instance", "Cell", "Unit", "Liberty", "Fixed", "Total"), memory_rows, "lllrrr")
    lines += [
        "",
        "4 Check against the sign-off figures",
        "====================================",
        "",
        "The sums of the classes must match the figures of the sign-off report within",
        "%d %%, as the following table shows in mW." % round(100 * TOLERANCE),
        "",
    ]
    lines += table(("Class", "This table", "Sign-off", "Difference"), check_rows, "lrrr")
    if looped:
        lines += ["", "%d logic cells on combinational loops took their drivers' unit." % looped]
    lines.append("")
    with open(options.output, "w") as out:
        out.write("\n".join(lines))

    if failed:
        stop("%s differ from %s by more than %d %%" % (", ".join(failed), options.report, round(100 * TOLERANCE)))
    print("PASS power_units: %d units, cells %.3f mW, SRAMs %.2f mW (estimate), written to %s"
          % (len(cell_units), cell_total, totals["macro"], options.output))


if __name__ == "__main__":
    main()
