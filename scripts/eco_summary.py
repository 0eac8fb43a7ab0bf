#!/usr/bin/env python3
"""Cells and nets of an ECO'd layout against its start, from their DEF files, with the stages' result lines."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^sg13g2_fill_\d+$")


def read_def(path):
    """Placed cells as name: (master, x, y, orient) without fill, and nets as name: text."""
    cells = {}
    nets = {}
    section = None
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and not FILL.match(match.group(2)):
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
            elif section == "NETS":
                if words[0] == "-" and current is None:
                    current = words[1]
                    lines = [line.strip()]
                elif current is not None:
                    lines.append(line.strip())
                if current is not None and line.rstrip().endswith(";"):
                    nets[current] = "\n".join(lines)
                    current = None
    return cells, nets


def kind(name, master):
    if name.startswith("eco_spare_"):
        return "spares"
    if re.match(r"eco_(clk|reset_b|sce)_\d+$", name):
        return "branch buffers"
    if re.match(r"eco_split_\d+$", name):
        return "split buffers"
    if re.match(r"eco_tie_\d+$", name):
        return "tie cells"
    if re.match(r"eco_\w+$", name) and not name.startswith("eco_hold") and not name.startswith("eco_port_hold"):
        return "cone cells"
    if "$_" in name:
        return "registers"
    return "repair cells"


def result_lines(paths, prefixes):
    found = []
    for path in paths:
        try:
            with open(path) as handle:
                found += [line.rstrip() for line in handle if line.startswith(prefixes)]
        except OSError:
            found.append(f"missing: {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the release's final layout")
    parser.add_argument("--function", required=True, help="DEF after the functional ECO stage")
    parser.add_argument("--final", required=True, help="DEF after the timing ECO stage")
    parser.add_argument("--logs", nargs="*", default=[], help="logs whose result lines are shown")
    parser.add_argument("--removed", help="file for the names of the start cells that the ECO removed")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    function_cells, _ = read_def(args.function)
    final_cells, final_nets = read_def(args.final)

    added = {}
    for name, (master, *_) in final_cells.items():
        if name not in start_cells:
            stage = "function" if name in function_cells else "timing"
            group = kind(name, master)
            key = f"{group} (timing stage)" if stage == "timing" and group == "repair cells" else group
            added[key] = added.get(key, 0) + 1
    removed = [name for name in start_cells if name not in final_cells]
    resized = [name for name, cell in final_cells.items() if name in start_cells and start_cells[name][0] != cell[0]]
    moved = [name for name, cell in final_cells.items() if name in start_cells and start_cells[name][1:] != cell[1:]]
    rerouted = [name for name, text in final_nets.items() if start_nets.get(name) != text]
    gone = [name for name in start_nets if name not in final_nets]

    if args.removed:
        with open(args.removed, "w") as handle:
            handle.writelines(f"{name} {start_cells[name][0]}\n" for name in sorted(removed))

    total = sum(added.values())
    print(f"eco summary: {total} cells added ({', '.join(f'{count} {group}' for group, count in sorted(added.items()))})")
    print(f"eco summary: {len(removed)} start cells removed, {len(resized)} resized, {len(moved)} moved")
    for name in moved[:20]:
        print(f"eco summary: moved {name} {start_cells[name]} -> {final_cells[name]}")
    print(f"eco summary: {len(rerouted)} nets routed anew or changed, {len(gone)} nets removed, "
          f"of {len(final_nets)} nets")
    for line in result_lines(args.logs, ("spares:", "route:", "antenna:", "timing: final", "timing: 13_eco_before",
                                         "timing: 14_eco_before", "eco: against", "eco: to fix", "eco: nothing")):
        print(line)
    return 1 if moved else 0


if __name__ == "__main__":
    sys.exit(main())
