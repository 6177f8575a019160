#!/usr/bin/env python3
"""Writes an edited copy of a flat netlist, prepared for a check or with one planted fault."""

import argparse
import fnmatch
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, __file__.rsplit("/", 1)[0])
import netlist  # noqa: E402
import scan_chains  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx\d+(p\d+)?)_ASAP7_75t_(R|L|SL)$")


class Editor:
    def __init__(self, path, top):
        self.design = netlist.Netlist([path])
        self.text = self.design.texts[path]
        self.module = self.design.modules[top]
        self.replacements = []    # (start, end, text)
        self.declarations = []
        self.cells = []

    def reference(self, bit):
        """Verilog text for one bit as the parser names it."""
        if bit in ("0", "1"):
            return f"1'b{bit}"
        match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
        if match and match.group(1) in self.module.ranges:
            return f"{netlist.escaped(match.group(1))}[{match.group(2)}]"
        return netlist.escaped(bit)

    def instance(self, name):
        for inst in self.module.instances:
            if inst.name == name:
                return inst
        raise SystemExit(f"no instance {name} in {self.module.name}")

    def set_pin(self, inst, pin, text):
        statement = self.statement(inst)
        pattern = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*[^()]*\)")
        if not pattern.search(statement):
            raise SystemExit(f"{inst.name} has no pin {pin}")
        statement = pattern.sub(lambda _: f".{pin}({text})", statement, count=1)
        self.replace(inst, statement)

    def set_master(self, inst, master):
        statement = self.statement(inst)
        statement = master + statement[len(inst.master):]
        self.replace(inst, statement)

    def replace(self, inst, statement):
        for index, (start, end, _) in enumerate(self.replacements):
            if start == inst.start:
                self.replacements[index] = (start, end, statement)
                return
        self.replacements.append((inst.start, inst.end, statement))

    def statement(self, inst):
        for start, _, text in self.replacements:
            if start == inst.start:
                return text
        return self.text[inst.start:inst.end]

    def add_wire(self, name):
        self.declarations.append(f"  wire {netlist.escaped(name)};\n")
        return name

    def add_cell(self, master, name, pins):
        connections = ", ".join(f".{pin}({self.reference(bit)})" for pin, bit in pins.items())
        self.cells.append(f"  {master} {netlist.escaped(name)} ({connections});\n")

    def result(self):
        text = self.text
        edits = list(self.replacements)
        if self.declarations:
            header_end = text.index(";", self.module.header[1]) + 1
            edits.append((header_end, header_end, "\n" + "".join(self.declarations)))
        if self.cells:
            end_position = self.module.span[1] - len("endmodule")
            edits.append((end_position, end_position, "".join(self.cells)))
        for start, end, replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
            text = text[:start] + replacement + text[end:]
        return text

    def drivers(self):
        table = {}
        for inst in self.module.instances:
            for pin, bits in inst.pins.items():
                if pin in ("Y", "QN", "Q", "GCLK", "SN", "CON"):
                    for bit in bits:
                        table[bit] = (inst, pin)
        return table


def strip_ports(editor, ports):
    """Takes output ports off the module; their nets stay as wires."""
    text = editor.text
    start, end = editor.module.header
    header = text[start:end]
    for port in ports:
        if port not in editor.module.ports:
            raise SystemExit(f"{editor.module.name} has no port {port}")
        header = re.sub(r",\s*" + re.escape(port) + r"(?=\s*[,)])", "", header, count=1)
        header = re.sub(r"(?<=\()\s*" + re.escape(port) + r"\s*,\s*", "", header, count=1)
    editor.replacements.append((start, end, header))
    first, last = end, editor.module.span[1]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        match = declaration.search(text, first, last)
        if not match:
            raise SystemExit(f"no output declaration of {port}")
        editor.replacements.append((match.start(), match.end(), f"wire{match.group(1)}{port};"))


def change_gate(editor, name):
    """Swaps one AND2 for an OR2 of the same size and threshold voltage."""
    candidates = [inst for inst in editor.module.instances if re.match(r"^AND2x\d+_ASAP7_75t_", inst.master)]
    if name:
        candidates = [inst for inst in candidates if inst.name == name]
    if not candidates:
        raise SystemExit("no AND2 gate to change")
    inst = candidates[0]
    master = inst.master.replace("AND2", "OR2", 1)
    editor.set_master(inst, master)
    print(f"{inst.name}: {inst.master} becomes {master}")


def cut_chain(editor, chain_index):
    """Opens the scan input of the middle flop of one chain."""
    chains = scan_chains.trace(editor.design, editor.module.name, "scan_in", "scan_out")
    chain = chains[chain_index]
    if chain["broken"] or not chain["flops"]:
        raise SystemExit(f"chain {chain_index} is already broken: {chain['broken']}")
    name = chain["flops"][len(chain["flops"]) // 2]
    if "." in name and name not in {inst.name for inst in editor.module.instances}:
        raise SystemExit(f"{name} lies inside another module; cut the chain in that netlist")
    inst = editor.instance(name)
    editor.set_pin(inst, "SI", "")
    print(f"chain {chain_index}: scan input of {name} (stage {len(chain['flops']) // 2 + 1} "
          f"of {len(chain['flops'])}) left open")


def open_clamp(editor, pattern, pin):
    """Leaves the enable input of one clamp gate unconnected."""
    matches = [inst for inst in editor.module.instances if fnmatch.fnmatchcase(inst.name, pattern)]
    if not matches:
        raise SystemExit(f"no instance matches {pattern}")
    inst = sorted(matches, key=lambda item: item.name)[0]
    editor.set_pin(inst, pin, "")
    print(f"{inst.name}: pin {pin} left open")


def resolve_net(editor, reference):
    if "/" not in reference:
        return reference
    pattern, pin = reference.rsplit("/", 1)
    matches = [inst for inst in editor.module.instances if fnmatch.fnmatchcase(inst.name, pattern)]
    if len(matches) != 1:
        raise SystemExit(f"{pattern} matches {len(matches)} instances, not one")
    bits = matches[0].pins.get(pin)
    if not bits:
        raise SystemExit(f"{reference} is not connected")
    return bits[0]


def drop_reset(editor, flop_pattern, output, reset, active):
    """Lets one flop hold its value while its reset is asserted, as if it had none."""
    if output:
        drivers = editor.drivers()
        bit = output
        while True:
            if bit not in drivers:
                raise SystemExit(f"{bit} has no driver")
            inst, _ = drivers[bit]
            if FLOP.match(inst.master):
                break
            if not (BUFFER.match(inst.master) or INVERTER.match(inst.master)):
                raise SystemExit(f"{output} is driven through {inst.master}, not from a flop")
            bit = inst.pins["A"][0]
    else:
        matches = [inst for inst in editor.module.instances
                   if FLOP.match(inst.master) and fnmatch.fnmatchcase(inst.name, flop_pattern)]
        if len(matches) != 1:
            raise SystemExit(f"{flop_pattern} matches {len(matches)} flops, not one")
        inst = matches[0]

    reset_net = resolve_net(editor, reset)
    data = inst.pins["D"][0]
    if "QN" in inst.pins:
        state = editor.add_wire("reset_drop_state")
        if inst.pins["QN"]:
            inverted = inst.pins["QN"][0]
        else:
            inverted = editor.add_wire("reset_drop_inverted")
            editor.set_pin(inst, "QN", editor.reference(inverted))
        editor.add_cell("INVx1_ASAP7_75t_R", "reset_drop_state_inverter", {"A": inverted, "Y": state})
    else:
        state = inst.pins["Q"][0]
    reset_inverted = editor.add_wire("reset_drop_reset_inverted")
    held = editor.add_wire("reset_drop_data")
    editor.add_cell("INVx1_ASAP7_75t_R", "reset_drop_reset_inverter", {"A": reset_net, "Y": reset_inverted})
    if active == "low":
        pins = {"A1": reset_net, "A2": data, "B1": reset_inverted, "B2": state, "Y": held}
    else:
        pins = {"A1": reset_net, "A2": state, "B1": reset_inverted, "B2": data, "Y": held}
    editor.add_cell("AO22x1_ASAP7_75t_R", "reset_drop_hold", pins)
    editor.set_pin(inst, "D", editor.reference(held))
    print(f"{inst.name}: holds its value while {reset_net} is {active}")


def rename_master(editor, old, new):
    count = 0
    for inst in editor.module.instances:
        if inst.master == old:
            editor.set_master(inst, new)
            count += 1
    if count == 0:
        raise SystemExit(f"no instance of {old}")
    print(f"{count} instances of {old} become {new}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("source", help="netlist to read")
    parser.add_argument("target", help="edited copy to write")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("strip-ports")
    command.add_argument("ports", nargs="+")

    command = commands.add_parser("change-gate")
    command.add_argument("--instance")

    command = commands.add_parser("cut-chain")
    command.add_argument("--chain", type=int, default=0)

    command = commands.add_parser("open-clamp")
    command.add_argument("--instance", required=True, help="glob; the first match by name")
    command.add_argument("--pin", default="B")

    command = commands.add_parser("drop-reset")
    target = command.add_mutually_exclusive_group(required=True)
    target.add_argument("--flop", help="glob matching one flop")
    target.add_argument("--output", help="output port bit driven from a flop")
    command.add_argument("--reset", required=True, help="net, port or INSTANCE/PIN, where INSTANCE may be a glob")
    command.add_argument("--active", choices=("low", "high"), default="low")

    command = commands.add_parser("rename-master")
    command.add_argument("old")
    command.add_argument("new")

    args = parser.parse_args()
    editor = Editor(args.source, args.top)
    if args.command == "strip-ports":
        strip_ports(editor, args.ports)
    elif args.command == "change-gate":
        change_gate(editor, args.instance)
    elif args.command == "cut-chain":
        cut_chain(editor, args.chain)
    elif args.command == "open-clamp":
        open_clamp(editor, args.instance, args.pin)
    elif args.command == "drop-reset":
        drop_reset(editor, args.flop, args.output, args.reset, args.active)
    elif args.command == "rename-master":
        rename_master(editor, args.old, args.new)

    with open(args.target, "w") as handle:
        handle.write(editor.result())


if __name__ == "__main__":
    main()
