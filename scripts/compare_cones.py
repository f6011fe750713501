#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_cones.py : next-state cones of two netlists, register by register
# ------------------------------------------------------------------------------
"""Compare the next-state function of every register of two flat netlists.

Registers are matched by instance name. The registers that read a new one
through logic are found by tracing its fan-out, which is exact. Both netlists
are then simulated, 64 patterns at a time, from the same random register
states, macro outputs and input ports, once with the new registers held at 0,
where no register may differ, and once free, where only their readers may.
"""

import argparse
import gzip
import random
import re
import sys

MASK = (1 << 64) - 1


# ==============================================================================
# Liberty
# ==============================================================================
def read_liberty(paths):
    """Returns {cell: {"out": {pin: function}, "in": [pins], "seq": bool}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            cell = {"out": {}, "in": [], "seq": bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body))}
            for pin in re.finditer(r"\n\s*(bus|pin)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                pin_name, pin_body = pin.group(2), pin.group(3)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                if direction and direction.group(1) == "output":
                    cell["out"][pin_name] = function.group(1) if function else None
                elif direction:
                    cell["in"].append(pin_name)
            cells[name] = cell
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


# ==============================================================================
# netlist
# ==============================================================================
def read_netlist(path):
    """Returns (ports, instances); an instance is (cell, name, {pin: [nets]})."""
    text = open(path).read()
    ports = re.findall(r"\n\s*input\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\S+)\s*;", text)
    inputs = []
    for msb, lsb, name in ports:
        if msb:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                inputs.append(f"{name}[{index}]")
        else:
            inputs.append(name)
    instances = []
    for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", body.strip(), re.S):
            nets = nets.strip()
            if nets.startswith("{"):
                connections[pin] = [net.strip() for net in nets.strip("{} ").split(",")]
            else:
                connections[pin] = [nets] if nets else []
        instances.append((cell, name.strip().lstrip("\\"), connections))
    return inputs, instances


def normal(net):
    net = net.strip().lstrip("\\").strip()
    return re.sub(r"\s+", "", net)


# ==============================================================================
# simulation
# ==============================================================================
class Netlist:
    def __init__(self, path, library):
        self.inputs, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.registers = {}
        self.sources = {}
        for cell, name, pins in self.instances:
            kind = library.get(cell)
            if kind is None:
                raise SystemExit(f"compare_cones: no Liberty cell {cell} for {name} in {path}")
            if kind["seq"]:
                if "D" in pins:
                    self.registers[name] = (cell, normal(pins["D"][0]))
                # A flop's QN gives the complement of its state; a clock gate is
                # a free source.
                for pin in kind["out"]:
                    for net in pins.get(pin, []):
                        self.sources[normal(net)] = (name, pin == "QN")
                continue
            for pin, function in kind["out"].items():
                for index, net in enumerate(pins.get(pin, [])):
                    if function is None:
                        self.sources[normal(net)] = (f"{name}/{pin}[{index}]", False)
                    else:
                        self.driver[normal(net)] = (compile_function(function), kind["in"], pins)

    def readers(self, register):
        """The registers whose D input depends on the given register's state."""
        loads = {}
        for net, (function, pin_names, pins) in self.driver.items():
            for pin in pin_names:
                if pins.get(pin):
                    loads.setdefault(normal(pins[pin][0]), set()).add(net)
        start = [net for net, (key, inverted) in self.sources.items() if key == register]
        seen = set(start)
        while start:
            net = start.pop()
            for output in loads.get(net, ()):
                if output not in seen:
                    seen.add(output)
                    start.append(output)
        return sorted(name for name, (cell, d) in self.registers.items() if d in seen)

    def evaluate(self, states):
        values = {}

        def value(net):
            if net in values:
                return values[net]
            if net in self.sources:
                key, inverted = self.sources[net]
                word = states(key)
                result = (~word & MASK) if inverted else word
            elif net in self.driver:
                function, pin_names, pins = self.driver[net]
                stack = {}
                for pin in pin_names:
                    stack[pin] = value(normal(pins[pin][0])) if pins.get(pin) else 0
                result = eval(function, {}, {"v": stack}) & MASK
            else:
                result = states(net)
            values[net] = result
            return result

        return {name: value(d) for name, (cell, d) in self.registers.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = read_liberty(args.lib)
    base = Netlist(args.base, library)
    new = Netlist(args.new, library)

    only_base = sorted(set(base.registers) - set(new.registers))
    only_new = sorted(set(new.registers) - set(base.registers))
    readers = set()
    for name in only_new:
        readers.update(new.readers(name))
    differing = {True: set(), False: set()}
    for held in (True, False):
        for round_index in range(args.rounds):
            generator = random.Random(round_index)
            words = {}

            def states(key):
                if held and key in only_new:
                    return 0
                if key not in words:
                    words[key] = generator.getrandbits(64)
                return words[key]

            base_next = base.evaluate(states)
            new_next = new.evaluate(states)
            for name in base_next:
                if name in new_next and base_next[name] != new_next[name]:
                    differing[held].add(name)

    unexplained = sorted(differing[False] - readers)
    lines = [f"# next-state cones of {args.new} against {args.base}",
             f"# registers: {len(base.registers)} in the base, {len(new.registers)} in the new netlist",
             f"# simulated: {args.rounds * 64} patterns with the new registers at 0, as many with them free"]
    lines += [f"new      {name}" for name in only_new]
    lines += [f"removed  {name}" for name in only_base]
    lines += [f"reads    {name}" for name in sorted(readers)]
    lines += [f"differs  {name} (new registers at 0)" for name in sorted(differing[True])]
    lines += [f"differs  {name} (not a reader)" for name in unexplained]
    lines.append(f"# {len(readers)} registers read the new ones, {len(differing[False] & readers)} of them differed "
                 f"in simulation; {len(differing[True]) + len(unexplained)} other differences")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if only_base or differing[True] or unexplained:
        sys.exit(1)


if __name__ == "__main__":
    main()
