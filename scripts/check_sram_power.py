#!/usr/bin/env python3
"""Power of each SRAM in the slice's workload run, against the rates that the IR analysis assumes."""

import argparse
import json
import os
import sys
import tomllib

REQUIRED_MW = {"fakeram_256x128": 3.0, "fakeram_256x64": 1.8}
PER_SLICE = {"fakeram_256x128": 5, "fakeram_256x64": 1}


def read_table(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path)]
    header, rows = rows[0], rows[1:]
    columns = {name: index for index, name in enumerate(header)}
    if not {"instance", "cell", "total_w"} <= columns.keys():
        raise ValueError(f"{path} has no instance, cell and total_w columns")
    return [(row[columns["instance"]], row[columns["cell"]], float(row[columns["total_w"]]) * 1e3) for row in rows if row]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default="build/signoff/pac_slice/power/instances.tsv",
                        help="sign-off's power table of the slice's full run")
    parser.add_argument("--limits", default="signoff/pac_slice.limits.toml", help="holds [power] macro_mw")
    parser.add_argument("--report", help="the run's report.json (default: beside the power folder; none: no report)")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.table):
        print(f"FAIL sram_power:table: no power table at {arguments.table}; the slice's full sign-off run has not measured power")
        return 1
    try:
        rows = read_table(arguments.table)
    except (ValueError, IndexError) as error:
        print(f"FAIL sram_power:table: {error}")
        return 1
    with open(arguments.limits, "rb") as file:
        adders = tomllib.load(file).get("power", {}).get("macro_mw", {})

    # Sign-off adds power.macro_mw to each macro after it writes the table, so the table
    # holds the Liberty figure alone. The run's macro_power_mw tells which, where it exists.
    srams = [(name, cell, milliwatts) for name, cell, milliwatts in rows if cell in REQUIRED_MW]
    report = arguments.report or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(arguments.table))), "report.json")
    included = False
    macro_total = None
    if arguments.report != "none" and os.path.isfile(report):
        macro_total = json.load(open(report)).get("figures", {}).get("macro_power_mw")
    if macro_total is not None:
        table_macros = sum(milliwatts for _, cell, milliwatts in rows if cell.startswith("fakeram_"))
        added = sum(adders.get(cell, 0.0) for _, cell, _ in rows if cell.startswith("fakeram_"))
        if abs(table_macros + added - macro_total) <= 0.01 * macro_total:
            print(f"NOTE sram_power:adder: macro_power_mw {macro_total:.4g} = table {table_macros:.4g} + macro_mw {added:.4g}, so the table leaves the adder out")
        elif abs(table_macros - macro_total) <= 0.01 * macro_total:
            included = True
            print(f"NOTE sram_power:adder: macro_power_mw {macro_total:.4g} equals the table's macros, so the table holds the adder")
        else:
            print(f"FAIL sram_power:adder: macro_power_mw {macro_total:.4g} matches neither the table's macros ({table_macros:.4g}) nor them with macro_mw ({table_macros + added:.4g})")
            return 1
    else:
        print(f"NOTE sram_power:adder: no macro_power_mw in {report}; macro_mw is added to the table, as sign-off does")

    failures = 0
    for cell, expected in PER_SLICE.items():
        found = sum(1 for _, master, _ in srams if master == cell)
        if found != expected:
            failures += 1
            print(f"FAIL sram_power:{cell}: {found} instances in the table, the slice has {expected}")

    for name, cell, milliwatts in sorted(srams):
        adder = 0.0 if included else adders.get(cell, 0.0)
        total = milliwatts + adder
        verdict = "PASS" if total >= REQUIRED_MW[cell] else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} sram_power:{name}: {total:.3f} mW ({cell}: {milliwatts:.3f} mW from the workload"
              f" + {adder:.2f} mW macro_mw; at least {REQUIRED_MW[cell]:g} mW)")

    print(f"sram power: {len(srams) + len(PER_SLICE) - failures} passed, {failures} failed ({arguments.table})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
