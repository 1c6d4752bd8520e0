#!/usr/bin/env python3
"""Port budgets of every level and the split of every path across a partition edge."""

import argparse
import csv
import fnmatch
import os
import re
import subprocess
import sys
import textwrap

LEVELS = ("usid_pipe", "usid_ecmp", "usid_top")
MODES = ("func", "shift")
SHORT = {"usid_pipe": "pipe", "usid_ecmp": "ECMP", "usid_top": "top"}
HERE = os.path.dirname(os.path.abspath(__file__))


class BudgetError(Exception):
    pass


def read_constraints(path, mode):
    """Clocks, uncertainties, port delays and bounds that the file sets in one mode."""
    run = subprocess.run(["tclsh", os.path.join(HERE, "sdc_calls.tcl"), path, mode],
                         capture_output=True, text=True)
    if run.returncode != 0:
        raise BudgetError(f"{path} ({mode}) could not be read: {run.stderr.strip().splitlines()[0]}")
    found = {"clocks": {}, "setup_uncertainty": {}, "delays": [], "bounds": []}
    for line in run.stdout.splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "clock":
            found["clocks"][fields[1]] = float(fields[2])
        elif kind == "uncertainty":
            if fields[2] in ("setup", "both"):
                found["setup_uncertainty"][fields[1]] = float(fields[3])
        elif kind == "delay":
            direction, clock, reference, side, value, line_number, ports = fields[1:8]
            if reference != "mean":
                raise BudgetError(f"{path}:{line_number}: a port delay that does not count from the mean arrival")
            found["delays"].append({"direction": direction, "clock": clock, "side": side,
                                    "value": float(value), "line": int(line_number), "ports": ports.split()})
        elif kind == "max_delay":
            found["bounds"].append({"value": float(fields[1]), "line": int(fields[2]), "ports": fields[3].split()})
        else:
            raise BudgetError(f"{path}: unread line from the reader: {line}")
    return found


def comment_above(lines, number):
    """The comment paragraph over a line, skipping the code lines between."""
    index = number - 2
    while index >= 0 and lines[index].strip() and not lines[index].strip().startswith("#"):
        index -= 1
    block = []
    while index >= 0 and lines[index].strip().startswith("#"):
        block.insert(0, lines[index].strip().lstrip("#").strip())
        index -= 1
    return " ".join(block)


def split_of(comment, level):
    """Named shares in a comment such as 'parser 580, wire 60, pipe 222'."""
    if ":" not in comment:
        return {}
    text = comment.split(":", 1)[1].split(". ")[0]
    shares = {}
    for piece in re.split(r",| and ", text):
        piece = piece.strip()
        if match := re.match(r"(?:the )?(\d+) ps margin", piece):
            shares["margin"] = float(match.group(1))
        elif match := re.match(r"(\d+) here\b", piece):
            shares[SHORT[level]] = float(match.group(1))
        elif match := re.match(r"(?:the )?([A-Za-z][A-Za-z ]*?) (\d+)\b", piece):
            shares[match.group(1)] = float(match.group(2))
    return shares


def compress(ports):
    """Bits of one bus run together as name[high:low]."""
    buses = {}
    order = []
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        if name not in buses:
            buses[name] = []
            order.append(name)
        buses[name].append(bit)
    words = []
    for name in order:
        bits = buses[name]
        if None in bits:
            words.append(name)
        elif bits == list(range(bits[0], bits[-1] + 1)) and len(bits) > 1:
            words.append(f"{name}[{bits[-1]}:{bits[0]}]")
        else:
            words.extend(f"{name}[{bit}]" for bit in bits)
    return " ".join(words)


def port_groups(paths):
    """One row per level, mode and port group, with -min and -max joined."""
    groups = []
    for level in LEVELS:
        path = paths[level]
        with open(path) as handle:
            lines = handle.read().splitlines()
        for mode in MODES:
            found = read_constraints(path, mode)
            rows = {}
            for delay in found["delays"]:
                key = (delay["direction"], delay["clock"], " ".join(delay["ports"]))
                row = rows.setdefault(key, {
                    "level": level, "mode": mode, "direction": delay["direction"], "clock": delay["clock"],
                    "ports": delay["ports"], "period": found["clocks"][delay["clock"]],
                    "uncertainty": found["setup_uncertainty"].get(delay["clock"], 0.0),
                    "comment": comment_above(lines, delay["line"]), "line": delay["line"]})
                if delay["side"] in row:
                    raise BudgetError(f"{path}:{delay['line']}: a second -{delay['side']} for {key[2]}")
                row[delay["side"]] = delay["value"]
            for key, row in rows.items():
                if "max" not in row or "min" not in row:
                    raise BudgetError(f"{path}:{row['line']}: {key[2]} lacks a -min or a -max delay")
                row["split"] = split_of(row["comment"], level)
                row["title"] = row["comment"].split(":")[0].split(". ")[0] if ":" in row["comment"] else ""
                groups.append(row)
            for bound in found["bounds"]:
                if all(name in found["clocks"] for name in bound["ports"]):
                    continue
                groups.append({
                    "level": level, "mode": mode, "direction": "input", "clock": "none",
                    "ports": bound["ports"], "max": bound["value"], "min": None, "period": None,
                    "uncertainty": 0.0, "comment": comment_above(lines, bound["line"]), "line": bound["line"],
                    "split": {}, "title": "asynchronous, bounded by set_max_delay"})
    return groups


def find_group(groups, level, port, direction, mode="func"):
    matches = [group for group in groups
               if group["level"] == level and group["mode"] == mode and group["direction"] == direction
               and any(fnmatch.fnmatchcase(port, pattern) for pattern in group["ports"])]
    if len(matches) != 1:
        raise BudgetError(f"{level} {direction} {port} ({mode}) is in {len(matches)} port groups")
    return matches[0]


def share(group):
    """A partition's own part of the period: the period less its port delay."""
    return group["period"] - group["max"]


def stated(group, name, value):
    """A share that the comment names must be the one that the constraint sets."""
    if name in group["split"] and abs(group["split"][name] - value) > 1e-6:
        raise BudgetError(f"{group['level']} line {group['line']}: the comment gives {name} "
                          f"{group['split'][name]:g} but the constraint leaves {value:g}")
    return value


def comment_share(group, name):
    if name not in group["split"]:
        raise BudgetError(f"{group['level']} line {group['line']}: the comment names no {name} share")
    return group["split"][name]


def crossings(groups):
    """Every path over a partition edge in func mode, as (label, parts, limit)."""
    found = []

    def add(label, parts, capture):
        limit = capture["period"] - capture["uncertainty"]
        found.append((label, parts, limit))

    # Headers, block pin to pipe S1
    top = find_group(groups, "usid_top", "hdr0_key[0]", "input")
    pipe = find_group(groups, "usid_pipe", "hdr_key[0]", "input")
    add("header pin to pipe S1", [
        ("parser (outside)", stated(pipe, "parser", top["max"])),
        ("top wire", comment_share(pipe, "wire")),
        ("pipe", stated(pipe, "pipe", share(pipe)))], pipe)

    # Hops between the pipes and the ECMP
    pipe = find_group(groups, "usid_pipe", "ecmp_key[0]", "output")
    ecmp = find_group(groups, "usid_ecmp", "hop0_key[0]", "input")
    add("pipe S2, S9 to ECMP S3, S10 (hop out)", [
        ("pipe", stated(pipe, "pipe", share(pipe))),
        ("top wire", comment_share(pipe, "wire")),
        ("ECMP", stated(pipe, "ECMP", stated(ecmp, "ECMP", share(ecmp))))], ecmp)
    ecmp = find_group(groups, "usid_ecmp", "hop0_member[0]", "output")
    pipe = find_group(groups, "usid_pipe", "ecmp_member[0]", "input")
    add("ECMP S14 to pipe S15 (hop back)", [
        ("ECMP", stated(ecmp, "ECMP", share(ecmp))),
        ("top wire", comment_share(ecmp, "wire")),
        ("pipe", stated(pipe, "pipe", stated(ecmp, "pipe", share(pipe))))], pipe)

    # Result, pipe S16 through the ECMP feedthrough to the block pin. The
    # ECMP's output delay holds the east column, the outside and the margin
    # that its comment keeps.
    pipe = find_group(groups, "usid_pipe", "res_dst[0]", "output")
    feed_in = find_group(groups, "usid_ecmp", "in0_dst[0]", "input")
    feed_out = find_group(groups, "usid_ecmp", "res0_dst[0]", "output")
    top = find_group(groups, "usid_top", "res0_dst[0]", "output")
    pipe_share = stated(feed_in, "pipe", stated(pipe, "pipe", share(pipe)))
    channel = stated(feed_in, "channel", feed_in["max"] - pipe_share)
    through = stated(feed_in, "ECMP", feed_out["period"] - feed_out["uncertainty"] - feed_in["max"] - feed_out["max"])
    margin = comment_share(feed_in, "margin")
    add("pipe S16 to result pin", [
        ("pipe", pipe_share),
        ("top wire (channel)", channel),
        ("ECMP feedthrough", through),
        ("top wire (east column)", feed_out["max"] - top["max"] - margin),
        ("outside", top["max"])], top)

    # Update bus, reset and events between the top's registers and each partition
    for level in ("usid_pipe", "usid_ecmp"):
        name = SHORT[level]
        for port, label in (("upd_valid", "update bus"), ("rst_n", "reset")):
            group = find_group(groups, level, port, "input")
            add(f"{label}, top register to {name} port register", [
                ("top", comment_share(group, "top")),
                ("top wire", comment_share(group, "wire")),
                (name, stated(group, name, share(group)))], group)
        event = "evt_protocol" if level == "usid_pipe" else "evt_member_corr[0]"
        group = find_group(groups, level, event, "output")
        add(f"{name} event register to top counter", [
            (name, stated(group, name, share(group))),
            ("top wire", comment_share(group, "wire")),
            ("top", comment_share(group, "top"))], group)
    return found


def number(value):
    return "" if value is None else f"{value:g}"


def write_csv(path, groups, paths):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["kind", "level", "mode", "ports", "direction", "clock", "min_ps", "max_ps",
                         "period_ps", "split", "sum_ps", "limit_ps", "margin_ps"])
        for group in groups:
            split = ", ".join(f"{name} {value:g}" for name, value in group["split"].items())
            writer.writerow(["port_group", group["level"], group["mode"], compress(group["ports"]),
                             group["direction"], group["clock"], number(group["min"]), number(group["max"]),
                             number(group["period"]), split, "", "", ""])
        for label, parts, limit in paths:
            total = sum(value for _, value in parts)
            writer.writerow(["crossing", "", "func", label, "", "clk_core", "", "", "",
                             ", ".join(f"{name} {value:g}" for name, value in parts),
                             f"{total:g}", f"{limit:g}", f"{limit - total:g}"])


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def prose(*sentences):
    return textwrap.wrap(" ".join(sentences), 96) + [""]


def write_rst(path, groups, paths, sources):
    example = find_group(groups, "usid_pipe", "hdr_key[0]", "input")
    limit = paths[0][2]
    margin = comment_share(find_group(groups, "usid_ecmp", "in0_dst[0]", "input"), "margin")
    lines = [".. Generated by flow/handoff/budgets.py from " + ", ".join(sources) + " (make budgets). Do not edit.",
             "", "Port budgets", "============", ""]
    lines += prose(
        "Each partition is timed alone against input and output delays on its ports, and the top is",
        "timed against the delays of the block's pins. Every delay counts from the mean clock arrival",
        "at the level's registers, so a partition's own share of a path is the period less its port",
        f"delay. For example, the pipe's header inputs carry {example['max']:g} ps in function mode, which",
        f"leaves the pipe {share(example):g} ps of the {example['period']:g} ps period.")
    lines += prose(
        "The tables below are read from the committed constraints. The split of each group is the one",
        "that the comment over it in the constraints gives, and it is checked against the delay.")
    lines += ["Paths across partition edges", "----------------------------", ""]
    lines += prose(
        "On every path that crosses a partition edge, the launching side's share, the top's wire and",
        "the capturing side's share must fit in the period less the setup uncertainty,",
        f"{example['period']:g} - {example['uncertainty']:g} = {limit:g} ps, in function mode. Shift mode runs",
        "at 10 ns with the partitions' shares unchanged, so only function mode is shown.")
    rows = []
    for label, parts, limit in paths:
        total = sum(value for _, value in parts)
        rows.append([label, ", ".join(f"{name} {value:g}" for name, value in parts),
                     f"{total:g}", f"{limit:g}", f"{limit - total:g}"])
    lines += table(["Path", "Split, ps", "Sum", "Limit", "Margin"], rows)
    lines += prose(
        f"The result path crosses the ECMP without a register. Its ECMP constraints keep {margin:g} ps of",
        "the period as margin for on-chip variation and the skew between the pipe's S16 and the mean",
        "arrival, and the east column is what their output delay leaves after the outside's share and",
        "that margin.")
    lines += prose(
        "The block's other pins (``bubble_req``, ``bubble_gnt``, the AHB port, ``irq``) end in the top's",
        "own logic and are timed whole by the top's constraints. The scan ports carry no function-mode",
        "path, since ``scan_en`` is 0 there.")
    for level in LEVELS:
        lines += [f"``{level}`` port groups", "-" * (len(level) + 16), ""]
        if level == "usid_top":
            lines += prose("The top's delays are the outside's shares of the block's pins. The resets are",
                           "asynchronous and are bounded by a maximum delay instead.")
        rows = []
        for group in groups:
            if group["level"] != level:
                continue
            split = ", ".join(f"{name} {value:g}" for name, value in group["split"].items())
            rows.append([f"``{compress(group['ports'])}``", group["direction"], group["mode"], group["clock"],
                         number(group["min"]), number(group["max"]), split or group["title"]])
        lines += table(["Ports", "Direction", "Mode", "Clock", "Min, ps", "Max, ps", "Split or note"], rows)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rst", help="page to write")
    parser.add_argument("--csv", help="table to write")
    parser.add_argument("constraints", nargs=3, help="the pipe's, the ECMP's and the top's constraints")
    args = parser.parse_args()
    paths = dict(zip(LEVELS, args.constraints))
    try:
        groups = port_groups(paths)
        found = crossings(groups)
    except BudgetError as error:
        print(f"budgets FAIL: {error}")
        return 1
    failed = 0
    for label, parts, limit in found:
        total = sum(value for _, value in parts)
        negative = [name for name, value in parts if value < 0]
        status = "FAIL" if total > limit or negative else "PASS"
        failed += status == "FAIL"
        print(f"budgets {status} {label}: {' + '.join(f'{value:g}' for _, value in parts)} = {total:g} "
              f"of {limit:g} ps, margin {limit - total:g} ps" + (f", negative {', '.join(negative)}" if negative else ""))
    if args.csv:
        write_csv(args.csv, groups, found)
    if args.rst:
        write_rst(args.rst, groups, found, [os.path.relpath(path) for path in args.constraints])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
