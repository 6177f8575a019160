#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RAM = "rtl/common/ram_1r1w_64x64.sv"
QUEUE = "rtl/slice/slice_completion_queue.sv"
SEQUENCER = "rtl/top/power_sequencer.sv"

READ_GATE = "u_read_gate (\n      .clk         (clk),\n      .enable      (macro_rd_en),"
READ_GATE_OPEN = "u_read_gate (\n      .clk         (clk),\n      .enable      (1'b1),"
WRITE_GATE = "u_write_gate (\n      .clk         (clk),\n      .enable      (macro_wr_en),"
WRITE_GATE_OPEN = "u_write_gate (\n      .clk         (clk),\n      .enable      (1'b1),"
READ_PIN = ".ren_in    (macro_rd_en),"
READ_PIN_HIGH = ".ren_in    (1'b1),"
EMPTY = "assign empty = count == 2'd0 && buffer_empty;"
EMPTY_STUCK = "assign empty = 1'b1 && buffer_empty;"
EMPTY_NO_BUFFER = "assign empty = count == 2'd0 && 1'b1;"
DRAIN_FILTER = "localparam logic [1:0] DRAIN_STABLE = 2'd3;"
DRAIN_FILTER_ONE = "localparam logic [1:0] DRAIN_STABLE = 2'd0;"

# file, module, and the text changes that make each one
MUTANTS = {
    "read_gate_open": (RAM, "ram_1r1w_64x64", [(READ_GATE, READ_GATE_OPEN)]),
    "read_gate_and_pin": (RAM, "ram_1r1w_64x64", [(READ_GATE, READ_GATE_OPEN), (READ_PIN, READ_PIN_HIGH)]),
    "write_gate_open": (RAM, "ram_1r1w_64x64", [(WRITE_GATE, WRITE_GATE_OPEN)]),
    "completion_empty": (QUEUE, "slice_completion_queue", [(EMPTY, EMPTY_STUCK)]),
    "completion_buffer_ignored": (QUEUE, "slice_completion_queue", [(EMPTY, EMPTY_NO_BUFFER)]),
    "sequencer_one_cycle_filter": (SEQUENCER, "power_sequencer", [(DRAIN_FILTER, DRAIN_FILTER_ONE)]),
}


def replace_once(text, old, new, source):
    count = text.count(old)
    if count != 1:
        sys.exit(f"survivor_mutant: {old!r} found {count} times in {source}, expected once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output", type=Path)
    parser.add_argument("--root", type=Path, default=ROOT, help="tree to read the original from")
    parser.add_argument("--keep-name", action="store_true", help="keep the module name, to replace the original")
    args = parser.parse_args()

    source, module, changes = MUTANTS[args.mutant]
    path = args.root / source
    text = path.read_text()
    if not args.keep_name:
        text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
        if count != 1:
            sys.exit(f"survivor_mutant: module {module} found {count} times in {path}, expected once")
    for old, new in changes:
        text = replace_once(text, old, new, path)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
