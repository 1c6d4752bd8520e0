#!/usr/bin/env python3
"""Standalone timing of the hand-off against sign-off's worst slacks."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

TOLERANCE_PS = 2.0
KEYS = ("worst_setup", "worst_hold", "setup", "hold", "output_setup", "output_hold")


def signoff_figures(report, mode, corner):
    """Sign-off's worst slacks in ps: the figures, and the items per kind of end."""
    with open(report) as handle:
        data = json.load(handle)
    found = {}
    figures = data.get("figures", {})
    for kind in ("setup", "hold"):
        name = f"{kind}_slack_{mode}_{corner}_ns"
        if name in figures:
            found[f"worst_{kind}"] = 1000 * figures[name]
    for item in data.get("checks", {}).get("slack", {}).get("items", []):
        kind, _, rest = item["name"].partition("/")
        if rest == f"{mode}/{corner}" and kind in KEYS:
            match = re.match(r"\s*(-?[\d.]+(?:e-?\d+)?) ns", item.get("text", ""))
            if match:
                found[kind] = 1000 * float(match.group(1))
    return found


def run_level(args, level, mode, corner):
    folder = os.path.join(args.handoff, level)
    libs = args.libs[corner] + args.macro_libs
    if level == "usid_top":
        libs += [os.path.join(args.handoff, partition, f"{partition}_{corner}.lib")
                 for partition in ("usid_pipe", "usid_ecmp")]
    env = dict(os.environ, CHECK_LEVEL=level, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_LIBS=" ".join(libs),
               CHECK_NETLIST=os.path.join(folder, f"{level}.v"),
               CHECK_SPEF=os.path.join(folder, f"{level}_{corner}.spef"),
               CHECK_SDC=os.path.join(folder, f"{level}_{mode}_{corner}.sdc"))
    log = os.path.join(args.work, f"{level}_{mode}_{corner}.log")
    with open(log, "w") as handle:
        code = subprocess.run(shlex.split(args.timer) + [args.script], env=env, stdout=handle,
                              stderr=subprocess.STDOUT).returncode
    prefix = f"standalone {level} {mode} {corner} "
    measured = {}
    done = False
    with open(log) as handle:
        for line in handle:
            if not line.startswith(prefix):
                continue
            words = line[len(prefix):].split()
            if words[0] == "done":
                done = True
            elif words[0] == "FAIL:":
                return None, line[len(prefix):].strip(), log
            elif words[0] in KEYS + ("unconstrained", "bounded", "check_setup_warnings"):
                measured[words[0]] = float(words[1])
    if code != 0 or not done:
        return None, f"the timer session did not finish (exit {code})", log
    return measured, "", log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True, help="folder of LEVEL/report.json")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "check_standalone.tcl"))
    parser.add_argument("--work", required=True, help="folder for the sessions' logs")
    parser.add_argument("--libs-SS", dest="libs_SS", required=True)
    parser.add_argument("--libs-FF", dest="libs_FF", required=True)
    parser.add_argument("--macro-libs", required=True)
    parser.add_argument("--levels", nargs="+", default=["usid_pipe", "usid_ecmp", "usid_top"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()
    args.libs = {"SS": args.libs_SS.split(), "FF": args.libs_FF.split()}
    args.macro_libs = args.macro_libs.split()
    os.makedirs(args.work, exist_ok=True)

    failed = 0
    for level in args.levels:
        report = os.path.join(args.signoff, level, "report.json")
        for mode in args.modes:
            for corner in args.corners:
                label = f"{level} {mode} {corner}"
                if not os.path.isfile(report):
                    print(f"FAIL {label}: missing {report}")
                    failed += 1
                    continue
                expected = signoff_figures(report, mode, corner)
                missing = [key for key in KEYS if key not in expected]
                if missing:
                    print(f"FAIL {label}: sign-off's report gives no {', '.join(missing)}")
                    failed += 1
                    continue
                measured, problem, log = run_level(args, level, mode, corner)
                if measured is None:
                    print(f"FAIL {label}: {problem} (log {log})")
                    failed += 1
                    continue
                faults = [f"no {key}" for key in KEYS + ("unconstrained", "bounded", "check_setup_warnings")
                          if key not in measured]
                if measured.get("unconstrained", 0) > 0:
                    faults.append(f"{measured['unconstrained']:g} unconstrained endpoints")
                if measured.get("check_setup_warnings", 0) > 0:
                    faults.append(f"{measured['check_setup_warnings']:g} check_setup warnings")
                figures = []
                for key in KEYS:
                    if key not in measured:
                        continue
                    gap = measured[key] - expected[key]
                    figures.append(f"{key} {measured[key]:.2f} (sign-off {expected[key]:.2f})")
                    if abs(gap) > TOLERANCE_PS:
                        faults.append(f"{key} {gap:+.2f} ps from sign-off")
                figures.append(f"unconstrained {measured.get('unconstrained', 0):g}, bounded by set_max_delay "
                               f"{measured.get('bounded', 0):g}")
                status = "FAIL" if faults else "PASS"
                failed += status == "FAIL"
                print(f"{status} {label}: {', '.join(figures)}" + (f"; {'; '.join(faults)}" if faults else ""))
    print(f"standalone timing: {failed} of {len(args.levels) * len(args.modes) * len(args.corners)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
