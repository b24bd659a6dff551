#!/usr/bin/env python3
# ============================================================================
# signoff_slack_table.py : slack by clock from a sign-off run's reports
# ============================================================================
"""Reads the setup and hold path reports that a sign-off run leaves under
RUN/timing/MODE/CORNER/ and prints the worst slack of each clock's path
group in each mode and corner. TNS is zero where the worst slack is not
negative; otherwise it cannot be read from the five paths a group lists,
and the table says so.

usage: signoff_slack_table.py RUN_FOLDER
"""

import pathlib
import re
import sys

CLOCKS = ("core_clk", "axi_clk")


def worst_by_group(report):
    worst = {}
    group = None
    for line in report.read_text().splitlines():
        match = re.match(r"Path Group:\s+(\S+)", line)
        if match:
            group = match.group(1)
            continue
        match = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match and group is not None:
            slack = float(match.group(1))
            worst[group] = min(slack, worst.get(group, slack))
            group = None
    return worst


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    timing = pathlib.Path(argv[1]) / "timing"
    corners = sorted(path for path in timing.glob("*/*") if path.is_dir())
    if not corners:
        sys.exit(f"signoff_slack_table: no timing reports under {timing}")
    print(f"{'mode':<6} {'corner':<16} {'clock':<9} {'setup_wns':>10} {'setup_tns':>10} {'hold_wns':>9} {'hold_tns':>9}")
    for corner in corners:
        setup = worst_by_group(corner / "setup.rpt")
        hold = worst_by_group(corner / "hold.rpt")
        for clock in CLOCKS:
            if clock not in setup or clock not in hold:
                sys.exit(f"signoff_slack_table: {clock} missing in {corner}")
            tns = lambda slack: "0" if slack >= 0 else "unknown"
            print(f"{corner.parent.name:<6} {corner.name:<16} {clock:<9} {setup[clock]:10.3f} {tns(setup[clock]):>10} "
                  f"{hold[clock]:9.3f} {tns(hold[clock]):>9}")


if __name__ == "__main__":
    main(sys.argv)
