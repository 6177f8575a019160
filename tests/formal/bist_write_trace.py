#!/usr/bin/env python3
import argparse
from pathlib import Path

TRIGGERS = ["write", "rise", "fall", "?"]
VALUES = ["0", "1", "flip", "?"]
MEMORIES = ["state_lo", "state_hi", "ring0", "ring1", "ring2", "ring3"]
ELEMENTS = ["up w0", "up r0 w1", "up r1 w0", "down r0 w1", "down r1 w0", "down r0"]
ROWS = 40


def read_vcd(path):
    """Every signal's value at every step, by its dotted path."""
    names = {}
    widths = {}
    scope = []
    steps = []
    current = {}
    stamps = 0
    last_was_stamp = False
    in_header = True
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if in_header:
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                names.setdefault(words[3], []).append(name)
                widths[name] = int(words[2])
            elif words[0] == "$enddefinitions":
                in_header = False
            continue
        if words[0].startswith("#"):
            if stamps:
                steps.append(dict(current))
            stamps += 1
            last_was_stamp = True
            continue
        last_was_stamp = False
        if words[0][0] == "b":
            value, code = words[0][1:], words[1]
        elif words[0][0] in "01xz":
            value, code = words[0][0], words[0][1:]
        else:
            continue
        for name in names.get(code, []):
            current[name] = int(value.replace("x", "0").replace("z", "0"), 2)
    if not last_was_stamp:
        steps.append(dict(current))

    # The writer marks each solver step twice, and adds a step after the last
    # that repeats its registers, so the miter's cycle count tells the steps.
    key = "cycle" if "cycle" in widths else "smt_step"
    by_step = {}
    for step in steps:
        by_step.setdefault(step.get(key, len(by_step)), step)
    return [by_step[k] for k in sorted(by_step)], widths


class Step(dict):
    """A step's values, with 0 for a signal that the solver's model left out."""

    def __missing__(self, name):
        return 0


def fields(value, layout):
    total = sum(width for _, width in layout)
    result = {}
    for name, width in layout:
        total -= width
        result[name] = (value >> total) & ((1 << width) - 1)
    return result


def word_list(value, words, bits):
    return [(value >> (bits * w)) & ((1 << bits) - 1) for w in range(words)]


def show_words(values, bits):
    return " ".join(format(v, f"0{bits}b") for v in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--short", action="store_true", help="the fault and the final differences only")
    parser.add_argument("trace", type=Path)
    args = parser.parse_args()

    steps, widths = read_vcd(args.trace)
    steps = [Step(step) for step in steps]
    if "gated_words" in widths:
        bank_trace(steps, "gated", "open")
        return
    if "original_words" in widths:
        bank_trace(steps, "original", "mutant")
        return
    address_bits = widths["ring_rd_addr"]
    data_bits = widths["ring_wr_data"]
    words = 1 << address_bits
    bit_width = widths["fault"] - 6 - 2 * address_bits
    fault_layout = [("on", 1), ("coupled", 1), ("address", address_bits), ("victim", address_bits),
                    ("bit", bit_width), ("trigger", 2), ("value", 2)]
    copy_layout = [("busy", 1), ("running", 1), ("finished", 1), ("bist_done", 1), ("bist_fail", 1),
                   ("rd_en", 6), ("wr_en", 6), ("addr", address_bits), ("wr_data", data_bits),
                   ("ring_rd_data", data_bits), ("words", words * data_bits)]
    mutant_ring = next((name.rsplit(".", 1)[0] for name in widths
                        if name.endswith("u_mutant_ring.macro_wr_en")), "u_mutant_ring")
    rings = {"original": "u_original_ring", "mutant": mutant_ring}

    cycles = steps

    fault = fields(cycles[-1]["fault_setting"], fault_layout)
    if fault["coupled"]:
        kind = (f"coupling, aggressor {fault['address']}, victim {fault['victim']}, bit {fault['bit']}, "
                f"{TRIGGERS[fault['trigger']]}, {VALUES[fault['value']]}")
    else:
        kind = f"stuck, address {fault['address']}, bit {fault['bit']}, value {fault['value'] & 1}"
    appears = next((c for c, s in enumerate(cycles) if s["fault_on"]), None)
    print(f"fault        {kind}, acting from cycle {appears}" if appears is not None else
          f"fault        {kind}, never acting")
    first = word_list(cycles[0]["first_words"], words, data_bits)
    print(f"words        {show_words(first, data_bits)} (address 0 first)")

    # ring 3 operations on the fault's words, and wherever the banks answer apart
    watched = {fault["address"], fault["victim"]} if fault["coupled"] else {fault["address"]}
    final = {copy: word_list(fields(cycles[-1][copy], copy_layout)["words"], words, data_bits)
             for copy in ("original", "mutant")}
    watched |= {w for w in range(words) if final["original"][w] != final["mutant"][w]}
    march = "u_original_bist.u_march"
    before = sum(1 for state in cycles
                 if state[f"{march}.mem_sel"] != 5 and state[f"{rings['mutant']}.macro_wr_en"]
                 and fields(state["original"], copy_layout)["running"])
    print(f"before       the mutant's bank is written in {before} cycles of the other memories' tests")
    cycles_shown = [] if args.short else cycles
    if cycles_shown:
        print("cycle  memory    element     original        mutant          fail  " +
              "  ".join(f"word {w} orig/mut" for w in sorted(watched)))
    shown = 0
    for c, state in enumerate(cycles_shown):
        original = fields(state["original"], copy_layout)
        mutant = fields(state["mutant"], copy_layout)
        after = cycles[c + 1] if c + 1 < len(cycles) else state
        ops = {}
        touched = False
        for copy, scope in rings.items():
            text = []
            if state[f"{scope}.macro_rd_en"]:
                address = state[f"{scope}.macro_rd_addr"]
                returned = fields(after[copy], copy_layout)["ring_rd_data"]
                text.append(f"r{address}>{returned:0{data_bits}b}")
                touched |= address in watched
            if state[f"{scope}.macro_wr_en"]:
                address = state[f"{scope}.macro_wr_addr"]
                text.append(f"w{address}={state[f'{scope}.macro_wr_data']:0{data_bits}b}")
                touched |= address in watched
            ops[copy] = " ".join(text) or "-"
        fails = (state[f"{march}.fail"], state["u_mutant_bist.u_march.fail"])
        changed = c > 0 and fails != (cycles[c - 1][f"{march}.fail"], cycles[c - 1]["u_mutant_bist.u_march.fail"])
        in_test = original["running"] and (state[f"{march}.mem_sel"] == 5 or not state[f"{march}.active"])
        answered_apart = ops["original"] != ops["mutant"] and "r" in ops["original"] \
            and ops["original"].split()[0] != ops["mutant"].split()[0]
        last_cycle = c == len(cycles) - 1
        reset = original["running"] and state["started"] and not state["rst_n"]
        if not ((in_test and (touched or answered_apart)) or changed or last_cycle or reset
                or (not original["running"] and original["words"] != mutant["words"] and c > 1)):
            continue
        shown += 1
        if shown > ROWS and not last_cycle:
            if shown == ROWS + 1:
                print("  ...")
            continue
        if reset:
            memory = "reset"
            element = ""
        elif original["running"] and state[f"{march}.active"]:
            memory = MEMORIES[state[f"{march}.mem_sel"]]
            element = ELEMENTS[state[f"{march}.element"]]
        else:
            memory = "pass end" if original["running"] else "idle"
            element = ""
        original_words = word_list(original["words"], words, data_bits)
        mutant_words = word_list(mutant["words"], words, data_bits)
        contents = "  ".join(f"{original_words[w]:0{data_bits}b}/{mutant_words[w]:0{data_bits}b}".ljust(16)
                             for w in sorted(watched))
        print(f"{c:5d}  {memory:<9} {element:<11} {ops['original']:<15} {ops['mutant']:<15} "
              f"{fails[0]}/{fails[1]}   {contents}")

    ends = [c for c, state in enumerate(cycles) if fields(state["original"], copy_layout)["finished"]]
    for c in ends:
        original = fields(cycles[c]["original"], copy_layout)
        mutant = fields(cycles[c]["mutant"], copy_layout)
        print(f"pass end     cycle {c}, bist_fail original {original['bist_fail']}, mutant {mutant['bist_fail']}")
    last = cycles[-1]
    original = fields(last["original"], copy_layout)
    mutant = fields(last["mutant"], copy_layout)
    print(f"last         cycle {len(cycles) - 1}, {'in a pass' if original['running'] else 'outside a pass'}, "
          f"banks {'equal' if original['words'] == mutant['words'] else 'apart'}, "
          f"read data original {original['ring_rd_data']:0{data_bits}b}, mutant {mutant['ring_rd_data']:0{data_bits}b}")


def bank_trace(steps, first_name, second_name):
    """The steps up to the first difference between two banks of the same inputs."""
    words = {name: f"{name}_words" for name in (first_name, second_name)}
    reads = {name: f"{name}_rd_data" for name in (first_name, second_name)}
    first = next((k for k, step in enumerate(steps)
                  if step[words[first_name]] != step[words[second_name]]
                  or step[reads[first_name]] != step[reads[second_name]]), len(steps) - 1)
    print(f"step  clk  bist  read  write  words {first_name}/{second_name}  read data {first_name}/{second_name}")
    for k in range(max(0, first - 3), first + 1):
        step = steps[k]
        enable = step.get("enable", step["bist_en"])
        read = step["bist_rd_en"] if enable else step["rd_en"]
        write = step["bist_wr_en"] if enable else step["wr_en"]
        print(f"{k:4d}  {step['clk']:3d}  {enable:4d}  {read:4d}  {write:5d}  "
              f"{step[words[first_name]]:x}/{step[words[second_name]]:x}".ljust(60) +
              f"{step[reads[first_name]]:x}/{step[reads[second_name]]:x}")


if __name__ == "__main__":
    main()
