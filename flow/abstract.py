#!/usr/bin/env python3
"""Abstract of a routed partition for the top's router.

Reads two LEF abstracts of the same layout: one whose obstructions are grown to
merge (compact) and one with every shape exact. Writes the compact abstract,
with two changes at each signal pin:

- the pin takes in, on its own layer, all the metal that touches it and what
  touches that in turn (touching metal is one net), so that it ends where its
  own wire ends;
- in a window around the pin so extended, on the pin's layer, the obstructions
  are the exact shapes, so that no grown shape abuts or swallows the pin.

Everywhere else the grown shapes stand, so the top's router keeps out of the
partition except on the open parts of the layers above its metal.

    abstract.py COMPACT.lef EXACT.lef OUT.lef [WINDOW_UM]
"""

import re
import sys

EPS = 1e-6
BUCKET = 5.0


def parse_rects(lines):
    """RECTs by layer from the lines of a PORT or OBS section."""
    layer = None
    rects = []
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, tuple(float(v) for v in words[1:5])))
    return rects


def read_lef(path):
    text = open(path).read()
    size = re.search(r"\n  SIZE (\S+) BY (\S+) ;", text)
    if size is None or "\n  OBS\n" not in text:
        sys.exit("abstract: %s has no SIZE or no OBS section" % path)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        body = match.group(2)
        use = re.search(r"USE (\S+) ;", body)
        pins[match.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "rects": parse_rects(body.splitlines()),
            "span": match.span(),
        }
    obs_start = text.index("\n  OBS\n")
    obs_end = text.index("\n  END\n", obs_start)
    obstructions = parse_rects(text[obs_start:obs_end].splitlines())
    return text, width, height, pins, obstructions, (obs_start, obs_end)


def touches(a, b):
    return a[0] <= b[2] + EPS and b[0] <= a[2] + EPS and a[1] <= b[3] + EPS and b[1] <= a[3] + EPS


def clip(rect, box):
    xl, yl = max(rect[0], box[0]), max(rect[1], box[1])
    xh, yh = min(rect[2], box[2]), min(rect[3], box[3])
    if xh - xl > EPS and yh - yl > EPS:
        return (xl, yl, xh, yh)
    return None


def minus(rect, box):
    """The parts of rect outside box, as up to four rectangles."""
    inner = clip(rect, box)
    if inner is None:
        return [rect]
    xl, yl, xh, yh = rect
    parts = [
        (xl, yl, xh, inner[1]),
        (xl, inner[3], xh, yh),
        (xl, inner[1], inner[0], inner[3]),
        (inner[2], inner[1], xh, inner[3]),
    ]
    return [p for p in parts if p[2] - p[0] > EPS and p[3] - p[1] > EPS]


def buckets(rect):
    for i in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
        for j in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
            yield (i, j)


def index(rects):
    table = {}
    for k, rect in enumerate(rects):
        for key in buckets(rect):
            table.setdefault(key, []).append(k)
    return table


def near(table, rect):
    found = set()
    for key in buckets(rect):
        found.update(table.get(key, ()))
    return sorted(found)


def fmt(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def rect_line(rect, indent):
    return indent + "RECT  " + " ".join(fmt(v) for v in rect) + " ;"


def main():
    compact_path, exact_path, out_path = sys.argv[1:4]
    grow = float(sys.argv[4]) if len(sys.argv) > 4 else 0.15
    text, width, height, pins, compact_obs, obs_span = read_lef(compact_path)
    _, exact_width, exact_height, _, exact_obs, _ = read_lef(exact_path)
    if abs(width - exact_width) > EPS or abs(height - exact_height) > EPS:
        sys.exit("abstract: the two abstracts differ in size")

    # Exact shapes by layer, with a spatial index
    exact_shapes = {}
    for layer, rect in exact_obs:
        exact_shapes.setdefault(layer, []).append(rect)
    exact_index = {layer: index(shapes) for layer, shapes in exact_shapes.items()}
    absorbed = {layer: set() for layer in exact_shapes}

    # Each signal pin takes the shapes that touch it, and what touches those
    new_ports = {}
    windows = {}
    reach = 0.0
    for name in sorted(pins, key=lambda n: pins[n]["span"][0]):
        pin = pins[name]
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        rects = list(pin["rects"])
        taken = []
        queue = list(rects)
        while queue:
            layer, rect = queue.pop()
            shapes = exact_shapes.get(layer, [])
            for k in near(exact_index.get(layer, {}), rect):
                if k in absorbed[layer] or not touches(shapes[k], rect):
                    continue
                absorbed[layer].add(k)
                taken.append((layer, shapes[k]))
                queue.append((layer, shapes[k]))
        for _, shape in taken:
            reach = max(reach, min(shape[2], width - shape[0], shape[3], height - shape[1]))
        # One rectangle where the pin and its wire line up, else the pieces side by side
        merged = []
        for layer, rect in rects + taken:
            for k, (other_layer, other) in enumerate(merged):
                if other_layer != layer or not touches(rect, other):
                    continue
                same_x = abs(rect[0] - other[0]) < EPS and abs(rect[2] - other[2]) < EPS
                same_y = abs(rect[1] - other[1]) < EPS and abs(rect[3] - other[3]) < EPS
                if same_x or same_y:
                    merged[k] = (layer, (min(rect[0], other[0]), min(rect[1], other[1]),
                                         max(rect[2], other[2]), max(rect[3], other[3])))
                    break
            else:
                merged.append((layer, rect))
        if taken:
            new_ports[name] = merged
        for layer, rect in merged:
            window = (max(0.0, rect[0] - grow), max(0.0, rect[1] - grow),
                      min(width, rect[2] + grow), min(height, rect[3] + grow))
            windows.setdefault(layer, []).append(window)

    # Obstructions: grown shapes outside the pins' windows, exact shapes inside them
    obstructions = {}
    order = []
    for layer, rect in compact_obs:
        if layer not in obstructions:
            obstructions[layer] = []
            order.append(layer)
        pieces = [rect]
        layer_windows = windows.get(layer, [])
        window_index = index(layer_windows) if layer_windows else {}
        for k in near(window_index, rect):
            pieces = [part for piece in pieces for part in minus(piece, layer_windows[k])]
        obstructions[layer].extend(pieces)
    exact_kept = 0
    for layer, layer_windows in windows.items():
        if layer not in obstructions:
            obstructions[layer] = []
            order.append(layer)
        shapes = exact_shapes.get(layer, [])
        table = exact_index.get(layer, {})
        for window in layer_windows:
            for k in near(table, window):
                if k in absorbed[layer]:
                    continue
                piece = clip(shapes[k], window)
                if piece is not None:
                    obstructions[layer].append(piece)
                    exact_kept += 1

    # Write: pins replaced where extended, OBS rewritten
    out = []
    position = 0
    for name, pin in sorted(pins.items(), key=lambda item: item[1]["span"][0]):
        if name not in new_ports:
            continue
        start, end = pin["span"]
        out.append(text[position:start])
        body = text[start:end]
        head = body[: body.index("\n    PORT\n") + len("\n    PORT\n")]
        port = []
        last_layer = None
        for layer, rect in new_ports[name]:
            if layer != last_layer:
                port.append("      LAYER %s ;" % layer)
                last_layer = layer
            port.append(rect_line(rect, "        "))
        out.append(head + "\n".join(port) + "\n    END\n  END %s" % name)
        position = end
    obs_start, obs_end = obs_span
    out.append(text[position:obs_start])
    obs = ["\n  OBS"]
    for layer in order:
        if obstructions[layer]:
            obs.append("    LAYER %s ;" % layer)
            obs.extend(rect_line(rect, "     ") for rect in obstructions[layer])
    out.append("\n".join(obs))
    out.append(text[obs_end:])
    header = "# Written by flow/abstract.py from two abstracts of the routed layout\n"
    open(out_path, "w").write(header + "".join(out))
    count = sum(len(v) for v in obstructions.values())
    print("abstract: %d of %d signal pins extended over their own metal, up to %.2f um from the edge, "
          "%d exact shapes in windows of %.2f um around the pins, %d obstruction shapes"
          % (len(new_ports), sum(1 for p in pins.values() if p["use"] in ("SIGNAL", "CLOCK")),
             reach, exact_kept, grow, count))


if __name__ == "__main__":
    main()
