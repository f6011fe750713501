#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mutation.py : mutant 108 applied to the lane's netlist
# ------------------------------------------------------------------------------
"""Inverts the constant of the buf_beat head load at fpc_lane.sv:517.

Usage: mutation.py LANE_JSON OUT_JSON
"""

import json
import re
import sys

SOURCE_LINE = re.compile(r"fpc_lane\.sv:517\.")


def main():
    lane_json, out_json = sys.argv[1:]
    design = json.load(open(lane_json))
    module = design["modules"]["fpc_lane"]
    cells = module["cells"]
    r1_beat = set(module["netnames"]["r1_beat"]["bits"])
    buf_shift = module["netnames"]["buf_shift"]["bits"]

    # Readers of each bit
    readers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    readers.setdefault(bit, []).append((name, port))

    def write_ports(name, seen):
        found = []
        for bit in cells[name]["connections"]["Y"]:
            for reader, port in readers.get(bit, []):
                if reader in seen:
                    continue
                seen.add(reader)
                kind = cells[reader]["type"]
                if kind == "$mux":
                    found += write_ports(reader, seen)
                elif kind.startswith("$memwr") and port == "EN":
                    found.append(reader)
        return found

    # The head load's mux: constant 0 while buf_shift, feeding the buf_beat
    # write port whose data is r1_beat
    chosen = []
    for name, cell in cells.items():
        src = cell["attributes"].get("src", "").split("|")[0]
        wires = cell["connections"]
        if cell["type"] != "$mux" or not SOURCE_LINE.search(src) or wires["B"] != ["0"] or wires["S"] != buf_shift:
            continue
        for port in write_ports(name, {name}):
            write = cells[port]["connections"]
            if (cells[port]["parameters"]["MEMID"] == "\\buf_beat" and set(write["ADDR"]) == {"0"}
                    and set(write["DATA"]) <= r1_beat):
                chosen.append((name, port))
    if len(chosen) != 1:
        sys.exit(f"FAIL mutation: {len(chosen)} muxes match mutant 108, expected 1")

    name, port = chosen[0]
    cells[name]["connections"]["B"] = ["1"]
    json.dump(design, open(out_json, "w"))
    number = int(cells[port]["parameters"]["PORTID"], 2)
    print(f"mutation: {name} of line 517 gives 1 for 0 while buf_shift, "
          f"so buf_beat write port {number} (entry 0, r1_beat) loads on a shift")


if __name__ == "__main__":
    main()
