#!/usr/bin/env python3
# ============================================================================
# bad_scan_netlist.py : scan netlist with a short and a crossed chain
# ============================================================================
#
# bad_scan_netlist.py NETLIST BAD_NETLIST
#
# The copy takes two neighbouring flops out of one core chain and closes them
# into a loop, and swaps the drivers of scan_out[5] and scan_out[6], so that
# scan_sim must fail on chain balance, on flops left off every chain and on
# chains 5 and 6.

import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = r"\.{pin}\(\s*(\\\S+ |[^\s()]+)\s*\)"


def pin_net(body, pin):
    match = re.search(PIN.format(pin=pin), body)
    return match.group(1) if match else None


def main():
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    flops = []
    readers = {}
    port_buffers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(2), match.group(3), match.group(4)
        if master.startswith("SDFH"):
            flop = {"name": name, "span": match.span(4), "si": pin_net(body, "SI"), "qn": pin_net(body, "QN")}
            flops.append(flop)
            readers.setdefault(flop["si"], []).append(flop)
        elif master.startswith("BUF"):
            output = pin_net(body, "Y")
            if output in ("scan_out[5]", "scan_out[6]"):
                port_buffers[output] = {"span": match.span(4), "a": pin_net(body, "A")}

    # Three flops linked directly, each read by one scan input only
    chosen = None
    for first in flops:
        second = readers.get(first["qn"], [])
        if len(second) != 1:
            continue
        third = readers.get(second[0]["qn"], [])
        if len(third) == 1 and first["si"] is not None:
            chosen = (first, second[0], third[0])
            break
    if chosen is None or len(port_buffers) != 2:
        sys.exit("bad_scan_netlist: could not place the faults")
    first, second, last = chosen

    # The two flops are closed into a loop of their own, off every chain.
    edits = []
    body = text[last["span"][0]:last["span"][1]]
    edits.append((last["span"], body.replace(f".SI({second['qn']})", f".SI({first['si']})", 1)))
    body = text[first["span"][0]:first["span"][1]]
    edits.append((first["span"], body.replace(f".SI({first['si']})", f".SI({second['qn']})", 1)))
    five, six = port_buffers["scan_out[5]"], port_buffers["scan_out[6]"]
    for buffer, other in ((five, six), (six, five)):
        body = text[buffer["span"][0]:buffer["span"][1]]
        edits.append((buffer["span"], body.replace(f".A({buffer['a']})", f".A({other['a']})", 1)))
    for (start, end), body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]

    with open(target, "w") as handle:
        handle.write(text)
    print(f"bad_scan_netlist: {first['name']} and {second['name']} bypassed, scan_out[5] and scan_out[6] crossed")


if __name__ == "__main__":
    main()
