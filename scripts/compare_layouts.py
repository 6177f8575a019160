#!/usr/bin/env python3
"""Usage: compare_layouts.py FIRST.def SECOND.def"""
import re
import sys


def statements(lines):
    """Join the lines of one section into statements ending with ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise ValueError("unterminated statement: " + " ".join(text)[:80])


def read_def(path):
    sections = {"HEADER": [], "ROW": [], "TRACKS": [], "GCELLGRID": []}
    current = None
    body = []
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None:
                if word in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS", "BLOCKAGES",
                            "NONDEFAULTRULES"):
                    current = word
                    body = []
                elif word == "ROW":
                    sections["ROW"].append(line.strip())
                elif word in ("TRACKS", "GCELLGRID"):
                    sections[word].append(line.strip())
                elif word in ("DIEAREA", "DESIGN", "UNITS"):
                    sections["HEADER"].append(line.strip())
                continue
            if word == "END" and line.split()[1:2] == [current]:
                sections[current] = body
                current = None
                continue
            body.append(line)
    if current is not None:
        raise ValueError(f"{path}: section {current} has no END")
    for needed in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        if needed not in sections:
            raise ValueError(f"{path}: no {needed} section")
    return sections


def items(body, kind):
    """Map each '- NAME ...' statement to its parts: connections and wiring."""
    result = {}
    for statement in statements(body):
        if not statement.startswith("- "):
            raise ValueError(f"unexpected {kind} line: {statement[:80]}")
        name = statement.split()[1]
        if kind in ("NETS", "SPECIALNETS"):
            head, _, wiring = statement.partition(" + ROUTED ")
            connections = frozenset(re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", head.split(" + ")[0]))
            attributes = " + ".join(sorted(part.strip() for part in head.split(" + ")[1:]))
            segments = frozenset(part.strip(" ;") for part in re.split(r"\s+NEW\s+", wiring) if part.strip(" ;"))
            result[name] = (connections, attributes, segments)
        else:
            result[name] = " ".join(statement.split())
    return result


def compare(first, second, kind, report):
    names_first = set(first)
    names_second = set(second)
    only_first = sorted(names_first - names_second)
    only_second = sorted(names_second - names_first)
    changed = sorted(name for name in names_first & names_second if first[name] != second[name])
    same = len(names_first & names_second) - len(changed)
    report.append(f"{kind}: {same} equal, {len(changed)} differ, "
                  f"{len(only_first)} only in the first, {len(only_second)} only in the second")
    for name in (changed + only_first + only_second)[:10]:
        report.append(f"  {kind} {name}")
    return not (only_first or only_second or changed)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    layouts = [read_def(path) for path in sys.argv[1:]]
    report = []
    equal = True
    # wire segments are compared as sets, so the same wiring in another order
    # counts as equal
    for kind in ("HEADER", "ROW", "TRACKS", "GCELLGRID"):
        same = layouts[0][kind] == layouts[1][kind]
        report.append(f"{kind}: {'equal' if same else 'differ'} ({len(layouts[0][kind])} lines)")
        equal &= same
    for kind in ("PINS", "COMPONENTS", "SPECIALNETS", "NETS"):
        equal &= compare(items(layouts[0][kind], kind), items(layouts[1][kind], kind), kind, report)
    print("\n".join(report))
    print("layouts EQUAL" if equal else "layouts DIFFER")
    sys.exit(0 if equal else 1)


if __name__ == "__main__":
    main()
