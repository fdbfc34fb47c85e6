#!/usr/bin/env python3
# ============================================================================
# bad_views.py : hand-off views with five known faults
# ============================================================================
#
# bad_views.py HANDOFF_DIR BAD_DIR [DESIGN]
#
# The copy puts an M3 obstruction into the notch, drops the largest M6
# obstruction, removes the LEF pin of peer_fail, makes the FF model a copy
# of the SS model under its own name, and strips the timing arcs of
# ltx_valid from the TT model, so that check_views must fail on each.
# GDS and parasitics are linked, not copied.

import os
import re
import shutil
import sys

DESIGN = "shavano_mir"


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def plant_lef(text):
    obs = text.index("\n  OBS\n")
    head, tail = text[:obs], text[obs:]

    notch_rect = "      RECT 250 150 260 160 ;\n"
    tail = tail.replace("    LAYER M3 ;\n", "    LAYER M3 ;\n" + notch_rect, 1)

    m6 = tail.index("    LAYER M6 ;\n")
    m6_end = tail.index("    LAYER", m6 + 1)
    rects = re.findall(r"      RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;\n", tail[m6:m6_end])
    largest = max(rects, key=lambda box: (float(box[2]) - float(box[0])) * (float(box[3]) - float(box[1])))
    line = "      RECT " + " ".join(largest) + " ;\n"
    tail = tail[:m6] + tail[m6:m6_end].replace(line, "", 1) + tail[m6_end:]

    head, count = re.subn(r"  PIN peer_fail\n.*?  END peer_fail\n", "", head, flags=re.S)
    if count != 1:
        raise SystemExit("bad_views: no LEF pin peer_fail to remove")
    return head + tail


def strip_arcs(text, pin):
    start = text.index(f'pin("{pin}")')
    depth = 0
    index = text.index("{", start)
    end = None
    for position in range(index, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                end = position
                break
    body = text[start:end]
    while "timing()" in body:
        first = body.index("timing()")
        level = 0
        for position in range(body.index("{", first), len(body)):
            if body[position] == "{":
                level += 1
            elif body[position] == "}":
                level -= 1
                if level == 0:
                    body = body[:first] + body[position + 1:]
                    break
    return text[:start] + body + text[end:]


def main():
    global DESIGN
    source, target = sys.argv[1:3]
    if len(sys.argv) > 3:
        DESIGN = sys.argv[3]
    if os.path.isdir(target):
        shutil.rmtree(target)
    os.makedirs(os.path.join(target, "work"))

    for name in [f"{DESIGN}.v", f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc", f"{DESIGN}_pins.csv",
                 f"{DESIGN}_SS.lib", "work/outline.tsv"]:
        shutil.copy(os.path.join(source, name), os.path.join(target, name))
    for name in [f"{DESIGN}.gds", f"{DESIGN}_phys.v"] + [f"{DESIGN}_{corner}.spef" for corner in ("SS", "TT", "FF")]:
        os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))

    write(os.path.join(target, f"{DESIGN}.lef"), plant_lef(read(os.path.join(source, f"{DESIGN}.lef"))))

    slow = read(os.path.join(source, f"{DESIGN}_SS.lib"))
    write(os.path.join(target, f"{DESIGN}_FF.lib"), slow.replace(f"library ({DESIGN}_SS)", f"library ({DESIGN}_FF)", 1))

    typical = read(os.path.join(source, f"{DESIGN}_TT.lib"))
    write(os.path.join(target, f"{DESIGN}_TT.lib"), strip_arcs(typical, "ltx_valid"))
    print(f"bad views in {target}")


if __name__ == "__main__":
    main()
