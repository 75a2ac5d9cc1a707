"""Writes a speed grade's design description from design.json.

The grade's description differs only in the core clock's period and target,
so that sign-off runs the bench at that grade's clocks, and in the flow's
constraints, which read the grade's core period first. The file it writes
is generated: change design.json and run `make grade-design` again.

Usage: grade_design.py DESIGN_JSON CORE_PERIOD_NS GRADE_SDC OUTPUT
"""
import json
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, period, grade_sdc, output = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
    with open(source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"{source} has {len(clocks)} clocks on port clk, not one")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    design["flow"]["sdc"] = [grade_sdc] + design["flow"]["sdc"]
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
