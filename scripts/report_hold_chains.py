#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# report_hold_chains.py : hold chains between pairs of gated banks
# ------------------------------------------------------------------------------
import argparse
import collections
import os
import re
import sys

NAME = "report_hold_chains"
CLASS = "4d"
COLUMNS = ["class", "unit", "buffers", "start", "end", "skew", "need", "clock_to_output", "data", "buffer_delay",
           "over", "launch_branch", "capture_branch", "launch_clock", "capture_clock", "spread", "derate",
           "uncertainty", "margin", "hold", "common_point", "common_arrival"]
NUMBERS = ["skew", "need", "clock_to_output", "data", "buffer_delay", "over", "launch_clock", "capture_clock",
           "spread", "derate", "uncertainty", "margin", "hold"]
UNIT_ORDER = ["ingest", "lane", "rounder", "retirement", "compare", "registers", "register port", "ports", "top"]


def fail(message):
    print("FAIL %s: %s" % (NAME, message))
    sys.exit(1)


def read_table(path, columns):
    if not os.path.exists(path):
        fail("not run: missing %s" % path)
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != columns:
            fail("not run: %s has the columns %s, not %s" % (path, " ".join(header), " ".join(columns)))
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail("unparsed line %d of %s: %s" % (number, path, line.strip()[:120]))
            rows.append(dict(zip(columns, fields)))
    return rows


# ==============================================================================
# bank names
# ==============================================================================
# A register name less its bit indices and the synthesis suffix gives its
# word. A bank is named by its one word, or by the words' common dotted stem
# with the words listed after it.
def word(register):
    name = re.sub(r"\$.*$", "", register)
    return re.sub(r"(\[\d+\])+$", "", name)


def bank_name(registers):
    # Lockup latches join a bank's clock for scan, not its data.
    words = collections.Counter(word(name) for name in registers if not name.startswith("scan_lockup_latch_"))
    if not words:
        return "lockup latches"

    if len(words) == 1:
        return next(iter(words))
    parts = [name.split(".") for name in words]
    stem = []
    for pieces in zip(*parts):
        if len(set(pieces)) != 1:
            break
        stem.append(pieces[0])
    tails = [".".join(name.split(".")[len(stem):]) for name, _ in words.most_common()]
    shown = ",".join(tails[:2]) + (",+%d" % (len(tails) - 2) if len(tails) > 2 else "")
    return "%s.{%s}" % (".".join(stem), shown) if stem else "{%s}" % shown


def common_name(points):
    name, _ = points.most_common(1)[0]
    return name + (" +%d" % (len(points) - 1) if len(points) > 1 else "")


def unit_key(unit):
    for rank, label in enumerate(UNIT_ORDER):
        if unit.startswith(label):
            tail = unit[len(label):].strip()
            return (rank, int(tail) if tail.isdigit() else 0)
    return (len(UNIT_ORDER), 0)


def mean(values):
    return sum(values) / len(values)


# ==============================================================================
# report
# ==============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="per-chain table of the hold class report")
    parser.add_argument("--banks", required=True, help="registers behind each gate")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_table(args.chains, COLUMNS)
    banks = collections.defaultdict(list)
    for row in read_table(args.banks, ["branch", "register"]):
        banks[row["branch"]].append(row["register"])
    if not banks:
        fail("not run: no gated register in %s" % args.banks)

    pairs = collections.OrderedDict()
    for row in chains:
        if row["class"] != CLASS:
            continue
        try:
            values = {key: float(row[key]) for key in NUMBERS}
            values["buffers"] = int(row["buffers"])
            values["common_arrival"] = float(row["common_arrival"])
        except ValueError:
            fail("unparsed figures in %s: %s to %s" % (args.chains, row["start"], row["end"]))
        for side in ("launch_branch", "capture_branch"):
            if row[side] not in banks:
                fail("%s %s of %s has no registers in %s" % (side.replace("_", " "), row[side], row["end"], args.banks))
        if abs(values["capture_clock"] - values["launch_clock"] - values["skew"]) > 0.15:
            fail("%s: capture less launch clock is not its skew" % row["end"])
        values["decided"] = values["need"] - values["skew"] <= values["clock_to_output"] + values["data"]
        key = (row["launch_branch"], row["capture_branch"])
        # A bank right behind a lane gate has buffers of its own below the
        # gate, so the chains of one pair can meet at different points.
        pair = pairs.setdefault(key, {"unit": row["unit"], "common": collections.Counter(), "chains": []})
        pair["common"][row["common_point"]] += 1
        pair["chains"].append(values)
    if not pairs:
        fail("no chain of class %s in %s" % (CLASS, args.chains))

    # ---------------------------------------------------------------- by pair
    heading = ["unit", "launch bank", "capture bank", "buf", "chains", "launch", "capture", "skew", "common point",
               "at", "derate", "hold", "uncert", "margin", "clk-q", "data", "decided by"]
    lines = []
    for (launch, capture), pair in pairs.items():
        items = pair["chains"]
        decided = sum(item["decided"] for item in items)
        verdict = "skew" if decided == len(items) else "hold time/other" if decided == 0 \
            else "skew in %d of %d" % (decided, len(items))
        average = {key: mean([item[key] for item in items]) for key in NUMBERS + ["common_arrival"]}
        lines.append({"unit": pair["unit"], "buffers": sum(item["buffers"] for item in items),
                      "decided_buffers": sum(item["buffers"] for item in items if item["decided"]),
                      "chains": len(items), "skew": average["skew"], "cells": [
            pair["unit"], "%s (%s)" % (bank_name(banks[launch]), launch),
            "%s (%s)" % (bank_name(banks[capture]), capture),
            str(sum(item["buffers"] for item in items)), str(len(items))] +
            ["%.1f" % average[key] for key in ("launch_clock", "capture_clock", "skew")] +
            [common_name(pair["common"]), "%.1f" % average["common_arrival"]] +
            ["%.1f" % average[key] for key in ("derate", "hold", "uncertainty", "margin", "clock_to_output", "data")] +
            [verdict]})
    lines.sort(key=lambda line: (-line["buffers"], -line["chains"], line["cells"][1]))

    # ---------------------------------------------------------------- by unit
    units = collections.defaultdict(lambda: {"pairs": 0, "chains": 0, "buffers": 0, "decided": 0, "skews": []})
    for line in lines:
        unit = units[line["unit"]]
        unit["pairs"] += 1
        unit["chains"] += line["chains"]
        unit["buffers"] += line["buffers"]
        unit["decided"] += line["decided_buffers"]
        unit["skews"].append((line["skew"], line["chains"]))
    unit_rows = [["unit", "pairs", "chains", "buffers", "by skew", "mean skew"]]
    total = {"pairs": 0, "chains": 0, "buffers": 0, "decided": 0}
    for name in sorted(units, key=unit_key):
        unit = units[name]
        skew = sum(value * count for value, count in unit["skews"]) / unit["chains"]
        unit_rows.append([name, str(unit["pairs"]), str(unit["chains"]), str(unit["buffers"]), str(unit["decided"]),
                          "%.1f" % skew])
        for key in total:
            total[key] += unit[key]
    unit_rows.append(["total", str(total["pairs"]), str(total["chains"]), str(total["buffers"]), str(total["decided"]),
                      ""])

    def table(rows, left):
        widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
        text = []
        for number, row in enumerate(rows):
            text.append("  ".join(cell.ljust(width) if index in left else cell.rjust(width)
                                  for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
            if number == 0:
                text.append("-" * len(text[0]))
        return "\n".join(text)

    report = [
        "Hold chains between gated banks (class %s) at %s" % (CLASS, args.corner.upper()),
        "",
        "Chains from %s" % args.chains,
        "and banks from %s. Times are in ps, means over the chains of each pair." % args.banks,
        "Launch and capture are the nominal clock arrivals at the banks, midway between early and late, and",
        "skew is their difference. The common point is the last tree cell on both clock paths, the most",
        "frequent one where the chains of a pair meet at several (+N more), and its arrival is the mean",
        "nominal arrival over the chains. A chain is decided by skew where it would need no buffer at zero",
        "skew, that is where need less skew is covered by clock-to-output and data.",
        "",
        "%d pairs, %d chains, %d buffers, %d of them decided by skew." % (
            total["pairs"], total["chains"], total["buffers"], total["decided"]),
        "",
        "Pairs by buffers (first %d)" % args.top,
        "",
        table([heading] + [line["cells"] for line in lines[:args.top]], {0, 1, 2, 8, 16}),
        "",
        "By unit of the capture bank",
        "",
        table(unit_rows, {0}),
        "",
        "All pairs",
        "",
        table([heading] + [line["cells"] for line in lines], {0, 1, 2, 8, 16}),
    ]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(report) + "\n")
    for row in unit_rows[1:]:
        print("  %-14s %4s pairs %5s chains %5s buffers, %5s by skew%s" % (
            row[0], row[1], row[2], row[3], row[4], ", mean skew %s ps" % row[5] if row[5] else ""))
    print("PASS %s: %d pairs of gated banks, %d chains, %d buffers at %s, table in %s" % (
        NAME, total["pairs"], total["chains"], total["buffers"], args.corner.upper(), args.out))


if __name__ == "__main__":
    main()
