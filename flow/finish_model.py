#!/usr/bin/env python3
import argparse
import re
import sys

from liberty import arc_value, interpolate, model_cell, port_arcs, table_axes, table_rows

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')


# DESIGN-WIDE DERATES
# Cells and wires must carry the same factor, since the clock-to-output arcs are scaled as a whole.
def derates(path):
    found = {}
    for line in open(path):
        words = line.split(";#")[0].split()
        if words[:1] == ["set_timing_derate"] and len(words) == 4:
            found[(words[1].lstrip("-"), words[2].lstrip("-"))] = float(words[3])
    for side in ("early", "late"):
        factors = {found.get((side, kind)) for kind in ("cell_delay", "net_delay")}
        if len(factors) != 1 or None in factors:
            raise SystemExit(f"FAIL  {path}: {side} derates on cells and wires differ or are missing: {found}")
    return found[("late", "cell_delay")], found[("early", "cell_delay")]


# THE BLOCK'S OWN TIMING
# Points at a clock slew of 0 and the same load step the data slew, and hold each arc with the arcs between two
# outputs of a cell and without them.
def block_timing(path):
    points = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "point":
            continue
        point = points.setdefault(fields[0], {"arcs": {}})
        if fields[1] == "-":
            point[fields[2]] = float(fields[5])
        else:
            point["arcs"][tuple(fields[1:5])] = (float(fields[5]), float(fields[6]), fields[7] == "1")
    first = points.get("a")
    if first is None:
        raise SystemExit(f"FAIL  {path} has no point a")
    sweep = sorted((point for point in points.values()
                    if point["clock_slew"] == 0 and point["load"] == first["load"]), key=lambda point: point["data_slew"])
    return first, sweep


def formatted(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def main():
    parser = argparse.ArgumentParser(description="Put the block's derates and its own timing into a written model.")
    parser.add_argument("--top", default="dtfe")
    parser.add_argument("--sdc", required=True, help="the constraints that the model was written from")
    parser.add_argument("--timing", required=True, help="the block's own arcs, from flow/model_timing.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("written", help="the model as the router wrote it")
    options = parser.parse_args()

    late, early = derates(options.sdc)
    first, sweep = block_timing(options.timing)
    library, cell = model_cell(options.written, options.top)
    arcs = port_arcs(library, cell)
    slews = [point["data_slew"] for point in sweep]
    tables = {}
    raised = []

    # CLOCK-TO-OUTPUT ARCS
    # The writer leaves the derates out of them. Where the block still reads later, or earlier on the early
    # side, the whole table moves by the difference at point a.
    factor = {"late": late, "early": early}
    for key, entry in arcs.items():
        if key[1] not in factor:
            continue
        rows = [[value * factor[key[1]] for value in row] for row in table_rows(entry[0])]
        if key in first["arcs"]:
            block, without, bound = first["arcs"][key]
            model = factor[key[1]] * arc_value(entry, first["clock_slew"], first["data_slew"], first["load"])
            shift = max(0.0, block - model) if key[1] == "late" else min(0.0, block - model)
            if abs(shift) > 0.05:
                rows = [[value + shift for value in row] for row in rows]
                raised.append((key, abs(shift), abs(block - without)))
        tables[key] = rows

    # SETUP AND HOLD ARCS
    # Each column of a table is raised to the block's own figure at its data slew where that is higher. A bound
    # that ignores clock latency (the resets) holds at every clock slew, so it raises every row alike.
    for key, (table, template, capacitance) in arcs.items():
        if key[1] not in ("setup", "hold") or not all(key in point["arcs"] for point in sweep):
            continue
        axes = dict(table_axes(table, template))
        columns = axes.get("constrained_pin_transition")
        rows = table_rows(table)
        if columns is None or "related_pin_transition" not in axes:
            raise SystemExit(f"FAIL  {options.written}: {' '.join(key)} is no table of clock and data slew")
        block = [point["arcs"][key][0] for point in sweep]
        without = [point["arcs"][key][1] for point in sweep]
        bound = sweep[0]["arcs"][key][2]
        model = [arc_value(arcs[key], 0.0, slew, 0.0) for slew in slews]
        excess = [max(0.0, figure - written) for figure, written in zip(block, model)]
        if max(excess) <= 0.05:
            continue
        if bound:
            rows = [[max(value, interpolate(slews, block, slew)) for value, slew in zip(row, columns)] for row in rows]
        else:
            rows = [[value + interpolate(slews, excess, slew) for value, slew in zip(row, columns)] for row in rows]
        tables[key] = rows
        raised.append((key, max(excess), max(figure - other for figure, other in zip(block, without))))

    # CLOCK TREE ARCS
    for group in cell.groups:
        if group.kind != "pin":
            continue
        for timing in group.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            if kind in ("max_clock_tree_path", "min_clock_tree_path"):
                scale = late if kind.startswith("max") else early
                for table in timing.groups:
                    tables[(group.names[0], kind, table.kind, "")] = \
                        [[value * scale for value in row] for row in table_rows(table)]

    # TABLES REPLACED IN THE TEXT
    output = []
    stack = []
    timing = {}
    replaced = 0
    lines = open(options.written).read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        found = GROUP.match(line)
        if found:
            stack.append((found.group(1), found.group(2)))
            if found.group(1) == "timing":
                timing = {}
        elif line.strip() == "}":
            stack.pop()
        elif ATTRIBUTE.match(line) and stack and stack[-1][0] == "timing":
            name, value = ATTRIBUTE.match(line).groups()
            timing[name] = value
        elif line.lstrip().startswith("values(") and len(stack) >= 2 and stack[-2][0] == "timing":
            end = index
            while not lines[end].rstrip().endswith(");"):
                end += 1
            table = stack[-1][0]
            pin = next(name for kind, name in reversed(stack) if kind == "pin")
            kind = timing.get("timing_type", "")
            transition = "rise" if "rise" in table else "fall"
            if kind in ("rising_edge", "falling_edge"):
                key = (pin, "early" if "sdf_cond" in timing else "late", transition, timing.get("related_pin", ""))
            elif kind.split("_")[0] in ("setup", "hold"):
                key = (pin, kind.split("_")[0], transition, timing.get("related_pin", ""))
            else:
                key = (pin, kind, table, "")
            if key in tables and table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                head = line[:line.index("values(")]
                rows = ['"' + ",".join(formatted(value) for value in row) + '"' for row in tables[key]]
                output.extend((head + "values(" + ",\\\n ".join(rows) + ");").split("\n"))
                replaced += 1
                index = end + 1
                continue
        output.append(line)
        index += 1

    if replaced != len(tables):
        raise SystemExit(f"FAIL  {options.written}: {replaced} of {len(tables)} tables found to rewrite")

    notes = [f"/* Clock-to-output and clock tree arcs scaled by the block's derates ({late} late, {early} early),",
             "   and arcs that read below the block's own timing raised to it, by flow/finish_model.py. */"]
    notes += [f"/* raised {' '.join(key)} by up to {value:.2f} ps, {between:.2f} ps of it through arcs between "
              f"two outputs of a cell */" for key, value, between in sorted(raised)]
    output[1:1] = notes
    with open(options.out, "w") as written:
        written.write("\n".join(output))

    print(f"model {options.out}: {replaced} tables rewritten, clock-to-output and clock tree arcs scaled by {late} "
          f"and {early}, {len(raised)} arcs raised to the block's own timing")
    for key, value, between in sorted(raised, key=lambda item: -item[1]):
        print(f"      {' '.join(key)} by up to {value:.2f} ps, {between:.2f} ps of it through arcs between two outputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
