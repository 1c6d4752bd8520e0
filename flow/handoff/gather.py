#!/usr/bin/env python3
"""Views of every level for chip integration, with a README and a manifest."""

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import sys

SRAMS = {"usid_pipe": "fakeram7_256x34 (action tables)", "usid_ecmp": "fakeram7_256x32 (member tables)",
         "usid_top": "fakeram7_256x34 and fakeram7_256x32, inside the partitions"}
NAMES = {"gds": "{level}.gds", "lef": "{level}.lef", "netlist": "{level}.v", "def": "{level}.def",
         "liberty": "{level}_{tag}.lib", "spef": "{level}_{tag}.spef"}
FLAT_LINE = re.compile(r"^flat (\w+) (func|shift) (.+): setup (-?[\d.]+) ps hold (-?[\d.]+) ps$")
WORST_LINE = re.compile(r"^flat (\w+) (func|shift) (setup|hold): worst (-?[\d.]+) ps \((.+)\), total")


class GatherError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Handoff:
    def __init__(self, out, run):
        self.out = out
        self.run = run
        self.entries = []

    def place(self, source, relative, level, kind, tag):
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            raise GatherError(f"missing or empty {source}")
        target = os.path.join(self.out, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        self.entries.append((relative, level, kind, tag))

    def write(self, relative, text, level, kind, tag):
        target = os.path.join(self.out, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(text)
        self.entries.append((relative, level, kind, tag))

    def manifest(self):
        with open(os.path.join(self.out, "MANIFEST"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["file", "level", "kind", "corner_or_mode", "sha256", "run"])
            for relative, level, kind, tag in sorted(self.entries):
                writer.writerow([relative, level, kind, tag, sha256(os.path.join(self.out, relative)), self.run])
        return len(self.entries)


def same_layout(signoff, level, source):
    """The parasitics and figures of sign-off belong to the layout handed off."""
    report = os.path.join(signoff, level, "report.json")
    if not os.path.isfile(report):
        raise GatherError(f"missing {report}")
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    recorded = [digest for path, digest in inputs.items() if os.path.basename(path) == os.path.basename(source)]
    if not recorded:
        raise GatherError(f"{report} does not record {os.path.basename(source)}")
    if sha256(source) not in recorded:
        raise GatherError(f"sign-off of {level} ran on another {os.path.basename(source)} than {source}")


def read_facts(path):
    """Level, mode and corner, then each clock's mean register arrival and reference register."""
    if not os.path.isfile(path):
        raise GatherError(f"missing {path}")
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][0] != "level":
        raise GatherError(f"{path} does not start with the level")
    facts = {"clocks": []}
    for words in lines[1:]:
        if words[0] != "clock" or len(words) != 10:
            raise GatherError(f"{path}: unread line {' '.join(words)}")
        fields = dict(zip(words[0::2], words[1::2]))
        facts["clocks"].append({"clock": fields["clock"], "mean": float(fields["mean"]),
                                "reference": fields["reference"].strip("{}"),
                                "early": float(fields["early"]), "late": float(fields["late"])})
    if not facts["clocks"]:
        raise GatherError(f"{path} gives no clock")
    return facts


def clock_tree_paths(path):
    """Each clock pin's insertion in the view, least and most, at the smallest input transition."""
    with open(path) as handle:
        text = handle.read()
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'pin\("?([\w\[\]]+)"?\)\s*\{', text)]
    found = {}
    for match in re.finditer(r"timing_type : (min|max)_clock_tree_path;.*?values\(\"([-\d.]+),", text, re.S):
        owner = [name for start, name in pins if start < match.start()]
        if not owner:
            raise GatherError(f"{path}: a clock tree path outside any pin")
        low, high = found.setdefault(owner[-1], [None, None])
        value = float(match.group(2))
        if match.group(1) == "min":
            found[owner[-1]][0] = value if low is None else min(low, value)
        else:
            found[owner[-1]][1] = value if high is None else max(high, value)
    if not found or any(None in pair for pair in found.values()):
        raise GatherError(f"{path} carries no min and max clock tree path")
    return found


def readme(run, levels, corners, views, facts):
    lines = [
        f"Yellowwood-USID hand-off, run {run}",
        "",
        "Each level's folder holds its GDS, LEF abstract, routed netlist and DEF, a Liberty view and",
        "the sign-off parasitics for each corner, constraints for each mode and corner, and the pin",
        "order of its edges. MANIFEST lists every file with its checksum. budgets.csv holds the port",
        "budgets of all levels, and usid_top/flat the flat timing reports of the whole block.",
        "",
        "Liberty views",
        "-------------",
        "",
        "Each view was written with only its own corner loaded, from the routed layout and its",
        "extracted wires: SS is the slow corner, TT typical and FF fast. A view carries its clock",
        "tree as min and max clock tree paths (shown here at the smallest input transition). The",
        "mean arrival is the mean clock arrival at the level's own registers, midway between early",
        "and late, measured on the final layout with the sign-off parasitics. The port budgets",
        "count from it, and the top's tree is balanced to the partitions' insertion delay.",
        "",
    ]
    for level in levels:
        lines.append(f"{level}:")
        lines.append(f"  {'view':<20} {'tree path, ps':<16} {'clock':<9} {'mean arrival, ps':<17} reference register")
        for corner in corners:
            for index, clock in enumerate(facts[(level, corner)]["clocks"]):
                pin = clock["clock"]
                if pin not in views[(level, corner)]:
                    raise GatherError(f"{level}_{corner}.lib has no clock tree path for {pin}")
                low, high = views[(level, corner)][pin]
                view = f"{level}_{corner}.lib" if index == 0 else ""
                lines.append(f"  {view:<20} {f'{low:.1f} to {high:.1f}':<16} {pin:<9} {clock['mean']:<17.1f} "
                             f"{clock['reference']}")
        lines.append(f"  Memories: {SRAMS[level]}.")
        lines.append("")
    lines += [
        "The SRAMs inside the partitions have an abstract model with a typical view only, which",
        "every corner uses with a 10% derate either way. Timing through them, in every view and",
        "corner, is therefore an estimate, not a characterized figure.",
        "",
        "Constraints",
        "-----------",
        "",
        "LEVEL_MODE_CORNER.sdc holds plain SDC for one mode (func, or shift for scan shift at 10 ns)",
        "and one corner. The port budgets count from the mean clock arrival at the level's registers.",
        "The register nearest that mean is the reference, and its arrival at that corner is folded",
        "into the delays: the late arrival into every -max delay and the early arrival into every",
        "-min delay, added to input delays and taken from output delays. Each file states the",
        "reference and both arrivals in its header. Clocks are propagated through the routed tree.",
        "Recovery and removal checks and gated clock checks were on at sign-off.",
        "",
    ]
    return "\n".join(lines)


def flat_summary(flat_dir, corners):
    lines = ["Flat timing of the whole block, worst slack per crossing class (ps)", "",
             f"{'class':<36} {'mode':<6} {'corner':<7} {'setup':>9} {'hold':>8}"]
    worst = []
    for corner in corners:
        path = os.path.join(flat_dir, f"{corner}.log")
        if not os.path.isfile(path):
            raise GatherError(f"missing {path}")
        with open(path) as handle:
            log = handle.read().splitlines()
        if f"flat {corner} PASS" not in log:
            raise GatherError(f"{path} does not end in a pass")
        classes = [FLAT_LINE.match(line) for line in log]
        classes = [match for match in classes if match]
        if not classes:
            raise GatherError(f"{path} reports no crossing class")
        for match in classes:
            if match.group(1) != corner:
                raise GatherError(f"{path}: a line of corner {match.group(1)}")
            lines.append(f"{match.group(3):<36} {match.group(2):<6} {corner:<7} "
                         f"{float(match.group(4)):>9.1f} {float(match.group(5)):>8.1f}")
        for line in log:
            match = WORST_LINE.match(line)
            if match:
                worst.append(f"{match.group(2):<6} {corner:<7} {match.group(3):<6} {float(match.group(4)):>8.1f}  "
                             f"{match.group(5)}")
        if len([line for line in worst if f" {corner} " in line]) != 4:
            raise GatherError(f"{path} lacks a worst setup or hold line for a mode")
    lines += ["", "Worst path of the whole block", "", *worst, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--copy", nargs="+", required=True, metavar="LEVEL:KIND:TAG:FILE")
    parser.add_argument("--constraints", required=True, help="folder of LEVEL.MODE.CORNER.sdc and .facts")
    parser.add_argument("--pins", required=True, help="folder of LEVEL/pin_order.csv")
    parser.add_argument("--budgets", required=True, help="budgets.csv")
    parser.add_argument("--flat", required=True, help="folder of the flat timing logs and reports")
    parser.add_argument("--flat-corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--signoff", required=True, help="folder of LEVEL/report.json")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    handoff = Handoff(args.out, args.run)
    try:
        views = {}
        for item in args.copy:
            level, kind, tag, source = item.split(":", 3)
            if level not in args.levels or kind not in NAMES:
                raise GatherError(f"'{item}' names no known level or kind")
            relative = os.path.join(level, NAMES[kind].format(level=level, tag=tag))
            handoff.place(source, relative, level, kind, tag)
            if kind == "liberty":
                views[(level, tag)] = clock_tree_paths(source)
            if kind == "def":
                same_layout(args.signoff, level, source)

        facts = {}
        for level in args.levels:
            for corner in args.corners:
                if (level, corner) not in views:
                    raise GatherError(f"no Liberty view of {level} at {corner}")
                for mode in args.modes:
                    stem = os.path.join(args.constraints, f"{level}.{mode}.{corner}")
                    handoff.place(stem + ".sdc", os.path.join(level, f"{level}_{mode}_{corner}.sdc"),
                                  level, "constraints", f"{mode}/{corner}")
                    fact = read_facts(stem + ".facts")
                    if mode == args.modes[0]:
                        facts[(level, corner)] = fact
            handoff.place(os.path.join(args.pins, level, "pin_order.csv"), os.path.join(level, "pin_order.csv"),
                          level, "pin_order", "-")

        handoff.place(args.budgets, "budgets.csv", "all", "budgets", "func/shift")
        for corner in args.flat_corners:
            handoff.place(os.path.join(args.flat, f"{corner}.log"), os.path.join("usid_top", "flat", f"{corner}.log"),
                          "usid_top", "flat_timing_log", corner)
            for mode in args.modes:
                name = f"{mode}_{corner}.rpt"
                handoff.place(os.path.join(args.flat, name), os.path.join("usid_top", "flat", name),
                              "usid_top", "flat_timing_report", f"{mode}/{corner}")
        handoff.write(os.path.join("usid_top", "flat", "summary.txt"), flat_summary(args.flat, args.flat_corners),
                      "usid_top", "flat_timing_summary", "/".join(args.flat_corners))
        handoff.write("README", readme(args.run, args.levels, args.corners, views, facts), "all", "readme", "-")
    except GatherError as error:
        print(f"handoff FAIL: {error}")
        return 1
    count = handoff.manifest()
    print(f"handoff: {count} files in {args.out}, run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
