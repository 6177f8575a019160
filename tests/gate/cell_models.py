#!/usr/bin/env python3
"""Completes the project's list of kit cell models with every family and threshold voltage.

The kit ships RVT models only. LVT and SLVT cells behave alike and differ in
their name suffix, so their models are renamed copies, written to a build
folder together with a list that reads the project's list first.
"""

import argparse
import os
import re
import sys

FAMILIES = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
            "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020")
FLAVOURS = ("R", "L", "SL")


def listed_models(option_file):
    listed = set()
    with open(option_file) as handle:
        for line in handle:
            match = re.match(r"\s*-v\s+(\S+)", line)
            if match:
                listed.add(os.path.basename(os.path.expandvars(match.group(1))))
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("option_file", help="the project's list of cell models")
    parser.add_argument("folder", help="where the copies and the full list go")
    args = parser.parse_args()

    model_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    listed = listed_models(args.option_file)
    os.makedirs(args.folder, exist_ok=True)
    lines = [f"-f {os.path.abspath(args.option_file)}"]
    for family in FAMILIES:
        source = os.path.join(model_dir, f"asap7sc7p5t_{family}.v")
        with open(source) as handle:
            text = handle.read()
        for flavour in FLAVOURS:
            if flavour == "R" and os.path.basename(source) in listed:
                continue
            name = family.replace("RVT", f"{flavour}VT")
            target = os.path.join(os.path.abspath(args.folder), f"asap7sc7p5t_{name}.v")
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            lines.append(f"-v {target}")
    with open(os.path.join(args.folder, "cells.f"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(lines) - 1} model files added to {args.option_file}")


if __name__ == "__main__":
    sys.exit(main())
