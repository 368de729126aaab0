#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

from liberty import first_value, liberty_cell
from verdicts import Verdicts


# NETLIST PORTS
def netlist_ports(path, top):
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and line.strip():
                break
    return ports


# DIE PINS AND ROUTING LAYERS FROM THE DEF
def def_die(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    start = text.index("\nPINS ")
    section = text[start:text.index("\nEND PINS", start)]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"DIRECTION (\w+)", entry).group(1).lower()
        use = re.search(r"USE (\w+)", entry).group(1).lower()
        x, y, orientation = re.search(r"(?:FIXED|PLACED) \( (\S+) (\S+) \) (\w+)", entry).groups()
        if orientation != "N":
            raise SystemExit(f"FAIL  pin {name} has orientation {orientation}, which this check does not read")
        shapes = set()
        for layer, x1, y1, x2, y2 in re.findall(r"LAYER (\w+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
            box = (int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2))
            shapes.add((layer,) + tuple(round(value / units, 3) for value in box))
        pins[name] = (direction, use, shapes)
    wiring = text[text.index("\nSPECIALNETS"):]
    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) ([A-Za-z]\w*)", wiring))
    return die, pins, layers


# LEF ABSTRACT
def lef_macro(path, top):
    size = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    in_macro = in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            in_macro = words[1] == top
        elif not in_macro:
            continue
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = ["", "signal", set()]
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "DIRECTION" and pin:
            pins[pin][0] = words[1].lower()
        elif key == "USE" and pin:
            pins[pin][1] = words[1].lower()
        elif key == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.add(layer)
        elif key == "RECT" and pin and layer:
            pins[pin][2].add((layer,) + tuple(round(float(value), 3) for value in words[1:5]))
        elif key == "END" and len(words) == 1:
            layer = None
            in_obs = False
    return size, {name: tuple(value) for name, value in pins.items()}, obstructions


# Square brackets in a port name are literal, as in get_ports.
def port_glob(pattern):
    return "".join({"[": "[[]", "]": "[]]"}.get(character, character) for character in pattern)


# CLOCK TO OUTPUT AND PERIOD, FOR THE ORDER OF CORNERS
# The late arcs carry no sdf_cond. The first table entry is taken at every corner, which compares alike.
def corner_figures(pins, clock):
    outputs = {}
    period = None
    for name, (direction, arcs) in pins.items():
        for kind, related, timing in arcs:
            if kind in ("rising_edge", "falling_edge") and "sdf_cond" not in timing.attributes:
                delays = [first_value(table) for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
                outputs[name] = max(delays + [outputs.get(name, float("-inf"))])
            if kind == "minimum_period" and name == clock:
                period = round(max(first_value(table) for table in timing.groups), 1)
    return period, outputs


# PORTS THE SDC CONSTRAINS
def sdc_ports(path, ports):
    def expand(text):
        matched = set()
        for pattern in text.replace("{", " ").replace("}", " ").split():
            hits = {port for port in ports if fnmatch.fnmatchcase(port, port_glob(pattern))}
            if not hits:
                raise SystemExit(f"FAIL  {path}: {pattern} matches no port")
            matched |= hits
        return matched

    variables = {}
    constrained = {"input": set(), "output": set()}
    constants = set()
    for line in open(path):
        line = line.split(";#")[0].strip()
        found = re.match(r"set (\w+) \[get_ports (.*)\]$", line)
        if found:
            variables[found.group(1)] = expand(found.group(2))
            continue
        found = re.match(r"set_(input|output)_delay .* (?:\$(\w+)|\[get_ports (.*)\])$", line)
        if found:
            side, variable, patterns = found.groups()
            constrained[side] |= variables[variable] if variable else expand(patterns)
            continue
        found = re.match(r"set_case_analysis \S+ \[get_ports (.*)\]$", line)
        if found:
            constants |= expand(found.group(1))
    return constrained, constants


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the routed netlist and die.")
    parser.add_argument("--top", default="dtfe")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True, help="the mode's constraints that the timing models were written from")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--idle", action="append", default=[], help="ports expected without arcs in this mode")
    parser.add_argument("--unread-from", help="sign-off configuration whose allowed unread inputs have no arcs")
    parser.add_argument("liberty", nargs="+", help="timing models, slowest corner first")
    options = parser.parse_args()

    report = Verdicts(sort_details=True)

    def compare(ours, theirs, what):
        missing = sorted(set(theirs) - set(ours))
        extra = sorted(set(ours) - set(theirs))
        turned = sorted(name for name in set(ours) & set(theirs) if ours[name] != theirs[name])
        details = [f"missing {name}" for name in missing] + [f"not in the netlist {name}" for name in extra] \
            + [f"{name} is {ours[name]}, netlist {theirs[name]}" for name in turned]
        report(not details, f"{what}: {len(ours)} pins against {len(theirs)} ports, names and directions", details)

    ports = netlist_ports(options.netlist, options.top)
    report(bool(ports), f"netlist {options.netlist} declares {len(ports)} ports of {options.top}")

    # Abstract against the netlist and the die
    die, die_pins, routed_layers = def_die(options.def_file)
    size, lef_pins, obstructions = lef_macro(options.lef, options.top)
    report(size == (die[2] - die[0], die[3] - die[1]), f"LEF size {size} against the die {die}")
    compare({name: pin[0] for name, pin in lef_pins.items() if pin[1] not in ("power", "ground")}, ports,
            "LEF signal pins")
    supplies = {name for name, pin in die_pins.items() if pin[1] in ("power", "ground")}
    details = []
    for name, (direction, use, shapes) in die_pins.items():
        if name not in lef_pins:
            details.append(f"{name} ({use}) is missing")
        elif lef_pins[name] != (direction, use, shapes):
            lef_layers = sorted({shape[0] for shape in lef_pins[name][2]})
            die_layers = sorted({shape[0] for shape in shapes})
            details.append(f"{name}: LEF {lef_pins[name][0]} {lef_pins[name][1]} on {lef_layers}, "
                           f"die {direction} {use} on {die_layers}, or shapes that differ")
    report(not details and bool(supplies), f"LEF pins against the die's {len(die_pins)} pins, {len(supplies)} of them "
           f"supplies ({', '.join(sorted(supplies))}): direction, use, layer and shapes", details)
    unblocked = sorted(routed_layers - obstructions)
    report(not unblocked, f"LEF obstructions on every layer that the block routes on ({', '.join(sorted(routed_layers))})",
           [f"no obstruction on {layer}" for layer in unblocked])

    # Timing models against the netlist and the constraints
    constrained, constants = sdc_ports(options.sdc, ports)
    idle = {port for port in ports if any(fnmatch.fnmatchcase(port, port_glob(pattern)) for pattern in options.idle)}
    if options.unread_from:
        with open(options.unread_from, "rb") as configuration:
            for allowed in tomllib.load(configuration).get("allow", []):
                if allowed.get("what") == "unread_input":
                    idle |= set(allowed["names"]) & ports.keys()
    corners = []
    for path in options.liberty:
        library, pins = liberty_cell(path, options.top)
        compare({name: pin[0] for name, pin in pins.items()}, ports, f"{path} pins")
        lacking = []
        for port in sorted((constrained["input"] | constrained["output"]) - constants - idle):
            kinds = {kind.split("_")[0] for kind, related, timing in pins.get(port, ("", []))[1]}
            needed = {"setup", "hold"} if port in constrained["input"] else {"rising"}
            if not needed <= kinds:
                lacking.append(f"{port} has no {' or '.join(sorted(needed - kinds))} arc")
        report(not lacking, f"{path}: an arc for each of the {len(constrained['input'] | constrained['output'])} ports "
               f"with a port delay, but for {len(idle)} idle ports and the constants {', '.join(sorted(constants))}", lacking)
        quiet = sorted(port for port in idle if not pins.get(port, ("", []))[1])
        print(f"note  {len(quiet)} idle ports without arcs: {', '.join(quiet[:4])}{' and more' if len(quiet) > 4 else ''}")
        busy = sorted(port for port in idle if pins.get(port, ("", []))[1])
        if busy:
            print(f"note  ports listed as idle that have arcs: {', '.join(busy)}")
        period, outputs = corner_figures(pins, options.clock)
        corners.append((path, library.attributes.get("nom_voltage"), library.attributes.get("nom_temperature"),
                        period, outputs))

    # Each faster corner is faster at every clock-to-output arc
    # A fast model written in a session with the slow corner loaded too kept the slow period to within
    # rounding and the wrong supply voltage, so the period must be 1% shorter and the voltage higher.
    for slow, fast in zip(corners, corners[1:]):
        slower = [f"{port}: {fast[4][port]:.1f} ps against {slow[4][port]:.1f} ps"
                  for port in fast[4] if port in slow[4] and fast[4][port] >= slow[4][port]]
        shorter = slow[3] is not None and fast[3] is not None and fast[3] < 0.99 * slow[3]
        higher = None not in (fast[1], slow[1]) and float(fast[1]) > float(slow[1])
        report(shorter and higher and not slower and bool(fast[4]),
               f"{fast[0]} ({fast[1]} V, {fast[2]} C) faster than {slow[0]} ({slow[1]} V, {slow[2]} C): "
               f"{options.clock} period {fast[3]} ps against {slow[3]} ps, {len(fast[4])} clock-to-output arcs",
               slower)

    return report.summary("views")


if __name__ == "__main__":
    sys.exit(main())
