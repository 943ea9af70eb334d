#!/usr/bin/env python3
"""Static IR drop of the top with each partition's current at its own strap pins.

Exits 0 when every rail is within the top's share of the drop, 1 when one is
not, 2 when the check can't run.
"""

import argparse
import hashlib
import json
import os
import re
import resource
import subprocess
import sys
import time
import tomllib
from pathlib import Path

LOAD_PREFIX = "partition_load_"


class CheckError(Exception):
    """The check can't run on these inputs."""


# Sign-off configuration, with its included files

def merge(into, extra):
    for key, value in extra.items():
        if key not in into:
            into[key] = value
        elif isinstance(into[key], dict) and isinstance(value, dict):
            merge(into[key], value)
        elif isinstance(into[key], list) and isinstance(value, list):
            into[key] = into[key] + value
    return into


def read_config(path):
    config = tomllib.loads(Path(path).read_text())
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merge(config, read_config(name))
    return config


# Sign-off runs

def read_report(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return json.loads(path.read_text())


def check_current(run, report):
    """The run must be of the layouts that are built now."""
    for name, digest in report["inputs"].items():
        path = Path(name)
        if path.suffix in (".def", ".gds") and path.is_file():
            if hashlib.sha256(path.read_bytes()).hexdigest() != digest:
                raise CheckError(f"{run} was run on another {name} than the one built now")


def run_corner(run, report):
    for item in report["checks"].get("power", {}).get("items", []):
        if item["name"] == "total" and (found := re.search(r"corner (\S+)", item["text"])):
            return found[1]
    raise CheckError(f"{run} has no power result")


def run_nets(run, report):
    nets = [item["name"].split("/", 1)[1] for item in report["checks"].get("ir", {}).get("items", [])
            if item["name"].startswith("drop/")]
    if not nets:
        raise CheckError(f"{run} has no IR drop result")
    return nets


def figure(report, name):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"the run of {report.get('name')} has no figure {name}")


def ir_settings(run, net):
    """Supply, layer resistances, feed points and instance powers of the run's own IR session.

    Each feed point is a box in database units, (layer, x0, y0, x1, y1).
    """
    path = Path(run) / "ir" / f"{net}.tcl"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    fields = {}
    for name in ("volts", "ohms", "sources", "watts"):
        found = re.search(rf"^set ::so::{name} (.*)$", path.read_text(), re.M)
        if not found:
            raise CheckError(f"{path} sets no {name}")
        fields[name] = [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', found[1])]
    ohms, sources, watts = fields["ohms"], fields["sources"], fields["watts"]
    if len(ohms) % 2 or len(sources) % 5 or len(watts) % 2:
        raise CheckError(f"{path}: can't read its settings")
    layer_ohms = {ohms[index]: float(ohms[index + 1]) for index in range(0, len(ohms), 2)}
    feeds = [(sources[index], *map(int, sources[index + 1:index + 5])) for index in range(0, len(sources), 5)]
    instance_watts = {watts[index]: float(watts[index + 1]) for index in range(0, len(watts), 2)}
    return float(fields["volts"][0]), layer_ohms, feeds, instance_watts


def top_powers(run, config, partition, signoff_watts):
    """The top's own instance powers, each macro with its power.macro_mw added.

    The partitions are left out. Every other instance must draw what the
    run's own IR session gave it.
    """
    path = Path(run) / "power" / "instances.tsv"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    macro_mw = config.get("power", {}).get("macro_mw", {})
    powers = {}
    partitions = []
    for line in path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckError(f"{path}: can't read the line {line!r}")
        name, cell, watts = fields[0], fields[1], float(fields[5])
        if cell == partition:
            partitions.append(name)
        else:
            powers[name] = watts + macro_mw.get(cell, 0.0) / 1e3
    if not partitions:
        raise CheckError(f"the top run has no instance of {partition}")
    for name in set(powers) | set(signoff_watts) - set(partitions):
        if abs(powers.get(name, 0.0) - signoff_watts.get(name, 0.0)) > 1e-6 * max(powers.get(name, 0.0), 1e-9):
            raise CheckError(f"{name} draws {powers.get(name, 0.0)} W here and {signoff_watts.get(name, 0.0)} W "
                             f"in the top run's IR session")
    return powers, len(partitions)


# Solver results

def read_loads(path):
    loads = {}
    for line in Path(path).read_text().splitlines():
        name, net, partition, layer, x, y, x0, y0, x1, y1, amps = line.split("\t")
        loads[name] = {"net": net, "partition": partition, "node": (layer, x, y),
                       "box": tuple(map(float, (x0, y0, x1, y1))), "amps": float(amps)}
    return loads


def check_load_nodes(net, path, loads):
    """Each load's current must enter the grid inside its own bin.

    Most loads get a node of their own at the centre of their bin. The solver
    writes each segment's current without its direction, so the segments at
    such a node must balance the load's current for some choice of
    directions. A load beside a via stack can be merged into the stack's
    node, which must then lie in the load's bin. Returns the number of loads
    with a node of their own and the number merged.
    """
    by_node = {load["node"]: name for name, load in loads.items() if load["net"] == net}
    layers = {node[0] for node in by_node}
    segments = {}
    near = {}
    with open(path) as file:
        next(file)
        for line in file:
            layer0, x0, y0, layer1, x1, y1, amps = line.rstrip("\n").split(",")
            for node in ((layer0, x0, y0), (layer1, x1, y1)):
                if node in by_node:
                    segments.setdefault(by_node[node], []).append(float(amps))
                elif node[0] in layers:
                    x, y = float(node[1]), float(node[2])
                    near.setdefault((node[0], int(x), int(y)), set()).add((x, y))

    own = merged = 0
    for node, name in by_node.items():
        if name in segments:
            currents = segments[name]
            tolerance = 5e-4 * sum(currents) + 1e-9
            sums = (sum(current if (signs >> index) & 1 else -current for index, current in enumerate(currents))
                    for signs in range(2 ** len(currents)))
            if not any(abs(total - loads[name]["amps"]) <= tolerance for total in sums):
                raise CheckError(f"the grid currents at {name} ({', '.join(f'{current:.3e}' for current in currents)}"
                                 f" A) do not balance its {loads[name]['amps']:.3e} A")
            own += 1
            continue
        x0, y0, x1, y1 = loads[name]["box"]
        inside = [(x, y) for column in range(int(x0), int(x1) + 1) for row in range(int(y0), int(y1) + 1)
                  for x, y in near.get((node[0], column, row), ()) if x0 <= x <= x1 and y0 <= y <= y1]
        if not inside:
            raise CheckError(f"{name} has no grid node in its bin ({x0}, {y0}) - ({x1}, {y1})")
        merged += 1
    return own, merged


def terminal_voltages(path):
    """{'all', 'pins', 'top': [(voltage, instance, layer, x, y)]} of the voltage file."""
    groups = {}
    with open(path) as file:
        if not next(file).startswith("Instance,Terminal"):
            raise CheckError(f"{path} is not a voltage file")
        for line in file:
            name, terminal, layer, x, y, voltage = line.rstrip("\n").split(",")
            entry = (float(voltage), name.replace("\\", ""), layer, x, y)
            for group in ("pins" if name.startswith(LOAD_PREFIX) else "top", "all"):
                groups.setdefault(group, []).append(entry)
    return groups


def worst(entries, volts, ground):
    drop = (lambda voltage: voltage) if ground else (lambda voltage: volts - voltage)
    voltage, name, layer, x, y = max(entries, key=lambda entry: drop(entry[0]))
    return drop(voltage), name, layer, x, y


def solver_reports(log):
    """{net: (supply, worst drop, total power)} of the solver's IR reports."""
    reports = {}
    for block in log.split("########## IR report #################")[1:]:
        fields = dict(re.findall(r"^(\w[\w ]*?)\s*: (\S+)", block.split("######")[0], re.M))
        try:
            reports[fields["Net"]] = (float(fields["Supply voltage"]), float(fields["Worstcase IR drop"]),
                                      float(fields["Total power"]))
        except (KeyError, ValueError):
            raise CheckError("an IR report of the solver can't be read")
    return reports


def signoff_result(report, net):
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{net}":
            return item["text"]
    return "no result"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--top-run", required=True, help="sign-off's folder of a top run with power and ir")
    parser.add_argument("--partition-run", required=True, help="sign-off's folder of a partition run with power and ir")
    parser.add_argument("--out", required=True)
    parser.add_argument("--database", help="the top's final database, by default the top run's own")
    parser.add_argument("--bin-um", type=float, default=1.0, help="length of strap that one load stands for")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    config = read_config(args.config)
    limit = config.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise CheckError(f"{args.config} sets no limits.ir_drop_pct")

    # Runs of both levels
    top = read_report(args.top_run)
    part = read_report(args.partition_run)
    check_current(args.top_run, top)
    check_current(args.partition_run, part)
    corners = run_corner(args.top_run, top), run_corner(args.partition_run, part)
    if corners[0] != corners[1]:
        raise CheckError(f"the top run is at corner {corners[0]} and the partition run at {corners[1]}")
    nets = run_nets(args.top_run, top)
    if missing := set(nets) - set(run_nets(args.partition_run, part)):
        raise CheckError(f"the partition run has no IR result for {', '.join(sorted(missing))}")
    settings = {net: ir_settings(args.top_run, net) for net in nets}
    volts, layer_ohms, _, signoff_watts = settings[nets[0]]
    feeds = {net: settings[net][2] for net in nets}
    for net in nets[1:]:
        if settings[net][:2] != (volts, layer_ohms):
            raise CheckError(f"the top run's IR sessions differ in supply or resistances between {nets[0]} and {net}")

    partition = part["top"]
    partition_mw = figure(part, "power_mw")
    powers, copies = top_powers(args.top_run, config, partition, signoff_watts)
    currents = {net: Path(args.partition_run) / "ir" / f"{net}.current.csv" for net in nets}
    for net in nets:
        if not currents[net].is_file():
            raise CheckError(f"{currents[net]} is missing")
    database = Path(args.database or Path(args.top_run) / "layout" / "final.odb")
    if not database.is_file():
        raise CheckError(f"{database} is missing")

    # Settings of the solver session
    with open(out / "powers.txt", "w") as file:
        for name, watts in powers.items():
            file.write(f"{name}\t{watts!r}\n")

    def braced(words):
        return "{" + " ".join(str(word) for word in words) + "}"

    lines = [
        f"set database {braced([database.resolve()])}",
        f"set out {braced([out])}",
        f"set volts {volts!r}",
        f"set layer_ohms {braced(word for pair in layer_ohms.items() for word in pair)}",
        f"set nets {braced(nets)}",
        "set feeds [dict create " + " ".join(f"{net} {braced(braced(box) for box in feeds[net])}"
                                             for net in nets) + "]",
        "set config_feeds [dict create " + " ".join(
            f"{net} {braced(braced(point) for point in config.get('power', {}).get('sources', {}).get(net, []))}"
            for net in nets) + "]",
        f"set power_file {braced([out / 'powers.txt'])}",
        f"set partition_master {partition}",
        "set partition_currents [dict create " + " ".join(f"{net} {braced([currents[net].resolve()])}"
                                                          for net in nets) + "]",
        f"set bin_um {args.bin_um!r}",
    ]
    (out / "settings.tcl").write_text("\n".join(lines) + "\n")

    # Solve
    log_path = out / "partition_load_ir.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(Path(__file__).with_suffix(".tcl").resolve())]
    start = time.monotonic()
    with open(log_path, "w") as log_file:
        status = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT, cwd=out,
                                env=os.environ | {"IR_SETTINGS": str(out / "settings.tcl")}).returncode
    seconds = time.monotonic() - start
    peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 ** 2
    log = log_path.read_text(errors="replace")
    if status != 0 or "partition load: solved" not in log:
        errors = [line for line in log.splitlines() if line.startswith(("[ERROR", "Error"))]
        raise CheckError(f"the solver session failed; see {log_path}\n" + "\n".join(errors or log.splitlines()[-10:]))
    solved = solver_reports(log)

    # Judge each rail
    loads = read_loads(out / "loads.txt")
    report = [f"partition load IR: {copies} x {partition} at {partition_mw:.2f} mW, entered at their strap pins "
              f"in {args.bin_um} um bins; supply {volts} V; limit {limit}% a rail"]
    failed = False
    for net in nets:
        if net not in solved:
            raise CheckError(f"the solver reported nothing for {net}; see {log_path}")
        supply, solver_drop, solver_watts = solved[net]
        entered = sum(load["amps"] for load in loads.values() if load["net"] == net)
        expected = copies * partition_mw / 1e3 / volts
        if abs(entered - expected) > 5e-3 * expected:
            raise CheckError(f"{net}: the partitions' pins carry {entered:.4f} A in their own run, "
                             f"where their power gives {expected:.4f} A")
        if abs(solver_watts - sum(powers.values()) - entered * volts) > 5e-3 * solver_watts:
            raise CheckError(f"{net}: the solver counts {solver_watts} W, not the "
                             f"{sum(powers.values()) + entered * volts:.4f} W that were entered")
        own, merged = check_load_nodes(net, out / f"{net}.current.csv", loads)

        voltages = terminal_voltages(out / f"{net}.voltage.csv")
        if "pins" not in voltages or "top" not in voltages:
            raise CheckError(f"{net}: the voltage file lacks the partition loads or the top's instances")
        ground = supply == 0.0
        every = worst(voltages["all"], volts, ground)
        pins = worst(voltages["pins"], volts, ground)
        cells = worst(voltages["top"], volts, ground)
        percent = 100 * max(every[0], solver_drop) / volts
        failed |= percent > limit

        report.append(f"{net}: {percent:.2f}% ({10 * percent * volts:.1f} mV) {'FAIL' if percent > limit else 'pass'}, "
                      f"worst node at {every[1]} ({every[2]}, {every[3]}, {every[4]})")
        report.append(f"{net}:   partition pins {100 * pins[0] / volts:.2f}% at {pins[1]} ({pins[3]}, {pins[4]})")
        report.append(f"{net}:   top instances {100 * cells[0] / volts:.2f}% at {cells[1]} ({cells[3]}, {cells[4]})")
        report.append(f"{net}:   {own + merged} loads of {entered * 1e3:.1f} mA in all, {own} at a node of their "
                      f"own and {merged} merged into a via stack in their bin")
        report.append(f"{net}:   sign-off, with each partition one load: {signoff_result(top, net)}")
    report += [line.replace("partition load: ", "partition load IR: ") for line in log.splitlines()
               if line.startswith("partition load: note:")]
    report.append(f"partition load IR: solver session {seconds:.0f} s, peak {peak_gb:.1f} GB")
    report.append(f"partition load IR: {'FAIL' if failed else 'PASS'}")
    (out / "partition_load_ir.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"partition load IR: can't run: {error}", file=sys.stderr)
        sys.exit(2)
