import argparse
import os
import re
import sys
from collections import Counter

SLVT_LIMIT = 25.0              # share of standard-cell instances
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_lefs(lef_dir):
    """Class and size of every cell, and the size of every site."""
    cells, sites = {}, {}
    names = sorted(name for name in os.listdir(lef_dir) if name.endswith(".lef"))
    if not names:
        fail(f"no LEF in {lef_dir}")
    for name in names:
        kind, current = None, None
        with open(os.path.join(lef_dir, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] in ("MACRO", "SITE"):
                    kind, current = words[0], words[1]
                elif words[0] == "END" and words[1] == current:
                    kind, current = None, None
                elif kind == "MACRO" and words[0] == "CLASS":
                    cells.setdefault(current, {})["class"] = " ".join(w for w in words[1:] if w != ";")
                elif kind and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        cells.setdefault(current, {})["size"] = size
                    else:
                        sites[current] = size
    return cells, sites


def read_def(path):
    """Units, rows and components, up to the end of the COMPONENTS section."""
    design = {"rows": [], "components": []}
    declared = None
    statement = []
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "ROW":
                    design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            place = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (float(statement[index + 2]), float(statement[index + 3]))
            design["components"].append((statement[1], statement[2], place))
            statement = []
        else:
            fail(f"{path}: no complete COMPONENTS section")
    if "dbu" not in design or not design["rows"]:
        fail(f"{path}: no UNITS or ROW statements")
    if declared != len(design["components"]):
        fail(f"{path}: {len(design['components'])} components read, {declared} declared")
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-util", type=float, default=None, help="utilization bound in percent")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    try:
        cells, sites = read_lefs(os.path.join(platform, "lef"))
        design = read_def(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the layout: {error}")
    dbu = design["dbu"]

    # CELLS BY KIND
    unknown = sorted({master for _, master, _ in design["components"] if "size" not in cells.get(master, {})})
    if unknown:
        fail(f"{len(unknown)} masters not in the LEFs, such as {unknown[0]}")
    kinds = Counter()
    thresholds = Counter()
    macro_area = 0.0
    cell_area = 0.0
    macro_boxes = []
    for name, master, place in design["components"]:
        lef_class = cells[master].get("class", "")
        width, height = cells[master]["size"]
        if lef_class.startswith("BLOCK"):
            kinds["macro"] += 1
            macro_area += width * height
            if place:
                macro_boxes.append((place[0] / dbu, place[1] / dbu, place[0] / dbu + width, place[1] / dbu + height))
            continue
        if not lef_class.startswith("CORE"):
            fail(f"{name} is a {master} of class {lef_class or 'none'}, neither a macro nor a standard cell")
        if lef_class == "CORE SPACER":
            kinds["fill and decap"] += 1
            continue
        cell_area += width * height
        if lef_class == "CORE WELLTAP":
            kinds["tap"] += 1
            continue
        kinds["logic"] += 1
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if not match or match.group(1) not in THRESHOLDS:
            fail(f"{name}: no threshold voltage in the name of {master}")
        thresholds[THRESHOLDS[match.group(1)]] += 1

    # CORE
    # The core is taken as the box around the rows and the macros, since the DEF states no core area.
    boxes = list(macro_boxes)
    for site, x, y, count, step in design["rows"]:
        if site not in sites:
            fail(f"row site {site} not in the LEFs")
        boxes.append((x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + sites[site][1]))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if kinds["logic"] == 0 or core_area <= macro_area:
        fail("no standard cells, or no room beside the macros")

    failed = 0
    total = kinds["logic"]
    print(f"cells: {total} logic, {kinds['tap']} taps, {kinds['fill and decap']} fill and decap, {kinds['macro']} macros")
    print("threshold voltage mix (fill, decap and tap cells not counted): "
          + ", ".join(f"{label} {thresholds[label]} ({100.0 * thresholds[label] / total:.1f}%)" for label in THRESHOLDS.values()))
    slvt = 100.0 * thresholds["SLVT"] / total
    good = slvt <= SLVT_LIMIT
    failed += not good
    print(f"{'PASS' if good else 'FAIL'}  SLVT share {slvt:.2f}% of {total} instances (limit {SLVT_LIMIT}%)")

    utilization = 100.0 * cell_area / (core_area - macro_area)
    detail = (f"{utilization:.2f}%: {cell_area:.1f} um2 of cells and taps over {core_area:.1f} um2 of core "
              f"({core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um) less {macro_area:.1f} um2 of macros")
    if arguments.max_util is None:
        print(f"INFO  utilization {detail}")
    else:
        good = utilization <= arguments.max_util
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  utilization {detail} (limit {arguments.max_util}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
