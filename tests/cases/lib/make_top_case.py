#!/usr/bin/env python3
"""Write the port-table case of the Liberty check from release 1.4's top: an excerpt of its func model at the slow
corner and of its sign-off timing, with the clock and the uplink's two scalar ports. Nothing is changed in either.
Release 1.4 captured up_ready on the main tree and timed it from the mean clock arrival, so its model needs about
2.1 ns of hold at the clk pin, where the integration page promises 0 ns."""

import argparse
import re
from pathlib import Path

KEPT = ["clk", "up_ready", "up_valid"]
CORNER = "slow_1p08V_125C"

HEADER = """/* Excerpt of release 1.4's model of clu_top, func at the slow corner, for the Liberty check's port-table case.
   Written by make_top_case.py from the model of a build of commit 198af2b. Only the pins clk, up_ready and
   up_valid are kept, unchanged. */
"""


def block_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    raise ValueError("unbalanced braces")


def model(source):
    text = Path(source).read_text()
    cell_start = re.search(r'^  cell ?\("?clu_top"?\) \{', text, re.M).start()
    cell = text[cell_start:block_end(text, cell_start)]
    first_pin = re.search(r"^    (pin|bus)\(", cell, re.M).start()
    kept = []
    for match in re.finditer(r'^    pin\("([^"]+)"\)', cell, re.M):
        if match.group(1) in KEPT:
            kept.append(cell[match.start():block_end(cell, match.start())])
    if len(kept) != len(KEPT):
        raise ValueError(f"found {len(kept)} of the {len(KEPT)} pins")
    body = text[:cell_start].replace("library (clu_top_func_slow)", "library (clu_top_1p4)")
    # The writer's own stamp names the layout tool, which only tools/ may name.
    body = re.sub(r"^/\* generated-by: .*\*/\n", "", body, flags=re.M)
    return HEADER + body + cell[:first_pin] + "\n".join(kept) + "\n  }\n}\n"


def excerpt(signoff):
    lines = []
    for line in (Path(signoff) / "timing" / "func" / CORNER / "sta.tsv").read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "sdc" and fields[1] in ("set_clock_uncertainty", "set_timing_derate"):
            lines.append(line)
        elif kind == "sdc" and fields[-1].startswith("ports:") and fields[1] != "set_case_analysis":
            ports = [port for port in fields[-1].removeprefix("ports:").split(" ") if port in KEPT]
            if ports:
                lines.append("\t".join(fields[:-1] + ["ports:" + " ".join(ports)]))
        elif kind == "slack" and (fields[5] in KEPT or fields[6] in KEPT):
            lines.append(line)
        elif kind == "clock" or (kind == "reference" and fields[1] == "clk") or (kind == "port" and fields[1] in KEPT):
            lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="release 1.4's top func model at the slow corner")
    parser.add_argument("--signoff", required=True, help="release 1.4's top sign-off folder")
    parser.add_argument("--out", default=str(Path(__file__).parent / "top_1p4"))
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "clu_top.lib").write_text(model(args.model))
    table = out / "signoff" / "timing" / "func" / CORNER / "sta.tsv"
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text(excerpt(args.signoff))


if __name__ == "__main__":
    main()
