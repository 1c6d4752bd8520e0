#!/usr/bin/env python3
"""Functional ECO plan: the registers whose next state differs between two synthesized netlists,
their cones in the routed netlist, and the new cones to copy in."""

import argparse
import gzip
import json
import random
import re
import sys

WORDS = 64 * 64  # random patterns, as one integer per signal


# Liberty: pin directions and output functions

def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = group_body(text, match.end() - 1)
        info = {"inputs": [], "outputs": {}, "sequential": False}
        if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[\(:]", body):
            info["sequential"] = True
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin.end() - 1)
            own = strip_groups(pin_body)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
            if not direction:
                continue
            if direction.group(1) == "input":
                info["inputs"].append(pin.group(1))
            elif direction.group(1) == "output":
                info["outputs"][pin.group(1)] = function.group(1) if function else None
        for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            bus_body = group_body(body, bus.end() - 1)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
            kind = "inputs" if direction and direction.group(1) == "input" else "outputs"
            if kind == "inputs":
                info["inputs"].append(bus.group(1))
            else:
                info["outputs"][bus.group(1)] = None
        cells.setdefault(name, info)


BRACES = re.compile(r"[{}]")


def group_body(text, brace):
    depth = 0
    for match in BRACES.finditer(text, brace):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[brace + 1:match.start()]
    raise ValueError("unbalanced group")


def strip_groups(body):
    out = []
    depth = 0
    last = 0
    for match in BRACES.finditer(body):
        if depth == 0:
            out.append(body[last:match.start()])
        depth += 1 if match.group() == "{" else -1
        last = match.end()
    if depth == 0:
        out.append(body[last:])
    return "".join(out)


# Boolean functions of Liberty, evaluated on integers of WORDS bits

def evaluate(function, values, mask):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!()*+^&|']|\S", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def expression():
        value = term()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = term()
            value = value ^ other if operator == "^" else value | other
        return value

    def term():
        value = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= factor()
        return value

    def factor():
        token = take()
        if token == "!":
            value = mask ^ factor()
        elif token == "(":
            value = expression()
            take()
        elif token in ("1",):
            value = mask
        elif token in ("0",):
            value = 0
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = mask ^ value
        return value

    result = expression()
    if position[0] != len(tokens):
        raise ValueError(f"unparsed function {function!r}")
    return result


# Gate-level Verilog of one module: instances with named pin connections

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for declaration in re.finditer(r"\b(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
        names = [name.strip() for name in declaration.group(5).split(",")]
        for name in names:
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = declaration.group(1)
            else:
                ports[name] = declaration.group(1)
    instances = {}
    statement = re.compile(r"([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\((.*?)\)\s*;", re.S)
    for match in statement.finditer(body):
        master, name, connections = match.group(1), match.group(2), match.group(3)
        if master in ("input", "output", "inout", "wire", "assign", "reg", "module"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", connections, re.S):
            pins[pin.group(1)] = pin.group(2)
        instances[name] = {"master": master, "pins": pins}
    return {"ports": ports, "instances": instances}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].split()[0]
    return text


def bus_bits(text):
    """Nets of a bus connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in split_concat(text[1:-1])]
    return [net_name(text)]


def split_concat(text):
    parts = []
    for part in text.split(","):
        if part.strip():
            parts.append(part.strip())
    return parts


class Design:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.instances = {name: instance for name, instance in netlist["instances"].items()
                          if instance["master"] in cells or instance["pins"]}
        self.ports = netlist["ports"]
        self.driver = {}
        self.loads = {}
        for name, instance in self.instances.items():
            info = cells.get(instance["master"])
            if info is None:
                # fill, taps and other cells without function carry only the rails
                if instance["pins"]:
                    raise SystemExit(f"no Liberty cell for {instance['master']} ({name})")
                continue
            for pin, connection in instance["pins"].items():
                nets = bus_bits(connection)
                pins = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
                for pin_name, net in zip(pins, nets):
                    if net.startswith("1'b") or not net:
                        continue
                    base = pin_name.split("[")[0]
                    if pin_name in info["outputs"] or base in info["outputs"]:
                        self.driver[net] = (name, pin_name)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))

    def combinational(self, name):
        info = self.cells[self.instances[name]["master"]]
        return not info["sequential"] and info["outputs"] and all(f is not None for f in info["outputs"].values())

    def registers(self):
        return sorted(name for name, instance in self.instances.items()
                      if self.cells[instance["master"]]["sequential"] and "D" in instance["pins"])

    def pin_net(self, name, pin):
        connection = self.instances[name]["pins"].get(pin)
        return net_name(connection) if connection is not None else None

    def cone(self, net):
        """Combinational cells behind a net, and its boundary: (cell, pin) of registers and
        macros, port names and constants."""
        cells = set()
        boundary = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("1'b"):
                boundary.add(("const", current))
                continue
            source = self.driver.get(current)
            if source is None:
                boundary.add(("port", current))
                continue
            name, pin = source
            if not self.combinational(name):
                boundary.add((name, pin))
                continue
            cells.add(name)
            info = self.cells[self.instances[name]["master"]]
            for input_pin in info["inputs"]:
                connection = self.instances[name]["pins"].get(input_pin)
                if connection is None:
                    continue
                stack.append(net_name(connection))
        return cells, boundary

    def simulate(self, net, stimulus, memo):
        if net in memo:
            return memo[net]
        mask = (1 << WORDS) - 1
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return mask
        source = self.driver.get(net)
        if source is None:
            value = stimulus(("port", net))
        elif not self.combinational(source[0]):
            value = stimulus(source)
        else:
            name, pin = source
            instance = self.instances[name]
            info = self.cells[instance["master"]]
            values = {}
            for input_pin in info["inputs"]:
                connection = instance["pins"].get(input_pin)
                values[input_pin] = 0 if connection is None else self.simulate(net_name(connection), stimulus, memo)
            value = evaluate(info["outputs"][pin], values, mask)
        memo[net] = value
        return value


def stimulus_source(seed):
    """Random patterns in five bands of WORDS / 5: even odds, and ones at 1/8, 7/8, 1/32 and
    31/32, so that wide words such as a counter near its top are all ones or all zeros often."""
    cache = {}
    band = WORDS // 5
    masks = [((1 << band) - 1) << (band * index) for index in range(4)]
    masks.append(((1 << WORDS) - 1) ^ sum(masks))

    def stimulus(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key[0]}:{key[1]}")
            words = [generator.getrandbits(WORDS) for _ in range(5)]
            all_three = words[0] & words[1] & words[2]
            any_three = words[0] | words[1] | words[2]
            all_five = all_three & words[3] & words[4]
            any_five = any_three | words[3] | words[4]
            cache[key] = ((words[0] & masks[0]) | (all_three & masks[1]) | (any_three & masks[2])
                          | (all_five & masks[3]) | (any_five & masks[4]))
        return cache[key]
    return stimulus


def boundary_key(design, key):
    """A boundary in terms that both netlists share: a register's or macro's pin, or a port."""
    return key


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--released", required=True, help="release's synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched RTL's synthesized netlist")
    parser.add_argument("--routed", required=True, help="release's routed netlist")
    parser.add_argument("--plan", required=True, help="the plan, as JSON")
    parser.add_argument("--tcl", required=True, help="the plan, as Tcl lists for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--frozen", help="the sign-off's [frozen] table, as TOML")
    parser.add_argument("--frozen-start", help="the start that the [frozen] table names")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    released = Design(read_netlist(arguments.released), cells)
    patched = Design(read_netlist(arguments.patched), cells)
    routed = Design(read_netlist(arguments.routed), cells)
    lines = []
    failures = []

    # Registers whose next state moved, by random simulation of each D cone
    common = sorted(set(released.registers()) & set(patched.registers()))
    only_released = sorted(set(released.registers()) - set(patched.registers()))
    only_patched = sorted(set(patched.registers()) - set(released.registers()))
    if only_released or only_patched:
        failures.append(f"registers differ by name: {len(only_released)} only in the release, "
                        f"{len(only_patched)} only in the patched netlist")
    missing = [name for name in common if name not in routed.instances]
    if missing:
        failures.append(f"{len(missing)} registers are not in the routed netlist, first {missing[0]}")
    stimulus = stimulus_source(1)
    memo_released, memo_patched, memo_routed = {}, {}, {}
    changed = []
    for name in common:
        old = released.simulate(released.pin_net(name, "D"), stimulus, memo_released)
        new = patched.simulate(patched.pin_net(name, "D"), stimulus, memo_patched)
        if old != new:
            changed.append(name)
    lines.append(f"registers compared {len(common)}, next state changed {len(changed)}")

    # The routed cones compute the release's function
    for name in changed:
        old = released.simulate(released.pin_net(name, "D"), stimulus, memo_released)
        now = routed.simulate(routed.pin_net(name, "D"), stimulus, memo_routed)
        if old != now:
            failures.append(f"routed cone of {name} differs from the release's synthesized one")

    # Cells to remove: the routed cones' cells that feed nothing but these cones
    targets = {(name, "D") for name in changed}
    union = set()
    for name in changed:
        union |= routed.cone(routed.pin_net(name, "D"))[0]
    removable = set(union)
    moving = True
    while moving:
        moving = False
        for cell in sorted(removable):
            instance = routed.instances[cell]
            info = cells[instance["master"]]
            for pin in info["outputs"]:
                net = routed.pin_net(cell, pin)
                for load in routed.loads.get(net, []):
                    if load[0] not in removable and load not in targets:
                        removable.discard(cell)
                        moving = True
                        break
                if cell not in removable:
                    break
    kept = union - removable

    # Cells to add: the patched cones, with their boundary mapped onto the routed nets
    new_cells = set()
    new_boundary = set()
    for name in changed:
        cone_cells, boundary = patched.cone(patched.pin_net(name, "D"))
        new_cells |= cone_cells
        new_boundary |= boundary
    boundary_nets = {}
    for key in sorted(new_boundary):
        kind, pin = key
        if kind == "const":
            boundary_nets[pin] = pin
            continue
        if kind == "port":
            if pin not in routed.ports:
                failures.append(f"port {pin} of the patched cones is not a routed port")
            boundary_nets[pin] = pin
            continue
        if kind not in routed.instances:
            failures.append(f"boundary {kind}/{pin} is not in the routed netlist")
            continue
        net = routed.pin_net(kind, pin)
        if net is None:
            failures.append(f"boundary {kind}/{pin} has no routed net")
            continue
        boundary_nets[patched.pin_net(kind, pin)] = net

    # Net names of the copy
    plan_cells = []
    internal = {}
    roots = {}

    def mapped(net):
        if net in boundary_nets:
            return boundary_nets[net]
        if net not in internal:
            internal[net] = f"{arguments.prefix}net_{len(internal)}"
        return internal[net]

    for index, cell in enumerate(sorted(new_cells, key=natural)):
        instance = patched.instances[cell]
        info = cells[instance["master"]]
        connections = {}
        for pin, connection in instance["pins"].items():
            net = net_name(connection)
            if pin in info["outputs"]:
                # outputs that feed nothing in the cones stay open
                loads = [load for load in patched.loads.get(net, []) if load[0] in new_cells
                         or (load[0] in changed and load[1] == "D")]
                if not loads:
                    continue
            connections[pin] = mapped(net)
        plan_cells.append({"name": f"{arguments.prefix}{index}", "master": instance["master"],
                           "from": cell, "pins": connections})
    for name in changed:
        roots[name] = mapped(patched.pin_net(name, "D"))

    # Cone nets check: the plan's copy computes the patched function on the routed boundary
    copy = {"instances": {}, "ports": routed.ports}
    for cell in plan_cells:
        copy["instances"][cell["name"]] = {"master": cell["master"], "pins": dict(cell["pins"])}
    for name in changed:
        pins = dict(routed.instances[name]["pins"])
        pins["D"] = roots[name]
        copy["instances"][name] = {"master": routed.instances[name]["master"], "pins": pins}
    for cell, instance in routed.instances.items():
        if cell not in copy["instances"]:
            copy["instances"][cell] = instance
    copied = Design(copy, cells)
    memo_copy = {}
    for name in changed:
        new = patched.simulate(patched.pin_net(name, "D"), stimulus, memo_patched)
        now = copied.simulate(roots[name], stimulus, memo_copy)
        if new != now:
            failures.append(f"copied cone of {name} differs from the patched one")

    # Nets whose pins change
    touched = set(roots.values()) - set(boundary_nets.values())
    for name in changed:
        touched.add(routed.pin_net(name, "D"))
    for cell in removable:
        for pin, connection in routed.instances[cell]["pins"].items():
            touched.add(net_name(connection))
    touched |= set(boundary_nets.values())
    touched = {net for net in touched if not net.startswith("1'b")}
    removed_nets = set()
    for cell in removable:
        for pin in cells[routed.instances[cell]["master"]]["outputs"]:
            net = routed.pin_net(cell, pin)
            if net is not None:
                removed_nets.add(net)

    released_cells, patched_cells = set(), set()
    for name in changed:
        released_cells |= released.cone(released.pin_net(name, "D"))[0]
        patched_cells |= patched.cone(patched.pin_net(name, "D"))[0]
    lines.append(f"synthesized cones: release {len(released_cells)} cells, patched {len(patched_cells)} cells")
    lines.append(f"routed cones: {len(union)} cells, {len(removable)} to remove, "
                 f"{len(kept)} kept because they also feed other logic")
    lines.append(f"cells to add {len(plan_cells)}")
    lines.append(f"nets: {len(internal)} new, {len(removed_nets)} removed with their drivers, "
                 f"{len(touched)} whose pins change")
    groups = {}
    for name in changed:
        group = re.sub(r"\[\d+\]", "", name.split("$")[0])
        bit = re.search(r"\[(\d+)\]", name)
        groups.setdefault(group, []).append(int(bit.group(1)) if bit else -1)
    for group, bits in sorted(groups.items()):
        lines.append(f"changed {group}: {len(bits)} bits, {compact(sorted(bits))}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("cones FAIL" if failures else "cones PASS")

    plan = {"changed": changed, "remove": sorted(removable, key=natural), "kept": sorted(kept, key=natural),
            "add": plan_cells, "roots": roots, "touched_nets": sorted(touched, key=natural),
            "removed_nets": sorted(removed_nets, key=natural)}
    with open(arguments.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by flow/eco/cones.py from the release's and the patched netlists\n")
        handle.write(f"set eco_remove {tcl_list(plan['remove'])}\n")
        handle.write(f"set eco_removed_nets {tcl_list(plan['removed_nets'])}\n")
        handle.write(f"set eco_touched_nets {tcl_list(plan['touched_nets'])}\n")
        handle.write("set eco_add {\n")
        for cell in plan_cells:
            pins = tcl_list([item for pin, net in sorted(cell["pins"].items()) for item in (pin, net)])
            handle.write(f"  {{{cell['name']} {cell['master']} {pins}}}\n")
        handle.write("}\n")
        handle.write(f"set eco_roots {tcl_list([item for name in changed for item in (name, roots[name])])}\n")
    if arguments.frozen:
        with open(arguments.frozen, "w") as handle:
            handle.write("# Generated by flow/eco/cones.py: the release's cells that the ECO removes\n")
            handle.write("[frozen]\n")
            handle.write(f'start = "{arguments.frozen_start}"\n')
            handle.write('keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]\n')
            handle.write("reason = \"the next-state cones of the changed registers, which the patched cones replace\"\n")
            handle.write("except = [\n")
            for name in plan["remove"]:
                handle.write(f'  "{name}",\n')
            handle.write("]\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def tcl_list(items):
    for item in items:
        if re.search(r"[{}\\\s]", item):
            raise ValueError(f"name unfit for a Tcl list: {item!r}")
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def compact(bits):
    ranges = []
    for bit in bits:
        if ranges and bit == ranges[-1][1] + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in ranges)


if __name__ == "__main__":
    sys.exit(main())
