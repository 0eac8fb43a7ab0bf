#!/usr/bin/env python3
"""Compare the port arcs of a block's Liberty model with the sign-off's timing of the same block, mode and corner."""

import argparse
import bisect
import hashlib
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


# Liberty reader

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty near {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, newline, symbol, word = match.groups()
        if comment or newline:
            continue
        if string is not None:
            yield string[1:-1]
        elif symbol is not None:
            yield symbol
        elif word is not None:
            yield word


def parse_liberty(path):
    stream = list(tokens(Path(path).read_text())) + ["}"]
    index = 0

    def values_until(end):
        nonlocal index
        found = []
        while stream[index] != end:
            if stream[index] != ",":
                found.append(stream[index])
            index += 1
        index += 1
        return found

    def group_body(group):
        nonlocal index
        while stream[index] != "}":
            name = stream[index]
            index += 1
            if stream[index] == ":":
                index += 1
                group.attrs[name] = values_until(";")[0] if stream[index + 1] == ";" else " ".join(values_until(";"))
            elif stream[index] == "(":
                index += 1
                args = values_until(")")
                if stream[index] == "{":
                    index += 1
                    child = Group(name, args)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if stream[index] == ";":
                        index += 1
                    group.attrs[name] = args
            else:
                raise ValueError(f"unexpected Liberty token {stream[index]!r} after {name}")
        index += 1

    root = Group("root", [])
    group_body(root)
    return root.groups[0]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0], {}) if group.args else {}
        self.axes = {}
        for number in ("1", "2"):
            variable = template.get(f"variable_{number}")
            index = group.attrs.get(f"index_{number}") or template.get(f"index_{number}")
            if variable and index:
                self.axes[variable] = [float(value) for value in index[0].split(",")]
        self.order = [template.get("variable_1"), template.get("variable_2")]
        rows = [[float(value) for value in row.split(",")] for row in group.attrs["values"]]
        self.rows = rows

    def lookup(self, point):
        first, second = self.order
        if second and second in self.axes and first in self.axes:
            return interpolate_2d(self.axes[first], self.axes[second], self.rows, point[first], point[second])
        if first in self.axes:
            row = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return interpolate_1d(self.axes[first], row, point[first])
        return self.rows[0][0]


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    low, high = axis[position], axis[position + 1]
    return position, position + 1, (value - low) / (high - low)


def interpolate_1d(axis, row, value):
    low, high, weight = bracket(axis, value)
    return row[low] + weight * (row[high] - row[low])


def interpolate_2d(first_axis, second_axis, rows, first, second):
    low, high, weight = bracket(first_axis, first)
    near = interpolate_1d(second_axis, rows[low], second)
    far = interpolate_1d(second_axis, rows[high], second)
    return near + weight * (far - near)


def model_arcs(path, cell_name):
    library = parse_liberty(path)
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template") and group.args:
            templates[group.args[0]] = group.attrs
    cells = [cell for cell in library.find("cell") if cell.args[0] == cell_name]
    if not cells:
        raise ValueError(f"no cell {cell_name} in {path}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.find("pin"))
    arcs = {}
    for pin in pins:
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin")
            if kind not in ("setup_rising", "hold_rising", "rising_edge") or not related:
                continue
            early = "sdf_cond" in timing.attrs
            tables = {table.kind: Table(table, templates) for table in timing.groups
                      if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
            arcs[(pin.args[0], kind, related, early)] = tables
    return arcs


# Sign-off figures

def signoff_ports(folder, mode, corner):
    table = Path(folder) / "timing" / mode / CORNERS[corner] / "sta.tsv"
    if not table.is_file():
        raise FileNotFoundError(f"{table} is missing")
    clocks = {}
    uncertainty = {}
    reference = {}
    delays = {}
    loads = {}
    slack = {}
    ports = {}
    derates = {"-early": 1.0, "-late": 1.0}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "clock":
            clocks[fields[1]] = (float(fields[2]), fields[4])
        elif kind == "reference":
            reference[fields[1]] = float(fields[3])
        elif kind == "port":
            ports[fields[1]] = fields[2]
        elif kind == "sdc" and fields[1] == "set_timing_derate":
            derates[fields[2]] = float(fields[3])
        elif kind == "sdc" and fields[1] == "set_clock_uncertainty":
            uncertainty[(fields[4].removeprefix("clocks:"), fields[2])] = float(fields[3])
        elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            value = float(fields[2])
            clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
            bound = "max" if "-max" in fields else "min"
            # A delay without a reference pin counts from the clock's ideal edge at its source (pin timing).
            referenced = "-reference_pin" in fields
            for port in fields[-1].removeprefix("ports:").split(" "):
                delays[(port, bound)] = (clock, value, referenced)
        elif kind == "sdc" and fields[1] == "set_load":
            # The table gives loads in fF, the model pF.
            for port in fields[-1].removeprefix("ports:").split(" "):
                loads[port] = float(fields[-2]) / 1000
        elif kind == "slack":
            bound, check, value, endpoint, startpoint = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            port = endpoint if check.startswith("output") else startpoint
            key = (port, "setup" if bound == "max" else "hold")
            slack[key] = min(value, slack.get(key, value))
    for port, check in [key for key in slack if key[0] not in ports and not key[0] in delays_of(delays)]:
        del slack[(port, check)]
    return clocks, uncertainty, reference, derates, delays, loads, slack, ports


def delays_of(delays):
    return {port for port, _ in delays}


def check_inputs(folder, files):
    if not files:
        return
    report = Path(folder) / "report.json"
    if not report.is_file():
        raise FileNotFoundError(f"{report} is missing")
    recorded = json.loads(report.read_text()).get("inputs", {})
    for name, path in files:
        digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        if recorded.get(name) != digest:
            raise ValueError(f"the sign-off in {folder} timed another {name} than {path}")


# Comparison

def model_slack(arcs, port, direction, check, clock_port, period, setup_margin, hold_margin, edge, slew, load):
    point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
             "input_net_transition": slew, "total_output_net_capacitance": load}
    if direction == "input":
        kind = "setup_rising" if check == "setup" else "hold_rising"
        tables = arcs.get((port, kind, clock_port, False)) or arcs.get((port, kind, clock_port, True))
        if not tables:
            return None
        need = max(table.lookup(point) for name, table in tables.items() if name.endswith("constraint"))
        if check == "setup":
            return period - setup_margin - edge - need
        return edge - need - hold_margin
    tables = arcs.get((port, "rising_edge", clock_port, check == "hold"))
    if not tables:
        return None
    delays = [table.lookup(point) for name, table in tables.items() if name.startswith("cell_")]
    if check == "setup":
        return period + edge - setup_margin - max(delays)
    return min(delays) - edge - hold_margin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--slew", type=float, default=0.1, help="clock and data slew at the ports, ns")
    parser.add_argument("--timed", nargs=2, action="append", default=[], metavar=("NAME", "FILE"),
                        help="an input that the sign-off must have timed, by its name in report.json")
    args = parser.parse_args()

    try:
        check_inputs(args.signoff, args.timed)
        arcs = model_arcs(args.lib, args.cell)
        clocks, uncertainty, reference, derates, delays, loads, slack, ports = signoff_ports(args.signoff, args.mode, args.corner)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"lib: FAIL, {error}")
        return 1

    rows = []
    failed = []
    skipped = []
    directions = dict(ports)
    for port, _ in slack:
        directions.setdefault(port, "output")
    for port in sorted(directions):
        direction = directions[port]
        bound_of = {"setup": "max", "hold": "min"}
        for check in ("setup", "hold"):
            signed = slack.get((port, check))
            delay = delays.get((port, bound_of[check]))
            if delay is None:
                if signed is not None:
                    skipped.append(f"{port} {check}")
                continue
            clock, value, referenced = delay
            period, clock_port = clocks[clock]
            # Inputs arrive the port delay after the reference pin's clock, and outputs are required that much
            # before it. The sign-off derates the reference pin's clock path like any other: the late arrival
            # launches inputs at setup and captures outputs at hold, the early one the other two.
            late = (direction == "input") == (check == "setup")
            latency = reference.get(clock, 0.0) * derates["-late" if late else "-early"] if referenced else 0.0
            edge = latency + value if direction == "input" else latency - value
            modeled = model_slack(arcs, port, direction, check, clock_port, period,
                                  uncertainty.get((clock, "-setup"), 0.0), uncertainty.get((clock, "-hold"), 0.0),
                                  edge, args.slew, loads.get(port, 0.0))
            if signed is None and modeled is None:
                continue
            if signed is None or modeled is None:
                failed.append(f"{port} {check} {'no arc in the model' if modeled is None else 'no path at sign-off'}")
                rows.append((port, check, signed, modeled, None))
                continue
            difference = modeled - signed
            rows.append((port, check, signed, modeled, difference))
            if abs(difference) > args.tolerance:
                failed.append(f"{port} {check} {difference:+.3f}")

    if not rows:
        print("lib: FAIL, no port was compared")
        return 1
    print(f"{'port':24} {'check':6} {'sign-off':>9} {'model':>9} {'diff':>8}")
    for port, check, signed, modeled, difference in rows:
        shown = [f"{value:9.3f}" if value is not None else f"{'-':>9}" for value in (signed, modeled)]
        mark = "" if difference is not None and abs(difference) <= args.tolerance else "  <"
        print(f"{port:24} {check:6} {shown[0]} {shown[1]} {difference if difference is not None else float('nan'):+8.3f}{mark}")
    compared = [row[4] for row in rows if row[4] is not None]
    worst = max(compared, key=abs) if compared else float("nan")
    print(f"lib: {args.mode} {args.corner}, {len(rows)} port checks, worst difference {worst:+.3f} ns, "
          f"tolerance {args.tolerance:.3f} ns")
    if skipped:
        print(f"lib: not compared, no port delay at sign-off: {', '.join(skipped)}")
    if failed:
        print(f"lib: FAIL, {', '.join(failed)}")
        return 1
    print("lib: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
