#!/usr/bin/env python3
# ============================================================================
# bad_measure_def.py : clock-tree DEF that misses every target
# ============================================================================
#
# bad_measure_def.py CTS_DEF BAD_DEF
#
# The copy turns every second RVT cell into its SLVT twin, which has the same
# footprint, stacks six spare context banks on the first one, and hangs the
# clock pin of the port register u_capture.beat_q[0] on the clock root net,
# so that measure_targets must fail on slvt_share, start_utilization and
# port_skew/core_clk.

import re
import sys

SPARE_BANKS = 6
PORT_FLOP = r"u_capture.beat_q\[0\]$_DFF_P_"


def main():
    source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()

    faults = {"slvt": 0, "banks": 0, "clock": 0}
    section = ""
    first_bank = None
    count_line = None
    root_line = None
    pin = f"( {PORT_FLOP} CLK )"
    for index, line in enumerate(lines):
        if re.match(r"(COMPONENTS|NETS|PINS|SPECIALNETS) ", line):
            section = line.split()[0]
            if section == "COMPONENTS":
                count_line = index
            continue
        if line.startswith("END "):
            section = ""
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s+- \S+ (\w+)_ASAP7_75t_R ", line)
            if match and not match.group(1).startswith("TAPCELL"):
                if faults["slvt"] % 2 == 0:
                    lines[index] = line.replace("_ASAP7_75t_R ", "_ASAP7_75t_SL ", 1)
                faults["slvt"] += 1
            elif first_bank is None and " fakeram_256x128 " in line:
                first_bank = line
        elif section == "NETS":
            if re.match(r"\s+- core_clk \( PIN core_clk \)", line):
                root_line = index
            elif pin in line:
                lines[index] = line.replace(f" {pin}", "", 1)
                faults["clock"] += 1

    if first_bank is None or root_line is None or count_line is None or faults["clock"] != 1:
        sys.exit(f"bad_measure_def: could not place the faults {faults}")
    lines[root_line] = lines[root_line].replace(" + USE CLOCK", f" {pin} + USE CLOCK", 1)

    spares = []
    for number in range(SPARE_BANKS):
        spares.append(re.sub(r"- \S+ ", f"- spare_bank_{number} ", first_bank, count=1))
    faults["banks"] = len(spares)
    end_components = lines.index("END COMPONENTS\n")
    lines[end_components:end_components] = spares
    total = int(re.search(r"\d+", lines[count_line]).group(0)) + len(spares)
    lines[count_line] = f"COMPONENTS {total} ;\n"

    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"bad_measure_def: {faults['slvt'] // 2 + faults['slvt'] % 2} cells to SLVT, "
          f"{faults['banks']} spare banks, {PORT_FLOP} clocked from the root")


if __name__ == "__main__":
    main()
