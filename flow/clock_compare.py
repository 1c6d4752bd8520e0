#!/usr/bin/env python3
"""Clock arrival at the partitions' port registers in four places, side by side.

Reads the sessions that flow/clock_compare.tcl wrote for each corner and the
partitions' Liberty views, and writes a table per port group and a register
list. Exits 1 when a session or view is missing or cannot be read.
"""

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

INSTANCES = {"u_pipe0": "usid_pipe", "u_pipe1": "usid_pipe", "u_pipe2": "usid_pipe",
             "u_pipe3": "usid_pipe", "u_ecmp": "usid_ecmp"}


def fail(message):
    print(f"clock compare FAIL: {message}")
    sys.exit(1)


def read_session(path):
    if not path.is_file():
        fail(f"missing {path}")
    rows = []
    with path.open() as handle:
        for fields in csv.reader(handle, delimiter="\t"):
            if len(fields) < 6:
                fail(f"{path}: unreadable line {fields}")
            rows.append(fields)
    if not rows:
        fail(f"{path} is empty")
    return rows


def timing(fields):
    early, late, slew = (float(value) for value in fields[-3:])
    return (early + late) / 2, slew


def interpolate(xs, ys, x):
    index = 0
    while index < len(xs) - 2 and x > xs[index + 1]:
        index += 1
    x0, x1 = xs[index], xs[index + 1]
    y0, y1 = ys[index], ys[index + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def view_latency(path, slew):
    """Midway between the view's early and late clock tree paths at a slew."""
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    match = re.search(r'pin\("clk_core"\)\s*\{(.*?)\n    \}', text, re.S)
    if not match:
        fail(f"{path} has no clk_core pin")
    times = []
    for kind in ("min", "max"):
        table = re.search(rf'timing_type : {kind}_clock_tree_path;.*?cell_rise\((\w+)\) \{{\s*values\("([^"]*)"',
                          match.group(1), re.S)
        if not table:
            fail(f"{path} has no {kind}_clock_tree_path")
        index = re.search(rf'lu_table_template\({table.group(1)}\) \{{[^}}]*index_1\("([^"]*)"', text)
        if not index:
            fail(f"{path} has no template {table.group(1)}")
        xs = [float(value) for value in index.group(1).split(",")]
        ys = [float(value) for value in table.group(2).split(",")]
        times.append(interpolate(xs, ys, slew))
    return sum(times) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sessions", type=Path, required=True, help="folder of the sessions' files")
    parser.add_argument("--views", required=True,
                        help="folder of each view, usid_LEVEL_CORNER.lib, with {master} for the level")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--registers", type=Path, required=True, help="register list to write")
    arguments = parser.parse_args()

    summary = []
    edges = []
    register_rows = []
    for corner in arguments.corners:
        top = read_session(arguments.sessions / f"top_{corner}.tsv")
        flat = read_session(arguments.sessions / f"flat_{corner}.tsv")
        pins = {fields[1]: timing(fields) for fields in top if fields[0] == "pin"}
        for instance in INSTANCES:
            if instance not in pins:
                fail(f"top session at {corner} has no pin of {instance}")

        flat_registers = {}
        for fields in flat:
            if fields[0] == "register":
                flat_registers[(fields[1], fields[2])] = (fields[3], timing(fields)[0])

        for instance, master in INSTANCES.items():
            pin_arrival, pin_slew = pins[instance]
            view = view_latency(Path(arguments.views.format(master=master)) / f"{master}_{corner}.lib", pin_slew)
            matched = read_session(arguments.sessions / f"alone_{instance}_{corner}.tsv")
            signoff = read_session(arguments.sessions / f"alone_{master}_signoff_{corner}.tsv")
            alone = {fields[2]: timing(fields)[0] for fields in matched if fields[0] == "register"}
            own = {fields[2]: timing(fields)[0] for fields in signoff if fields[0] == "register"}
            groups = {}
            for (scope, name), (group, arrival) in flat_registers.items():
                if scope != instance:
                    continue
                if name not in alone or name not in own:
                    fail(f"{instance}/{name} is in flat timing but not in {master} alone at {corner}")
                groups.setdefault(group, []).append((name, arrival))
                register_rows.append([corner, instance, group, name, f"{own[name]:.2f}", f"{alone[name]:.2f}",
                                      f"{view:.2f}", f"{pin_arrival:.2f}", f"{arrival - pin_arrival:.2f}"])
            if not groups:
                fail(f"no port register of {instance} in flat timing at {corner}")
            for group, members in sorted(groups.items()):
                names = [name for name, _ in members]
                flat_latency = [arrival - pin_arrival for _, arrival in members]
                summary.append({
                    "corner": corner, "instance": instance, "group": group, "count": len(members),
                    "signoff": statistics.mean(own[name] for name in names),
                    "alone": statistics.mean(alone[name] for name in names),
                    "view": view, "pin": pin_arrival, "slew": pin_slew,
                    "flat": statistics.mean(flat_latency),
                    "flat_low": min(flat_latency), "flat_high": max(flat_latency),
                })

        drivers = {fields[1]: timing(fields)[0] for fields in top if fields[0] == "driver"}
        flat_drivers = {fields[1]: timing(fields)[0] for fields in flat if fields[0] == "driver"}
        for instance, master in INSTANCES.items():
            if instance not in drivers or instance not in flat_drivers:
                fail(f"no clock driver of {instance} at {corner}")
            roots = [timing(fields)[0] for fields in flat if fields[0] == "root" and fields[1] == instance]
            matched = read_session(arguments.sessions / f"alone_{instance}_{corner}.tsv")
            alone_roots = [timing(fields)[0] for fields in matched if fields[0] == "root"]
            if not roots or not alone_roots:
                fail(f"no clock root load of {instance} at {corner}")
            edges.append({
                "corner": corner, "instance": instance, "top_driver": drivers[instance],
                "flat_driver": flat_drivers[instance], "pin": pins[instance][0],
                "flat_root": statistics.mean(roots), "alone_root": statistics.mean(alone_roots),
            })

    with arguments.registers.open("w") as handle:
        handle.write("corner\tinstance\tgroup\tregister\tsignoff\talone\tview\tpin\tflat\n")
        for row in register_rows:
            handle.write("\t".join(row) + "\n")

    print("Latency from the partition's clock pin to its port registers, ps (mean of each group)")
    print(f"{'corner':6} {'instance':8} {'group':16} {'n':>4} {'pin':>7} {'slew':>5} {'sign-off':>9} "
          f"{'alone':>7} {'view':>7} {'flat':>7} {'flat range':>15} {'view-flat':>9}")
    for row in summary:
        print(f"{row['corner']:6} {row['instance']:8} {row['group']:16} {row['count']:4d} {row['pin']:7.1f} "
              f"{row['slew']:5.1f} {row['signoff']:9.1f} {row['alone']:7.1f} {row['view']:7.1f} {row['flat']:7.1f} "
              f"{row['flat_low']:7.1f}..{row['flat_high']:<6.1f} {row['view'] - row['flat']:9.1f}")

    print()
    print("Mean over every port register of an instance, ps")
    print(f"{'corner':6} {'instance':8} {'n':>5} {'sign-off':>9} {'alone':>7} {'view':>7} {'flat':>7} {'view-flat':>9}")
    totals = {}
    for row in register_rows:
        totals.setdefault((row[0], row[1]), []).append(row)
    for (corner, instance), rows in totals.items():
        flat = statistics.mean(float(row[8]) for row in rows)
        view = float(rows[0][6])
        print(f"{corner:6} {instance:8} {len(rows):5d} {statistics.mean(float(row[4]) for row in rows):9.1f} "
              f"{statistics.mean(float(row[5]) for row in rows):7.1f} {view:7.1f} {flat:7.1f} {view - flat:9.2f}")

    print()
    print("Arrival at the partition's clock pin and at the first cells inside it, ps")
    print(f"{'corner':6} {'instance':8} {'top driver':>10} {'flat driver':>11} {'top pin':>8} "
          f"{'pin+alone root':>14} {'flat root':>9}")
    for row in edges:
        print(f"{row['corner']:6} {row['instance']:8} {row['top_driver']:10.1f} {row['flat_driver']:11.1f} "
              f"{row['pin']:8.1f} {row['pin'] + row['alone_root']:14.1f} {row['flat_root']:9.1f}")


if __name__ == "__main__":
    main()
