#!/usr/bin/env python3
"""Copies the kit cell models so that the simulator records activity at their pins.

The simulator writes no activity inside a module that is read as a library
cell, lies between `celldefine and `endcelldefine, or has a specify block.
The copies are plain sources without the marks and the blocks. A specify
block also drives the delayed_ copies of the inputs that the models'
functions read, so each becomes a plain assignment from its input.
"""

import argparse
import os
import re
import sys

SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.M | re.S)
MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule\b", re.M | re.S)
DELAYED = re.compile(r"\bwire\s+([^;]*\bdelayed_[^;]*);")


def model_files(option_file, seen=None):
    seen = set() if seen is None else seen
    files = []
    with open(option_file) as handle:
        for line in handle:
            match = re.match(r"\s*(-[fv])\s+(\S+)", line)
            if not match:
                continue
            path = os.path.expandvars(match.group(2))
            if match.group(1) == "-f":
                files += model_files(path, seen)
            elif os.path.basename(path) not in seen:
                seen.add(os.path.basename(path))
                files.append(path)
    return files


def copy_module(match):
    name, ports, body = match.groups()
    port_names = {port.strip() for port in ports.split(",")}
    body = SPECIFY.sub("", body)
    assigns = []
    for declaration in DELAYED.findall(body):
        for wire in (part.strip() for part in declaration.split(",")):
            source = wire[len("delayed_"):]
            if wire.startswith("delayed_") and source in port_names:
                assigns.append(f"\tassign {wire} = {source};\n")
    return f"module {name} ({ports});{body}{''.join(assigns)}endmodule"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("option_file", help="list of cell models, -f and -v lines")
    parser.add_argument("folder", help="where the copies and their list go")
    args = parser.parse_args()

    folder = os.path.abspath(args.folder)
    os.makedirs(folder, exist_ok=True)
    lines = []
    modules = 0
    for source in model_files(args.option_file):
        with open(source) as handle:
            text = handle.read()
        text = re.sub(r"^\s*`(end)?celldefine\b.*\n", "", text, flags=re.M)
        text, count = MODULE.subn(copy_module, text)
        if re.search(r"\bspecify\b|`celldefine", text):
            sys.exit(f"{source}: a specify block or cell mark is left after the copy")
        modules += count
        target = os.path.join(folder, os.path.basename(source))
        with open(target, "w") as handle:
            handle.write(text)
        lines.append(target)
    with open(os.path.join(folder, "cells.f"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{modules} cell models in {len(lines)} files copied to {folder}")


if __name__ == "__main__":
    sys.exit(main())
