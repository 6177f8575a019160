#!/usr/bin/env python3
import sys
from pathlib import Path

PSN_WIDTH = 24
RETIRE_WIDTH = 4
OPCODES = ["SEND", "WRITE", "READ", "WRITE_IMM"]

# walker_outputs_t of walker_miter.sv, most significant field first
OUTPUT_FIELDS = [
    ("walk_continue", 1),
    ("walk_decided", 1),
    ("leave_count", RETIRE_WIDTH + 1),
    ("una_next", PSN_WIDTH),
    ("retry_next", 1),
    ("error_next", 1),
    ("slot_completion", RETIRE_WIDTH),
    ("slot_status", RETIRE_WIDTH * 8),
    ("slot_entry", RETIRE_WIDTH * 64),
    ("request_valid", 1),
    ("request_psn", PSN_WIDTH),
    ("request_reason", 3),
    ("request_timer", 5),
]


def read_top_signals(path):
    """Last value of every signal in the miter's own scope."""
    codes = {}
    values = {}
    depth = 0
    in_header = True
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if in_header:
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 1:
                codes[words[3]] = (words[4], int(words[2]))
            elif words[0] == "$enddefinitions":
                in_header = False
            continue
        if words[0].startswith("b") and len(words) == 2:
            value, code = words[0][1:], words[1]
        elif words[0][0] in "01xz" and not words[0].startswith("#"):
            value, code = words[0][0], words[0][1:]
        else:
            continue
        if code in codes:
            name, width = codes[code]
            values[name] = int(value.replace("x", "0").replace("z", "0"), 2)
    return values


def split_fields(value, fields):
    total = sum(width for _, width in fields)
    result = {}
    for name, width in fields:
        total -= width
        result[name] = (value >> total) & ((1 << width) - 1)
    return result


def at_or_before(a, b):
    return ((b - a) % (1 << PSN_WIDTH)) < (1 << (PSN_WIDTH - 1))


def descriptor_class(signals):
    names = [
        ("is_ack", "ACK"),
        ("is_sequence", "NAK, PSN sequence error"),
        ("is_rnr", "RNR NAK"),
        ("is_fatal", "fatal NAK"),
        ("is_response", "read response"),
    ]
    found = [text for flag, text in names if signals.get(flag)]
    return " and ".join(found) if found else "no class"


def main():
    signals = read_top_signals(sys.argv[1])
    psn = signals["psn"]
    una = signals["una"]
    head = signals["head"]
    tail = signals["tail"]
    available = (tail - head) % 16

    print(f"descriptor   {descriptor_class(signals)}, psn {psn:06x}, bound {signals['bound']:06x}, "
          f"syndrome {signals['syndrome']:02x}, active {signals['active']}, flush {signals['flush']}")
    print(f"connection   una {una:06x}, retry {signals['retry']}, error {signals['error']}, "
          f"head {head}, tail {tail} ({available} entries)")

    for slot in range(RETIRE_WIDTH):
        bank = (head + slot) % 4
        entry = (signals["bank_data"] >> (64 * bank)) & ((1 << 64) - 1)
        if slot >= available:
            print(f"slot {slot}       bank {bank}, not in the ring")
            continue
        first = entry & 0xFFFFFF
        last = (entry >> 24) & 0xFFFFFF
        opcode = (entry >> 48) & 3
        signaled = (entry >> 50) & 1
        tag = (entry >> 51) & 0x1FFF
        notes = []
        if at_or_before(una, first) and una != first:
            notes.append("starts after una")
        if at_or_before(last, signals["bound"]):
            notes.append("last covered by the bound")
        note = f" ({', '.join(notes)})" if notes else ""
        print(f"slot {slot}       bank {bank}, {OPCODES[opcode]} first {first:06x} last {last:06x} "
              f"signaled {signaled} tag {tag:04x}{note}")

    original = split_fields(signals["original"], OUTPUT_FIELDS)
    mutant = split_fields(signals["mutant"], OUTPUT_FIELDS)
    differing = [name for name, _ in OUTPUT_FIELDS if original[name] != mutant[name]]
    if not differing:
        print("outputs      equal")
    for name in differing:
        width = dict(OUTPUT_FIELDS)[name]
        digits = (width + 3) // 4
        print(f"{name:<12} original {original[name]:0{digits}x}, mutant {mutant[name]:0{digits}x}")


if __name__ == "__main__":
    main()
