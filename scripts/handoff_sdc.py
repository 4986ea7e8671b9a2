#!/usr/bin/env python3
"""Stand-alone SDCs of one routed level, each timed against its source SDC read through sign-off's helper."""

import argparse
import collections
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc.tcl")
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
FIGURES = ["setup_ns", "hold_ns", "setup_ports_ns", "hold_ports_ns"]


def configuration(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    modes = [(entry["name"], entry["sdc"], entry.get("vars", {})) for entry in config.get("mode", [])]
    if not modes:
        raise ValueError(f"{path} has no [[mode]]")
    macros = [entry for entry in config.get("macro", []) if "lib" in entry]
    return modes, macros


def session(arguments, level, mode, corner, role, read, variables, macros, write=None):
    folder = os.path.join(arguments.out, f"{mode}_{corner}", role)
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ,
                       SDC_LEVEL=level,
                       SDC_MODE=mode,
                       SDC_CORNER=corner,
                       SDC_ROLE=role,
                       SDC_ROOT=os.getcwd(),
                       SDC_OUT=os.path.abspath(folder),
                       SDC_NETLIST=os.path.join(arguments.signoff, "layout", "final.v"),
                       SDC_SPEF=os.path.join(arguments.signoff, "parasitics", f"{corner}.spef"),
                       SDC_LIBERTY=" ".join(macro["lib"][ROLES[corner]] for macro in macros),
                       SDC_LEFS=" ".join(macro["lef"] for macro in macros),
                       SDC_READ=" ".join(read),
                       SDC_VARS=" ".join(f"{name} {value}" for name, value in variables.items()),
                       SDC_WRITE=write or "")
    log = os.path.join(folder, "sta.log")
    try:
        with open(log, "w") as output:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT], env=environment,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = str(error)
    text = open(log).read()
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    references = re.findall(r"^REFERENCE (\S+) (\S+)$", text, re.M)
    problems = re.findall(r"^FAIL sdc:\S+ (.*)$", text, re.M)
    if status != 0 and not problems:
        problems = [f"the session ended with {status}; see {log}"]
    return figures, references, problems


def check(arguments, level, mode, sources, variables, corner, macros, overrides):
    start = time.time()
    name = f"{level}_{mode}_{corner}.sdc"
    written = os.path.join(arguments.out, f"{mode}_{corner}", name)
    source, references, problems = session(arguments, level, mode, corner, "source", sources, variables, macros, written)
    if problems:
        return mode, corner, [f"source SDC: {problem}" for problem in problems], [], time.time() - start
    timed = overrides.get(f"{mode}/{corner}", written)
    alone, _, problems = session(arguments, level, mode, corner, "standalone", [timed], {}, macros)
    if problems:
        return mode, corner, [f"{timed}: {problem}" for problem in problems], [], time.time() - start

    lines = []
    for figure in FIGURES:
        if figure not in source or figure not in alone:
            problems.append(f"{figure} missing (source {source.get(figure)}, stand-alone {alone.get(figure)})")
            continue
        difference = (alone[figure] - source[figure]) * 1000
        lines.append(f"{figure[:-3]} {source[figure]:.6f} / {alone[figure]:.6f} ns")
        if abs(difference) > arguments.tolerance:
            problems.append(f"{figure[:-3]} slack {alone[figure]:.6f} ns with {timed}, {source[figure]:.6f} ns with the "
                            f"source SDC ({difference:+.3f} ps)")

    # Beyond the worst paths, every constraint must read back the same.
    held = {}
    for role in ("source", "standalone"):
        path = os.path.join(arguments.out, f"{mode}_{corner}", role, "timed.sdc")
        held[role] = open(path).read().splitlines() if os.path.isfile(path) else None
    if None in held.values():
        problems.append("no constraints read back from a session")
    else:
        missing = list((collections.Counter(held["source"]) - collections.Counter(held["standalone"])).elements())
        extra = list((collections.Counter(held["standalone"]) - collections.Counter(held["source"])).elements())
        if missing or extra:
            problems.append(f"constraints as timed differ, {len(extra)} lines of the stand-alone SDC not in the source's "
                            f"and {len(missing)} the other way (first {(extra or [''])[0]!r} and {(missing or [''])[0]!r})")
        else:
            lines.append(f"{len(held['source'])} constraints alike")
    lines.append(", ".join(f"{clock} from {pin}" for clock, pin in references))
    if not problems and timed == written:
        shutil.copyfile(written, os.path.join(arguments.out, name))
    return mode, corner, problems, lines, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[mode]] and [[macro]] entries")
    parser.add_argument("--level", help="default: the configuration's name")
    parser.add_argument("--signoff", help="the level's sign-off output, default build/signoff/LEVEL")
    parser.add_argument("--out", required=True, help="checked SDCs as LEVEL_MODE_CORNER.sdc, and a folder for each session")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", help="default: every mode of the configuration")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE/CORNER=FILE",
                        help="time FILE as the stand-alone SDC instead of the one written")
    parser.add_argument("--tolerance", type=float, default=0.1, help="largest slack difference, ps")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    arguments = parser.parse_args()

    level = arguments.level or os.path.splitext(os.path.basename(arguments.config))[0]
    arguments.signoff = arguments.signoff or os.path.join("build", "signoff", level)
    overrides = dict(entry.split("=", 1) for entry in arguments.sdc)
    try:
        modes, macros = configuration(arguments.config)
        jobs = []
        for mode, sources, variables in modes:
            if arguments.modes and mode not in arguments.modes:
                continue
            for corner in arguments.corners:
                jobs.append((mode, sources, variables, corner, macros))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL sdc:{level}: {error}")
        return 1
    if not jobs:
        print(f"FAIL sdc:{level}: no mode of {arguments.config} among {arguments.modes}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    for mode, _, _, corner, _ in jobs:
        stale = os.path.join(arguments.out, f"{level}_{mode}_{corner}.sdc")
        if os.path.exists(stale):
            os.remove(stale)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: check(arguments, level, *job, overrides), jobs))

    failures = 0
    for mode, corner, problems, lines, seconds in results:
        if problems:
            failures += 1
            print(f"FAIL sdc:{level}/{mode}/{corner}: " + "; ".join(problems))
        else:
            print(f"PASS sdc:{level}/{mode}/{corner}: " + "; ".join(lines) + f" ({seconds:.0f} s)")
    print(f"stand-alone SDC {level}: {len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
