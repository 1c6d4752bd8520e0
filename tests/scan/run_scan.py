#!/usr/bin/env python3
"""Scan shift simulation of one level's placed or routed netlist; see tests/scan/README.rst."""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cell_models  # noqa: E402
from netlist import Level, NetlistError, cell_outputs, read_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MACRO_MODELS = ["tb/fakeram7_256x34.sv", "tb/fakeram7_256x32.sv"]
PIPE_NETLIST = os.path.join(ROOT, "build/usid_pipe/place/netlist.v")
ECMP_NETLIST = os.path.join(ROOT, "build/usid_ecmp/place/netlist.v")
PARTITION_LEFS = " ".join(os.path.join(ROOT, "build/usid_top/views", lef) for lef in ("usid_pipe.lef", "usid_ecmp.lef"))
MARGIN = 64

# Chains and clocks of each level, from the specification's Scan table
SPEC = {
    "usid_pipe": {index: "clk_core" for index in range(10)},
    "usid_ecmp": {index: "clk_core" for index in range(6)},
    "usid_top": {index: "clk_ahb" if index in (48, 49) else "clk_core" for index in range(50)},
}

LIST_HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) inversions (\d+)$")
LIST_FLOP = re.compile(r"^  (\S+)$")
SIM_CHAIN = re.compile(r"^scan chain (\d+) (clk_core|clk_ahb) measured (none|\d+) expected (\d+) "
                       r"inverted (-|0|1) expected ([01]) (PASS|FAIL)$")
SIM_RESULT = re.compile(r"^scan result (PASS|FAIL) chains (\d+) failed (\d+) cycles (\d+)$")


class CheckError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return path


def read_chain_list(path):
    """The flow's chain list: a header line per chain, then its flops in order."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = LIST_HEADER.match(line)
            flop = LIST_FLOP.match(line)
            if header:
                index, scan_in, scan_out, flops, inversions = map(int, header.groups())
                if not index == scan_in == scan_out or index in chains:
                    raise CheckError(f"{path}:{number}: chain {index} on other ports or listed twice")
                current = chains[index] = {"length": flops, "inversions": inversions, "flops": []}
            elif flop and current is not None:
                current["flops"].append(flop.group(1).replace("\\", ""))
            else:
                raise CheckError(f"{path}:{number}: cannot read {line!r}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {index} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


def write_top_netlist(definition, out_dir, lefs):
    netlist = os.path.join(out_dir, "netlist.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    environment = dict(os.environ, TOP_DEF=definition, TOP_NETLIST=netlist, PARTITION_LEFS=" ".join(lefs))
    log = os.path.join(out_dir, "netlist.log")
    with open(log, "w") as handle:
        status = subprocess.call(["openroad", "-exit", "-no_splash", os.path.join(ROOT, "tests/scan/top_netlist.tcl")],
                                 stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if status != 0 or not os.path.isfile(netlist):
        raise CheckError(f"the netlist was not written from {definition} (exit {status}, {log})")
    return netlist


def load_level(path, name, outputs, sublevels=None):
    modules = read_netlist(path)
    if name not in modules:
        raise CheckError(f"{path} holds no module {name}")
    level = Level(modules[name], outputs, sublevels)
    level.trace_all()
    return level


def level_problems(level, label):
    """Scan flops outside the chains and clock gates whose SE is not scan_en."""
    problems = []
    chained = {flop for chain in level.chains for flop in chain["flops"]}
    loose = [flop for flop in level.scan_flops() if flop.lstrip("\\") not in chained]
    if loose:
        problems.append(f"{label}: {len(loose)} scan flops in no chain, such as {loose[0].lstrip(chr(92))}")
    for gate in level.clock_gates():
        problem = level.check_scan_enable(gate)
        if problem:
            problems.append(f"{label}: {problem}")
    print(f"trace {label}: {len(level.scan_flops())} scan flops, {len(level.plain_flops())} unscanned flops, "
          f"{len(level.clock_gates())} clock gates")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("level", choices=sorted(SPEC))
    parser.add_argument("netlist", help="the level's netlist, or for usid_top also its DEF")
    parser.add_argument("--pipe", default=PIPE_NETLIST, help="usid_pipe netlist for the top")
    parser.add_argument("--ecmp", default=ECMP_NETLIST, help="usid_ecmp netlist for the top")
    parser.add_argument("--partition-lefs", default=PARTITION_LEFS, help="partition LEFs for reading the top's DEF")
    parser.add_argument("--chain-list", help="the flow's chain list; default build/LEVEL/global/scan_chains.txt")
    parser.add_argument("--out", help="work folder; default build/scan_sim/LEVEL/STAGE")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    for name in ("netlist", "pipe", "ecmp", "chain_list", "out"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))
    args.partition_lefs = " ".join(os.path.abspath(lef) for lef in args.partition_lefs.split())
    os.chdir(ROOT)

    started = time.time()
    failures = []
    stage = os.path.basename(os.path.dirname(args.netlist)) if args.netlist.endswith("netlist.v") \
        else os.path.splitext(os.path.basename(args.netlist))[0]
    out_dir = os.path.abspath(args.out or os.path.join("build/scan_sim", args.level, stage))
    os.makedirs(out_dir, exist_ok=True)
    for stale in ("sim.log", "chains.svh", "files.f"):
        if os.path.exists(os.path.join(out_dir, stale)):
            os.remove(os.path.join(out_dir, stale))

    # Netlists and models
    netlist = need_file(args.netlist)
    if args.level == "usid_top" and netlist.endswith(".def"):
        netlist = write_top_netlist(os.path.abspath(netlist), out_dir,
                                    [os.path.abspath(need_file(lef)) for lef in args.partition_lefs.split()])
    netlists = [netlist]
    if args.level == "usid_top":
        netlists = [need_file(args.pipe), need_file(args.ecmp), netlist]
    macros = [need_file(path) for path in MACRO_MODELS]
    kit = cell_models.kit_files()
    outputs = cell_outputs(kit + macros)

    # Chains traced through the netlists
    sublevels = {}
    if args.level == "usid_top":
        for name, path in (("usid_pipe", args.pipe), ("usid_ecmp", args.ecmp)):
            sublevels[name] = load_level(path, name, outputs)
            failures += level_problems(sublevels[name], name)
    level = load_level(netlist, args.level, outputs, sublevels)
    failures += level_problems(level, args.level)
    chains = level.chains
    if len(chains) != len(SPEC[args.level]):
        failures.append(f"{len(chains)} chains, the specification has {len(SPEC[args.level])}")

    chain_list_path = args.chain_list or f"build/{args.level}/global/scan_chains.txt"
    listed = {}
    if os.path.isfile(chain_list_path):
        listed = read_chain_list(chain_list_path)
        if sorted(listed) != list(range(len(chains))):
            failures.append(f"{chain_list_path} lists chains {sorted(listed)}")
    elif args.chain_list:
        raise CheckError(f"missing file {args.chain_list}")
    else:
        print(f"trace {args.level}: no chain list from the flow")

    expected = []
    for index, chain in enumerate(chains):
        length, inversions = len(chain["flops"]), chain["inversions"]
        problems = list(chain["problems"])
        clocks = sorted(str(clock) for clock in chain["clocks"])
        if clocks != [SPEC[args.level].get(index)]:
            problems.append(f"clocks {clocks}, the specification has {SPEC[args.level].get(index)}")
        # The list is written at global placement, and repair after it adds inverter pairs
        # to some chains, so only the parity of the inversions has to agree
        if index in listed:
            entry = listed[index]
            if problems:
                length, inversions = entry["length"], entry["inversions"]
            elif length != entry["length"] or inversions % 2 != entry["inversions"] % 2:
                problems.append(f"listed with {entry['length']} flops and {entry['inversions']} inversions")
            elif chain["flops"] != entry["flops"]:
                problems.append("flops in another order than listed")
        elif problems:
            length, inversions = 0, 0
        failures += [f"chain {index}: {problem}" for problem in problems]
        expected.append((length, inversions % 2, SPEC[args.level].get(index) == "clk_ahb"))
    traced = time.time()

    # Simulation
    cycles = max(length for length, _, _ in expected) + MARGIN
    with open(os.path.join(out_dir, "chains.svh"), "w") as handle:
        handle.write(f"`define LEVEL {args.level}\n")
        if args.level == "usid_top":
            handle.write("`define LEVEL_TOP\n")
        handle.write(f"localparam int CHAINS = {len(expected)};\n")
        handle.write(f"localparam int CYCLES = {cycles};\n")
        for name, column in (("LENGTH", 0), ("INVERT", 1), ("AHB", 2)):
            kind = "int" if column == 0 else "bit"
            values = ", ".join(str(int(entry[column])) for entry in expected)
            handle.write(f"localparam {kind} {name} [CHAINS] = '{{{values}}};\n")
    models = cell_models.write_models(os.path.join(out_dir, "cells"), cell_models.suffixes_in(netlists))
    file_list = os.path.join(out_dir, "files.f")
    with open(file_list, "w") as handle:
        for path in [need_file("tests/scan/scan_shift_tb.sv")] + macros + models + netlists:
            handle.write(os.path.abspath(path) + "\n")

    status = subprocess.call(["tools/run_scan_sim.sh", out_dir, args.level, str(args.seed), file_list])
    simulated = time.time()
    log = os.path.join(out_dir, "sim.log")
    if status != 0:
        failures.append(f"the simulator exited with {status} ({log})")

    # Report
    results = {}
    summary = None
    if os.path.isfile(log):
        with open(log) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if not line.startswith("scan "):
                    continue
                chain, result = SIM_CHAIN.match(line), SIM_RESULT.match(line)
                if chain:
                    results[int(chain.group(1))] = chain.groups()
                elif result:
                    summary = result.groups()
                else:
                    failures.append(f"cannot read the simulation's line {line!r}")
    if summary is None:
        failures.append(f"the simulation reported no result ({log})")
    if sorted(results) != list(range(len(expected))):
        failures.append(f"the simulation reported {len(results)} of {len(expected)} chains")

    print(f"{'chain':>5} {'clock':8} {'flops':>5} {'inversions':>10} {'listed':>6} {'measured':>8} "
          f"{'inverted':>8}  verdict")
    for index, chain in enumerate(chains):
        length = expected[index][0]
        clock, measured, polarity, verdict = "-", "-", "-", "FAIL"
        if index in results:
            _, clock, measured, _, polarity, _, verdict = results[index]
        if verdict != "PASS" or chain["problems"]:
            verdict = "FAIL"
            failures.append(f"chain {index}: measured {measured}, expected {length}")
        print(f"{index:>5} {clock:8} {len(chain['flops']):>5} {chain['inversions']:>10} "
              f"{listed[index]['length'] if index in listed else '-':>6} {measured:>8} {polarity:>8}  {verdict}")
    print(f"times: trace {traced - started:.0f} s, simulation {simulated - traced:.0f} s, {cycles} cycles")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "PASS" if not failures and summary and summary[0] == "PASS" else "FAIL"
    print(f"scan {args.level} {os.path.relpath(netlist)}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, NetlistError, FileNotFoundError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
