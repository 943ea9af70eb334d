#!/usr/bin/env python3
"""Write or check each speed grade's design files from release 1.0's.

    grade_designs.py write GRADE PERIOD_NS
    grade_designs.py check GRADE PERIOD_NS [--designs DIR]

A grade's designs/NAME_GRADE.json is release 1.0's designs/NAME.json with the
core clock's period and target set to the grade's period and a 'generated'
entry that names this script. 'check' exits 0 when every grade file equals
what 'write' would give, 1 when one differs, and 2 when one can't be read.
"""

import argparse
import json
import sys
from pathlib import Path

LEVELS = ("gbs_partition", "gbs_top")


def graded(release, grade, period_ns):
    design = json.loads(release.read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        raise ValueError(f"{release} has {len(clocks)} core_clk entries")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = period_ns
    design["generated"] = f"by scripts/grade_designs.py from {release} for grade {grade}: make designs"
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("grade")
    parser.add_argument("period_ns", type=float)
    parser.add_argument("--designs", type=Path, default=Path("designs"))
    args = parser.parse_args()

    differ = []
    for level in LEVELS:
        target = args.designs / f"{level}_{args.grade}.json"
        try:
            text = graded(Path("designs") / f"{level}.json", args.grade, args.period_ns)
            if args.action == "write":
                target.write_text(text)
                print(f"designs: wrote {target}")
            elif not target.exists() or target.read_text() != text:
                differ.append(str(target))
        except (OSError, ValueError, KeyError) as error:
            print(f"designs: {error}", file=sys.stderr)
            return 2
    if differ:
        print(f"designs: FAIL: {', '.join(differ)} differ from release 1.0's design files at "
              f"{args.period_ns} ns; run make designs")
        return 1
    if args.action == "check":
        print(f"designs: grade {args.grade} design files match release 1.0's at {args.period_ns} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
