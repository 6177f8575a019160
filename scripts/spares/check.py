#!/usr/bin/env python3
"""Checks the spare groups and clusters of a level's final layout against its
ledger, the spare contents table and the spare stage's plan."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

TIE_FANOUT = 12
REACH = 20.0
CLUSTER_GAP = 4.0
CLOCK_PORT = "clk_core"
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^ICG")
SRAM = re.compile(r"^fake(ram|regfile)")
EPSILON = 1e-6


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def rule(self, name, faults, detail):
        if faults:
            self.failed += 1
            shown = "; ".join(faults[:10])
            if len(faults) > 10:
                shown += f" and {len(faults) - 10} more"
            print(f"FAIL {name}: {shown}")
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")


def setting(path, name):
    script = f"source {{{path}}}; puts ${name}"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise layout.LayoutError(f"{path}: no setting {name}: {result.stderr.strip()}")
    return float(result.stdout.split()[-1])


class Spares:
    """The spare and tie cells of the layout, by group or cluster."""

    def __init__(self, design, contents, ledger, plan):
        self.design = design
        self.contents = contents
        self.functions = {function for rows in contents.values() for function, _, _ in rows}
        self.ledger = {row["instance"]: row for row in ledger}
        self.plan = {row["name"]: row for row in plan}
        self.units = defaultdict(list)
        self.stray = []
        for cell in design.cells.values():
            if not cell.name.startswith("spare_"):
                continue
            parts = layout.split_spare(cell.name, self.functions | {"tie"})
            if parts is None:
                self.stray.append(cell.name)
                continue
            unit, function, index = parts
            self.units[unit].append((function, index, cell))

    def free(self, name):
        return name in self.ledger and self.ledger[name]["state"] == "free"

    def function_cells(self, unit):
        return [(function, cell) for function, _, cell in self.units.get(unit, []) if function != "tie"]


def check_whole(report, spares):
    design = spares.design
    faults = []
    whole = {}
    for unit, row in sorted(spares.plan.items()):
        members = spares.units.get(unit, [])
        if not members:
            faults.append(f"{unit} is missing")
            whole[unit] = False
            continue
        needed = layout.complement(spares.contents, row["kind"])
        held = Counter((function, cell.master) for function, _, cell in members if function != "tie")
        unit_faults = []
        for key in sorted(set(needed) | set(held)):
            if needed[key] != held[key]:
                unit_faults.append(f"{unit} holds {held[key]} {key[0]} {key[1]}, not {needed[key]}")
        indices = defaultdict(list)
        for function, index, _ in members:
            indices[function].append(index)
        for function, found in sorted(indices.items()):
            if sorted(found) != list(range(len(found))):
                unit_faults.append(f"{unit} numbers its {function} cells {sorted(found)}")
        if "tie" not in indices:
            unit_faults.append(f"{unit} has no tie cell")
        faults.extend(unit_faults)
        whole[unit] = not unit_faults
    for unit in sorted(set(spares.units) - set(spares.plan)):
        faults.append(f"{unit} is in no plan")
    for unit in sorted({row["group"] for row in spares.ledger.values()} - set(spares.plan)):
        faults.append(f"the ledger's {unit} is in no plan")

    placed = 0
    for name, row in sorted(spares.ledger.items()):
        cell = design.cells.get(name)
        if cell is None:
            faults.append(f"{name} is gone")
            continue
        where = (round(row["x"] * design.units), round(row["y"] * design.units))
        if cell.master != row["master"]:
            faults.append(f"{name} is a {cell.master}, the ledger says {row['master']}")
        elif (cell.x, cell.y) != where or cell.orient != row["orient"]:
            faults.append(f"{name} at {cell.x / design.units:.3f} {cell.y / design.units:.3f} {cell.orient}, "
                          f"the ledger says {row['x']:.3f} {row['y']:.3f} {row['orient']}")
        elif cell.status != "FIXED":
            faults.append(f"{name} is {cell.status}")
        else:
            placed += 1
    for unit, members in sorted(spares.units.items()):
        for _, _, cell in members:
            if cell.name not in spares.ledger:
                faults.append(f"{cell.name} is not in the ledger")
    faults.extend(f"{name} is named like no spare" for name in spares.stray)

    groups = sum(1 for row in spares.plan.values() if row["kind"] == "group")
    clusters = len(spares.plan) - groups
    report.rule("whole", faults, f"{groups} groups and {clusters} clusters hold their cells; "
                f"{placed} of {len(spares.ledger)} ledger cells FIXED at their ledger place and orientation")
    return whole


def trace_clock(design, net):
    """(depth, inversions) from the clock port to a net, or a fault."""
    depth = inversions = 0
    seen = set()
    while True:
        if net in seen or depth > 64:
            return f"loops at {net}"
        seen.add(net)
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return f"{net} has {len(drivers)} drivers"
        inst, pin = drivers[0]
        if inst == "PIN":
            if pin != CLOCK_PORT:
                return f"comes from port {pin}"
            return depth, inversions
        master = design.masters[design.cells[inst].master]
        if GATE.match(master.name):
            return f"is gated by {inst}"
        if not CLOCK_CELL.match(master.name) or len(master.inputs()) != 1:
            return f"passes {inst} ({master.name})"
        depth += 1
        inversions += bool(INVERTING.match(master.name))
        net = design.pin_net.get((inst, master.inputs()[0]))
        if net is None:
            return f"{inst} has no input"


def check_tied(report, spares):
    design = spares.design
    faults = []
    tie_nets = {}
    for unit, members in sorted(spares.units.items()):
        for function, _, cell in members:
            if function != "tie":
                continue
            master = design.master(cell)
            if not master.name.startswith("TIELO") or len(master.outputs()) != 1:
                faults.append(f"{cell.name} is a {master.name}")
                continue
            net = design.pin_net.get((cell.name, master.outputs()[0]))
            if net is None:
                faults.append(f"{cell.name} drives no net")
            else:
                tie_nets[net] = unit

    pins = clocks = 0
    depths = []
    for unit, members in sorted(spares.units.items()):
        for function, _, cell in members:
            if function == "tie" or not spares.free(cell.name):
                continue
            master = design.master(cell)
            for pin in master.inputs():
                net = design.pin_net.get((cell.name, pin))
                if function == "sdff" and pin == "CLK":
                    clocks += 1
                    found = trace_clock(design, net) if net else "is on no net"
                    if isinstance(found, str):
                        faults.append(f"{cell.name}/CLK {found}")
                    elif found[0] == 0:
                        faults.append(f"{cell.name}/CLK is on the clock port's net, not on the tree")
                    elif found[1] % 2:
                        faults.append(f"{cell.name}/CLK is inverted")
                    else:
                        depths.append(found[0])
                    continue
                pins += 1
                if net is None:
                    faults.append(f"{cell.name}/{pin} is on no net")
                elif tie_nets.get(net) != unit:
                    driver = design.driver(net)
                    source = "/".join(driver) if driver else "no single driver"
                    faults.append(f"{cell.name}/{pin} is on {net}, driven by {source}, not a tie of {unit}")

    widest = 0
    for net, unit in sorted(tie_nets.items()):
        loads = design.loads(net)
        widest = max(widest, len(loads))
        if len(loads) > TIE_FANOUT:
            faults.append(f"{net} has {len(loads)} loads")
        for inst, pin in loads:
            if inst == "PIN" or not inst.startswith(unit + "_"):
                faults.append(f"{net} of {unit} reaches {inst}/{pin}")
    if not tie_nets or not clocks:
        faults.append(f"{len(tie_nets)} tie nets and {clocks} spare flop clocks found")
    depth = f"{min(depths)} to {max(depths)} levels deep" if depths else "none"
    report.rule("tied", faults, f"{pins} inputs of free spares on {len(tie_nets)} tie nets of their own group, "
                f"at most {widest} loads a net; {clocks} spare flop clocks on the ungated "
                f"{CLOCK_PORT} tree, {depth}")


def scan_nets(design):
    nets = set()
    for port, (net, _) in design.ports.items():
        if net and re.match(r"^scan_(in|out|en)", layout.plain(port)):
            nets.add(net)
    enable = design.port_net("scan_en")
    queue = [enable] if enable else []
    while queue:
        net = queue.pop()
        for inst, _ in design.loads(net):
            if inst == "PIN" or inst.startswith("spare_"):
                continue
            master = design.master(design.cells[inst])
            if CLOCK_CELL.match(master.name):
                for pin in master.outputs():
                    out = design.pin_net.get((inst, pin))
                    if out and out not in nets:
                        nets.add(out)
                        queue.append(out)
    for cell in design.cells.values():
        if cell.name.startswith("spare_"):
            continue
        for pin in ("SI", "SE"):
            net = design.pin_net.get((cell.name, pin))
            if net:
                nets.add(net)
    return nets


def check_open(report, spares):
    design = spares.design
    faults = []
    outputs = 0
    for unit, members in sorted(spares.units.items()):
        for function, _, cell in members:
            if function == "tie" or not spares.free(cell.name):
                continue
            for pin in design.master(cell).outputs():
                outputs += 1
                net = design.pin_net.get((cell.name, pin))
                if net is not None:
                    faults.append(f"{cell.name}/{pin} drives {net}")
    report.rule("open", faults, f"{outputs} outputs of free spares on no net")

    faults = []
    chain = scan_nets(design)
    spare_pins = 0
    for (inst, pin), net in design.pin_net.items():
        if inst.startswith("spare_") and spares.free(inst):
            spare_pins += 1
            if net in chain:
                faults.append(f"{inst}/{pin} is on scan net {net}")
    if not chain:
        faults.append("no scan net found")
    report.rule("unchained", faults, f"{len(chain)} scan nets, none with any of the {spare_pins} connected spare pins")


def check_clusters(report, spares, halo):
    design = spares.design
    faults = []
    gaps = []
    srams = {layout.plain(cell.name): cell for cell in design.cells.values()
             if design.master(cell).kind == "BLOCK" and SRAM.match(cell.master)}
    served = Counter()
    for unit, row in sorted(spares.plan.items()):
        if row["kind"] != "cluster":
            continue
        macro = srams.get(row["macro"])
        if macro is None:
            faults.append(f"{unit} stands beside {row['macro']}, which is no SRAM of the layout")
            continue
        served[row["macro"]] += 1
        x0, y0, x1, y1 = design.box(macro)
        pins = [box for pin, (_, use) in design.master(macro).pins.items() if use == "SIGNAL"
                for box in design.pin_boxes(macro, pin)]
        if not pins:
            faults.append(f"{row['macro']} has no pin shapes")
            continue
        east = sum(1 for box in pins if box[0] + box[2] > x0 + x1)
        side = "east" if east == len(pins) else "west" if east == 0 else "both sides"
        if side != row["side"]:
            faults.append(f"{row['macro']} has its pins on {side}, the plan says {row['side']}")
            continue
        edge = x1 + halo if side == "east" else x0 - halo
        members = spares.units.get(unit, [])
        if not members:
            continue
        for _, _, cell in members:
            cx0, cy0, cx1, cy1 = design.box(cell)
            near, far = (cx0 - edge, cx1 - edge) if side == "east" else (edge - cx1, edge - cx0)
            gaps.append(near)
            if near < -EPSILON:
                faults.append(f"{cell.name} reaches {-near:.3f} um into the halo of {row['macro']}")
            elif far > CLUSTER_GAP + EPSILON:
                faults.append(f"{cell.name} ends {far:.3f} um beyond the halo of {row['macro']}")
            if cy0 < y0 - EPSILON or cy1 > y1 + EPSILON:
                faults.append(f"{cell.name} is not beside {row['macro']}")
    for name in sorted(srams):
        if served[name] != 1:
            faults.append(f"{name} has {served[name]} clusters")
    if not srams:
        faults.append("no SRAM in the layout")
    spread = f"{min(gaps):.3f} to {max(gaps):.3f} um" if gaps else "-"
    report.rule("clusters", faults, f"{sum(served.values())} clusters for {len(srams)} SRAMs, each on its pin side "
                f"{spread} beyond a halo of {halo:.2f} um, within {CLUSTER_GAP:.1f} um of it")


def check_reach(report, spares, whole):
    design = spares.design
    names = []
    centres = []
    for cell in design.cells.values():
        if layout.is_logic(cell, design.master(cell)):
            names.append(cell.name)
            centres.append(design.centre(cell))
    groups = [unit for unit, row in sorted(spares.plan.items()) if row["kind"] == "group" and whole.get(unit)]
    if not names or not groups:
        report.rule("reach", [f"{len(names)} logic cells and {len(groups)} whole groups"], "")
        return
    cells = np.array(centres)
    best = np.full(len(names), np.inf)
    nearest = np.zeros(len(names), dtype=int)
    for number, unit in enumerate(groups):
        members = np.array([design.centre(cell) for _, cell in spares.function_cells(unit)])
        farthest = np.zeros(len(names))
        for point in members:
            farthest = np.maximum(farthest, np.abs(cells - point).sum(axis=1))
        closer = farthest < best
        best[closer] = farthest[closer]
        nearest[closer] = number
    worst = int(np.argmax(best))
    outside = np.nonzero(best > REACH + EPSILON)[0]
    faults = [f"{names[index]} at {cells[index][0]:.2f} {cells[index][1]:.2f} is {best[index]:.2f} um "
              f"from the farthest cell of {groups[nearest[index]]}"
              for index in outside[np.argsort(-best[outside])]]
    if len(outside):
        faults.insert(0, f"{len(outside)} of {len(names)} logic cells out of reach")
    report.rule("reach", faults, f"{len(names)} logic cells within {REACH:.0f} um of every cell of one of "
                f"{len(groups)} whole groups; worst {best[worst]:.2f} um, {names[worst]} to {groups[nearest[worst]]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--ledger", required=True)
    parser.add_argument("--contents", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--halo-setting", required=True)
    args = parser.parse_args()

    contents = layout.read_contents(args.contents)
    ledger = layout.read_ledger(args.ledger)
    plan = layout.read_plan(args.plan)
    halo = setting(args.settings, args.halo_setting)
    design = layout.Layout(args.def_file, layout.read_lefs(args.lef))
    spares = Spares(design, contents, ledger, plan)
    used = sum(1 for row in ledger if row["state"] == "used")
    print(f"spares of {args.def_file}: {len(ledger)} ledger cells, {used} used by a change; "
          f"reach counts every cell but macros, spares and masters matching {layout.NOT_LOGIC.pattern}")

    report = Report()
    whole = check_whole(report, spares)
    check_tied(report, spares)
    check_open(report, spares)
    check_clusters(report, spares, halo)
    check_reach(report, spares, whole)
    print(f"spares: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (layout.LayoutError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL parse: {error}")
        sys.exit(2)
