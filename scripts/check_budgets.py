#!/usr/bin/env python3
"""Each level holds its own share of the port budgets between the slice and the top.

The slice is signed off against input and output delays counted from the clock at its budget
reference register. The top holds its share when, at every slice pin on the spine edge, its data
arrives no later than the slice's input budget allows, and it needs the slice's outputs no earlier
than the slice's output budget promises them. Both are measured at the slow corner on the routed
top with the slices' timing views, and the clock at the slice's reference register is the clock at
the slice's pin plus the slice's own latency to that register.
"""

import argparse
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_budgets.tcl")


def session(level, out, environment, timeout):
    environment = dict(environment, BUDGET_LEVEL=level, BUDGET_OUT=out)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], env=environment,
                                capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"{level} session: {error}"
    with open(out + ".log", "w") as log:
        log.write(result.stdout + result.stderr)
    failures = re.findall(r"^FAIL budgets: (.*)$", result.stdout, re.M)
    if failures:
        return "; ".join(failures)
    if result.returncode != 0 or not os.path.isfile(out):
        return f"{level} session ended with {result.returncode}, see {out}.log"
    return None


def budgets(sdc):
    """Port name to (kind, max budget in ns), kind input or output."""
    found = {}
    uncertainty = None
    with open(sdc) as file:
        for line in file:
            match = re.match(r"set_(input|output)_delay (-?[\d.]+) .*-max .*\[get_ports (?:\{([^}]*)\}|(\S+?))\]\s*$", line)
            if match:
                kind, value, braced, bare = match.groups()
                ports = braced if braced is not None else bare
                for port in ports.split():
                    found[re.sub(r"\[\d+\]$", "", port)] = (kind, float(value))
            match = re.match(r"set_clock_uncertainty -setup (-?[\d.]+)", line)
            if match:
                uncertainty = float(match.group(1))
    return found, uncertainty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--slice-sdc", default="constraints/pac_slice_func.sdc")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-sdc", default="constraints/pac_top_func.sdc")
    parser.add_argument("--slice-view", required=True, help="the slice's timing view at the corner")
    parser.add_argument("--period", type=float, default=1.111)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--skip", default="clk,scan_en,scan_in,scan_out,rst_n,mem_",
                        help="pin prefixes outside the spine budgets, with commas")
    parser.add_argument("--out", default="build/checks/budgets")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--min-margin", type=float, default=50.0,
                        help="margin in ps that each pin group keeps inside the slice's budget (release 1.1)")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for path in (arguments.slice_netlist, arguments.slice_spef, arguments.slice_sdc, arguments.top_netlist,
                 arguments.top_spef, arguments.top_sdc, arguments.slice_view):
        if not os.path.isfile(path):
            print(f"FAIL budgets: no file {path}")
            return 1

    base = dict(os.environ, BUDGET_ROOT=os.getcwd(), BUDGET_CORNER=arguments.corner, BUDGET_BLOCK="pac_slice")
    slice_out = os.path.join(arguments.out, "slice.txt")
    top_out = os.path.join(arguments.out, "top.txt")
    problem = session("slice", slice_out, dict(base, BUDGET_NETLIST=arguments.slice_netlist,
                      BUDGET_SPEF=arguments.slice_spef, BUDGET_SDC=arguments.slice_sdc,
                      BUDGET_DESIGN="pac_slice", BUDGET_VIEWS=""), arguments.timeout)
    if problem is None:
        problem = session("top", top_out, dict(base, BUDGET_NETLIST=arguments.top_netlist,
                          BUDGET_SPEF=arguments.top_spef, BUDGET_SDC=arguments.top_sdc,
                          BUDGET_DESIGN="pac_top", BUDGET_VIEWS=arguments.slice_view), arguments.timeout)
    if problem:
        print(f"FAIL budgets: {problem}")
        return 1

    fields = open(slice_out).read().split()
    if len(fields) != 4 or fields[0] != "reference":
        print(f"FAIL budgets: no reference latency in {slice_out}")
        return 1
    latency = float(fields[2]) - float(fields[3])
    limits, uncertainty = budgets(slice_out + ".sdc")
    if not limits or uncertainty is None:
        print(f"FAIL budgets: no port budgets or setup uncertainty in {slice_out}.sdc")
        return 1

    skip = tuple(prefix for prefix in arguments.skip.split(",") if prefix)
    clocks = {}
    worst = {}
    unparsed = []
    for line in open(top_out):
        words = line.split()
        if words[:1] == ["clock"] and len(words) == 3:
            clocks[words[1]] = float(words[2])
        elif words[:1] == ["pin"] and len(words) == 6:
            instance, port, direction, arrival, slack = words[1:]
            group = re.sub(r"\[\d+\]$", "", port)
            if group.startswith(skip):
                continue
            if group not in limits:
                unparsed.append(f"{instance}/{port} has no budget")
                continue
            if arrival == "none" or not re.match(r"-?[\d.]+(e-?\d+)?$", slack):
                unparsed.append(f"{instance}/{port} is not timed ({arrival}, {slack})")
                continue
            kind, budget = limits[group]
            reference = clocks[instance] + latency
            arrival = float(arrival)
            if kind == "input":
                margin = reference + budget - arrival
                relative = arrival - reference
            else:
                promised = reference + arrival_promise(arguments.period, budget, uncertainty)
                margin = arrival + float(slack) - promised
                relative = arrival + float(slack) - reference
            if group not in worst or margin < worst[group][0]:
                worst[group] = (margin, f"{instance}/{port}", kind, budget, relative)
        elif words:
            unparsed.append(f"unparsed line: {line.strip()}")
    if unparsed:
        print(f"FAIL budgets: {len(unparsed)} pins without a figure, first {unparsed[0]}")
        return 1
    if not worst:
        print("FAIL budgets: no slice pin on the spine edge was timed")
        return 1

    print(f"slice's reference register {fields[1]}, {latency * 1000:.1f} ps after the slice's clock pin")
    print(f"{'pin group':14s} {'kind':6s} {'budget':>7s} {'top needs':>10s} {'margin':>8s}  worst pin")
    failed = 0
    for group, (margin, pin, kind, budget, relative) in sorted(worst.items(), key=lambda item: item[1][0]):
        # top needs: latest arrival (inputs) or latest time it can take the output, after the reference
        print(f"{group:14s} {kind:6s} {budget * 1000:7.0f} {relative * 1000:10.1f} {margin * 1000:8.1f}  {pin}")
        failed += margin * 1000 < arguments.min_margin
    print(f"budgets: {'FAIL' if failed else 'PASS'}, {failed} of {len(worst)} pin groups under "
          f"{arguments.min_margin:.0f} ps inside the slice's budget, "
          f"worst margin {min(entry[0] for entry in worst.values()) * 1000:.1f} ps")
    return 1 if failed else 0


def arrival_promise(period, budget, uncertainty):
    """Latest time after the reference clock that the slice's own sign-off lets an output arrive."""
    return period - budget - uncertainty


if __name__ == "__main__":
    sys.exit(main())
