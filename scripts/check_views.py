#!/usr/bin/env python3
"""Judge the hand-off views from what the probe sessions measured."""

import argparse
import hashlib
import json
import os
import re
import sys

# The final stage used the same timer, rules and reference pins, but its own
# extraction, which differs from the views' in the last digits on some nets.
# Sign-off extracts and times on its own, and its record check allows a slack
# 2% of the period.
FLOW_TOLERANCE_PS = 2.0
SIGNOFF_SHARE = 0.02


def read_lines(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def check_abstract(results, corners):
    misses = []
    rows = read_lines(results)
    pins = [row for row in rows if row[0] == "pins"]
    if not pins:
        raise ValueError(f"{results} lists no pins")
    abstract_pins, model_pins = int(pins[0][2]), int(pins[0][4])
    print(f"views: {results}: {abstract_pins} pins in the abstract, {model_pins} in the model")
    for row in rows:
        if row[0] == "missing":
            misses.append(f"pin {row[2]} is missing from the {row[1]}")
        elif row[0] == "direction":
            misses.append(f"pin {row[1]} is {row[3]} in the abstract and {row[5]} in the model")
        elif row[0] == "obstructions" and int(row[1]) == 0:
            misses.append("the abstract has no obstructions")
        elif row[0] == "placed":
            print(f"views: block {row[3]} x {row[4]} um placed in a die of {row[6]} x {row[7]} um")
            if row[9] != "1":
                misses.append("the block is not inside its die")
    paths = {(row[1], row[2], row[3]): row[4:] for row in rows if row[0] == "path"}
    for corner in corners:
        for check in ("setup", "hold"):
            for side in ("from", "to"):
                found = paths.get((corner, check, side))
                if not found or found[0] == "none":
                    misses.append(f"no {check} path {side} a port at {corner}")
                else:
                    print(f"views: {corner} {check} {side} a port: {found[0]} ps, {found[1]} to {found[2]}")
    return misses


def flow_slack(log, corners):
    pattern = re.compile(r"^timing: routed(?: (\w+))?,? worst setup slack (\S+) ps, total \S+ ps, "
                         r"worst hold slack (\S+) ps")
    setup, hold = [], []
    with open(log) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and (match.group(1) is None or match.group(1) in corners):
                setup.append(float(match.group(2)))
                hold.append(float(match.group(3)))
    if not setup:
        raise ValueError(f"{log} gives no routed slack")
    return min(setup), min(hold)


def first_period(sdc):
    with open(sdc) as handle:
        for line in handle:
            match = re.match(r"create_clock .*-period (\S+)", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{sdc} creates no clock")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_figures(report, def_file):
    """Sign-off's slack figures in ps, or None where it judged another DEF."""
    if not report or not os.path.exists(report):
        print(f"views: no sign-off report at {report}, compared with the final stage only")
        return None
    with open(report) as handle:
        data = json.load(handle)
    judged = [digest for name, digest in data.get("inputs", {}).items() if name.endswith(".def")]
    if sha256(def_file) not in judged:
        print(f"views: {report} judged another DEF, compared with the final stage only")
        return None
    return {name: value * 1000.0 for name, value in data["figures"].items() if "_slack_" in name}


def check_slack(level, results, sdcs, flow_log, flow_corners, report, def_file):
    misses = []
    slack = {}
    for path in results:
        for row in read_lines(path):
            if row[0] == "slack":
                slack[(row[1], row[2])] = (float(row[4]), float(row[6]))
    modes = sorted({mode for mode, _ in slack})
    corners = sorted({corner for _, corner in slack})
    if "func" not in modes:
        raise ValueError("no functional slack was measured")

    setup, hold = flow_slack(flow_log, flow_corners)
    own_setup = min(slack[("func", corner)][0] for corner in flow_corners)
    own_hold = min(slack[("func", corner)][1] for corner in flow_corners)
    print(f"views: {level} func over {' '.join(flow_corners)}: setup {own_setup:.1f} ps against {setup:.1f} "
          f"of the final stage, hold {own_hold:.1f} against {hold:.1f}")
    for check, own, theirs in (("setup", own_setup, setup), ("hold", own_hold, hold)):
        if abs(own - theirs) > FLOW_TOLERANCE_PS:
            misses.append(f"func {check} slack {own:.1f} ps differs from the final stage's {theirs:.1f} ps "
                          f"by more than {FLOW_TOLERANCE_PS} ps")

    figures = signoff_figures(report, def_file)
    for mode in modes:
        line = " ".join(f"{corner} {slack[(mode, corner)][0]:.1f}/{slack[(mode, corner)][1]:.1f}"
                        for corner in corners)
        print(f"views: {level} {mode} setup/hold ps: {line}")
        if figures is None:
            continue
        theirs = {corner: (figures.get(f"setup_slack_{mode}_{corner}_ns"), figures.get(f"hold_slack_{mode}_{corner}_ns"))
                  for corner in corners}
        if any(value is None for pair in theirs.values() for value in pair):
            raise ValueError(f"{report} lacks the {mode} slack of a corner")
        line = " ".join(f"{corner} {theirs[corner][0]:.1f}/{theirs[corner][1]:.1f}" for corner in corners)
        print(f"views: {level} {mode} sign-off setup/hold ps: {line}")
        margin = SIGNOFF_SHARE * first_period(sdcs[mode])
        for index, check in enumerate(("setup", "hold")):
            own = min(slack[(mode, corner)][index] for corner in corners)
            signed = min(theirs[corner][index] for corner in corners)
            if abs(own - signed) > margin:
                misses.append(f"{mode} {check} slack {own:.1f} ps differs from sign-off's {signed:.1f} ps "
                              f"by more than {margin:.1f} ps")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    abstract = commands.add_parser("abstract")
    abstract.add_argument("results")
    abstract.add_argument("--corners", nargs="+", required=True)
    slack = commands.add_parser("slack")
    slack.add_argument("level")
    slack.add_argument("--results", nargs="+", required=True)
    slack.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE")
    slack.add_argument("--flow-log", required=True)
    slack.add_argument("--flow-corners", nargs="+", required=True)
    slack.add_argument("--signoff-report")
    slack.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        if args.command == "abstract":
            misses = check_abstract(args.results, args.corners)
        else:
            sdcs = dict(item.split("=", 1) for item in args.sdc)
            misses = check_slack(args.level, args.results, sdcs, args.flow_log, args.flow_corners,
                                 args.signoff_report, args.def_file)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"views: can't check: {error}", file=sys.stderr)
        return 2

    for miss in misses:
        print(f"views: FAIL {miss}", file=sys.stderr)
    if misses:
        return 1
    print(f"views: {args.command} check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
