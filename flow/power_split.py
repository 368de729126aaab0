#!/usr/bin/env python3
"""The sign-off power of one revision, split into what it is made of, from the sign-off command's
report (report.json) and its table of instances (power/instances.tsv), and the current that each
part draws at the power corner's supply.

The sign-off total counts each SRAM twice: once by the clock-pin energy of its Liberty view, charged
on every clock edge of the workload, and once more by the specification's figure for IR, which the
limits file adds to every instance (macro_mw). Both parts and the standard cells are given apart."""
import argparse
import csv
import json
import pathlib
import re
import sys

SUPPLY_V = 0.63  # SS corner supply, as the power corner of the limits file


def fail(message):
    sys.exit(f"power_split.py: {message}")


def figure(figures, name):
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        fail(f"report.json has no figure {name}")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=pathlib.Path, help="the sign-off command's output folder")
    parser.add_argument("--name", default="")
    args = parser.parse_args()
    report_path = args.signoff_dir / "report.json"
    table_path = args.signoff_dir / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            fail(f"{path}: missing")
    figures = json.loads(report_path.read_text()).get("figures", {})
    total = figure(figures, "power_mw")
    sequential = figure(figures, "sequential_power_mw")
    clock = figure(figures, "clock_power_mw")
    combinational = figure(figures, "combinational_power_mw")
    macro_total = figure(figures, "macro_power_mw")

    macro_liberty = cell_total = cell_leakage = hold = 0.0
    macros = 0
    with open(table_path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if not {"instance", "cell", "leakage_w", "total_w"} <= set(rows.fieldnames or []):
            fail(f"{table_path}: unexpected columns {rows.fieldnames}")
        for row in rows:
            try:
                power = float(row["total_w"]) * 1e3
                leakage = float(row["leakage_w"]) * 1e3
            except ValueError:
                fail(f"{table_path}: unparsed row {row}")
            if row["cell"].startswith("fakeram"):
                macro_liberty += power
                macros += 1
            else:
                cell_total += power
                cell_leakage += leakage
                if re.search(r"(^|/)hold\d+$", row["instance"]):
                    hold += power
    if macros == 0:
        fail(f"{table_path}: no SRAM instance")
    macro_added = macro_total - macro_liberty
    cells = sequential + clock + combinational
    if abs(cells - cell_total) > 0.05 or abs(cells + macro_total - total) > 0.05:
        fail(f"parts do not add up: cells {cells:.2f} against {cell_total:.2f} in the table, "
             f"cells and macros {cells + macro_total:.2f} against {total:.2f}")

    def line(label, milliwatts):
        print(f"  {label:58s} {milliwatts:7.2f} mW {milliwatts / SUPPLY_V:7.1f} mA")

    print(f"power split {args.name} (sign-off at SS, {SUPPLY_V} V)".replace("  ", " "))
    line("total, as sign-off gives it and the IR drop rests on", total)
    line("standard cells", cells)
    line("  sequential", sequential)
    line("  clock tree and clock gates", clock)
    line("  combinational", combinational)
    line("  of these, leakage", cell_leakage)
    line("  of these, hold-repair cells", hold)
    line(f"SRAMs ({macros}), both parts", macro_total)
    line("  clock-pin energy of their Liberty views", macro_liberty)
    line("  the specification's figures for IR, added by sign-off", macro_added)
    line("standard cells with the specification's SRAM figures alone", cells + macro_added)


if __name__ == "__main__":
    main()
