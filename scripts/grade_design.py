#!/usr/bin/env python3
# Speed grade design description

"""Usage: grade_design.py RELEASE_DESIGN_JSON GRADE_DESIGN_JSON --define NAME --sdc FILE

Every bench run is given the hclk period, because the testbench otherwise
takes hclk at twice the mc_clk period.
"""

import argparse
import json
import sys

CLOCKS_NS = {"mc_clk": 0.833, "lane0_clk": 0.833, "lane1_clk": 0.833, "hclk": 2.0}
BENCH_WORDS = "+hclk_period_ns=2.0"


def fail(text):
    print(f"grade: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("grade")
    parser.add_argument("--define", action="append", required=True)
    parser.add_argument("--sdc", required=True)
    options = parser.parse_args()

    with open(options.release) as source:
        design = json.load(source)
    print(f"grade: reading {options.release}, {len(design['files'])} files")

    # Add the define to the design, keeping any the release has
    defines = list(design.get("defines") or [])
    defines += [name for name in options.define if name not in defines]
    design["defines"] = defines

    # Set every clock of the grade, and refuse a clock the grade does not name
    seen = set()
    for clock in design["clocks"]:
        port = clock["port"]
        if port not in CLOCKS_NS:
            fail(f"{port} has no period in the grade")
        clock["period_ns"] = CLOCKS_NS[port]
        clock["target_ns"] = CLOCKS_NS[port]
        seen.add(port)
    if seen != set(CLOCKS_NS):
        fail(f"the release has no clock {', '.join(sorted(set(CLOCKS_NS) - seen))}")

    # Give each bench run the hclk period
    runs = design["bench"]["plusargs"]
    if any(BENCH_WORDS.split("=")[0] in run for run in runs):
        fail("a bench run already sets the hclk period")
    design["bench"]["plusargs"] = [f"{run} {BENCH_WORDS}" for run in runs]
    if len(design["bench"]["plusargs"]) != len(runs):
        fail("a bench run was lost")

    # Point the flow at the grade's constraints
    design["flow"]["sdc"] = [options.sdc]

    # Write the description only when it changes, so that its date follows its content
    text = json.dumps(design, indent=2) + "\n"
    clocks = ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in design["clocks"])
    try:
        with open(options.grade) as target:
            if target.read() == text:
                print(f"grade: {options.grade} is up to date")
                return
    except FileNotFoundError:
        pass
    with open(options.grade, "w") as target:
        target.write(text)
    print(f"grade: wrote {options.grade}, defines {' '.join(defines)}, {clocks}, {len(runs)} bench runs")


if __name__ == "__main__":
    main()
