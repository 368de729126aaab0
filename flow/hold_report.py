#!/usr/bin/env python3
"""Hold-repair cells, scan hops and clock-tree figures of one layout, from the tables that
flow/hold_measure.tcl writes: the hops and hold cells at FF in shift mode, the tree at SS in
functional mode. Every table must be there and parse; a missing column or row fails."""
import argparse
import collections
import csv
import pathlib
import re
import os
import statistics
import sys

from unit_counts import cell_sizes


def fail(message):
    sys.exit(f"hold_report.py: {message}")


def table(folder, name, columns):
    path = folder / name
    if not path.is_file():
        fail(f"{path}: missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path}: no rows")
    missing = set(columns) - set(rows[0])
    if missing:
        fail(f"{path}: no column {sorted(missing)}")
    return rows


def number(row, column):
    try:
        return float(row[column])
    except ValueError:
        fail(f"{column} of {row}: not a number")


# The kind of pin that a hold cell pads, from the pins its output ends at through further hold cells.
def pad_kind(ends):
    kinds = set(ends.split(",")) if ends else {"none"}
    if kinds == {"SI"}:
        return "SI (scan hop)"
    if kinds == {"D"}:
        return "D"
    if "SI" in kinds:
        return "SI and other pins"
    if kinds == {"none"}:
        return "no load"
    return "other pins"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--name", default="")
    parser.add_argument("--tree-only", action="store_true", help="the tree of clk alone, as a trial measures it")
    args = parser.parse_args()
    print(f"hold and clock tree figures {args.name}".rstrip())
    if not args.tree_only:
        report_hold(args.folder)
    report_tree(args.folder)


def report_hold(folder):
    hold = table(folder, "hold_cells_shift_ff.tsv", ["cell", "master", "ends"])
    hops = table(folder, "scan_hops_shift_ff.tsv", ["capture", "launch", "hold_cells", "wire_um",
                                                          "distance_um", "slack"])
    ff = {row["register"]: row for row in table(folder, "registers_shift_ff.tsv",
                                                ["register", "leaf", "gate", "early", "late"])}
    print()
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        fail("PLATFORM_DIR is not set, so the cells' areas are unknown")
    sizes = cell_sizes(platform)
    missing = {row["master"] for row in hold} - set(sizes)
    if missing:
        fail(f"no LEF size for {sorted(missing)}")
    area = sum(sizes[row["master"]][0] * sizes[row["master"]][1] for row in hold)
    print(f"hold-repair cells {len(hold)}, {area:.1f} um2")
    for master, count in collections.Counter(row["master"] for row in hold).most_common():
        print(f"  {master:24s} {count:6d}")
    print("by the pins they pad")
    for kind, count in collections.Counter(pad_kind(row["ends"]) for row in hold).most_common():
        print(f"  {kind:24s} {count:6d}")
    path = folder / "port_delay_cells_shift_ff.tsv"
    if not path.is_file():
        fail(f"{path}: missing")
    with open(path, newline="") as handle:
        ports = list(csv.DictReader(handle, delimiter="\t"))
    print(f"port buffers that are delay cells {len(ports)}" + (": " if ports else ""))
    for row in ports:
        print(f"  {row['cell']:14s} {row['master']:22s} {row['port']}")

    # Scan hops by what launch and capture flop share of the tree. The arrival difference is the capture's
    # late arrival less the launch's early one at FF, derates included and before any credit for a
    # common path.
    groups = collections.defaultdict(list)
    for hop in hops:
        capture, launch = ff.get(hop["capture"]), ff.get(hop["launch"])
        if capture is None:
            fail(f"capture flop {hop['capture']} has no clock arrival")
        if launch is None:
            relation = "launched by a cell that is no register"
            difference = None
        else:
            if capture["leaf"] == launch["leaf"]:
                relation = "same leaf"
            elif capture["gate"] == launch["gate"]:
                relation = "same gate, other leaf" if capture["gate"] != "none" else "ungated, other leaf"
            else:
                relation = "other gate"
            difference = number(capture, "late") - number(launch, "early")
        groups[relation].append((int(hop["hold_cells"]), difference, number(hop, "wire_um"),
                                 number(hop, "distance_um")))
    print()
    print(f"scan hops {len(hops)}, at FF in shift mode")
    print(f"  {'launch and capture':40s} {'hops':>6s} {'padded':>6s} {'cells':>6s} {'arrival diff':>12s} "
          f"{'distance':>8s} {'wire':>6s}")
    for relation in ["same leaf", "same gate, other leaf", "ungated, other leaf", "other gate",
                     "launched by a cell that is no register"]:
        rows = groups.get(relation, [])
        if not rows:
            print(f"  {relation:40s} {0:6d}")
            continue
        differences = [row[1] for row in rows if row[1] is not None]
        mean_difference = f"{statistics.mean(differences):9.1f} ps" if differences else f"{'-':>12s}"
        print(f"  {relation:40s} {len(rows):6d} {sum(1 for row in rows if row[0]):6d} "
              f"{sum(row[0] for row in rows):6d} {mean_difference} {statistics.mean(row[3] for row in rows):5.1f} um "
              f"{statistics.mean(row[2] for row in rows):3.1f} um")



def report_tree(folder):
    ss = table(folder, "registers_func_ss.tsv", ["register", "port", "gate", "depth", "early", "late"])
    tree = table(folder, "tree_cells_func_ss.tsv", ["cell", "master"])
    # Tree of clk at SS: each register's insertion delay midway between its early and late arrival, as the
    # port-register check takes it.
    registers = [row for row in ss if row["port"] == "clk"]
    if not registers:
        fail("no register on clk")
    for row in registers:
        row["insertion"] = (number(row, "early") + number(row, "late")) / 2
    insertions = [row["insertion"] for row in registers]
    depths = collections.Counter(int(row["depth"]) for row in registers)
    cells = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", row["master"]) for row in tree)
    print()
    print(f"clock tree of clk at SS, {len(registers)} registers")
    print(f"  insertion min {min(insertions):.1f} mean {statistics.mean(insertions):.1f} "
          f"max {max(insertions):.1f} ps, skew {max(insertions) - min(insertions):.1f} ps")
    print("  depth " + ", ".join(f"{depth}: {count}" for depth, count in sorted(depths.items())))
    print(f"  tree cells {len(tree)} (clk and pclk): " + ", ".join(f"{name} {count}" for name, count in
                                                               sorted(cells.items())))
    by_gate = collections.defaultdict(list)
    for row in registers:
        by_gate[row["gate"]].append(row["insertion"])
    ranked = sorted((statistics.mean(values), min(values), max(values), len(values), gate)
                    for gate, values in by_gate.items())
    print(f"  groups by clock gate ({len(ranked)}), earliest and latest by mean:")
    for mean, low, high, count, gate in ranked[:3] + ranked[-6:]:
        print(f"    mean {mean:6.1f} min {low:6.1f} max {high:6.1f} ps  {count:5d} registers  {gate}")


if __name__ == "__main__":
    main()
