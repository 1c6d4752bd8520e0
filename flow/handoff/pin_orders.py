#!/usr/bin/env python3
"""Pin order of every level's edges, read from its routed DEF."""

import argparse
import csv
import os
import re
import sys
from collections import OrderedDict

# Interfaces by port name, first match wins
COMMON = [
    (r"clk_\w+", "clocks"),
    (r"rst_n|rst_core_n|rst_ahb_n", "resets"),
    (r"scan_\w+", "scan"),
    (r"upd_\w+", "upd"),
    (r"evt_\w+", "evt"),
]
INTERFACES = {
    "usid_pipe": [
        (r"hdr_\w+", "hdr"),
        (r"ecmp_(key|key_valid|range_valid|base|count)", "ecmp_key"),
        (r"ecmp_(member|member_valid|status)", "ecmp_member"),
        (r"res_\w+", "res"),
    ],
    "usid_ecmp": [
        (r"hop(\d)_(key|key_valid|range_valid|base|count)", r"hop\1_key"),
        (r"hop(\d)_(member|member_valid|status)", r"hop\1_member"),
        (r"in(\d)_\w+", r"in\1"),
        (r"res(\d)_\w+", r"res\1"),
    ],
    "usid_top": [
        (r"hdr(\d)_\w+", r"hdr\1"),
        (r"bubble_\w+", "bubble"),
        (r"res(\d)_\w+", r"res\1"),
        (r"ahb_\w+", "ahb"),
        (r"irq", "irq"),
    ],
}
EDGE_ORDER = "NESW"


class PinError(Exception):
    pass


def interface_of(level, pin):
    base = pin.split("[")[0]
    for pattern, name in COMMON + INTERFACES[level]:
        match = re.fullmatch(pattern, base)
        if match:
            return match.expand(name)
    raise PinError(f"{level}: the pin {pin} belongs to no known interface")


def transform(orient, dx, dy):
    """Offset of a shape inside a pin, turned by the pin's orientation."""
    turns = {"N": (dx, dy), "W": (-dy, dx), "S": (-dx, -dy), "E": (dy, -dx),
             "FN": (-dx, dy), "FW": (dy, dx), "FS": (dx, -dy), "FE": (-dy, -dx)}
    if orient not in turns:
        raise PinError(f"unknown orientation {orient}")
    return turns[orient]


def read_pins(path):
    """Die area, units and the signal pins of a DEF, each with its first shape."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise PinError(f"{path}: no units, die area or pins section")
    scale = float(units.group(1))
    box = [int(value) for value in die.groups()]
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        raise PinError(f"{path}: {len(entries)} pins read of the {section.group(1)} declared")
    pins = []
    for entry in entries:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not direction or not layer or not place:
            raise PinError(f"{path}: the pin {name} has no direction, shape or place")
        x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
        dx, dy = transform(place.group(3), (x1 + x2) / 2, (y1 + y2) / 2)
        pins.append({"pin": name.replace("\\", ""), "direction": direction.group(1).lower(),
                     "layer": layer.group(1), "x": int(place.group(1)) + dx, "y": int(place.group(2)) + dy})
    return scale, box, pins


def edge_of(box, x, y):
    x0, y0, x1, y1 = box
    distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
    edge = min(distances, key=distances.get)
    return edge, (x - x0 if edge in "NS" else y - y0)


def pin_order(level, path):
    scale, box, pins = read_pins(path)
    rows = []
    for pin in pins:
        edge, along = edge_of(box, pin["x"], pin["y"])
        rows.append({"pin": pin["pin"], "interface": interface_of(level, pin["pin"]),
                     "direction": pin["direction"], "edge": edge, "layer": pin["layer"],
                     "offset_um": along / scale})
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row["offset_um"], row["pin"]))
    size = ((box[2] - box[0]) / scale, (box[3] - box[1]) / scale)
    return size, rows


def summary(rows):
    groups = OrderedDict()
    for row in rows:
        groups.setdefault((row["interface"], row["edge"], row["layer"]), []).append(row["offset_um"])
    found = [(interface, edge, layer, len(offsets), min(offsets), max(offsets))
             for (interface, edge, layer), offsets in groups.items()]
    return sorted(found, key=lambda row: (EDGE_ORDER.index(row[1]), row[4], row[0]))


def write_csv(path, rows):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "interface", "direction", "edge", "layer", "offset_um"])
        for row in rows:
            writer.writerow([row["pin"], row["interface"], row["direction"], row["edge"], row["layer"],
                             f"{row['offset_um']:.3f}"])


def write_rst(path, levels):
    lines = [
        ".. Generated by flow/handoff/pin_orders.py from the routed DEFs (make pin-orders). Do not edit.",
        "",
        "Pin orders",
        "==========",
        "",
        "The pins of each level are grouped here by interface, with the edge and layer that they sit",
        "on and the span that they take along that edge, edge by edge in the order of the pins.",
        "Offsets are in um from the west end of the north and south edges and from the south end of",
        "the east and west edges. The full order, pin by pin, is in each level's pin_order.csv in the",
        "hand-off. Supply pins are left out.",
        "",
    ]
    for level, source, size, rows in levels:
        title = f"``{level}``"
        lines += [title, "-" * len(title), "",
                  f"Die {size[0]:.3f} x {size[1]:.3f} um, {len(rows)} signal pins, from {source}.", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - Interface", "     - Edge", "     - Layer", "     - Pins", "     - Offset, um"]
        for interface, edge, layer, count, low, high in summary(rows):
            span = f"{low:.3f}" if count == 1 else f"{low:.3f} to {high:.3f}"
            lines += [f"   * - {interface}", f"     - {edge}", f"     - {layer}", f"     - {count}", f"     - {span}"]
        lines.append("")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rst", help="summary page to write")
    parser.add_argument("--out", required=True, help="folder for LEVEL/pin_order.csv")
    parser.add_argument("defs", nargs="+", metavar="LEVEL=DEF")
    args = parser.parse_args()
    levels = []
    try:
        for item in args.defs:
            level, _, path = item.partition("=")
            if level not in INTERFACES or not path:
                raise PinError(f"'{item}' is not LEVEL=DEF for a known level")
            if not os.path.isfile(path):
                raise PinError(f"missing {path}")
            size, rows = pin_order(level, path)
            write_csv(os.path.join(args.out, level, "pin_order.csv"), rows)
            levels.append((level, os.path.relpath(path), size, rows))
            edges = ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in EDGE_ORDER)
            print(f"pin orders {level}: {len(rows)} pins ({edges})")
    except PinError as error:
        print(f"pin orders FAIL: {error}")
        return 1
    if args.rst:
        write_rst(args.rst, levels)
    return 0


if __name__ == "__main__":
    sys.exit(main())
