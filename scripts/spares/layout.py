"""Layout reading for the spare ledger and its checks: LEF masters, a DEF's
cells, ports and connections, the spare names and the ledger."""

import gzip
import re
from collections import Counter, defaultdict

UNIT = re.compile(r"^spare_([gc])\d{2,}$")
LEDGER_COLUMNS = ["group", "instance", "master", "x", "y", "orient", "state", "used_by"]
ROTATED = {"E", "W", "FE", "FW"}

# Every cell counts as logic for the reach rule but macros, spares and these.
NOT_LOGIC = re.compile(r"^(BUF|INV|CKINV|HB[0-9]|TIE|TAPCELL|FILLER|DECAP)")


class LayoutError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.shapes = defaultdict(list)

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use in ("SIGNAL", "CLOCK")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use in ("SIGNAL", "CLOCK")]


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == "END" and words[1:] == [master.name]:
                    master = pin = None
                elif key == "CLASS" and pin is None:
                    master.kind = words[1].rstrip(";")
                elif key == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["", "SIGNAL"]
                elif pin is not None and key == "END" and words[1:] == [pin]:
                    master.pins[pin] = tuple(master.pins[pin])
                    pin = None
                elif pin is not None and key == "DIRECTION":
                    master.pins[pin][0] = words[1].rstrip(";")
                elif pin is not None and key == "USE":
                    master.pins[pin][1] = words[1].rstrip(";")
                elif pin is not None and key == "RECT" and master.kind == "BLOCK":
                    master.shapes[pin].append(tuple(float(value) for value in words[1:5]))
    if not masters:
        raise LayoutError("no MACRO in " + " ".join(paths))
    return masters


class Cell:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


def statements(handle, first):
    """Yields the token lists of a section's '- NAME ...' statements. Nets are
    cut at their first '+', so the wiring is never split into tokens."""
    tokens = []
    skipping = False
    for line in handle:
        if not tokens and not skipping:
            stripped = line.lstrip()
            if stripped.startswith("END "):
                return
        if skipping:
            if line.rstrip().endswith(";"):
                yield tokens
                tokens = []
                skipping = False
            continue
        words = line.split()
        if first and "+" in words:
            tokens.extend(words[:words.index("+")])
            if words[-1] == ";":
                yield tokens
                tokens = []
            else:
                skipping = True
            continue
        tokens.extend(words)
        if words and words[-1].endswith(";"):
            yield tokens
            tokens = []
    raise LayoutError("section without END")


class Layout:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.units = 0
        self.die = None
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.blockages = []
        seen = set()
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                seen.add(key if key != "END" else " ".join(words[:2]))
                if key == "UNITS":
                    self.units = int(words[3])
                elif key == "DIEAREA":
                    self.die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif key == "COMPONENTS":
                    self._components(handle)
                elif key == "PINS":
                    self._ports(handle)
                elif key == "NETS":
                    self._nets(handle)
                elif key == "BLOCKAGES":
                    self._blockages(handle)
        missing = {"COMPONENTS", "PINS", "NETS", "END DESIGN"} - seen
        if missing or not self.units or self.die is None or not self.cells:
            raise LayoutError(f"{path}: no units, die area or components, or no {', '.join(sorted(missing))}")
        missing = sorted({cell.master for cell in self.cells.values()} - set(masters))
        if missing:
            raise LayoutError(f"{path}: no LEF for {', '.join(missing[:5])}")
        self.pin_net = {}
        self.drivers = defaultdict(list)
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.pin_net[inst, pin] = net
                if inst == "PIN":
                    if self.ports.get(pin, ("", ""))[1] == "INPUT":
                        self.drivers[net].append((inst, pin))
                elif inst in self.cells:
                    master = masters[self.cells[inst].master]
                    if master.pins.get(pin, ("",))[0] == "OUTPUT":
                        self.drivers[net].append((inst, pin))
                else:
                    raise LayoutError(f"{path}: net {net} names no cell {inst}")

    def _components(self, handle):
        for tokens in statements(handle, False):
            if tokens[0] != "-":
                raise LayoutError(f"{self.path}: component line {' '.join(tokens[:4])}")
            status, x, y, orient = "UNPLACED", 0, 0, "N"
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    status = token
                    x, y = int(tokens[index + 2]), int(tokens[index + 3])
                    orient = tokens[index + 5]
            self.cells[tokens[1]] = Cell(tokens[1], tokens[2], status, x, y, orient)

    def _ports(self, handle):
        for tokens in statements(handle, False):
            net = direction = ""
            for index, token in enumerate(tokens[:-1]):
                if token == "NET":
                    net = tokens[index + 1]
                elif token == "DIRECTION":
                    direction = tokens[index + 1]
            self.ports[tokens[1]] = (net, direction)

    def _nets(self, handle):
        for tokens in statements(handle, True):
            pins = []
            index = 2
            while index < len(tokens):
                if tokens[index] == "(":
                    end = tokens.index(")", index)
                    pins.append((tokens[index + 1], tokens[index + 2]))
                    index = end + 1
                else:
                    index += 1
            self.nets[tokens[1]] = pins

    def _blockages(self, handle):
        for tokens in statements(handle, False):
            if "RECT" in tokens:
                index = tokens.index("RECT")
                self.blockages.append([int(tokens[index + i]) for i in (2, 3, 6, 7)])

    def master(self, cell):
        return self.masters[cell.master]

    def box(self, cell):
        """Placed outline in um."""
        master = self.masters[cell.master]
        width, height = master.width, master.height
        if cell.orient in ROTATED:
            width, height = height, width
        x, y = cell.x / self.units, cell.y / self.units
        return (x, y, x + width, y + height)

    def centre(self, cell):
        x0, y0, x1, y1 = self.box(cell)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def pin_boxes(self, cell, pin):
        """A macro pin's shapes in um, turned and mirrored with the cell."""
        master = self.masters[cell.master]
        width, height = master.width, master.height
        x, y = cell.x / self.units, cell.y / self.units
        boxes = []
        for x0, y0, x1, y1 in master.shapes.get(pin, []):
            corners = [transform(px, py, width, height, cell.orient) for px, py in ((x0, y0), (x1, y1))]
            xs = sorted(corner[0] for corner in corners)
            ys = sorted(corner[1] for corner in corners)
            boxes.append((x + xs[0], y + ys[0], x + xs[1], y + ys[1]))
        return boxes

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        found = []
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.ports.get(pin, ("", ""))[1] != "INPUT":
                    found.append((inst, pin))
            elif self.masters[self.cells[inst].master].pins.get(pin, ("",))[0] != "OUTPUT":
                found.append((inst, pin))
        return found

    def port_net(self, name):
        return self.ports.get(name, ("", ""))[0] or None


def transform(x, y, width, height, orient):
    """A point of a master in the placed cell's frame, origin at the lower left."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise LayoutError(f"unknown orientation {orient}")


def plain(name):
    return name.replace("\\", "")


def is_logic(cell, master):
    return master.kind != "BLOCK" and not cell.name.startswith("spare_") and not NOT_LOGIC.match(master.name)


def split_spare(name, functions):
    """(unit, function, index) of a spare or tie cell name, or None."""
    match = re.match(r"^(spare_[gc]\d{2,})_(.+)$", name)
    if not match:
        return None
    for function in sorted(functions, key=len, reverse=True):
        rest = match.group(2)
        if rest.startswith(function) and rest[len(function):].isdigit():
            return match.group(1), function, int(rest[len(function):])
    return None


def read_contents(path):
    """{kind: [(function, count, master)]} from the spare contents table."""
    contents = defaultdict(list)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["kind", "function", "count", "master"]:
            raise LayoutError(f"{path}: header {header}")
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[2].isdigit():
                raise LayoutError(f"{path}:{number}: {line.strip()}")
            contents[fields[0]].append((fields[1], int(fields[2]), fields[3]))
    if "group" not in contents or "cluster" not in contents:
        raise LayoutError(f"{path}: no group or no cluster")
    return contents


def complement(contents, kind):
    """Counter of (function, master) that a group or cluster must hold."""
    return Counter({(function, master): count for function, count, master in contents[kind]})


def read_plan(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("name", "kind", "x", "y", "macro", "side"):
            if column not in header:
                raise LayoutError(f"{path}: no column {column}")
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if fields["kind"] not in ("group", "cluster") or not UNIT.match(fields["name"]):
                raise LayoutError(f"{path}:{number}: {line.strip()}")
            if (fields["kind"] == "group") != (fields["name"][6] == "g"):
                raise LayoutError(f"{path}:{number}: {fields['name']} is named against its kind")
            rows.append(fields)
    if not rows:
        raise LayoutError(f"{path}: no groups or clusters")
    return rows


def read_ledger(path):
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise LayoutError(f"{path}: no generator line")
    body = [line for line in lines if line and not line.startswith("#")]
    if not body or body[0].split("\t") != LEDGER_COLUMNS:
        raise LayoutError(f"{path}: header is not {' '.join(LEDGER_COLUMNS)}")
    for line in body[1:]:
        fields = dict(zip(LEDGER_COLUMNS, line.split("\t")))
        if len(line.split("\t")) != len(LEDGER_COLUMNS):
            raise LayoutError(f"{path}: {line}")
        if fields["state"] == "free" and fields["used_by"] != "-":
            raise LayoutError(f"{path}: {fields['instance']} is free but used by {fields['used_by']}")
        if fields["state"] == "used" and fields["used_by"] in ("", "-"):
            raise LayoutError(f"{path}: {fields['instance']} is used by no change")
        if fields["state"] not in ("free", "used"):
            raise LayoutError(f"{path}: {fields['instance']} has state {fields['state']}")
        fields["x"] = float(fields["x"])
        fields["y"] = float(fields["y"])
        rows.append(fields)
    if not rows:
        raise LayoutError(f"{path}: no spares")
    return rows
