import bisect
import re

TOKENS = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    tokens = [token for token in TOKENS.findall(open(path).read())
              if token.strip() and token != "\\\n" and not token.startswith("/*")]
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1]
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 4 if tokens[position + 3] == ";" else 3
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [value.strip('"') for value in tokens[position + 2:close] if value != ","]
            if tokens[close + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes[token] = arguments
                position = close + 2 if tokens[close + 1] == ";" else close + 1
        else:
            raise SystemExit(f"FAIL  {path}: cannot read Liberty near token {position} ({token!r})")
    return root


def first_value(table):
    return float(table.attributes["values"][0].split(",")[0])


def liberty_cell(path, top):
    library = read_liberty(path).find("library")[0]
    cells = [cell for cell in library.find("cell") if cell.names == [top]]
    if not cells:
        raise SystemExit(f"FAIL  {path} holds no cell {top}")
    pins = {}
    for group in cells[0].groups:
        members = [(pin, group.attributes.get("direction")) for pin in group.find("pin")] if group.kind == "bus" \
            else [(group, None)] if group.kind == "pin" else []
        for pin, bus_direction in members:
            arcs = [(timing.attributes.get("timing_type", "combinational"), timing.attributes.get("related_pin", ""),
                     timing) for timing in pin.find("timing")]
            pins[pin.names[0]] = (pin.attributes.get("direction", bus_direction), arcs)
    return library, pins


# TABLES
# A table is read at a point given by the names of its template's variables, with linear interpolation
# and extrapolation along each axis, as a timer reads it.
def templates(library):
    return {group.names[0]: group for group in library.find("lu_table_template")}


def table_axes(table, template):
    axes = []
    for number in (1, 2):
        key = f"index_{number}"
        values = table.attributes.get(key) or (template.attributes.get(key) if template else None)
        if values is None:
            break
        axes.append((template.attributes[f"variable_{number}"], [float(value) for value in values[0].split(",")]))
    return axes


def table_rows(table):
    return [[float(value) for value in row.split(",")] for row in table.attributes["values"]]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = max(1, min(len(axis) - 1, bisect.bisect_left(axis, x)))
    return values[i - 1] + (values[i] - values[i - 1]) * (x - axis[i - 1]) / (axis[i] - axis[i - 1])


def table_value(table, template, point):
    rows = table_rows(table)
    axes = table_axes(table, template)
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][1], rows[0], point[axes[0][0]])
    column = [interpolate(axes[1][1], row, point[axes[1][0]]) for row in rows]
    return interpolate(axes[0][1], column, point[axes[0][0]])


# PORT ARCS
# Arcs by port, kind (setup, hold, late, early), transition at the port and clock. The writer puts the early
# clock-to-output times in the groups with an sdf_cond.
def port_arcs(library, cell):
    shapes = templates(library)
    arcs = {}
    for group in cell.groups:
        members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            capacitance = float(pin.attributes.get("capacitance", 0.0))
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                if kind.startswith("setup_") or kind.startswith("hold_"):
                    arc = kind.split("_")[0]
                elif kind in ("rising_edge", "falling_edge"):
                    arc = "early" if "sdf_cond" in timing.attributes else "late"
                else:
                    continue
                for table in timing.groups:
                    if table.kind not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                        continue
                    transition = "rise" if "rise" in table.kind else "fall"
                    key = (pin.names[0], arc, transition, timing.attributes.get("related_pin", ""))
                    arcs[key] = (table, shapes.get(table.names[0]), capacitance)
    return arcs


def arc_value(entry, clock_slew, data_slew, load):
    table, template, capacitance = entry
    point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
             "input_net_transition": clock_slew, "total_output_net_capacitance": load + capacitance}
    return table_value(table, template, point)


def model_cell(path, top):
    library = read_liberty(path).find("library")[0]
    cells = [cell for cell in library.find("cell") if cell.names == [top]]
    if not cells:
        raise SystemExit(f"FAIL  {path} holds no cell {top}")
    return library, cells[0]
