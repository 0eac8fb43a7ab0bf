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
    return parse_text(Path(path).read_text())


def parse_text(text):
    stream = list(tokens(text)) + ["}"]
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
    capacitance = {}
    for pin in pins:
        for edge in ("rise", "fall"):
            value = pin.attrs.get(f"{edge}_capacitance", pin.attrs.get("capacitance"))
            if value is not None:
                capacitance[(pin.args[0], edge)] = float(value)
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin")
            if kind not in ("setup_rising", "hold_rising", "rising_edge") or not related:
                continue
            early = "sdf_cond" in timing.attrs
            tables = {table.kind: Table(table, templates) for table in timing.groups
                      if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
            arcs[(pin.args[0], kind, related, early)] = tables
    return arcs, capacitance


# The kit's driving cells, as the sign-off's set_driving_cell gives them

def kit_cell(path, name):
    """The cell's group and the library's table templates, without parsing the whole library."""
    text = Path(path).read_text()
    pieces = []
    for match in re.finditer(r'\b(lu_table_template\s*\([^)]*\)\s*\{[^}]*\})', text):
        pieces.append(match.group(1))
    start = re.search(r'\bcell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
    if not start:
        raise ValueError(f"no cell {name} in {path}")
    depth = 0
    for position in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            break
    else:
        raise ValueError(f"unreadable cell {name} in {path}")
    pieces.append(text[start.start():position + 1])
    root = parse_text("library (kit) {\n" + "\n".join(pieces) + "\n}\n")
    templates = {group.args[0]: group.attrs for group in root.groups if group.kind.endswith("_template") and group.args}
    return root.find("cell")[0], templates


def drive(kit, cell, pin, transition, load):
    """Delay and output slew of a driving cell's pin for each output edge, from an input slew, at a load in pF."""
    group, templates = kit
    outputs = [each for each in group.find("pin") if each.args[0] == pin]
    if not outputs or not outputs[0].find("timing"):
        raise ValueError(f"no timing arc to {cell}/{pin}")
    timing = outputs[0].find("timing")[0]
    point = {"input_net_transition": transition, "total_output_net_capacitance": load}
    unloaded = {"input_net_transition": transition, "total_output_net_capacitance": 0.0}
    tables = {table.kind: Table(table, templates) for table in timing.groups}
    # The timer counts the driver's delay beyond its delay into no load.
    return {edge: (tables[f"cell_{edge}"].lookup(point) - tables[f"cell_{edge}"].lookup(unloaded),
                   tables[f"{edge}_transition"].lookup(point)) for edge in ("rise", "fall")}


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
    drivers = {}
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
        elif kind == "sdc" and fields[1] == "set_driving_cell":
            options = dict(zip(fields[2:-1:2], fields[3:-1:2]))
            driver = (options["-lib_cell"], options["-pin"], float(options.get("-input_transition_rise", 0)),
                      float(options.get("-input_transition_fall", 0)))
            for port in fields[-1].removeprefix("ports:").split(" "):
                drivers[port] = driver
        elif kind == "sdc" and fields[1] == "set_input_transition":
            raise ValueError("set_input_transition is not read by this check")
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
    return clocks, uncertainty, reference, derates, delays, loads, slack, ports, drivers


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


# The integration page's port table

def pin_rows(path):
    """Rows of the port table whose clock counts from the pin: (names, direction, window in ns, hold in ns)."""
    lines = Path(path).read_text().splitlines()
    start = next((number for number, line in enumerate(lines) if "- Hold at the pin" in line), None)
    if start is None:
        raise ValueError(f"no port table with a column 'Hold at the pin' in {path}")
    rows = []
    cells = []
    for line in lines[start + 1:]:
        if line and not line.startswith(" "):
            break
        stripped = line.strip()
        if stripped.startswith("* - "):
            if cells:
                rows.append(cells)
            cells = [stripped[4:]]
        elif (stripped.startswith("- ") or stripped == "-") and cells:
            cells.append(stripped[2:])
        elif stripped and cells:
            cells[-1] += " " + stripped
    if cells:
        rows.append(cells)
    found = []
    for cells in rows:
        if len(cells) != 4:
            raise ValueError(f"port table row with {len(cells)} cells: {cells[0]}")
        names, clock, share, hold = cells
        if "at the pin" not in clock:
            continue
        window = re.search(r"\(([0-9.]+) ns\)", share)
        held = re.fullmatch(r"([0-9.]+) ns", hold.strip())
        if not window or not held:
            raise ValueError(f"unreadable window or hold in the port table row {names}")
        direction = "output" if "(output" in names else "input" if "(input" in names else None
        if direction is None:
            raise ValueError(f"port table row {names} gives no direction")
        found.append((re.findall(r"``([a-z_]+)``", names), direction, float(window.group(1)), float(held.group(1))))
    if not found:
        raise ValueError(f"no row of the port table in {path} counts from the pin")
    return found


def table_slacks(model, table, ports, clocks, uncertainty, loads):
    """The model's slack at each pin-timed port when the chip uses exactly the window and hold of its table row."""
    clock, = [name for name, (period, port) in clocks.items() if port == "clk"]
    period = clocks[clock][0]
    found = []
    for names, direction, window, hold in table:
        matched = [port for port in ports if any(port == name or port.startswith(name + "[") for name in names)]
        if not matched:
            raise ValueError(f"no port of the model matches the port table row {', '.join(names)}")
        for port in sorted(matched):
            for check, value in (("setup", window), ("hold", hold)):
                # The window is an input's latest change after the pin's edge, or the chip's share of an output's
                # path. An output's hold at the pin is the least time that its data must stay after the edge.
                delay = -value if direction == "output" and check == "hold" else value
                slack = model.slack(port, direction, check, "clk", period, uncertainty.get((clock, "-setup"), 0.0),
                                    uncertainty.get((clock, "-hold"), 0.0), 0.0, delay, loads.get(port, 0.0))
                if slack is None:
                    raise ValueError(f"no {check} arc for {port} in the model")
                found.append((port, check, slack))
    return found


# Comparison

class Model:
    """A block's Liberty model timed as an integrator's timer does: port drivers from the kit, loads, and the derates
    on the model's delay arcs. The check arcs already hold the block's own derates."""

    def __init__(self, arcs, capacitance, drivers, kit, derates):
        self.arcs = arcs
        self.capacitance = capacitance
        self.drivers = drivers
        self.kit = kit
        self.derates = derates

    def source(self, port, edge):
        """Delay and slew from the port's driving cell into the model's pin, underated; none for an ideal port."""
        if port not in self.drivers:
            return 0.0, 0.0
        cell, pin, rise, fall = self.drivers[port]
        if cell not in self.kit:
            raise ValueError(f"the driving cell {cell} of {port} is not in the kit's Liberty")
        load = self.capacitance.get((port, edge))
        if load is None:
            raise ValueError(f"no capacitance for {port} in the model")
        return drive(self.kit[cell], cell, pin, rise if edge == "rise" else fall, load)[edge]

    def slack(self, port, direction, check, clock_port, period, setup_margin, hold_margin, reference, value, load):
        late, early = self.derates["-late"], self.derates["-early"]
        setup = check == "setup"
        # The timer takes the reference pin's late arrival for max paths and its early one for min paths.
        edge = reference * (late if setup else early)
        clock_delay, clock_slew = self.source(clock_port, "rise")
        if direction == "input":
            kind = "setup_rising" if setup else "hold_rising"
            tables = self.arcs.get((port, kind, clock_port, False)) or self.arcs.get((port, kind, clock_port, True))
            if not tables:
                return None
            worst = None
            for data_edge in ("rise", "fall"):
                table = tables.get(f"{data_edge}_constraint")
                if table is None:
                    continue
                data_delay, data_slew = self.source(port, data_edge)
                need = table.lookup({"constrained_pin_transition": data_slew, "related_pin_transition": clock_slew})
                if setup:
                    arrival = edge + value + data_delay * late
                    result = period + clock_delay * early - setup_margin - need - arrival
                else:
                    arrival = edge + value + data_delay * early
                    result = arrival - clock_delay * late - need - hold_margin
                worst = result if worst is None else min(worst, result)
            return worst
        tables = self.arcs.get((port, "rising_edge", clock_port, not setup))
        if not tables:
            return None
        # The timer loads the model's output with the pin's own capacitance (the block's wire to the port) as well
        # as the port's load, and the model's tables start from that capacitance.
        delays = []
        for name, table in tables.items():
            if name.startswith("cell_"):
                net = load + self.capacitance.get((port, name.removeprefix("cell_")), 0.0)
                delays.append(table.lookup({"input_net_transition": clock_slew, "total_output_net_capacitance": net}))
        if setup:
            arrival = (clock_delay + max(delays)) * late
            return period + edge - value - setup_margin - arrival
        arrival = (clock_delay + min(delays)) * early
        return arrival - (edge - value) - hold_margin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--kit-lib", required=True,
                        help="the kit's cell Liberty for the port drivers, with %% for the corner's full name")
    parser.add_argument("--pending", help="rows check-lib/CELL/PORT/CHECK of this file are open, not failed")
    parser.add_argument("--port-table", help="the integration page, whose pin-timed rows the model must meet")
    parser.add_argument("--timed", nargs=2, action="append", default=[], metavar=("NAME", "FILE"),
                        help="an input that the sign-off must have timed, by its name in report.json")
    args = parser.parse_args()

    try:
        check_inputs(args.signoff, args.timed)
        arcs, capacitance = model_arcs(args.lib, args.cell)
        clocks, uncertainty, reference, derates, delays, loads, slack, ports, drivers = \
            signoff_ports(args.signoff, args.mode, args.corner)
        kit_lib = args.kit_lib.replace("%", CORNERS[args.corner])
        kit = {cell: kit_cell(kit_lib, cell) for cell in {driver[0] for driver in drivers.values()}}
        model = Model(arcs, capacitance, drivers, kit, derates)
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
            # before it. A delay without a reference pin counts from the clock's edge at its source.
            latency = reference.get(clock, 0.0) if referenced else 0.0
            try:
                modeled = model.slack(port, direction, check, clock_port, period,
                                      uncertainty.get((clock, "-setup"), 0.0), uncertainty.get((clock, "-hold"), 0.0),
                                      latency, value, loads.get(port, 0.0))
            except (ValueError, KeyError) as error:
                print(f"lib: FAIL, {port} {check}: {error}")
                return 1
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
    if args.port_table:
        try:
            table = table_slacks(model, pin_rows(args.port_table), directions, clocks, uncertainty, loads)
        except (OSError, ValueError, KeyError) as error:
            print(f"lib: FAIL, port table: {error}")
            return 1
        worst = min(table, key=lambda row: row[2])
        print(f"lib: port table, {len(table)} pin-timed checks, worst slack {worst[2]:+.3f} ns ({worst[0]} {worst[1]})")
        failed.extend(f"{port} {check} {slack:+.3f} against the port table" for port, check, slack in table if slack < 0)
    listed = set()
    if args.pending:
        for line in Path(args.pending).read_text().splitlines():
            words = line.split()
            if words and words[0].startswith("check-lib/"):
                listed.add(words[0])
    opened = [item for item in failed if "check-lib/{}/{}".format(args.cell, "/".join(item.split()[:2])) in listed]
    failed = [item for item in failed if item not in opened]
    if failed:
        print(f"lib: FAIL, {', '.join(failed)}")
        return 1
    if opened:
        print(f"lib: OPEN, {', '.join(opened)} (rows of {args.pending})")
        return 0
    print("lib: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
