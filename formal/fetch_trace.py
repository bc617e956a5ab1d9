#!/usr/bin/env python3
"""Arbitration sequence of a counterexample of the fetch arbitration check, read from its VCD."""

import sys

# harness signals, in its own scope at the top of the trace
SIGNALS = ("clk", "rst_n", "checking", "judge", "record_eligible", "record_priority", "loss",
           "expected_winner", "alloc_valid", "alloc_queue", "losing_run", "bypassed")


def read_vcd(path):
    """Values of the harness signals at each time of the trace."""
    codes = {}
    depth = 0
    times = []
    values = {}
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 1 and words[4] in SIGNALS:
                codes[words[3]] = words[4]
            elif words[0].startswith("#"):
                if values:
                    times.append(dict(values))
            elif words[0].startswith("b") and len(words) == 2:
                if words[1] in codes:
                    values[codes[words[1]]] = int(words[0][1:].replace("x", "0").replace("z", "0"), 2)
            elif words[0][0] in "01xz" and words[0][1:] in codes:
                values[codes[words[0][1:]]] = 1 if words[0][0] == "1" else 0
    if values:
        times.append(dict(values))
    missing = [name for name in SIGNALS if name not in codes.values()]
    if missing:
        sys.exit(f"fetch_trace: {path} lacks {', '.join(missing)}")
    return times


def clock_cycles(times):
    """One set of values per clock cycle: the last time before the next rising edge, where the
    registers of the cycle are read and their inputs sampled, and the trace's last time."""
    cycles = []
    for index, values in enumerate(times):
        if index + 1 == len(times) or (not values["clk"] and times[index + 1]["clk"]):
            cycles.append(values)
    return cycles


def field(value, index, width):
    return (value >> (index * width)) & ((1 << width) - 1)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: fetch_trace.py TRACE.vcd")
    cycles = clock_cycles(read_vcd(sys.argv[1]))

    print("arbitrations of the counterexample (queue:priority/losses, * starved)")
    count = 0
    for cycle, values in enumerate(cycles):
        if values["checking"] and not values["rst_n"]:
            print(f"       cycle {cycle:4d}  reset")

        # one line per arbitration, two cycles later, when its winner shows at the allocation port
        if values["alloc_valid"] and not values["judge"]:
            print(f"       cycle {cycle:4d}  allocation to queue {values['alloc_queue']} without an arbitration")
        if not values["judge"]:
            continue
        count += 1
        queues = []
        for q in range(8):
            if field(values["record_eligible"], q, 1):
                priority = field(values["record_priority"], q, 3)
                losses = field(values["loss"], q, 5)
                mark = "*" if losses == 16 else ""
                queues.append(f"{q}:{priority}/{losses}{mark}")
        expected = values["expected_winner"]
        if not values["alloc_valid"]:
            outcome = f"no allocation   <- the rule gives {expected}"
        elif values["alloc_queue"] != expected:
            outcome = f"won by {values['alloc_queue']}   <- the rule gives {expected}"
        else:
            outcome = f"won by {values['alloc_queue']}"
        print(f"  {count:3d}. cycle {cycle - 2:4d}  {' '.join(queues):48s} {outcome}")

    last = cycles[-1]
    runs = " ".join(f"{q}:{field(last['losing_run'], q, 5)}" for q in range(8))
    bypassed = " ".join(f"{q}:{field(last['bypassed'], q, 4)}" for q in range(8))
    print(f"  losses in a row at the end of the trace  {runs}")
    print(f"  wins by the 16-loss rule among them       {bypassed}")


if __name__ == "__main__":
    main()
