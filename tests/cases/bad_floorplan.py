#!/usr/bin/env python3
# ============================================================================
# bad_floorplan.py : placed DEF with known floorplan faults
# ============================================================================
#
# bad_floorplan.py PLACED_DEF BAD_DEF
#
# The copy turns one south-row context bank to R180, which puts its clock
# pin against the core edge, moves another bank 3 nm off its tracks, moves
# one standard cell into the notch and cuts one scan link, so that
# check_floorplan must fail on the macros/clock_pins, macros/tracks,
# notch/cells and scan/links items.

import re
import sys


def main():
    source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()

    die = next(line for line in lines if line.startswith("DIEAREA"))
    width, height = [int(value) for value in re.findall(r"-?\d+", die)[2:4]]
    faults = {"orientation": False, "tracks": False, "notch": False, "scan": False}

    in_components = False
    in_nets = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif line.startswith("NETS"):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_components and not faults["orientation"] and "fakeram_256x128" in line and " FN " in line:
            lines[index] = line.replace(" FN ", " S ")
            faults["orientation"] = True
        elif in_components and not faults["tracks"] and "fakeram_256x128" in line and " N " in line:
            lines[index] = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda found: f"( {found.group(1)} {int(found.group(2)) + 3} )", line)
            faults["tracks"] = True
        elif in_components and not faults["notch"] and "SOURCE TIMING" in line and "PLACED" in line:
            lines[index] = re.sub(r"PLACED \( -?\d+ -?\d+ \)",
                                  f"PLACED ( {3 * width // 4} {3 * height // 4} )", line)
            faults["notch"] = True
        elif in_nets and not faults["scan"] and re.match(r"\s*- scan_in\\?\[3\\?\]", line):
            lines[index] = re.sub(r" \( (?!PIN)\S+ \S+ \)", "", line)
            faults["scan"] = True

    missing = [name for name, done in faults.items() if not done]
    if missing:
        sys.exit(f"bad_floorplan: could not place faults {missing}")
    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
