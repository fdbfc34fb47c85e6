#!/usr/bin/env python3
# ============================================================================
# bad_xcheck_rtl.py : RTL file list with one reset taken out
# ============================================================================
#
# bad_xcheck_rtl.py FILE_LIST BAD_DIR
#
# The copy of mir_filter.sv leaves the answer register rsp_valid_q without
# its reset, so flt_rsp_valid is unknown in the first cycle after the core
# reset releases and the reset check must fail.

import os
import sys

TARGET = "rtl/mir_filter.sv"
RESET_LINE = "      rsp_valid_q <= 1'b0;\n"


def main():
    file_list, bad_dir = sys.argv[1:]
    os.makedirs(bad_dir, exist_ok=True)
    with open(file_list) as handle:
        entries = handle.read().splitlines()
    if TARGET not in entries:
        sys.exit(f"bad_xcheck_rtl: {TARGET} is not in {file_list}")

    with open(TARGET) as handle:
        lines = handle.readlines()
    if lines.count(RESET_LINE) != 1:
        sys.exit(f"bad_xcheck_rtl: the reset of rsp_valid_q is not found once in {TARGET}")
    lines.remove(RESET_LINE)
    bad_copy = os.path.join(bad_dir, os.path.basename(TARGET))
    with open(bad_copy, "w") as handle:
        handle.writelines(lines)

    with open(os.path.join(bad_dir, "files.f"), "w") as handle:
        for entry in entries:
            handle.write((bad_copy if entry == TARGET else entry) + "\n")
    print(f"bad_xcheck_rtl: {bad_copy} has no reset of rsp_valid_q")


if __name__ == "__main__":
    main()
