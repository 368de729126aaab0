import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from unit_counts import cell_sizes

# Copies of a unit share a hue
COLORS = {"u_ingest": 0xe6550d, "u_node_buffer": 0xfdae6b, "u_walker": 0x31a354, "u_lane_control": 0x756bb1,
          "u_coalescer": 0xd62728, "u_iov": 0xbcbd22, "u_xbar": 0x17becf, "u_apb": 0xe377c2,
          "u_core_reset": 0x8c564b, "u_apb_reset": 0x8c564b}
COPIES = {"g_dma_port": [0x08519c, 0x3182bd, 0x6baed6, 0x9ecae1], "g_lane": [0x54278f, 0x9e9ac8, 0x6a51a3, 0xbcbddc]}
OTHERS = [0x7f2704, 0x006d2c, 0xfa9fb5, 0x525252]
GLUE_COLOR = 0xc8c8c8
MACRO_COLOR = 0x000000
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


# The unit is the top-level instance that holds the cell; cells at the top (clock tree, port buffers and the
# router's repair buffers) are glue.
def unit_of(name):
    found = re.match(r"^([^/.]+)[/.]", name.replace("\\", ""))
    return found.group(1) if found else None


def components(path):
    units = None
    die = None
    inside = False
    for line in open(path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not found:
                raise SystemExit(f"cannot read the component line: {line.strip()}")
            name, master, x, y, orientation = found.groups()
            yield units, die, name, master, float(x) / units, float(y) / units, orientation


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF colored by unit, macros outlined.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    options = parser.parse_args()

    sizes = cell_sizes(options.platform)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    counts = {}
    die = None
    macros = []
    for units, die, name, master, x, y, orientation in components(options.def_file):
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("fakeram"):
            macros.append(box)
            continue
        unit = unit_of(name) or "glue"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[unit]).insert(box)
        counts[unit] = counts.get(unit, 0) + 1
    if die is None:
        raise SystemExit(f"{options.def_file} has no components")

    # Macro outlines and the die
    outline = layout.layer(100, 0)
    for box in macros:
        top.shapes(outline).insert(db.DPath([db.DPoint(box.left, box.bottom), db.DPoint(box.left, box.top),
                                             db.DPoint(box.right, box.top), db.DPoint(box.right, box.bottom),
                                             db.DPoint(box.left, box.bottom)], 0.6))
    top.shapes(outline).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[0], die[3]), db.DPoint(die[2], die[3]),
                                         db.DPoint(die[2], die[1]), db.DPoint(die[0], die[1])], 0.8))

    # Legend right of the die
    labels = layout.layer(101, 0)
    ordered = sorted(layers, key=lambda unit: (unit == "glue", unit))
    left = die[2] + 8.0
    for number, unit in enumerate(ordered):
        y = die[3] - 8.0 - 9.0 * number
        top.shapes(layers[unit]).insert(db.DBox(left, y, left + 5.0, y + 5.0))
        top.shapes(labels).insert(db.DText(f"{unit} ({counts[unit]})", db.DTrans(db.DVector(left + 8.0, y))))
    right = left + 95.0

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "4.5")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.add_missing_layers()
    view.max_hier()
    colors = {}
    for number, unit in enumerate(ordered):
        copy = re.match(r"^(\w+)\[(\d+)\]$", unit)
        if unit == "glue":
            color = GLUE_COLOR
        elif copy and copy.group(1) in COPIES:
            color = COPIES[copy.group(1)][int(copy.group(2)) % len(COPIES[copy.group(1)])]
        else:
            color = COLORS.get(unit, OTHERS[number % len(OTHERS)])
        colors[layout.get_info(layers[unit]).layer] = color
    colors[layout.get_info(outline).layer] = MACRO_COLOR
    colors[layout.get_info(labels).layer] = MACRO_COLOR
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        color = colors[properties.source_layer]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        node.next()
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, right, die[3] + 2))
    height = int(options.width * (die[3] - die[1] + 4) / (right - die[0] + 2))
    view.save_image(options.out, options.width, height)

    for unit in ordered:
        print(f"{unit}\t{counts[unit]} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
