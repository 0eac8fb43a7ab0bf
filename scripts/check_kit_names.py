#!/usr/bin/env python3
"""Find kit cell and macro names in the RTL above the wrappers."""

import argparse
import re
import sys
from pathlib import Path

KIT_NAME = re.compile(r"\b(sg13g2_\w+|RM_IHPSG13_\w+|sky130_\w+)", re.IGNORECASE)
WRAPPERS = ("ihp", "sky130")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="the RTL folder, with the wrappers in its ihp/ and sky130/")
    args = parser.parse_args()

    root = Path(args.rtl)
    files = sorted(path for path in root.rglob("*")
                   if path.suffix in (".sv", ".svh", ".v", ".vh")
                   and path.relative_to(root).parts[0] not in WRAPPERS)
    if not files:
        print(f"kit names: FAIL, no RTL under {root}")
        return 1

    found = []
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            for match in KIT_NAME.finditer(line):
                found.append(f"{path}:{number}: {match.group(1)}")

    for line in found:
        print(line)
    if found:
        print(f"kit names: FAIL, {len(found)} in {len({line.split(':')[0] for line in found})} files")
        return 1
    print(f"kit names: PASS, none in {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
