#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SLICE_BIST = ROOT / "rtl/slice/slice_bist.sv"
RING_BANK = ROOT / "rtl/common/ram_1r1w_128x64.sv"

WRITE_ENABLE = "assign macro_wr_en = bist_en ? bist_wr_en : wr_en;"
READ_ENABLE = "assign macro_rd_en = bist_en ? bist_rd_en : rd_en;"

# wrapper variants: the change to one line of the wrapper, if any
RING_VARIANTS = {
    "ring_bank_small": None,
    "ring_bank_small_mutant": (WRITE_ENABLE, "assign macro_wr_en = bist_en ? !bist_wr_en : wr_en;"),
    "ring_bank_small_read_inverted": (READ_ENABLE, "assign macro_rd_en = bist_en ? !bist_rd_en : rd_en;"),
}

# each variant also comes with both gates open, which the gate proof
# shows to act the same
OPEN_SUFFIX = "_open"


def replace(text, old, new, count, source):
    found = text.count(old)
    if found != count:
        sys.exit(f"bist_write_small: '{old}' found {found} times in {source}, expected {count}")
    return text.replace(old, new)


def small_slice_bist(address_bits, data_bits):
    text = SLICE_BIST.read_text()
    text = replace(text, "module slice_bist (", "module slice_bist_small (", 1, SLICE_BIST)
    text = replace(text, "[6:0]", f"[{address_bits - 1}:0]", 2, SLICE_BIST)
    text = replace(text, "[63:0]", f"[{data_bits - 1}:0]", 4, SLICE_BIST)
    text = replace(text, "7'd63", f"{address_bits}'d{2 ** (address_bits - 1) - 1}", 2, SLICE_BIST)
    text = replace(text, "7'd127", f"{address_bits}'d{2 ** address_bits - 1}", 4, SLICE_BIST)
    text = replace(text, ".ADDR_W (7)", f".ADDR_W ({address_bits})", 1, SLICE_BIST)
    text = replace(text, ".DATA_W (64)", f".DATA_W ({data_bits})", 1, SLICE_BIST)
    return text


def small_ring_bank(name, change, address_bits, data_bits, gates_open):
    text = RING_BANK.read_text()
    text = replace(text, "module ram_1r1w_128x64 #(", f"module {name} #(", 1, RING_BANK)
    text = replace(text, "[6:0]", f"[{address_bits - 1}:0]", 6, RING_BANK)
    text = replace(text, "[63:0]", f"[{data_bits - 1}:0]", 6, RING_BANK)
    text = replace(text, "{64{1'b1}}", f"{{{data_bits}{{1'b1}}}}", 1, RING_BANK)

    # the proof reaches the macro model through three more ports
    text = replace(text, "  input  logic        test_enable\n);",
                   "  input  logic        test_enable,\n"
                   "  input  bist_write_sizes::fault_t fault,\n"
                   "  input  bist_write_sizes::load_t load,\n"
                   "  output bist_write_sizes::words_t words\n);", 1, RING_BANK)
    text = replace(text, "  parameter bit ONE_GATE = 1'b0\n",
                   "  parameter bit ONE_GATE = 1'b0,\n  parameter bit NEW_ON_COLLISION = 1'b0\n", 1, RING_BANK)
    text = replace(text, "fakeregfile_128x64 u_macro (",
                   "bist_fault_macro #(\n    .NEW_ON_COLLISION (NEW_ON_COLLISION)\n  ) u_macro (", 1, RING_BANK)
    text = replace(text, "    .wmask_in  (macro_wr_mask)\n  );",
                   "    .wmask_in  (macro_wr_mask),\n"
                   "    .fault     (fault),\n"
                   "    .load      (load),\n"
                   "    .words     (words)\n  );", 1, RING_BANK)

    if change:
        text = replace(text, change[0], change[1], 1, RING_BANK)
    if gates_open:
        text = replace(text, f"module {name} #(", f"module {name}{OPEN_SUFFIX} #(", 1, RING_BANK)
        text = replace(text, "    sram_clock_gate u_", "    bist_open_clock_gate u_", 3, RING_BANK)
    return text


def sizes_package(address_bits, data_bits):
    bit_width = max(1, (data_bits - 1).bit_length())
    return f"""package bist_write_sizes;

  localparam int ADDRESS_BITS = {address_bits};
  localparam int DATA_BITS = {data_bits};
  localparam int WORDS = {2 ** address_bits};
  localparam int STATE_WORDS = {2 ** (address_bits - 1)};
  localparam int BIT_WIDTH = {bit_width};

  // cycles from the start of a pass to its last operation
  localparam int PASS_CYCLES = 2 * (10 * STATE_WORDS + 1) + 4 * (10 * WORDS + 1);

  typedef logic [WORDS-1:0][DATA_BITS-1:0] words_t;

  typedef struct packed {{
    logic   enable;
    words_t words;
  }} load_t;

  // trigger 0 is any write, 1 a rise, 2 a fall; value 2 flips the victim
  typedef struct packed {{
    logic                    on;
    logic                    coupled;
    logic [ADDRESS_BITS-1:0] address;
    logic [ADDRESS_BITS-1:0] victim;
    logic [BIT_WIDTH-1:0]    bit_index;
    logic [1:0]              trigger;
    logic [1:0]              value;
  }} fault_t;

endpackage
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--address-bits", type=int, default=3)
    parser.add_argument("--data-bits", type=int, default=1)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()
    if args.address_bits < 3 or args.data_bits < 1:
        sys.exit("bist_write_small: at least 3 address bits and 1 data bit")

    parts = [
        f"// written by tests/formal/bist_write_small.py from {SLICE_BIST.relative_to(ROOT)} and "
        f"{RING_BANK.relative_to(ROOT)}, {2 ** args.address_bits} words of {args.data_bits} "
        f"bit{'s' if args.data_bits > 1 else ''}\n",
        sizes_package(args.address_bits, args.data_bits),
        small_slice_bist(args.address_bits, args.data_bits),
    ]
    for name, change in RING_VARIANTS.items():
        for gates_open in (False, True):
            parts.append(small_ring_bank(name, change, args.address_bits, args.data_bits, gates_open))

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(parts))


if __name__ == "__main__":
    main()
