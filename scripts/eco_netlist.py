#!/usr/bin/env python3
"""Netlist side of the functional ECO: changed endpoints, the patch, and the clock-gate check."""

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "gate"))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)")
SIGNATURE_BITS = 512


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.sequential = False
        self.inputs = []
        self.outputs = {}          # pin -> function text


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            direction = None
            function = None
            for line in handle:
                stripped = line.strip()
                if cell is None:
                    match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                    if match:
                        cell = Cell(match.group(1))
                        cell_depth = depth
                elif pin is None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                    if match:
                        pin = match.group(2)
                        pin_depth = depth
                        direction = None
                        function = None
                    elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped) \
                            or stripped.startswith("clock_gating_integrated_cell"):
                        cell.sequential = True
                else:
                    match = re.match(r'direction\s*:\s*"?(\w+)', stripped)
                    if match and depth == pin_depth + 1:
                        direction = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match and depth == pin_depth + 1:
                        function = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs[pin] = function
                    pin = None
                if cell is not None and depth <= cell_depth:
                    # a cell whose outputs have no function, such as an SRAM, is a box
                    if not cell.outputs or None in cell.outputs.values():
                        cell.sequential = True
                    cells.setdefault(cell.name, cell)
                    cell = None
    return cells


def python_function(text, mask):
    """Liberty function as a Python expression over integers of SIGNATURE_BITS bits."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", str(mask), expression)
    return expression


# designs

class Design:
    """A flat netlist split at its state elements."""

    def __init__(self, path, top, cells):
        self.path = path
        parsed = netlist.Netlist([path])
        self.module = parsed.modules[top]
        self.cells = cells
        self.instances = {inst.name: inst for inst in self.module.instances if inst.pins}
        self.driver = {}            # bit -> (instance name, pin) or ("", "in") for inputs
        self.loads = {}             # bit -> [(instance name, pin)]
        self.combinational = set()
        self.boxes = {}             # instance name -> {pin: direction}
        self.inputs = self.module.port_bits("input")
        self.outputs = self.module.port_bits("output")
        for bit in self.inputs:
            self.driver[bit] = ("", "in")
        for inst in self.module.instances:
            if not inst.pins:
                continue
            cell = cells.get(inst.master)
            if cell is not None and not cell.sequential:
                self.combinational.add(inst.name)
                directions = {pin: "input" for pin in cell.inputs}
                directions.update({pin: "output" for pin in cell.outputs})
            elif cell is not None:
                directions = {pin: "input" for pin in cell.inputs}
                directions.update({pin: "output" for pin in cell.outputs})
                self.boxes[inst.name] = directions
            else:
                raise SystemExit(f"{path}: no library cell or box for {inst.master} ({inst.name})")
            for pin, bits in inst.pins.items():
                if pin not in directions:
                    raise SystemExit(f"{path}: {inst.master} has no pin {pin} ({inst.name})")
                for index, bit in enumerate(bits):
                    member = pin_member(pin, bits, index)
                    if directions[pin] == "output":
                        if bit in self.driver and bit not in ("0", "1"):
                            raise SystemExit(f"{path}: {bit} has several drivers")
                        self.driver[bit] = (inst.name, member)
                    else:
                        self.loads.setdefault(bit, []).append((inst.name, member))
        for target, source in self.module.assigns:
            self.driver[target] = ("=", source)
            self.loads.setdefault(source, []).append(("=", target))

    def is_gate(self, name):
        return name in self.boxes and self.instances[name].master.startswith("ICG")

    def input_pins(self, name):
        inst = self.instances[name]
        directions = self.boxes.get(name)
        if directions is None:
            cell = self.cells[inst.master]
            directions = {pin: "input" for pin in cell.inputs}
        for pin, bits in inst.pins.items():
            if directions.get(pin) != "input":
                continue
            for index, bit in enumerate(bits):
                yield pin_member(pin, bits, index), bit

    def output_pins(self, name):
        inst = self.instances[name]
        directions = self.boxes.get(name)
        if directions is None:
            cell = self.cells[inst.master]
            directions = {pin: "output" for pin in cell.outputs}
        for pin, bits in inst.pins.items():
            if directions.get(pin) != "output":
                continue
            for index, bit in enumerate(bits):
                yield pin_member(pin, bits, index), bit

    def sinks(self, bit, through):
        """State-element pins reached from a net, through combinational cells when asked."""
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "=":
                    stack.append(pin)
                elif name in self.boxes:
                    found.add(f"{name}/{pin}")
                elif through(self.instances[name].master):
                    for _, out in self.output_pins(name):
                        stack.append(out)
        for port in self.outputs:
            if port in seen:
                found.add(f"port:{port}")
        return found

    def gate_keys(self):
        """Each clock gate is known by the pins its output clocks, since names differ between runs."""
        keys = {}
        for name in self.boxes:
            if self.is_gate(name):
                outputs = [bit for pin, bit in self.output_pins(name)]
                sinks = sorted(set().union(*(self.sinks(bit, lambda master: CLOCK_PASS.match(master))
                                             for bit in outputs)))
                if not sinks:
                    keys[name] = f"gate:{name}"
                    continue
                digest = hashlib.sha1("\n".join(sinks).encode()).hexdigest()[:10]
                keys[name] = f"gate:{sinks[0]}+{len(sinks) - 1}#{digest}"
        return keys


def pin_member(pin, bits, index):
    if len(bits) == 1:
        return pin
    return f"{pin}[{len(bits) - 1 - index}]"


# cut views: every state element's outputs become inputs, its inputs outputs

class Cut:
    def __init__(self, design, tag):
        self.design = design
        self.tag = tag
        self.gate_key = design.gate_keys()
        self.sources = {}           # bit -> cut input name
        self.endpoints = {}         # endpoint key -> bit
        for bit in design.inputs:
            self.sources[bit] = f"in:{bit}"
        for name in design.boxes:
            for pin, bit in design.output_pins(name):
                if name in self.gate_key:
                    self.sources[bit] = self.gate_key[name]
                else:
                    self.sources[bit] = f"q:{name}/{pin}"
            owner = self.gate_key.get(name, name)
            for pin, bit in design.input_pins(name):
                self.endpoints[f"{owner}/{pin}"] = bit
        for bit in design.outputs:
            self.endpoints[f"port:{bit}"] = bit

    def net(self, bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        return netlist.escaped(f"{self.tag}.{bit}")

    def write(self, path, module_name, inputs, outputs):
        """outputs: output name -> bit of this design."""
        design = self.design
        lines = []
        ports = [netlist.escaped(name) for name in list(inputs) + list(outputs)]
        lines.append(f"module {module_name} (" + ", ".join(ports) + ");")
        for name in inputs:
            lines.append(f"  input {netlist.escaped(name)};")
        for name in outputs:
            lines.append(f"  output {netlist.escaped(name)};")
        bits = set()
        for inst_name in design.combinational:
            for pin, members in design.instances[inst_name].pins.items():
                bits.update(members)
        bits.update(self.sources)
        bits.update(self.endpoints.values())
        bits.update(outputs.values())
        for target, source in design.module.assigns:
            bits.update((target, source))
        bits -= {"0", "1", "x", "z"}
        driven = set(self.sources)
        for bit in sorted(bits):
            lines.append(f"  wire {self.net(bit)};")
        for bit, source in sorted(self.sources.items()):
            if source in inputs:
                lines.append(f"  assign {self.net(bit)} = {netlist.escaped(source)};")
        for inst_name in sorted(design.combinational):
            inst = design.instances[inst_name]
            connections = []
            for pin, members in inst.pins.items():
                if len(members) != 1:
                    raise SystemExit(f"{inst_name}: bus pin {pin} on a standard cell")
                connections.append(f".{pin}({self.net(members[0])})")
                if pin in design.cells[inst.master].outputs:
                    driven.add(members[0])
            lines.append(f"  {inst.master} {netlist.escaped(self.tag + '.' + inst_name)} ({', '.join(connections)});")
        for target, source in design.module.assigns:
            lines.append(f"  assign {self.net(target)} = {self.net(source)};")
            driven.add(target)
        for bit in sorted(bits - driven):
            name = f"u:{self.tag}.{bit}"
            if name in inputs:
                lines.append(f"  assign {self.net(bit)} = {netlist.escaped(name)};")
        for key, bit in outputs.items():
            lines.append(f"  assign {netlist.escaped(key)} = {self.net(bit)};")
        lines.append("endmodule")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def undriven(self):
        design = self.design
        bits = set()
        driven = set(self.sources)
        for inst_name in design.combinational:
            inst = design.instances[inst_name]
            for pin, members in inst.pins.items():
                bits.update(members)
                if pin in design.cells[inst.master].outputs:
                    driven.update(members)
        for target, _ in design.module.assigns:
            driven.add(target)
        bits -= {"0", "1", "x", "z"}
        return {f"u:{self.tag}.{bit}" for bit in bits - driven}


def prove(work, cut_base, cut_new, pairs, libraries, name):
    """Proves the paired nets of the two cut views equal. pairs: name -> (base bit, new bit).
    Returns the names not proved: those that simulation tells apart, and those that SAT sweeping of
    the miter leaves other than constant zero."""
    seed = seeded(name)
    base_values = signatures(cut_base.design, cut_base.sources, seed)
    new_values = signatures(cut_new.design, cut_new.sources, seed)
    unproven = {key for key, (base_bit, new_bit) in pairs.items()
                if base_values.get(base_bit) != new_values.get(new_bit)}
    left = sorted(set(pairs) - unproven)
    if not left:
        return unproven
    inputs = sorted(set(cut_base.sources.values()) | set(cut_new.sources.values())
                    | cut_base.undriven() | cut_new.undriven())
    outputs = {key: f"o{index}" for index, key in enumerate(left)}
    base_path = os.path.join(work, f"{name}_base.v")
    new_path = os.path.join(work, f"{name}_new.v")
    miter_path = os.path.join(work, f"{name}_miter.v")
    cut_base.write(base_path, "cut_base", inputs, {outputs[key]: pairs[key][0] for key in left})
    cut_new.write(new_path, "cut_new", inputs, {outputs[key]: pairs[key][1] for key in left})
    with open(miter_path, "w") as handle:
        ports = [netlist.escaped(item) for item in inputs] + [f"d{index}" for index in range(len(left))]
        handle.write("module miter (" + ", ".join(ports) + ");\n")
        for item in inputs:
            handle.write(f"  input {netlist.escaped(item)};\n")
        for index in range(len(left)):
            handle.write(f"  output d{index};\n  wire b{index};\n  wire n{index};\n")
        for module, side in (("cut_base", "b"), ("cut_new", "n")):
            connections = [f".{netlist.escaped(item)}({netlist.escaped(item)})" for item in inputs]
            connections += [f".o{index}({side}{index})" for index in range(len(left))]
            handle.write(f"  {module} {side}_side (" + ", ".join(connections) + ");\n")
        for index in range(len(left)):
            handle.write(f"  assign d{index} = b{index} ^ n{index};\n")
        handle.write("endmodule\n")
    script = os.path.join(work, f"{name}.ys")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -ignore_miss_func {library}\n")
        handle.write(f"read_verilog {base_path}\nread_verilog {new_path}\nread_verilog {miter_path}\n")
        handle.write("hierarchy -check -top miter\nflatten\ntechmap\naigmap\nopt_clean\nsetundef -zero\n")
        handle.write(f"write_aiger -map {work}/{name}.map {work}/{name}.aig\n")
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"yosys failed on {script}, see {log}")
    _, names = read_aiger_map(f"{work}/{name}.map")
    blif = os.path.join(work, f"{name}_swept.blif")
    sweep_log = os.path.join(work, f"{name}_sweep.log")
    command = f"&r {work}/{name}.aig; &fraig; &put; write_blif {blif}"
    with open(sweep_log, "w") as handle:
        result = subprocess.run(["yosys-abc", "-c", command], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(blif):
        raise SystemExit(f"{name}: the SAT sweep failed, see {sweep_log}")
    zero = constant_zero_outputs(blif)
    by_output = {f"d{index}": key for index, key in enumerate(left)}
    proved = set()
    for index, output in names.items():
        if index in zero and output in by_output:
            proved.add(by_output[output])
    if len(names) != len(left) or set(names.values()) != set(by_output):
        raise SystemExit(f"{name}: the miter's outputs do not match its pairs, see {work}/{name}.map")
    return unproven | (set(left) - proved)


def constant_zero_outputs(path):
    """Indices of the outputs (po0, po0001, ...) of a BLIF file that are constant zero: a cover with
    no inputs and no on-set."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    zero = set()
    blocks = re.split(r"\n(?=\.)", text)
    for block in blocks:
        lines = [line.strip() for line in block.strip().splitlines() if line.strip()]
        if not lines or not lines[0].startswith(".names"):
            continue
        signals = lines[0].split()[1:]
        match = re.fullmatch(r"po(\d+)", signals[0]) if len(signals) == 1 else None
        if match and all(row in ("0", "") for row in lines[1:]):
            zero.add(int(match.group(1)))
    return zero


def read_aiger_map(path):
    inputs = {}
    outputs = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(" ", 3)
            if fields[0] == "input":
                inputs[int(fields[1])] = fields[3].strip()
            elif fields[0] == "output":
                outputs[int(fields[1])] = fields[3].strip()
    return inputs, outputs


# signatures for candidate reuse

def signatures(design, sources, seed_names):
    mask = (1 << SIGNATURE_BITS) - 1
    values = {"0": 0, "1": mask}
    for bit, source in sources.items():
        values[bit] = seed_names(source)
    compiled = {}
    order = topological(design)
    for name in order:
        if name == "=":
            continue
        inst = design.instances[name]
        cell = design.cells[inst.master]
        environment = {}
        for pin in cell.inputs:
            members = inst.pins.get(pin)
            environment[pin] = values.get(members[0], 0) if members else 0
        for pin, function in cell.outputs.items():
            members = inst.pins.get(pin)
            if not members or function is None:
                continue
            key = (inst.master, pin)
            if key not in compiled:
                compiled[key] = compile(python_function(function, mask), key[0], "eval")
            values[members[0]] = eval(compiled[key], {}, environment) & mask
    for target, source in design.module.assigns:
        values[target] = values.get(source, 0)
    return values


def topological(design):
    order = []
    state = {}
    for start in sorted(design.combinational):
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name):
                continue
            state[name] = 1
            stack.append((name, True))
            for _, bit in design.input_pins(name):
                driver = design.driver.get(bit)
                if driver and driver[0] in design.combinational and not state.get(driver[0]):
                    stack.append((driver[0], False))
    return order


def seeded(seed):
    def value(name):
        digest = hashlib.sha256(f"{seed}:{name}".encode()).digest()
        generator = random.Random(digest)
        return generator.getrandbits(SIGNATURE_BITS)
    return value


# commands

def load(args):
    cells = read_liberty(args.liberty)
    base = Design(args.base, args.top, cells)
    new = Design(args.new, args.top, cells)
    return cells, base, new


def combinational_libraries(paths):
    """The standard-cell libraries without their flip-flops and gates, for the proofs."""
    return [path for path in paths if os.path.basename(path).startswith("asap7sc7p5t_")
            and "_SEQ_" not in os.path.basename(path)]


def changed_endpoints(args):
    cells, base, new = load(args)
    os.makedirs(args.out, exist_ok=True)
    cut_base = Cut(base, "b")
    cut_new = Cut(new, "n")

    base_registers = {name for name in base.boxes if not base.is_gate(name)}
    new_registers = {name for name in new.boxes if not new.is_gate(name)}
    added = sorted(new_registers - base_registers)
    removed = sorted(base_registers - new_registers)

    common = sorted(set(cut_base.endpoints) & set(cut_new.endpoints))
    only_base = sorted(set(cut_base.endpoints) - set(cut_new.endpoints))
    only_new = sorted(set(cut_new.endpoints) - set(cut_base.endpoints))
    pairs = {key: (cut_base.endpoints[key], cut_new.endpoints[key]) for key in common}
    unproven = prove(args.out, cut_base, cut_new, pairs, combinational_libraries(args.liberty), "endpoints")

    rows = []
    for key in common:
        rows.append((key, "changed" if key in unproven else "same"))
    rows += [(key, "only_base") for key in only_base]
    rows += [(key, "only_new") for key in only_new]
    with open(os.path.join(args.out, "endpoints.tsv"), "w") as handle:
        handle.write("# endpoint\tverdict\n")
        for key, verdict in sorted(rows):
            handle.write(f"{key}\t{verdict}\n")
    changed = sorted(key for key, verdict in rows if verdict != "same")
    with open(os.path.join(args.out, "changed.txt"), "w") as handle:
        for key in changed:
            handle.write(key + "\n")
    with open(os.path.join(args.out, "registers.txt"), "w") as handle:
        for name in added:
            handle.write(f"added\t{name}\t{new.instances[name].master}\n")
        for name in removed:
            handle.write(f"removed\t{name}\t{base.instances[name].master}\n")
    kinds = {}
    for key in changed:
        kinds[endpoint_kind(key, new if key in cut_new.endpoints else base)] = \
            kinds.get(endpoint_kind(key, new if key in cut_new.endpoints else base), 0) + 1
    print(f"endpoints: {len(common)} compared, {len(common) - len(unproven)} proved equal, "
          f"{len(unproven)} changed, {len(only_base)} only in the base, {len(only_new)} only in the new netlist")
    for kind, count in sorted(kinds.items()):
        print(f"changed {kind}: {count}")
    print(f"registers: {len(added)} added, {len(removed)} removed")
    for key in changed:
        print(f"  {key}")


def endpoint_kind(key, design):
    if key.startswith("port:"):
        return "output port"
    if key.startswith("gate:"):
        return "clock-gate pin " + key.rsplit("/", 1)[1]
    name, pin = key.rsplit("/", 1)
    master = design.instances[name].master
    if re.match(r"^(DFF|SDF)", master):
        return f"register {pin.split('[')[0]}"
    if master.startswith("ICG"):
        return f"clock-gate pin {pin}"
    return f"macro input {pin.split('[')[0]}"


def family(master):
    stem = master.rsplit("_ASAP7", 1)[0]
    return re.sub(r"x[0-9p]+(f|DC)?$", "", stem)


def patch(args):
    cells = read_liberty(args.liberty)
    new = Design(args.new, args.top, cells)
    layout = Design(args.layout, args.top, cells)
    os.makedirs(args.out, exist_ok=True)
    with open(args.changed) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    cut_new = Cut(new, "n")
    cut_layout = Cut(layout, "l")
    layout_gates = {key: name for name, key in cut_layout.gate_key.items()}

    for key in changed:
        if key not in cut_new.endpoints:
            raise SystemExit(f"{key}: an endpoint that the new netlist lacks needs a hand edit")
        owner = key.rsplit("/", 1)[0]
        if owner.startswith("gate:") and owner not in layout_gates:
            raise SystemExit(f"{key}: a clock gate that the layout lacks needs a hand edit")
        if not owner.startswith(("gate:", "port:")) and owner not in layout.instances:
            raise SystemExit(f"{key}: a register or macro that the layout lacks needs a hand edit")
    endpoint_bits = {cut_new.endpoints[key] for key in changed}

    # cones of the changed endpoints, bounded at state elements and ports
    cone = set()
    interior = []
    frontier = list(endpoint_bits)
    seen = set()
    while frontier:
        bit = frontier.pop()
        if bit in seen or bit in ("0", "1") or bit in cut_new.sources:
            continue
        seen.add(bit)
        interior.append(bit)
        driver = new.driver.get(bit)
        if driver is None:
            raise SystemExit(f"{bit} in the new netlist has no driver")
        if driver[0] == "=":
            frontier.append(driver[1])
            continue
        cone.add(driver[0])
        for _, input_bit in new.input_pins(driver[0]):
            frontier.append(input_bit)

    # Nets of the cone that the layout already carries are taken from it. A
    # candidate matches in simulation and is then proved equal, on the
    # layout's own netlist, so that repairs of the layout cannot mislead.
    seed = seeded(args.seed)
    layout_values = signatures(layout, cut_layout.sources, seed)
    new_values = signatures(new, cut_new.sources, seed)
    by_value = {}
    for bit, value in layout_values.items():
        reference = layout_reference(bit, layout)
        if reference:
            by_value.setdefault(value, []).append((bit, reference))
    candidates = {}
    for bit in interior:
        if bit in endpoint_bits:
            continue
        options = by_value.get(new_values.get(bit))
        if options:
            candidates[bit] = min(options, key=lambda item: (candidate_rank(item[1], layout), item[0]))
    for bit, source in cut_new.sources.items():
        if source.startswith("in:") and source[3:] in layout.driver:
            options = [item for item in by_value.get(new_values.get(bit), []) if item[1].startswith("db:")]
            if options:
                candidates[bit] = min(options, key=lambda item: (candidate_rank(item[1], layout), item[0]))
    pairs = {f"p:{index}": (candidates[bit][0], bit) for index, bit in enumerate(sorted(candidates))}
    unproven = prove(args.out, cut_layout, cut_new, pairs, combinational_libraries(args.liberty), "reuse")
    reused = {}
    for probe, (_, bit) in pairs.items():
        if probe not in unproven:
            reused[bit] = candidates[bit][1]

    # copy what the reused nets do not cover
    copied = []
    nets = {}
    frontier = list(endpoint_bits)
    seen = set()
    while frontier:
        bit = frontier.pop()
        if bit in seen or bit in ("0", "1"):
            continue
        seen.add(bit)
        if bit in reused and bit not in endpoint_bits:
            continue
        if bit in cut_new.sources:
            continue
        driver = new.driver[bit]
        if driver[0] == "=":
            frontier.append(driver[1])
            continue
        if driver[0] not in copied:
            copied.append(driver[0])
        for _, input_bit in new.input_pins(driver[0]):
            frontier.append(input_bit)

    # Where the new driver of an endpoint is a cell of the same kind as the
    # layout's, and the layout's would be left dead, the layout's cell stays
    # in its place and only its inputs move.
    kept = {}
    claimed = set()
    for key in changed:
        bit = follow(new, cut_new.endpoints[key])
        driver = new.driver.get(bit)
        if not driver or driver[0] not in copied:
            continue
        old = layout_root(key, layout, layout_gates)
        if old is None or old[0] in claimed:
            continue
        if family(layout.instances[old[0]].master) != family(new.instances[driver[0]].master):
            continue
        if old[1] != driver[1]:
            continue
        kept[driver[0]] = old[0]
        claimed.add(old[0])

    def reference(bit):
        bit = follow(new, bit)
        if bit in ("0", "1"):
            return f"const:{bit}"
        if bit in reused and bit not in endpoint_bits:
            return reused[bit]
        if bit in cut_new.sources:
            source = cut_new.sources[bit]
            if source.startswith("in:"):
                return f"port:{source[3:]}"
            if source.startswith("q:"):
                if source[2:].rsplit("/", 1)[0] not in layout.instances:
                    raise SystemExit(f"{source}: the layout has no such state element")
                return "db:" + source[2:]
            raise SystemExit(f"{bit}: a clock gate output in a data cone")
        driver = new.driver[bit]
        if driver[0] in kept:
            return f"db:{kept[driver[0]]}/{driver[1]}"
        if bit not in nets:
            nets[bit] = f"eco_net_{len(nets)}"
        return f"new:{nets[bit]}"

    lines = []
    names = {}
    for inst_name in sorted(copied):
        if inst_name in kept:
            continue
        names[inst_name] = "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", inst_name).strip("_")
        if names[inst_name] in layout.instances:
            raise SystemExit(f"{names[inst_name]} is already in the layout")
    for inst_name in sorted(copied):
        inst = new.instances[inst_name]
        if inst_name in kept:
            for pin, members in inst.pins.items():
                if pin in new.cells[inst.master].inputs:
                    lines.append(f"rewire\t{kept[inst_name]}\t{pin}\t{reference(members[0])}")
            continue
        lines.append(f"cell\t{names[inst_name]}\t{inst.master}")
        for pin, members in inst.pins.items():
            lines.append(f"pin\t{names[inst_name]}\t{pin}\t{reference(members[0])}")
    for key in changed:
        driver = new.driver.get(follow(new, cut_new.endpoints[key]))
        if driver and driver[0] in kept:
            continue
        owner, pin = key.rsplit("/", 1)
        if owner.startswith("gate:"):
            target = f"pin:{layout_gates[owner]}/{pin}"
        elif owner.startswith("port:"):
            target = key
        else:
            target = f"pin:{key}"
        lines.append(f"endpoint\t{target}\t{reference(cut_new.endpoints[key])}")
    with open(os.path.join(args.out, "patch.tsv"), "w") as handle:
        handle.write("# cells of the new netlist and their connections, then the endpoints they drive\n")
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "reused.tsv"), "w") as handle:
        handle.write("# net of the new netlist\tlayout net proved equal\n")
        for bit, ref in sorted(reused.items()):
            handle.write(f"{bit}\t{ref}\n")
    print(f"patch: {len(changed)} endpoints, cone of {len(cone)} cells, {len(reused)} nets taken from the layout "
          f"({len(candidates)} candidates), {len(copied) - len(kept)} cells copied, "
          f"{len(kept)} cells of the layout rewired in place")


def follow(design, bit):
    """The net behind the assignments that name it."""
    while True:
        driver = design.driver.get(bit)
        if driver and driver[0] == "=":
            bit = driver[1]
            continue
        return bit


def layout_root(key, layout, layout_gates):
    """The layout's cell that drives an endpoint, behind the buffers that feed it alone, if nothing
    else reads it."""
    owner, pin = key.rsplit("/", 1)
    if owner.startswith("port:"):
        return None
    if owner.startswith("gate:"):
        owner = layout_gates[owner]
    inst = layout.instances.get(owner)
    if inst is None or pin not in inst.pins:
        return None
    bit = inst.pins[pin][0]
    while True:
        loads = layout.loads.get(bit, [])
        driver = layout.driver.get(bit)
        if len(loads) != 1 or bit in layout.outputs or not driver or driver[0] in ("", "="):
            return None
        name, out_pin = driver
        if name not in layout.combinational:
            return None
        master = layout.instances[name].master
        if BUFFER.match(master):
            bit = layout.instances[name].pins["A"][0]
            continue
        return name, out_pin


def layout_reference(bit, layout):
    driver = layout.driver.get(bit)
    if not driver or driver[0] == "=":
        return None
    if driver[0] == "":
        return f"port:{bit}"
    return f"db:{driver[0]}/{driver[1]}"


def candidate_rank(reference, layout):
    """Register and macro outputs first, then logic, buffers and the ports last."""
    if reference.startswith("port:"):
        return 3
    name = reference[3:].rsplit("/", 1)[0]
    master = layout.instances[name].master
    if name in layout.boxes:
        return 0
    if BUFFER.match(master) or master.startswith(("INV", "HB")):
        return 2
    return 1


def clock_gates(args):
    """Every clock sink of the layout must hang under the gate that clocks exactly its set in the new netlist."""
    cells = read_liberty(args.liberty)
    new = Design(args.new, args.top, cells)
    layout = Design(args.layout, args.top, cells)
    new_groups = clock_groups(new)
    layout_groups = clock_groups(layout)
    watch = set()
    if args.changed:
        with open(args.changed) as handle:
            for line in handle:
                key = line.strip()
                if key and not key.startswith(("port:", "gate:")):
                    watch.add(key.rsplit("/", 1)[0])
    # Gate names differ between the netlists, so each clock source of the
    # layout stands for the source of the new netlist that shares most of
    # its pins. A pin is misplaced where that source is not its own.
    new_sets = {}
    for sink, (source, group) in new_groups.items():
        new_sets[group] = source
    counterpart = {}
    for sink, (source, group) in layout_groups.items():
        if group in counterpart:
            continue
        best = max(new_sets, key=lambda candidate: (len(group & candidate), -len(candidate ^ group)))
        counterpart[group] = best if group & best else None
    faults = []
    checked = 0
    for sink, (source, group) in sorted(new_groups.items()):
        name = sink.rsplit("/", 1)[0]
        if name not in layout.instances:
            faults.append(f"{sink}: not in the layout")
            continue
        checked += 1
        layout_group = layout_groups.get(sink)
        if layout_group is None:
            faults.append(f"{sink}: no clock reaches it in the layout")
        elif counterpart[layout_group[1]] != group:
            expected = next((item[0] for item in layout_groups.values() if counterpart[item[1]] == group), "none")
            faults.append(f"{sink}: under {layout_group[0]} in the layout, which stands for "
                          f"{new_sets.get(counterpart[layout_group[1]], 'nothing')} of the new netlist; "
                          f"its own gate {source} is {expected} in the layout")
    for sink in sorted(set(layout_groups) - set(new_groups)):
        faults.append(f"{sink}: clocked in the layout, not in the new netlist")
    watched = sorted(watch & {sink.rsplit('/', 1)[0] for sink in new_groups})
    print(f"clock gates: {checked} clock pins compared, {len(watched)} of them on changed registers")
    for name in watched:
        sink = next(s for s in new_groups if s.rsplit("/", 1)[0] == name)
        print(f"  {name}: {layout_groups.get(sink, ('none',))[0]}")
    for fault in faults[:40]:
        print(f"fault: {fault}")
    if faults:
        print(f"clock gates: {len(faults)} faults")
        return 1
    print("clock gates: every clock pin hangs under its own gate")
    return 0


def clock_groups(design):
    """Clock pin -> (source, frozen set of the state-element pins that the source clocks)."""
    sources = {}
    for name in design.boxes:
        if design.is_gate(name):
            for pin, bit in design.output_pins(name):
                sources[bit] = name
    for bit in design.inputs:
        if re.match(r"^(clk|hclk)", bit):
            sources[bit] = f"port:{bit}"
    groups = {}
    for bit, source in sources.items():
        sinks = design.sinks(bit, lambda master: CLOCK_PASS.match(master))
        clock_sinks = set()
        for sink in sinks:
            name, pin = sink.rsplit("/", 1) if not sink.startswith("port:") else (None, None)
            if name is None:
                continue
            if re.match(r"^(CLK|clk|rclk|wclk|clk_core|hclk)$", pin):
                clock_sinks.add(sink)
        frozen = frozenset(clock_sinks)
        for sink in clock_sinks:
            groups[sink] = (source, frozen)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["endpoints", "patch", "clock-gates"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--base")
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout")
    parser.add_argument("--changed")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.command == "endpoints":
        changed_endpoints(args)
    elif args.command == "patch":
        patch(args)
    else:
        sys.exit(clock_gates(args))


if __name__ == "__main__":
    main()
