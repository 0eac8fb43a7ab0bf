#!/usr/bin/env python3
"""Register budget of a synthesized netlist, by register group, with the gates that belong to each group."""

import argparse
import collections
import re
import sys

# Every flop becomes this scan flop in the layout, so it is counted at this area.
SCAN_AREA = {"sg13g2_dfrbpq_1": 63.504, "sg13g2_dfrbpq_2": 72.576}
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_GATE = "sg13g2_slgcp_1"

# A gate that reads an array (a group of at least this many registers) is that array's read logic, even when the
# select lines bring more bits. Otherwise a gate belongs to the group that holds most of its fan-in, when that group
# holds at least the share below, and else to the group it feeds.
ARRAY_REGISTERS = 256
READ_SHARE = 2.0 / 3.0
READ_MIN_BITS = 8

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def read_areas(liberty):
    areas = {}
    name = None
    with open(liberty) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if found and name:
                areas[name] = float(found.group(1))
                name = None
    return areas


def read_netlist(path):
    cells = []
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                found = CELL.match(line)
                if found and found.group(1) not in ("module", "input", "output", "wire"):
                    current = (found.group(1), found.group(2).lstrip("\\").strip(), {})
                continue
            found = PIN.match(line)
            if found:
                current[2][found.group(1)] = found.group(2).strip()
            elif line.strip().startswith(");"):
                cells.append(current)
                current = None
    return cells


def group_of(name):
    """Register name without bit and entry numbers, split into instance path and register."""
    name = name.split("$")[0]
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"(\[\*\])+$", "", name)
    parts = name.split(".")
    split = len(parts) - 1
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            split = index + 1
    return ".".join(parts[:split]), ".".join(parts[split:])


def audit(netlist, areas):
    cells = read_netlist(netlist)
    driver = {}
    sinks = collections.defaultdict(list)
    for index, (kind, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or kind.startswith("RM_") or kind == "clu_part":
                if pin in OUTPUT_PINS or re.match(r"[AB]_DOUT", pin):
                    driver[net] = index
                    continue
            sinks[net].append((index, pin))

    registers = [i for i, cell in enumerate(cells) if cell[0] in SCAN_AREA]
    register_bit = {cell: bit for bit, cell in enumerate(registers)}
    groups = sorted({group_of(cells[i][1]) for i in registers})
    group_index = {group: n for n, group in enumerate(groups)}
    register_group = {i: group_index[group_of(cells[i][1])] for i in registers}
    group_mask = [0] * len(groups)
    for i in registers:
        group_mask[register_group[i]] |= 1 << register_bit[i]

    # clock gates go to the group they clock most
    gate_group = {}
    for i, (kind, name, pins) in enumerate(cells):
        if kind == CLOCK_GATE:
            clocked = collections.Counter(register_group[s] for s, _ in sinks[pins["GCLK"]] if s in register_group)
            gate_group[i] = clocked.most_common(1)[0][0] if clocked else None

    logic = [i for i, cell in enumerate(cells)
             if cell[0] not in SCAN_AREA and cell[0] != CLOCK_GATE and not cell[0].startswith("RM_")
             and cell[0] != "clu_part"]
    logic_set = set(logic)

    def output_net(i):
        for pin, net in cells[i][2].items():
            if pin in OUTPUT_PINS:
                return net
        return None

    # topological order of the gates
    fanin_gates = {i: [driver[net] for pin, net in cells[i][2].items()
                       if pin not in OUTPUT_PINS and driver.get(net) in logic_set] for i in logic}
    order = []
    state = {}
    for start in logic:
        if start in state:
            continue
        stack = [(start, iter(fanin_gates[start]))]
        state[start] = 1
        while stack:
            node, pending = stack[-1]
            step = next(pending, None)
            if step is None:
                stack.pop()
                state[node] = 2
                order.append(node)
            elif step not in state:
                state[step] = 1
                stack.append((step, iter(fanin_gates[step])))

    # register bits in each gate's fan-in
    fanin = {}
    for i in order:
        bits = 0
        for pin, net in cells[i][2].items():
            if pin in OUTPUT_PINS:
                continue
            source = driver.get(net)
            if source in register_bit:
                bits |= 1 << register_bit[source]
            elif source in fanin:
                bits |= fanin[source]
        fanin[i] = bits

    # groups that each gate feeds: register inputs and clock-gate enables
    feeds = {}
    for i in reversed(order):
        reached = 0
        for sink, pin in sinks[output_net(i)]:
            if sink in register_group and pin != "CLK" and pin != "RESET_B":
                reached |= 1 << register_group[sink]
            elif sink in gate_group and gate_group[sink] is not None and pin == "GATE":
                reached |= 1 << gate_group[sink]
            elif sink in feeds:
                reached |= feeds[sink]
        feeds[i] = reached

    group_size = [m.bit_count() for m in group_mask]
    arrays = [g for g in range(len(groups)) if group_size[g] >= ARRAY_REGISTERS]

    def single(reached):
        return reached.bit_length() - 1 if reached and reached & (reached - 1) == 0 else None

    owner = {}
    for i in order:
        bits = fanin[i]
        total = bits.bit_count()
        target = single(feeds[i])
        choice = None
        array_bits = [((bits & group_mask[g]).bit_count(), g) for g in arrays]
        array_bits = [(n, g) for n, g in array_bits if n]
        if array_bits:
            most = max(n for n, _ in array_bits)
            tied = [g for n, g in array_bits if n == most]
            same_unit = [g for g in tied if target is not None and groups[g][0] == groups[target][0]]
            choice = ("read", same_unit[0] if same_unit else max(tied, key=lambda g: group_size[g]))
        if choice is None and total >= READ_MIN_BITS:
            shares = [(bits & group_mask[g]).bit_count() for g in range(len(groups))]
            best = max(range(len(groups)), key=lambda g: shares[g])
            if shares[best] >= READ_SHARE * total:
                choice = ("read", best)
        if choice is None and target is not None:
            choice = ("input", target)
        if choice is None and total:
            shares = [(bits & group_mask[g]).bit_count() for g in range(len(groups))]
            choice = ("read", max(range(len(groups)), key=lambda g: shares[g]))
        if choice is None and feeds[i]:
            choice = ("input", feeds[i].bit_length() - 1)
        owner[i] = (choice, target)

    rows = {g: collections.Counter() for g in range(len(groups))}
    other = collections.Counter()
    readers = collections.Counter()
    for i in registers:
        rows[register_group[i]]["registers"] += 1
        rows[register_group[i]]["flops"] += SCAN_AREA[cells[i][0]]
    for i, g in gate_group.items():
        target = rows[g] if g is not None else other
        target["gates"] += 1
        target["gate_area"] += areas[CLOCK_GATE]
    for i in logic:
        area = areas.get(cells[i][0], 0.0)
        choice, target = owner.get(i, (None, None))
        if choice is None:
            other["unowned"] += area
            continue
        kind, g = choice
        rows[g][kind] += area
        if kind == "read" and target is not None and groups[target][0] != groups[g][0]:
            readers[(g, groups[target][0])] += area
    return groups, rows, other, readers


def print_table(title, header, lines):
    print(title)
    print()
    widths = [max(len(str(row[c])) for row in [header] + lines) for c in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in lines:
        print("  ".join(str(v).ljust(w) if c == 0 else str(v).rjust(w) for c, (v, w) in enumerate(zip(row, widths))))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--instances", type=int, default=6,
                        help="instances of a g_link[*] path, to give per-link figures")
    parser.add_argument("--min-registers", type=int, default=24,
                        help="smaller groups are summed per unit as 'other'")
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    groups, rows, other, readers = audit(args.netlist, areas)

    by_unit = collections.defaultdict(collections.Counter)
    lines = []
    small = collections.defaultdict(collections.Counter)
    for g, (unit, register) in enumerate(groups):
        row = rows[g]
        by_unit[unit].update(row)
        if row["registers"] >= args.min_registers:
            lines.append((unit, register, row))
        else:
            small[unit].update(row)
    for unit, row in small.items():
        lines.append((unit, "(smaller groups)", row))

    def area(row):
        return row["flops"] + row["gate_area"] + row["read"] + row["input"]

    header = ["group", "registers", "scan flops um2", "clock gates", "read logic um2", "input logic um2", "total um2"]
    table = []
    for unit, register, row in sorted(lines, key=lambda item: -area(item[2])):
        table.append([f"{unit}.{register}", row["registers"], f"{row['flops']:.0f}", row["gates"],
                      f"{row['read']:.0f}", f"{row['input']:.0f}", f"{area(row):.0f}"])
    print_table("Register groups", header, table)

    table = []
    total = collections.Counter()
    for unit, row in sorted(by_unit.items(), key=lambda item: -area(item[1])):
        total.update(row)
        share = "per link" if "g_link[*]" in unit else ""
        divide = args.instances if share else 1
        table.append([unit, row["registers"], f"{row['flops']:.0f}", row["gates"], f"{row['read']:.0f}",
                      f"{row['input']:.0f}", f"{area(row):.0f}",
                      f"{row['registers'] // divide}, {area(row) / divide:.0f}" if share else ""])
    table.append(["total", total["registers"], f"{total['flops']:.0f}", total["gates"], f"{total['read']:.0f}",
                  f"{total['input']:.0f}", f"{area(total):.0f}", ""])
    print_table("Units", header + ["registers, um2 a link"], table)

    print(f"clock gates without registers: {other['gates']}, gates owned by no group: {other['unowned']:.0f} um2")
    print(f"cells with scan flops: {area(total) + other['gate_area'] + other['unowned']:.0f} um2")
    print()
    table = [[".".join(groups[g]), unit, f"{value:.0f}"] for (g, unit), value in
             sorted(readers.items(), key=lambda item: -item[1]) if value >= 1000]
    print_table("Read logic registered in another unit (included above)", ["group", "read by", "um2"], table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
