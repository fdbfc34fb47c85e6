#!/usr/bin/env python3
# ============================================================================
# remove_ports.py : turn netlist output ports into plain wires
# ============================================================================

import re
import sys


def remove_ports(text, names):
    for name in names:
        text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);",
                      lambda match: match.group(1) + strip_name(match.group(2), name) + ");",
                      text, count=1, flags=re.S)
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)\\?" + re.escape(name) + r"\s*;",
                              r"\1wire\2" + name + ";", text, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {name}")
    return text


def strip_name(port_list, name):
    ports = [port.strip() for port in port_list.split(",")]
    kept = [port for port in ports if port not in (name, "\\" + name)]
    if len(kept) == len(ports):
        sys.exit(f"remove_ports: {name} is not a port")
    return ",\n    ".join(kept)


def main():
    source, target, *names = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(remove_ports(text, names))


if __name__ == "__main__":
    main()
