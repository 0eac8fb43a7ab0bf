#!/usr/bin/env python3
"""Write the planted model and the sign-off excerpt of the Liberty check's failing case from a partition's func
model at the slow corner and the partition's sign-off run."""

import argparse
import re
from pathlib import Path

KEPT = ["clk", "cfg_valid", "done_ready", "trig_seq[0]", "frag_last"]
CORNER = "slow_1p08V_125C"

HEADER = """/* Planted model of clu_part, func at the slow corner, for the Liberty check. Written by make_case.py from a
   model of the routed partition, with three faults: cfg_valid's setup needs 1.5 ns more, trig_seq[0]'s hold 1.2 ns
   less, and frag_last has lost its early clock-to-output arc. clk and done_ready are as written. */
"""


def block_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position + 1
    raise ValueError("unbalanced braces")


def groups(text, pattern):
    """(start, end) of each group whose opening line matches pattern."""
    return [(match.start(), block_end(text, match.start())) for match in re.finditer(pattern, text, re.M)]


def shift_values(text, amount):
    def shifted(match):
        numbers = [f"{float(value) + amount:.5f}" for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'
    return re.sub(r'"(-?[0-9.e+-]+(?:,-?[0-9.e+-]+)*)"', shifted, text)


def timing_groups(pin_text, kind):
    return [(start, end) for start, end in groups(pin_text, r"^\s*timing\(\)")
            if re.search(r"timing_type : " + kind + ";", pin_text[start:end])]


def plant(name, pin_text):
    if name == "cfg_valid":
        for start, end in reversed(timing_groups(pin_text, "setup_rising")):
            pin_text = pin_text[:start] + shift_values(pin_text[start:end], 1.5) + pin_text[end:]
    elif name == "trig_seq[0]":
        for start, end in reversed(timing_groups(pin_text, "hold_rising")):
            pin_text = pin_text[:start] + shift_values(pin_text[start:end], -1.2) + pin_text[end:]
    elif name == "frag_last":
        early = [(start, end) for start, end in timing_groups(pin_text, "rising_edge") if "sdf_cond" in pin_text[start:end]]
        if not early:
            raise ValueError("frag_last has no early clock-to-output arc")
        for start, end in reversed(early):
            pin_text = pin_text[:start] + pin_text[end:].lstrip(" ").removeprefix("\n")
    return pin_text


def model(source):
    text = Path(source).read_text()
    cell_start = re.search(r'^  cell ?\("?clu_part"?\) \{', text, re.M).start()
    cell_end = block_end(text, cell_start)
    cell = text[cell_start:cell_end]
    first_pin = re.search(r"^    (pin|bus)\(", cell, re.M).start()
    kept = []
    for start, end in groups(cell, r'^    pin\("[^"]+"\)'):
        name = re.match(r'\s*pin\("([^"]+)"\)', cell[start:end]).group(1)
        if name in KEPT and not name.startswith("trig_seq"):
            kept.append(plant(name, cell[start:end]))
    for start, end in groups(cell, r'^    bus\("trig_seq"\)'):
        bus = cell[start:end]
        head = bus[:re.search(r"^    pin\(", bus, re.M).start()]
        pins = [bus[pin_start:pin_end] for pin_start, pin_end in groups(bus, r'^    pin\("trig_seq\[0\]"\)')]
        kept.append(head + plant("trig_seq[0]", pins[0]) + "\n    }")
    if len(kept) != len(KEPT):
        raise ValueError(f"found {len(kept)} of the {len(KEPT)} pins")
    body = text[:cell_start].replace("library (clu_part_func_slow)", "library (clu_part_bad)")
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
        elif kind in ("clock", "reference") or (kind == "port" and fields[1] in KEPT):
            lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="the partition's func model at the slow corner")
    parser.add_argument("--signoff", required=True, help="the partition's sign-off folder")
    parser.add_argument("--out", default=str(Path(__file__).parent))
    args = parser.parse_args()
    out = Path(args.out)
    (out / "clu_part_bad.lib").write_text(model(args.model))
    table = out / "signoff" / "timing" / "func" / CORNER / "sta.tsv"
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text(excerpt(args.signoff))


if __name__ == "__main__":
    main()
