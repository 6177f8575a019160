#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SLICE = ROOT / "rtl/slice/ack_slice.sv"
RING_BANK = ROOT / "rtl/common/ram_1r1w_128x64.sv"

WRITE_ENABLE = "assign macro_wr_en = bist_en ? bist_wr_en : wr_en;"
MUTANT_ENABLE = "assign macro_wr_en = bist_en ? !bist_wr_en : wr_en;"


def replace(text, old, new, count, source):
    found = text.count(old)
    if found != count:
        sys.exit(f"bist_write_full: '{old}' found {found} times in {source}, expected {count}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=Path, help="folder for the mutant's slice and ring bank")
    args = parser.parse_args()

    # the mutant as the sign-off plants it, in ring bank 3 alone
    bank = RING_BANK.read_text()
    bank = replace(bank, "module ram_1r1w_128x64 #(", "module ram_1r1w_128x64_mutant #(", 1, RING_BANK)
    bank = replace(bank, WRITE_ENABLE, MUTANT_ENABLE, 1, RING_BANK)

    slice_text = SLICE.read_text()
    slice_text = replace(slice_text, "  ram_1r1w_128x64 u_ring3 (", "  ram_1r1w_128x64_mutant u_ring3 (", 1, SLICE)

    note = f"// written by tests/formal/bist_write_full.py from {{}}, with the mutant in u_ring3\n"
    args.output.mkdir(parents=True, exist_ok=True)
    (args.output / "ram_1r1w_128x64_mutant.sv").write_text(note.format(RING_BANK.relative_to(ROOT)) + bank)
    (args.output / "ack_slice.sv").write_text(note.format(SLICE.relative_to(ROOT)) + slice_text)


if __name__ == "__main__":
    main()
