#!/usr/bin/env python3
import argparse
import fnmatch
import sys
import tomllib

from check_views import netlist_ports, port_glob
from liberty import arc_value, model_cell, port_arcs
from verdicts import Verdicts

LIMIT = 1.0    # ps that an arc may read optimistic


def block_timing(path):
    points = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "point":
            continue
        point = points.setdefault(fields[0], {"arcs": {}, "macro": set()})
        if fields[1] == "-":
            point[fields[2]] = float(fields[5])
            continue
        key = (fields[1], fields[2], fields[3], fields[4])
        point["arcs"][key] = float(fields[5])
        if fields[6] == "1":
            point["macro"].add(key)
    if not points:
        raise SystemExit(f"FAIL  {path} holds no arcs")
    return points


def main():
    parser = argparse.ArgumentParser(description="Compare every port arc of the timing models with the block's own timing.")
    parser.add_argument("--top", default="dtfe")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock ports, which have no arcs of their own")
    parser.add_argument("--idle", action="append", default=[], help="ports expected without arcs in this mode")
    parser.add_argument("--unread-from", help="sign-off configuration whose allowed unread inputs have no arcs")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "TIMING"),
                        help="a model and the block's own arcs at its corner, from flow/model_timing.tcl")
    options = parser.parse_args()

    report = Verdicts()

    ports = netlist_ports(options.netlist, options.top)
    report(bool(ports), f"netlist {options.netlist} declares {len(ports)} ports of {options.top}")
    quiet = {port for port in ports
             if any(fnmatch.fnmatchcase(port, port_glob(pattern)) for pattern in options.idle + options.clock)}
    if options.unread_from:
        with open(options.unread_from, "rb") as configuration:
            for allowed in tomllib.load(configuration).get("allow", []):
                if allowed.get("what") == "unread_input":
                    quiet |= set(allowed["names"]) & ports.keys()

    for corner, liberty, timing in options.corner:
        library, cell = model_cell(liberty, options.top)
        arcs = port_arcs(library, cell)
        points = block_timing(timing)

        # Every port has its arcs
        first = points[sorted(points)[0]]["arcs"]
        modelled = {key[0] for key in arcs}
        timed = {key[0] for key in first}
        details = [f"{port} has arcs in the model and no path in the block" for port in sorted(modelled - timed)]
        details += [f"{port} has paths in the block and no arc in the model" for port in sorted(timed - modelled)]
        details += [f"{port} has neither arcs nor paths, and is not listed as idle" for port in sorted(ports.keys() - timed - modelled - quiet)]
        details += [f"{port} is listed as idle and has arcs" for port in sorted((timed | modelled) & quiet)]
        details += [f"{port} is no port of the netlist" for port in sorted((timed | modelled) - ports.keys())]
        unmatched = sorted(set(arcs) ^ set(first))
        details += [f"{' '.join(key)} is {'only in the model' if key in arcs else 'only in the block'}" for key in unmatched]
        report(not details, f"{liberty}: {len(arcs)} arcs on {len(modelled)} ports, each matched by a path of the block "
               f"at {corner}, and {len(ports.keys() - modelled)} ports without arcs (clocks and idle ports)", details)

        # No arc optimistic
        # The points that step the data slew alone are reported together.
        sweep = [name for name in sorted(points, key=lambda name: points[name]["data_slew"]) if name.startswith("d")]
        groups = [[name] for name in sorted(points) if not name.startswith("d")] + ([sweep] if sweep else [])
        for group in groups:
            rows = []
            for name in group:
                point = points[name]
                for key, block in point["arcs"].items():
                    if key not in arcs:
                        continue
                    model = arc_value(arcs[key], point["clock_slew"], point["data_slew"], point["load"])
                    optimism = model - block if key[1] == "early" else block - model
                    rows.append((optimism, name, key, model, block, key in point["macro"]))
            rows.sort(reverse=True)
            worst, pessimism = rows[0][0], -rows[-1][0]
            over = [f"point {name} {' '.join(key)}: model {model:.2f} ps, block {block:.2f} ps, {optimism:+.2f} ps"
                    + (" (estimate)" if macro else "")
                    for optimism, name, key, model, block, macro in rows if optimism > LIMIT]
            first_point, last_point = points[group[0]], points[group[-1]]
            where = (f"point {group[0]} (clock slew {first_point['clock_slew']:g} ps, data slew "
                     f"{first_point['data_slew']:g} ps, load {first_point['load']:g} fF)" if len(group) == 1 else
                     f"points {group[0]} to {group[-1]} (clock slew 0 ps, data slew {first_point['data_slew']:g} to "
                     f"{last_point['data_slew']:g} ps, load {first_point['load']:g} fF)")
            report(not over and bool(rows),
                   f"{liberty} against the block at {corner}, {where}: {len(rows)} arcs, worst {worst:+.2f} ps "
                   f"optimistic (limit {LIMIT:.1f}), up to {pessimism:.2f} ps pessimistic", over)
        estimates = set().union(*(point["macro"] for point in points.values()))
        if estimates:
            print(f"note  {len(estimates)} arcs start or end at an SRAM macro, whose typical-only view makes them "
                  f"estimates")

    return report.summary("models")


if __name__ == "__main__":
    sys.exit(main())
