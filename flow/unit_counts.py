import collections
import functools
import os
import re
import sys

UNITS = {
    "u_ingest": "ingest",
    "u_node_buffer": "node buffer",
    "u_walker": "walker",
    "g_lane": "lanes",
    "u_lane_control": "lanes",
    "u_coalescer": "coalescer",
    "u_iov": "IOV cache",
    "u_xbar": "crossbar",
    "g_dma_port": "DMA ports",
    "u_apb": "APB slave",
    "u_core_reset": "reset synchronizers",
    "u_apb_reset": "reset synchronizers",
}


def cell_sizes(platform):
    """Width and height of each cell of the platform's LEFs, in um."""
    sizes = {}
    lef_dir = os.path.join(platform, "lef")
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(lef_dir, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_modules(path):
    modules = collections.defaultdict(list)
    current = None
    instance = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words and words[0] == "module":
                current = re.match(r"module\s+(\\\S+|[\w$]+)", line).group(1)
                continue
            if words and words[0] == "endmodule":
                current = None
                continue
            match = instance.match(line)
            if current and match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
                modules[current].append(match.groups())
    return modules


def main():
    sizes = {cell: width * height for cell, (width, height) in cell_sizes(os.environ["PLATFORM_DIR"]).items()}
    modules = read_modules(sys.argv[1])

    @functools.lru_cache(maxsize=None)
    def totals(module):
        count = collections.Counter()
        for cell, _ in modules[module]:
            if cell in modules:
                count.update(totals(cell))
            elif cell.startswith("fakeram"):
                count["macros"] += 1
            else:
                count["cells"] += 1
                count["area"] += sizes.get(cell, 0.0)
                if cell.startswith(("DFF", "SDF")):
                    count["flops"] += 1
        return count

    units = collections.defaultdict(collections.Counter)
    for cell, name in modules[os.environ.get("DESIGN_NAME", "dtfe")]:
        first = re.split(r"[./]", name.lstrip("\\"), maxsplit=1)[0]
        unit = UNITS.get(re.sub(r"\[\d+\]$", "", first), "top level")
        if cell in modules:
            units[unit].update(totals(cell))
        elif cell.startswith("fakeram"):
            units[unit]["macros"] += 1
        else:
            units[unit]["cells"] += 1
            units[unit]["area"] += sizes.get(cell, 0.0)
    total = collections.Counter()
    print(f"{'unit':<22}{'cells':>9}{'flops':>9}{'area um2':>11}{'macros':>8}")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        total.update(count)
        print(f"{unit:<22}{count['cells']:>9}{count['flops']:>9}{count['area']:>11.1f}{count['macros']:>8}")
    print(f"{'total':<22}{total['cells']:>9}{total['flops']:>9}{total['area']:>11.1f}{total['macros']:>8}")


if __name__ == "__main__":
    main()
