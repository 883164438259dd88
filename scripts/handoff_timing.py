#!/usr/bin/env python3
# ============================================================================
# handoff_timing.py   Timing of the views against sign-off and flat STA
# ============================================================================

import argparse
import json
import os
import sys


def read_results(folder, names):
    lines = []
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            sys.exit(f"handoff_timing: FAIL {path} is missing")
        with open(path) as handle:
            lines += [line.split() for line in handle if line.strip()]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results")
    parser.add_argument("--report", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--slack-tolerance", type=float, required=True)
    parser.add_argument("--port-tolerance", type=float, required=True)
    options = parser.parse_args()

    if not os.path.exists(options.report):
        sys.exit(f"handoff_timing: FAIL the sign-off report {options.report} is missing")
    with open(options.report) as handle:
        figures = json.load(handle).get("figures", {})

    faults = 0

    # Block STA from the views against the sign-off figures
    print(f"{'mode':6} {'corner':16} {'check':6} {'sign-off':>10} {'views':>10} {'diff':>8}")
    sta = [line for line in read_results(options.results,
                                         [f"block_{corner}_{mode}.txt" for corner in options.corners
                                          for mode in ("func", "shift")]) if line[0] == "sta"]
    if len(sta) != 2 * len(options.corners):
        print(f"handoff_timing: FAIL {len(sta)} of {2 * len(options.corners)} block runs gave figures")
        faults += 1
    for _, mode, corner, view, _, setup, _, hold in sta:
        for check, value in (("setup", float(setup)), ("hold", float(hold))):
            key = f"{check}_slack_{mode}_{view}_ns"
            if key not in figures:
                print(f"handoff_timing: FAIL the sign-off report has no {key}")
                faults += 1
                continue
            difference = value - figures[key]
            flag = "" if abs(difference) <= options.slack_tolerance else "  FAIL"
            faults += bool(flag)
            print(f"{mode:6} {view:16} {check:6} {figures[key]:10.4f} {value:10.4f} {difference:+8.4f}{flag}")

    # Port timing of the timing view against the flat STA
    print()
    print(f"{'corner':6} {'check':6} {'ports':>6} {'worst diff':>11}  port")
    for corner in options.corners:
        flat = {}
        for line in read_results(options.results, [f"block_{corner}_func.txt"]):
            if line[0] == "port" and line[2] == "flat":
                flat[line[3]] = (float(line[4]), float(line[5]))
        top = [line for line in read_results(options.results, [f"top_{corner}.txt"]) if line[0] == "port"]
        if not flat or not top:
            print(f"handoff_timing: FAIL no port timing at {corner}")
            faults += 1
            continue
        seen = {(line[3], line[2]) for line in top}
        for instance in sorted({line[3] for line in top}):
            missing = sorted(name for name in flat if (instance, name) not in seen)
            if missing:
                print(f"handoff_timing: FAIL {len(missing)} ports of {instance} have no path at {corner}: {missing[:5]}")
                faults += 1
        for index, check in ((0, "setup"), (1, "hold")):
            worst = None
            for line in top:
                if line[2] not in flat:
                    continue
                difference = float(line[4 + index]) - flat[line[2]][index]
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, f"{line[3]}/{line[2]}")
            flag = "" if worst and abs(worst[0]) <= options.port_tolerance else "  FAIL"
            faults += bool(flag)
            print(f"{corner:6} {check:6} {len(top):6d} {worst[0]:+11.4f}  {worst[1]}{flag}")

    if faults:
        print(f"handoff_timing: FAIL {faults} figures outside their tolerance or missing")
        return 1
    print(f"handoff_timing: PASS within {options.slack_tolerance} ns of sign-off "
          f"and {options.port_tolerance} ns of the flat port timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
