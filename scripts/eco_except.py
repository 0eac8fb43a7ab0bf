#!/usr/bin/env python3
"""Writes the [frozen] except list of an ECO sign-off configuration from the ECO stage's list of removed start
cells, or with --check compares a committed list with it."""

import argparse
import sys

REASON = ("the gates of the old fan-in cones of the registers that the link-mask ECO changed: the stage copied each "
          "changed cone from the patched synthesis and swept the start gates that no longer drove anything "
          "(reports/removed_cells.txt of the ECO stage)")


def render(level, names):
    lines = [f"# {level}: start cells that the link-mask ECO removed. Written by scripts/eco_except.py from",
             f"# build/eco/{level}/reports/removed_cells.txt; do not edit by hand.",
             "[frozen]",
             f"reason = \"{REASON}\"",
             "except = ["]
    lines += [f"    \"{name}\"," for name in names]
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--removed", required=True, help="the ECO stage's removed_cells.txt")
    parser.add_argument("--out", required=True, help="the TOML file to write, or to compare with --check")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    names = []
    with open(args.removed) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                print(f"eco except: {args.removed}:{number}: expected a cell and its master, got '{line.rstrip()}'")
                return 1
            names.append(words[0])
    if not names:
        print(f"eco except: {args.removed} lists no cell")
        return 1
    text = render(args.level, sorted(names))

    if args.check:
        try:
            committed = open(args.out).read()
        except OSError as error:
            print(f"eco except: {error}")
            return 1
        if committed != text:
            print(f"eco except: FAIL, {args.out} differs from the {len(names)} cells of {args.removed}")
            return 1
        print(f"eco except: {args.out} lists the {len(names)} removed cells")
        return 0
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco except: {len(names)} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
