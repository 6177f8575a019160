#!/usr/bin/env python3
"""Fits a past change of the slice into the free spares near the post path:
proves each way of building its cells from spare functions against the
Liberty, counts the spares in reach and searches for an assignment."""

import argparse
import ast
import gzip
import itertools
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

REACH = 20.0


class MapError(Exception):
    pass


# Liberty functions

def read_liberty(paths, names):
    """{cell: {pin: (direction, function text or None)}} for the cells named."""
    found = {}
    wanted = set(names)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text)]
        for number, (start, name) in enumerate(starts):
            if name not in wanted or name in found:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            heads = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body))
            for index, head in enumerate(heads):
                section = body[head.end():heads[index + 1].start() if index + 1 < len(heads) else len(body)]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', section)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', section)
                pins[head.group(1)] = (direction.group(1) if direction else "",
                                       function.group(1) if function else None)
            found[name] = pins
    missing = sorted(wanted - set(found))
    if missing:
        raise MapError(f"no Liberty cell {', '.join(missing)}")
    return found


def parse_function(text):
    """A Liberty function as a callable on a dict of 0/1 pin values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        left = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            left = (lambda a, b: lambda values: a(values) | b(values))(left, right)
        return left

    def exclusive():
        left = product()
        while peek() == "^":
            take()
            right = product()
            left = (lambda a, b: lambda values: a(values) ^ b(values))(left, right)
        return left

    def product():
        left = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = factor()
            left = (lambda a, b: lambda values: a(values) & b(values))(left, right)
        return left

    def factor():
        token = take()
        if token == "!":
            inner = factor()
            result = lambda values: 1 - inner(values)  # noqa: E731
        elif token == "(":
            result = either()
            if take() != ")":
                raise MapError(f"unbalanced Liberty function {text}")
        elif token in ("0", "1"):
            result = (lambda constant: lambda values: constant)(int(token))
        elif re.match(r"[A-Za-z_]", token):
            result = (lambda name: lambda values: values[name])(token)
        else:
            raise MapError(f"Liberty function {text}: {token}")
        while peek() == "'":
            take()
            result = (lambda inner: lambda values: 1 - inner(values))(result)
        return result

    function = either()
    if position[0] != len(tokens):
        raise MapError(f"Liberty function {text} does not parse")
    return function


class Gate:
    """A combinational master: its inputs in name order and its outputs."""

    def __init__(self, name, pins):
        self.name = name
        self.inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
        self.outputs = {pin: parse_function(function) for pin, (direction, function) in pins.items()
                        if direction == "output" and function}
        if not self.outputs:
            raise MapError(f"{name} has no output function")
        try:
            for bits in itertools.product((0, 1), repeat=len(self.inputs)):
                for function in self.outputs.values():
                    function(dict(zip(self.inputs, bits)))
        except KeyError:
            raise MapError(f"{name} is no combinational cell")


# the map

def parse_way(text):
    """[(name, expression)] of a way, as Python syntax trees."""
    steps = []
    for statement in text.split(";"):
        tree = ast.parse(statement.strip())
        if len(tree.body) != 1 or not isinstance(tree.body[0], ast.Assign) \
                or len(tree.body[0].targets) != 1 or not isinstance(tree.body[0].targets[0], ast.Name):
            raise MapError(f"'{statement.strip()}' is no assignment")
        steps.append((tree.body[0].targets[0].id, tree.body[0].value))
    return steps


def calls(node):
    counted = Counter()
    for item in ast.walk(node):
        if isinstance(item, ast.Call):
            counted[item.func.id if isinstance(item.func, ast.Name) else "?"] += 1
    return counted


def evaluate(node, values, functions):
    if isinstance(node, ast.Name):
        if node.id not in values:
            raise MapError(f"{node.id} is neither an input nor defined before")
        return values[node.id]
    if isinstance(node, ast.Constant) and node.value == 0:
        return 0
    if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and not node.keywords:
        gate = functions.get(node.func.id)
        if gate is None:
            raise MapError(f"{node.func.id} is no spare function")
        if len(node.args) != len(gate.inputs):
            raise MapError(f"{node.func.id} takes {len(gate.inputs)} inputs ({', '.join(gate.inputs)})")
        arguments = {pin: evaluate(arg, values, functions) for pin, arg in zip(gate.inputs, node.args)}
        (function,) = gate.outputs.values()
        return function(arguments)
    raise MapError(f"'{ast.unparse(node)}' is neither a spare function, a name nor 0")


def prove(steps, reference, functions):
    """Fails unless the steps give every output of the reference for every input."""
    assigned = [name for name, _ in steps]
    if not set(reference.outputs) <= set(assigned):
        raise MapError(f"gives {', '.join(assigned)}, {reference.name} has {', '.join(sorted(reference.outputs))}")
    for name in assigned:
        if name in reference.inputs:
            raise MapError(f"assigns the input {name}")
    for bits in itertools.product((0, 1), repeat=len(reference.inputs)):
        values = dict(zip(reference.inputs, bits))
        inputs = dict(values)
        for name, node in steps:
            values[name] = evaluate(node, values, functions)
        for pin, function in reference.outputs.items():
            if values[pin] != function(inputs):
                raise MapError(f"differs from {reference.name} {pin} at "
                               + " ".join(f"{pin}={value}" for pin, value in inputs.items()))


def read_map(path):
    needs, ways, stands = [], defaultdict(list), []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if fields[0] == "need" and len(fields) == 4 and fields[2].isdigit():
                needs.append((fields[1], int(fields[2]), fields[3], where))
            elif fields[0] == "way" and len(fields) == 3:
                ways[fields[1]].append((fields[2], where))
            elif fields[0] == "stand" and len(fields) == 3:
                stands.append((fields[1], fields[2], where))
            else:
                raise MapError(f"{where}: {line.strip()}")
    if not needs:
        raise MapError(f"{path} needs nothing")
    return needs, ways, stands


# the search

def splits(count, parts):
    """Every way of dealing count copies out to parts ways."""
    if parts == 1:
        yield (count,)
        return
    for first in range(count, -1, -1):
        for rest in splits(count - first, parts - 1):
            yield (first,) + rest


def flow(demand, supply, takers):
    """Unmet demand by function and the stand-ins of a greatest flow."""
    count = len(demand)
    source, sink = 2 * count, 2 * count + 1
    capacity = np.zeros((2 * count + 2, 2 * count + 2), dtype=np.int64)
    for function in range(count):
        capacity[source, function] = demand[function]
        capacity[count + function, sink] = supply[function]
        for spare in takers[function]:
            capacity[function, count + spare] = sum(demand)
    residual = capacity.copy()
    while True:
        parent = {source: None}
        queue = [source]
        while queue and sink not in parent:
            node = queue.pop(0)
            for following in np.nonzero(residual[node] > 0)[0]:
                if following not in parent:
                    parent[following] = node
                    queue.append(following)
        if sink not in parent:
            break
        path = []
        node = sink
        while parent[node] is not None:
            path.append((parent[node], node))
            node = parent[node]
        amount = min(residual[a, b] for a, b in path)
        for a, b in path:
            residual[a, b] -= amount
            residual[b, a] += amount
    used = capacity - residual
    unmet = [int(demand[function] - used[source, function]) for function in range(count)]
    stands = {(function, spare): int(used[function, count + spare]) for function in range(count)
              for spare in takers[function] if spare != function and used[function, count + spare] > 0}
    return unmet, stands


def pareto(vectors):
    """Rows of vectors that no other row is at or below in every place."""
    vectors = vectors[np.argsort(vectors.sum(axis=1), kind="stable")]
    kept = np.zeros(len(vectors), dtype=bool)
    for index, vector in enumerate(vectors):
        kept[index] = not np.any(np.all(vectors[:index][kept[:index]] <= vector, axis=1))
    return vectors[kept]


class Search:
    """The assignment of ways with the least unmet demand, fewest spares
    next. Unmet demand is, by Hall's theorem, the largest excess of a set of
    functions over the spares that can serve them, and it only grows as
    cells are added, which all three steps below use to cut the search."""

    def __init__(self, classes, supply, takers, budget):
        self.supply = supply
        self.takers = takers
        self.budget = budget
        count = len(supply)
        self.subsets = np.array(list(itertools.product((0, 1), repeat=count)), dtype=np.int64).T
        reachable = np.zeros((count, count), dtype=np.int64)
        for function, spares in takers.items():
            reachable[function, spares] = 1
        self.served = ((self.subsets.T @ reachable) > 0).astype(np.int64) @ np.array(supply, dtype=np.int64)
        self.classes = []
        for name, copies, ways in classes:
            choices = list(splits(copies, len(ways)))
            demands = np.array([demand for _, demand in ways])
            self.classes.append((name, choices, np.array(choices) @ demands, demands))

    def short(self, vectors):
        return np.maximum(0, (vectors @ self.subsets - self.served).max(axis=1))

    def score(self, vector):
        return (int(self.short(vector[None, :])[0]), int(vector.sum()))

    def depth_first(self):
        """Cheapest ways first, stopping at the first assignment that fits."""
        best = [None]
        seen = set()
        nodes = [0]

        def visit(depth, vector, picks):
            nodes[0] += 1
            if depth == len(self.classes):
                score = self.score(vector)
                if best[0] is None or score < best[0][0]:
                    best[0] = (score, picks)
                return
            _, _, demands, _ = self.classes[depth]
            grown = vector[None, :] + demands
            scores = self.short(grown)
            for index in np.lexsort((grown.sum(axis=1), scores)):
                if best[0] is not None and (scores[index] > best[0][0][0] or best[0][0][0] == 0):
                    break
                key = (depth, grown[index].tobytes())
                if key in seen or nodes[0] > self.budget:
                    continue
                seen.add(key)
                visit(depth + 1, grown[index], picks + (int(index),))

        visit(0, np.zeros(len(self.supply), dtype=np.int64), ())
        return best[0]

    def demand(self, picks):
        return sum(self.classes[number][2][pick] for number, pick in enumerate(picks))

    def improve(self, picks):
        """Moves one copy of a class to another of its ways while that helps."""
        picks = list(picks)
        score = self.score(self.demand(picks))
        while score[0]:
            moves = []
            for number, (_, choices, _, _) in enumerate(self.classes):
                current = choices[picks[number]]
                for source, target in itertools.permutations(range(len(current)), 2):
                    if current[source]:
                        moved = list(current)
                        moved[source] -= 1
                        moved[target] += 1
                        trial = picks[:number] + [choices.index(tuple(moved))] + picks[number + 1:]
                        moves.append((self.score(self.demand(trial)), trial))
            better = min(moves, default=None)
            if better is None or better[0] >= score:
                break
            score, picks = better
        return score, tuple(picks)

    def below(self, bound):
        """Class by class, only the least demands short by less than the bound
        are kept. Returns the best assignment found, or None if there is none,
        and whether the number of states stayed within the budget."""
        states = np.zeros((1, len(self.supply)), dtype=np.int64)
        picks = [()]
        total = 0
        for _, choices, demands, _ in self.classes:
            grown = (states[:, None, :] + demands[None, :, :]).reshape(-1, len(self.supply))
            origin = [(state, choice) for state in range(len(states)) for choice in range(len(choices))]
            keep = np.nonzero(self.short(grown) < bound)[0]
            if not len(keep):
                return None, True
            grown, first = np.unique(grown[keep], axis=0, return_index=True)
            first = keep[first]
            total += len(grown)
            if total > self.budget:
                return None, False
            kept = pareto(grown)
            index = {row: number for row, number in zip(map(tuple, grown.tolist()), first)}
            picks = [picks[origin[index[row]][0]] + (origin[index[row]][1],) for row in map(tuple, kept.tolist())]
            states = kept
        scores = [self.score(state) for state in states]
        best = min(range(len(states)), key=lambda number: scores[number])
        return (scores[best], picks[best]), True

    def run(self):
        score, picks = self.depth_first()
        proved = True
        if score[0]:
            score, picks = self.improve(picks)
            found, proved = self.below(score[0])
            if found is not None:
                score, picks = found
        vector = self.demand(picks)
        unmet, stands = flow(vector.tolist(), self.supply, self.takers)
        history = [(name, choices[pick]) for (name, choices, _, _), pick in zip(self.classes, picks)]
        return score[0], vector.tolist(), history, unmet, stands, proved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--ledger", required=True)
    parser.add_argument("--contents", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="u_post.")
    parser.add_argument("--budget", type=int, default=200000)
    args = parser.parse_args()

    contents = layout.read_contents(args.contents)
    needs, ways, stands = read_map(args.map)
    masters = defaultdict(set)
    for kind in contents.values():
        for function, _, master in kind:
            masters[function].add(master)
    cells = read_liberty(args.liberty, {need[0] for need in needs} | {m for group in masters.values() for m in group})

    # spare functions, each the same for all its masters
    functions = {}
    for function, names in sorted(masters.items()):
        gates = []
        for name in sorted(names):
            try:
                gates.append(Gate(name, cells[name]))
            except MapError:
                gates = []
                break
        if not gates:
            continue
        if any(len(gate.outputs) != 1 for gate in gates):
            raise MapError(f"spare function {function} has more than one output")
        first = gates[0]
        for other in gates[1:]:
            try:
                prove([(pin, ast.parse(f"{function}({', '.join(other.inputs)})").body[0].value)
                       for pin in other.outputs], other, {function: first})
            except MapError as error:
                raise MapError(f"{function}: {first.name} and {other.name} differ: {error}")
        functions[function] = first
    order = sorted(functions)

    # every way and stand-in proved
    faults = []
    proved = 0
    classes = []
    for name in sorted({need[2] for need in needs}):
        if not ways.get(name):
            faults.append(f"class {name} has no way")
            continue
        options = []
        for text, where in ways[name]:
            try:
                steps = parse_way(text)
                for master, _, class_name, _ in needs:
                    if class_name == name:
                        prove(steps, Gate(master, cells[master]), functions)
            except (MapError, SyntaxError) as error:
                faults.append(f"{where}: {error}")
                continue
            used = Counter()
            for _, node in steps:
                used += calls(node)
            options.append((text, np.array([used[function] for function in order])))
            proved += 1
        count = sum(need[1] for need in needs if need[2] == name)
        classes.append((name, count, options))
    takers = {index: [index] for index in range(len(order))}
    for function, text, where in stands:
        try:
            steps = parse_way(text)
            used = Counter()
            for _, node in steps:
                used += calls(node)
            if function not in functions or len(used) != 1 or sum(used.values()) != 1:
                raise MapError("a stand-in is one spare of another function")
            (spare,) = used
            prove(steps, functions[function], functions)
        except (MapError, SyntaxError) as error:
            faults.append(f"{where}: {error}")
            continue
        takers[order.index(function)].append(order.index(spare))
    if faults:
        print("FAIL map: " + "; ".join(faults[:10]))
        return 1
    print(f"PASS map: {proved} ways for {len(classes)} classes and {len(stands)} stand-ins give the Liberty "
          f"function of each of {len({need[0] for need in needs})} masters")

    # free spares in reach of the post path
    design = layout.Layout(args.def_file, layout.read_lefs(args.lef))
    ledger = {row["instance"]: row for row in layout.read_ledger(args.ledger)}
    post = np.array([design.centre(cell) for cell in design.cells.values()
                     if layout.plain(cell.name).startswith(args.prefix)])
    if not len(post):
        raise MapError(f"no cell named {args.prefix}*")
    supply = Counter()
    units = set()
    known = set(masters) | {"tie"}
    for cell in design.cells.values():
        parts = layout.split_spare(cell.name, known) if cell.name.startswith("spare_") else None
        if parts is None or parts[1] == "tie" or ledger.get(cell.name, {}).get("state") != "free":
            continue
        if np.abs(post - np.array(design.centre(cell))).sum(axis=1).min() <= REACH:
            supply[parts[1]] += 1
            units.add(parts[0])
    groups = sum(1 for unit in units if unit.startswith("spare_g"))
    print(f"supply: {len(post)} {args.prefix} cells, free spares within {REACH:.0f} um of one from {groups} groups "
          f"and {len(units) - groups} clusters: " + ", ".join(f"{f} {supply[f]}" for f in order)
          + f" (and sdff {supply['sdff']}, icg {supply['icg']})")

    shortfall, vector, history, unmet, used_stands, proved = Search(
        classes, [supply[function] for function in order], takers, args.budget).run()
    gates = sum(vector)
    cells_needed = sum(count for _, count, _ in classes)
    print(f"demand: {gates} spares for {cells_needed} cells: "
          + ", ".join(f"{function} {vector[index]}" for index, function in enumerate(order)))
    print("assignment:")
    options = {name: ways for name, _, ways in classes}
    for name, split in history:
        for copies, (text, _) in zip(split, options[name]):
            if copies:
                print(f"  {name} x{copies}: {text}")
    for (function, spare), copies in sorted(used_stands.items()):
        print(f"  {order[function]} x{copies} taken by {order[spare]}")
    if shortfall:
        best = "the best" if proved else f"the best found in {args.budget} search states"
        print(f"FAIL fit: no assignment fits; {best} is short of "
              + ", ".join(f"{order[index]} {value}" for index, value in enumerate(unmet) if value))
        return 1
    spare_left = sum(supply[function] for function in order) - gates
    print(f"PASS fit: {cells_needed} cells of the change in {gates} spares, {spare_left} of the free spares in reach left over")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MapError, layout.LayoutError, OSError, ValueError, KeyError) as error:
        print(f"FAIL parse: {error}")
        sys.exit(2)
