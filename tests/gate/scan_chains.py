#!/usr/bin/env python3
"""Traces the scan chains of a netlist from scan_in through SI and QN to scan_out."""

import argparse
import json
import re
import sys
from collections import deque

sys.dont_write_bytecode = True
sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlist  # noqa: E402

SPARE = re.compile(r"spare_[gc]\d\d_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx\d+(p\d+)?)_ASAP7_75t_(R|L|SL)$")

# The isolation clamps are open in test mode, so a chain passes their AND
# gates. The shift itself shows whether they really are open.
CLAMP = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")

# longest run of buffers, inverters and clamps between two stages
MAX_HOPS = 16


class ChainError(Exception):
    pass


class Scope:
    """One instance of a module, with its load and alias maps."""

    def __init__(self, module, path, parent=None, instance=None):
        self.module = module
        self.path = path
        self.parent = parent
        self.instance = instance
        self.loads = {}
        self.aliases = {}
        for inst in module.instances:
            for pin, bits in inst.pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((inst, pin, position))
        for target, source in module.assigns:
            self.aliases.setdefault(source, []).append(target)
        self.outputs = set(module.port_bits("output"))

    def name(self, inst):
        return self.path + inst.name


class Tracer:
    def __init__(self, design, scan_in="scan_in", scan_out="scan_out"):
        self.design = design
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.children = {}

    def child(self, scope, inst):
        key = (id(scope), inst.name)
        if key not in self.children:
            module = self.design.modules[inst.master]
            self.children[key] = Scope(module, scope.path + inst.name + ".", scope, inst)
        return self.children[key]

    def steps(self, scope, net, inversions):
        """Nets one cell, port or assignment further along, and any stage input reached."""
        steps = []
        stages = []
        for inst, pin, position in scope.loads.get(net, []):
            master = inst.master
            if SCAN_FLOP.match(master) and pin == "SI":
                stages.append(inst)
            elif BUFFER.match(master) and pin == "A":
                steps += [(scope, bit, inversions) for bit in inst.pins.get("Y", [])]
            elif INVERTER.match(master) and pin == "A":
                steps += [(scope, bit, inversions + 1) for bit in inst.pins.get("Y", [])]
            elif CLAMP.match(master) and pin in ("A", "B"):
                steps += [(scope, bit, inversions) for bit in inst.pins.get("Y", [])]
            elif master in self.design.modules and pin == self.scan_in:
                # down into a block, bit for bit
                inner = self.design.modules[master].bits(pin)
                if len(inner) == len(inst.pins[pin]):
                    steps.append((self.child(scope, inst), inner[position], inversions))
        for target in scope.aliases.get(net, []):
            steps.append((scope, target, inversions))
        if net in scope.outputs and re.sub(r"\[\d+\]$", "", net) == self.scan_out and scope.parent:
            # up out of a block
            port = re.sub(r"\[\d+\]$", "", net)
            inner = scope.module.bits(port)
            outer = scope.instance.pins.get(port, [])
            if len(inner) == len(outer):
                steps.append((scope.parent, outer[inner.index(net)], inversions))
        return steps, stages

    def next_stop(self, scope, net, chain_name):
        """The nearest stage input or top scan output from a net, by breadth-first search."""
        queue = deque([(scope, net, 0, 0)])
        seen = {(id(scope), net)}
        found = []
        found_depth = None
        while queue:
            scope, net, depth, inversions = queue.popleft()
            if depth > MAX_HOPS or (found_depth is not None and depth > found_depth):
                break
            steps, stages = self.steps(scope, net, inversions)
            for inst in stages:
                found.append(("stage", scope, inst, inversions))
                found_depth = depth
            if scope.parent is None and net in scope.outputs and re.sub(r"\[\d+\]$", "", net) == self.scan_out:
                found.append(("output", scope, net, inversions))
                found_depth = depth
            for step_scope, step_net, step_inversions in steps:
                key = (id(step_scope), step_net)
                if key not in seen and step_net not in ("0", "1", "x", "z"):
                    seen.add(key)
                    queue.append((step_scope, step_net, depth + 1, step_inversions))
        if len(found) > 1:
            names = [item[1].name(item[2]) if item[0] == "stage" else item[2] for item in found]
            raise ChainError(f"{chain_name} forks into {', '.join(names)}")
        return found[0] if found else None

    def trace(self, top):
        root = Scope(self.design.modules[top], "")
        chains = []
        for bit in reversed(root.module.bits(self.scan_in)):
            chain = {"index": port_index(self.scan_in, bit), "input": bit, "output": None,
                     "length": 0, "inversions": 0, "flops": [], "broken": None}
            chains.append(chain)
            scope, net, inversions = root, bit, 0
            seen = set()
            try:
                while True:
                    stop = self.next_stop(scope, net, f"chain {chain['index']}")
                    if stop is None:
                        last = chain["flops"][-1] if chain["flops"] else bit
                        chain["broken"] = f"nothing in the chain follows {last}"
                        break
                    kind, stop_scope, item, hop_inversions = stop
                    inversions += hop_inversions
                    if kind == "output":
                        chain["output"] = item
                        break
                    name = stop_scope.name(item)
                    if name in seen:
                        chain["broken"] = f"the chain loops at {name}"
                        break
                    seen.add(name)
                    chain["flops"].append(name)
                    # each stage hands on its QN
                    inversions += 1
                    if not item.pins.get("QN"):
                        chain["broken"] = f"{name} has no QN connection"
                        break
                    scope, net = stop_scope, item.pins["QN"][0]
            except ChainError as error:
                chain["broken"] = str(error)
            chain["length"] = len(chain["flops"])
            chain["inversions"] = inversions
        return chains

    def scan_flop_count(self, top, spares=False):
        """Scan flops below top, spare flops (spare_*) apart."""
        count = 0
        for inst in self.design.modules[top].instances:
            if SCAN_FLOP.match(inst.master):
                count += SPARE.match(inst.name) is not None if spares else SPARE.match(inst.name) is None
            elif inst.master in self.design.modules:
                count += self.scan_flop_count(inst.master, spares)
        return count


def trace(design, top, scan_in="scan_in", scan_out="scan_out"):
    return Tracer(design, scan_in, scan_out).trace(top)


def port_index(port, bit):
    match = re.fullmatch(re.escape(port) + r"\[(\d+)\]", bit or "")
    if match:
        return int(match.group(1))
    return 0 if bit == port else -1


def write_include(path, chains, scan_out):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    outputs = ", ".join(str(port_index(scan_out, chain["output"])) for chain in chains)
    longest = max([chain["length"] for chain in chains] + [1])
    with open(path, "w") as handle:
        handle.write("// written by tests/gate/scan_chains.py from the netlist under test\n")
        handle.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{inverted}}};\n")
        handle.write(f"localparam int CHAIN_OUTPUT [CHAIN_COUNT] = '{{{outputs}}};\n")
        handle.write(f"localparam int LONGEST_CHAIN = {longest};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--json", help="chain report")
    parser.add_argument("--include", help="SystemVerilog include with the chain table")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    tracer = Tracer(netlist.Netlist(args.netlists), args.scan_in, args.scan_out)
    chains = tracer.trace(args.top)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(chains, handle, indent=1)
    if args.include:
        write_include(args.include, chains, args.scan_out)

    failed = 0
    for chain in chains:
        if chain["broken"]:
            failed += 1
            print(f"chain {chain['index']}: broken after {chain['length']} flops: {chain['broken']}")
        else:
            parity = "inverting" if chain["inversions"] % 2 else "non-inverting"
            print(f"chain {chain['index']}: {chain['input']} to {chain['output']}, "
                  f"{chain['length']} flops, {parity}")
    # spare flip-flops stay out of every chain, and every other one is in one
    chained_spares = [flop for chain in chains for flop in chain["flops"]
                      if SPARE.match(flop.split(".")[-1].split("/")[-1])]
    flops = sum(chain["length"] for chain in chains) - len(chained_spares)
    total = tracer.scan_flop_count(args.top)
    spares = tracer.scan_flop_count(args.top, spares=True)
    print(f"{len(chains)} chains, {flops} scan flops in them, {failed} broken")
    if total != flops:
        print(f"{total - flops} of {total} scan flops are in no chain")
        failed += 1
    print(f"{spares} spare flip-flops, {len(chained_spares)} of them in a chain")
    if chained_spares:
        print(f"spare flip-flops in a chain: {', '.join(chained_spares[:5])}")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
