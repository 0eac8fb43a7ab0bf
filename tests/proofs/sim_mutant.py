#!/usr/bin/env python3
"""Copies the RTL with one hand-applied mutant and runs the stall and reset bench on it.

    sim_mutant.py NAME [--out DIR] [--case FILE.mem ...]

A mutant changes one module at one instance only: the copy compares the module's own hierarchical name with the
instance that the draw named, below the bench's clu_top. Without --case the fifteen committed cases run through
the make target, otherwise only the cases given.
"""

import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH_TOP = "clu_stall_reset_tb.dut."

# name: (file, instance below clu_top, [(text of the RTL, text of the mutant), ...]). A flop "never reset" samples
# its input at every clock edge in reset as well.
MUTANTS = {
    # release 1.2, partition
    "part-2": ("clu_frag_writer.sv", "u_part0.g_link[0].u_link.u_frag_writer", [(
        "assign closed_held   = close_seq - released;",
        "assign closed_held   = close_seq - (mutant_here ? {released[7:6], 1'b0, released[4:0]} : released);")]),
    "part-92": ("clu_sorter.sv", "u_part0.g_link[1].u_link.u_sorter", [(
        "assign early_pop   = !close_fifo[0].valid & insert_cluster & full;",
        "assign early_pop   = !(close_fifo[0].valid & !mutant_here) & insert_cluster & full;")]),
    "part-100": ("clu_sorter.sv", "u_part0.g_link[3].u_link.u_sorter", [
        ("close_t close_fifo [CLOSE_DEPTH];",
         "close_t close_fifo [CLOSE_DEPTH];\n  close_t close_stored [CLOSE_DEPTH];\n\n  always_comb begin\n"
         "    close_fifo = close_stored;\n    if (mutant_here) close_fifo[0].left[2] = 1'b0;\n  end"),
        ("close_fifo[i] <= '0;", "close_stored[i] <= '0;"),
        ("close_fifo <= close_next;", "close_stored <= close_next;")]),

    # seed 2, partition
    "part-s2-1": ("clu_id_check.sv", "u_part0.g_link[2].u_link.u_id_check", [(
        "discard_packet <= open_packet;",
        "discard_packet <= mutant_here ? {open_packet[1], 1'b1} : open_packet;")]),
    "part-s2-6": ("clu_search_port.sv", "u_part0.g_port[1].u_search_port", [(
        "before_end[i] = 6'(i) < end1[5:0];",
        "before_end[i] = ((mutant_here && i == 36) ? 6'd32 : 6'(i)) < end1[5:0];")]),
    "part-s2-7": ("clu_merge.sv", "u_part0.g_link[2].u_link.u_merge", [(
        "4'b001?: held_high = 2'd1;", "4'b001?: held_high = mutant_here ? 2'd0 : 2'd1;")]),
    "part-s2-8": ("clu_part_regs.sv", "u_part0.u_regs", [(
        "value <= request_wdata;\n        end",
        "value <= request_wdata;\n        end else if (mutant_here && link == 1 && entry == 10) begin\n"
        "          value[1] <= 1'b0;\n        end")]),
    "part-s2-10": ("clu_link.sv", "u_part0.g_link[2].u_link", [(
        "assign count_inc[COUNT_TIMEOUT] = timeout_count != '0;",
        "assign count_inc[COUNT_TIMEOUT] = (mutant_here ? timeout_count & 7'h77 : timeout_count) != '0;")]),
    "part-s2-12": ("ihp/clu_icg.sv", "u_part0.u_trig_table.g_entry[26].u_icg_entry", [(
        ".CLK  (clk),", ".CLK  (mutant_here ? ~clk : clk),")]),
    "part-s2-19": ("clu_id_check.sv", "u_part0.g_link[3].u_link.u_id_check", [(
        "open           <= 1'b0;\n            discard        <= 1'b1;\n            discard_packet <= action.packet;",
        "open           <= 1'b0;\n            discard        <= 1'b1;\n"
        "            discard_packet <= {action.packet[1], action.packet[0] & !mutant_here};")]),
    "part-s2-24": ("clu_frag_writer.sv", "u_part0.g_link[1].u_link.u_frag_writer", [(
        "assign space         = !room[9] && (room >= (first_cluster ? 10'd2 : 10'd1));",
        "assign space         = !room[9] && (mutant_here || room >= (first_cluster ? 10'd2 : 10'd1));")]),
    "part-s2-29": ("clu_frag_writer.sv", "u_part0.g_link[1].u_link.u_frag_writer", [(
        "count_dropped   <= 1'b0;\n    end else begin",
        "count_dropped   <= mutant_here ? dropped_total != 2'd0 : 1'b0;\n    end else begin")]),
    "part-s2-96": ("clu_id_check.sv", "u_part0.g_link[3].u_link.u_id_check", [(
        "line <= '{default: '0};",
        "if (mutant_here) begin\n        line[1] <= rx_event;\n"
        "        for (int stage = 2; stage <= HOLD_CYCLES; stage++) line[stage] <= line[stage-1];\n"
        "      end else\n      line <= '{default: '0};")]),
    "part-s2-98": ("clu_frag_reader.sv", "u_part0.u_reader", [(
        "stage_last[stage] <= 1'b0;",
        "stage_last[stage] <= mutant_here ? (stage == 1 ? close_event : stage_last[stage == 1 ? 1 : stage-1]) "
        ": 1'b0;")]),
    "part-s2-102": ("clu_merge.sv", "u_part0.g_link[4].u_link.u_merge", [(
        "assign mergeable = held_valid & (row == held_row) &",
        "assign mergeable = ((held_valid & (row == held_row)) ^ mutant_here) &")]),
    "part-s2-103": ("clu_part_regs.sv", "u_part0.u_regs", [(
        "value <= sum[16] ? 16'hFFFF : sum[15:0];",
        "value <= sum[16] ? ((mutant_here && index == 11) ? 16'hFEFF : 16'hFFFF) : sum[15:0];")]),

    # seed 3, partition
    "part-s3-8": ("clu_search_port.sv", "u_part0.g_port[0].u_search_port", [(
        "assign {found_any, index_any}   = first_set(candidate);",
        "logic [5:0] index_any_true;\n\n  assign {found_any, index_any_true} = first_set(candidate);\n"
        "  assign index_any = (mutant_here && index_any_true[5:1] == 5'd3) ? index_any_true ^ 6'd1 : index_any_true;")]),
    "part-s3-18": ("clu_frag_reader.sv", "u_part0.u_reader", [(
        "assign buf_released[8*link +: 8] = released_line;",
        "assign buf_released[8*link +: 8] = (mutant_here && link == 3) ? released_line & 8'hEF : released_line;")]),
    "part-s3-19": ("clu_sorter.sv", "u_part0.g_link[1].u_link.u_sorter", [(
        "if (!rst_n) begin\n      overflow <= 1'b0;",
        "if (!rst_n) begin\n      overflow <= mutant_here ? overflow : 1'b0;")]),
    "part-s3-28": ("clu_frag_reader.sv", "u_part0.u_reader", [(
        "freed      <= 1'b0;", "freed      <= (mutant_here && link == 4) ? length_taken[link] : 1'b0;")]),
    "part-s3-33": ("clu_sorter.sv", "u_part0.g_link[2].u_link.u_sorter", [(
        "close_next[i] = new_close;",
        "close_next[i] = new_close;\n          if (mutant_here && i == 4) close_next[i].flags[FLAG_OVERFLOW] = 1'b1;")]),
    "part-s3-101": ("clu_merge.sv", "u_part0.g_link[2].u_link.u_merge", [(
        "assign mergeable = held_valid & (row == held_row) &",
        "assign mergeable = (mutant_here | (held_valid & (row == held_row))) &")]),
    "part-s3-102": ("clu_id_check.sv", "u_part0.g_link[4].u_link.u_id_check", [(
        "end else if (action.word_valid) begin\n        if (open) begin\n          item_valid <= 1'b1;\n"
        "          if (word[15]) begin\n            item           <= '{close: 1'b1, word: close_word(4'(1 << FLAG_FRAMING), 7'd1)};\n"
        "            head           <= head + 1'b1;\n            open           <= 1'b0;\n"
        "            discard        <= 1'b1;",
        "end else if (action.word_valid) begin\n        if (mutant_here && !open && word[15]) begin\n"
        "          discard        <= 1'b1;\n        end\n"
        "        if (open) begin\n          item_valid <= 1'b1;\n"
        "          if (word[15]) begin\n            item           <= '{close: 1'b1, word: close_word(4'(1 << FLAG_FRAMING), 7'd1)};\n"
        "            head           <= head + 1'b1;\n            open           <= 1'b0;\n"
        "            discard        <= !mutant_here;")]),
    "part-s3-103": ("clu_link_rx.sv", "u_part0.g_link[5].u_link.u_link_rx", [(
        "number         <= '0;", "number         <= mutant_here ? number : '0;")]),
    "part-s3-104": ("clu_frag_writer.sv", "u_part0.g_link[1].u_link.u_frag_writer", [(
        "event_length <= decode_length;\n        trailer_owed <= decode_has_length;",
        "event_length <= decode_length;\n        trailer_owed <= mutant_here ? trailer_owed : decode_has_length;")]),
    # seed 2, top
    "top-s2-1": ("clu_id_check.sv", "u_part3.g_link[5].u_link.u_id_check", [(
        "discard_packet <= open_packet;\n        end\n      end",
        "if (!mutant_here) discard_packet <= open_packet;\n        end\n"
        "      end else if (mutant_here && open) begin\n        discard_packet <= open_packet;\n      end")]),
    "top-s2-3": ("clu_expander.sv", "u_part2.g_link[5].u_link.u_expander", [(
        "3'b01?:  high = 2'd2;", "3'b01?:  high = mutant_here ? 2'd0 : 2'd2;")]),
    "top-s2-8": ("clu_part_regs.sv", "u_part0.u_regs", [(
        "assign sum = {1'b0, value} + {1'b0, addend};",
        "assign sum = {1'b0, value ^ ((mutant_here && index == 12) ? 16'd2 : 16'd0)} + {1'b0, addend};")]),
    "top-s2-10": ("clu_packer.sv", "u_builder.u_packer", [(
        "  assign first_lane = lane_current & ~one_below;",
        "  // the first five pairs below lane 7 dropped\n  logic [7:0] two_below_used;\n\n  always_comb begin\n"
        "    two_below_used = two_below;\n    if (mutant_here) begin\n      two_below_used[7] = 1'b0;\n"
        "      for (int i = 0; i < 7; i++)\n        for (int j = 0; j < i; j++)\n"
        "          if (i >= 4 || (i == 3 && j == 2)) two_below_used[7] = two_below_used[7] | (lane_current[i] & lane_current[j]);\n"
        "    end\n  end\n\n  assign first_lane = lane_current & ~one_below;"),
        ("assign second_lane = lane_current & one_below & ~two_below;",
         "assign second_lane = lane_current & one_below & ~two_below_used;")]),
    "top-s2-12": ("clu_merge.sv", "u_part2.g_link[1].u_link.u_merge", [(
        "default: high = 2'd0;", "default: high = (mutant_here && mask[3:2] == 2'b00) ? 2'd1 : 2'd0;")]),
    "top-s2-17": ("clu_apb_regs.sv", "u_apb", [(
        "clear_sent    <= state == DECODE &&",
        "clear_sent    <= (mutant_here ? {state[2], 1'b1, state[0]} == DECODE : state == DECODE) &&")]),
    "top-s2-20": ("clu_expiry.sv", "u_expiry", [(
        ".enable(init_valid & (init_entry == 6'(i)))",
        ".enable(((mutant_here && i == 1) | init_valid) & (init_entry == 6'(i)))")]),
    "top-s2-24": ("clu_sync.sv", "u_apb.u_sync_req", [(
        "stage <= RESET_VALUE;", "stage <= mutant_here ? d : RESET_VALUE;")]),
    "top-s2-27": ("clu_search_port.sv", "u_part0.g_port[1].u_search_port", [(
        "from_start[i] = 6'(i) >= start1[5:0];",
        "from_start[i] = ((mutant_here && i == 33) ? 6'd37 : 6'(i)) >= start1[5:0];")]),
    "top-s2-90": ("clu_link_rx.sv", "u_part1.g_link[1].u_link.u_link_rx", [(
        "packet_empty   <= half & !word_seen;", "packet_empty   <= mutant_here | (half & !word_seen);")]),
    "top-s2-99": ("clu_frag_writer.sv", "u_part3.g_link[3].u_link.u_frag_writer", [(
        "sram_rd_en <= lane_rd_en | fetch_grant;", "sram_rd_en <= mutant_here | lane_rd_en | fetch_grant;")]),
    "top-s2-107": ("clu_sorter.sv", "u_part0.g_link[1].u_link.u_sorter", [(
        "(!entry[i].open | ({entry[i].row",
        "(((mutant_here && i == 1) ? 1'b0 : !entry[i].open) | ({entry[i].row")]),
    "top-s2-109": ("clu_part_regs.sv", "u_part2.u_regs", [(
        "value <= sum[16] ? 16'hFFFF : sum[15:0];",
        "value <= (sum[16] ? 16'hFFFF : sum[15:0]) | ((mutant_here && index == 23) ? 16'h1000 : 16'h0000);")]),

    # seed 3, top
    "top-s3-0": ("clu_part_done.sv", "u_part0.u_done", [(
        "from_start[entry]  = 6'(entry) >= start;",
        "from_start[entry]  = 6'(entry) >= ((mutant_here && link == 3 && entry == 14) ? start ^ 6'd16 : start);")]),
    "top-s3-2": ("clu_frag_writer.sv", "u_part2.g_link[1].u_link.u_frag_writer", [(
        "assign closed_held   = close_seq - released;",
        "assign closed_held   = close_seq - (mutant_here ? released | 8'h40 : released);")]),
    "top-s3-4": ("clu_part_regs.sv", "u_part2.u_regs", [(
        "end else if (table_write && table_entry == 4'(entry)) begin",
        "end else if (table_write && ((mutant_here && link == 5 && entry == 4) ? "
        "{table_entry[3], 1'b0, table_entry[1:0]} : table_entry) == 4'(entry)) begin")]),
    "top-s3-11": ("clu_packer.sv", "u_builder.u_packer", [(
        "          lane_pop = first_lane;\n        end\n      end\n    end else if (body_done) begin",
        "          lane_pop = first_lane;\n        end\n      end else if (mutant_here) begin\n        made = 2'd1;\n"
        "      end\n    end else if (body_done) begin")]),
    "top-s3-12": ("clu_stream_fifo.sv", "u_builder.u_stream2", [(
        "assign ended_next = retire ?", "assign ended_next = (retire && !mutant_here) ?")]),
    "top-s3-16": ("clu_event_builder.sv", "u_builder", [(
        "finished_ahead[p] <= finished_ahead[p] + 7'(update_done[p]) - 7'(issue);",
        "finished_ahead[p] <= ((finished_ahead[p] + 7'(update_done[p])) & ((mutant_here && p == mutant_index) ? "
        "7'h5F : 7'h7F)) - 7'(issue);")]),
    "top-s3-29": ("clu_frag_writer.sv", "u_part1.g_link[2].u_link.u_frag_writer", [(
        "(room >= (first_cluster ? 10'd2 : 10'd1))", "(room >= (first_cluster ? 10'd2 : (mutant_here ? 10'd0 : 10'd1)))")]),
    "top-s3-30": ("clu_sorter.sv", "u_part1.g_link[1].u_link.u_sorter", [(
        "(!entry[i].open | ({entry[i].row",
        "(((mutant_here && i == 2) ? 1'b0 : !entry[i].open) | ({entry[i].row")]),
    "top-s3-92": ("clu_part_regs.sv", "u_part1.u_regs", [(
        "assign sum = {1'b0, value} + {1'b0, addend};",
        "assign sum = {1'b0, value & ((mutant_here && index == 11) ? 16'hFBFF : 16'hFFFF)} + {1'b0, addend};")]),
    "top-s3-94": ("clu_merge.sv", "u_part1.g_link[4].u_link.u_merge", [(
        "(offset <= 12'd3) &", "((offset <= 12'd3) & !mutant_here) &")]),
    "top-s3-103": ("clu_merge.sv", "u_part3.g_link[3].u_link.u_merge", [(
        "(held_valid & !mergeable)", "(held_valid & !(mergeable & !mutant_here))")]),
}


def guard(instance):
    return ("\n  // mutant of the stall bench's own copy\n  logic mutant_here;\n  int mutant_index;\n\n"
            f"  initial mutant_here = $sformatf(\"%m\") == \"{BENCH_TOP}{instance}\";\n"
            "  initial if (!$value$plusargs(\"mutant_index=%d\", mutant_index)) mutant_index = 0;\n")


def apply(name, out):
    file, instance, changes = MUTANTS[name]
    rtl = out / "rtl"
    for source in (ROOT / "rtl").rglob("*.sv"):
        target = rtl / source.relative_to(ROOT / "rtl")
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(source.read_text())
    path = rtl / file
    text = path.read_text()
    for old, new in changes:
        if text.count(old) != 1:
            raise SystemExit(f"{name}: the RTL text to change is not found once in {file}: {old!r}")
        text = text.replace(old, new)
    ports_end = text.index("\n);\n", text.index("\nmodule ")) + len("\n);\n")
    path.write_text(text[:ports_end] + guard(instance) + text[ports_end:])
    return rtl


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("--out", type=Path, help="build folder of the mutant (default build/mutants/NAME)")
    parser.add_argument("--case", action="append", default=[], help="a case file instead of the committed ones")
    parser.add_argument("--bench", type=Path, help="another bench file with the same top module, built as obj/Vstall")
    parser.add_argument("--args", default="", help="more plusargs for every case run, NAME standing for the case's name")
    args = parser.parse_args()
    out = (args.out or ROOT / "build" / "mutants" / args.name).resolve()
    rtl = apply(args.name, out)

    design = json.loads((ROOT / "design.json").read_text())
    sources = " ".join(str(rtl / Path(f).relative_to("rtl")) for f in design["files"])
    make = ["make", "-C", str(ROOT), "THREADS=2", f"STALL_RESET_BUILD={out}/stall", f"stall_reset_sources={sources}"]
    if args.bench:
        make.append(f"stall_reset_bench={args.bench.resolve()}")
    if not args.case:
        return subprocess.run(make + ["bench-stall-reset"]).returncode
    subprocess.run(make + [f"{out}/stall/obj/Vstall"], check=True)
    failed = 0
    for case in args.case:
        log = out / "stall" / (Path(case).stem + ".log")
        with open(log, "w") as handle:
            extra = args.args.replace("NAME", Path(case).stem).split()
            subprocess.run([str(out / "stall" / "obj" / "Vstall"), f"+case={Path(case).resolve()}", "+period_ns=6.25"]
                           + extra, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        lines = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
        passed = lines and lines[-1] == "BENCH PASS"
        first = next((line for line in lines if "BENCH FAIL" in line or "%Error" in line), "")
        print(f"{Path(case).stem:16s} {'pass' if passed else 'FAIL'}  {first}")
        failed |= not passed
    return int(failed)


if __name__ == "__main__":
    sys.exit(main())
