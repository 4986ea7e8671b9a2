#!/usr/bin/env python3
"""Flat timing across the hierarchy: one OpenSTA session of scripts/flat_timing.tcl for each mode and corner."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import tomllib

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")


def modes(config):
    with open(config, "rb") as file:
        entries = tomllib.load(file).get("mode", [])
    if not entries:
        raise ValueError(f"{config} has no [[mode]]")
    return [(entry["name"], entry["sdc"], entry.get("vars", {})) for entry in entries]


def session(arguments, levels, mode, sdc, variables, corner):
    folder = os.path.join(arguments.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ,
                       FLAT_TOP=arguments.top,
                       FLAT_LEVELS=" ".join(f"{module} {os.path.abspath(path)}" for module, path in levels),
                       FLAT_CORNER=corner,
                       FLAT_MODE=mode,
                       FLAT_OUT=os.path.abspath(folder),
                       FLAT_ROOT=os.getcwd(),
                       FLAT_SDC=" ".join(sdc),
                       FLAT_VARS=" ".join(f"{name} {value}" for name, value in variables.items()))
    log = os.path.join(folder, "sta.log")
    start = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = str(error)
    text = open(log).read()
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    problems = re.findall(r"^FAIL flat:\S+ (.*)$", text, re.M)
    if status != 0 and not problems:
        problems = [f"the session ended with {status}; see {log}"]
    return mode, corner, figures, problems, f"{log}, {time.time() - start:.0f} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/pac_top.toml", help="sign-off configuration with the [[mode]] entries")
    parser.add_argument("--top", default="pac_top")
    parser.add_argument("--level", action="append", metavar="MODULE=DIR", required=True,
                        help="a level's sign-off output, with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", help="default: every mode of the configuration")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="read FILE instead of the mode's SDC")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    arguments = parser.parse_args()

    levels = [tuple(entry.split("=", 1)) for entry in arguments.level]
    overrides = dict(entry.split("=", 1) for entry in arguments.sdc)
    try:
        jobs = [(mode, [overrides[mode]] if mode in overrides else sdc, variables, corner)
                for mode, sdc, variables in modes(arguments.config) for corner in arguments.corners
                if not arguments.modes or mode in arguments.modes]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL flat: {error}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: session(arguments, levels, *job), jobs))

    failures = 0
    for mode, corner, figures, problems, log in results:
        setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
        hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
        slacks = ", ".join(f"{check} {value:.6f} ns" for check, value in (("setup", setup), ("hold", hold)) if value is not None)
        if problems or setup is None or hold is None:
            failures += 1
            print(f"FAIL flat:{mode}/{corner}: {slacks or 'no slack'}; " + "; ".join(problems or ["no slack reported"]) + f" ({log})")
        else:
            print(f"PASS flat:{mode}/{corner}: {slacks} ({log})")
    print(f"flat timing {arguments.top}: {len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
