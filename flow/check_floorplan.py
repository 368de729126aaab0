import os
import re
import sys
from collections import defaultdict

UTILIZATION_LIMIT = 66.0       # the final revision's target; the base must stay below it
ASPECT_TOLERANCE = 0.01
NORTH_CENTRE_SHARE = 0.10      # clk and rst_n within this share of the die width from the centre
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
MACRO_ORIENTS = {"N", "FN"}    # R0 (pins west) and MY (pins east)
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
SYNCHRONIZER_SETS = [{"stage1", "stage2"}, {"sync1_n", "sync2_n", "hold1", "hold2"}]


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(platform):
    sizes, classes = {}, {}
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
                elif len(words) >= 2 and words[0] == "CLASS" and macro:
                    classes[macro] = " ".join(w for w in words[1:] if w != ";")
                elif words[:1] == ["SITE"]:
                    macro = None
    return sizes, classes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set),
              "net_layers": set(), "sections": set()}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if re.match(r"-?\d+(\.\d+)?$", w)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                design["sections"].add(section)
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            store(design, section, statement)
            statement = []
    return design


def store(design, section, words):
    if section == "COMPONENTS":
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        design["components"][name] = (master, place)
    elif section == "PINS":
        name = unescape(words[1])
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]))
        design["pins"][name] = (layer, place, "POWER" in words or "GROUND" in words)
    elif section == "NETS":
        name = unescape(words[1])
        text = " ".join(words)
        head, _, wiring = text.partition(" + ")
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in connections]
        for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW) (\S+)", wiring):
            design["net_layers"].add(layer)
    elif section == "SPECIALNETS":
        name = unescape(words[1])
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", " ".join(words)):
            design["special_layers"][name].add(layer)


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name:<22} {detail}")
        if not good:
            self.failed += 1


def main():
    def_path = sys.argv[1]
    settings = read_settings(sys.argv[2] if len(sys.argv) > 2 else "flow/config.mk")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    sizes, classes = read_sizes(platform)
    design = read_def(def_path)
    missing = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"} - design["sections"]
    if missing or "dbu" not in design or "die" not in design or not design["rows"]:
        sys.exit(f"FAIL  {def_path}: no complete {', '.join(sorted(missing)) or 'header'}")
    dbu = design["dbu"]
    checks = Checks()

    # A routed layout may hold fill and decap cells (LEF class CORE SPACER) in a macro's halo, since they carry
    # only the rails and leave the pin routing free, but never over a macro. Before routing they count as cells.
    routed = bool(design["net_layers"])
    print(f"INFO  {'routed' if routed else 'placed'} layout, {len(design['components'])} components")

    # OUTLINE AND UTILIZATION
    die_x0, die_y0, die_x1, die_y1 = [v / dbu for v in design["die"]]
    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    wanted = float(settings["OUTLINE_ASPECT"])
    checks.report("outline", abs(aspect - wanted) <= ASPECT_TOLERANCE * wanted,
                  f"die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, {aspect:.3f}:1 against {wanted}:1")
    margin = float(settings["CORE_MARGIN"])
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    row_box = (min(r[0] for r in design["rows"]) / dbu, min(r[1] for r in design["rows"]) / dbu,
               max(r[2] for r in design["rows"]) / dbu, max(r[1] for r in design["rows"]) / dbu + 0.27)
    inside = all(row_box[i] >= core[i] - 1e-3 for i in (0, 1)) and all(row_box[i] <= core[i] + 1e-3 for i in (2, 3))
    checks.report("core", inside, f"rows within the core of margin {margin} um")

    unknown = sorted({master for master, _ in design["components"].values() if master not in sizes})
    checks.report("masters", not unknown, "every master in the platform's LEFs" if not unknown
                  else f"{len(unknown)} masters without a LEF, such as {unknown[0]}")
    macros = {}
    cells = []
    fill = []
    taps = []
    for name, (master, place) in design["components"].items():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith("fakeram"):
            macros[name] = (master, place, width, height)
        elif master.startswith("TAPCELL"):
            taps.append((name, master, place, width, height))
        elif routed and classes.get(master) == "CORE SPACER":
            fill.append((name, master, place, width, height))
        else:
            cells.append((name, master, place, width, height))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(w * h for _, _, w, h in macros.values())
    cell_area = sum(w * h for _, _, _, w, h in cells)
    utilization = 100.0 * cell_area / (core_area - macro_area)
    aimed = f"set {settings['CORE_UTILIZATION']}% at synthesis" if "CORE_UTILIZATION" in settings else "outline fixed"
    checks.report("utilization", utilization <= UTILIZATION_LIMIT,
                  f"{utilization:.1f}% standard cells over core less macros (limit {UTILIZATION_LIMIT}%, {aimed})")
    unplaced = [name for name, _, place, _, _ in cells + fill + taps if place is None]
    checks.report("placed", not unplaced and len(macros) == 21,
                  f"{len(cells)} cells, {len(taps)} taps, {len(fill)} fill and decap, {len(macros)} macros, "
                  f"{len(unplaced)} unplaced")

    # MACROS
    boxes = {}
    for name, (master, place, width, height) in macros.items():
        x, y, orient = place[0] / dbu, place[1] / dbu, place[2]
        boxes[name] = (x, y, x + width, y + height, orient)
    bad_orient = [n for n, b in boxes.items() if b[4] not in MACRO_ORIENTS]
    checks.report("macro orientation", not bad_orient,
                  f"all R0 or MY, pins west or east" if not bad_orient else f"{len(bad_orient)} turned, such as {bad_orient[0]}")

    def facing(west, east):
        """The west macro's pins face east (MY) and the east macro's west (R0), across one channel."""
        a, b = boxes[west], boxes[east]
        return a[4] == "FN" and b[4] == "N" and a[2] < b[0]

    def macro(pattern):
        found = [n for n in boxes if re.search(pattern, n)]
        return found[0] if len(found) == 1 else None

    row_names = [macro(rf"run_bank{b}\b") for b in range(8)] + [macro(rf"start_bank{b}\b") for b in range(8)]
    if None in row_names:
        checks.report("bank row", False, "run or run-start macros missing by name")
    else:
        stacked = [n for b, n in enumerate(row_names[8:]) if b % 2]
        south = all(abs(boxes[n][1] - core[1]) < 1e-3 for n in row_names if n not in stacked)
        stack_gap = float(settings.get("MACRO_STACK_GAP", 0.0))
        south = south and all(abs(boxes[row_names[8 + b]][1] - boxes[row_names[7 + b]][3] - stack_gap) < 1e-3
                              and boxes[row_names[8 + b]][0] == boxes[row_names[7 + b]][0] for b in (1, 3, 5, 7))
        pairs = all(facing(row_names[2 * p], row_names[2 * p + 1]) for p in range(4))
        stacks = all(facing(row_names[8 + first], row_names[8 + first + 2]) for first in (0, 4))
        order = [boxes[row_names[b]][0] for b in range(8)]
        checks.report("bank row", south and pairs and stacks and order == sorted(order),
                      f"on the south edge {south}, pairs facing {pairs}, run-start stacks facing {stacks}, "
                      f"banks west to east {order == sorted(order)}")
    north = [macro(p) for p in (r"bank_a_low", r"bank_a_high", r"bank_b_low", r"bank_b_high", r"directory")]
    if None in north:
        checks.report("north edge", False, "node buffer or directory macro missing by name")
    else:
        against = all(abs(boxes[n][3] - core[3]) < 0.5 for n in north)
        west_half = all(boxes[n][2] < (core[0] + core[2]) / 2 for n in north[:4])
        east_half = boxes[north[4]][0] > (core[0] + core[2]) / 2 and boxes[north[4]][4] == "FN"
        pairs = facing(north[0], north[1]) and facing(north[2], north[3])
        checks.report("north edge", against and west_half and east_half and pairs,
                      f"against the north edge {against}, node buffer west and paired {west_half and pairs}, "
                      f"directory east facing east {east_half}")

    # KEEP-OUTS
    def near_macro(group, margin):
        found = []
        for name, master, place, width, height in group:
            if place is None:
                continue
            x0, y0 = place[0] / dbu, place[1] / dbu
            x1, y1 = x0 + width, y0 + height
            for box in boxes.values():
                if x0 < box[2] + margin - 1e-3 and x1 > box[0] - margin + 1e-3 and y0 < box[3] + margin - 1e-3 and y1 > box[1] - margin + 1e-3:
                    found.append(name)
                    break
        return found

    halo = float(settings["MACRO_HALO"])
    intruders = near_macro(cells, halo)
    checks.report("halos", not intruders,
                  f"no cell within {halo} um of a macro" if not intruders else f"{len(intruders)} cells in halos, such as {intruders[0]}")
    covered = near_macro(taps + fill, 0.0)
    in_halo = len(near_macro(fill, halo))
    checks.report("over macros", not covered,
                  f"no tap or fill over a macro, {in_halo} fill and decap cells in halos" if not covered
                  else f"{len(covered)} taps or fill cells over macros, such as {covered[0]}")

    # PIN SIDES
    sides = {"west": [], "east": [], "north": [], "south": []}
    def side_of(x, y):
        gaps = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        return min(gaps, key=gaps.get)
    wrong = []
    for name, (layer, place, supply) in design["pins"].items():
        if supply:
            continue
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = place[0] / dbu, place[1] / dbu
        side = side_of(x, y)
        if name.startswith("desc_"):
            want = "west"
        elif name.startswith("dma"):
            want = "east"
        else:
            want = "north"
        if side != want:
            wrong.append(f"{name} on {side}")
        if name in ("clk", "rst_n") and abs(x - (die_x0 + die_x1) / 2) > NORTH_CENTRE_SHARE * (die_x1 - die_x0):
            wrong.append(f"{name} away from the centre")
        if layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {layer}")
    checks.report("pin sides", not wrong,
                  "descriptor west, DMA east, APB, scan, clock and reset north" if not wrong else f"{len(wrong)} wrong, such as {wrong[0]}")

    # ROUTING LAYERS
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    levels = [int(low[1:]), int(high[1:])]
    supply_pins = {layer for layer, _, supply in design["pins"].values() if supply}
    signal_wires = design["net_layers"] - SIGNAL_LAYERS
    good = levels[0] >= 1 and levels[1] <= 7 and supply_pins <= SUPPLY_LAYERS and not signal_wires
    checks.report("routing layers", good,
                  f"signals {low} to {high}, supply pins on {sorted(supply_pins)}, "
                  f"signal wires above M7: {sorted(signal_wires) or 'none'}")

    # SCAN
    flops = [(n, m) for n, m, _, _, _ in cells if re.match(r"(DFF|SDF)", m)]
    by_parent = defaultdict(set)
    for name, master in flops:
        parent, _, leaf = name.rpartition("/")
        by_parent[parent].add(re.sub(r"\$.*$", "", leaf))
    synchronizers = {p for p, leaves in by_parent.items() if leaves in SYNCHRONIZER_SETS}
    plain = [n for n, m in flops if not m.startswith("SDF") and n.rpartition("/")[0] not in synchronizers]
    checks.report("scan flops", not plain,
                  f"{sum(1 for _, m in flops if m.startswith('SDF'))} scan flops, {len(synchronizers)} synchronizers kept plain"
                  if not plain else f"{len(plain)} functional flops without scan, such as {plain[0]}")

    driver_of = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
            driver_of[(inst, pin)] = net
    masters = {name: master for name, (master, _) in design["components"].items()}
    reached = set()
    frontier = [(net, 0) for net, conns in design["nets"].items() if ("PIN", "scan_en") in conns]
    seen = set(frontier)
    while frontier:
        net, inversions = frontier.pop()
        for inst, pin in loads[net]:
            master = masters.get(inst, "")
            if master.startswith("SDF") and pin == "SE" and inversions % 2 == 0:
                reached.add(inst)
            elif master.startswith(BUFFERS + INVERTERS) and pin == "A":
                out = (driver_of.get((inst, "Y")), inversions + master.startswith(INVERTERS))
                if out[0] and out not in seen:
                    seen.add(out)
                    frontier.append(out)
    scan_flops = [n for n, m in flops if m.startswith("SDF")]
    missing = [n for n in scan_flops if n not in reached]
    checks.report("scan enable", scan_flops and not missing,
                  "scan_en reaches every SE, in true polarity" if not missing else f"{len(missing)} SE pins off scan_en, such as {missing[0]}")

    # CHAINS
    # The chains' ends pass AND gates whose other input is test_mode in true polarity. Timing repair
    # may swap the gate's two inputs, so the chain can enter on either.
    test_mode_nets = set()
    frontier = [(net, 0) for net, conns in design["nets"].items() if ("PIN", "test_mode") in conns]
    seen = set(frontier)
    while frontier:
        net, inversions = frontier.pop()
        if inversions % 2 == 0:
            test_mode_nets.add(net)
        for inst, pin in loads[net]:
            master = masters.get(inst, "")
            out = (driver_of.get((inst, "Y")), inversions + master.startswith(INVERTERS))
            if master.startswith(BUFFERS + INVERTERS) and pin == "A" and out[0] and out not in seen:
                seen.add(out)
                frontier.append(out)

    def test_mode_gate(inst, pin, master):
        other = {"A": "B", "B": "A"}.get(pin)
        return master.startswith("AND2") and other is not None and driver_of.get((inst, other)) in test_mode_nets

    def reachable(net, want):
        """Pins of the wanted kind that the net reaches through buffers, inverters and test-mode gates."""
        found, frontier, seen = [], [net], {net}
        while frontier:
            current = frontier.pop()
            for inst, pin in loads[current]:
                master = masters.get(inst, "")
                if want(inst, pin, master):
                    found.append(inst)
                elif (master.startswith(BUFFERS + INVERTERS) and pin == "A") or test_mode_gate(inst, pin, master):
                    out = driver_of.get((inst, "Y"))
                    if out and out not in seen:
                        seen.add(out)
                        frontier.append(out)
        return found

    port_net = {}
    for net, conns in design["nets"].items():
        for inst, pin in conns:
            if inst == "PIN":
                port_net[pin] = net
    lengths = []
    problems = []
    covered = set()
    for chain in range(9):
        net = port_net.get(f"scan_in[{chain}]")
        length = 0
        ended = False
        while net is not None:
            if reachable(net, lambda i, p, m, c=chain: i == "PIN" and p == f"scan_out[{c}]"):
                ended = True
                break
            nxt = reachable(net, lambda i, p, m: m.startswith("SDF") and p == "SI")
            if len(nxt) != 1 or nxt[0] in covered:
                break
            covered.add(nxt[0])
            length += 1
            net = driver_of.get((nxt[0], "QN"))
        if not ended:
            problems.append(f"chain {chain} breaks after {length} flops")
        lengths.append(length)
    core = lengths[:8]
    balanced = core and max(core) - min(core) <= 1
    left_out = len(scan_flops) - len(covered)
    checks.report("scan chains", not problems and balanced and left_out == 0,
                  f"lengths {core} on clk and {lengths[8]} on pclk, {left_out} scan flops outside"
                  + (f"; {problems[0]}" if problems else ""))

    print(f"{checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
