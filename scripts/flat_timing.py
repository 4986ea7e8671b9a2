#!/usr/bin/env python3
"""Flat timing of the hand-off set: one OpenSTA session of scripts/flat_timing.tcl for each mode and corner."""

import argparse
import concurrent.futures
import hashlib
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
    return [entry["name"] for entry in entries]


def checksums(handoff):
    listed = {}
    with open(os.path.join(handoff, "SHA256SUMS")) as file:
        for line in file:
            digest, name = line.rstrip("\n").split(None, 1)
            listed[os.path.normpath(name)] = digest
    return listed


# Every file that the timer reads must be the one that ships, as its checksum names it.
def shipped(handoff, listed, path, seen):
    name = os.path.relpath(path, handoff)
    if not os.path.isfile(path):
        return f"{name} is missing from {handoff}"
    if name not in listed:
        return f"{name} is not in {handoff}/SHA256SUMS"
    if path not in seen:
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        seen[path] = digest.hexdigest()
    if seen[path] != listed[name]:
        return f"{name} differs from its entry in {handoff}/SHA256SUMS"
    return None


def session(arguments, levels, mode, sdc, corner):
    folder = os.path.join(arguments.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ,
                       FLAT_TOP=arguments.top,
                       FLAT_LEVELS=" ".join(f"{module} {netlist} {spef}" for module, netlist, spef in levels),
                       FLAT_CORNER=corner,
                       FLAT_MODE=mode,
                       FLAT_OUT=os.path.abspath(folder),
                       FLAT_SDC=" ".join(sdc))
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
    parser.add_argument("--handoff", default="build/handoff", help="hand-off folder, as scripts/handoff.sh writes it")
    parser.add_argument("--config", default="signoff/pac_top.toml", help="sign-off configuration, for its [[mode]] names")
    parser.add_argument("--top", default="pac_top", help="the level whose SDC is read")
    parser.add_argument("--level", action="append", default=[], metavar="MODULE", help="a hardened level inside the top")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", help="default: every mode of the configuration")
    parser.add_argument("--add-sdc", action="append", default=[], metavar="MODE=FILE",
                        help="read FILE after the mode's SDC")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    arguments = parser.parse_args()

    handoff = os.path.abspath(arguments.handoff)
    added = {}
    for entry in arguments.add_sdc:
        mode, file = entry.split("=", 1)
        added.setdefault(mode, []).append(os.path.abspath(file))

    # Netlist, SPEF and SDC of each job, from the hand-off folder
    jobs = []
    problems = []
    try:
        listed = checksums(handoff)
        for mode in modes(arguments.config):
            if arguments.modes and mode not in arguments.modes:
                continue
            for corner in arguments.corners:
                levels = [(module, os.path.join(handoff, module, f"{module}.v"), os.path.join(handoff, module, f"{module}_{corner}.spef"))
                          for module in [arguments.top] + arguments.level]
                sdc = os.path.join(handoff, arguments.top, f"{arguments.top}_{mode}_{corner}.sdc")
                jobs.append((levels, mode, [sdc] + added.get(mode, []), corner))
    except (OSError, ValueError, KeyError) as error:
        problems.append(str(error))
    seen = {}
    for levels, _, sdc, _ in jobs:
        for path in [file for _, netlist, spef in levels for file in (netlist, spef)] + sdc[:1]:
            problem = shipped(handoff, listed, path, seen)
            if problem and problem not in problems:
                problems.append(problem)
    if not jobs and not problems:
        problems.append(f"no mode of {arguments.config} among {arguments.modes}")
    if problems:
        for problem in problems:
            print(f"FAIL flat: {problem}")
        print(f"flat timing {arguments.top}: not run")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: session(arguments, *job), jobs))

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
