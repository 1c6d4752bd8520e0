#!/usr/bin/env python3
"""Four-state reset check of usid_top's control outputs; see tests/xprop/README.rst."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests/scan"))

import cell_models  # noqa: E402
from run_scan import (ECMP_NETLIST, MACRO_MODELS, PARTITION_LEFS, PIPE_NETLIST, CheckError,  # noqa: E402
                      need_file, write_top_netlist)

OUTPUTS = ["bubble_req", "res0_valid", "res1_valid", "res2_valid", "res3_valid", "ahb_hreadyout", "ahb_hresp", "irq"]

FIRST_KNOWN = re.compile(r"^xprop first_known (\w+) (clk_core|clk_ahb) (never|cycle (\d+) at ([\d.]+) ns)$")
UNKNOWN = re.compile(r"^xprop unknown (\w+) at ([\d.]+) ns value ([xzXZ01])$")
RELEASED = re.compile(r"^xprop released clk_core cycle (\d+) clk_ahb cycle (\d+) at ([\d.]+) ns, checked from ([\d.]+) ns$")
RESULT = re.compile(r"^xprop result (PASS|FAIL) unknown (\d+) checked clk_core (\d+) clk_ahb (\d+)$")


def rtl_files(rtl_dir):
    with open(need_file("design.json")) as handle:
        files = json.load(handle)["files"]
    if not files or any(not path.startswith("rtl/") for path in files):
        raise CheckError("design.json lists no RTL, or files outside rtl/")
    return [need_file(os.path.join(rtl_dir, path[len("rtl/"):])) for path in files]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL (default rtl)")
    parser.add_argument("--netlist", help="the top's netlist or DEF, simulated with the partitions' netlists")
    parser.add_argument("--pipe", default=PIPE_NETLIST)
    parser.add_argument("--ecmp", default=ECMP_NETLIST)
    parser.add_argument("--partition-lefs", default=PARTITION_LEFS)
    parser.add_argument("--out", help="work folder; default build/xprop/rtl or build/xprop/netlist")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    for name in ("rtl", "netlist", "pipe", "ecmp", "out"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))
    args.partition_lefs = " ".join(os.path.abspath(lef) for lef in args.partition_lefs.split())
    os.chdir(ROOT)

    started = time.time()
    out_dir = os.path.abspath(args.out or os.path.join("build/xprop", "netlist" if args.netlist else "rtl"))
    os.makedirs(out_dir, exist_ok=True)
    for stale in ("sim.log", "files.f"):
        if os.path.exists(os.path.join(out_dir, stale)):
            os.remove(os.path.join(out_dir, stale))

    # Design, memory models that start random, and the kit's cells (the RTL's clock gate)
    if args.netlist:
        top = need_file(args.netlist)
        if top.endswith(".def"):
            top = write_top_netlist(os.path.abspath(top), out_dir,
                                    [os.path.abspath(need_file(lef)) for lef in args.partition_lefs.split()])
        design = [need_file(args.pipe), need_file(args.ecmp), top]
        suffixes = cell_models.suffixes_in(design)
    else:
        design = rtl_files(args.rtl)
        suffixes = ["R"]
    macros = [need_file(path) for path in MACRO_MODELS]
    models = cell_models.write_models(os.path.join(out_dir, "cells"), suffixes)
    file_list = os.path.join(out_dir, "files.f")
    with open(file_list, "w") as handle:
        for path in models + macros + design + [need_file("tests/xprop/xprop_tb.sv")]:
            handle.write(os.path.abspath(path) + "\n")

    status = subprocess.call(["tools/run_xprop.sh", out_dir, str(args.seed), file_list])
    elapsed = time.time() - started
    log = os.path.join(out_dir, "sim.log")
    failures = []
    if status != 0:
        failures.append(f"the simulator exited with {status} ({log})")

    # Report
    first = {}
    unknown = []
    released = result = None
    if os.path.isfile(log):
        with open(log) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if not line.startswith("xprop "):
                    continue
                for pattern in (FIRST_KNOWN, UNKNOWN, RELEASED, RESULT):
                    match = pattern.match(line)
                    if match:
                        break
                else:
                    failures.append(f"cannot read the simulation's line {line!r}")
                    continue
                if pattern is FIRST_KNOWN:
                    first[match.group(1)] = match.groups()
                elif pattern is UNKNOWN:
                    unknown.append(match.groups())
                elif pattern is RELEASED:
                    released = match.groups()
                else:
                    result = match.groups()
    if sorted(first) != sorted(OUTPUTS):
        failures.append(f"first known cycles reported for {len(first)} of {len(OUTPUTS)} outputs")
    if released is None or result is None:
        failures.append(f"the simulation reported no result ({log})")
    else:
        print(f"resets released after clk_core cycle {released[0]} and clk_ahb cycle {released[1]} "
              f"({released[2]} ns), checked from {released[3]} ns")
        print(f"edges checked: clk_core {result[2]}, clk_ahb {result[3]}")
        if result[0] != "PASS" or int(result[1]):
            failures.append(f"{result[1]} unknown values after reset")
        if int(result[2]) < 2 * 300:
            failures.append(f"only {result[2]} clk_core edges checked")

    print(f"{'output':14} {'clock':8} {'first known':>11} {'at ns':>8}")
    for name in OUTPUTS:
        if name in first:
            _, clock, text, cycle, at = first[name]
            print(f"{name:14} {clock:8} {cycle or 'never':>11} {at or '-':>8}")
    for name, at, value in unknown:
        print(f"unknown: {name} = {value} at {at} ns")
    print(f"time: {elapsed:.0f} s")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"xprop {os.path.relpath(args.netlist or args.rtl)}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, FileNotFoundError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
