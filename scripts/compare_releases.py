#!/usr/bin/env python3
# ============================================================================
# compare_releases.py   Figures of several releases side by side
# ============================================================================

"""Prints a reStructuredText table of the main figures of several releases,
from each release's sign-off report (report.json) and the folder of its own
checks: setup and hold slack per mode and corner, the static drop on each
rail, power, clock skew and insertion delay, the idle ratio, cells and
areas. A figure that a report or check file does not hold stops the
script. Usage:
compare_releases.py LABEL=REPORT,CHECKS [LABEL=REPORT,CHECKS ...]"""

import json
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def fail(message):
    sys.exit(f"compare_releases: {message}")


def read_release(spec):
    label, paths = spec.split("=", 1)
    report_path, checks = paths.split(",", 1)
    report = json.load(open(report_path))
    figures = report["figures"]
    rows = {}

    def figure(name):
        if name not in figures:
            fail(f"{report_path} has no figure {name}")
        return figures[name]

    rows["Verdict"] = report["verdict"]
    for mode in ("func", "shift"):
        for corner in CORNERS:
            short = corner.split("_")[0]
            rows[f"Setup, {mode}, {short} (ns)"] = "%+.3f" % figure(f"setup_slack_{mode}_{corner}_ns")
            rows[f"Hold, {mode}, {short} (ns)"] = "%+.3f" % figure(f"hold_slack_{mode}_{corner}_ns")
    items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    for rail in ("VDD", "VSS"):
        text = items.get(f"drop/{rail}")
        match = re.match(r"([0-9.]+) % .*?, ([0-9.]+) mV", text or "")
        if not match:
            fail(f"{report_path} has no drop on {rail}")
        rows[f"Static drop, {rail}"] = "%.3f%% (%s mV)" % (float(match.group(1)), match.group(2))
    rows["Power, workload (mW)"] = "%.2f" % figure("power_mw")
    tree = open(f"{checks}/clock_tree/clock_tree.txt").read()
    match = re.search(r"^core_clk\s+\d+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)", tree, re.M)
    if not match:
        fail(f"{checks}/clock_tree/clock_tree.txt has no core_clk line")
    rows["core_clk skew, SRAM pins included (ns)"] = match.group(3)
    rows["core_clk insertion delay (ns)"] = match.group(2)
    idle = open(f"{checks}/power/idle_ratio.txt").read()
    match = re.search(r"^idle_ratio: PASS ([0-9.]+)", idle, re.M)
    if not match:
        fail(f"{checks}/power/idle_ratio.txt has no passing ratio")
    rows["Idle ratio"] = "%.2f%%" % (100 * float(match.group(1)))
    rows["Cells, synthesis"] = "{:,}".format(int(figure("synth_cells")))
    rows["Cells, placed"] = "{:,}".format(int(figure("placed_cells")))
    rows["Standard-cell area (um2)"] = "{:,.0f}".format(figure("cell_area_um2"))
    rows["Die (um)"] = "%.2f x %.2f" % (figure("die_width_um"), figure("die_height_um"))
    rows["Die area (um2)"] = "{:,.0f}".format(figure("die_area_um2"))
    rows["Utilization of the core"] = "%.1f%%" % figure("utilisation_pct")
    rows["Wire length (um)"] = "{:,.0f}".format(figure("wire_length_um"))
    rows["DRC markers"] = "%d" % figure("drc_violations")
    return label, rows


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    releases = [read_release(spec) for spec in sys.argv[1:]]
    names = list(releases[0][1])
    widths = [max(len("Figure"), max(len(name) for name in names))]
    for label, rows in releases:
        widths.append(max(len(label), max(len(value) for value in rows.values())))
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(["Figure"] + [label for label, _ in releases], widths)).rstrip())
    print(rule)
    for name in names:
        cells = [name] + [rows[name] for _, rows in releases]
        print("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
