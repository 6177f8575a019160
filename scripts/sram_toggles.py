#!/usr/bin/env python3
import re
import sys

# Each SRAM clock pin is charged at the toggle rate that the power run
# annotated. A gated pin toggles twice in each cycle that its enable admits,
# so its share of the clock's rate should match the enable's duty at the pin.
# A pin charged at the full rate while its enable is mostly low means the
# activity came from the clock and not from the gated net.
TOLERANCE = 0.02

PORTS = {
    "rclk": ["ren_in"],
    "wclk": ["wen_in"],
    "clk": ["ce_in"],
}

# A macro whose two ports share one gate is clocked on read or write. The
# annotation gives each enable's duty alone, so the bound is their sum.
SHARED_PORTS = ["ren_in", "wen_in"]

pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as file:
        for line in file:
            match = pattern.match(line.strip())
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def main():
    level, path, clock = sys.argv[1:4]
    shared = sys.argv[4:]
    activity = read_activity(path)
    if clock not in activity or activity[clock][0] <= 0:
        print(f"{level}\t{clock}\t-\t-\t-\tFAIL\tno clock activity in {path}")
        return 1
    clock_rate = activity[clock][0]

    failed = 0
    rows = 0
    for name in sorted(activity):
        macro, _, port = name.rpartition(".")
        if port not in PORTS or not macro.endswith("u_macro"):
            continue
        rate = activity[name][0] / clock_rate
        one_gate = any(macro == f"{wrapper}.u_macro" for wrapper in shared)
        enables = [activity.get(f"{macro}.{enable}") for enable in (SHARED_PORTS if one_gate else PORTS[port])]
        if None in enables:
            print(f"{level}\t{name}\t{rate:.3f}\t-\t-\tFAIL\tno activity on the enable")
            failed += 1
            continue
        duty = min(1.0, sum(enable[1] for enable in enables))
        verdict = "pass" if rate <= duty + TOLERANCE else "FAIL"
        if verdict == "FAIL":
            failed += 1
        detail = f"{activity[name][0] / 1e6:.1f} M edges/s against {clock_rate / 1e6:.1f} on {clock}"
        if one_gate:
            detail += ", one gate on read or write"
        print(f"{level}\t{name}\t{rate:.3f}\t{duty:.3f}\t{rate - duty:+.3f}\t{verdict}\t{detail}")
        rows += 1
    if rows == 0:
        print(f"{level}\t-\t-\t-\t-\tFAIL\tno SRAM clock pin in {path}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
