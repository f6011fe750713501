#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# port_margins.py : port margin tables from the parent check logs
# ------------------------------------------------------------------------------
import argparse
import os
import re
import sys

NAME = "port_margins"
CORNERS = ("ss", "ff")
GROUPS = ("issue", "retirement", "verdict", "core_reset", "register", "scan")
ROWS = [("issue", "in"), ("issue", "out"), ("retirement", "in"), ("retirement", "out"), ("verdict", "out"),
        ("core_reset", "in"), ("register", "in"), ("register", "out"), ("scan", "in"), ("scan", "out")]
BUILDS = ("800 MHz release", "1 GHz grade", "four-lane derivative")


def finish(verdict, message):
    print(f"{verdict} {NAME}: {message}")
    sys.exit(0 if verdict == "PASS" else 1)


# ==============================================================================
# parent check logs
# ==============================================================================
PATH = r"([+-][0-9]+\.[0-9]) ps \((-?[0-9]+\.[0-9]) ps, (\S+)\)"
ROW = re.compile(r"^  (\w+)\s+(in|out)\s+([0-9]+)  " + PATH + r"\s+" + PATH + r"$")
COLUMNS = re.compile(r"^  group\s+dir ports\s+setup .*hold ")
CLOCK = re.compile(r"^clock (\S+)\s+period .* parent registers at ([0-9.]+) ps ")


def read_log(folder, corner):
    path = os.path.join(folder, f"parent_check_{corner}.log")
    if not os.path.isfile(path):
        finish("FAIL", f"no parent check log {path}")
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()

    insertion = {}
    rows = {}
    verdict = None
    inside = False
    for number, line in enumerate(lines, 1):
        clock = CLOCK.match(line)
        if clock:
            insertion[clock.group(1)] = float(clock.group(2))
        if line.startswith("ports at "):
            if not line.startswith(f"ports at {corner},"):
                finish("FAIL", f"{path}:{number}: ports of another corner: {line}")
            inside = True
            continue
        if not inside:
            continue

        # Every line between the corner's heading and its verdict must be read.
        match = ROW.match(line)
        if match:
            group, direction = match.group(1), match.group(2)
            if group not in GROUPS or (group, direction) in rows:
                finish("FAIL", f"{path}:{number}: unknown or repeated row: {line}")
            rows[(group, direction)] = {
                "ports": int(match.group(3)),
                "setup": float(match.group(4)), "setup_port": match.group(6),
                "hold": float(match.group(7)), "hold_port": match.group(9),
            }
        elif re.match(r"^(PASS|FAIL) parent_check ports", line):
            verdict = line.split()[0]
            break
        elif not (COLUMNS.match(line) or line.startswith("NOTE ") or line.startswith("paths in ")):
            finish("FAIL", f"{path}:{number}: unparsed line in the port table: {line}")

    if verdict is None:
        finish("FAIL", f"{path}: no port table with a verdict")
    if verdict != "PASS":
        finish("FAIL", f"{path}: the parent check failed at {corner.upper()}")
    missing = [f"{group} {direction}" for group, direction in ROWS if (group, direction) not in rows]
    if missing:
        finish("FAIL", f"{path}: rows missing: {', '.join(missing)}")
    if sorted(insertion) != ["cfg_clk", "clk"]:
        finish("FAIL", f"{path}: parent register insertion not given for both clocks")
    return rows, insertion


def group_margin(rows, group, kind):
    return min(row[kind] for (name, _), row in rows.items() if name == group)


# ==============================================================================
# tables
# ==============================================================================
def ps(value):
    return f"{value:+.1f}"


def table(widths, header, body):
    border = "  ".join("=" * width for width in widths)
    lines = [border]
    for cells in header + [None] + body:
        if cells is None:
            lines.append(border)
            continue
        for cell, width in zip(cells, widths):
            if len(cell) > width:
                finish("FAIL", f"'{cell}' is wider than its column of {width}")
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(border)
    return lines


LABELS = {
    ("issue", "in"): "issue inputs", ("issue", "out"): "``issue_tready``",
    ("retirement", "in"): "retirement inputs", ("retirement", "out"): "``ret_tready``",
    ("verdict", "out"): "verdict", ("core_reset", "in"): "``rst_n``",
    ("register", "in"): "register port inputs", ("register", "out"): "register port outputs",
    ("scan", "in"): "scan inputs", ("scan", "out"): "scan outputs",
}
GROUP_LABELS = {"issue": "issue", "retirement": "retirement", "verdict": "verdict",
                "core_reset": "core reset", "register": "register port", "scan": "scan"}


def release_table(logs):
    # A single port stands for its row, so it must be the port of both paths.
    body = []
    for key in ROWS:
        label = LABELS[key]
        if label.startswith("``"):
            for corner in CORNERS:
                row = logs[corner][key]
                if row["ports"] != 1 or {row["setup_port"], row["hold_port"]} != {label.strip("`")}:
                    finish("FAIL", f"{key[0]} {key[1]} at {corner.upper()} is not the single port {label}")
        body.append([label] + [f"{ps(logs[corner][key][kind])} ps" for corner in CORNERS for kind in ("setup", "hold")])
    return table([21, 10, 10, 10, 10], [["Interface", "Setup, SS", "Hold, SS", "Setup, FF", "Hold, FF"]], body)


def grade_table(release, grade):
    header = [["Port group", "Setup SS", "Setup SS", "Hold SS", "Hold SS", "Setup FF", "Setup FF", "Hold FF", "Hold FF"],
              [""] + ["800 MHz", "1 GHz"] * 4,
              [""] + ["(ps)"] * 8]
    body = [[GROUP_LABELS[group]] + [ps(group_margin(build[corner], group, kind))
                                     for corner in CORNERS for kind in ("setup", "hold") for build in (release, grade)]
            for group in GROUPS]
    return table([13, 9, 9, 7, 7, 9, 9, 7, 7], header, body)


def derivative_table(derivative):
    header = [["Port group", "Setup SS", "Hold SS", "Setup FF", "Hold FF"], [""] + ["(ps)"] * 4]
    body = [[GROUP_LABELS[group]] + [ps(group_margin(derivative[corner], group, kind))
                                     for corner in CORNERS for kind in ("setup", "hold")]
            for group in GROUPS]
    return table([13, 9, 7, 9, 7], header, body)


# ==============================================================================
# document
# ==============================================================================
BORDER = re.compile(r"^=+( +=+)+$")


def replace_table(lines, heading, new):
    starts = [index for index in range(len(lines) - 1)
              if lines[index] == heading and re.match(r"^-+$", lines[index + 1])]
    if len(starts) != 1:
        finish("FAIL", f"section '{heading}' found {len(starts)} times in the document")
    end = starts[0] + 2
    while end < len(lines) - 1 and not re.match(r"^[-=]+$", lines[end + 1]):
        end += 1

    # The section's table whose first header line is the new table's.
    found = []
    index = starts[0] + 2
    while index < end:
        if BORDER.match(lines[index]):
            borders = [row for row in range(index, end) if BORDER.match(lines[row])][:3]
            if len(borders) < 3:
                finish("FAIL", f"section '{heading}': a table without its closing border")
            if lines[index + 1].split() == new[1].split():
                found.append((index, borders[2]))
            index = borders[2] + 1
        else:
            index += 1
    if len(found) != 1:
        finish("FAIL", f"section '{heading}' has {len(found)} tables headed '{new[1].strip()}'")
    first, last = found[0]
    return lines[:first] + new + lines[last + 1:]


def smallest(logs, kind):
    value, corner, key, port = min((row[kind], corner, key, row[f"{kind}_port"])
                                   for corner in CORNERS for key, row in logs[corner].items())
    return f"{ps(value)} ps at {corner.upper()}, {key[0]} {key[1]} ({port})"


# ==============================================================================
# main
# ==============================================================================
parser = argparse.ArgumentParser(description="Write the port margin tables of the integration notes.")
parser.add_argument("document")
parser.add_argument("release", help="parent check folder of the 800 MHz release")
parser.add_argument("grade", help="parent check folder of the 1 GHz grade")
parser.add_argument("derivative", help="parent check folder of the four-lane derivative")
arguments = parser.parse_args()

builds = []
for folder in (arguments.release, arguments.grade, arguments.derivative):
    logs = {}
    insertions = {}
    for corner in CORNERS:
        logs[corner], insertions[corner] = read_log(folder, corner)
    builds.append((logs, insertions))

if not os.path.isfile(arguments.document):
    finish("FAIL", f"no document {arguments.document}")
with open(arguments.document, encoding="utf-8") as handle:
    text = handle.read()
lines = text.splitlines()
lines = replace_table(lines, "7.1 Functional mode", release_table(builds[0][0]))
lines = replace_table(lines, "11.3 Port budgets", grade_table(builds[0][0], builds[1][0]))
lines = replace_table(lines, "12.4 Port budgets", derivative_table(builds[2][0]))
with open(arguments.document, "w", encoding="utf-8") as handle:
    handle.write("\n".join(lines) + ("\n" if text.endswith("\n") else ""))

for name, (logs, insertions) in zip(BUILDS, builds):
    registers = ", ".join(f"{corner.upper()} clk {insertions[corner]['clk']:.1f} cfg_clk {insertions[corner]['cfg_clk']:.1f}"
                          for corner in CORNERS)
    print(f"{name}: parent registers at {registers} ps")
    print(f"  smallest setup {smallest(logs, 'setup')}")
    print(f"  smallest hold  {smallest(logs, 'hold')}")
finish("PASS", f"tables of sections 7.1, 11.3 and 12.4 written to {arguments.document}")
