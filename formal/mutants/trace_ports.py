#!/usr/bin/env python3
# ============================================================================
# trace_ports.py : first port difference in a miter's counterexample
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def unit_ports(rtlil):
    ports = {}
    for line in Path(rtlil).read_text().splitlines():
        match = re.match(r"\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)", line)
        if match:
            ports[match.group(3)] = match.group(2)
    return ports


# Values of the variables directly in the miter, gold and gate scopes, by
# step. The trace writes a step every 10 time units and the falling clock
# edge between them.
def read_vcd(path):
    scope = []
    names = {}
    steps = []
    current = {}
    time = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            where = ".".join(scope)
            if where in ("miter", "miter.gold", "miter.gate"):
                names.setdefault(words[3], []).append(f"{where}.{words[4]}")
        elif words[0].startswith("#"):
            if time is not None and time % 10 == 0:
                steps.append(dict(current))
            time = int(words[0][1:])
        elif words[0][0] in "bB" and len(words) == 2:
            for name in names.get(words[1], []):
                current[name] = words[0][1:]
        elif words[0][0] in "01xz":
            for name in names.get(words[0][1:], []):
                current[name] = words[0][0]
    if time is not None and time % 10 == 0:
        steps.append(dict(current))
    return steps


def number(text):
    return int(text, 2) if text and set(text) <= {"0", "1"} else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("gold", help="gold.il of the miter")
    args = parser.parse_args()

    ports = unit_ports(args.gold)
    outputs = sorted(name for name, way in ports.items() if way == "output")
    inputs = sorted(name for name, way in ports.items() if way == "input")
    steps = read_vcd(args.vcd)

    # Inputs that are not zero, step by step
    for index, values in enumerate(steps):
        active = [f"{name}={number(values.get(f'miter.in_{name}', '?'))}" for name in inputs
                  if name != "clk" and number(values.get(f"miter.in_{name}", "0")) not in (0, "0")]
        print(f"step {index}: " + (" ".join(active) if active else "all inputs 0"))

    for index, values in enumerate(steps):
        differ = [name for name in outputs
                  if f"miter.gold.{name}" in values
                  and number(values[f"miter.gold.{name}"]) != number(values.get(f"miter.gate.{name}"))]
        if differ:
            for name in differ:
                gold, gate = number(values[f"miter.gold.{name}"]), number(values[f"miter.gate.{name}"])
                print(f"step {index}: {name} differs, RTL {gold:#x} and mutant {gate:#x}"
                      if isinstance(gold, int) and isinstance(gate, int)
                      else f"step {index}: {name} differs, RTL {gold} and mutant {gate}")
            return 0
    print("no port difference in the trace")
    return 1


if __name__ == "__main__":
    sys.exit(main())
