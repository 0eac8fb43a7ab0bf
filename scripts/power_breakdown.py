#!/usr/bin/env python3
"""Power of both levels by group, unit, clock gate and register group, from the sign-off's or our own tables."""
import argparse
import json
import math
import os
import re
import statistics
import sys
from collections import defaultdict

LEVELS = ("clu_part", "clu_top")
PARTS = ("u_part0", "u_part1", "u_part2", "u_part3")
PERIOD_NS = 6.25


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure("missing input %s" % path)
    return path


# instance tables
def read_table(path):
    table = {}
    with open(need(path)) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise ValueError
            except ValueError:
                raise Failure("%s:%d: line does not parse: %r" % (path, number, line.rstrip("\n")))
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure("%s:%d: total is not the sum of its parts" % (path, number))
            table[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
    if not table:
        raise Failure("%s: no instances" % path)
    return table


# pin directions of every cell, from the Liberty files
def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        with open(need(path)) as source:
            for line in source:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = re.sub(r"\[.*", "", match.group(2))
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


# flat netlist: instance -> cell and pin -> nets
def read_netlist(path):
    text = open(need(path)).read()
    body = text[text.index(";") + 1:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("wire", "input", "output", "assign", "endmodule", "inout"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise Failure("%s: statement does not parse: %r" % (path, statement[:120]))
        cell, name, pins = match.groups()
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", pins, re.S):
            nets = nets.strip().strip("{}")
            connections[pin] = [net.strip().lstrip("\\").strip() for net in nets.split(",") if net.strip()]
        instances[name.lstrip("\\")] = (cell, connections)
    return instances


# the engine's own total of a run of scripts/power_run.tcl, in mW
def read_run_total(path):
    with open(need(path)) as source:
        for line in source:
            if line.startswith("Total "):
                return float(line.split()[4]) * 1e3
    raise Failure("%s: no Total line" % path)


def read_groups(path):
    groups = defaultdict(set)
    with open(need(path)) as source:
        for line in source:
            if line.startswith("GROUP "):
                _, group, name = line.split(None, 2)
                groups[group].add(name.strip())
    if not groups["sequential"] or not groups["clock"]:
        raise Failure("%s: no GROUP lines" % path)
    return groups


# activity of a pin as (transitions per cycle, share of time high)
def read_activity_tcl(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(need(path)) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)) * PERIOD_NS * 1e-9, float(match.group(3)))
    if not activity:
        raise Failure("%s: no activity lines" % path)
    return activity


def read_activity_saif(path):
    activity = {}
    scope = []
    duration = timescale = None
    net_pattern = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)")
    with open(need(path)) as source:
        for line in source:
            stripped = line.strip()
            indent = len(line) - len(line.lstrip(" "))
            if stripped.startswith("(DURATION"):
                duration = float(stripped.split()[1].rstrip(")"))
            elif stripped.startswith("(TIMESCALE"):
                value = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", stripped)
                timescale = int(value.group(1)) * {"us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[value.group(2)]
            elif stripped.startswith("(INSTANCE"):
                scope.append((indent, stripped.split()[1].replace("\\", "")))
            elif stripped == ")":
                if scope and scope[-1][0] == indent:
                    scope.pop()
            elif len(scope) >= 2:
                match = net_pattern.match(stripped)
                if match:
                    cycles = duration * timescale / (PERIOD_NS * 1e-9)
                    activity["%s.%s" % (scope[-1][1], match.group(1))] = (int(match.group(4)) / cycles,
                                                                         int(match.group(3)) / duration)
    if duration is None or timescale is None or not activity:
        raise Failure("%s: no DURATION, TIMESCALE or cell nets" % path)
    return activity


def strip_bits(name):
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


# units of each level by hierarchical name
PART_UNITS = [
    (r"g_link\[\d+\]\.u_link\.u_link_rx\.", "link front ends (u_link_rx)"),
    (r"g_link\[\d+\]\.u_link\.u_id_check\.", "ID checks"),
    (r"g_link\[\d+\]\.u_link\.u_expander\.", "expanders"),
    (r"g_link\[\d+\]\.u_link\.u_(sorter|merge)\.", "sorters and merges"),
    (r"g_link\[\d+\]\.u_link\.u_frag_writer\.", "frag writers"),
    (r"g_link\[\d+\]\.u_link\.u_buffer\.u_macro\b", "fragment buffer SRAMs"),
    (r"g_link\[\d+\]\.u_link\.u_buffer\.", "fragment buffer wrappers (logic)"),
    (r"g_link\[\d+\]\.u_link\.(masked|u_reset)", "link mask and reset flops"),
    (r"g_port\[\d+\]\.u_search_port\.", "search ports"),
    (r"u_reader\.", "reader"),
    (r"u_regs\.", "register block"),
    (r"(u_trig_table\.|expired_delay)", "trigger table"),
    (r"u_done\.", "done reports"),
    (r"u_reset\.", "reset synchronizer"),
]
TOP_UNITS = [
    (r"u_builder\.", "event builder"),
    (r"u_status\.u_sram\d\.u_macro\b", "status table SRAMs"),
    (r"u_status\.", "status table"),
    (r"u_out_fifo\.u_sram_(hi|lo)\.u_macro\b", "output FIFO SRAMs"),
    (r"u_out_fifo\.", "output FIFO"),
    (r"u_apb\.", "APB block"),
    (r"u_expiry\.", "expiry"),
    (r"u_trig_in\.", "trigger input"),
    (r"u_reset_", "reset synchronizers"),
]
CLOCK_TREE = "clock tree buffers"
CLOCK_GATES = "clock gates"
SCAN_TREE = "scan-enable and scan-mode trees"
SPARES = "spare cells"
LOGIC_LEFT = "logic, unattributed"
BUFFERS_LEFT = "layout buffers, unattributed"
PARTITIONS = "partitions (4 clu_part)"
PARTITION_PORTS = "cells between the partitions' pins and the top's"
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
LAYOUT_NAME = re.compile(r"(rebuffer|hold|fanout|load_slew|max_cap|remap|input|output|split|wire|eco_port_hold)")


def unit_by_name(level, name, cell):
    if cell == "sg13g2_slgcp_1":
        return CLOCK_GATES
    if name.startswith("eco_spare"):
        return SPARES
    if level == "clu_top" and cell == "clu_part":
        return PARTITIONS
    for pattern, unit in PART_UNITS if level == "clu_part" else TOP_UNITS:
        if re.match(pattern, name):
            return unit
    return None


class Level:
    def __init__(self, level, folder, table, liberty):
        self.level = level
        self.table = table
        self.groups = read_groups(os.path.join(folder, "power", "clocks.log"))
        libs = [liberty] + sorted(os.path.join(folder, "power", name) for name in os.listdir(os.path.join(folder, "power"))
                                  if re.match(r"macro\d+\.lib$", name))
        self.directions = read_directions(libs)
        self.netlist = read_netlist(os.path.join(folder, "layout", "final.v"))
        missing = [name for name in table if name not in self.netlist and not PHYSICAL.match(table[name][0])]
        if missing:
            raise Failure("%s: %d instances of the table are not in the netlist, such as %s"
                          % (level, len(missing), missing[0]))
        self.connect()

    def connect(self):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.netlist.items():
            if PHYSICAL.match(cell):
                continue
            for pin, nets in pins.items():
                direction = self.directions.get(cell, {}).get(pin)
                if direction is None:
                    raise Failure("%s: no direction for %s/%s (%s)" % (self.level, name, pin, cell))
                for net in nets:
                    if re.match(r"\d+'[bh]", net):
                        continue
                    (self.drivers if direction == "output" else self.loads)[net].append((name, pin))

    def outputs(self, name):
        cell, pins = self.netlist[name]
        return [net for pin, nets in pins.items() if self.directions[cell].get(pin) == "output" for net in nets]

    def inputs(self, name):
        cell, pins = self.netlist[name]
        return [net for pin, nets in pins.items() if self.directions[cell].get(pin) != "output" for net in nets]

    # Units by name first, then the clock network, then unnamed cells by the units they feed or are fed by.
    def attribute(self):
        unit = {}
        for name, row in self.table.items():
            if PHYSICAL.match(row[0]):
                unit[name] = None
                continue
            unit[name] = unit_by_name(self.level, name, row[0])
            if unit[name] is None and name in self.groups["clock"]:
                unit[name] = CLOCK_TREE
        for name in self.groups["clock"]:
            if name in unit and unit[name] not in (CLOCK_GATES,):
                unit[name] = CLOCK_TREE
        self.how = {}

        # The scan-enable and scan-mode trees are buffers from their ports to every unit, so they get a row.
        nets = ["scan_en", "scan_mode"]
        while nets:
            for load, _ in self.loads[nets.pop()]:
                if unit.get(load, CLOCK_TREE) is None and re.match(r"sg13g2_(buf|inv|dlygate)", self.table[load][0]):
                    unit[load] = SCAN_TREE
                    nets.extend(self.outputs(load))
        open_names = [name for name in unit if unit[name] is None and not PHYSICAL.match(self.table[name][0])]
        for rule in ("loads", "drivers"):
            changed = True
            while changed:
                changed = False
                for name in open_names:
                    if unit[name] is not None:
                        continue
                    if rule == "loads":
                        near = [load for net in self.outputs(name) for load, _ in self.loads[net]]
                    else:
                        near = [driver for net in self.inputs(name) for driver, _ in self.drivers[net]]
                    units = {unit.get(other) for other in near} - {CLOCK_TREE, CLOCK_GATES, SPARES, SCAN_TREE}
                    if units == {PARTITIONS, PARTITION_PORTS}:
                        units = {PARTITION_PORTS}
                    if len(units) == 1 and None not in units:
                        unit[name] = units.pop()
                        if unit[name] in (PARTITIONS, PARTITION_PORTS):
                            unit[name] = PARTITION_PORTS
                        self.how[name] = rule
                        changed = True
        for name in open_names:
            if unit[name] is None:
                unit[name] = BUFFERS_LEFT if LAYOUT_NAME.match(name) else LOGIC_LEFT
        self.unit = unit

    # registers behind each clock gate, through the clock tree's buffers
    def gating(self):
        sequential = {name for name in self.groups["sequential"] if name in self.table
                      and self.table[name][0].startswith("sg13g2_") and self.table[name][0] != "sg13g2_slgcp_1"}
        self.registers = sequential
        self.gated = {}
        for name, row in self.table.items():
            if row[0] != "sg13g2_slgcp_1":
                continue
            registers = []
            nets = self.outputs(name)
            seen = set()
            while nets:
                net = nets.pop()
                for load, pin in self.loads[net]:
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in sequential:
                        registers.append(load)
                    elif load in self.groups["clock"]:
                        nets.extend(self.outputs(load))
            self.gated[name] = registers
        behind = {register for registers in self.gated.values() for register in registers}
        self.ungated = {name for name in sequential if name not in behind}


def level_power(table):
    return sum(row[4] for row in table.values())


def figure_groups(level, table, extra_macro=0.0):
    groups = defaultdict(float)
    for name, row in table.items():
        for index, key in ((1, "internal"), (2, "switching"), (3, "leakage")):
            groups[key] += row[index]
        if row[0].startswith("RM_IHPSG13") or row[0] == "clu_part":
            groups["macro"] += row[4]
        elif name in level.groups["sequential"]:
            groups["sequential"] += row[4]
        elif name in level.groups["clock"]:
            groups["clock"] += row[4]
        else:
            groups["combinational"] += row[4]
    groups["macro"] += extra_macro
    groups["power"] = groups["clock"] + groups["sequential"] + groups["combinational"] + groups["macro"]
    return groups


def print_table(title, header, rows):
    print("\n%s" % title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(widths[column]) if column == 0 else str(cell).rjust(widths[column])
                               for column, cell in enumerate(row)))


def mw(value):
    return "%.3f" % value


def share(value):
    return "-" if value is None else "%.1f%%" % (100 * value)


def report(level, name, activity, partition_mw, signoff_figures, tolerance, own_run):
    table = level.table
    extra = partition_mw if name == "clu_top" else 0.0
    total = level_power(table) + extra
    groups = figure_groups(level, table, extra)
    print("\n== %s: %.2f mW ==" % (name, total))

    # (a) groups
    rows = []
    for key in ("power", "internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        signoff = signoff_figures.get(key + "_mw" if key == "power" else key + "_power_mw")
        rows.append([key, mw(groups[key]), "-" if signoff is None else mw(signoff)])
    print_table("Groups (mW; internal, switching and leakage without the partitions at the top)",
                ["group", "this table", "run's report" if own_run else "sign-off report"], rows)

    # (b) units
    by_unit = defaultdict(lambda: [0, 0.0, 0.0])
    for instance, unit in level.unit.items():
        if unit is None:
            continue
        row = table[instance]
        by_unit[unit][0] += 1
        by_unit[unit][1] += row[4]
        by_unit[unit][2] += row[1] + row[2] if instance in level.groups["sequential"] else 0.0
    if extra:
        by_unit[PARTITIONS][1] += extra
    units_sum = sum(value[1] for value in by_unit.values())
    rows = [[unit, value[0], mw(value[1]), "%.1f%%" % (100 * value[1] / total)]
            for unit, value in sorted(by_unit.items(), key=lambda item: -item[1][1])]
    rows.append(["sum of units", "", mw(units_sum), ""])
    print_table("Units (cells, mW, share)", ["unit", "cells", "mW", "share"], rows)
    moved = defaultdict(int)
    for instance, rule in level.how.items():
        moved[rule] += 1
    print("  unnamed cells attributed by their loads: %d, by their drivers: %d"
          % (moved["loads"], moved["drivers"]))
    if abs(units_sum - total) > tolerance:
        raise Failure("%s: units add up to %.4f mW against %.4f mW" % (name, units_sum, total))
    if abs(total - signoff_figures["power_mw"]) > tolerance:
        raise Failure("%s: table gives %.4f mW against the %s %.4f mW" % (
            name, total, "run's" if own_run else "sign-off's", signoff_figures["power_mw"]))

    # (c) clock gates and ungated registers
    idle_ungated = [table[register][4] for register in level.ungated
                    if activity.get(register + ".Q", (1.0,))[0] == 0.0 and table[register][0].startswith("sg13g2_sdf")]
    idle_power = statistics.median(idle_ungated) if idle_ungated else None
    gate_rows = defaultdict(lambda: [0, 0, 0.0, 0.0, []])
    print("\nClock gates, one a line: gate, registers, their mW, enable share (GATE pin's duty)")
    for gate, registers in sorted(level.gated.items()):
        duty = activity.get(gate + ".GATE", (None, None))[1]
        if duty is None:
            raise Failure("%s: no activity for %s.GATE" % (name, gate))
        power = sum(table[register][4] for register in registers)
        print("  %s %d %s %s" % (gate, len(registers), mw(power), share(duty)))
        key = strip_bits(gate).replace(".u_cell", "")
        gate_rows[key][0] += 1
        gate_rows[key][1] += len(registers)
        gate_rows[key][2] += power
        gate_rows[key][3] += table[gate][4]
        gate_rows[key][4].append(duty)
    rows = [[key, value[0], value[1], mw(value[2]), mw(value[3]), share(statistics.mean(value[4]))]
            for key, value in sorted(gate_rows.items(), key=lambda item: -item[1][2])]
    print_table("Clock gates by name (enable share is the mean duty of their GATE pins)",
                ["gate", "gates", "registers", "registers mW", "gates mW", "enable"], rows)

    register_groups = defaultdict(lambda: [0, 0.0, 0.0, False])
    for register in level.registers:
        key = strip_bits(register)
        toggles = activity.get(register + ".Q", (None,))[0]
        if toggles is None:
            raise Failure("%s: no activity for %s.Q" % (name, register))
        register_groups[key][0] += 1
        register_groups[key][1] += table[register][4]
        register_groups[key][2] = max(register_groups[key][2], toggles)
        register_groups[key][3] = register_groups[key][3] or register not in level.ungated
    ungated = {key: value for key, value in register_groups.items() if not value[3]}
    rows = [[key, value[0], mw(value[1]), "%.4f" % value[2]]
            for key, value in sorted(ungated.items(), key=lambda item: -item[1][1])]
    print_table("Registers on no clock gate, by name (most toggles a cycle of one bit)",
                ["register group", "registers", "mW", "toggles"], rows)
    print("  %d registers on no gate, %.3f mW; median of such a register whose Q never moved: %s mW"
          % (sum(value[0] for value in ungated.values()), sum(value[1] for value in ungated.values()),
             "-" if idle_power is None else "%.5f" % idle_power))

    # (d) largest consumers
    enable_of = {}
    for register in level.registers:
        key = strip_bits(register)
        enable_of[register] = 1.0 if register not in level.ungated else min(1.0, register_groups[key][2])
    gate_power = statistics.median(table[gate][4] for gate in level.gated) if level.gated else 0.0
    candidates = []
    for key, value in register_groups.items():
        members = [register for register in level.registers if strip_bits(register) == key]
        if value[3]:
            candidates.append((value[1], "registers %s (%d, gated)" % (key, value[0]), None, "gated already"))
            continue
        enable = min(1.0, value[2])
        saving = sum((1 - enable) * min(table[register][4], idle_power or 0.0) for register in members)
        gates = len({register.rsplit(".", 1)[0] for register in members})
        candidates.append((value[1], "registers %s (%d, no gate)" % (key, value[0]),
                           max(0.0, saving - gates * gate_power),
                           "one gate, enable %.1f%%" % (100 * enable)))
    tree_power = tree_saving = 0.0
    for instance, unit in level.unit.items():
        if unit != CLOCK_TREE:
            continue
        tree_power += table[instance][4]
        loads = [load for net in level.outputs(instance) for load, _ in level.loads[net] if load in level.registers]
        if loads:
            tree_saving += table[instance][4] * statistics.mean(1 - enable_of[load] for load in loads)
    candidates.append((tree_power, CLOCK_TREE, tree_saving, "leaf buffers follow their registers' new gates"))
    for unit in sorted(set(level.unit.values()) - {None, CLOCK_TREE, PARTITIONS}):
        macros = sum(table[instance][4] for instance, owner in level.unit.items()
                     if owner == unit and table[instance][0].startswith("RM_IHPSG13"))
        logic = sum(table[instance][4] for instance, owner in level.unit.items()
                    if owner == unit and instance not in level.registers
                    and not table[instance][0].startswith("RM_IHPSG13"))
        if macros:
            candidates.append((macros, unit + ", SRAM macros", None, "charged per access already"))
        if logic:
            label = unit if unit in (CLOCK_GATES, SPARES, LOGIC_LEFT, BUFFERS_LEFT) else unit + ", cells other than registers"
            candidates.append((logic, label, None, "not estimated"))
    candidates.sort(key=lambda item: -item[0])
    rows = [[label, mw(power), "-" if saving is None else mw(saving), note]
            for power, label, saving, note in candidates[:10]]
    print_table("Ten largest consumers (mW) and their saving if gated",
                ["consumer", "mW", "saving", "assumption"], rows)
    print("  A register's clock pin costs %s mW a register on no gate with a still Q, and a gate passes it in the"
          % ("-" if idle_power is None else "%.5f" % idle_power))
    print("  share of cycles its enable is high, at least the group's most toggles a cycle of one bit; a gate of")
    print("  %.4f mW is charged for each instance that holds registers of the group." % gate_power)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder holding clu_part and clu_top")
    parser.add_argument("--run", help="our own run's folder: dut.tsv, u_part0.tsv to u_part3.tsv and their SAIF")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--tolerance", type=float, default=0.01, help="mW")
    args = parser.parse_args()

    try:
        partition_mw = None
        for name in LEVELS:
            folder = os.path.join(args.signoff, name)
            if args.run:
                source = "u_part0" if name == "clu_part" else "dut"
                table = read_table(os.path.join(args.run, source + ".tsv"))
                activity = read_activity_saif(os.path.join(args.run, source + ".saif"))
            else:
                table = read_table(os.path.join(folder, "power", "instances.tsv"))
                activity = read_activity_tcl(os.path.join(folder, "activity", "activity.tcl"))
            figures = json.load(open(need(os.path.join(folder, "report.json"))))["figures"]
            level = Level(name, folder, table, args.liberty)
            level.attribute()
            level.gating()
            if args.run:
                if name == "clu_part":
                    each = [read_run_total(os.path.join(args.run, part + ".log")) for part in PARTS]
                    print("partitions %s of our run: %s mW, tables of %s below"
                          % (", ".join(PARTS), ", ".join("%.3f" % value for value in each), PARTS[0]))
                    partition_mw = sum(each)
                    figures = {"power_mw": each[0]}
                else:
                    figures = {"power_mw": read_run_total(os.path.join(args.run, "dut.log")) + partition_mw}
            elif name == "clu_part":
                partition_mw = 4 * figures["power_mw"]
            report(level, name, activity, partition_mw, figures, args.tolerance, bool(args.run))
    except (Failure, OSError, KeyError, ValueError) as error:
        print("power_breakdown: FAIL: %s" % error, file=sys.stderr)
        sys.exit(1)
    print("\npower_breakdown: PASS")


if __name__ == "__main__":
    main()
