#!/usr/bin/env python3
"""usage: report_compare.py BEFORE AFTER

Prints, as an reStructuredText table, the slack of each mode and corner and
the power groups of two sign-off runs, from their report.json files.
"""

import json
import sys

CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
POWER = [("total", "power_mw"), ("clock network", "clock_power_mw"), ("sequential", "sequential_power_mw"),
         ("SRAMs", "macro_power_mw"), ("combinational", "combinational_power_mw")]


def figures(path):
    with open(path) as file:
        report = json.load(file)
    return report["figures"]


def main():
    before, after = (figures(path) for path in sys.argv[1:3])
    rows = []
    for mode in ("func", "shift"):
        for check in ("setup", "hold"):
            for corner, name in CORNERS:
                key = f"{check}_slack_{mode}_{name}_ns"
                if key not in before or key not in after:
                    sys.exit(f"report_compare: {key} is missing")
                rows.append((f"{mode} {check}, {corner} (ns)", f"{before[key]:+.3f}", f"{after[key]:+.3f}"))
    for label, key in POWER:
        if key not in before or key not in after:
            sys.exit(f"report_compare: {key} is missing")
        rows.append((f"power, {label} (mW)", f"{before[key]:.2f}", f"{after[key]:.2f}"))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in (("figure", "before", "after"), *rows):
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
