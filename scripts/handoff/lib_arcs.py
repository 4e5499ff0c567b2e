#!/usr/bin/env python3
"""Port arcs of a block's timing model, for comparing two views of the same block.

    python3 lib_arcs.py VIEW.lib [OTHER.lib] [--ports PATTERN ...]

For every pin that matches a pattern, prints each arc's timing type and related pin with the
smallest and largest value of its delay or constraint tables. With a second file, prints both
and the change of the largest value.
"""
import argparse
import fnmatch
import re
import sys

GROUP = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def parse(path):
    """Pin name -> list of (timing_type, related_pin, table, values)."""
    text = open(path).read()
    arcs = {}
    stack = []
    pin = timing = table = None
    position = 0
    while position < len(text):
        if text[position] == '}':
            kind = stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "timing":
                if pin is not None:
                    for name, values in timing["tables"].items():
                        arcs.setdefault(pin, []).append(
                            (timing.get("timing_type", "combinational"), timing.get("related_pin", ""), name, values))
                timing = None
            elif kind in TABLES:
                table = None
            position += 1
            continue
        match = GROUP.match(text, position)
        if match:
            kind, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "pin":
                pin = argument
            elif kind == "timing":
                timing = {"tables": {}}
            elif kind in TABLES and timing is not None:
                table = kind
                timing["tables"][table] = []
            position = match.end()
            continue
        if text.startswith("values", position) and table is not None:
            end = text.index(';', position)
            numbers = re.findall(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', text[position:end])
            timing["tables"][table] = [float(number) for number in numbers]
            position = end + 1
            continue
        match = ATTRIBUTE.match(text, position)
        if match:
            if timing is not None and match.group(1) in ("timing_type", "related_pin"):
                timing[match.group(1)] = match.group(2).strip()
            position = match.end()
            continue
        position += 1
    if not arcs:
        sys.exit(f"lib_arcs: no timing arc found in {path}")
    return arcs


def summary(arcs, patterns):
    rows = {}
    for pin, entries in arcs.items():
        if not any(fnmatch.fnmatch(pin, pattern) for pattern in patterns):
            continue
        for timing_type, related, table, values in entries:
            if not values:
                continue
            key = (pin, related, timing_type, table)
            low, high = min(values), max(values)
            if key in rows:
                low, high = min(low, rows[key][0]), max(high, rows[key][1])
            rows[key] = (low, high)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+")
    parser.add_argument("--ports", nargs="+", default=["sb_out_*", "rsp_*", "dec_*"])
    args = parser.parse_args()
    tables = [summary(parse(path), args.ports) for path in args.views]
    if not tables[0]:
        sys.exit("lib_arcs: no arc on the ports " + " ".join(args.ports))
    for key in sorted(tables[0]):
        fields = list(key)
        for table in tables:
            if key not in table:
                sys.exit(f"lib_arcs: {key} missing in one view")
            fields += ["%.4f" % table[key][0], "%.4f" % table[key][1]]
        if len(tables) == 2:
            fields.append("%+.4f" % (tables[1][key][1] - tables[0][key][1]))
        print("\t".join(fields))


if __name__ == "__main__":
    main()
