#!/usr/bin/env python3
"""Sign-off figures of two levels side by side, as reStructuredText tables"""

import argparse
import json
import sys

POWER = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
         "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_energy_nj"]


def table(title, names, columns, reports):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "", "   * - Figure"]
    lines += [f"     - {column}" for column in columns]
    for name in names:
        lines.append(f"   * - ``{name}``")
        for report in reports:
            value = report.get(name)
            lines.append(f"     - {'n/a' if value is None else format(value, '.6g')}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs=2, action="append", metavar=("LABEL", "REPORT_JSON"), required=True)
    parser.add_argument("--differ", action="store_true", help="list only the figures that differ between reports")
    args = parser.parse_args()
    columns = []
    reports = []
    for label, path in args.report:
        figures = json.load(open(path)).get("figures")
        if not figures:
            sys.exit(f"figure_table: no figures in {path}")
        columns.append(label)
        reports.append(figures)
    missing = [name for name in POWER if all(name not in report for report in reports)]
    if missing:
        sys.exit(f"figure_table: no report holds {', '.join(missing)}")
    others = sorted(set().union(*reports) - set(POWER))
    print(f"..\n   Written by scripts/figure_table.py from the sign-off reports of {', '.join(columns)}.\n")

    # Count every figure, and list those that differ between the reports.
    if args.differ:
        names = sorted(set().union(*reports))
        differ = [name for name in names if len({repr(report.get(name)) for report in reports}) > 1]
        print(f"{len(names)} figures, {len(names) - len(differ)} equal in every report, {len(differ)} differ.\n")
        if differ:
            print(table("Figures that differ", differ, columns, reports))
        return
    print(table("Power at SS on the workload, mW (energy in nJ)", POWER, columns, reports))
    print()
    print(table("Every sign-off figure", others, columns, reports))


if __name__ == "__main__":
    main()
