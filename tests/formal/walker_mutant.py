#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ORIGINAL = Path(__file__).resolve().parents[2] / "rtl/slice/slice_retire_walker.sv"
MODULE = "module slice_retire_walker"
MUTANT_MODULE = "module slice_retire_walker_mutant"

SLOT_BLOCKS = "slot_blocks[slot] = (is_sequence || is_rnr) ? bank_blocks_strict[bank] : bank_blocks[bank];"
BANK_BLOCKS_STRICT = "assign bank_blocks_strict[bank] = bank_first_later[bank] ? !first_at_psn : !psn_at_una;"

# each mutant is one text change of one line of the original
MUTANTS = {
    "select_bit0": (
        "bit 0 of 'head[1:0] + 2'(slot)' stuck at 0 where slot 1 selects bank_blocks_strict",
        SLOT_BLOCKS,
        "slot_blocks[slot] = (is_sequence || is_rnr)"
        " ? bank_blocks_strict[slot == 1 ? {bank[1], 1'b0} : bank] : bank_blocks[bank];",
    ),
    "select_bit1": (
        "bit 1 of 'head[1:0] + 2'(slot)' stuck at 0 where slot 1 selects bank_blocks_strict",
        SLOT_BLOCKS,
        "slot_blocks[slot] = (is_sequence || is_rnr)"
        " ? bank_blocks_strict[slot == 1 ? {1'b0, bank[0]} : bank] : bank_blocks[bank];",
    ),
    "first_at_psn_high": (
        "'!first_at_psn' stuck at 1 in bank_blocks_strict of bank 1",
        BANK_BLOCKS_STRICT,
        "assign bank_blocks_strict[bank] = bank_first_later[bank]"
        " ? (bank == 1 ? 1'b1 : !first_at_psn) : !psn_at_una;",
    ),
    "first_at_psn_low": (
        "'!first_at_psn' stuck at 0 in bank_blocks_strict of bank 1",
        BANK_BLOCKS_STRICT,
        "assign bank_blocks_strict[bank] = bank_first_later[bank]"
        " ? (bank == 1 ? 1'b0 : !first_at_psn) : !psn_at_una;",
    ),
}


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"walker_mutant: {what} found {count} times in {ORIGINAL}, expected once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    description, old, new = MUTANTS[args.mutant]
    text = ORIGINAL.read_text()
    text = replace_once(text, MODULE + "\n", MUTANT_MODULE + "\n", "the module line")
    text = replace_once(text, old, new, "the mutated line")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(f"// {args.mutant}: {description}\n" + text)


if __name__ == "__main__":
    main()
