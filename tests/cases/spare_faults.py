#!/usr/bin/env python3
"""Faulty copies of a final layout for the spare checks."""

import argparse
import os
import re
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "spares"))
import layout  # noqa: E402

REACH = 20.0


def sections(lines):
    """(first, last) line index of each section's body."""
    found = {}
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS", "PINS") and words[-1] == ";":
            start = index
        elif len(words) == 2 and words[0] == "END" and words[1] in ("COMPONENTS", "NETS", "PINS"):
            found[words[1]] = (start + 1, index)
    return found


def statement_spans(lines, first, last):
    spans = []
    start = None
    for index in range(first, last):
        if start is None and lines[index].lstrip().startswith("- "):
            start = index
        if start is not None and lines[index].rstrip().endswith(";"):
            spans.append((start, index + 1))
            start = None
    return spans


def remove_cells(lines, names):
    """Drops the cells and their pins from the nets, and nets left empty."""
    where = sections(lines)
    drop = set()
    first, last = where["COMPONENTS"]
    for start, end in statement_spans(lines, first, last):
        if lines[start].split()[1] in names:
            drop.update(range(start, end))
    pattern = re.compile(r"\( (" + "|".join(re.escape(name) for name in names) + r") \S+ \)")
    first, last = where["NETS"]
    for start, end in statement_spans(lines, first, last):
        head = " ".join(lines[start:end]).split(" + ")[0]
        connections = re.findall(r"\( \S+ \S+ \)", head)
        if connections and all(pattern.fullmatch(item) for item in connections):
            drop.update(range(start, end))
            continue
        for index in range(start, end):
            lines[index] = pattern.sub("", lines[index])
    kept = [line for index, line in enumerate(lines) if index not in drop]
    return recount(kept)


def recount(lines):
    where = sections(lines)
    for name, (first, last) in where.items():
        count = len(statement_spans(lines, first, last))
        lines[first - 1] = re.sub(r"\d+ ;", f"{count} ;", lines[first - 1])
    return lines


def move_pin(lines, inst, pin, source, target):
    """Takes a pin off the net source, if any, and puts it on the net target."""
    where = sections(lines)
    first, last = where["NETS"]
    for start, end in statement_spans(lines, first, last):
        name = lines[start].split()[1]
        if name == source:
            for index in range(start, end):
                lines[index] = lines[index].replace(f"( {inst} {pin} ) ", "").replace(f" ( {inst} {pin} )", "")
        elif name == target:
            lines[start] = lines[start].replace(f"- {name} ", f"- {name} ( {inst} {pin} ) ", 1)
    print(f"{inst}/{pin} moved from {source or 'no net'} to {target or 'no net'}")


def logic_net(design):
    """The first net that a logic cell drives, with loads on it."""
    for net in sorted(design.nets):
        driver = design.driver(net)
        if driver and driver[0] != "PIN" and not driver[0].startswith("spare_") and design.loads(net) \
                and layout.is_logic(design.cells[driver[0]], design.master(design.cells[driver[0]])):
            return net
    raise SystemExit("no net driven by a logic cell")


def group_cells(design, unit):
    return [cell for name, cell in design.cells.items() if name.startswith(unit + "_")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["group_removed", "input_moved", "clock_gated", "output_used",
                                          "spare_scanned", "cluster_in_halo", "cell_moved", "post_starved"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = layout.Layout(args.def_file, layout.read_lefs(args.lef))
    plan = layout.read_plan(args.plan)
    groups = [row["name"] for row in plan if row["kind"] == "group"]
    with open(args.def_file) as handle:
        lines = handle.read().split("\n")

    # the plan's first group taken out
    if args.fault == "group_removed":
        names = {cell.name for cell in group_cells(design, groups[0])}
        if not names:
            raise SystemExit(f"{groups[0]} is not in the layout")
        lines = remove_cells(lines, names)
        print(f"{groups[0]} removed, {len(names)} cells")

    # a spare input taken off its tie onto a logic cell's output
    elif args.fault == "input_moved":
        victim = next(name for name in sorted(design.cells) if re.match(r"spare_g\d+_nand2\d+$", name))
        move_pin(lines, victim, "A", design.pin_net[(victim, "A")], logic_net(design))

    # a spare flop clocked by a clock gate
    elif args.fault == "clock_gated":
        victim = next(name for name in sorted(design.cells) if re.match(r"spare_g\d+_sdff\d+$", name))
        gate = next(name for name, cell in sorted(design.cells.items())
                    if cell.master.startswith("ICG") and not name.startswith("spare_")
                    and design.pin_net.get((name, "GCLK")))
        move_pin(lines, victim, "CLK", design.pin_net[(victim, "CLK")], design.pin_net[(gate, "GCLK")])

    # a spare output driving a logic net in place of its driver
    elif args.fault == "output_used":
        victim = next(name for name in sorted(design.cells) if re.match(r"spare_g\d+_inv\d+$", name))
        net = logic_net(design)
        driver = design.driver(net)
        move_pin(lines, victim, "Y", None, net)
        move_pin(lines, driver[0], driver[1], net, None)

    # a spare flop's SI on the SI net of a chained flop
    elif args.fault == "spare_scanned":
        victim = next(name for name in sorted(design.cells) if re.match(r"spare_g\d+_sdff\d+$", name))
        chained = next(net for (name, pin), net in sorted(design.pin_net.items())
                       if pin == "SI" and not name.startswith("spare_"))
        move_pin(lines, victim, "SI", design.pin_net[(victim, "SI")], chained)

    # a cluster cell half a micron from its SRAM, inside the halo
    elif args.fault == "cluster_in_halo":
        cluster = next(row for row in plan if row["kind"] == "cluster")
        macro = next(cell for cell in design.cells.values() if layout.plain(cell.name) == cluster["macro"])
        x0, _, x1, _ = design.box(macro)
        victim = sorted(group_cells(design, cluster["name"]), key=lambda cell: cell.name)[0]
        box = design.box(victim)
        x = x1 + 0.5 if cluster["side"] == "east" else x0 - 0.5 - (box[2] - box[0])
        where = sections(lines)
        first, last = where["COMPONENTS"]
        for start, end in statement_spans(lines, first, last):
            if lines[start].split()[1] == victim.name:
                lines[start] = re.sub(r"FIXED \( -?\d+ ", f"FIXED ( {round(x * design.units)} ", lines[start])
        print(f"{victim.name} moved to x {x:.3f}, into the halo of {cluster['macro']}")

    # a logic cell at the point of the die farthest from the groups
    elif args.fault == "cell_moved":
        points = []
        for unit in groups:
            members = [design.centre(cell) for cell in group_cells(design, unit)
                       if not re.search(r"_tie\d+$", cell.name)]
            points.append(np.array(members))
        x0, y0, x1, y1 = (value / design.units for value in design.die)
        grid = np.array([(x, y) for x in np.arange(x0 + 1, x1 - 1, 0.5) for y in np.arange(y0 + 1, y1 - 1, 0.5)])
        reach = np.full(len(grid), np.inf)
        for members in points:
            farthest = np.max(np.abs(grid[:, None, :] - members[None, :, :]).sum(axis=2), axis=1)
            reach = np.minimum(reach, farthest)
        best = int(np.argmax(reach))
        if reach[best] <= REACH + 1:
            raise SystemExit(f"every point of the die is within {reach[best]:.2f} um of a group")
        victim = next(cell for name, cell in sorted(design.cells.items())
                      if layout.is_logic(cell, design.master(cell)) and cell.status == "PLACED")
        box = design.box(victim)
        x = round((grid[best][0] - (box[2] - box[0]) / 2) * design.units)
        y = round((grid[best][1] - (box[3] - box[1]) / 2) * design.units)
        where = sections(lines)
        first, last = where["COMPONENTS"]
        for start, end in statement_spans(lines, first, last):
            if lines[start].split()[1] == victim.name:
                lines[start] = re.sub(r"PLACED \( -?\d+ -?\d+ \)", f"PLACED ( {x} {y} )", lines[start])
        print(f"{victim.name} moved to {x / design.units:.3f} {y / design.units:.3f}, "
              f"{reach[best]:.2f} um from the nearest group")

    # the nearer half of the groups in reach of the post path taken out
    else:
        post = np.array([design.centre(cell) for cell in design.cells.values()
                         if layout.plain(cell.name).startswith("u_post.")])
        near = []
        for unit in groups:
            members = np.array([design.centre(cell) for cell in group_cells(design, unit)])
            distance = np.abs(post[:, None, :] - members[None, :, :]).sum(axis=2).min()
            if distance <= REACH:
                near.append((distance, unit))
        near.sort()
        removed = [unit for _, unit in near[:(len(near) + 1) // 2]]
        names = {cell.name for unit in removed for cell in group_cells(design, unit)}
        lines = remove_cells(lines, names)
        print(f"{len(removed)} of the {len(near)} groups in reach of the post path removed: {', '.join(removed)}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
