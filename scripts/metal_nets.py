#!/usr/bin/env python3
"""Nets of a routed netlist found by the function that they compute of its registers, for a metal-only fix."""

import argparse
import random
import re
import sys

from eco_cones import (NetlistError, PATTERNS, Signatures, cell_kind, read_functions, read_lef_pins,
                       read_netlist, same_function)

NAME = re.compile(r"^(\w+)\s*=\s*(.+)$")
REGISTER = re.compile(r"[A-Za-z_][\w$]*(?:\[\d+\])*(?:\.[A-Za-z_][\w$]*(?:\[\d+\])*)*")


def read_queries(path):
    """Lines 'name = expression', the expression in !, &, | and ^ of register names."""
    queries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = NAME.match(line)
            if not match:
                raise NetlistError(f"{path}:{number}: not 'name = expression'")
            queries.append((match.group(1), match.group(2)))
    return queries


def evaluate(expression, value, mask):
    """The expression's value on the patterns, each register name replaced by its pattern word."""
    names = []

    def word(match):
        names.append(match.group(0))
        return f"v[{len(names) - 1}]"

    text = REGISTER.sub(word, expression).replace("!", "~")
    return eval(text, {}, {"v": [value(name) for name in names]}) & mask, names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written from the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and block")
    parser.add_argument("--liberty", required=True, help="Liberty file with the cells' functions")
    parser.add_argument("--queries", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="Tcl array metal_net, one net a query")
    args = parser.parse_args()

    random.seed(args.seed)
    mask = (1 << PATTERNS) - 1
    try:
        netlist = read_netlist(args.netlist, args.top, read_lef_pins(args.lef))
        functions = read_functions(args.liberty)
        inputs = {("port", "scan_en"): (0, 0)}
        signatures = Signatures(netlist, functions, inputs)
        registers = netlist.registers()

        # Nets that logic drives first, then buffered copies
        ordered = []
        for bit, (name, pin) in netlist.driver.items():
            master = netlist.cells[name][0]
            if cell_kind(master) != "logic" or master in ("sg13g2_tiehi", "sg13g2_tielo"):
                continue
            ordered.append((1 if re.match(r"sg13g2_(buf|dlygate)", master) else 0, bit))
        values = {}
        for _, bit in sorted(ordered):
            values.setdefault(signatures.value(bit), bit)

        def register_value(name):
            if name not in registers:
                raise NetlistError(f"no register {name}")
            signatures.value(netlist.cells[registers[name]][1]["Q"][0])
            return inputs[("register", name)][0]

        lines = []
        for query, expression in read_queries(args.queries):
            target, names = evaluate(expression, register_value, mask)
            found = values.get(target)
            if found is None:
                raise NetlistError(f"no net of {args.top} computes {query} = {expression}")
            support = 0
            for name in names:
                support |= inputs[("register", name)][1]
            if (signatures.supports[found] | support) != support:
                raise NetlistError(f"{found} matches {query} on the patterns but reads more registers")
            keys = [key for key, (_, bit) in inputs.items() if support & bit]
            if len(keys) > 16:
                raise NetlistError(f"{query} reads {len(keys)} registers, too many to try every pattern")
            exhaustive = Signatures(netlist, functions, {}, 1 << len(keys))
            width = 1 << len(keys)
            given = {}
            for position, key in enumerate(keys):
                word = 0
                for pattern in range(width):
                    if pattern >> position & 1:
                        word |= 1 << pattern
                given[key] = (word, inputs[key][1])
            exhaustive.inputs.update(given)
            # Registers outside the query's support hold random values, so the net must not read them
            wide = (1 << width) - 1
            got = exhaustive.value(found)
            want, _ = evaluate(expression, lambda name: given[("register", name)][0], wide)
            if got != want:
                raise NetlistError(f"{found} differs from {query} on some of the {width} patterns")
            driver, pin = netlist.driver[found]
            print(f"metal nets: {query} = {found}, driven by {netlist.cells[driver][0]} {driver}/{pin}")
            lines.append(f"set metal_net({query}) {{{found}}}")
    except (NetlistError, OSError, SyntaxError) as error:
        print(f"metal nets: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write(f"# Written by scripts/metal_nets.py from {args.netlist} and {args.queries}\n")
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
