#!/usr/bin/env python3
"""Writes copies of link units for the proofs, with every clock gate turned into a clock enable, and the mutants.

A clu_icg latches its enable while clk is low, so a flop behind it loads at a rising edge exactly when the enable
was high before that edge. The copy clocks such a flop from clk and loads it only under that enable, which the
solver can take as one clock. Nothing else in the modules changes.
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

UNITS = ("clu_link_rx", "clu_id_check", "clu_expander", "clu_sorter", "clu_merge", "clu_frag_writer")


def balanced(text, start):
    """Index just past the parenthesis that closes the one at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


def ungate(text):
    enables = {}
    for found in list(re.finditer(r"\n\s*clu_icg\s+\w+\s*\(", text))[::-1]:
        end = text.index(";", balanced(text, found.end() - 1)) + 1
        gate = text[found.start():end]
        enable = gate[gate.index(".enable(") + len(".enable"):]
        enable = enable[:balanced(enable, 0)]
        output = re.search(r"\.gclk\((\w+)\)", gate).group(1)
        enables[output] = enable
        text = text[:found.start()] + text[end:]

    for output, enable in enables.items():
        header = f"always_ff @(posedge {output} or negedge rst_n) begin"
        plain = f"always_ff @(posedge {output}) begin"
        if text.count(header) + text.count(plain) == 0:
            raise ValueError(f"{output}: no flop block")
        while header in text:
            at = text.index(header)
            text = text[:at] + "always_ff @(posedge clk or negedge rst_n) begin" + text[at + len(header):]
            branch = text.index("end else", at)
            # The enable wraps the whole non-reset branch. An else inside it binds to the nearer if.
            text = text[:branch] + f"end else if {enable}" + text[branch + len("end else"):]
        text = text.replace(plain, f"always_ff @(posedge clk) if {enable} begin")
        text = re.sub(rf"\n\s*logic\s+{output};", "", text)
    return text


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise ValueError(f"expected one match of {old!r}")
    return text.replace(old, new)


def mutant_92(text):
    """close_fifo[0].valid held at 0 in the early pop"""
    return replace_once(text, "assign early_pop   = !close_fifo[0].valid & insert_cluster & full;",
                        "assign early_pop   = !1'b0 & insert_cluster & full;")


def mutant_100(text):
    """Bit 2 of the head's count held at 0 at the flops' output, for every reader"""
    text = replace_once(text, "close_t close_fifo [CLOSE_DEPTH];",
                        "close_t close_fifo [CLOSE_DEPTH];\n  close_t close_stored [CLOSE_DEPTH];\n\n"
                        "  always_comb begin\n    close_fifo = close_stored;\n    close_fifo[0].left[2] = 1'b0;\n"
                        "  end")
    text = replace_once(text, "close_fifo[i] <= '0;", "close_stored[i] <= '0;")
    return replace_once(text, "close_fifo <= close_next;", "close_stored <= close_next;")


def control_left_1(text):
    """Bit 1 of the head's count held at 0, a mutant that the link can show, so the miter is seen to fail"""
    return mutant_100(text).replace("close_fifo[0].left[2] = 1'b0;", "close_fifo[0].left[1] = 1'b0;")


def control_four(text):
    """Bit 2 of a new close's count held at 0, which the link shows if it can close a fragment with a full window"""
    return replace_once(text, "assign new_close.left   = open_count;", "assign new_close.left   = open_count & 3'b011;")


def ahead_open(index):
    def mutate(text):
        """The closed-first rule dropped from the compare of one entry: top 107 of seed 2 (entry 1) and top 30 of
        seed 3 (entry 2)"""
        return replace_once(text, "(!entry[i].open | ({entry[i].row",
                            f"(((i == {index}) ? 1'b0 : !entry[i].open) | ({{entry[i].row")
    return mutate


def mutant_2(text):
    """Bit 5 of the writer's copy of the released count held at 0 at the flop's output"""
    text = replace_once(text, "assign closed_held   = close_seq - released;",
                        "assign closed_held   = close_seq - {released[7:6], 1'b0, released[4:0]};")
    return text


def room_shadow(text):
    """The original writer with the room of partition 21 beside its own: a second room register loaded in every
    cycle, which must always equal the gated one. The room's stale flag or its match with its terms is asserted too,
    so that both facts hold by induction."""
    return replace_once(text, "  // Open fragment.", """  logic [9:0] room_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_open <= 10'(BUFFER_WORDS - TRAILER_RESERVE);
    end else if (write_cluster) begin
      room_open <= room_base - (first_cluster ? 10'd2 : 10'd1);
    end else begin
      room_open <= room_base;
    end
  end

  always_comb begin
    if (rst_n) begin
      assert (room_stale || room == room_base);
      assert (room_open == room);
    end
  end

  // Open fragment.""")


def room_shadow_wrong(text):
    """The shadow room one word high whenever the gate is shut, which must fail, so the compare is seen to act"""
    return replace_once(room_shadow(text), "      room_open <= room_base;\n", "      room_open <= room_base + 10'd1;\n")


def framing_discard_packet(text):
    """Partition 19 of seed 2: the discard after a framing word names packet n - 1 for odd n"""
    return replace_once(text, "open           <= 1'b0;\n            discard        <= 1'b1;\n"
                              "            discard_packet <= action.packet;",
                        "open           <= 1'b0;\n            discard        <= 1'b1;\n"
                        "            discard_packet <= {action.packet[1], 1'b0};")


def framing_discard(text):
    """Partition 102 of seed 3: a discard for a bit-15 word without an open fragment, none with one"""
    text = replace_once(text, "end else if (action.word_valid) begin\n        if (open) begin",
                        "end else if (action.word_valid) begin\n        if (!open && word[15]) begin\n"
                        "          discard <= 1'b1;\n        end\n        if (open) begin")
    return replace_once(text, "open           <= 1'b0;\n            discard        <= 1'b1;\n"
                              "            discard_packet <= action.packet;",
                        "open           <= 1'b0;\n            discard_packet <= action.packet;")


MUTANTS = {"clu_id_check": {"s2p19": framing_discard_packet, "s3p102": framing_discard},
           "clu_sorter": {"92": mutant_92, "100": mutant_100, "control": control_left_1, "four": control_four,
                              "ahead1": ahead_open(1), "ahead2": ahead_open(2)}, "clu_frag_writer": {"2": mutant_2, "21": room_shadow,
                                                               "control": room_shadow_wrong}}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for the copies")
    parser.add_argument("--source", type=Path, default=ROOT / "rtl", help="folder of the units (default rtl/)")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "clu_pkg.sv").write_text((args.source / "clu_pkg.sv").read_text())
    for unit in UNITS:
        text = ungate((args.source / f"{unit}.sv").read_text())
        (args.out / f"{unit}.sv").write_text(text)
        for number, mutate in MUTANTS.get(unit, {}).items():
            # A mutant written for older RTL may not match. Its copy is left out, so that its task fails to read.
            try:
                copy = replace_once(mutate(text), f"module {unit}", f"module {unit}_m{number}")
            except ValueError as error:
                print(f"{unit}_m{number}: not written, {error}", file=sys.stderr)
                continue
            (args.out / f"{unit}_m{number}.sv").write_text(copy)
    return 0


if __name__ == "__main__":
    sys.exit(main())
