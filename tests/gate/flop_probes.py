#!/usr/bin/env python3
"""Writes an include that gathers the output of every flip-flop of a netlist into flop_state."""

import argparse
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlist  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", default="dut", help="instance of the top in the testbench")
    parser.add_argument("netlist")
    parser.add_argument("include")
    args = parser.parse_args()

    module = netlist.Netlist([args.netlist]).modules[args.top]
    flops = []
    for inst in module.instances:
        if FLOP.match(inst.master):
            # a spare flip-flop's output is open, so its pin comes from the master
            pin = "QN" if "QN" in inst.pins or inst.master.startswith("SDF") or "QN" in inst.master else "Q"
            flops.append((inst.name, pin))
    if not flops:
        raise SystemExit(f"no flip-flops in {args.top}")

    with open(args.include, "w") as handle:
        handle.write(f"// written by tests/gate/flop_probes.py from {args.netlist}\n")
        handle.write(f"localparam int FLOP_COUNT = {len(flops)};\n")
        handle.write("wire [FLOP_COUNT-1:0] flop_state;\n")
        for index, (name, pin) in enumerate(flops):
            handle.write(f"assign flop_state[{index}] = {args.scope}.{netlist.escaped(name)}.{pin};\n")
        handle.write("localparam string FLOP_NAMES [FLOP_COUNT] = '{\n")
        quoted = [f'  "{name}"' for name, _ in flops]
        handle.write(",\n".join(quoted))
        handle.write("\n};\n")
    print(f"{len(flops)} flip-flops of {args.top}")


if __name__ == "__main__":
    main()
